#!/usr/bin/env python3
"""The layout's records that the scan checks read: stitching, chain lengths and used spare cells."""

import argparse
import sys

# chains 0 to 15 of the top run through its four partitions, four chains each
PART_CHAINS = 16


def read_record(path):
    """Flops of each chain in the order the stitching wrote them (lines "CHAIN FLOP")."""
    record = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(None, 1)
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise ValueError(f"{path} line {number}: not a chain and a flop: {line.strip()}")
            record.setdefault(int(fields[0]), []).append(fields[1].strip().replace("\\", ""))
    return record


def record_lengths(record, part_record=None):
    """Chain lengths of a stitching record, with the top's chains through the partitions from the partition's record."""
    lengths = {chain: len(flops) for chain, flops in record.items()}
    for chain in range(PART_CHAINS if part_record else 0):
        if chain not in lengths and chain % 4 in part_record:
            lengths[chain] = len(part_record[chain % 4])
    return lengths


def read_lengths(path, level):
    """Chain lengths of one level from lines "LEVEL CHAIN LENGTH", '#' for comments."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#") and fields[0] == level:
                lengths[int(fields[1])] = int(fields[2])
    return lengths


def read_used(path):
    """Used spare cells from lines "INSTANCE CELL FUNCTION", '#' for comments."""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(None, 2)
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 2:
                raise ValueError(f"{path} line {number}: no cell for {fields[0]}")
            used[fields[0]] = fields[1]
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lengths = commands.add_parser("lengths", help="print LEVEL CHAIN LENGTH for every chain of a stitching record")
    lengths.add_argument("level")
    lengths.add_argument("record")
    lengths.add_argument("--part-record", help="the partition's stitching record, for the top's chains through it")
    args = parser.parse_args()

    record = read_record(args.record)
    part_record = read_record(args.part_record) if args.part_record else None
    if not record or part_record == {}:
        print(f"{args.record} or {args.part_record} holds no chain", file=sys.stderr)
        return 1
    chains = record_lengths(record, part_record)
    for chain in sorted(chains):
        print(args.level, chain, chains[chain])
    return 0


if __name__ == "__main__":
    sys.exit(main())

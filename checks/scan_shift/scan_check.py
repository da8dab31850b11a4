#!/usr/bin/env python3
"""Scan chains of a level's netlist: traced, compared with the stitching record, then shifted in the simulator."""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from records import PART_CHAINS, read_lengths, read_record, read_used

HERE = os.path.dirname(os.path.abspath(__file__))
SHIFT_PERIOD = 20.0
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")


def kit_models():
    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(pdk, "sg13g2_stdcell", "verilog")
    srams = os.path.join(pdk, "sg13g2_sram", "verilog")
    return [
        os.path.join(cells, "sg13g2_udp.v"),
        os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(srams, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
        os.path.join(srams, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    ]


class Level:
    """One level's netlist with its chains, traced from each scan_out back to its scan_in."""

    def __init__(self, module, library, sublevels, used=()):
        self.module = module
        self.used = set(used)
        outputs, self.sequential, self.scan_cells = library
        self.outputs = dict(outputs)
        self.sublevels = sublevels
        for cell, sublevel in sublevels.items():
            self.outputs[cell] = {name for name in sublevel.module.ports if sublevel.module.direction.get(name) == "output"}
        self.driven = netlist.drivers(module, self.outputs)
        self.scan_flops = 0
        self.spare_flops = 0
        self.plain_flops = []
        for instance in module.instances:
            if instance.cell in self.scan_cells and instance.name.startswith("spare_") and instance.name not in self.used:
                # a spare cluster's flop (release 2.0), which no chain may take until an ECO uses it
                self.spare_flops += 1
            elif instance.cell in self.scan_cells:
                self.scan_flops += 1
            elif instance.cell in self.sequential:
                self.plain_flops.append(instance.name)
            elif instance.cell in sublevels:
                self.scan_flops += sublevels[instance.cell].scan_flops
                self.spare_flops += sublevels[instance.cell].spare_flops
                self.plain_flops += [f"{instance.name}/{name}" for name in sublevels[instance.cell].plain_flops]
        self.chains = {}
        chain_count = len(module.port_bits("scan_out"))
        for chain in range(chain_count):
            self.chains[chain] = self.trace(chain)

    # flops from scan_in to scan_out, their count and the fault that stops the trace
    def trace(self, chain):
        net = f"scan_out[{chain}]"
        flops = []
        length = 0
        inverted = False
        seen = set()
        while True:
            if net in seen:
                return flops[::-1], length, inverted, f"loop at net {net}"
            seen.add(net)
            driver = self.driven.get(net)
            if net.startswith("1'b"):
                return flops[::-1], length, inverted, f"tied to {net}"
            if driver is None:
                return flops[::-1], length, inverted, f"net {net} has no driver"
            if driver[0] == "port":
                if net == f"scan_in[{chain}]":
                    return flops[::-1], length, inverted, None
                return flops[::-1], length, inverted, f"reaches input {net}"
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin, index = driver
            cell = instance.cell
            if cell in self.scan_cells and pin in ("Q", "Q_N"):
                flops.append(instance.name)
                length += 1
                inverted ^= pin == "Q_N"
                net = instance.pins["SCD"][0]
            elif BUFFER.fullmatch(cell) and pin == "X":
                net = instance.pins["A"][0]
            elif INVERTER.fullmatch(cell) and pin == "Y":
                inverted = not inverted
                net = instance.pins["A"][0]
            elif cell in self.sublevels and pin == "scan_out":
                sub_flops, sub_length, sub_inverted, fault = self.sublevels[cell].chains[index]
                if fault is not None:
                    return flops[::-1], length, inverted, f"{instance.name} chain {index}: {fault}"
                flops += [f"{instance.name}/{name}" for name in reversed(sub_flops)]
                length += sub_length
                inverted ^= sub_inverted
                bits = instance.pins["scan_in"]
                net = bits[len(bits) - 1 - index]
            else:
                return flops[::-1], length, inverted, f"passes through {cell} {instance.name} pin {pin}"


def write_bench(work, chains, lengths):
    longest = max(lengths.values())
    with open(os.path.join(work, "scan_chains.vh"), "w") as handle:
        handle.write(f"localparam integer CHAINS = {chains};\n")
        handle.write(f"localparam integer CYCLES = {3 * max(longest, 1)};\n")
        handle.write(f"localparam real CLOCK_PERIOD = {SHIFT_PERIOD};\n\n")
        handle.write("function integer chain_length(input integer chain);\n")
        handle.write("  begin\n")
        handle.write("    case (chain)\n")
        for chain in range(chains):
            handle.write(f"      {chain}: chain_length = {lengths.get(chain, 0)};\n")
        handle.write("      default: chain_length = 0;\n")
        handle.write("    endcase\n")
        handle.write("  end\n")
        handle.write("endfunction\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["fmc_part", "fmc_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", help="chain record of the level's stitching")
    parser.add_argument("--part-netlist", help="partition netlist, for the top")
    parser.add_argument("--part-record", help="chain record of the partition, for the top")
    parser.add_argument("--lengths-of", help="file of an earlier release's chain lengths (LEVEL CHAIN LENGTH) that must hold")
    parser.add_argument("--grown-from", help="file of chain lengths (LEVEL CHAIN LENGTH) of which exactly one chain must be one flop longer")
    parser.add_argument("--used-spares", help="list of the level's used spare cells (INSTANCE CELL FUNCTION)")
    parser.add_argument("--part-used-spares", help="list of the partition's used spare cells, for the top")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    results = []

    def result(name, passed, detail):
        results.append(passed)
        print(f"{name} {'PASS' if passed else 'FAIL'}: {detail}", flush=True)

    # a used spare flop is an ordinary scan flop
    used = {}
    part_used = {}
    for path, cells in ((args.used_spares, used), (args.part_used_spares, part_used)):
        if path is None:
            continue
        if os.path.exists(path):
            cells.update(read_used(path))
        else:
            result("used spares", False, f"{path} is missing")

    # trace
    started = time.time()
    library = netlist.read_cell_library(kit_models()[1:])
    sublevels = {}
    sources = [args.netlist]
    if args.level == "fmc_top":
        part = netlist.read_modules(args.part_netlist)["fmc_part"]
        sublevels["fmc_part"] = Level(part, library, {}, part_used)
        sources.insert(0, args.part_netlist)
    level = Level(netlist.read_modules(args.netlist)[args.level], library, sublevels, used)
    print(f"traced in {time.time() - started:.1f} s", flush=True)

    # The record of the partition gives chains 0 to 15 of the top, four to each instance.
    record = {}
    part_record = {}
    for path, chains in ((args.record, record), (args.part_record, part_record)):
        if path is None:
            continue
        if os.path.exists(path):
            chains.update(read_record(path))
        else:
            result("chain record", False, f"{path} is missing")
    expected = {}
    now = {}
    for chain, (flops, length, inverted, fault) in level.chains.items():
        if fault is not None:
            result(f"chain {chain} trace", False, f"{fault} after {length} flops")
        elif inverted:
            result(f"chain {chain} trace", False, f"{length} flops, but scan_out carries the inverse of scan_in")
        else:
            result(f"chain {chain} trace", True, f"{length} flops from scan_in[{chain}] to scan_out[{chain}]")

        if chain in record:
            stitched = record[chain]
        elif args.level == "fmc_top" and chain < PART_CHAINS and chain % 4 in part_record:
            stitched = part_record[chain % 4]
        else:
            stitched = None
        if stitched is None:
            print(f"chain {chain} record SKIP: no stitching record, the simulation takes the traced length", flush=True)
            expected[chain] = length if fault is None else 0
            continue
        expected[chain] = now[chain] = len(stitched)
        names = [name.split("/")[-1] for name in flops]
        if fault is None and names == stitched:
            result(f"chain {chain} record", True, f"{len(stitched)} flops in the order the stitching wrote")
        else:
            first = next((i for i, (a, b) in enumerate(zip(names, stitched)) if a != b), min(len(names), len(stitched)))
            result(f"chain {chain} record", False,
                   f"stitched {len(stitched)} flops, traced {len(names)}, first difference at position {first}")

    # every flop on a chain, and no spare flop
    traced = sum(length for _, length, _, fault in level.chains.values() if fault is None)
    result("chain lengths", traced == level.scan_flops,
           f"{traced} flops on the chains, {level.scan_flops} scan flops in the netlist, "
           f"{level.spare_flops} spare flops counted apart")
    # the used cells of the level, and those of the partition in each of its instances
    listed = dict(used)
    cells = {instance.name: instance.cell for instance in level.module.instances}
    if args.level == "fmc_top":
        part_cells = {instance.name: instance.cell for instance in sublevels["fmc_part"].module.instances}
        for instance in level.module.instances:
            if instance.cell == "fmc_part":
                for name, cell in part_used.items():
                    listed[f"{instance.name}/{name}"] = cell
                    cells[f"{instance.name}/{name}"] = part_cells.get(name)
    spares_on_chains = [name for flops, _, _, _ in level.chains.values() for name in flops
                        if name.split("/")[-1].startswith("spare_") and name not in listed]
    result("spare flops", not spares_on_chains,
           f"{len(spares_on_chains)} spare flops on a chain" + (f", first {spares_on_chains[0]}" if spares_on_chains else "")
           + (f", {len(listed)} used spare cells listed" if args.used_spares or args.part_used_spares else ""))

    # each used spare flop between two ordinary flops of one chain, never beside a synchronizer stage
    if listed:
        faults = [f"{name} is not in the netlist" if cells.get(name) is None else f"{name} is {cells[name]}, listed as {cell}"
                  for name, cell in sorted(listed.items()) if cells.get(name) != cell]
        places = []
        for name in sorted(listed):
            if cells.get(name) not in level.scan_cells:
                continue
            found = [(chain, flops) for chain, (flops, _, _, _) in level.chains.items() if name in flops]
            if not found:
                faults.append(f"{name} is on no chain")
                continue
            chain, flops = found[0]
            position = flops.index(name)
            neighbours = flops[max(position - 1, 0):position] + flops[position + 1:position + 2]
            plain = [neighbour for neighbour in neighbours if not neighbour.split("/")[-1].startswith("spare_")
                     and not fnmatch.fnmatch(neighbour.split("/")[-1], "*_sync.stage*")]
            if len(plain) != 2:
                faults.append(f"{name} on chain {chain} beside {' and '.join(neighbours) or 'the ports'}")
            else:
                places.append(f"{name} on chain {chain} between {neighbours[0]} and {neighbours[1]}")
        result("used spares", not faults, f"{len(listed)} listed; " + "; ".join(faults + places))

    # lines "LEVEL CHAIN LENGTH" of a release's stitching, the top's chains through the partitions among them
    if args.lengths_of:
        if os.path.exists(args.lengths_of):
            then = read_lengths(args.lengths_of, args.level)
            result("lengths as before", bool(then) and now == then,
                   f"chains {sorted(now)} hold {[now[c] for c in sorted(now)]} flops, "
                   f"{[then.get(c) for c in sorted(now)]} in {args.lengths_of}")
        else:
            result("lengths as before", False, f"{args.lengths_of} is missing")
    if args.grown_from:
        if os.path.exists(args.grown_from):
            then = read_lengths(args.grown_from, args.level)
            grown = [chain for chain in sorted(now) if now[chain] == then.get(chain, -2) + 1]
            kept = [chain for chain in sorted(now) if now[chain] == then.get(chain)]
            result("one flop added", bool(then) and set(now) == set(then) and len(grown) == 1 and len(kept) == len(now) - 1,
                   f"chains {grown} one flop longer and {kept} as long as in {args.grown_from}, "
                   f"which gives {[then.get(c) for c in sorted(now)]} for chains {sorted(now)}")
        else:
            result("one flop added", False, f"{args.grown_from} is missing")
    result("plain flops", not level.plain_flops,
           f"{len(level.plain_flops)} flops or latches without scan" + (f", first {level.plain_flops[0]}" if level.plain_flops else ""))

    # shift
    write_bench(args.work, len(level.chains), expected)
    arguments = [f"+incdir+{args.work}", "-DFUNCTIONAL", "+nospecify"]
    if args.level == "fmc_top":
        arguments.append("-DLEVEL_TOP")
    for model in kit_models():
        arguments += ["-v", model]
    arguments += sources + [os.path.join(HERE, "scan_tb.v")]
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("\n".join(arguments) + "\n")
    command = shlex.split(args.simulator) + ["-f", os.path.join(args.work, "files.f")]
    print(" ".join(command), flush=True)
    started = time.time()
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, "sim.log"), "w") as handle:
        handle.write(run.stdout)
    print(f"simulated in {time.time() - started:.1f} s, exit {run.returncode}", flush=True)
    shifted = {}
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+) shift (PASS|FAIL): (.*)", line.strip())
        if match:
            shifted[int(match.group(1))] = (match.group(2) == "PASS", match.group(3))
        elif re.match(r"chain \d+: after", line.strip()):
            print(line.strip())
    finished = "shift done" in run.stdout
    if not finished:
        print("\n".join(run.stdout.splitlines()[-20:]))
    for chain in level.chains:
        passed, detail = shifted.get(chain, (False, "no result from the simulation"))
        result(f"chain {chain} shift", passed and finished, detail)

    # a failed chain is the only reason for the simulator to fail
    if run.returncode != 0 and all(passed for passed, _ in shifted.values()):
        result("simulation", False, f"exit {run.returncode} with every chain shifted")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

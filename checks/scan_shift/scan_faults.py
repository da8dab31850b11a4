#!/usr/bin/env python3
"""Each case breaks the chains of a netlist copy, and the scan check must fail on it."""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import scan_check
from records import read_lengths, read_used

HERE = os.path.dirname(os.path.abspath(__file__))


# cut: the link into the chain's middle flop is tied low
# swap: the links into the flops at a third and two thirds of one chain trade places
# cross: the links into the middle flops of two chains trade places
def break_chains(text, level, fault, chains):
    module = level.module
    links = []
    for chain in chains:
        flops, _, _, trouble = level.chains[chain]
        if trouble is not None or any("/" in name for name in flops):
            raise ValueError(f"chain {chain} has no flops of this level to break")
        links.append(flops)
    instances = {instance.name: instance for instance in module.instances}

    def scan_data(name):
        return instances[name].pins["SCD"][0]

    if fault == "cut":
        target = links[0][len(links[0]) // 2]
        return netlist.set_pin(text, module, target, "SCD", "1'b0"), f"{target} scan data tied low"
    if fault == "swap":
        first = links[0][len(links[0]) // 3]
        second = links[0][2 * len(links[0]) // 3]
    elif fault == "cross":
        first = links[0][len(links[0]) // 2]
        second = links[1][len(links[1]) // 2]
    else:
        raise ValueError(f"unknown fault {fault}")
    first_net, second_net = scan_data(first), scan_data(second)
    text = netlist.set_pin(text, module, first, "SCD", second_net)
    text = netlist.set_pin(text, module, second, "SCD", first_net)
    return text, f"scan data of {first} and {second} swapped"


# unmarked: the used list without its flops
# misnamed: the used list with every name changed
def changed_used(fault, used_path, work):
    if used_path is None:
        raise ValueError(f"{fault} needs the partition's used list")
    with open(used_path) as handle:
        lines = handle.read().splitlines()
    flops = [line.split()[0] for line in lines
             if line.split() and not line.startswith("#") and line.split()[1].startswith("sg13g2_sdf")]
    if not flops:
        raise ValueError(f"{used_path} lists no flop")
    changed = []
    for line in lines:
        fields = line.split()
        if not fields or line.startswith("#"):
            changed.append(line)
        elif fault == "misnamed":
            changed.append(" ".join([fields[0] + "_unknown"] + fields[1:]))
        elif fields[0] not in flops:
            changed.append(line)
    path = os.path.join(work, f"{fault}_used.txt")
    with open(path, "w") as output:
        output.write("\n".join(changed) + "\n")
    return path, f"used list without {' '.join(flops)}" if fault == "unmarked" else "used list with every name changed"


# lengths: the file of chain lengths with one chain a flop longer
def changed_lengths(level_name, chain, lengths_path, work):
    if lengths_path is None:
        raise ValueError("lengths needs a file of chain lengths")
    if chain not in read_lengths(lengths_path, level_name):
        raise ValueError(f"{lengths_path} gives no length for {level_name} chain {chain}")
    changed = []
    with open(lengths_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == [level_name, str(chain)]:
                line = f"{level_name} {chain} {int(fields[2]) + 1}\n"
            changed.append(line)
    path = os.path.join(work, f"lengths_{level_name}_{chain}.txt")
    with open(path, "w") as output:
        output.writelines(changed)
    return path, f"{level_name} chain {chain} one flop longer in {os.path.basename(lengths_path)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, action="append", help="case file, once or more")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--part-record", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-record", required=True)
    parser.add_argument("--part-used-spares", help="the partition's used list, given to every run")
    parser.add_argument("--lengths-of", help="file of chain lengths that every run must hold")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    library = netlist.read_cell_library(scan_check.kit_models()[1:])
    part_used = read_used(args.part_used_spares) if args.part_used_spares else {}
    part = scan_check.Level(netlist.read_modules(args.part_netlist)["fmc_part"], library, {}, part_used)
    top = None
    passed = 0
    failed = 0

    cases = []
    for path in args.cases:
        with open(path) as handle:
            cases += [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    for name, level_name, fault, chains, item in cases:
        source = args.part_netlist if level_name == "fmc_part" else args.top_netlist
        used_path = args.part_used_spares
        lengths_path = args.lengths_of
        chain_list = [int(chain) for chain in chains.split() if chain != "-"]
        broken = source
        try:
            if fault in ("unmarked", "misnamed"):
                used_path, change = changed_used(fault, used_path, args.work)
            elif fault == "lengths":
                lengths_path, change = changed_lengths(level_name, chain_list[0], lengths_path, args.work)
            else:
                if level_name == "fmc_part":
                    level = part
                else:
                    if top is None:
                        top = scan_check.Level(netlist.read_modules(args.top_netlist)["fmc_top"], library, {"fmc_part": part})
                    level = top
                with open(source) as netlist_file:
                    text = netlist_file.read()
                broken_text, change = break_chains(text, level, fault, chain_list)
                broken = os.path.join(args.work, f"{name}.v")
                with open(broken, "w") as output:
                    output.write(broken_text)
        except ValueError as error:
            print(f"case {name} FAIL: {error}")
            failed += 1
            continue

        command = [sys.executable, "-B", os.path.join(HERE, "scan_check.py"), "--level", level_name,
                   "--netlist", broken, "--simulator", args.simulator, "--work", os.path.join(args.work, name)]
        if level_name == "fmc_part":
            command += ["--record", args.part_record] + (["--used-spares", used_path] if used_path else [])
        else:
            command += ["--record", args.top_record, "--part-netlist", args.part_netlist, "--part-record", args.part_record]
            command += ["--part-used-spares", used_path] if used_path else []
        command += ["--lengths-of", lengths_path] if lengths_path else []
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(args.work, f"{name}.log"), "w") as log:
            log.write(run.stdout)
        failing = [row for row in run.stdout.splitlines() if " FAIL: " in row]
        if run.returncode != 0 and any(row.startswith(f"{item} FAIL") for row in failing):
            print(f"case {name} PASS: {change}, {item} failed as it must ({len(failing)} failing in all)")
            for row in failing:
                print(f"  {row}")
            passed += 1
        else:
            print(f"case {name} FAIL: {change}, exit {run.returncode}, {item} did not fail")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Four-state reset check of a level's netlist: no control output is unknown after the minimum reset, and reads of reset state are known."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))
import scan_check

CONTROLS = {
    "fmc_part": ["sum_valid", "sum_fails", "acc_ack", "acc_rdata"],
    "fmc_top": ["seq_ready", "dec_valid", "dec_action", "ahb_hreadyout", "ahb_hresp"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CONTROLS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--part-netlist", help="partition netlist, for the top")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    arguments = ["-DFUNCTIONAL", "+nospecify"]
    if args.level == "fmc_top":
        arguments.append("-DLEVEL_TOP")
    for model in scan_check.kit_models():
        arguments += ["-v", model]
    if args.level == "fmc_top":
        arguments.append(args.part_netlist)
    arguments += [args.netlist, os.path.join(HERE, "reset_probe.v"), os.path.join(HERE, "reset_tb.v")]
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("\n".join(arguments) + "\n")

    # The netlist starts from X: no register is given a start value.
    command = shlex.split(args.simulator) + ["-f", os.path.join(args.work, "files.f")]
    print(" ".join(command), flush=True)
    started = time.time()
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, "sim.log"), "w") as handle:
        handle.write(run.stdout)
    print(f"simulated in {time.time() - started:.1f} s, exit {run.returncode}", flush=True)

    outputs = {}
    reads = []
    planned = None
    for line in run.stdout.splitlines():
        line = line.strip()
        output = re.match(r"output (\w+) (PASS|FAIL): ", line)
        read = re.match(r"read (\w+) (PASS|FAIL): ", line)
        count = re.match(r"reads: (\d+) of (\d+) done", line)
        if output:
            outputs[output.group(1)] = output.group(2) == "PASS"
        elif read:
            reads.append(read.group(2) == "PASS")
        elif count:
            planned = int(count.group(2))
        if re.match(r"(output|read) \w+ |resets released|before the first|reads: ", line):
            print(line)
    finished = any(line.startswith("reset check done") for line in run.stdout.splitlines())
    if not finished:
        print("\n".join(run.stdout.splitlines()[-20:]))

    # every control output, then every read the bench planned
    results = []
    for name in CONTROLS[args.level]:
        if name not in outputs:
            print(f"output {name} FAIL: no result from the simulation")
        results.append(outputs.get(name, False) and finished)
    results += reads
    if planned is None or len(reads) < planned:
        print(f"reads FAIL: {len(reads)} ended of {planned if planned is not None else 'an unknown number'}")
        results.append(False)
    if run.returncode != 0 and all(results):
        print(f"simulation FAIL: exit {run.returncode} with every output known")
        results.append(False)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

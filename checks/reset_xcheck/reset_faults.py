#!/usr/bin/env python3
"""Each case cuts the reset of one register in a netlist copy, and the reset check must fail on it."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))
import netlist


# flops of a register named as in the RTL
def register_flops(module, register):
    pattern = re.compile(re.escape(register) + r"(\[\d+\])?\$.*")
    flops = [instance for instance in module.instances if pattern.fullmatch(instance.name) and "D" in instance.pins]
    if not flops:
        raise ValueError(f"no register {register} in {module.name}")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    sources = {"fmc_part": args.part_netlist, "fmc_top": args.top_netlist}
    passed = 0
    failed = 0

    with open(args.cases) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, level, register, driver, item = line.rstrip("\n").split("\t")
            with open(sources[level]) as netlist_file:
                text = netlist_file.read()
            module = netlist.read_modules(sources[level])[level]
            # D is tied to a constant, or with "hold" to Q, so that the register keeps the X it starts with
            flops = register_flops(module, register)
            for flop in flops:
                net = flop.pins["Q"][0] if driver == "hold" else driver
                text = netlist.set_pin(text, module, flop.name, "D", net)
            broken = os.path.join(args.work, f"{name}.v")
            with open(broken, "w") as output:
                output.write(text)
            change = f"D of {len(flops)} {register} flops {'held' if driver == 'hold' else 'tied to ' + driver}"

            command = [sys.executable, "-B", os.path.join(HERE, "reset_check.py"), "--level", level, "--netlist", broken,
                       "--simulator", args.simulator, "--work", os.path.join(args.work, name)]
            if level == "fmc_top":
                command += ["--part-netlist", args.part_netlist]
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

#!/usr/bin/env python3
"""Write a channel with one clock gate fed by the inverted clock, as module fmc_channel_mutant.

usage: mutate.py RTL_DIR OUT_DIR GATE
"""
import pathlib
import sys


def replace_once(text, old, new, name):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate.py: '{old}' found {count} times in {name}, expected once")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    rtl, out, gate = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
    out.mkdir(parents=True, exist_ok=True)

    cell = (rtl / "fmc_clock_gate.v").read_text()
    cell = replace_once(cell, "module fmc_clock_gate (", "module fmc_clock_gate_inverted (", "fmc_clock_gate.v")
    cell = replace_once(cell, ".CLK(clk)", ".CLK(~clk)", "fmc_clock_gate.v")
    (out / "fmc_clock_gate_inverted.v").write_text(f"// written by checks/mutant_proofs/mutate.py from rtl/fmc_clock_gate.v\n{cell}")

    channel = (rtl / "fmc_channel.v").read_text()
    channel = replace_once(channel, "module fmc_channel (", "module fmc_channel_mutant (", "fmc_channel.v")
    channel = replace_once(channel, f"fmc_clock_gate {gate} (", f"fmc_clock_gate_inverted {gate} (", "fmc_channel.v")
    (out / "fmc_channel_mutant.v").write_text(f"// written by checks/mutant_proofs/mutate.py from rtl/fmc_channel.v\n{channel}")


if __name__ == "__main__":
    main()

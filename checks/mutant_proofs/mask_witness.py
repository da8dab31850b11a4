#!/usr/bin/env python3
"""Keep those parts of a witness trace of the mask or capture miter that the output miter holds as well: the
input pins and the initial values inside the built partition, which is u_part in both.

usage: mask_witness.py MITER.yw OUT.yw
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as trace_file:
        trace = json.load(trace_file)

    # a register bit that the miter never reads is cut out and left as a free signal in every step, while
    # the output miter still drives it, so only initial values are taken from u_part
    signals = trace["signals"]
    kept = [len(signal["path"]) == 1 or (signal["path"][0] == "\\u_part" and signal["init_only"])
            for signal in signals]

    # the first signal takes the last bits of a step, and only step 0 carries the init-only signals
    def select(bits, first_step):
        chosen = []
        position = len(bits)
        for signal, keep in zip(signals, kept):
            if signal["init_only"] and not first_step:
                continue
            start = position - signal["width"]
            if keep:
                chosen.append(bits[start:position])
            position = start
        if position != 0:
            sys.exit(f"mask_witness.py: a step of {sys.argv[1]} is not as wide as its signals")
        return "".join(reversed(chosen))

    trace["steps"] = [{"bits": select(step["bits"], number == 0)} for number, step in enumerate(trace["steps"])]
    trace["signals"] = [signal for signal, keep in zip(signals, kept) if keep]
    with open(sys.argv[2], "w") as trace_file:
        json.dump(trace, trace_file, indent=1)


if __name__ == "__main__":
    main()

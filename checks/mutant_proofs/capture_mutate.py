#!/usr/bin/env python3
"""Write the capture bank with another expression for its load, as module fmc_capture_bank_mutant with the
proof's mirror in place of its macro, and the partition that takes it in lane 2 alone, as module
fmc_part_mutant.

usage: capture_mutate.py RTL_DIR OUT_DIR LOAD

LOAD replaces 'access_select | record_write' in the bank's load, for example "1'b1 | record_write".
"""
import pathlib
import sys


def replace_once(text, old, new, name):
    count = text.count(old)
    if count != 1:
        sys.exit(f"capture_mutate.py: '{old}' found {count} times in {name}, expected once")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    rtl, out, load = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
    out.mkdir(parents=True, exist_ok=True)

    bank = (rtl / "fmc_capture_bank.v").read_text()
    bank = replace_once(bank, "module fmc_capture_bank (", "module fmc_capture_bank_mutant (", "fmc_capture_bank.v")
    bank = replace_once(bank, "wire load = access_select | record_write;", f"wire load = {load};",
                        "fmc_capture_bank.v")
    bank = replace_once(bank, "fmc_sram_256x64 u_sram (", "capture_sram_mirror u_sram (", "fmc_capture_bank.v")
    (out / "fmc_capture_bank_mutant.v").write_text(
        f"// written by checks/mutant_proofs/capture_mutate.py from rtl/fmc_capture_bank.v\n{bank}")

    # the four banks are one instance of the generate loop, so the lane picks its bank in a wrapper
    part = (rtl / "fmc_part.v").read_text()
    part = replace_once(part, "module fmc_part (", "module fmc_part_mutant (", "fmc_part.v")
    part = replace_once(part, "fmc_capture_bank u_bank (", "capture_bank_lane #(.LANE(lane)) u_bank (", "fmc_part.v")
    (out / "fmc_part_mutant.v").write_text(
        f"// written by checks/mutant_proofs/capture_mutate.py from rtl/fmc_part.v\n{part}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the mask unit with another expression for its SRAM enable, as module fmc_mask_unit_mutant with the
proof's mirror in place of its macro, and the partition built on it, as module fmc_part_mutant.

usage: mask_mutate.py RTL_DIR OUT_DIR ENABLE

ENABLE replaces 'access_select | tag_valid' in the enable register's load, for example 1'b1.
"""
import pathlib
import sys


def replace_once(text, old, new, name):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mask_mutate.py: '{old}' found {count} times in {name}, expected once")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    rtl, out, enable = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
    out.mkdir(parents=True, exist_ok=True)

    unit = (rtl / "fmc_mask_unit.v").read_text()
    unit = replace_once(unit, "module fmc_mask_unit (", "module fmc_mask_unit_mutant (", "fmc_mask_unit.v")
    unit = replace_once(unit, "sram_enable <= access_select | tag_valid;", f"sram_enable <= {enable};",
                        "fmc_mask_unit.v")
    unit = replace_once(unit, "fmc_sram_256x64 u_sram (", "mask_sram_mirror u_sram (", "fmc_mask_unit.v")
    (out / "fmc_mask_unit_mutant.v").write_text(
        f"// written by checks/mutant_proofs/mask_mutate.py from rtl/fmc_mask_unit.v\n{unit}")

    part = (rtl / "fmc_part.v").read_text()
    part = replace_once(part, "module fmc_part (", "module fmc_part_mutant (", "fmc_part.v")
    part = replace_once(part, "fmc_mask_unit u_mask (", "fmc_mask_unit_mutant u_mask (", "fmc_part.v")
    (out / "fmc_part_mutant.v").write_text(f"// written by checks/mutant_proofs/mask_mutate.py from rtl/fmc_part.v\n{part}")


if __name__ == "__main__":
    main()

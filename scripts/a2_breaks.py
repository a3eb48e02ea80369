#!/usr/bin/env python3
"""Write one broken copy of A2's RTL for each check of the two-cycle SRAM reads, which that check must catch."""

import argparse
import pathlib
import re
import shutil
import sys

# Check, file, (text, replacement) pairs and the bench run that shows the break
# A bank or recipe access in the cycle after a read also opens the SRAM's
# gate or loads at that edge, so those breaks fire both checks of their pair.
BREAKS = [
    ("bank_a_read_then_idle", "alp_banks.sv",
     [("      bank_en[bank] = bank_we[bank] | (rd_en & (rd_bank == bank[0]));",
       "      bank_en[bank] = bank_we[bank] | ((rd_en | (pin_wait[bank] & (bank == 0))) & (rd_bank == bank[0]));")],
     "+test=workload"),
    ("bank_b_read_then_idle", "alp_banks.sv",
     [("      bank_en[bank] = bank_we[bank] | (rd_en & (rd_bank == bank[0]));",
       "      bank_en[bank] = bank_we[bank] | ((rd_en | (pin_wait[bank] & (bank == 1))) & (rd_bank == bank[0]));")],
     "+test=workload"),
    ("bank_a_load_at_second_edge", "alp_banks.sv",
     [("      assign sram_clk_en[bank][slice] = bank_en[bank] | pin_load[bank][slice];",
       "      assign sram_clk_en[bank][slice] = bank_en[bank] | pin_load[bank][slice] | (pin_wait[bank] & (bank == 0));")],
     "+test=workload"),
    ("bank_b_load_at_second_edge", "alp_banks.sv",
     [("      assign sram_clk_en[bank][slice] = bank_en[bank] | pin_load[bank][slice];",
       "      assign sram_clk_en[bank][slice] = bank_en[bank] | pin_load[bank][slice] | (pin_wait[bank] & (bank == 1));")],
     "+test=workload"),
    ("recipe_read_then_idle", "alp_demod_ctrl.sv",
     [("          if (!rcp_en) begin", "          if (1'b1) begin")],
     "+test=workload"),
    ("recipe_load_at_second_edge", "alp_recipe.sv",
     [("      demod_read <= demod_wait;", "      demod_read <= demod_en;")],
     "+test=workload"),
    ("queue_read_then_idle", "alp_result_queue.sv",
     [("~write_high & ~read_low_wait & ~read_high", "~write_high & ~read_high")],
     "+test=stall"),
    ("queue_load_at_second_edge", "alp_result_queue.sv",
     [("      read_last <= read_high_wait;", "      read_last <= read_high;")],
     "+test=stall"),
]


# Named assertions of a folder of RTL
def checks(folder):
    names = set()
    for path in folder.glob("*.sv"):
        names.update(re.findall(r"^\s*(\w+):\s*assert property", path.read_text(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder of A2's RTL")
    parser.add_argument("out", help="folder for the copies, emptied first")
    parser.add_argument("--reference", required=True, help="folder of A1's RTL, whose checks are not broken here")
    args = parser.parse_args()

    source = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)

    # Break exactly the checks that A2 adds to A1
    added = checks(source) - checks(pathlib.Path(args.reference))
    listed = {check for check, _, _, _ in BREAKS}
    if added != listed:
        sys.exit(f"a2_breaks: A2 adds checks {sorted(added)}, the breaks cover {sorted(listed)}")
    print(f"a2_breaks: A2 adds {len(added)} checks to A1: {', '.join(sorted(added))}")

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Write each copy with its one break
    lines = []
    for check, name, changes, test in BREAKS:
        copy = out / check / source.name
        shutil.copytree(source, copy)
        text = (copy / name).read_text()
        for old, new in changes:
            count = text.count(old)
            if count != 1:
                sys.exit(f"a2_breaks: {check}: found {count} places for '{old.strip()}' in {name}")
            text = text.replace(old, new)
        (copy / name).write_text(text)
        lines.append(f"{check} {test.replace(' ', ',')}")
        print(f"a2_breaks: {check}: {name} broken in {len(changes)} place(s), bench run {test}")

    (out / "breaks.txt").write_text("\n".join(lines) + "\n")
    print(f"a2_breaks: {len(lines)} copies in {out}")


if __name__ == "__main__":
    main()

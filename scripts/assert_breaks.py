#!/usr/bin/env python3
"""Write one broken copy of the RTL for each internal check, which that check must catch."""

import argparse
import pathlib
import shutil
import sys

# Check, file, (text, replacement) pairs and the bench run that shows the break
BREAKS = [
    ("start_on_full", "alp_bank_writer.sv",
     [("assign full_valid = state[read_bank] == FULL;",
       "assign full_valid = state[read_bank] == FULL || state[read_bank] == FILLING;")],
     "+test=workload"),
    ("done_on_reading", "alp_bank_writer.sv",
     [("state[read_bank] <= READING;", "state[read_bank] <= FULL;")],
     "+test=workload"),
    ("bank_exclusive", "alp.sv",
     [("    .rd_bank (rd_bank),", "    .rd_bank (~rd_bank),")],
     "+test=workload"),
    ("start_with_full", "alp_demod_ctrl.sv",
     [("          if (full_valid) begin", "          if (1'b1) begin")],
     "+test=workload"),
    ("lanes_in_read", "alp_demod_ctrl.sv",
     [("          if (copy) begin\n            state <= IDLE;", "          if (1'b1) begin\n            state <= IDLE;")],
     "+test=workload"),
    ("buffer_held", "alp_backend.sv",
     [("assign iq_release = running && step == RELEASE_STEP;", "assign iq_release = running && step == 7'd4;")],
     "+test=workload"),
    ("write_with_input", "alp_result_queue.sv",
     [("~start_read & in_valid & ~full;", "~start_read & ~full;")],
     "+test=random +seed=3"),
    ("level_in_range", "alp_result_queue.sv",
     [("      write_pointer <= '0;", "      write_pointer <= 8'd200;")],
     "+test=workload"),
    ("read_without_bypass", "alp_result_queue.sv",
     [("& ~write_high & ~reading & output_free;", "& ~write_high & output_free;"),
      ("~res_valid & (level != 8'd0);", "~res_valid;")],
     "+test=workload"),
    ("adds_apart", "alp_solver.sv",
     [("add_high <= product_high;", "add_high <= product_low;")],
     "+test=workload"),
    ("recip_on_time", "alp_solver.sv",
     [(".start    (active && cycle == DIVIDE_CYCLE),", ".start    (active && cycle == DIVIDE_CYCLE + 6'd1),")],
     "+test=workload"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder of the RTL")
    parser.add_argument("out", help="folder for the copies, emptied first")
    args = parser.parse_args()

    source = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Write each copy with its one break
    lines = []
    for check, name, changes, test in BREAKS:
        copy = out / check / source.name
        shutil.copytree(source, copy)
        if not any(f"{check}: assert property" in path.read_text() for path in copy.glob("*.sv")):
            sys.exit(f"assert_breaks: no check {check} in {source}")
        text = (copy / name).read_text()
        for old, new in changes:
            count = text.count(old)
            if count != 1:
                sys.exit(f"assert_breaks: {check}: found {count} places for '{old.strip()}' in {name}")
            text = text.replace(old, new)
        (copy / name).write_text(text)
        lines.append(f"{check} {test.replace(' ', ',')}")
        print(f"assert_breaks: {check}: {name} broken in {len(changes)} place(s), bench run {test}")

    (out / "breaks.txt").write_text("\n".join(lines) + "\n")
    print(f"assert_breaks: {len(lines)} copies in {out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import sys

# Edits by mutant number of the 1.0 sign-off draw, at their lines in the
# current RTL: file, line, text on that line, replacement. 11 and 97 are
# caught by the testbench.
MUTANTS = {
    11: [
        ("rtl/reg_port.sv", 184, "assign reg_rdata = rdata_reg;",
         "assign reg_rdata = rdata_reg ^ 32'h0040_0000;"),
    ],
    19: [
        # stuck-at in one instance only: the wrapper gets a switch that the
        # first matched-filter bank alone turns on
        ("rtl/sram_1024x32.sv", 2, "module sram_1024x32 (",
         "module sram_1024x32 #(parameter bit MUTATED = 1'b0) ("),
        ("rtl/sram_1024x32.sv", 14, "assign read_en = en & ~we;",
         "assign read_en = en & (MUTATED ? 1'b1 : ~we);"),
        ("rtl/stream_banks.sv", 78, "sram_1024x32 u_sram (",
         "sram_1024x32 #(.MUTATED(b == 0)) u_sram ("),
    ],
    95: [
        ("rtl/sequencer.sv", 670, "opt_step_grant[lane] = !use_next;",
         "opt_step_grant[lane] = 1'b1;"),
    ],
    97: [
        ("rtl/sequencer.sv", 169, "assign start_now = (phase == Idle)",
         "assign start_now = (phase != Idle)"),
    ],
    102: [
        ("rtl/sequencer.sv", 664, "ep06_bank == 3'(bank) && ep06_addr == address",
         "ep06_bank != 3'(bank) && ep06_addr == address"),
    ],
    105: [
        ("rtl/slice_unit.sv", 227, "sb_valid <= rz_valid && !back_start;",
         "sb_valid <= rz_valid && !1'b0;"),
    ],
    106: [
        ("rtl/sequencer.sv", 654, "end else if (opt_next_req[lane] && nxt_bank[lane] == 3'(bank)) begin",
         "end else if (1'b0) begin"),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", type=int, required=True, choices=sorted(MUTANTS))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    copies = {}
    for name in design["files"]:
        target = out / pathlib.Path(name).name
        shutil.copyfile(name, target)
        copies[name] = target

    for name, line, before, after in MUTANTS[args.mutant]:
        if name not in copies:
            sys.exit("mutant %d: %s is not a design file" % (args.mutant, name))
        lines = copies[name].read_text().split("\n")
        text = lines[line - 1]
        if text.count(before) != 1:
            sys.exit("mutant %d: %s:%d does not hold '%s' exactly once" % (args.mutant, name, line, before))
        lines[line - 1] = text.replace(before, after)
        copies[name].write_text("\n".join(lines))

    print(" ".join(str(copies[name].resolve()) for name in design["files"]))


if __name__ == "__main__":
    main()

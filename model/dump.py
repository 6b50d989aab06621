import argparse
import pathlib
import sys

from model import detector, vectors


def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write(" ".join(header) + "\n")
        for row in rows:
            handle.write(" ".join(str(value) for value in row) + "\n")


def dump_slot(case, slot_index, outdir):
    slot = case.slots[slot_index]
    result = detector.run_slot(slot.r0, slot.r1, slot.fields, case.config, keep_trace=True)
    trace = result.trace
    out = pathlib.Path(outdir)
    out.mkdir(parents=True, exist_ok=True)

    columns = ["j", "D", "dm", "s", "rm", "e", "sh_el", "sh_z", "pre", "nonpos"]
    write_table(out / "columns.txt", columns,
                ([entry[name] for name in columns] for entry in trace["columns"]))
    write_table(out / "pivots.txt", ["j", "k", "wm_i", "wm_q"],
                ((j, k, wi, wq) for j, entries in enumerate(trace["pivots"])
                 for k, wi, wq in entries))
    write_table(out / "elements.txt",
                ["i", "j", "val_i", "val_q", "t_i", "t_q", "lm_i", "lm_q", "sat"],
                trace["elements"])
    write_table(out / "forward.txt", ["field", "j", "y_i", "y_q", "z_i", "z_q", "sat"],
                trace["z"])
    write_table(out / "back.txt",
                ["field", "i", "rz_i", "rz_q", "feedback_i", "feedback_q", "sf_i", "sf_q",
                 "x_i", "x_q", "soft_i", "soft_q", "sat", "emitted"],
                trace["back"])
    with open(out / "symbols.txt", "w") as handle:
        for index, word in enumerate(result.words):
            fields = detector.unpack_symbol(word)
            handle.write(f"{index} {word:08x} soft {fields['soft_i']} {fields['soft_q']} "
                         f"hard {fields['hard_i']} {fields['hard_q']} code {fields['code']}\n")
    with open(out / "summary.txt", "w") as handle:
        handle.write(f"amax {trace['amax']}\n")
        handle.write(f"status {result.status:08x}\n")
        handle.write(f"sat_count {result.sat_count}\n")
        handle.write(f"nonpos {result.nonpos}\n")
        handle.write(f"symbols {len(result.words)}\n")
    return vectors.compare_slot(slot.words, slot.status, result.words, result.status)


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.dump",
        description="Write the model's intermediates of one timeslot as text tables.")
    parser.add_argument("case", help="case name in tests/cases or a path to a .hex file")
    parser.add_argument("slot", type=int, help="timeslot index, from 0")
    parser.add_argument("outdir", help="output folder, for example build/model/dump")
    args = parser.parse_args(argv)
    case = vectors.load_case(args.case)
    problems = dump_slot(case, args.slot, args.outdir)
    for text in problems[:20]:
        print(text)
    print(f"{args.case} slot {args.slot}: "
          f"{'matches' if not problems else 'DIFFERS from'} the expected words; "
          f"tables in {args.outdir}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

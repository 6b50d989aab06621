#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import CheckError, Lef  # noqa: E402

TOLERANCE = 0.001  # um
ROUNDING = 1e-9    # um, so that a step of exactly the tolerance passes


def same(a, b):
    return all(abs(x - y) <= TOLERANCE + ROUNDING for x, y in zip(a, b))


def text(values):
    return " ".join(f"{v:.3f}" for v in values)


def read(path):
    """The abstract, with every section the comparison needs."""
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    try:
        lef = Lef(path)
    except (CheckError, ValueError, IndexError) as error:
        raise CheckError(f"{path}: {error}") from error

    # CLOSED MACRO, EACH PIN ONCE
    # The views check's reader keeps only the last of two pins with one name
    # and does not notice a missing END, so both are checked here.
    statements = [line.split() for line in Path(path).read_text().splitlines()]
    if ["END", lef.name] not in statements:
        raise CheckError(f"{path}: MACRO {lef.name} has no END, so the abstract is cut short")
    names = Counter(words[1] for words in statements if len(words) > 1 and words[0] == "PIN")
    repeated = sorted(name for name, count in names.items() if count > 1)
    if repeated:
        raise CheckError(f"{path}: pins given more than once: {', '.join(repeated)}")

    if not lef.pins:
        raise CheckError(f"{path}: no PIN")
    for name, pin in lef.pins.items():
        if pin["direction"] is None:
            raise CheckError(f"{path}: pin {name} has no DIRECTION")
        if not pin["shapes"]:
            raise CheckError(f"{path}: pin {name} has no PORT rectangle")
    if not lef.obstructions:
        raise CheckError(f"{path}: no OBS rectangle")
    return lef


def unmatched(shapes, references):
    """Shapes without a counterpart on the same layer within the tolerance, on each side."""
    left = list(references)
    alone = []
    for layer, box in shapes:
        match = next((i for i, (other, reference) in enumerate(left) if other == layer and same(box, reference)), None)
        if match is None:
            alone.append((layer, box))
        else:
            del left[match]
    return alone, left


def compare_shapes(owner, shapes, references):
    ours, theirs = unmatched(shapes, references)

    # ONE SHAPE CHANGED
    if len(ours) == 1 and len(theirs) == 1:
        (layer, box), (other, reference) = ours[0], theirs[0]
        if layer != other:
            return [f"{owner}: {layer} {text(box)}, reference {other} {text(reference)}"]
        if same((box[2] - box[0], box[3] - box[1]), (reference[2] - reference[0], reference[3] - reference[1])):
            return [f"{owner}: {layer} {text(box)}, reference {text(reference)}, "
                    f"moved by {box[0] - reference[0]:+.3f} {box[1] - reference[1]:+.3f} um"]
        return [f"{owner}: {layer} {text(box)}, reference {text(reference)}, resized"]

    # SHAPES ON ONE SIDE ONLY
    differences = [f"{owner}: {layer} {text(box)} is not in the reference" for layer, box in ours]
    differences += [f"{owner}: reference {layer} {text(box)} is missing" for layer, box in theirs]
    return differences


def compare(lef, reference):
    differences = []
    if lef.name != reference.name:
        differences.append(f"MACRO {lef.name}, reference {reference.name}")
    if not same(lef.size, reference.size):
        differences.append(f"SIZE {text(lef.size)}, reference {text(reference.size)}")
    if not same(lef.origin, reference.origin):
        differences.append(f"ORIGIN {text(lef.origin)}, reference {text(reference.origin)}")

    differences += [f"pin {name} is missing, the reference has it" for name in sorted(set(reference.pins) - set(lef.pins))]
    differences += [f"pin {name} is not in the reference" for name in sorted(set(lef.pins) - set(reference.pins))]
    for name in sorted(set(lef.pins) & set(reference.pins)):
        ours, theirs = lef.pins[name], reference.pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                differences.append(f"pin {name}: {key.upper()} {ours[key]}, reference {theirs[key]}")
        differences += compare_shapes(f"pin {name}", ours["shapes"], theirs["shapes"])

    differences += compare_shapes("OBS", lef.obstructions, reference.obstructions)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare a block abstract with a reference abstract of the same block.")
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--reference", required=True, help="reference abstract of the same block")
    args = parser.parse_args()

    try:
        lef, reference = read(args.lef), read(args.reference)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"compare_lef: ERROR {error}")
        sys.exit(2)

    differences = compare(lef, reference)
    print(f"compare_lef: {args.lef} against {args.reference}, tolerance {TOLERANCE} um")
    print(f"compare_lef: {len(lef.pins)} pins and {len(lef.obstructions)} OBS rectangles, "
          f"reference {len(reference.pins)} pins and {len(reference.obstructions)} OBS rectangles")
    for difference in differences:
        print(f"DIFF {difference}")
    print(f"compare_lef: {'FAIL' if differences else 'PASS'}, {len(differences)} differences in SIZE, ORIGIN, pins and OBS")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()

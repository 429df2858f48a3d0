"""Listing of a layout's base layers: every instance of a DEF with its master,
place and orientation, fill and spares included, sorted by name

$PYTHON_EXE scripts/base_listing.py --def LAYOUT.def --out LISTING.txt
$PYTHON_EXE scripts/base_listing.py --def LAYOUT.def --compare LISTING.txt
"""
import argparse
import sys

HEADER = "# Base layers of {design}: instance, master, x and y (DEF units), orientation, status. Written by scripts/base_listing.py from the final DEF; do not edit."


def fail(message):
    sys.exit(f"base_listing: {message}")


def listing(path):
    design, units = None, None
    rows = []
    statement = []
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = words[3]
                elif words[0] == "COMPONENTS":
                    inside = True
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                fail(f"unparsed component statement in {path}: {' '.join(statement[:6])}")
            status = next((word for word in statement if word in ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED")), None)
            if status is None or status == "UNPLACED":
                fail(f"{statement[1]} is not placed in {path}")
            at = statement.index(status)
            x, y, orient = statement[at + 2], statement[at + 3], statement[at + 5]
            rows.append(f"{statement[1]} {statement[2]} {x} {y} {orient} {status}")
            statement = []
    if design is None or units is None or not inside:
        fail(f"{path} has no DESIGN, UNITS or COMPONENTS")
    if len(rows) != expected:
        fail(f"{path} declares {expected} components and lists {len(rows)}")
    rows.sort()
    return [HEADER.format(design=design), f"# units {units} per um, {len(rows)} instances"] + rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out")
    group.add_argument("--compare", help="committed listing that the layout must match")
    args = parser.parse_args()
    lines = listing(args.layout)
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"base_listing: {len(lines) - 2} instances of {args.layout} in {args.out}")
        return
    try:
        with open(args.compare) as committed:
            expected = committed.read().split("\n")[:-1]
    except OSError as error:
        fail(f"cannot read {args.compare}: {error}")
    if expected[:2] != lines[:2]:
        fail(f"{args.layout} differs from {args.compare} in its header: {lines[1]} against {expected[1] if len(expected) > 1 else 'nothing'}")
    old, new = set(expected[2:]), set(lines[2:])
    removed, added = sorted(old - new), sorted(new - old)
    if removed or added:
        for row in removed[:10]:
            print(f"only in {args.compare}: {row}")
        for row in added[:10]:
            print(f"only in {args.layout}: {row}")
        fail(f"{args.layout} differs from {args.compare}: {len(removed)} rows only in the listing, {len(added)} only in the layout")
    print(f"base_listing: {args.layout} matches {args.compare} ({len(lines) - 2} instances)")


if __name__ == "__main__":
    main()

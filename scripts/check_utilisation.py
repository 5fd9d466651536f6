#!/usr/bin/env python3
import argparse
import sys

import layout


def utilisation(design, masters, cells=None):
    """Cells and macros over the core, in percent; the cells are the layout's or those of a netlist."""
    x0, y0, x1, y1 = layout.core_box(design, masters)
    core = (x1 - x0) * (y1 - y0)
    macro_area = sum(masters[c.master].area for c in design.components.values() if masters[c.master].block)
    if cells is None:
        cell_area = sum(masters[c.master].area for c in design.components.values() if not masters[c.master].block)
    else:
        cell_area = sum(masters[cell].area for cell in cells.values() if not masters[cell].block)
    return 100.0 * (cell_area + macro_area) / core, core


def listed_row(path, key):
    """Whether the open-items file holds a row under this key; a missing file holds none."""
    try:
        with open(path) as rows:
            return any(line.split()[:1] == [key] for line in rows)
    except FileNotFoundError:
        return False


def main():
    parser = argparse.ArgumentParser(
        description="Hold the core utilisation to its targets: the start from the synthesised netlist, and the placed layout.")
    parser.add_argument("def_file", help="the placed layout")
    parser.add_argument("--synth", help="the synthesised netlist, for the starting utilisation")
    parser.add_argument("--start", type=float, default=53.0, help="starting utilisation in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the start")
    parser.add_argument("--max", type=float, default=65.0, help="highest placed utilisation in percent")
    parser.add_argument("--open-row", help="a row of the open-items file under which a missed start is listed")
    parser.add_argument("--pending", default="signoff/pending", help="the open-items file")
    args = parser.parse_args()
    try:
        masters = layout.read_masters()
        design = layout.read_def(args.def_file)
        placed, core = utilisation(design, masters)
        start = None
        if args.synth:
            start, _ = utilisation(design, masters, layout.read_netlist_cells(args.synth))
    except (layout.CheckError, KeyError) as error:
        sys.exit(f"check_utilisation: FAIL: {error}")

    # A missed start listed as an open item is printed and lets the check pass; a listed row
    # under which nothing fails must be removed.
    listed = bool(args.open_row) and listed_row(args.pending, args.open_row)

    failures = []
    if start is not None:
        print(f"starting utilisation {start:.1f}% of a {core:.0f} um2 core (target {args.start:.0f}%)")
        missed = abs(start - args.start) > args.tolerance
        if missed and listed:
            print(f"check_utilisation: OPEN: the start is {start:.1f}%, not {args.start:.0f} +- {args.tolerance:.1f}%,"
                  f" listed in {args.pending} as {args.open_row}")
        elif missed:
            failures.append(f"the start is {start:.1f}%, not {args.start:.0f} +- {args.tolerance:.1f}%")
        elif listed:
            failures.append(f"nothing fails under the row {args.open_row} of {args.pending}: remove the row")
    print(f"placed utilisation {placed:.1f}% (limit {args.max:.0f}%)")
    if placed > args.max:
        failures.append(f"the placed layout fills {placed:.1f}% of the core")
    for failure in failures:
        print(f"check_utilisation: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("check_utilisation: PASS")


if __name__ == "__main__":
    main()

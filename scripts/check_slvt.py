#!/usr/bin/env python3
import argparse
import sys

import layout


def shares(masters_used):
    logic = [name for name in masters_used if not layout.is_physical(name) and not name.startswith("fakeram")]
    if not logic:
        raise layout.CheckError("no logic cell found")
    count = {flavour: sum(1 for name in logic if name.endswith(suffix))
             for flavour, suffix in (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))}
    other = len(logic) - sum(count.values())
    if other:
        raise layout.CheckError(f"{other} cells have no ASAP7 flavour suffix")
    return count, len(logic)


def main():
    parser = argparse.ArgumentParser(
        description="Hold the share of SLVT cells to the specification's ceiling, in a layout or a netlist.")
    parser.add_argument("design", help="a DEF or a flat Verilog netlist")
    parser.add_argument("--max", type=float, default=32.0, help="highest SLVT share in percent")
    args = parser.parse_args()
    try:
        if args.design.endswith(".def"):
            used = [component.master for component in layout.read_def(args.design).components.values()]
        else:
            used = list(layout.read_netlist_cells(args.design).values())
        count, total = shares(used)
    except layout.CheckError as error:
        sys.exit(f"check_slvt: FAIL: {error}")
    for flavour, number in count.items():
        print(f"{flavour:5} {number:7d} cells {100.0 * number / total:5.1f}%")
    share = 100.0 * count["SLVT"] / total
    if share > args.max:
        sys.exit(f"check_slvt: FAIL: SLVT is {share:.1f}% of {total} cells, above {args.max:.0f}%")
    print(f"check_slvt: PASS ({share:.1f}% SLVT, limit {args.max:.0f}%)")


if __name__ == "__main__":
    main()

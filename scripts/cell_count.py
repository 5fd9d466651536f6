#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import layout


# Cells that the layout adds at the top level, by the names that the flow's stages give them
LAYOUT_KINDS = (
    (r"(PHY_EDGE_ROW|TAP_TAPCELL_ROW|FILLER|DECAP)", None),
    (r"(clkbuf|clkinv|axil_clk_delay)", "(layout) clock tree"),
    (r".*_sram_clock", "(layout) SRAM clock strings"),
    (r"hold\d", "(layout) hold buffers"),
    (r"(input|output)\d", "(layout) port buffers"),
    (r"spare_", "(layout) spare cells"),
    (r"(rebuffer|remap|split|gate_sizer|load_slew|wire|max_cap|max_length|fanout)\d*", "(layout) repair"),
)


def layout_kind(instance):
    """The kind of a cell that a layout stage added, None for a physical-only cell, '' for none."""
    for pattern, kind in LAYOUT_KINDS:
        if re.match(pattern, instance):
            return kind
    return ""


def unit_of(instance, depth):
    if "." not in instance and layout_kind(instance) is not None and layout_kind(instance):
        return layout_kind(instance)
    path = instance.split(".")[:-1]
    units = []
    for part in path:
        units.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_") and sum(1 for name in units if name.startswith("u_")) == depth:
            break
    return ".".join(units) if units else "(top)"


def count(cells, masters, depth):
    table = defaultdict(lambda: [0, 0, 0, 0.0])
    for instance, cell in cells.items():
        master = masters.get(cell)
        if master is None:
            raise layout.CheckError(f"cell {cell} of {instance} is in no LEF")
        if master.block or layout_kind(instance) is None:
            continue
        row = table[unit_of(instance, depth)]
        row[0] += 1
        row[1] += bool(re.match(r"(DFF|SDF)", cell))
        row[2] += cell.startswith("ICG")
        row[3] += master.area
    return table


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells of a flat netlist, or of a placed DEF, by unit of the RTL, with their "
                    "flip-flops and area. The cells that layout stages add at the top level are counted by kind, "
                    "and tap, end-cap and filler cells are left out.")
    parser.add_argument("netlist", help="a netlist, or a DEF whose name ends in .def")
    parser.add_argument("--depth", type=int, default=1, help="levels of u_ instances that name a unit")
    args = parser.parse_args()
    try:
        masters = layout.read_masters()
        if args.netlist.endswith(".def"):
            cells = {name: component.master for name, component in layout.read_def(args.netlist).components.items()}
        else:
            cells = layout.read_netlist_cells(args.netlist)
        table = count(cells, masters, args.depth)
    except layout.CheckError as error:
        sys.exit(f"cell_count: {error}")

    macros = sum(1 for cell in cells.values() if masters[cell].block)
    print(f"{'unit':40} {'cells':>8} {'flops':>7} {'gates':>6} {'area um2':>10}")
    total = [0, 0, 0, 0.0]
    for unit, row in sorted(table.items(), key=lambda item: -item[1][0]):
        print(f"{unit:40} {row[0]:8d} {row[1]:7d} {row[2]:6d} {row[3]:10.1f}")
        total = [a + b for a, b in zip(total, row)]
    print(f"{'total':40} {total[0]:8d} {total[1]:7d} {total[2]:6d} {total[3]:10.1f}")
    print(f"{macros} macros beside the cells")


if __name__ == "__main__":
    main()

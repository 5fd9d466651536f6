#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

CLASSES = ("SRAM internal", "SRAM leakage", "SRAM switching", "tree buffers", "clock gates", "other clock cells",
           "flip-flops", "logic")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = ("BUF", "INV", "CKINV", "HB")
# The tree builder's buffers; the other cells on clock paths are those that the flow puts there
# itself, the SRAM clock strings and the axil_clk delay buffers.
TREE_BUFFER = "clkbuf_"
# The counted power of each SRAM that the sign-off adds to its view's own, by grade.
COUNTED_MW = {"1125": 3.0, "1250": 3.34}


class BreakdownError(Exception):
    """An input that the breakdown needs is missing or does not add up."""


def name_of(text):
    return text.strip().lstrip("\\").strip()


def cell_kind(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


# NETLIST
def read_netlist(path):
    """Cells by instance, and for each net the input pins that it drives."""
    cells = {}
    loads = defaultdict(list)
    outputs = {}
    with open(path) as handle:
        statements = handle.read().split(";")
    for statement in statements:
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instance = name_of(match.group(2))
        cells[instance] = match.group(1)
        for pin in PIN.finditer(match.group(3)):
            if not pin.group(2):
                continue
            net = name_of(pin.group(2))
            if pin.group(1) in OUTPUTS or pin.group(1).startswith("rd_out"):
                outputs[(instance, pin.group(1))] = net
            else:
                loads[net].append((instance, pin.group(1)))
    if not cells:
        raise BreakdownError(f"{path} holds no instance")
    return cells, loads, outputs


def clock_network(cells, loads, outputs, ports):
    """Every cell that drives a clock, from the clock ports through buffers, inverters and gates, with the
    nearest gate above it (empty on the free tree)."""
    owner = {}
    todo = [(port, "") for port in ports]
    seen = set()
    while todo:
        net, gate = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            kind = cell_kind(cells[instance])
            if kind.startswith("ICG") and pin == "CLK":
                owner[instance] = gate
                todo.append((outputs[(instance, "GCLK")], instance))
            elif kind.startswith(PASS_THROUGH):
                owner[instance] = gate
                todo.append((outputs[(instance, "Y")], gate))
    return owner


# UNITS AND CLASSES
def unit(name):
    parts = name.split(".")
    if parts[0].startswith("g_line") and len(parts) > 2:
        return ".".join(parts[:2])
    if len(parts) == 1:
        return "(top level)"
    return parts[0]


def breakdown(folder, netlist):
    """Power by class and by unit, in mW, from the sign-off's instance report of one run."""
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.exists(path):
        raise BreakdownError(f"{path} does not exist")
    cells, loads, outputs = read_netlist(netlist)
    clock = clock_network(cells, loads, outputs, ("clk", "axil_clk"))
    classes = defaultdict(float)
    units = defaultdict(float)
    total = 0.0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path} has the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path} line {number} has {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            internal, switching, leakage, power = (float(value) * 1e3 for value in fields[2:])
            if abs(internal + switching + leakage - power) > 1e-9 + 1e-6 * abs(power):
                raise BreakdownError(f"{path} line {number}: the parts do not add up to the total")
            kind = cell_kind(cell)
            if kind.startswith("fakeram"):
                classes["SRAM internal"] += internal
                classes["SRAM leakage"] += leakage
                classes["SRAM switching"] += switching
            elif instance in clock and kind.startswith("ICG"):
                classes["clock gates"] += power
            elif instance in clock and kind.startswith("BUF") and instance.startswith(TREE_BUFFER):
                classes["tree buffers"] += power
            elif instance in clock:
                classes["other clock cells"] += power
            elif kind.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
                classes["flip-flops"] += power
            elif kind.startswith("ICG"):
                raise BreakdownError(f"clock gate {instance} is on no clock path of the netlist")
            else:
                classes["logic"] += power
            gate = clock.get(instance)
            units["clock tree ahead of the gates" if gate == "" else unit(gate or instance)] += power
            total += power
    missing = [name for name in clock if name not in cells]
    if missing:
        raise BreakdownError(f"clock cell {missing[0]} is not in {netlist}")
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        raise BreakdownError(f"{report} does not exist")
    figures = json.load(open(report))["figures"]
    return classes, units, total, figures


# The units that share a gate are reported together: the four bank pairs, each with its macros
# and its gated branches, and the pipeline behind u_cg_pipe.
GROUPS = {r"g_line\[\d+\]\.u_bank_pair": "bank pairs with their macros",
          r"g_line\[\d+\]\.u_line_control": "line control",
          r"u_cg_pipe|u_input_stage|u_group_accumulator|u_merge_writeback": "input stage, accumulator and merge",
          r"u_rst_sync|u_axil_rst_sync": "reset synchronisers"}


def merged_units(units):
    merged = defaultdict(float)
    for name, value in units.items():
        group = next((label for pattern, label in GROUPS.items() if re.fullmatch(pattern, name)), name)
        merged[group] += value
    return merged


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off's workload power down by class and by unit, "
                                                 "before and after a change, and check that it closes to the total.")
    parser.add_argument("--before", nargs=2, metavar=("SIGNOFF_FOLDER", "NETLIST"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("SIGNOFF_FOLDER", "NETLIST"), required=True)
    parser.add_argument("--grade", choices=sorted(COUNTED_MW), required=True)
    parser.add_argument("--srams", type=int, default=8)
    parser.add_argument("--max-own", type=float, default=None, help="largest own workload power after, in mW")
    args = parser.parse_args()
    try:
        runs = [breakdown(*args.before), breakdown(*args.after)]
        counted = args.srams * COUNTED_MW[args.grade]
        for label, (classes, _, total, figures) in zip(("before", "after"), runs):
            if "power_mw" not in figures or "macro_power_mw" not in figures:
                raise BreakdownError(f"the {label} report gives no power_mw or macro_power_mw")
            own = figures["power_mw"] - counted
            if abs(own - total) > 0.005 * own:
                raise BreakdownError(f"{label}: instances add up to {total:.3f} mW, not power_mw less the counted "
                                     f"SRAM power, {own:.3f} mW")
    except (BreakdownError, OSError, ValueError, KeyError) as error:
        sys.exit(f"power_breakdown: {error}")

    print(f"workload power at TT, grade {args.grade}, {args.srams} SRAMs counted at {COUNTED_MW[args.grade]} mW each")
    print(f"{'':<34} {'before mW':>10} {'after mW':>10} {'change':>8}")
    for label, key in (("power_mw (sign-off)", "power_mw"),):
        before, after = runs[0][3][key], runs[1][3][key]
        print(f"{label:<34} {before:>10.3f} {after:>10.3f} {after - before:>+8.3f}")
    before_own, after_own = runs[0][2], runs[1][2]
    print(f"{'own: power_mw less counted SRAMs':<34} {before_own:>10.3f} {after_own:>10.3f} "
          f"{after_own - before_own:>+8.3f} ({(after_own - before_own) / before_own:+.1%})")
    print()
    print(f"{'class':<34} {'before mW':>10} {'after mW':>10} {'change':>8}")
    for name in CLASSES:
        before, after = runs[0][0][name], runs[1][0][name]
        print(f"{name:<34} {before:>10.3f} {after:>10.3f} {after - before:>+8.3f}")
    cells_before = sum(runs[0][0][name] for name in CLASSES[3:])
    cells_after = sum(runs[1][0][name] for name in CLASSES[3:])
    print(f"{'standard cells':<34} {cells_before:>10.3f} {cells_after:>10.3f} {cells_after - cells_before:>+8.3f}")
    print(f"{'total (closes to own)':<34} {sum(runs[0][0].values()):>10.3f} {sum(runs[1][0].values()):>10.3f}")
    print()
    before_units, after_units = merged_units(runs[0][1]), merged_units(runs[1][1])
    names = sorted(set(before_units) | set(after_units), key=lambda name: -max(before_units[name], after_units[name]))
    print(f"{'unit':<34} {'before mW':>10} {'after mW':>10} {'change':>8}")
    for name in names:
        print(f"{name:<34} {before_units[name]:>10.3f} {after_units[name]:>10.3f} "
              f"{after_units[name] - before_units[name]:>+8.3f}")
    print(f"{'total':<34} {sum(before_units.values()):>10.3f} {sum(after_units.values()):>10.3f}")
    if args.max_own is not None:
        within = round(after_own, 3) <= args.max_own
        print(f"\nown workload power {after_own:.3f} mW against at most {args.max_own:.2f} mW: "
              f"{'PASS' if within else 'FAIL'}")
        if not within:
            sys.exit(1)


if __name__ == "__main__":
    main()

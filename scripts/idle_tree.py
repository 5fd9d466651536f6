#!/usr/bin/env python3
"""List the clock-tree buffers and inverters that switch in the bench's idle run, by branch.

The trees are traced in the final netlist from the clock ports through buffers, inverters and
clock gates; the activity is the idle window's SAIF that scripts/power_compare.py simulates on
the same netlist; the locations come from the layout's DEF. Every buffer or inverter of a tree
whose output toggles in the window is listed with its branch, and the branches are counted."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_compare import SCOPE, PowerError, def_components, read_instances  # noqa: E402
from scan_flush import FlushError, Netlist, cell_kind, cell_models, is_physical, model_outputs  # noqa: E402

CLOCK_PORTS = ("clk", "axil_clk")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
COARSE_GATE = re.compile(r"(^|\.)(u_cg_\w+)\.u_icg(_sram)?$")
# Branches in the order of the listing: the free trees by what they lead to, then the gated ones.
FREE_PARTS = ("the coarse gates", "the tone gate", "free-running registers")


def free_label(mask):
    parts = [part for bit, part in zip(mask, FREE_PARTS) if bit]
    return "clk free tree to " + (", ".join(parts[:-1]) + " and " if len(parts) > 1 else "") + parts[-1]


BRANCH_ORDER = tuple(free_label(mask) for mask in ((1, 1, 1), (1, 1, 0), (1, 0, 1), (1, 0, 0), (0, 1, 1), (0, 1, 0),
                                                   (0, 0, 1))) + (
    "tone gate", "coarse gate", "SRAM gate copy", "inferred gate on the free tree", "axil_clk free tree",
    "axil_clk coarse gate", "clk free tree to nothing but inferred gates")


class TreeError(Exception):
    """An input that the listing needs is missing, unreadable or disagrees with another."""


# INPUTS
def read_locations(path):
    """Placed location of every component in microns, by name without the netlist's escapes."""
    if not os.path.exists(path):
        raise TreeError(f"{path} does not exist")
    locations = {}
    units = None
    with open(path) as handle:
        inside = False
        for number, line in enumerate(handle, 1):
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.strip().startswith("-"):
                entry = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if not entry:
                    raise TreeError(f"{path}:{number}: component without a placement: {line.strip()}")
                locations[entry.group(1).replace("\\", "")] = (int(entry.group(3)), int(entry.group(4)))
    if units is None or not locations:
        raise TreeError(f"{path} gives no distance units or no placed component")
    return {name: (x / units, y / units) for name, (x, y) in locations.items()}


SAIF_LINE = re.compile(r"""\s*(?:
      \(SAIFILE | \(SAIFVERSION\s+"[^"]*"\) | \(DIRECTION\s+"[^"]*"\) | \(DESIGN(?:\s+\S*)?\)
    | \(DATE\s+"[^"]*"\) | \(VENDOR\s+"[^"]*"\) | \(PROGRAM_NAME\s+"[^"]*"\) | \(VERSION\s+"[^"]*"\)
    | //.* | \(DIVIDER\s+\S+\s*\) | \(TIMESCALE\s+\S+\) | \(DURATION\s+\d+\) | \(INSTANCE\s+.+ | \(NET | \(PORT | \)
    | \(\S+\s+(?:\(\w+\s+\d+\)\s*)+\)
    )\s*$""", re.X)


def read_toggles(path):
    """Toggle count of every net of every cell instance under the design's scope, by (instance, pin).

    A line that is none of the SAIF forms that the bench writes stops the listing."""
    if not os.path.exists(path):
        raise TreeError(f"activity file {path} does not exist")
    toggles = {}
    scopes = []
    depth = len(SCOPE.split("/"))
    seen_scope = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if not SAIF_LINE.fullmatch(line.rstrip("\n")):
                raise TreeError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            text = line.strip()
            if text.startswith("(INSTANCE "):
                scopes.append(text.split(None, 1)[1].replace("\\", ""))
                if "/".join(scopes) == SCOPE:
                    seen_scope = True
            elif text in ("(NET", "(PORT"):
                scopes.append("")
            elif text == ")" and scopes:
                scopes.pop()
            elif len(scopes) in (depth + 1, depth + 2) and "/".join(scopes[:depth]) == SCOPE and not scopes[-1]:
                # A cell's pins one scope below the design, and the design's own nets and ports,
                # listed under the empty instance name.
                entry = re.match(r"\((\S+)\s.*\(TC (\d+)\)", text)
                if entry:
                    owner = scopes[depth] if len(scopes) == depth + 2 else ""
                    toggles[(owner, entry.group(1).replace("\\", ""))] = int(entry.group(2))
    if not seen_scope:
        raise TreeError(f"{path} has no scope {SCOPE}")
    if not toggles:
        raise TreeError(f"{path} gives no cell pin under {SCOPE}")
    return toggles


# TREES
def loads_of(netlist, outputs):
    loads = defaultdict(list)
    for instance in netlist.instances.values():
        if is_physical(instance.cell):
            continue
        for pin, net in instance.pins.items():
            if pin not in outputs.get(instance.cell, ()):
                loads[net].append((instance, pin))
    return loads


def output_net(instance, outputs):
    nets = [net for pin, net in instance.pins.items() if pin in outputs[instance.cell]]
    if len(nets) != 1:
        raise TreeError(f"{instance.name} ({instance.cell}) has {len(nets)} connected outputs, not one")
    return nets[0]


class TreeCell:
    def __init__(self, instance, clock, level, parent, net):
        self.instance = instance
        self.clock = clock
        self.level = level
        self.parent = parent
        self.net = net
        self.children = []
        self.fanout = 0
        self.flops = []
        self.macros = []
        self.other_loads = []


def trace_trees(netlist, outputs):
    """Every buffer, inverter and clock gate of both trees, with its level from the port: the first
    cell after the port is level 1."""
    loads = loads_of(netlist, outputs)
    cells = {}
    roots = {}
    for clock in CLOCK_PORTS:
        if not loads.get(clock):
            raise TreeError(f"clock port {clock} drives nothing in the netlist")
        root = TreeCell(None, clock, 0, None, clock)
        roots[clock] = root
        todo = [root]
        while todo:
            node = todo.pop()
            for instance, pin in loads.get(node.net, []):
                kind = cell_kind(instance.cell)
                node.fanout += 1
                if (TREE_CELL.match(kind) and pin == "A") or (kind.startswith("ICG") and pin == "CLK"):
                    if instance.name in cells:
                        raise TreeError(f"{instance.name} is reached twice from the clock ports")
                    child = TreeCell(instance, clock, node.level + 1, node, output_net(instance, outputs))
                    cells[instance.name] = child
                    node.children.append(child)
                    todo.append(child)
                elif kind.startswith(("SDF", "DFF", "ASYNC")) and pin == "CLK":
                    node.flops.append(instance.name)
                elif instance.cell.startswith("fakeram") and pin == "clk":
                    node.macros.append(instance.name)
                else:
                    node.other_loads.append(f"{instance.name}/{pin}")
    return roots, cells


def is_gate(node):
    return node.instance is not None and cell_kind(node.instance.cell).startswith("ICG")


def gates_above(node):
    gates = []
    node = node.parent
    while node is not None:
        if is_gate(node):
            gates.append(node.instance.name)
        node = node.parent
    return gates


def below(node):
    """Clock gates, and flip-flops and macros not behind a further gate, in a cell's subtree."""
    gates, flops, macros = [], list(node.flops), list(node.macros)
    todo = list(node.children)
    while todo:
        child = todo.pop()
        if is_gate(child):
            gates.append(child.instance.name)
            continue
        flops += child.flops
        macros += child.macros
        todo += child.children
    return gates, flops, macros


def register_group(name):
    group = re.sub(r"\$_[A-Z0-9_]+_?$", "", name)
    return re.sub(r"\[\d+\]", "[*]", group)


def short_gate(name):
    match = COARSE_GATE.search(name)
    if not match:
        return name
    prefix = name[:match.start(2)].rstrip(".")
    line = re.search(r"g_line\[(\d+)\]", prefix)
    base = match.group(2) + ("_sram" if match.group(3) else "")
    return f"{base} line {line.group(1)}" if line else base


def branch_of(node):
    """The branch that a buffer or inverter serves, from the gates above and below it."""
    above = gates_above(node)
    coarse = [gate for gate in above if COARSE_GATE.search(gate)]
    if coarse:
        nearest = coarse[0]
        if nearest.endswith("_sram"):
            return "SRAM gate copy", short_gate(nearest)
        if "u_cg_tone" in nearest:
            return "tone gate", short_gate(nearest)
        if node.clock == "axil_clk":
            return "axil_clk coarse gate", short_gate(nearest)
        return "coarse gate", short_gate(nearest)
    if above:
        return "inferred gate on the free tree", above[0]
    if node.clock == "axil_clk":
        return "axil_clk free tree", ""
    # The SRAM gate copies count with the coarse gates whose enable they share.
    gates, flops, _ = below(node)
    coarse_below = {short_gate(gate) for gate in gates if COARSE_GATE.search(gate)}
    mask = (bool(coarse_below - {"u_cg_tone"}), "u_cg_tone" in coarse_below, bool(flops))
    if not any(mask):
        return "clk free tree to nothing but inferred gates", ""
    return free_label(mask), ""


def describe_below(node):
    gates, flops, macros = below(node)
    coarse = sorted({short_gate(gate) for gate in gates if COARSE_GATE.search(gate)})
    inferred = len([gate for gate in gates if not COARSE_GATE.search(gate)])
    groups = Counter(register_group(flop) for flop in flops)
    parts = []
    if coarse:
        parts.append("gates " + ", ".join(coarse))
    if inferred:
        parts.append(f"{inferred} inferred gates")
    if flops:
        listed = ", ".join(f"{group} x{count}" if count > 1 else group for group, count in groups.most_common(3))
        more = f" and {len(groups) - 3} more groups" if len(groups) > 3 else ""
        parts.append(f"{len(flops)} flops ({listed}{more})")
    if macros:
        parts.append(f"{len(macros)} macros")
    return "; ".join(parts) if parts else "nothing"


# REPORT
def listing(netlist, outputs, locations, toggles, clock_cells=None):
    roots, cells = trace_trees(netlist, outputs)
    others = [load for node in list(roots.values()) + list(cells.values()) for load in node.other_loads]
    if others:
        raise TreeError(f"{len(others)} clock-net loads that are neither a tree cell, a clock pin of a flip-flop "
                        f"nor a macro's clock pin, e.g. {others[:3]}")
    for clock in CLOCK_PORTS:
        if not toggles.get(("", clock)):
            raise TreeError(f"the activity gives the clock port {clock} no toggle")
    buffers = {name: node for name, node in cells.items() if not is_gate(node)}
    if clock_cells is not None:
        listed = {name for name in clock_cells
                  if name in netlist.instances and not cell_kind(netlist.instances[name].cell).startswith(("ICG", "SDF"))}
        if listed != set(buffers):
            raise TreeError(f"the traced trees and the timer's clock cells differ: "
                            f"{sorted(set(buffers) - listed)[:3]} traced only, {sorted(listed - set(buffers))[:3]} "
                            f"the timer's only")
    rows = []
    for name, node in buffers.items():
        pin = "Y"
        if (name, pin) not in toggles:
            raise TreeError(f"the activity has no entry for {name}/{pin}")
        if name not in locations:
            raise TreeError(f"the DEF has no placed component {name}")
        branch, detail = branch_of(node)
        rows.append((name, node, branch, detail, toggles[(name, pin)]))
    return roots, cells, rows


def print_report(rows, cells, locations, power, netlist_path, saif_path, out):
    """The listing; power, when given, is the idle run's total power by instance in W."""
    switching = [row for row in rows if row[4] > 0]
    watts = {row[0]: power[row[0]][3] if power else 0.0 for row in rows}
    power_head = f" {'idle uW':>8}" if power else ""
    order = {branch: index for index, branch in enumerate(BRANCH_ORDER)}
    labels = {row[0]: f"{row[2]} {row[3]}".strip() for row in rows}
    width = max(len(label) for label in labels.values())
    print(f"clock-tree buffers and inverters of {netlist_path} switching in the activity of {saif_path}", file=out)
    print(f"traced from the ports {', '.join(CLOCK_PORTS)}: {len(rows)} buffers and inverters, "
          f"{len(cells) - len(rows)} clock gates; level 1 is the first cell after the port", file=out)
    print("", file=out)
    print(f"{'cell':<28} {'type':<8} {'clock':<8} {'level':>5} {'branch':<{width}} {'toggles':>7} "
          f"{'x um':>8} {'y um':>8} {'fanout':>6}{power_head}  net; what it clocks", file=out)
    for name, node, branch, detail, count in sorted(
            switching, key=lambda row: (order[row[2]], row[3], row[1].level, row[0])):
        x, y = locations[name]
        figure = f" {watts[name] * 1e6:>8.2f}" if power else ""
        print(f"{name:<28} {cell_kind(node.instance.cell):<8} {node.clock:<8} {node.level:>5} {labels[name]:<{width}} "
              f"{count:>7} {x:>8.3f} {y:>8.3f} {node.fanout:>6}{figure}  {node.net}; {describe_below(node)}", file=out)
    print("", file=out)
    power_head = f" {'their idle uW':>13}" if power else ""
    print(f"{'branch':<{width}} {'buffers':>7} {'switching in idle':>17}{power_head}", file=out)
    totals = Counter((row[2], row[3]) for row in rows)
    running = Counter((row[2], row[3]) for row in switching)
    spent = Counter()
    for row in switching:
        spent[(row[2], row[3])] += watts[row[0]]
    for key in sorted(totals, key=lambda key: (order[key[0]], key[1])):
        label = f"{key[0]} {key[1]}".strip()
        figure = f" {spent[key] * 1e6:>13.2f}" if power else ""
        print(f"{label:<{width}} {totals[key]:>7} {running[key]:>17}{figure}", file=out)
    figure = f" {sum(spent.values()) * 1e6:>13.2f}" if power else ""
    print(f"{'all':<{width}} {len(rows):>7} {len(switching):>17}{figure}", file=out)
    print(f"\nclock tree buffers switching in idle: {len(switching)} of {len(rows)}", file=out)


def read_branches(path):
    """Buffers switching in idle by branch label, from the branch table of an earlier listing."""
    if not os.path.exists(path):
        raise TreeError(f"{path} does not exist")
    with open(path) as handle:
        lines = handle.read().splitlines()
    heads = [index for index, line in enumerate(lines) if re.match(r"branch\s+buffers\s+switching in idle", line)]
    if len(heads) != 1:
        raise TreeError(f"{path} has {len(heads)} branch tables, not one")
    counts = {}
    for line in lines[heads[0] + 1:]:
        match = re.fullmatch(r"(.+?)\s+(\d+)\s+(\d+)(\s+[-\d.]+)?", line)
        if not match:
            raise TreeError(f"{path}: unreadable branch line: {line}")
        if match.group(1) == "all":
            return counts
        counts[match.group(1)] = int(match.group(3))
    raise TreeError(f"{path}: the branch table has no line for all")


def compare_branches(rows, baseline_path):
    """Each branch's buffers switching in idle here and in the baseline's listing, and whether the
    branch switches here but not there. Two layouts' trees have no buffer in common, so a buffer
    is held to the branch that it serves: a branch whose buffers all stand still in the baseline's
    idle run must stand still here too."""
    baseline = read_branches(baseline_path)
    running = Counter(f"{row[2]} {row[3]}".strip() for row in rows if row[4] > 0)
    return [(label, count, baseline.get(label, 0), baseline.get(label, 0) == 0)
            for label, count in sorted(running.items())]


def main():
    parser = argparse.ArgumentParser(
        description="List every clock-tree buffer and inverter of the final netlist whose output toggles in the "
                    "idle run's activity, with its clock, level, branch, location and fanout, and count them by branch.")
    parser.add_argument("--netlist", required=True, help="the netlist that the activity was simulated on")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the netlist was written from")
    parser.add_argument("--saif", required=True, help="the idle window's activity from scripts/power_compare.py")
    parser.add_argument("--clock-cells", default="", help="the timer's clock cells of the power run, to compare with")
    parser.add_argument("--instances", default="",
                        help="the power run's idle power by instance (idle/instances.txt), for a column of it")
    parser.add_argument("--work", default="build/power/idle_tree", help="folder for the cell models")
    parser.add_argument("--out", default="", help="write the listing here as well as to standard output")
    parser.add_argument("--baseline", default="",
                        help="an earlier layout's listing; fail where a branch switches in idle that stands still there")
    args = parser.parse_args()

    try:
        optional = tuple(path for path in (args.clock_cells, args.instances) if path)
        for path in (args.netlist, args.layout, args.saif) + optional:
            if not os.path.exists(path):
                raise TreeError(f"{path} does not exist")
        outputs = model_outputs(cell_models(os.path.join(args.work, "cells")))
        netlist = Netlist(args.netlist, outputs)
        components = def_components(args.layout)
        if netlist.logic_instances() != components:
            raise TreeError(f"{args.netlist} and {args.layout} differ in "
                            f"{len(netlist.logic_instances() ^ components)} instances")
        locations = read_locations(args.layout)
        toggles = read_toggles(args.saif)
        clock_cells = None
        if args.clock_cells:
            with open(args.clock_cells) as handle:
                clock_cells = {line.strip().replace("\\", "") for line in handle if line.strip()}
        _, cells, rows = listing(netlist, outputs, locations, toggles, clock_cells)
        power = read_instances(args.instances) if args.instances else None
        if power and [row[0] for row in rows if row[0] not in power]:
            raise TreeError(f"{args.instances} gives no power for {[row[0] for row in rows if row[0] not in power][:3]}")
    except (TreeError, PowerError, FlushError) as error:
        sys.exit(f"idle_tree: {error}")

    print_report(rows, cells, locations, power, args.netlist, args.saif, sys.stdout)
    if args.out:
        with open(args.out, "w") as handle:
            print_report(rows, cells, locations, power, args.netlist, args.saif, handle)
    if args.baseline:
        try:
            more = compare_branches(rows, args.baseline)
        except TreeError as error:
            sys.exit(f"idle_tree: {error}")
        new = [label for label, _, _, fresh in more if fresh]
        for label, count, before, fresh in more:
            print(f"idle_tree: {count} buffers switch in idle in the branch {label}, against {before} in "
                  f"{args.baseline}{'; none switches there' if fresh else ''}")
        print(f"idle_tree: {sum(row[1] for row in more)} buffers switch in idle against "
              f"{sum(read_branches(args.baseline).values())} in {args.baseline}, and "
              f"{len(new)} branches switch that stand still there: {'FAIL' if new else 'PASS'}")
        if new:
            sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import check_utilisation
import layout

ASPECT = (1.2, 1.4)
LINES = 4
MACROS_PER_LINE = 2
CHANNEL = (12.0, 16.0)
PAIR_GAP = 5.0
KEEP_OUT = (1.0, 2.0)
GATE_REACH = 20.0
CHAINS = {**{chain: "clk" for chain in range(7)}, 7: "axil_clk"}
SIDES = {
    "west": ("tone_",),
    "east": ("rpt_", "axil_"),
    "south": ("clk", "rst_n", "scan_"),
}
RESET_PORTS = ("rst_n", "axil_rst_n")
SPARE_PREFIX = "spare_"
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = "M9"


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise layout.CheckError(f"{name} is no metal layer")
    return int(match.group(1))


class Netlist:
    """Drivers and loads of the layout's nets, by the LEF's pin directions."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.driver = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if design.pins.get(pin) and design.pins[pin].direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                elif pin in self.master(inst).outputs:
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.masters[self.design.components[inst].master]

    def cell(self, inst):
        return self.design.components[inst].master

    def is_repeater(self, inst):
        return inst != "PIN" and re.match(r"(BUF|INV|HB|CKINV)", self.cell(inst)) is not None

    def source(self, net, through_gates=False):
        """The port or cell output behind a net, through buffers and inverters (and clock gates)."""
        for _ in range(64):
            if net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN":
                return ("PIN", pin)
            if through_gates and self.cell(inst).startswith("ICG"):
                net = self.design.net_of.get((inst, "CLK"))
            elif self.is_repeater(inst):
                inputs = sorted(self.master(inst).inputs)
                net = self.design.net_of.get((inst, inputs[0]))
            else:
                return (inst, pin)
        return None

    def loads(self, net):
        """Pins that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.nets.get(current, []):
                if (inst, pin) == self.driver.get(current):
                    continue
                if inst != "PIN" and self.is_repeater(inst):
                    output = sorted(self.master(inst).outputs)[0]
                    next_net = self.design.net_of.get((inst, output))
                    if next_net:
                        pending.append(next_net)
                else:
                    found.append((inst, pin))
        return found


def check_outline(design, masters, failures):
    x0, y0, x1, y1 = layout.core_box(design, masters)
    aspect = (x1 - x0) / (y1 - y0)
    print(f"outline: core {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.2f}")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        failures.append(f"outline: aspect {aspect:.2f} is outside {ASPECT[0]} to {ASPECT[1]}")


def macro_entries(design, masters, failures):
    """The macros west to east in line order, each with its line, taken from the controller's
    name: a macro stands two levels below its line's controller (controller, wrapper, macro)."""
    entries = []
    for component in design.components.values():
        if not masters[component.master].block:
            continue
        match = re.match(r"(.*)[./][^./]+[./][^./]+$", component.name)
        numbers = re.findall(r"\d+", match.group(1)) if match else []
        if not numbers:
            failures.append(f"macros: {component.name} names no line")
            continue
        entries.append((int(numbers[-1]), component.name, component))
    return sorted(entries, key=lambda entry: (entry[0], entry[1]))


def channel_density(design, masters, west, east):
    """Placed cell area over the rows of the channel between two facing macros."""
    x0, x1 = west[2] + KEEP_OUT[0], east[0] - KEEP_OUT[0]
    y0, y1 = west[1], west[3]
    area = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if master.block or component.status == "UNPLACED" or layout.is_physical(component.master):
            continue
        cx0, cy0, cx1, cy1 = layout.box_of(component, master)
        if x0 <= cx0 and cx1 <= x1 and y0 <= cy0 and cy1 <= y1:
            area += master.area
    return area / ((x1 - x0) * (y1 - y0))


def check_macros(design, masters, failures):
    """The macros stand in facing pairs in the north band, west to east in line order: the west
    macro of a pair mirrored with its pins to the east, the east one as drawn, and pairs back to
    back."""
    x0, y0, x1, y1 = layout.core_box(design, masters)
    entries = macro_entries(design, masters, failures)
    wanted_masters = layout.macro_names()
    count = LINES * MACROS_PER_LINE
    if len(entries) != count or any(entry[2].master not in wanted_masters for entry in entries):
        failures.append(f"macros: {len(entries)} macros found, not {count} {' or '.join(wanted_masters)}")
        return entries
    per_line = {}
    for line, _, _ in entries:
        per_line[line] = per_line.get(line, 0) + 1
    if sorted(per_line) != list(range(LINES)) or set(per_line.values()) != {MACROS_PER_LINE}:
        failures.append(f"macros: lines hold {per_line} macros, not {MACROS_PER_LINE} each on lines 0 to {LINES - 1}")
        return entries
    if count % 2:
        failures.append(f"macros: {count} macros cannot stand in facing pairs")
        return entries
    boxes = []
    for index, (line, _, component) in enumerate(entries):
        box = layout.box_of(component, masters[component.master])
        boxes.append(box)
        wanted = "FN" if index % 2 == 0 else "N"
        if component.orient != wanted:
            failures.append(f"macros: {component.name} stands {component.orient}, not {wanted} (pins toward the channel)")
        if y1 - box[3] > 1.0:
            failures.append(f"macros: {component.name} is {y1 - box[3]:.2f} um below the north edge of the core")
        if box[3] - box[1] < box[2] - box[0]:
            failures.append(f"macros: {component.name} is turned on its side")
    channels = []
    densities = []
    for pair in range(count // 2):
        west, east = boxes[2 * pair], boxes[2 * pair + 1]
        channel = east[0] - west[2]
        channels.append(channel)
        if not CHANNEL[0] <= channel <= CHANNEL[1]:
            failures.append(f"macros: pair {pair} ({entries[2 * pair][1]}, {entries[2 * pair + 1][1]}) has a channel "
                            f"of {channel:.2f} um, not {CHANNEL[0]} to {CHANNEL[1]}")
            continue
        densities.append(channel_density(design, masters, west, east))
        if pair < count // 2 - 1:
            gap = boxes[2 * pair + 2][0] - east[2]
            if not 0 <= gap <= PAIR_GAP:
                failures.append(f"macros: pairs {pair} and {pair + 1} stand {gap:.2f} um apart, not back to back")
    print(f"macros: {len(entries)} in the north band, {MACROS_PER_LINE} a line, channels "
          + ", ".join(f"{channel:.2f}" for channel in channels) + " um, placed density "
          + ", ".join(f"{density:.2f}" for density in densities))
    return entries


def check_keep_outs(design, masters, entries, failures):
    halos = []
    for _, _, component in entries:
        bx0, by0, bx1, by1 = layout.box_of(component, masters[component.master])
        halos.append((component.name, bx0 - KEEP_OUT[0], by0 - KEEP_OUT[1], bx1 + KEEP_OUT[0], by1 + KEEP_OUT[1]))
    inside = []
    for component in design.components.values():
        master = masters[component.master]
        if master.block or component.status == "UNPLACED":
            continue
        cx0, cy0, cx1, cy1 = layout.box_of(component, master)
        for name, hx0, hy0, hx1, hy1 in halos:
            if cx0 < hx1 and hx0 < cx1 and cy0 < hy1 and hy0 < cy1:
                inside.append(f"{component.name} by {name}")
    print(f"keep-outs: {len(inside)} cells within {KEEP_OUT[0]} x {KEEP_OUT[1]} um of a macro")
    if inside:
        failures.append(f"keep-outs: {len(inside)} cells stand in a macro's keep-out, such as {inside[0]}")


def check_pins(design, failures):
    dx0, dy0, dx1, dy1 = design.die
    sides = {}
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            if pin.layers != {SUPPLY_LAYER}:
                failures.append(f"pins: supply pin {pin.name} is on {sorted(pin.layers)}, not {SUPPLY_LAYER} alone")
            continue
        if pin.x is None:
            failures.append(f"pins: {pin.name} is not placed")
            continue
        edge = {abs(pin.x - dx0) < 0.1: "west", abs(pin.x - dx1) < 0.1: "east",
                abs(pin.y - dy0) < 0.1: "south", abs(pin.y - dy1) < 0.1: "north"}.get(True, "inside")
        wanted = [side for side, prefixes in SIDES.items() if pin.name.startswith(prefixes)]
        if pin.name == "axil_clk":
            wanted = ["east"]
        if not wanted:
            failures.append(f"pins: {pin.name} has no side in the plan")
        elif edge != wanted[0]:
            failures.append(f"pins: {pin.name} is on the {edge} edge, not the {wanted[0]}")
        sides.setdefault(edge, []).append(pin)
    tone = [pin.y for pin in design.pins.values() if pin.name.startswith("tone_") and pin.y is not None]
    if tone:
        middle = (min(tone) + max(tone)) / 2
        if abs(middle - (dy0 + dy1) / 2) > 0.05 * (dy1 - dy0):
            failures.append(f"pins: the tone bus is centred at {middle:.1f} um, not at mid-height {(dy0 + dy1) / 2:.1f} um")
    print("pins: " + ", ".join(f"{len(pins)} {edge}" for edge, pins in sorted(sides.items())))


def check_gates(design, netlist, failures):
    gates = [c for c in design.components.values() if c.master.startswith("ICG") and re.search(r"(^|\.)u_cg_", c.name)]
    if not gates:
        failures.append("clock gates: no u_cg_ gate found")
    for gate in gates:
        root = netlist.source(design.net_of.get((gate.name, "CLK")), through_gates=True)
        if not root or root[0] != "PIN":
            failures.append(f"clock gates: {gate.name} is fed by no clock port")
            continue
        # The tone gate takes its enable straight from tone_valid and stands by that pin.
        pin = design.pins["tone_valid" if re.search(r"(^|\.)u_cg_tone(\.|$)", gate.name) else root[1]]
        distance = abs(gate.x - pin.x) + abs(gate.y - pin.y)
        if distance > GATE_REACH:
            failures.append(f"clock gates: {gate.name} stands {distance:.0f} um from its pin {pin.name}")
    print(f"clock gates: {len(gates)} of the RTL near their clock pins, the tone gate near tone_valid")


def check_chains(design, netlist, failures):
    flops = {c.name for c in design.components.values() if c.master.startswith("SDF")}
    spares = {name for name in flops if name.startswith(SPARE_PREFIX)}
    plain = [c.name for c in design.components.values() if re.match(r"DFF|DHL|DLL", c.master)]
    if plain:
        failures.append(f"chains: {len(plain)} flip-flops have no scan twin, such as {plain[0]}")
    if not flops:
        failures.append("chains: no scan flip-flop found")
        return
    chained = set()
    for chain, clock in CHAINS.items():
        net = design.net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net is not None:
            loads = netlist.loads(net)
            scan_loads = [inst for inst, pin in loads if pin == "SI" and inst in flops]
            ends = [pin for inst, pin in loads if inst == "PIN" and pin.startswith("scan_out")]
            if len(scan_loads) > 1:
                failures.append(f"chains: chain {chain} forks after {members[-1] if members else 'its input'}")
                break
            if scan_loads:
                flop = scan_loads[0]
                if flop in chained or flop in members:
                    failures.append(f"chains: {flop} stands in two chains or loops")
                    break
                if flop in spares:
                    failures.append(f"chains: spare flip-flop {flop} stands in chain {chain}")
                members.append(flop)
                net = design.net_of.get((flop, "QN"))
                continue
            if ends != [f"scan_out[{chain}]"]:
                failures.append(f"chains: chain {chain} ends at {ends or 'nothing'}, not scan_out[{chain}]")
            net = None
        chained.update(members)
        if not members:
            failures.append(f"chains: chain {chain} holds no flip-flop")
            continue
        clocks = {}
        for flop in members:
            root = netlist.source(design.net_of.get((flop, "CLK")), through_gates=True)
            name = root[1] if root and root[0] == "PIN" else "none"
            clocks[name] = clocks.get(name, 0) + 1
        if set(clocks) != {clock}:
            failures.append(f"chains: chain {chain} is clocked by {clocks}, not {clock} alone")
        last = members[-1]
        source = netlist.source(design.net_of.get((last, "D")))
        if source and source[0] == "PIN" and source[1] in RESET_PORTS:
            failures.append(f"chains: chain {chain} ends on the synchroniser's first stage {last}")
        print(f"chains: chain {chain} on {clock}, {len(members)} flip-flops, from scan_in[{chain}] to scan_out[{chain}]")
    left = flops - chained - spares
    if left:
        failures.append(f"chains: {len(left)} scan flip-flops are in no chain, such as {sorted(left)[0]}")
    print(f"chains: {len(spares - chained)} of {len(spares)} spare flip-flops in no chain")


def check_layers(design, flow_dir, failures):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*set_routing_layers\s+.*-signal\s+(M\d+)-(M\d+)", line)
                if match:
                    settings.append((path, match.group(1), match.group(2)))
    if not settings:
        failures.append(f"layers: no set_routing_layers -signal in {flow_dir}")
    for path, low, high in settings:
        if layer_number(high) > TOP_SIGNAL_LAYER:
            failures.append(f"layers: {os.path.basename(path)} lets signals reach {high}")
    for net, layers in design.routed_layers.items():
        high = max(layer_number(layer) for layer in layers)
        if high > TOP_SIGNAL_LAYER:
            failures.append(f"layers: signal net {net} is routed on M{high}")
    supplies = {pin.name for pin in design.pins.values() if pin.use in ("POWER", "GROUND")}
    for net, layers in design.special_layers.items():
        if net not in supplies:
            failures.append(f"layers: special net {net} is no supply")
    top = [f"{low}-{high}" for _, low, high in settings]
    print(f"layers: signals {', '.join(top)}, M8 and M9 held by {', '.join(sorted(design.special_layers))}")


def main():
    global LINES, MACROS_PER_LINE, ASPECT, CHANNEL
    parser = argparse.ArgumentParser(
        description="Hold a placed layout and the flow's settings to the floorplan and scan targets of the plan.")
    parser.add_argument("def_file", help="the placed layout")
    parser.add_argument("--synth", required=True, help="the synthesised netlist, for the starting utilisation")
    parser.add_argument("--flow", default="flow", help="the folder of the flow's Tcl stages")
    parser.add_argument("--lines", type=int, default=LINES, help="the level's lines")
    parser.add_argument("--macros-per-line", type=int, default=MACROS_PER_LINE, choices=(1, 2),
                        help="SRAM macros a line: two banks that face each other, or one that faces the next line's")
    parser.add_argument("--aspect", type=float, nargs=2, default=ASPECT, metavar=("LOW", "HIGH"),
                        help="the range of the core's width over its height")
    parser.add_argument("--channel", type=float, nargs=2, default=CHANNEL, metavar=("LOW", "HIGH"),
                        help="the range of the channel between facing macros, in um")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance of the start from 53%%")
    parser.add_argument("--open-row", help="a row of the open-items file under which a missed start is listed")
    parser.add_argument("--pending", default="signoff/pending", help="the open-items file")
    args = parser.parse_args()
    LINES = args.lines
    MACROS_PER_LINE = args.macros_per_line
    ASPECT = tuple(args.aspect)
    CHANNEL = tuple(args.channel)
    failures = []
    try:
        masters = layout.read_masters()
        design = layout.read_def(args.def_file)
        netlist = Netlist(design, masters)
        check_outline(design, masters, failures)
        start, _ = check_utilisation.utilisation(design, masters, layout.read_netlist_cells(args.synth))
        print(f"utilisation: {start:.1f}% at the start")
        missed = abs(start - 53.0) > args.tolerance
        listed = bool(args.open_row) and check_utilisation.listed_row(args.pending, args.open_row)
        if missed and listed:
            print(f"check_floorplan: OPEN: utilisation: {start:.1f}% at the start, not 53 +- {args.tolerance:g}%,"
                  f" listed in {args.pending} as {args.open_row}")
        elif missed:
            failures.append(f"utilisation: {start:.1f}% at the start, not 53 +- {args.tolerance:g}%")
        elif listed:
            failures.append(f"utilisation: nothing fails under the row {args.open_row} of {args.pending}: remove the row")
        entries = check_macros(design, masters, failures)
        check_keep_outs(design, masters, entries, failures)
        check_pins(design, failures)
        check_gates(design, netlist, failures)
        check_chains(design, netlist, failures)
        check_layers(design, args.flow, failures)
    except (layout.CheckError, KeyError) as error:
        failures.append(f"could not run: {error}")
    for failure in failures:
        print(f"check_floorplan: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()

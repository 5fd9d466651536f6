#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

import layout

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
CORNER_ORDER = ["SS", "TT", "FF"]


class ViewError(Exception):
    pass


# DEF
def read_def_pins(path):
    """Die size and, per pin, direction, use and absolute shapes (layer, box) in database units."""
    with layout.open_text(path) as source:
        text = source.read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise layout.CheckError(f"{path} has no DIEAREA or PINS section")
    pins = {}
    for statement in layout._statements(section.group(1).splitlines()):
        words = statement.split()
        name = layout.unescape(words[1])
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        for port in statement.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise layout.CheckError(f"pin {name} has a port without a placement")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise layout.CheckError(f"pin {name} is placed {orient}; only N is read")
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return (x1 - x0, y1 - y0), pins


def side(shapes, die):
    width, height = die
    _, x0, y0, x1, y1 = shapes[0]
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(distances, key=distances.get)


# OPENROAD READ-BACK
def read_back(openroad, script, environment):
    command = [openroad, "-no_splash", "-exit", script]
    result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True,
                            timeout=600)
    if result.returncode != 0:
        raise ViewError(f"{' '.join(command)} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.stdout.splitlines()


def wrapper_verilog(pins):
    """A top that holds the block as one instance, with a port for each of its signal pins."""
    buses = defaultdict(list)
    directions = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses[base].append(bit)
        directions[base] = pin["direction"].lower()
    declarations = []
    for base, bits in sorted(buses.items()):
        width = f"[{max(bits)}:0] " if bits[0] is not None else ""
        declarations.append(f"  {directions[base]} {width}{base};")
    names = sorted(buses)
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    return (f"module views_top ({', '.join(names)});\n" + "\n".join(declarations) +
            f"\n  purslane_snr block (\n    {connections}\n  );\nendmodule\n")


def check_lef(lines, die, pins, failures):
    units = [int(line.split()[1]) for line in lines if line.startswith("lef_units ")]
    sizes = [tuple(int(value) for value in line.split()[1:]) for line in lines if line.startswith("lef_size ")]
    if not units or not sizes:
        raise ViewError("the abstract's read-back gave no units or size")
    units, size = units[0], sizes[0]
    if units != 1000:
        failures.append(f"abstract read back at {units} units a micron, the DEF has 1000")
    if size != die:
        failures.append(f"abstract is {size[0]} x {size[1]}, the die {die[0]} x {die[1]}")
    read = defaultdict(lambda: {"direction": "", "use": "", "shapes": []})
    for line in lines:
        if line.startswith("lef_pin "):
            _, name, direction, use, layer, *box = line.split()
            read[name]["direction"] = direction
            read[name]["use"] = use
            read[name]["shapes"].append((layer, *(int(value) for value in box)))
    for name in sorted(set(pins) | set(read)):
        if name not in read:
            failures.append(f"abstract lacks pin {name}")
            continue
        if name not in pins:
            failures.append(f"abstract has pin {name}, which the DEF lacks")
            continue
        if read[name]["direction"] != pins[name]["direction"] or read[name]["use"] != pins[name]["use"]:
            failures.append(f"pin {name} is {read[name]['direction']} {read[name]['use']} in the abstract, "
                            f"{pins[name]['direction']} {pins[name]['use']} in the DEF")
        if sorted(read[name]["shapes"]) != pins[name]["shapes"]:
            failures.append(f"pin {name} has shapes {sorted(read[name]['shapes'])[:3]} in the abstract, "
                            f"{pins[name]['shapes'][:3]} in the DEF")
    for name, use in SUPPLIES.items():
        layers = {shape[0] for shape in read[name]["shapes"]}
        if read[name]["use"] != use or layers != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} is {read[name]['use']} on {sorted(layers)}, not {use} on {SUPPLY_LAYER}")
    return read


def check_liberty(corner, lines, signals, clocks, failures):
    read = {}
    for line in lines:
        if line.startswith("lib_pin "):
            _, name, direction, clock = line.split()
            read[name] = (direction, clock == "1")
    buses = {re.sub(r"\[\d+\]$", "", name) for name in signals}
    for name in sorted(set(signals) | set(read)):
        if name in buses and name not in signals:
            continue
        if name not in read:
            failures.append(f"{corner} Liberty lacks pin {name}")
        elif name not in signals:
            failures.append(f"{corner} Liberty has pin {name}, which the DEF lacks")
        elif read[name][0] != signals[name]["direction"].lower():
            failures.append(f"pin {name} is {read[name][0]} in the {corner} Liberty, "
                            f"{signals[name]['direction'].lower()} in the DEF")
    marked = {name for name, (_, clock) in read.items() if clock}
    if marked != set(clocks):
        failures.append(f"{corner} Liberty marks {sorted(marked)} as clocks, not {sorted(clocks)}")
    found = [line.split()[2:] for line in lines if line.startswith("clock_to_output rpt_tdata")]
    if not found:
        raise ViewError(f"{corner}: the read-back gave no clock-to-output for rpt_tdata")
    return tuple(float(value) for value in found[0])


# NETLIST AND PARASITICS
def netlist_ports(path):
    with layout.open_text(path) as source:
        text = source.read()
    module = re.search(r"^module purslane_snr\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise layout.CheckError(f"{path} has no module purslane_snr")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(1), re.M):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return ports


def spef_ports(path):
    names = {}
    ports = {}
    section = None
    with layout.open_text(path) as source:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*") and not words[0][1:].isdigit():
                section = words[0]
                if section in ("*D_NET", "*R_NET"):
                    break
                continue
            if section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = layout.unescape(words[1])
            elif section == "*PORTS" and len(words) >= 2:
                ports[names.get(words[0], words[0])] = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}[words[1]]
    return ports


def compare_ports(kind, found, signals, failures):
    expected = {name: pin["direction"] for name, pin in signals.items()}
    if found != expected:
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
        failures.append(f"{kind} ports differ from the DEF: missing {missing[:5]}, extra {extra[:5]}, "
                        f"direction {turned[:5]}")


def main():
    parser = argparse.ArgumentParser(
        description="Read the block's hand-off views back and hold them to the final layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--clocks", nargs="+", default=["clk", "axil_clk"])
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    failures = []
    try:
        os.makedirs(args.work, exist_ok=True)
        die, pins = read_def_pins(args.def_path)
        signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")

        lef_lines = read_back(args.openroad, script, {"VIEWS_TECH_LEF": args.tech_lef, "VIEWS_LEF": args.lef})
        check_lef(lef_lines, die, pins, failures)

        wrapper = os.path.join(args.work, "views_top.v")
        with open(wrapper, "w") as target:
            target.write(wrapper_verilog(signals))
        arrivals = {}
        for entry in args.lib:
            corner, path = entry.split("=", 1)
            lines = read_back(args.openroad, script, {"VIEWS_TECH_LEF": args.tech_lef, "VIEWS_LEF": args.lef,
                                                      "VIEWS_LIB": path, "VIEWS_WRAPPER": wrapper})
            arrivals[corner] = check_liberty(corner, lines, signals, args.clocks, failures)

        compare_ports("netlist", netlist_ports(args.netlist), signals, failures)
        for entry in args.spef:
            corner, path = entry.split("=", 1)
            compare_ports(f"{corner} SPEF", spef_ports(path), signals, failures)
    except (layout.CheckError, ViewError, subprocess.TimeoutExpired) as error:
        sys.exit(f"check_views: FAIL: {error}")

    # SUMMARY
    counts = defaultdict(lambda: defaultdict(int))
    for name, pin in signals.items():
        counts[side(pin["shapes"], die)][pin["shapes"][0][0]] += 1
    for where in ("west", "east", "south", "north"):
        if counts[where]:
            layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(counts[where].items()))
            print(f"{where:5} pins: {layers}")
    for name in SUPPLIES:
        print(f"{name:5} pin: {len(pins[name]['shapes'])} straps on {SUPPLY_LAYER}")
    print(f"clock_to_output rpt_tdata (ps, late / early, 5 fF): " +
          ", ".join(f"{corner} {late:.1f} / {early:.1f}" for corner, (late, early) in arrivals.items()))

    # Slower corners give later arrivals, both late and early.
    ordered = [corner for corner in CORNER_ORDER if corner in arrivals]
    if ordered[0] != "SS" or ordered[-1] != "FF":
        failures.append(f"the check needs the SS and FF models, got {sorted(arrivals)}")
    for slower, faster in zip(ordered, ordered[1:]):
        for index, kind in enumerate(("late", "early")):
            if arrivals[slower][index] <= arrivals[faster][index]:
                failures.append(f"{kind} clock-to-output of rpt_tdata is {arrivals[slower][index]:.1f} ps at "
                                f"{slower}, not above {arrivals[faster][index]:.1f} ps at {faster}")

    for failure in failures:
        print(f"check_views: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"check_views: PASS ({len(signals)} signal pins and {len(pins) - len(signals)} supply pins, "
          f"{len(arrivals)} timing models)")


if __name__ == "__main__":
    main()

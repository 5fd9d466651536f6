#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import (FlushError, Netlist, cell_kind, cell_models, is_physical, macro_models,  # noqa: E402
                        model_outputs, verilate)

# The statement of work limits standard-cell idle power to 15% of full load.
IDLE_LIMIT = 0.15
RUNS = {"workload": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
SCOPE = "power_trace/bench/dut"
# The power top wraps the bench that the design file names.
POWER_TOP = "tb/power_trace.sv"
# Sign-off's own power run needs the activity of 95% of the pins; the comparison asks the same.
MIN_ANNOTATED = 0.95
SEED = 1


class PowerError(Exception):
    """A run, a file or a report section that the comparison needs is missing or failed."""


# INPUTS
def snapshot(paths, folder):
    """Copy the layout files into the work folder, so that simulation and analysis read one version."""
    os.makedirs(folder, exist_ok=True)
    copies = {}
    for key, path in paths.items():
        if not path:
            continue
        if not os.path.exists(path):
            raise PowerError(f"{path} does not exist")
        copy = os.path.join(folder, key + os.path.splitext(path)[1])
        if not os.path.exists(copy) or os.path.getmtime(copy) < os.path.getmtime(path):
            shutil.copyfile(path, copy)
        copies[key] = copy
    return copies


def def_components(path):
    names = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and not is_physical(match.group(2)):
                    names.add(match.group(1).replace("\\", ""))
    return names


def check_same_design(netlist, def_path):
    cells = netlist.logic_instances()
    components = def_components(def_path)
    if cells != components:
        only_netlist = sorted(cells - components)[:3]
        only_def = sorted(components - cells)[:3]
        raise PowerError(f"netlist and DEF differ: {len(cells ^ components)} instances, "
                         f"e.g. {only_netlist} only in the netlist, {only_def} only in the DEF")


# SIMULATION
class Design:
    """The bench files, the clk period and the plusargs of each power run, from a design file.

    The design file lists the bench's runs as plusargs, one string a run; the workload and idle
    runs are those whose string holds +test=workload and +test=idle, with every other plusarg of
    that string, such as a derivative's +cases folder, passed on as it stands."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise PowerError(f"design file {path} does not exist")
        try:
            with open(path) as handle:
                design = json.load(handle)
            self.period_ns = float(design["clocks"][0]["period_ns"])
            self.bench_files = [POWER_TOP] + list(design["bench"]["files"])
            listed = [entry.split() for entry in design["bench"]["plusargs"]]
            folders = list(design["bench"].get("data", []))
        except (ValueError, KeyError, IndexError, TypeError) as error:
            raise PowerError(f"{path} gives no clk period, bench files or bench plusargs ({error!r})")
        self.path = path
        self.plusargs = {}
        for name in RUNS:
            entries = [words for words in listed if f"+test={name}" in words]
            if len(entries) != 1:
                raise PowerError(f"{path} lists the bench run {name} {len(entries)} times, not once")
            self.plusargs[name] = entries[0]
        self.missing = [folder for folder in folders if not os.path.isdir(folder)]


def check_run(binary, name, folder, period_ns, plusargs):
    """Run the whole bench run on the netlist; it must pass and print both marks."""
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w") as handle:
        status = subprocess.run([binary] + plusargs + [f"+period_ns={period_ns}", "+verilator+rand+reset+2",
                                 f"+verilator+seed+{SEED}"], stdout=handle, stderr=subprocess.STDOUT,
                                timeout=600).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        raise PowerError(f"netlist run {name} did not pass, see {log}")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\d+)", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    start, end = (figures.get(mark) for mark in RUNS[name])
    if start is None or end is None or end <= start:
        raise PowerError(f"netlist run {name} printed no window {RUNS[name]}, see {log}")
    return start, end


def trace_run(binary, name, folder, period_ns, window, plusargs):
    """Run the bench again up to the window's end with the activity dumped over the window."""
    raw = os.path.join(folder, f"{name}.raw.saif")
    log = os.path.join(folder, f"{name}.trace.log")
    with open(log, "w") as handle:
        status = subprocess.run([binary] + plusargs + [f"+period_ns={period_ns}", "+verilator+rand+reset+2",
                                 f"+verilator+seed+{SEED}", f"+saif={raw}", f"+from_ns={window[0]}",
                                 f"+to_ns={window[1]}"], stdout=handle, stderr=subprocess.STDOUT,
                                timeout=900).returncode
    with open(log) as handle:
        text = handle.read()
    if status != 0 or f"POWER WINDOW {window[0]} {window[1]}" not in text or "BENCH FAIL" in text:
        raise PowerError(f"trace run {name} failed, see {log}")
    saif = os.path.join(folder, f"{name}.saif")
    clock_toggles = window_saif(raw, saif, window)
    expected = 2 * (window[1] - window[0]) / period_ns
    if abs(clock_toggles - expected) > 4:
        raise PowerError(f"{saif}: clk toggles {clock_toggles} times, the window holds {expected:.0f} edges")
    os.remove(raw)
    return saif


def window_saif(raw, saif, window):
    """Make the SAIF's duration the window alone.

    Verilator's SAIF counts toggles and high time from $dumpvars on, but gives the duration
    and the low time from time zero. Returns the toggle count of the design's clk port."""
    duration = (window[1] - window[0]) * 1000
    clock_toggles = None
    scopes = []
    with open(raw) as source, open(saif, "w") as target:
        for line in source:
            text = line.strip()
            if text.startswith("(TIMESCALE") and text != "(TIMESCALE 1ps)":
                raise PowerError(f"{raw}: expected a 1 ps time scale, found {text}")
            if text.startswith("(DURATION"):
                target.write(f"(DURATION {duration})\n")
                continue
            if text.startswith("(INSTANCE "):
                scopes.append(text.split(None, 1)[1])
            elif text == "(NET":
                scopes.append("")
            elif text == ")" and scopes:
                scopes.pop()
            entry = re.match(r"(\s*\((\S+) )\(T0 (\d+)\) \(T1 (\d+)\)(.*)$", line)
            if entry:
                high = int(entry.group(4))
                if high > duration:
                    raise PowerError(f"{raw}: {entry.group(2)} is high longer than the window")
                if entry.group(2) == "clk" and "/".join(scopes[:-1]) == SCOPE:
                    clock_toggles = int(re.search(r"\(TC (\d+)\)", line).group(1))
                target.write(f"{entry.group(1)}(T0 {duration - high}) (T1 {high}){entry.group(5)}\n")
                continue
            target.write(line)
    if clock_toggles is None:
        raise PowerError(f"{raw}: no clk port in the scope {SCOPE}")
    return clock_toggles


# POWER ANALYSIS
def analyse(name, saif, copies, folder, sdc):
    """Power of one window at the typical corner, from openroad with the SAIF's activity."""
    out = os.path.join(folder, name)
    os.makedirs(out, exist_ok=True)
    environment = dict(os.environ, POWER_OUT=out, POWER_DEF=copies["layout"], POWER_SPEF=copies.get("parasitics", ""),
                       POWER_SDC=sdc, POWER_SAIF=saif, POWER_SCOPE=SCOPE)
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    log = os.path.join(out, "openroad.log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-exit", "flow/power.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1200).returncode
    if status != 0:
        raise PowerError(f"openroad failed on {name}, see {log}")
    with open(log) as handle:
        text = handle.read()
    # The kit's Liberty gives 300 timing groups on output pins; any other warning, such as a
    # parasitic net or a constraint that matches nothing, means that the inputs disagree.
    problems = [line for line in re.findall(r"^\[(?:ERROR|WARNING).*$", text, re.M) if "STA-1212" not in line]
    if problems:
        raise PowerError(f"openroad on {name}: {problems[0]} ({len(problems)} such lines in {log})")
    if not re.search(r"^Annotated \d+ pin activities", text, re.M):
        raise PowerError(f"openroad on {name} read no activity from {saif}")
    with open(os.path.join(out, "clock_cells.txt")) as handle:
        clock_cells = {line.strip().replace("\\", "") for line in handle if line.strip()}
    return read_groups(os.path.join(out, "power.txt")), read_annotation(os.path.join(out, "annotation.txt")), \
        read_instances(os.path.join(out, "instances.txt")), clock_cells


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                groups[fields[0]] = [float(value) for value in fields[1:5]]
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"} - set(groups)
    if missing:
        raise PowerError(f"{path} has no line for {sorted(missing)}")
    return groups


def read_annotation(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or not sum(counts.values()):
        raise PowerError(f"{path} does not give the unannotated pin count")
    return counts.get("saif", 0) / sum(counts.values())


def read_instances(path):
    """Total power of every instance, by its name without the netlist's escapes."""
    power = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and re.fullmatch(r"[-+.\deE]+", fields[3]):
                power[fields[4].replace("\\", "")] = [float(value) for value in fields[:4]]
    if not power:
        raise PowerError(f"{path} lists no instance")
    return power


def standard_cells(groups):
    return sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock"))


# WHERE THE POWER GOES
def unit(name, clock_cells):
    """The block's unit that an instance belongs to, from its flattened name."""
    parts = name.split(".")
    if len(parts) == 1:
        return "clock tree" if name in clock_cells else "(top level)"
    if parts[0].startswith("g_line") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def kind(netlist, name, clock_cells):
    cell = cell_kind(netlist.instances[name].cell) if name in netlist.instances else ""
    if cell.startswith("SDF"):
        return "flip-flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith("fakeram"):
        return "macros"
    if name in clock_cells:
        return "clock tree buffers"
    if cell.startswith(("BUF", "HB", "INV", "CKINV")):
        return "buffers and inverters"
    return "other logic"


def breakdown(instances, netlist, clock_cells, key):
    totals = defaultdict(float)
    for name, values in instances.items():
        if kind(netlist, name, clock_cells) != "macros":
            totals[key(name)] += values[3]
    return totals


def clock_toggles(saif):
    """Toggle counts of the clock pins (CLK and GCLK) and the Y outputs of every cell, from a SAIF."""
    toggles = {}
    scopes = []
    depth = len(SCOPE.split("/"))
    with open(saif) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                scopes.append(text.split(None, 1)[1])
            elif text == "(NET":
                scopes.append("")
            elif text == ")" and scopes:
                scopes.pop()
            elif len(scopes) == depth + 2 and "/".join(scopes[:depth]) == SCOPE:
                entry = re.match(r"\((G?CLK|Y) .*\(TC (\d+)\)\)$", text)
                if entry:
                    toggles[(scopes[depth], entry.group(1))] = int(entry.group(2))
    return toggles


def print_clocked(netlist, saifs, clock_cells):
    """Flip-flops whose clock runs and clock gates that are open in each window, by unit."""
    toggles = {name: clock_toggles(path) for name, path in saifs.items()}
    columns = ("flops", "clocked in load", "clocked in idle", "gates", "open in load", "open in idle")
    counts = defaultdict(lambda: dict.fromkeys(columns, 0))
    for name, instance in netlist.instances.items():
        cell = cell_kind(instance.cell)
        if cell.startswith("SDF"):
            pin, total, running = "CLK", "flops", "clocked"
        elif cell.startswith("ICG"):
            pin, total, running = "GCLK", "gates", "open"
        else:
            continue
        row = counts[unit(name, clock_cells)]
        row[total] += 1
        row[f"{running} in load"] += toggles["workload"].get((name, pin), 0) > 0
        row[f"{running} in idle"] += toggles["idle"].get((name, pin), 0) > 0
    if not sum(row["clocked in load"] for row in counts.values()):
        raise PowerError("the workload activity clocks no flip-flop")
    buffers = [name for name in clock_cells if name in netlist.instances
               and not cell_kind(netlist.instances[name].cell).startswith(("ICG", "SDF"))]
    running = {window: sum(toggles[window].get((name, "Y"), 0) > 0 for name in buffers) for window in toggles}
    counts["all"] = {column: sum(row[column] for row in list(counts.values())) for column in columns}
    width = max(len(name) for name in counts)
    print()
    print(f"{'unit':<{width}} " + " ".join(columns))
    for name in sorted(counts, key=lambda key: (key == "all", -counts[key]["clocked in idle"], key)):
        print(f"{name:<{width}} " + " ".join(f"{counts[name][column]:>{len(column)}}" for column in columns))
    print(f"clock tree buffers switching: {running['workload']} of {len(buffers)} in load, "
          f"{running['idle']} in idle")


def print_breakdown(title, load, idle, rows):
    shown = sorted(idle, key=idle.get, reverse=True)[:rows]
    width = max([len(title)] + [len(name) for name in shown])
    idle_total = sum(idle.values())
    print()
    print(f"{title:<{width}} {'load mW':>9} {'idle mW':>9} {'idle share':>10}")
    for name in shown:
        print(f"{name:<{width}} {load.get(name, 0.0) * 1e3:>9.4f} {idle[name] * 1e3:>9.4f} "
              f"{idle[name] / idle_total:>10.1%}")


def main():
    parser = argparse.ArgumentParser(
        description="Simulate the bench's workload and idle runs on a netlist, take each window's activity, "
                    "and compare standard-cell power at the typical corner; fails when idle exceeds the limit.")
    parser.add_argument("--netlist", default="build/place/purslane_snr.v")
    parser.add_argument("--def", dest="layout", default="build/place/place.def",
                        help="the layout that the netlist was written from")
    parser.add_argument("--spef", default="", help="extracted parasitics; without them, wires are estimated from placement")
    parser.add_argument("--work", default="build/power/place")
    parser.add_argument("--limit", type=float, default=IDLE_LIMIT, help="largest idle to load ratio")
    parser.add_argument("--max-load-mw", type=float, default=None,
                        help="largest standard-cell workload power, such as an earlier revision's")
    parser.add_argument("--max-idle-mw", type=float, default=None,
                        help="largest standard-cell idle power, such as an earlier revision's")
    parser.add_argument("--saif-load", default="", help="take this activity for the load window instead of simulating")
    parser.add_argument("--saif-idle", default="", help="take this activity for the idle window instead of simulating")
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--sdc", default="constraints/func.sdc", help="functional constraints of the speed grade")
    parser.add_argument("--period-ns", type=float, default=None,
                        help="clk period of the bench runs; the design file's period by default")
    parser.add_argument("--design", default="design.json",
                        help="design file that gives the bench, its period and the plusargs of the workload and idle runs")
    parser.add_argument("--list-runs", action="store_true",
                        help="print the plusargs that each run would be given, and stop")
    args = parser.parse_args()

    try:
        design = Design(args.design)
        period_ns = args.period_ns if args.period_ns else design.period_ns
        if args.list_runs:
            for name in RUNS:
                print(f"{args.design} {name}: {' '.join(design.plusargs[name])} +period_ns={period_ns}")
            for folder in design.missing:
                print(f"{args.design}: its bench data folder {folder} does not exist yet")
            return
        if design.missing and not (args.saif_load and args.saif_idle):
            raise PowerError(f"the bench data folder {design.missing[0]} that {args.design} names does not exist")
        copies = snapshot({"netlist": args.netlist, "layout": args.layout, "parasitics": args.spef},
                          os.path.join(args.work, "inputs"))
        models = cell_models(os.path.join(args.work, "cells"))
        netlist = Netlist(copies["netlist"], model_outputs(models))
        check_same_design(netlist, copies["layout"])
        simulated = os.path.join(args.work, "inputs", "netlist.logic.v")
        netlist.write(simulated, physical=False)

        # ACTIVITY
        saifs = {"workload": args.saif_load, "idle": args.saif_idle}
        windows = {}
        if not all(saifs.values()):
            binary = verilate("power_trace", design.bench_files + [simulated] + macro_models() + models,
                              os.path.join(args.work, "sim"), trace=True)
            for name in RUNS:
                if saifs[name]:
                    continue
                plusargs = design.plusargs[name]
                windows[name] = check_run(binary, name, args.work, period_ns, plusargs)
                print(f"netlist run {name} ({' '.join(plusargs)}, {args.design}): BENCH PASS, "
                      f"window {windows[name][0]} to {windows[name][1]} ns")
                saifs[name] = trace_run(binary, name, args.work, period_ns, windows[name], plusargs)

        # POWER
        results = {}
        for name in RUNS:
            groups, annotated, instances, clock_cells = analyse(name, saifs[name], copies, args.work, args.sdc)
            if annotated < MIN_ANNOTATED:
                raise PowerError(f"the {name} activity covers {annotated:.1%} of the pins, "
                                 f"below {MIN_ANNOTATED:.0%}")
            results[name] = (groups, annotated, instances)
    except (PowerError, FlushError, subprocess.TimeoutExpired) as error:
        sys.exit(f"power_compare: {error}")

    # REPORT
    parasitics = "extracted parasitics" if args.spef else "wires estimated from placement"
    print(f"\npower of {args.netlist} at TT, 0.7 V, 25 C, {parasitics}, constraints {args.sdc}")
    print(f"{'run':<10} {'activity':>9} {'sequential':>11} {'combinational':>14} {'clock':>8} "
          f"{'std cells':>10} {'macros':>8} {'total mW':>9}")
    for name, (groups, annotated, _) in results.items():
        print(f"{name:<10} {annotated:>9.1%} {groups['Sequential'][3] * 1e3:>11.4f} "
              f"{groups['Combinational'][3] * 1e3:>14.4f} {groups['Clock'][3] * 1e3:>8.4f} "
              f"{standard_cells(groups) * 1e3:>10.4f} {groups['Macro'][3] * 1e3:>8.4f} "
              f"{groups['Total'][3] * 1e3:>9.4f}")
    for name, (groups, _, _) in results.items():
        leakage = sum(groups[group][2] for group in ("Sequential", "Combinational", "Clock"))
        print(f"{name} standard-cell leakage {leakage * 1e3:.4f} mW")

    keys = {"unit": lambda name: unit(name, clock_cells), "cell kind": lambda name: kind(netlist, name, clock_cells),
            "instance": lambda name: name}
    for title, key in keys.items():
        print_breakdown(title, breakdown(results["workload"][2], netlist, clock_cells, key),
                        breakdown(results["idle"][2], netlist, clock_cells, key), args.rows)

    try:
        print_clocked(netlist, saifs, clock_cells)
    except PowerError as error:
        sys.exit(f"power_compare: {error}")

    load = standard_cells(results["workload"][0])
    idle = standard_cells(results["idle"][0])
    ratio = idle / load
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"\nstandard-cell power: load {load * 1e3:.4f} mW, idle {idle * 1e3:.4f} mW, "
          f"idle/load {ratio:.1%} (limit {args.limit:.0%}): {verdict}")
    failed = verdict != "PASS"
    for name, value, bound in (("load", load, args.max_load_mw), ("idle", idle, args.max_idle_mw)):
        if bound is not None:
            within = round(value * 1e3, 3) <= bound
            print(f"standard-cell {name} power {value * 1e3:.3f} mW against at most {bound:.3f} mW: "
                  f"{'PASS' if within else 'FAIL'}")
            failed = failed or not within
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys
import time

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_LIBRARIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("R", "L", "SL")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
CHAINS = 8
THREADS = 4


class FlushError(Exception):
    """A file or tool that the flush needs is missing or failed."""


# CELL MODELS
# Verilator runs the kit's sequential tables as blocking updates, so a flop behind a clock gate
# takes a value that another flop updated at the same edge, and chains shift two stages in one
# cycle. The tables are replaced by modules of the same pins with nonblocking updates; the notifier
# and timing-check inputs are unused in a simulation without delays.
SEQUENTIAL_PRIMITIVES = """
module altos_dff (output reg q, input v, clk, d, xcr);
  always @(posedge clk) q <= d;
endmodule
module altos_dff_r (output reg q, input v, clk, d, r, xcr);
  always @(posedge clk or posedge r) q <= r ? 1'b0 : d;
endmodule
module altos_dff_s (output reg q, input v, clk, d, s, xcr);
  always @(posedge clk or posedge s) q <= s ? 1'b1 : d;
endmodule
module altos_dff_sr_0 (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r) q <= r ? 1'b0 : s ? 1'b1 : d;
endmodule
module altos_dff_sr_1 (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r) q <= s ? 1'b1 : r ? 1'b0 : d;
endmodule
module altos_latch (output reg q, input v, clk, d);
  always_latch if (clk) q <= d;
endmodule
module altos_latch_r (output reg q, input v, clk, d, r);
  always_latch if (r) q <= 1'b0; else if (clk) q <= d;
endmodule
module altos_latch_s (output reg q, input v, clk, d, s);
  always_latch if (s) q <= 1'b1; else if (clk) q <= d;
endmodule
module altos_latch_sr_0 (output reg q, input v, clk, d, s, r);
  always_latch if (r) q <= 1'b0; else if (s) q <= 1'b1; else if (clk) q <= d;
endmodule
module altos_latch_sr_1 (output reg q, input v, clk, d, s, r);
  always_latch if (s) q <= 1'b1; else if (r) q <= 1'b0; else if (clk) q <= d;
endmodule
module altos_dff_err (output q, input clk, d);
  assign q = 1'b0;
endmodule
module altos_dff_r_err (output q, input clk, d, r);
  assign q = 1'b0;
endmodule
module altos_dff_s_err (output q, input clk, d, s);
  assign q = 1'b0;
endmodule
module altos_dff_sr_err (output q, input clk, d, s, r);
  assign q = 1'b0;
endmodule
"""


def cell_models(folder):
    """Copy the kit's RVT cell models once for each flavour that the netlist uses.

    The kit ships Verilog for RVT only; LVT and SLVT cells have the same function under
    other names. The copies live in the build folder, never in the repository."""
    source = os.path.join(PLATFORM_DIR, "verilog", "stdcell")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for library in CELL_LIBRARIES:
        found = [name for name in sorted(os.listdir(source))
                 if name.startswith(f"asap7sc7p5t_{library}_RVT_TT_") and name.endswith(".v")]
        if len(found) != 1:
            raise FlushError(f"expected one {library} RVT model in {source}, found {found}")
        with open(os.path.join(source, found[0])) as handle:
            text = handle.read()
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        counter = iter(range(1_000_000))
        text = re.sub(r"^(\s*)(altos_\w+)\s*\(", lambda match: f"{match.group(1)}{match.group(2)} "
                      f"table_{next(counter)} (", text, flags=re.M)
        for flavour in FLAVOURS:
            path = os.path.join(folder, f"{library}_{flavour}.v")
            write_if_changed(path, re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            paths.append(path)
    path = os.path.join(folder, "sequential.v")
    write_if_changed(path, SEQUENTIAL_PRIMITIVES.lstrip())
    paths.append(path)

    # The kit's stand-ins for physical-only cells, in every flavour.
    with open(os.path.join(source, "empty.v")) as handle:
        text = handle.read()
    path = os.path.join(folder, "physical.v")
    write_if_changed(path, "".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) for flavour in FLAVOURS))
    paths.append(path)
    return paths


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def model_outputs(paths):
    """Output pins of every cell model, by cell name."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([^;]+);", match.group(2), re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    # The kit's SRAMs drive rd_out alone.
    for name in macro_names():
        outputs[name] = {"rd_out"}
    return outputs


def macro_names():
    """The level's SRAM macros, which the Makefile takes from the level's design file."""
    names = os.environ.get("FLOW_MACROS", "").split()
    if not names:
        raise FlushError("FLOW_MACROS names no SRAM macro; make sets it from the level's design file")
    return names


def macro_models():
    """The benches' models of the level's SRAM macros."""
    return [f"tb/macro/{name}.sv" for name in macro_names()]


# SIMULATION BUILD
def verilate(top, sources, folder, trace=False):
    """Build a Verilator binary of a bench around a netlist, unless it is newer than every source."""
    binary = os.path.join(folder, "obj", f"V{top}")
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        raise FlushError(f"missing source {missing[0]}")
    if os.path.exists(binary) and all(os.path.getmtime(path) < os.path.getmtime(binary) for path in sources):
        return binary
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", top,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(THREADS), "-Mdir", os.path.join(folder, "obj"),
               # A flat netlist makes a few very large functions: split them and compile at -O1,
               # which builds in about a minute instead of eight.
               "--output-split", "10000", "--output-split-cfuncs", "500",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    if trace:
        # SAIF keeps the netlist's _NNNN_ nets only with --trace-underscore.
        command += ["--trace-saif", "--trace-underscore"]
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "build.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command + sources, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(binary):
        raise FlushError(f"Verilator build of {top} failed, see {log}")
    print(f"built {top} in {time.time() - start:.0f} s")
    return binary


# NETLIST
class Instance:
    def __init__(self, cell, name, pins, statement):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.statement = statement


def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as handle:
            self.statements = handle.read().split(";")
        self.instances = {}
        self.aliases = {}
        self.drivers = {}
        for index, statement in enumerate(self.statements):
            text = statement.strip()
            if text.startswith("assign"):
                left, right = text[len("assign"):].split("=", 1)
                self.aliases[net_name(left)] = net_name(right)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            pins = {pin.group(1): net_name(pin.group(2)) for pin in PIN.finditer(match.group(3)) if pin.group(2)}
            instance = Instance(match.group(1), net_name(match.group(2)), pins, index)
            self.instances[instance.name] = instance
            if instance.cell not in outputs:
                raise FlushError(f"no model for cell {instance.cell} of {instance.name}")
            for pin, net in pins.items():
                if pin in outputs[instance.cell]:
                    self.drivers[net] = (instance, pin)

    def set_pin(self, instance, pin, net):
        """Connect one pin of an instance to another net, in the netlist text."""
        statement = self.statements[instance.statement]
        plain = re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?|\d+'b[01]", net)
        escaped = net if plain else f"\\{net} "
        replaced, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".{pin}({escaped})",
                                  statement)
        if count != 1:
            raise FlushError(f"{instance.name} has no pin {pin} to change")
        self.statements[instance.statement] = replaced
        instance.pins[pin] = net

    def write(self, path, physical=True):
        """Write the netlist, without the physical-only cells (fill, decap, taps) unless asked."""
        statements = self.statements
        if not physical:
            dropped = {instance.statement for instance in self.instances.values() if is_physical(instance.cell)}
            statements = [text for index, text in enumerate(statements) if index not in dropped]
        write_if_changed(path, ";".join(statements))

    def logic_instances(self):
        return {name for name, instance in self.instances.items() if not is_physical(instance.cell)}


def is_physical(cell):
    return cell.startswith(PHYSICAL_ONLY)


def cell_kind(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def trace_chain(netlist, chain):
    """Follow scan_out[chain] back to scan_in[chain] through flops, buffers and inverters.

    Returns the flops from scan input to scan output and the count of inversions, or an error."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    visited = set()
    while net != f"scan_in[{chain}]":
        if net in visited:
            return flops[::-1], inversions, f"loop at net {net}"
        visited.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in netlist.drivers:
            if re.fullmatch(r"scan_in\[\d+\]|\d+'b[01]", net):
                return flops[::-1], inversions, f"reaches {net}"
            return flops[::-1], inversions, f"net {net} has no driver"
        instance, pin = netlist.drivers[net]
        kind = cell_kind(instance.cell)
        if kind.startswith("SDFH") and pin == "QN":
            flops.append(instance.name)
            inversions += 1
            net = instance.pins.get("SI", "")
        elif kind.startswith(("BUF", "HB")):
            net = instance.pins.get("A", "")
        elif kind.startswith(("INV", "CKINV")):
            inversions += 1
            net = instance.pins.get("A", "")
        else:
            return flops[::-1], inversions, f"net {net} is driven by {instance.cell} {instance.name}"
    return flops[::-1], inversions, ""


def read_chains(path):
    """The flow's chain list: chain number, clock and flops from scan input to scan output."""
    if not os.path.exists(path):
        raise FlushError(f"{path} does not exist")
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)\s*", line)
            if header:
                current = int(header.group(1))
                chains[current] = {"clock": header.group(2), "count": int(header.group(3)), "flops": []}
            elif line.strip() and current is not None:
                chains[current]["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                raise FlushError(f"{path}: line before the first chain: {line.strip()}")
    if sorted(chains) != list(range(CHAINS)):
        raise FlushError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for number, chain in chains.items():
        if len(chain["flops"]) != chain["count"]:
            raise FlushError(f"{path}: chain {number} names {len(chain['flops'])} flops, its header {chain['count']}")
    return chains


# FAULTS
def doctor(netlist, chains, fault):
    """Plant one chain fault in a netlist copy."""
    def flop(chain, position):
        return netlist.instances[chains[chain]["flops"][position]]

    if fault == "cut":
        # The scan input of the middle flop of chain 3 is tied low.
        victim = flop(3, chains[3]["count"] // 2)
        netlist.set_pin(victim, "SI", "1'b0")
        return f"SI of {victim.name} (chain 3) tied low"
    if fault == "cross":
        # Two links of chains 0 and 1 trade places, so each chain's tail follows the other's head.
        first = flop(0, chains[0]["count"] // 2)
        second = flop(1, chains[1]["count"] // 3)
        first_net, second_net = first.pins["SI"], second.pins["SI"]
        netlist.set_pin(first, "SI", second_net)
        netlist.set_pin(second, "SI", first_net)
        return f"SI of {first.name} (chain 0) and {second.name} (chain 1) exchanged"
    if fault == "order":
        # Two neighbours of chain 2 change places: the chain still shifts, its list is wrong.
        position = chains[2]["count"] // 2
        before, after, next_flop = flop(2, position), flop(2, position + 1), flop(2, position + 2)
        nets = before.pins["SI"], after.pins["SI"], next_flop.pins["SI"]
        netlist.set_pin(after, "SI", nets[0])
        netlist.set_pin(before, "SI", nets[2])
        netlist.set_pin(next_flop, "SI", nets[1])
        return f"{before.name} and {after.name} (chain 2) exchanged"
    raise FlushError(f"unknown fault {fault}")


# FLUSH
def flush(args):
    work = args.work
    inputs = os.path.join(work, "inputs")
    os.makedirs(inputs, exist_ok=True)

    # The flow may rewrite its outputs meanwhile, so trace and simulation read one copy.
    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            raise FlushError(f"{path} does not exist")
    netlist_copy = os.path.join(inputs, "netlist.v")
    chains_copy = os.path.join(inputs, "scan_chains.txt")
    for path, copy in ((args.netlist, netlist_copy), (args.chains, chains_copy)):
        if not os.path.exists(copy) or not filecmp.cmp(path, copy, shallow=False):
            shutil.copyfile(path, copy)
    models = cell_models(os.path.join(work, "cells"))
    netlist = Netlist(netlist_copy, model_outputs(models))
    chains = read_chains(chains_copy)
    simulated = os.path.join(inputs, "netlist.logic.v")
    netlist.write(simulated, physical=False)
    failures = 0

    # STRUCTURE
    # The netlist must hold each listed chain in its listed order.
    inverted = {}
    print(f"{'chain':>5} {'clock':>9} {'listed':>7} {'traced':>7} {'inversions':>10}  netlist trace")
    for number in range(CHAINS):
        listed = chains[number]["flops"]
        traced, inversions, problem = trace_chain(netlist, number)
        if not problem and traced != listed:
            differ = next((i for i, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
            problem = f"differs from the list at flop {differ}"
        if problem:
            failures += 1
            inversions = len(listed)
        inverted[number] = inversions % 2
        print(f"{number:>5} {chains[number]['clock']:>9} {len(listed):>7} {len(traced):>7} {inversions:>10}  "
              f"{'FAIL ' + problem if problem else 'PASS'}")

    # SHIFT
    binary = verilate("scan_flush_tb", ["tb/scan_flush_tb.sv", simulated] + macro_models() + models,
                      os.path.join(work, "sim"))
    plusargs = [f"+length{n}={chains[n]['count']}" for n in range(CHAINS)]
    plusargs += [f"+inverted{n}={inverted[n]}" for n in range(CHAINS)]
    plusargs += [f"+seed={args.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    log = os.path.join(work, "flush.log")
    with open(log, "w") as handle:
        status = subprocess.run([binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=600).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    results = [line for line in lines if re.match(r"SCAN chain \d+ ", line)]
    for line in results + [line for line in lines if line.startswith("SCAN ") and line not in results]:
        print(line)
    shifted = status == 0 and len(results) == CHAINS and "SCAN FLUSH PASS" in lines
    if not shifted:
        failures += 1
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"scan flush of {args.netlist}: {verdict}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(
        description="Shift a pseudo-random sequence through every scan chain of a netlist in Verilator, "
                    "with the kit's cell models, and check each chain's length and inversion.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="trace the chains in the netlist and flush them in simulation")
    run.add_argument("netlist")
    run.add_argument("--chains", default="build/place/scan_chains.txt", help="the flow's chain list")
    run.add_argument("--work", default="build/scan/placed", help="folder for the models, build and log")
    run.add_argument("--seed", type=int, default=1)
    plant = commands.add_parser("doctor", help="write a netlist copy with one chain fault")
    plant.add_argument("fault", choices=("cut", "cross", "order"))
    plant.add_argument("netlist")
    plant.add_argument("output")
    plant.add_argument("--chains", default="build/place/scan_chains.txt")
    plant.add_argument("--work", default="build/scan/faults")
    args = parser.parse_args()

    try:
        if args.command == "doctor":
            models = cell_models(os.path.join(args.work, "cells"))
            netlist = Netlist(args.netlist, model_outputs(models))
            print(doctor(netlist, read_chains(args.chains), args.fault))
            netlist.write(args.output)
            return
        if not flush(args):
            sys.exit(1)
    except (FlushError, subprocess.TimeoutExpired) as error:
        sys.exit(f"scan_flush: {error}")


if __name__ == "__main__":
    main()

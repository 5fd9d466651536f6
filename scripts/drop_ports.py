#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, ports):
    names = "|".join(re.escape(port) for port in ports)
    kept = []
    for line in text.splitlines(keepends=True):
        if re.fullmatch(rf"\s*({names}),?\s*", line):
            continue
        if re.fullmatch(rf"\s*output\s+(\[\d+:\d+\]\s*)?({names})\s*;\s*", line):
            continue
        if re.fullmatch(rf"\s*assign\s+({names})(\[\d+\])?\s*=.*;\s*", line):
            continue
        kept.append(line)
    result = "".join(kept)
    for port in ports:
        if re.search(rf"(?<![\w\\]){re.escape(port)}(?![\w])", result):
            sys.exit(f"drop_ports: {port} is still used in the netlist")
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat Verilog netlist without some of its output ports.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.ports))


if __name__ == "__main__":
    main()

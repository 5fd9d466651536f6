#!/usr/bin/env python3
import argparse
import re
import sys


def split_drivers(text):
    """The constraints without their set_driving_cell commands, and those commands alone."""
    kept = []
    drivers = []
    command = []
    for line in text.splitlines(keepends=True):
        command.append(line)
        if line.rstrip("\n").endswith("\\"):
            continue
        if re.match(r"\s*set_driving_cell\b", command[0]):
            drivers.extend(command)
        else:
            kept.extend(command)
        command = []
    kept.extend(command)
    return "".join(kept), "".join(drivers)


def main():
    parser = argparse.ArgumentParser(
        description="Split an SDC into its set_driving_cell commands and the rest, for the timing views.")
    parser.add_argument("sdc")
    parser.add_argument("without_drivers", help="the SDC less its set_driving_cell commands")
    parser.add_argument("drivers", help="the set_driving_cell commands alone")
    args = parser.parse_args()
    with open(args.sdc) as source:
        kept, drivers = split_drivers(source.read())
    # A model written with the drivers counts the clock port's driver into every arc.
    if not drivers:
        sys.exit(f"views_sdc: {args.sdc} has no set_driving_cell command to take out")
    with open(args.without_drivers, "w") as target:
        target.write(kept)
    with open(args.drivers, "w") as target:
        target.write(drivers)
    print(f"views_sdc: {len(drivers.splitlines())} driver lines taken out of {args.sdc}")


if __name__ == "__main__":
    main()

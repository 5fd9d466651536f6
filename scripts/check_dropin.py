#!/usr/bin/env python3
import argparse
import re
import sys


class AbstractError(Exception):
    pass


def read_abstract(path):
    """The macro's size and, for each pin, its direction, use and shapes as (layer, rectangle)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise AbstractError(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise AbstractError(f"{path}: pin {name} has a shape before any layer")
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        if not shapes:
            raise AbstractError(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        raise AbstractError(f"{path} has no pin")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(
        description="Hold an abstract to a release's: the same outline, and every pin with the same direction, "
                    "use, layers and shapes, so that the block drops into the same place on the chip.")
    parser.add_argument("abstract", help="the abstract of the layout just built")
    parser.add_argument("--release", required=True, help="the abstract of the release that it replaces")
    args = parser.parse_args()
    try:
        release_size, release_pins = read_abstract(args.release)
        size, pins = read_abstract(args.abstract)
    except AbstractError as error:
        sys.exit(f"check_dropin: FAIL: {error}")

    failures = []
    if size != release_size:
        failures.append(f"outline {size[0]} x {size[1]} um, not {release_size[0]} x {release_size[1]} um")
    for name in sorted(set(release_pins) - set(pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(release_pins)):
        failures.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(release_pins)):
        if pins[name] != release_pins[name]:
            failures.append(f"pin {name} differs: {pins[name]} against {release_pins[name]}")

    print(f"drop-in: outline {size[0]} x {size[1]} um, {len(pins)} pins, against {len(release_pins)} pins "
          f"of {args.release}")
    for failure in failures[:20]:
        print(f"check_dropin: FAIL: {failure}")
    if failures:
        print(f"check_dropin: FAIL: {len(failures)} differences")
        sys.exit(1)
    print("check_dropin: PASS")


if __name__ == "__main__":
    main()

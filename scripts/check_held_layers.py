#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys


class LayoutError(Exception):
    pass


# LAYERS OF THE VIAS
def tech_vias(path):
    """The layers of each via that the technology LEF defines."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        vias[match.group(1)] = [words[1] for words in map(str.split, match.group(2).splitlines()) if words[:1] == ["LAYER"]]
    if not vias:
        raise LayoutError(f"{path} defines no via")
    return vias


def tech_layers(path):
    """The routing and cut layers of the technology LEF, bottom up."""
    with open(path) as handle:
        text = handle.read()
    return [name for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", text, re.M)
            if kind in ("ROUTING", "CUT")]


# DEF SECTIONS
def statements(lines):
    """The section's statements, each from its dash to its semicolon, as word lists."""
    words = []
    for line in lines:
        for word in line.replace("(", " ( ").replace(")", " ) ").split():
            if word == ";":
                if words[:1] == ["-"]:
                    yield words
                words = []
            else:
                words.append(word)
    if words:
        raise LayoutError("a statement has no closing semicolon")


def read_def(path, vias):
    """Every routed shape of the DEF's nets, special nets and fill, as records of
    (section, net, kind, layers, geometry), and the vias that the DEF defines."""
    sections = collections.defaultdict(list)
    section = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("VIAS", "NETS", "SPECIALNETS", "FILLS") and section is None:
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section:
                    sections[section].append(line)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    if section is not None:
        raise LayoutError(f"{path}: section {section} has no END")
    if "NETS" not in sections:
        raise LayoutError(f"{path} has no NETS section")

    vias = dict(vias)
    for words in statements(sections["VIAS"]):
        name = words[1]
        if "LAYERS" in words:
            index = words.index("LAYERS")
            vias[name] = words[index + 1:index + 4]
        else:
            vias[name] = sorted({words[index + 1] for index, word in enumerate(words) if word == "RECT"})

    records = collections.Counter()
    for kind in ("NETS", "SPECIALNETS"):
        for words in statements(sections[kind]):
            net = words[1]
            for wiring in split_wiring(words):
                for record in path_records(wiring, vias, kind == "SPECIALNETS", path, net):
                    records[(kind, net) + record] += 1
    for words in statements(sections["FILLS"]):
        if words[1] == "LAYER":
            layer = words[2]
            numbers = [word for word in words if re.fullmatch(r"-?\d+", word)]
            records[("FILLS", "", "rect", (layer,), tuple(numbers))] += 1
        elif words[1] == "VIA":
            name = words[2]
            if name not in vias:
                raise LayoutError(f"{path}: fill via {name} is not defined")
            numbers = [word for word in words if re.fullmatch(r"-?\d+", word)]
            records[("FILLS", "", "via " + name, tuple(vias[name]), tuple(numbers))] += 1
    return records


def split_wiring(words):
    """Each routing path of a net statement: the words from a layer name after ROUTED, FIXED,
    COVER, SHIELD or NEW up to the next of those or the next option."""
    paths = []
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") or (word == "SHIELD" and current is None):
            if current:
                paths.append(current)
            current = []
            if word == "SHIELD":
                index += 1
        elif word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD",
                                                                            "USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE",
                                                                            "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
                                                                            "VOLTAGE", "POLYGON", "RECT", "VIA"):
            if current:
                paths.append(current)
            current = None
            if words[index + 1] in ("POLYGON", "RECT"):
                end = index + 3
                while end < len(words) and words[end] != "+":
                    end += 1
                paths.append(words[index + 1:end])
                index = end
                continue
        elif current is not None:
            current.append(word)
        index += 1
    if current:
        paths.append(current)
    return paths


def path_records(words, vias, special, path, net):
    """The shapes of one path: segments between points, vias at points and rectangles."""
    if words[0] in ("POLYGON", "RECT"):
        layer = words[1]
        numbers = tuple(word for word in words[2:] if word not in ("(", ")"))
        return [(words[0].lower(), (layer,), numbers)]
    layer = words[0]
    index = 1
    context = []
    # Width and shape of a special wire, or the taper, style and mask of a regular one
    while index < len(words) and words[index] != "(":
        if words[index] in vias:
            break
        context.append(words[index])
        index += 1
    context = " ".join(context)
    records = []
    last = None
    x = y = None
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = values[0] if values[0] != "*" else x
            y = values[1] if values[1] != "*" else y
            if x is None or y is None:
                raise LayoutError(f"{path}: net {net} has a point without coordinates")
            point = (x, y) + tuple(values[2:3])
            if last is not None:
                records.append(("wire " + context, (layer,), tuple(sorted([last, point]))))
            last = point
            index = end + 1
        elif word == "RECT":
            numbers = words[index + 2:index + 6]
            if last is None:
                raise LayoutError(f"{path}: net {net} has a patch without a point")
            box = (int(last[0]) + int(numbers[0]), int(last[1]) + int(numbers[1]),
                   int(last[0]) + int(numbers[2]), int(last[1]) + int(numbers[3]))
            records.append(("patch " + context, (layer,), tuple(map(str, box))))
            index += 7
        elif word == "VIRTUAL":
            index += 1
            last = None
        elif word in vias:
            orient = ""
            if index + 1 < len(words) and words[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = words[index + 1]
                index += 1
            if last is None:
                raise LayoutError(f"{path}: net {net} has via {word} without a point")
            records.append(("via " + word + " " + orient, tuple(vias[word]), last[:2]))
            # The path goes on on the via's other routing layer
            metals = [name for name in vias[word] if name != layer]
            routing = [name for name in metals if not re.fullmatch(r"V\d+", name)]
            if routing:
                layer = routing[-1]
            index += 1
        elif word in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            index += 2 if word != "TAPER" else 1
        elif re.fullmatch(r"-?\d+", word) and special:
            index += 1
        else:
            raise LayoutError(f"{path}: net {net}: cannot read '{word}' in a path on {words[0]}")
    if last is not None and len(records) == 0:
        records.append(("point " + context, (layer,), last))
    return records


# COMPARISON
def main():
    parser = argparse.ArgumentParser(description="Compare the wires, vias and fill of two DEFs on held layers.")
    parser.add_argument("start", help="the released DEF")
    parser.add_argument("changed", help="the DEF after the ECO")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef", "asap7_tech_1x_201209.lef"),
                        help="technology LEF, for the vias' layers")
    parser.add_argument("--held-from", default="V5", help="lowest held layer; it and every layer above it are held")
    parser.add_argument("--report", help="file that gets the per-layer table")
    args = parser.parse_args()

    try:
        vias = tech_vias(args.lef)
        order = tech_layers(args.lef)
        if args.held_from not in order:
            raise LayoutError(f"layer {args.held_from} is not in {args.lef}")
        held = set(order[order.index(args.held_from):])
        start = read_def(args.start, vias)
        changed = read_def(args.changed, vias)
    except LayoutError as error:
        print(f"held layers: {error}")
        return 1

    gone = start - changed
    added = changed - start
    def by_layer(records):
        counts = collections.Counter()
        nets = collections.defaultdict(set)
        for record, number in records.items():
            for layer in record[3]:
                counts[layer] += number
                nets[layer].add(record[1])
        return counts, nets

    count_start, _ = by_layer(start)
    count_changed, _ = by_layer(changed)
    removed, removed_nets = by_layer(gone)
    new, new_nets = by_layer(added)
    lines = [f"held layers: {' '.join(layer for layer in order if layer in held)}",
             f"{'layer':8} {'start shapes':>13} {'ECO shapes':>11} {'removed':>8} {'added':>6} {'nets':>5}  held"]
    failed = False
    for layer in order:
        if not (count_start[layer] or count_changed[layer]):
            continue
        nets = removed_nets[layer] | new_nets[layer]
        lines.append(f"{layer:8} {count_start[layer]:13d} {count_changed[layer]:11d} {removed[layer]:8d} {new[layer]:6d} "
                     f"{len(nets):5d}  {'yes' if layer in held else 'no'}")
        if layer in held and (removed[layer] or new[layer]):
            failed = True
    differing = collections.defaultdict(set)
    for record in list(gone) + list(added):
        for layer in record[3]:
            differing[record[1] or "(fill)"].add(layer)
    breaches = sorted(net for net, layers in differing.items() if layers & held)
    lines.append(f"nets whose shapes differ: {len(differing)}; on held layers: {len(breaches)}")
    for net in breaches[:40]:
        lines.append(f"  held layers changed on {net}: {' '.join(layer for layer in order if layer in differing[net])}")
    if len(breaches) > 40:
        lines.append(f"  and {len(breaches) - 40} more nets")
    lines.append(f"held layers {'CHANGED' if failed else 'unchanged'}: {args.changed} against {args.start}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

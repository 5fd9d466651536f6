#!/usr/bin/env python3
import argparse
import re
import sys

import layout


def crowd(text):
    """Drop the southern half of the rows, so that the core shrinks under the cells."""
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)
    middle = sorted(int(y) for y in rows)[len(rows) // 2]
    return re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n",
                  lambda match: "" if int(match.group(1)) < middle else match.group(0), text, flags=re.M)


def slvt(text):
    """Give two in five logic cells their SLVT twin."""
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return match.group(1) + "_ASAP7_75t_SL " if count % 5 < 2 else match.group(0)
    return re.sub(r"(\s(?!TAPCELL)[A-Za-z0-9]+)_ASAP7_75t_R ", swap, text)


def first_macro(text, orient):
    """The first macro of the level's masters that stands in the given orientation."""
    masters = "|".join(re.escape(name) for name in layout.macro_names())
    for match in re.finditer(rf"- \S+ (?:{masters}) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", text):
        if match.group(3) == orient:
            return match
    sys.exit(f"doctor: no macro of {', '.join(layout.macro_names())} stands {orient}")


def orientation(text):
    """Stand the first mirrored macro as drawn, with its pins away from its channel."""
    macro = first_macro(text, "FN")
    return text[:macro.start(3)] + "N" + text[macro.end(3):]


def pin(text):
    """Move tone_valid from the west edge to the east edge."""
    width = re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) ", text, re.M).group(1)
    return re.sub(r"(- tone_valid .*?\+ (?:FIXED|PLACED) \( )-?\d+", rf"\g<1>{width}", text, count=1, flags=re.S)


def axil_clk(text):
    """Move axil_clk from the east edge to the south edge, next to clk."""
    clock = re.search(r"- clk \+ NET clk .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.S)
    x, y = int(clock.group(1)), int(clock.group(2))
    return re.sub(r"(- axil_clk \+ NET axil_clk .*?\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+", rf"\g<1>{x + 3840} {y}",
                  text, count=1, flags=re.S)


def keep_out(text):
    """Put one flip-flop right under the pin edge of a macro that stands as drawn."""
    macro = first_macro(text, "N")
    x, y = int(macro.group(1)) - 500, int(macro.group(2)) + 2700
    return re.sub(r"(SDFHx1_ASAP7_75t_R \+ PLACED \( )-?\d+ -?\d+", rf"\g<1>{x} {y}", text, count=1)


def chain(text):
    """Cut one scan input pin, not a spare flip-flop's, off its net."""
    return re.sub(r" \( (?!spare_)(\S+) SI \)", "", text, count=1)


def spare(text):
    """Put a spare flip-flop into a chain, ahead of the first chained flip-flop found."""
    spare_flop = re.search(r"^\s*- (spare_\S+) SDF\S+ ", text, re.M).group(1)
    victim = re.search(r"^\s*- \S+ .*? \( ((?!spare_)\S+) SI \)", text, re.M).group(1)
    text = text.replace(f" ( {spare_flop} SI )", "", 1)
    text = text.replace(f" ( {victim} SI )", f" ( {spare_flop} SI )", 1)
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    return re.sub(r"^NETS \d+ ;\n", f"NETS {count + 1} ;\n    - spare_fault ( {spare_flop} QN ) ( {victim} SI ) ;\n",
                  text, count=1, flags=re.M)


def gate(text):
    """Move the tone gate from the west pins to the middle of the die."""
    width = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) ", text, re.M).group(1))
    return re.sub(r"(- u_tone_input\.u_cg_tone\.u_icg ICG\S+ \+ (?:FIXED|PLACED) \( )-?\d+", rf"\g<1>{width // 2}",
                  text, count=1)


FAULTS = {"crowd": crowd, "slvt": slvt, "orientation": orientation, "pin": pin, "keep-out": keep_out,
          "chain": chain, "spare": spare, "gate": gate, "axil-clk": axil_clk}


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of a DEF with one planted fault, to see that a check fails on it.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.def_file) as source:
        text = source.read()
    doctored = FAULTS[args.fault](text)
    if doctored == text:
        sys.exit(f"doctor: the fault {args.fault} found nothing to change")
    with open(args.output, "w") as target:
        target.write(doctored)


if __name__ == "__main__":
    main()

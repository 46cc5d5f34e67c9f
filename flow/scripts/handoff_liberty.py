#!/usr/bin/env python3
"""Finish a timing model from write_timing_model for the hand-off."""

import argparse
import re
import sys

FORWARDED = ("dac_clk", "fr_clk", "mon_clk")
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def fail(message):
    print(f"handoff_liberty: FAIL, {message}")
    sys.exit(1)


def group_span(text, head):
    """Start and end of the group that opens with head, braces balanced."""
    start = text.find(head)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    fail(f"unbalanced group {head}")


def pin_group(text, name):
    span = group_span(text, f'pin("{name}") {{')
    if span is None:
        fail(f"no pin {name}")
    return span


def arcs(block):
    return re.findall(r'related_pin : "([^"]+)";\s*timing_type : (\w+);', block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model from write_timing_model")
    parser.add_argument("--dividers", help="model written with the dividers timed as data")
    parser.add_argument("--note", default="", help="comment for the library")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.model).read()

    # Take each forwarded clock from the dividers model, or check the model's own
    if args.dividers:
        other = open(args.dividers).read()
        for name in FORWARDED:
            start, end = pin_group(text, name)
            if arcs(text[start:end]):
                fail(f"{name} already has arcs in {args.model}")
            other_start, other_end = pin_group(other, name)
            text = text[:start] + other[other_start:other_end] + text[end:]
    for name in FORWARDED:
        start, end = pin_group(text, name)
        found = arcs(text[start:end])
        if ("clk_dsp", "rising_edge") not in found or any(pin != "clk_dsp" for pin, _ in found):
            fail(f"{name} has arcs {found}, not a rising_edge arc from clk_dsp alone")

    # Declare the supplies as supply pins of the library's voltage
    match = re.search(r"nom_voltage\s*:\s*([\d.]+);", text)
    if not match:
        fail("no nom_voltage")
    volts = match.group(1)
    for name, kind in SUPPLIES.items():
        start, end = pin_group(text, name)
        if arcs(text[start:end]):
            fail(f"supply {name} has timing arcs")
        indent = text[text.rfind("\n", 0, start) + 1:start]
        text = (text[:start] + f'pg_pin("{name}") {{\n{indent}  voltage_name : {name};\n'
                f"{indent}  pg_type : {kind};\n{indent}}}" + text[end:])
    maps = f"  voltage_map ({'VDD'}, {volts});\n  voltage_map ({'VSS'}, 0.0);\n"
    text = re.sub(r"(\n  nom_voltage\s*:[^\n]*\n)", lambda found: found.group(1) + maps, text, count=1)
    text = re.sub(r'comment\s*:\s*"[^"]*";', f'comment : "{args.note}";', text, count=1)

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"handoff_liberty: wrote {args.out}")


if __name__ == "__main__":
    main()

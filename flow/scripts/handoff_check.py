#!/usr/bin/env python3
"""Compare the hand-off views as their consumers read them back."""

import argparse
import os
import re
import sys

SUPPLY_USES = ("power", "ground", "supply")
ROLE_COMMANDS = ("create_clock", "create_generated_clock", "set_input_delay", "set_output_delay",
                 "set_case_analysis", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|no match|matched no)", re.I)


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def say(self, text):
        print(text)
        self.lines.append(text)

    def check(self, ok, text):
        self.say(f"{'ok  ' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1


def rows(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]


def compare(report, name, found, expected):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    text = f"{name}: {len(found)} ports"
    if missing:
        text += f"; missing {', '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}"
    if extra:
        text += f"; extra {', '.join(extra[:8])}{' ...' if len(extra) > 8 else ''}"
    report.check(not missing and not extra, text)


def sdc_roles(path):
    """Ports that a written-out SDC gives a clock, a delay, a case or an exception."""
    text = open(path).read().replace("\\\n", " ")
    named = set()
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ROLE_COMMANDS:
            continue
        for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", line):
            named.update((braced or bare).split())
    return named


def figures(path):
    return {row[0]: row[1] for row in rows(path)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="ports.tsv from the database")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lef-size", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist port lists, each with its .sdc beside")
    parser.add_argument("--pg", required=True)
    parser.add_argument("--gds-labels", required=True)
    parser.add_argument("--gds-summary", required=True)
    parser.add_argument("--timing", nargs="*", default=[], help="MEASURED:READBACK figure files")
    parser.add_argument("--logs", nargs="*", default=[], help="read-back logs to scan for unmatched names")
    parser.add_argument("--tolerance", type=float, default=0.05, help="largest difference in ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = Report()

    # The database's ports are the reference
    database = rows(args.db)[1:]
    signals = {row[0] for row in database if row[2] not in SUPPLY_USES}
    supplies = {row[0] for row in database if row[2] in SUPPLY_USES}
    directions = {row[0]: row[1] for row in database}
    layers = {}
    for row in database:
        if row[2] not in SUPPLY_USES:
            layers.setdefault(row[0], set()).add(row[4])
    report.say(f"database: {len(signals)} signal ports, supplies {', '.join(sorted(supplies))}")

    # LEF pins, their directions and layers
    lef = rows(args.lef)
    compare(report, "LEF signal pins", {row[0] for row in lef if row[2] not in SUPPLY_USES}, signals)
    compare(report, "LEF supply pins", {row[0] for row in lef if row[2] in SUPPLY_USES}, supplies)
    wrong = [row[0] for row in lef if row[0] in directions and row[1] != directions[row[0]]]
    report.check(not wrong, f"LEF pin directions agree with the database{'; differ: ' + ', '.join(wrong[:8]) if wrong else ''}")
    wrong = [row[0] for row in lef if row[0] in layers and set(row[3].split(",")) != layers[row[0]]]
    report.check(not wrong, f"LEF pin layers agree with the database{'; differ: ' + ', '.join(wrong[:8]) if wrong else ''}")

    # Each Liberty model
    for path in args.lib:
        model = rows(path)
        name = os.path.splitext(os.path.basename(path))[0]
        compare(report, f"{name} pins", {row[0] for row in model if row[1] != "supply"}, signals)
        compare(report, f"{name} supply pins", {row[0] for row in model if row[1] == "supply"}, supplies)
        wrong = [row[0] for row in model if row[1] != "supply" and row[1] != directions.get(row[0])]
        report.check(not wrong, f"{name} pin directions agree{'; differ: ' + ', '.join(wrong[:8]) if wrong else ''}")

    # Netlists, and the ports that each mode's constraints give a role
    for path in args.netlist:
        name = os.path.splitext(os.path.basename(path))[0]
        compare(report, f"{name} ports", {row[0] for row in rows(path)}, signals)
        compare(report, f"{name} ports with a clock, delay, case or exception", sdc_roles(path + ".sdc"), signals)
    # The linker cannot tell a supply port from a signal, so compare the names only
    compare(report, "netlist with supplies, ports", {row[0] for row in rows(args.pg)}, signals | supplies)

    # GDS labels and outline against the LEF
    compare(report, "GDS labels", {row[0] for row in rows(args.gds_labels)}, signals | supplies)
    lef_size = open(args.lef_size).readline().split()
    gds_size = open(args.gds_summary).readline().split()
    report.check(lef_size == gds_size, f"outline: LEF {' x '.join(lef_size)} um, GDS {' x '.join(gds_size)} um")

    # Names that the constraints did not match
    for path in args.logs:
        unmatched = [line.strip() for line in open(path) if UNMATCHED.search(line)]
        report.check(not unmatched, f"{os.path.basename(path)}: {len(unmatched)} unmatched names"
                     f"{': ' + unmatched[0] if unmatched else ''}")

    # Slack, latency and forwarded clocks read back with the hand-off constraints must
    # equal those of the project's constraints on the database
    for pair in args.timing:
        measured_path, readback_path = pair.split(":")
        measured, readback = figures(measured_path), figures(readback_path)
        name = os.path.splitext(os.path.basename(readback_path))[0]
        worst = 0.0
        missed = 0
        for key, value in measured.items():
            if key.endswith(".mean") or key.startswith("reference."):
                continue
            other = readback.get(key)
            if other is None or "none" in (value, other):
                if other != value:
                    report.check(False, f"{name}: {key} {other} read back, {value} measured")
                    missed += 1
                continue
            difference = abs(float(other) - float(value))
            worst = max(worst, difference)
            if difference > args.tolerance:
                report.check(False, f"{name}: {key} {other} ps read back, {value} ps measured")
                missed += 1
        report.check(not missed, f"{name}: {len(measured)} figures compared, largest difference {worst:.3f} ps")

    report.say(f"handoff_check: {report.failures} failed")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()

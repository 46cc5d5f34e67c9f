#!/usr/bin/env python3
"""Write the worst path of each clock group at SS (setup) and FF (hold), both modes,
as a short excerpt from sign-off's timing reports.

usage: path_excerpts.py TIMING_DIR RUN_NAME OUT
TIMING_DIR is the 'timing' folder of a 'signoff run' output (MODE/CORNER/setup.rpt, hold.rpt).
"""
import re
import sys


def paths(text):
    """Yield (group, startpoint, endpoint, slack, lines) for each path of a report."""
    for block in text.split("Startpoint:")[1:]:
        lines = ("Startpoint:" + block).splitlines()
        group = re.search(r"^Path Group: (.+)$", "\n".join(lines), re.M)
        start = re.search(r"^Startpoint: (\S+)", lines[0])
        end = re.search(r"^Endpoint: (\S+)", "\n".join(lines), re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((\w+)\)", "\n".join(lines), re.M)
        if not (group and start and end and slack):
            raise SystemExit(f"path_excerpts: a path without group, start, end or slack: {lines[:3]}")
        yield group.group(1), start.group(1), end.group(1), float(slack.group(1)), slack.group(2)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    timing, run, out = sys.argv[1:]
    rows = []
    for mode in ("func", "shift"):
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            path = f"{timing}/{mode}/{corner}/{kind}.rpt"
            try:
                text = open(path).read()
            except OSError as error:
                raise SystemExit(f"path_excerpts: cannot read {path}: {error}")
            worst = {}
            for group, start, end, slack, state in paths(text):
                if group not in worst or slack < worst[group][2]:
                    worst[group] = (start, end, slack, state)
            if not worst:
                raise SystemExit(f"path_excerpts: no path in {path}")
            for group, (start, end, slack, state) in sorted(worst.items()):
                rows.append(f"{mode:5}  {corner}  {kind:5}  {group:14}  {slack * 1000:+8.1f} ps  {start} -> {end}")
    with open(out, "w") as handle:
        handle.write(f"Worst path of each clock group in sign-off's reports of run {run}\n")
        handle.write("(setup at SS, hold at FF; written by flow/scripts/path_excerpts.py)\n\n")
        handle.write("mode   cor  check  group              slack     path\n")
        handle.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()

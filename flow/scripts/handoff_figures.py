#!/usr/bin/env python3
"""Figures of the hand-off for the integration guide, and their renewal in it."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib
from collections import defaultdict

CORNERS = ("SS", "TT", "FF")
MARK = re.compile(r"^\.\. figures: (\w+)\s*$")
END = ".. end figures"


def fail(message):
    print(f"handoff_figures: FAIL, {message}")
    sys.exit(1)


def tsv(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]


def measured(work, mode, corner):
    path = os.path.join(work, f"measure_{mode}_{corner}.tsv")
    if not os.path.exists(path):
        fail(f"no figures {path}")
    return {row[0]: row[1] for row in tsv(path)}


def number(value, digits=1):
    if value in ("none", ""):
        return "-"
    return f"{float(value):.{digits}f}"


def table(caption, header, body):
    """A simple RST table under a caption."""
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in body:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines


def reflow(lines):
    """Wrap the prose of a section at 79 columns, leaving tables and literal blocks alone."""
    out = []
    paragraph = []

    def flush():
        if paragraph:
            text = " ".join(paragraph)
            bullet = text.startswith("- ")
            out.extend(textwrap.wrap(text, 79, subsequent_indent="  " if bullet else "",
                                     break_long_words=False, break_on_hyphens=False))
            paragraph.clear()

    for line in lines:
        if not line.strip() or line.startswith((".. ", "   ", "::")):
            flush()
            out.append(line)
        elif line.startswith("- "):
            flush()
            paragraph.append(line)
        else:
            paragraph.append(line.strip())
    flush()
    return out


def port_groups(ports):
    """Runs of one bus, or single ports, in their order along each side."""
    signals = [row for row in ports if row[2] == "signal"]
    signals.sort(key=lambda row: (row[3], float(row[7])))
    groups = []
    for row in signals:
        name = row[0]
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        last = groups[-1] if groups else None
        offset = float(row[7])
        steady = last and (len(last["offsets"]) < 2 or
                           offset - last["offsets"][-1] < 1.5 * (last["offsets"][1] - last["offsets"][0]))
        if (steady and bit is not None and last["base"] == base and last["side"] == row[3] and last["layer"] == row[4]
                and abs(bit - last["bits"][-1]) == 1
                and (len(last["bits"]) < 2 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])):
            last["bits"].append(bit)
            last["offsets"].append(offset)
            continue
        groups.append({"base": base, "bits": [bit] if bit is not None else [], "side": row[3], "layer": row[4],
                       "direction": row[1], "offsets": [offset]})
    body = []
    for group in groups:
        bits = group["bits"]
        name = group["base"] if not bits else (
            f"{group['base']}[{bits[0]}]" if len(bits) == 1 else f"{group['base']}[{bits[0]}:{bits[-1]}]")
        offsets = group["offsets"]
        where = f"{offsets[0]:.3f}" if len(offsets) == 1 else f"{offsets[0]:.3f} to {offsets[-1]:.3f}"
        pitch = f"{(offsets[-1] - offsets[0]) / (len(offsets) - 1):.3f}" if len(offsets) > 1 else "-"
        body.append([f"``{name}``", group["direction"][:3] if group["direction"] == "output" else "in",
                     group["side"], group["layer"], where, pitch])
    return body


def supply_straps(ports):
    straps = defaultdict(list)
    for row in ports:
        if row[2] != "signal" and row[3] == "across":
            straps[(row[0], row[4])].append(float(row[6]))
    return [[f"``{name}``", layer, str(len(ys)), ", ".join(f"{y:.2f}" for y in sorted(ys))]
            for (name, layer), ys in sorted(straps.items())]


def power_rows(work, signoff, limits):
    """Power on the workload by clock domain and by SRAM type."""
    domains = {}
    path = os.path.join(work, "domains.tsv")
    if not os.path.exists(path):
        fail(f"no clock domains {path}")
    for name, clocks in tsv(path):
        domains[name.replace("\\", "")] = clocks
    added = tomllib.load(open(limits, "rb")).get("power", {}).get("macro_mw", {})
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    with open(os.path.join(signoff, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            if cell in added:
                key = f"SRAM {cell}"
            elif cell.startswith("FILLER") or cell.startswith("TAPCELL"):
                continue
            else:
                key = domains.get(row["instance"], "")
                if "/" in key:
                    key = "several"
            entry = sums[key]
            entry[0] += 1
            for index, field in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
                entry[index + 1] += float(row[field]) * 1e3
    for cell, milliwatts in added.items():
        key = f"SRAM {cell}"
        if key in sums:
            sums[key].append(sums[key][0] * milliwatts)
    body = []
    total = 0.0
    order = sorted(key for key in sums if key not in ("", "several") and not key.startswith("SRAM")) + \
        ["several", ""] + sorted(key for key in sums if key.startswith("SRAM"))
    for key in order:
        if key not in sums:
            continue
        entry = sums[key]
        extra = entry[5] if len(entry) > 5 else 0.0
        label = {"": "no clock (data path, repair and hold buffers)",
                 "several": "several clocks (clock generator)"}.get(key, key)
        if key.startswith("SRAM"):
            label = f"``{key.split()[1]}`` (estimate)"
        body.append([label, str(entry[0]), f"{entry[1]:.2f}", f"{entry[2]:.2f}", f"{entry[3]:.3f}",
                     f"{extra:.1f}" if extra else "-", f"{entry[4] + extra:.2f}"])
        total += entry[4] + extra
    return body, total


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def signoff_figures(signoff, odb):
    path = os.path.join(signoff, "report.json")
    report = json.load(open(path))
    judged = [value for key, value in report["inputs"].items() if key.endswith(".odb")]
    if digest(odb) not in judged:
        fail(f"the sign-off run in {signoff} judged another database than {odb}: "
             "rerun sign-off or name the matching run's folder")
    return report


def build(args):
    work = args.work
    ports = tsv(os.path.join(work, "ports.tsv"))[1:]
    func = {corner: measured(work, "func", corner) for corner in CORNERS}
    shift = {corner: measured(work, "shift", corner) for corner in CORNERS}
    budgets = {}
    for row in tsv(os.path.join(work, "budgets_func.tsv"))[1:]:
        budgets[(row[5].lstrip("$"), row[2])] = (row[1], float(row[3]), row[4])
    odb = args.odb
    report = signoff_figures(args.signoff, odb)
    limits = tomllib.load(open(args.limits, "rb"))
    source = args.source
    sections = {}
    text_lines = [f"Hand-off timing figures of helvite_dpd, from the {source}.",
                  "Times in ps; every figure from a session with one corner loaded.", ""]

    # Ports
    lines = [f"Pins of the {source}. Offsets are in um from the west end (north and south",
             "sides) or from the south end (east and west sides) of the outline, to the middle of the pin.", ""]
    lines += table("Signal pins", ["ports", "dir", "side", "layer", "offset um", "pitch um"], port_groups(ports))
    lines += [""] + table("Supply pins, straps across the whole outline",
                          ["net", "layer", "straps", "strap centres y um"], supply_straps(ports))
    sections["ports"] = lines

    # Clocks and insertion delay
    body = []
    for name in ("clk_dsp", "clk_dac", "clk_dac_gated", "clk_fr", "hclk"):
        row = [f"``{name}``"]
        for corner in CORNERS:
            figures = func[corner]
            if figures.get(f"latency.{name}.pins", "0") in ("0", "0.000"):
                fail(f"{name} reaches no register at {corner}")
            row.append(f"{number(figures[f'latency.{name}.min'], 0)} / {number(figures[f'latency.{name}.mean'], 0)} / "
                       f"{number(figures[f'latency.{name}.max'], 0)}")
        row.append(str(int(float(func['SS'][f'latency.{name}.pins']))))
        body.append(row)
    lines = [f"Latency from the clock port to the register and SRAM clock pins, early / mean / late, in ps, from",
             f"the {source}, functional mode. The mean is the one the port budgets count from.", ""]
    lines += table("Insertion delay by corner", ["clock", "SS", "TT", "FF", "pins"], body)
    sections["clocks"] = lines
    text_lines += ["Insertion delay, functional mode: early / mean / late"] + \
        [f"  {row[0].strip('`'):14s} SS {row[1]:18s} TT {row[2]:18s} FF {row[3]}" for row in body] + [""]

    # Forwarded clocks
    body = []
    for port in ("dac_clk", "fr_clk", "mon_clk"):
        for mode, figures in (("func", func), ("shift", shift)):
            body.append([f"``{port}``", mode] + [
                f"{number(figures[c][f'forwarded.{port}.min'])} to {number(figures[c][f'forwarded.{port}.max'])}"
                for c in CORNERS])
    lines = [f"Rising edge of each forwarded clock at its pin after the rising edge of ``clk_dsp`` at its pin,",
             f"early to late with the constraints' derates, in ps, from the {source}.", ""]
    lines += table("Forwarded clocks", ["clock", "mode", "SS", "TT", "FF"], body)
    sections["forwarded"] = lines
    text_lines += ["Forwarded clocks: rising edge at the pin after clk_dsp rises at its pin, early to late"] + \
        [f"  {row[0].strip('`'):8s} {row[1]:5s} SS {row[2]:16s} TT {row[3]:16s} FF {row[4]}" for row in body] + [""]

    # Source-synchronous windows, from each budget and its slack
    body = []
    for group, clock_port, kind in (("framer", "fr_clk", "in"), ("monitor", "mon_clk", "in"), ("dac", "dac_clk", "out")):
        late = budgets.get((group, "max"))
        early = budgets.get((group, "min"))
        if not late or not early or late[0] != clock_port or late[2] != "pin":
            fail(f"no budget of ${group} against {clock_port} at the pin in budgets_func.tsv")
        row = [{"framer": "``fr_data``, ``fr_strobe``", "monitor": "``mon_data``", "dac": "``dac_data``"}[group],
               f"``{clock_port}``"]
        for corner in CORNERS:
            setup = func[corner][f"slack.{group}.setup"]
            hold = func[corner][f"slack.{group}.hold"]
            if "none" in (setup, hold):
                fail(f"{group} has no setup or hold path at {corner}")
            if kind == "in":
                row.append(f"{early[1] - float(hold):.0f} to {late[1] + float(setup):.0f}")
            else:
                row.append(f"{late[1] + float(setup):.0f} / {-early[1] + float(hold):.0f}")
        body.append(row)
    lines = [f"For the inputs, the earliest change and the latest valid time of each word at the pins, after the",
             "forwarded clock edge that launches it at its pin. For ``dac_data``, how long before the next",
             "``dac_clk`` edge each word is valid / how long after that edge it is held, at the pins. All in ps,",
             f"with the block's uncertainty, from the budgets and the slack on the {source}.", ""]
    lines += table("Source-synchronous windows at the pins", ["ports", "clock", "SS", "TT", "FF"], body)
    sections["windows"] = lines
    text_lines += ["Source-synchronous windows at the pins (inputs: earliest change to latest valid after the",
                   "forwarded clock edge; dac_data: valid before / held after the next dac_clk edge)"] + \
        [f"  {row[0].replace('`', ''):19s} {row[1].strip('`'):8s} SS {row[2]:14s} TT {row[3]:14s} FF {row[4]}"
         for row in body] + [""]

    # Slack of each port group, both modes
    body = []
    for group in ("framer", "monitor", "dac", "ahb_in", "ahb_out", "scan_in", "scan_out", "scan_en", "rst_n"):
        for mode, figures in (("func", func), ("shift", shift)):
            values = [f"{number(figures[c][f'slack.{group}.setup'])} / {number(figures[c][f'slack.{group}.hold'])}"
                      for c in CORNERS]
            if all(value == "- / -" for value in values):
                continue
            body.append([group, mode] + values)
    for mode, figures in (("func", func), ("shift", shift)):
        body.append(["all paths", mode] + [
            f"{number(figures[c]['slack.setup'])} / {number(figures[c]['slack.hold'])}" for c in CORNERS])
    lines = [f"Worst setup / hold slack in ps against the block's own constraints, from the {source}",
             "(a dash: no such path in that mode).", ""]
    lines += table("Slack by port group", ["ports", "mode", "SS", "TT", "FF"], body)
    sections["slack"] = lines

    # Scan chains as traced, each with the clock of its flops in functional mode
    domains = {name.replace("\\", ""): clocks for name, clocks in tsv(os.path.join(work, "domains.tsv"))}
    body = []
    total = 0
    for chain, length, first, last in tsv(os.path.join(work, "scan.tsv"))[1:]:
        clocks = sorted({domains.get(first, "none"), domains.get(last, "none")})
        body.append([chain, ", ".join(clocks), length, f"``scan_in[{chain}]``, ``scan_out[{chain}]``"])
        total += int(length)
    lines = [f"Chains traced from ``scan_in`` to ``scan_out`` in the {source}: {total} scan flops in",
             f"{len(body)} chains. The clock is that of the first and last flop in functional mode.", ""]
    lines += table("Scan chains", ["chain", "functional clock", "flops", "ports"], body)
    sections["scan"] = lines

    # Power and IR from the sign-off run
    body, total = power_rows(work, args.signoff, args.limits)
    power = report["checks"]["power"]
    quoted = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
    match = re.search(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", quoted)
    if not match:
        fail(f"no total in the power check of {args.signoff}")
    if abs(total - float(match.group(1))) > 0.01:
        fail(f"the domains sum to {total:.2f} mW, the sign-off run to {match.group(1)} mW")
    lines = [f"Power of sign-off run ``{args.signoff_run}`` on its workload ({match.group(2)}, mode {match.group(3)},",
             f"corner {match.group(4)}), in mW, {total:.2f} mW in all. The domain of an instance is the clock at",
             "its clock pins, and cells on no clock are the data path. SRAM figures are estimates: the Liberty",
             "of the kit's abstract SRAM models, plus the specification's power for each SRAM that sign-off adds.", ""]
    lines += table("Power by clock domain and SRAM type",
                   ["domain", "cells", "internal", "switching", "leakage", "added", "total"], body)
    sections["power"] = lines

    ir = report["checks"]["ir"]
    allowed = float(limits.get("limits", {}).get("ir_drop_pct", 0))
    if not allowed:
        fail(f"no ir_drop_pct in {args.limits}")
    body = []
    for item in ir["items"]:
        match = re.match(r"drop/(\w+)", item["name"])
        found = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+)", item["text"])
        if not match or not found:
            fail(f"unread IR item {item}")
        percent = float(found.group(1))
        body.append([f"``{match.group(1)}``", f"{percent:.2f}", found.group(2), f"{allowed - percent:.2f}",
                     f"``{found.group(3)}``"])
    lines = [f"Static IR drop of sign-off run ``{args.signoff_run}`` at the power above. Sign-off's note:",
             f"{'; '.join(ir.get('notes', []))}.", ""]
    lines += table(f"Static IR drop against the {allowed:g}% per rail",
                   ["rail", "block %", "block mV", "left to the top %", "worst cell"], body)
    sections["ir"] = lines

    # What sign-off left failing
    failing = []
    for name, check in report["checks"].items():
        if check.get("status") != "fail":
            continue
        items = [item for item in check.get("items", []) if item.get("status") == "fail"]
        failing += [f"- {name} {item['name']}: {item['text']}" for item in items] or [f"- {name}"]
    if failing:
        lines = [f"Sign-off run ``{args.signoff_run}`` gave SIGNOFF {report['verdict']} on this database, and failed:", ""]
    else:
        na = [name for name, check in report["checks"].items() if check.get("status") == "n/a"]
        passed = [name for name, check in report["checks"].items() if check.get("status") == "pass"]
        lines = [f"Sign-off run ``{args.signoff_run}`` gave SIGNOFF {report['verdict']} on this database: "
                 f"{len(passed)} checks passed, none failed, and these had nothing to judge: {', '.join(na) or 'none'}."]
    changed = [path for path in args.sdc if report["inputs"].get(path) != digest(path)]
    after = [""]
    if changed:
        after += [f"The constraints ({', '.join(f'``{path}``' for path in changed)}) have changed since that run,",
                  "so the slack in the tables above, which comes from the constraints as they stand, can differ",
                  "from that run's."]
    sections["open"] = lines + failing + after

    # Skew report
    skew = open(args.skew).read()
    parasitics = re.search(r"propagated clocks, (.+)\.$", skew, re.M)
    lines = [f"The cross-clock skew report ``{args.skew}`` (copied to ``clock_skew.rpt`` in the hand-off) was",
             f"written with {parasitics.group(1) if parasitics else 'unnamed parasitics'}."]
    if not parasitics or "placement" in parasitics.group(1):
        lines.append("It does not use the final extraction, so its figures are estimates.")
    lines.append("")
    lines += ["::", ""] + ["   " + line for line in skew.splitlines() if re.match(r"^(corner|SS|TT|FF)\s", line)]
    sections["skew"] = lines

    out = []
    for name, body in sections.items():
        out += [f".. figures: {name}", ""] + reflow(body) + ["", END, ""]
    with open(args.out, "w") as handle:
        handle.write(f".. Written by flow/scripts/handoff_figures.py (make handoff); renew with make handoff-doc\n\n")
        handle.write("\n".join(out))
    with open(args.interface, "w") as handle:
        handle.write("\n".join(text_lines) + "\n")
    print(f"handoff_figures: wrote {args.out} and {args.interface}")


def update(path, figures):
    """Replace each marked block of the guide by the block of that name."""
    blocks = {}
    name = None
    for line in open(figures).read().splitlines():
        found = MARK.match(line)
        if found:
            name = found.group(1)
            blocks[name] = [line]
        elif name:
            blocks[name].append(line)
            if line.strip() == END:
                name = None
    out = []
    skipping = False
    used = set()
    for line in open(path).read().splitlines():
        found = MARK.match(line)
        if found:
            if found.group(1) not in blocks:
                fail(f"{path} marks figures {found.group(1)}, which {figures} lacks")
            out += blocks[found.group(1)]
            used.add(found.group(1))
            skipping = True
        elif skipping:
            skipping = line.strip() != END
        else:
            out.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"handoff_figures: renewed {', '.join(sorted(used))} in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work")
    parser.add_argument("--odb")
    parser.add_argument("--signoff")
    parser.add_argument("--limits")
    parser.add_argument("--skew")
    parser.add_argument("--sdc", nargs="*", default=[], help="the project's constraints, to compare with sign-off's")
    parser.add_argument("--run")
    parser.add_argument("--signoff-run")
    parser.add_argument("--source")
    parser.add_argument("--interface")
    parser.add_argument("--out")
    parser.add_argument("--update", help="renew the marked blocks of this document")
    parser.add_argument("--from", dest="figures", help="figures written by an earlier run")
    args = parser.parse_args()
    if args.update:
        update(args.update, args.figures)
    else:
        build(args)


if __name__ == "__main__":
    main()

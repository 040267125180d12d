#!/usr/bin/env python3
"""IR report of the block at the power virus"""

import argparse
import csv
import json
import re
import sys

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"ir report: {message}", file=sys.stderr)
    print("ir report: FAIL")
    sys.exit(1)


def read_run(folder, name):
    """Read a sign-off run's power and IR results for one level"""
    try:
        report = json.load(open(f"{folder}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"{name}: cannot read {folder}/report.json: {error}")
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        if check not in checks:
            fail(f"{name}: the run in {folder} has no {check} check")
    window = None
    for note in checks["power"].get("notes", []):
        found = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if found:
            window = (float(found.group(1)), float(found.group(2)))
    if window is None:
        fail(f"{name}: the power check names no activity window")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{name}: the run has no power_mw figure")

    rails = {}
    for rail in RAILS:
        path = f"{folder}/ir/{rail}.voltage.csv"
        try:
            rows = list(csv.reader(open(path, newline="")))
        except OSError as error:
            fail(f"{name}: cannot read {path}: {error}")
        if not rows or rows[0] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {rows[:1]}")
        if len(rows) < 2:
            fail(f"{path}: no nodes")
        for number, row in enumerate(rows[1:], start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line {row}")
            rails.setdefault(rail, []).append((row[0], x, y, volts))
    return report, window, rails


def worst_drops(rails, supply):
    """Return each rail's worst drop in mV and the nodes that carry it"""
    result = {}
    for rail, nodes in rails.items():
        drops = [((supply - volts) if rail == "VDD" else volts, name, x, y) for name, x, y, volts in nodes]
        drops.sort(reverse=True)
        result[rail] = drops
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--port-share", type=float, default=0.8, help="percent of the supply")
    parser.add_argument("--top-share", type=float, default=1.6, help="percent of the supply")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply at the margin below")
    parser.add_argument("--margin", type=float, default=1.25, help="power scale for the limit")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    supply_mv = 1000 * arguments.supply
    levels = []
    for name, folder, share in (("rbp_port", arguments.port, arguments.port_share),
                                ("rbp_top", arguments.top, arguments.top_share)):
        print(f"ir report: reading {name} from {folder}")
        report, window, rails = read_run(folder, name)
        levels.append((name, report, window, worst_drops(rails, arguments.supply), share))

    # Read the bump map
    try:
        bump_rows = list(csv.reader(open(arguments.bumps, newline="")))
    except OSError as error:
        fail(f"cannot read the bump map: {error}")
    if not bump_rows or bump_rows[0] != ["net", "x_um", "y_um"]:
        fail(f"{arguments.bumps}: the first line must be net,x_um,y_um")
    bumps = {rail: 0 for rail in RAILS}
    for number, row in enumerate(bump_rows[1:], start=2):
        if len(row) != 3 or row[0] not in bumps:
            fail(f"{arguments.bumps}:{number}: unparsed line {row}")
        try:
            float(row[1]), float(row[2])
        except ValueError:
            fail(f"{arguments.bumps}:{number}: unparsed line {row}")
        bumps[row[0]] += 1

    # Judge each rail at each level, and the sum of the levels
    lines = ["IR drop at the power virus", "==========================", ""]
    lines.append("Static drop of each rail at the activity of the testbench's power virus, from the")
    lines.append("sign-off runs named below. The partition is fed at its M6 supply pins, the top at")
    lines.append("the bump map's pads. The drops of the two levels add.")
    lines.append("")
    problems = 0
    totals = {rail: 0.0 for rail in RAILS}
    table = []
    for name, report, window, drops, share in levels:
        power = report["figures"]["power_mw"]
        share_mv = supply_mv * share / 100
        for rail in RAILS:
            drop, where, x, y = drops[rail][0]
            drop_mv = 1000 * drop
            totals[rail] += drop_mv
            verdict = "pass" if drop_mv <= share_mv else "FAIL"
            if verdict == "FAIL":
                problems += 1
            table.append((name, rail, power, window, drop_mv, share_mv, where, x, y, verdict))
            print(f"ir report: {name} {rail}: {drop_mv:.2f} mV at {where} ({x:.2f}, {y:.2f}), "
                  f"share {share_mv:.2f} mV, {verdict}")

    lines += [".. list-table::", "   :header-rows: 1", ""]
    header = ["Level", "Rail", "Power (mW)", "Virus window (ns)", "Worst drop (mV)", "Share (mV)", "Worst node", "Result"]
    lines.append("   * - " + header[0])
    lines += [f"     - {cell}" for cell in header[1:]]
    for name, rail, power, window, drop_mv, share_mv, where, x, y, verdict in table:
        cells = [name, rail, f"{power:.2f}", f"{window[0]:.1f} to {window[1]:.1f}", f"{drop_mv:.2f}",
                 f"{share_mv:.2f}", f"``{where}`` ({x:.2f}, {y:.2f})", verdict]
        lines.append("   * - " + cells[0])
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines.append("")

    # List the power at the virus and the worst nodes of each level
    parts = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
    for name, report, window, drops, share in levels:
        figures = report["figures"]
        lines += [f"{name}", "-" * len(name), ""]
        found = [f"{part} {figures[part + '_power_mw']:.2f} mW" for part in parts if part + "_power_mw" in figures]
        lines.append(f"Power at the virus is {figures['power_mw']:.2f} mW over {window[0]:.1f} to {window[1]:.1f} ns"
                     + (f" ({', '.join(found)})." if found else "."))
        lines.append("")
        lines.append("Worst nodes:")
        lines.append("")
        for rail in RAILS:
            for drop, where, x, y in drops[rail][:5]:
                lines.append(f"* {rail} {1000 * drop:.2f} mV at ``{where}`` ({x:.2f}, {y:.2f})")
        lines.append("")

    limit_mv = supply_mv * arguments.limit / 100
    lines += ["Block", "-----", ""]
    for rail in RAILS:
        scaled = totals[rail] * arguments.margin
        verdict = "pass" if scaled <= limit_mv else "FAIL"
        if verdict == "FAIL":
            problems += 1
        text = (f"{rail}: {totals[rail]:.2f} mV at the virus, {scaled:.2f} mV at {arguments.margin:g} times its power, "
                f"against {limit_mv:.1f} mV ({verdict})")
        print(f"ir report: block {text}")
        lines.append(f"* {text}")
    lines += ["", f"The bump map holds {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps ({arguments.bumps}).", ""]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"ir report: written to {arguments.output}")
    if problems:
        print(f"ir report: {problems} rails over their limit")
        print("ir report: FAIL")
        sys.exit(1)
    print("ir report: PASS")


if __name__ == "__main__":
    main()

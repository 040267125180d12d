#!/usr/bin/env python3
"""Power sources for the IR analysis from the bump map"""

import argparse
import csv
import re
import sys

BEGIN = "# begin bump sources"
END = "# end bump sources"


def fail(message):
    print(f"bump sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_bumps(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read the bump map: {error}")
    if not rows or rows[0] != ["net", "x_um", "y_um"]:
        fail(f"{path}: the first line must be net,x_um,y_um")
    bumps = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3 or row[0] not in ("VDD", "VSS"):
            fail(f"{path}:{number}: unparsed line {row}")
        try:
            bumps.append((row[0], float(row[1]), float(row[2])))
        except ValueError:
            fail(f"{path}:{number}: unparsed line {row}")
    if not bumps:
        fail(f"{path}: no bumps")
    return bumps


def read_straps(path, layer):
    """Return each rail's straps on the layer as (x_low, x_high, y_low, y_high) in um"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the layout: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no units or special nets")
    scale = float(units.group(1))
    straps = {"VDD": [], "VSS": []}
    net = None
    stripe = re.compile(
        rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    for line in section.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        found = stripe.search(line)
        if not found or net not in straps:
            continue
        width, x1, y1, x2, y2 = found.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2, half = (int(value) / scale for value in (x1, y1, x2, y2, int(width) / 2))
        if x1 != x2:
            continue
        straps[net].append((x1 - half, x1 + half, min(y1, y2), max(y1, y2)))
    for net, found in straps.items():
        if not found:
            fail(f"{path}: no {layer} straps on {net}")
    return straps


def sources(bumps, straps, layer, pad, points):
    """Spread each bump over the centre lines of its rail's straps under its pad"""
    result = {"VDD": [], "VSS": []}
    for net, x, y in bumps:
        under = [strap for strap in straps[net] if strap[0] < x + pad / 2 and strap[1] > x - pad / 2]
        if not under:
            fail(f"no {net} strap under the bump at ({x}, {y})")
        for x_low, x_high, y_low, y_high in under:
            low = max(y - pad / 2, y_low, 0.0)
            high = min(y + pad / 2, y_high)
            if low >= high:
                fail(f"the {net} strap at x = {x_low} um misses the bump at ({x}, {y})")
            for index in range(points):
                point_y = low + (high - low) * (index + 0.5) / points
                point_x = (max(x_low, x - pad / 2) + min(x_high, x + pad / 2)) / 2
                result[net].append((layer, round(point_x, 3), round(point_y, 3)))
    return result


def block(result, pad, points, layer):
    lines = [BEGIN,
             f"# Written by scripts/bump_sources.py from the bump map and the {layer} straps: each",
             f"# bump is a {pad:g} um pad that feeds its rail's straps under it at {points} points each."]
    lines.append("[power.sources]")
    for net in ("VDD", "VSS"):
        entries = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in result[net]]
        lines.append(f"{net} = [")
        for start in range(0, len(entries), 4):
            lines.append("  " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--points", type=int, default=4)
    parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
    arguments = parser.parse_args()

    print(f"bump sources: reading {arguments.bumps} and {arguments.layout}")
    bumps = read_bumps(arguments.bumps)
    straps = read_straps(arguments.layout, arguments.layer)
    result = sources(bumps, straps, arguments.layer, arguments.pad, arguments.points)
    new = block(result, arguments.pad, arguments.points, arguments.layer)

    config = open(arguments.config).read()
    if config.count(BEGIN) != 1 or config.count(END) != 1:
        fail(f"{arguments.config}: needs one '{BEGIN}' and one '{END}' line")
    head, rest = config.split(BEGIN, 1)
    tail = rest.split(END, 1)[1].lstrip("\n")
    updated = head + new + tail
    counts = ", ".join(f"{len(result[net])} {net} points" for net in ("VDD", "VSS"))
    if arguments.check:
        if updated != config:
            fail(f"{arguments.config} differs from the bump map; run make bump-sources")
        print(f"bump sources: {arguments.config} matches the bump map ({counts})")
        return
    with open(arguments.config, "w") as handle:
        handle.write(updated)
    print(f"bump sources: {counts} written to {arguments.config}")


if __name__ == "__main__":
    main()

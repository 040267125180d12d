#!/usr/bin/env python3
"""Cell models of a netlist"""

import argparse
import re
import sys

CELL = re.compile(r"\b(\w+?)_ASAP7_75t_(R|L|SL)\b")
START = re.compile(r"^\s*(module|primitive)\s+(\w+)")


def functional(text):
    """Give a cell model without its timing section, with each delayed input tied to its pin"""
    found = re.search(r"^\s*// Timing\b.*?(?=^\s*endmodule\b)", text, re.M | re.S)
    if not found:
        found = re.search(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", text, re.M | re.S)
    if not found:
        return text
    header = re.match(r"\s*module\s+\w+\s*\(([^)]*)\)", text)
    pins = set(re.findall(r"\w+", header.group(1))) if header else set()
    delayed = [name for name in dict.fromkeys(re.findall(r"\bdelayed_(\w+)\b", text[:found.start()])) if name in pins]
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    return text[:found.start()] + ties + text[found.end():]


def fail(message):
    print(f"cell models: {message}")
    print("cell models: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models at every Vt level that a netlist uses")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's models, which hold the R level only")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Find the cells in use and their levels
    used = {}
    for path in arguments.netlist:
        try:
            text = open(path, encoding="ascii", errors="replace").read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for name, level in CELL.findall(text):
            used.setdefault(name, set()).add(level)
    if not used:
        fail(f"no kit cell in {', '.join(arguments.netlist)}")

    # Copy each model once for every level in use
    blocks = []
    written = set()
    primitives = set()
    for path in arguments.models:
        try:
            lines = open(path, encoding="ascii", errors="replace").read().split("\n")
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        block = None
        for line in lines:
            if block is None:
                found = START.match(line)
                if found:
                    kind, name = found.groups()
                    block = [line]
                continue
            block.append(line)
            if not re.match(rf"^\s*end{kind}\b", line):
                continue
            text = "\n".join(block)
            block = None
            if kind == "primitive":
                if name not in primitives:
                    blocks.append(text)
                    primitives.add(name)
                continue
            base = name[:-len("_ASAP7_75t_R")] if name.endswith("_ASAP7_75t_R") else None
            if base is None or base not in used or base in written:
                continue
            # Drop the timing section, since the simulator writes no activity inside a module
            # that has timing paths, and a power tool reads a cell's activity at its pins. The
            # timing checks also drive the delayed copies of the inputs, so these are tied to
            # the pins instead.
            text = functional(text)
            for level in sorted(used[base]):
                blocks.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{level}", text))
            written.add(base)
        if block is not None:
            fail(f"unfinished {kind} {name} in {path}")

    missing = sorted(set(used) - written)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    with open(arguments.output, "w") as output:
        output.write("`timescale 1ns/10ps\n")
        output.write("\n".join(blocks) + "\n")
    models = sum(len(levels) for levels in used.values())
    print(f"cell models: {models} models of {len(used)} cells in {arguments.output}")


if __name__ == "__main__":
    main()

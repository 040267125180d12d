#!/usr/bin/env python3
"""SAIF reduction for test cases"""

# Usage: reduce_saif.py SOURCE TARGET [cut]
# Keeps the block's clock and bits 0 to 3 of each partition's ig_in_data and eg_out_data.
# With 'cut', the file ends inside the fifth partition.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
cut = len(sys.argv) > 3 and sys.argv[3] == "cut"
kept_bits = re.compile(r"\((ig_in_data|eg_out_data)\\\[[0-3]\\\] ")


def kept(stack):
    return len(stack) <= 2 or (len(stack) == 3 and stack[2].startswith("u_port"))


lines = []
stack = []
in_net = False
for line in open(source):
    text = line.rstrip("\n")
    item = text.strip()

    # Drop the writer's name, and every instance below the partitions
    if item.startswith("(PROGRAM_NAME"):
        continue
    if item.startswith("(INSTANCE"):
        stack.append(item.split()[1])
        if kept(stack):
            lines.append(text)
        continue
    if item == "(NET":
        in_net = True
        if 2 <= len(stack) and kept(stack):
            lines.append(text)
        continue
    if item == ")":
        if in_net:
            in_net = False
            if 2 <= len(stack) and kept(stack):
                lines.append(text)
        else:
            if not stack or kept(stack):
                lines.append(text)
            if stack:
                stack.pop()
        continue

    # Keep the clock and the chosen data bits
    if in_net:
        if len(stack) == 2 and item.startswith("(clk "):
            lines.append(text)
        elif len(stack) == 3 and stack[2].startswith("u_port") and kept_bits.match(item):
            lines.append(text)
        continue
    if not stack:
        lines.append(text)

if cut:
    start = [index for index, text in enumerate(lines) if text.startswith("(INSTANCE u_port4")][0]
    lines = lines[:start + 5]
with open(target, "w") as output:
    output.write("\n".join(lines) + "\n")

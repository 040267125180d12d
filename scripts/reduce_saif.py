#!/usr/bin/env python3
"""SAIF reduction for test cases"""

# Usage: reduce_saif.py SOURCE TARGET [cut]
#        reduce_saif.py SOURCE TARGET strip-nets|strip-cells PARTITION
# Keeps the block's clock and bits 0 to 3 of each partition's ig_in_data and eg_out_data.
# With 'cut', the file ends inside the fifth partition. The strip modes keep the file whole but
# for one partition's nets whose names the tools made (_123_, net45), or for every instance
# below that partition.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
cut = len(sys.argv) > 3 and sys.argv[3] == "cut"
kept_bits = re.compile(r"\((ig_in_data|eg_out_data)\\\[[0-3]\\\] ")

# Drop part of one partition
if len(sys.argv) > 4 and sys.argv[3] in ("strip-nets", "strip-cells"):
    mode, partition = sys.argv[3], sys.argv[4]
    made_up = re.compile(r"\s*\((_\d+_|net\d+) \(")
    stack = []
    dropped = 0
    with open(target, "w") as output:
        for line in open(source):
            item = line.strip()
            if item.startswith("(INSTANCE"):
                stack.append(item.split()[1])
            elif item == "(NET":
                stack.append("NET")
            below = len(stack) > 3 and stack[2] == partition and stack[3] != "NET"
            if item == ")" and stack:
                stack.pop()
            if mode == "strip-cells" and below:
                dropped += item.startswith("(INSTANCE") and len(stack) == 4
                continue
            if mode == "strip-nets" and stack[2:] == [partition, "NET"] and made_up.match(line):
                dropped += 1
                continue
            output.write(line)
    if dropped == 0:
        sys.exit(f"reduce saif: nothing of partition {partition} to drop in {source}")
    print(f"reduce saif: {dropped} {mode[6:]} of {partition} dropped")
    sys.exit(0)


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

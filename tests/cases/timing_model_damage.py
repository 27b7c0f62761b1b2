#!/usr/bin/env python3
# ==============================================================================
# timing_model_damage.py  Copy of a timing model with two arcs shifted
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("damaged")
parser.add_argument("--shift-ps", type=float, default=20.0)
args = parser.parse_args()

# The setup check of grant_ready and the clock-to-output arc of grant_valid
# each grow by the shift, so the check must fail on exactly these two items
targets = {("grant_ready", "setup_rising"), ("grant_valid", "rising_edge")}
tables = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")

with open(args.model) as file:
    lines = file.read().split("\n")

pin = ""
timing_type = ""
table = ""
shifted = set()
for number, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r"\s*timing_type : (\S+);", line)
    if match:
        timing_type = match.group(1)
        continue
    match = re.match(r"\s*(\w+)\(", line)
    if match and match.group(1) in tables + ("rise_transition", "fall_transition"):
        table = match.group(1)
        continue
    match = re.match(r'(\s*values\(")([^"]+)("\);.*)$', line)
    if match and (pin, timing_type) in targets and table in tables:
        values = [float(value) + args.shift_ps for value in match.group(2).split(",")]
        lines[number] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
        shifted.add((pin, timing_type, table))

if len(shifted) != 4:
    sys.exit(f"timing_model_damage: shifted {sorted(shifted)}, expected two tables of each target")
with open(args.damaged, "w") as file:
    file.write("\n".join(lines))
print(f"timing_model_damage: {args.damaged} with grant_ready setup and grant_valid clock to output {args.shift_ps:+.1f} ps")

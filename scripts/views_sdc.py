#!/usr/bin/env python3
"""Port constraints of pcc for the chip"""

import argparse
import re
import sys

# Groups of the block's SDC that stay inside the block
INTERNAL = {
    "# On-chip variation",
    "# Budgets count from the mean clock arrival at the registers",
    "# Clock crossings",
}
CLOCKS = {"$core": "-clock clk", "$config": "-clock cfg_clk"}
LEFTOVERS = ["$core", "$config", "at_mean_arrival", "reference_pin", "source ", "get_pins", "get_cells"]

HEADER = """\
# pcc {mode} mode at its ports
# Written by scripts/views_sdc.py (make views) from {source}; do not edit.
# The input and output delays are the block's port budgets. Inside the block they count from the mean clock
# arrival at its registers. Here the clocks are ideal, so they count from the clock edge that a chip tree
# balanced to the block's registers delivers there. The Liberty models carry the block's insertion delay as
# the clock tree path of clk and cfg_clk.
# The derates and the bounds between clk and cfg_clk are left out, because the chip sets its own derates and
# the crossings lie wholly inside the block. The reset ports keep their bound, as they are asynchronous."""


def fail(message):
    print(f"views_sdc: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("mode", help="mode name for the title")
parser.add_argument("source", help="the block's SDC of that mode")
parser.add_argument("output")
args = parser.parse_args()

groups = open(args.source).read().strip("\n").split("\n\n")
print(f"views_sdc: reading {args.source}, {len(groups)} groups")

# Drop the title and the internal groups
kept = [HEADER.format(mode=args.mode, source=args.source)]
dropped = set()
for group in groups[1:]:
    label = group.split("\n", 1)[0]
    if label in INTERNAL:
        dropped.add(label)
        continue
    for word, clock in CLOCKS.items():
        group = group.replace("{*}" + word, clock)
    kept.append(group)
if dropped != INTERNAL:
    fail(f"groups not found: {sorted(INTERNAL - dropped)}")

# Check that no internal reference is left
output = "\n\n".join(kept) + "\n"
for word in LEFTOVERS:
    if word in output:
        fail(f"'{word}' is left in the port constraints")
if not re.search(r"^create_clock .*\[get_ports clk\]", output, re.M):
    fail("no clock on the port clk")
with open(args.output, "w") as handle:
    handle.write(output)
print(f"views_sdc: dropped {len(dropped)} internal groups, wrote {args.output}")

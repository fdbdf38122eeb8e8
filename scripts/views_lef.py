#!/usr/bin/env python3
"""Abstract LEF of pcc"""

import argparse
import re
import sys

HEADER = "# Abstract of pcc, written by flow/views.tcl and scripts/views_lef.py (make views); do not edit"
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
RECT = re.compile(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;")


def fail(message):
    print(f"views_lef: FAIL {message}")
    sys.exit(1)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


parser = argparse.ArgumentParser()
parser.add_argument("abstract", help="LEF from write_abstract_lef")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.abstract).read()
print(f"views_lef: reading {args.abstract}")

# Split the macro
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S)
if not macro or macro.group(1) != "pcc":
    fail("no MACRO pcc in the abstract")
size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2), re.M)
if not size:
    fail("no SIZE in the abstract")
width, height = float(size.group(1)), float(size.group(2))
pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(2), re.M | re.S)
head = macro.group(2)[: macro.group(2).index("  PIN ")]
if "  OBS\n" not in macro.group(2):
    fail("no OBS in the abstract")

# Check the signal pins
layers = {}
lines = [HEADER, text[: macro.start()].rstrip("\n"), "", "MACRO pcc", head.rstrip("\n")]
for name, body in pins:
    if name in SUPPLIES:
        continue
    port_layers = re.findall(r"LAYER (\S+) ;", body)
    if len(port_layers) != 1 or port_layers[0] not in SIGNAL_LAYERS:
        fail(f"pin {name} is on {port_layers}, not on one of {sorted(SIGNAL_LAYERS)}")
    for rect in RECT.findall(body):
        x0, y0, x1, y1 = map(float, rect)
        if not (x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height):
            fail(f"pin {name} does not reach the outline")
    layers[port_layers[0]] = layers.get(port_layers[0], 0) + 1
    lines.append(f"  PIN {name}\n{body.rstrip()}\n  END {name}")

# Check the supply pins
# They are kept, and the obstruction that write_abstract_lef lays over the whole of TopMetal1 is left out, so
# that the chip can join the stripes from TopMetal2.
stripes = {}
for name, body in pins:
    if name not in SUPPLIES:
        continue
    if f"USE {SUPPLIES[name]} ;" not in body:
        fail(f"pin {name} is not USE {SUPPLIES[name]}")
    if set(re.findall(r"LAYER (\S+) ;", body)) != {SUPPLY_LAYER}:
        fail(f"pin {name} is not on {SUPPLY_LAYER} alone")
    stripes[name] = len(RECT.findall(body))
    lines.append(f"  PIN {name}\n{body.rstrip()}\n  END {name}")
if set(stripes) != set(SUPPLIES):
    fail(f"supply pins missing: {sorted(set(SUPPLIES) - set(stripes))}")

# Block every routing layer up to Metal5 over the whole outline
outline = f"0 0 {number(width)} {number(height)}"
obstructions = "\n".join(f"    LAYER {layer} ;\n     RECT  {outline} ;" for layer in BLOCKED_LAYERS)
lines.append(f"  OBS\n{obstructions}\n  END")
lines.append("END pcc\nEND LIBRARY\n")
output = "\n".join(lines)

# Check the result
if "TopMetal2" in output:
    fail("TopMetal2 appears in the abstract")
if len(re.findall(r"^  PIN ", output, re.M)) != len(pins):
    fail("pins were lost")
with open(args.output, "w") as handle:
    handle.write(output)
summary = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
print(f"views_lef: {sum(layers.values())} signal pins ({summary}), "
      f"{stripes['VDD']} VDD and {stripes['VSS']} VSS stripes on {SUPPLY_LAYER}, "
      f"obstructions on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}")
print(f"views_lef: wrote {args.output}")

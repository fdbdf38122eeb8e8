#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import json
import re
import sys


class ReportError(Exception):
    pass


def read_annotation(path):
    counts = {}
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
            if not match:
                raise ReportError(f"{path}: unparsed line: {line.strip()[:120]}")
            counts[match.group(1)] = int(match.group(2))
    if counts.get("saif", 0) == 0:
        raise ReportError(f"{path}: no pin activity came from the SAIF file")
    if "unannotated" not in counts:
        raise ReportError(f"{path}: no count of unannotated pins")
    if counts["unannotated"] != 0:
        raise ReportError(f"{path}: {counts['unannotated']} pins have no activity from the SAIF file")
    return counts


def read_parasitics(path):
    counts = {}
    patterns = {"nets": r"^nets (\d+)$", "unannotated": r"^Found (\d+) unannotated drivers\.$",
                "partial": r"^Found (\d+) partially unannotated drivers\.$"}
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            for key, pattern in patterns.items():
                match = re.match(pattern, line.strip())
                if match:
                    counts[key] = int(match.group(1))
                    break
            else:
                raise ReportError(f"{path}: unparsed line: {line.strip()[:120]}")
    if "nets" not in counts:
        raise ReportError(f"{path}: no net count")

    # Allow a few nets without parasitics, such as dangling outputs, but not a missing clock tree or netlist
    if counts.get("unannotated", 0) > 0.001 * counts["nets"]:
        raise ReportError(f"{path}: {counts['unannotated']} of {counts['nets']} nets have no parasitics")
    return counts


def read_json(path):
    # OpenSTA writes escaped brackets of instance names as they are, which JSON does not allow.
    with open(path) as report:
        return json.loads(re.sub(r'\\([^"\\/bfnrtu])', r"\1", report.read()))


def read_power(prefix):
    """Return standard-cell, SRAM and total power in W, and the annotated pin count."""
    counts = read_annotation(prefix + ".annotation.rpt")
    read_parasitics(prefix + ".parasitics.rpt")
    try:
        design = read_json(prefix + ".design.json")
        macros = read_json(prefix + ".macros.json")
        total = float(design["Total"]["total"])
        group = float(design["Macro"]["total"])
        sram = sum(float(macro["total"]) for macro in macros)
        names = [macro["name"] for macro in macros]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{prefix}: unreadable power report: {error}")
    if not names:
        raise ReportError(f"{prefix}: no SRAM macro in the design")

    # Check that the SRAMs are what the report counts as macros
    if abs(group - sram) > 0.001 * max(group, sram) + 1e-12:
        raise ReportError(f"{prefix}: macro power {group:.6e} W differs from the SRAMs' {sram:.6e} W")
    if total <= 0 or sram > total:
        raise ReportError(f"{prefix}: total {total:.6e} W and SRAMs {sram:.6e} W")
    return total - sram, sram, total, counts["saif"], len(names)


def main():
    parser = argparse.ArgumentParser(description="Compare idle with full-load standard-cell power.")
    parser.add_argument("--limit", type=float, required=True, help="highest allowed idle/full ratio")
    parser.add_argument("--idle", required=True, help="report prefix of the idle window")
    parser.add_argument("--full", required=True, help="report prefix of the full-load window")
    parser.add_argument("--idle-window", required=True, help="description of the idle window")
    parser.add_argument("--full-window", required=True, help="description of the full-load window")
    args = parser.parse_args()

    try:
        idle = read_power(args.idle)
        full = read_power(args.full)
        if full[0] <= 0:
            raise ReportError("no standard-cell power at full load")
    except ReportError as error:
        print(f"ERROR: {error}")
        print("POWER FAIL")
        return 1

    # Print the figures
    print(f"{'run':<6} {'cells mW':>9} {'SRAM mW':>9} {'total mW':>9} {'pins':>7} {'SRAMs':>5}  window")
    for name, figures, window in (("idle", idle, args.idle_window), ("full", full, args.full_window)):
        cells, sram, total, pins, count = figures
        print(f"{name:<6} {cells * 1e3:9.3f} {sram * 1e3:9.3f} {total * 1e3:9.3f} {pins:7d} {count:5d}  {window}")
    ratio = idle[0] / full[0]
    print(f"idle/full standard-cell power {ratio:.4f} ({ratio * 100:.1f}%), limit {args.limit:.2f}")

    # Compare with the limit
    if ratio <= args.limit:
        print("POWER PASS")
        return 0
    print("POWER FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())

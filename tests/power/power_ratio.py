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
    for key in patterns:
        if key not in counts:
            raise ReportError(f"{path}: no {key} count")

    # Allow a few nets without parasitics, such as dangling outputs, but not a missing clock tree or netlist
    if counts["unannotated"] + counts["partial"] > 0.001 * counts["nets"]:
        raise ReportError(f"{path}: {counts['unannotated']} of {counts['nets']} nets have no parasitics "
                          f"and {counts['partial']} have only some")
    return counts


def read_libraries(path, corner):
    """Return the number of cells checked, each of which must come from the corner's library."""
    cells = 0
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            match = re.match(r"^(\S+) (\S+)$", line.strip())
            if not match:
                raise ReportError(f"{path}: unparsed line: {line.strip()[:120]}")
            if not match.group(2).endswith("_" + corner):
                raise ReportError(f"{path}: {match.group(1)} comes from {match.group(2)}, not from the {corner} corner")
            cells += 1
    if cells == 0:
        raise ReportError(f"{path}: no cells")
    return cells


def read_json(path):
    # OpenSTA writes escaped brackets of instance names as they are, which JSON does not allow.
    with open(path) as report:
        return json.loads(re.sub(r'\\([^"\\/bfnrtu])', r"\1", report.read()))


def read_power(prefix, corner):
    """Return dynamic and leakage power in W of the standard cells and of the SRAMs, and the report's counts."""
    counts = read_annotation(prefix + ".annotation.rpt")
    read_parasitics(prefix + ".parasitics.rpt")
    checked = read_libraries(prefix + ".libraries.rpt", corner)
    try:
        design = read_json(prefix + ".design.json")
        macros = read_json(prefix + ".macros.json")
        total = {key: float(design["Total"][key]) for key in ("internal", "switching", "leakage", "total")}
        group = float(design["Macro"]["total"])
        sram = {key: sum(float(macro[key]) for macro in macros) for key in ("internal", "switching", "leakage", "total")}
        names = [macro["name"] for macro in macros]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{prefix}: unreadable power report: {error}")
    if not names:
        raise ReportError(f"{prefix}: no SRAM macro in the design")
    if checked != len(names) + 1:
        raise ReportError(f"{prefix}: libraries of {checked} cells checked, expected the {len(names)} SRAMs and a flip-flop")

    # Check that the SRAMs are what the report counts as macros
    if abs(group - sram["total"]) > 0.001 * max(group, sram["total"]) + 1e-12:
        raise ReportError(f"{prefix}: macro power {group:.6e} W differs from the SRAMs' {sram['total']:.6e} W")
    if total["total"] <= 0 or sram["total"] > total["total"]:
        raise ReportError(f"{prefix}: total {total['total']:.6e} W and SRAMs {sram['total']:.6e} W")
    if abs(total["internal"] + total["switching"] + total["leakage"] - total["total"]) > 0.001 * total["total"]:
        raise ReportError(f"{prefix}: the parts of the total do not add up")

    return {
        "cells": (total["internal"] + total["switching"] - sram["internal"] - sram["switching"],
                  total["leakage"] - sram["leakage"]),
        "SRAMs": (sram["internal"] + sram["switching"], sram["leakage"]),
        "pins": counts["saif"],
        "macros": len(names),
    }


def cell_power(figures):
    return sum(figures["cells"])


def main():
    parser = argparse.ArgumentParser(description="Compare idle with full-load standard-cell power at each corner.")
    parser.add_argument("--limit", type=float, required=True, help="highest allowed idle/full ratio")
    parser.add_argument("--reports", required=True, help="folder of the reports, named RUN.CORNER.*")
    parser.add_argument("--corners", nargs="+", required=True, help="corners to print; the first one decides")
    parser.add_argument("--idle-window", required=True, help="description of the idle window")
    parser.add_argument("--full-window", required=True, help="description of the full-load window")
    args = parser.parse_args()

    try:
        power = {}
        for corner in args.corners:
            for run in ("idle", "full"):
                power[corner, run] = read_power(f"{args.reports}/{run}.{corner}", corner)
            if cell_power(power[corner, "full"]) <= 0:
                raise ReportError(f"no standard-cell power at full load at {corner}")
    except (OSError, ReportError) as error:
        print(f"ERROR: {error}")
        print("POWER FAIL")
        return 1

    # Print the windows and the figures of each corner
    print(f"idle window {args.idle_window}")
    print(f"full-load window {args.full_window}")
    ratios = {}
    for corner in args.corners:
        print()
        print(f"corner {corner}")
        print(f"{'run':<6} {'part':<6} {'dynamic mW':>11} {'leakage mW':>11} {'total mW':>10}")
        for run in ("idle", "full"):
            figures = power[corner, run]
            for part in ("cells", "SRAMs"):
                dynamic, leakage = figures[part]
                print(f"{run:<6} {part:<6} {dynamic * 1e3:11.3f} {leakage * 1e3:11.4f} {(dynamic + leakage) * 1e3:10.3f}")
            total = sum(sum(figures[part]) for part in ("cells", "SRAMs"))
            print(f"{run:<6} {'total':<6} {'':>11} {'':>11} {total * 1e3:10.3f}"
                  f"   ({figures['pins']} pins annotated, {figures['macros']} SRAMs)")
        ratios[corner] = cell_power(power[corner, "idle"]) / cell_power(power[corner, "full"])
        print(f"idle/full standard-cell power at {corner}: {cell_power(power[corner, 'idle']) * 1e3:.3f} / "
              f"{cell_power(power[corner, 'full']) * 1e3:.3f} mW = {ratios[corner]:.4f} ({ratios[corner] * 100:.1f}%)")

    # Compare the first corner with the limit
    decisive = args.corners[0]
    print()
    print(f"result at {decisive}: {ratios[decisive] * 100:.1f}% against a limit of {args.limit * 100:.0f}%"
          f" (standard-cell power with leakage, SRAMs left out); other corners are for information")
    if ratios[decisive] <= args.limit:
        print("POWER PASS")
        return 0
    print("POWER FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())

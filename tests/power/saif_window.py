#!/usr/bin/env python3
# Window activity from Verilator SAIF

import argparse
import re
import sys

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
HEADER = re.compile(r'^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION) ?(.*)\)$')


class SaifError(Exception):
    pass


def read_saif(path, scope):
    """Return the duration, the timescale and {(instance path, net): (T1, TC)} below scope, in file order."""
    header = {}
    stack = []
    nets = {}
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if not text or text.startswith("//"):
                continue
            if text == "(SAIFILE":
                stack.append(("file", None))
            elif text.startswith("(INSTANCE "):
                stack.append(("instance", text[len("(INSTANCE "):]))
            elif text == "(NET":
                stack.append(("net", None))
            elif text == ")":
                if not stack:
                    raise SaifError(f"{where}: unbalanced parenthesis")
                stack.pop()
            elif HEADER.match(text) and stack == [("file", None)]:
                key, value = HEADER.match(text).groups()
                header[key] = value.strip()
            else:
                match = NET.match(text)
                if not match or not stack or stack[-1][0] != "net":
                    raise SaifError(f"{where}: unparsed line: {text[:120]}")
                name, t0, t1, tz, tx, tb, tc = match.groups()
                if int(tz) or int(tx) or int(tb):
                    raise SaifError(f"{where}: {name} has Z or X time, which a two-state dump can't have")
                path_names = tuple(label for kind, label in stack if kind == "instance")
                if path_names[:len(scope)] == scope:
                    nets[(path_names[len(scope):], name)] = (int(t1), int(tc))
    if stack:
        raise SaifError(f"{path}: file ends inside {stack[-1][0]}")
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            raise SaifError(f"{path}: no {key}")
    if not nets:
        raise SaifError(f"{path}: nothing below scope {'/'.join(scope)}")
    return int(header["DURATION"]), header["TIMESCALE"], nets


def write_saif(path, scope, timescale, duration, nets):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "saif_window")',
             "(DIVIDER / )", f"(TIMESCALE {timescale})", f"(DURATION {duration})"]
    for level, name in enumerate(scope):
        lines.append(" " * level + f"(INSTANCE {name}")
    base = len(scope)

    # Group nets by instance, keeping the file order
    groups = {}
    for (instance, net), value in nets.items():
        groups.setdefault(instance, []).append((net, value))

    # Write each instance inside its parents
    open_path = ()
    for instance in groups:
        common = 0
        while common < min(len(open_path), len(instance)) and open_path[common] == instance[common]:
            common += 1
        for level in range(len(open_path), common, -1):
            lines.append(" " * (base + level - 1) + ")")
        for level in range(common, len(instance)):
            lines.append(" " * (base + level) + f"(INSTANCE {instance[level]}")
        open_path = instance
        indent = " " * (base + len(instance))
        lines.append(indent + "(NET")
        for net, (t1, tc) in groups[instance]:
            lines.append(indent + f" ({net} (T0 {duration - t1}) (T1 {t1}) (TZ 0) (TX 0) (TB 0) (TC {tc}))")
        lines.append(indent + ")")
    for level in range(len(open_path), 0, -1):
        lines.append(" " * (base + level - 1) + ")")
    for level in range(base, 0, -1):
        lines.append(" " * (level - 1) + ")")
    lines.append(")")
    with open(path, "w") as saif:
        saif.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the activity between the openings of two SAIF dumps of one run.")
    parser.add_argument("--scope", required=True, help="instance path of the design, e.g. pcc_tb/dut")
    parser.add_argument("--window-ps", type=int, required=True, help="time from the first opening to the second")
    parser.add_argument("--clock", default="clk", help="clock port checked against the window")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("first", help="dump opened at the start of the window")
    parser.add_argument("second", help="dump opened at the end of the window, in an otherwise identical run")
    args = parser.parse_args()
    scope = tuple(args.scope.split("/"))

    try:
        # Read both dumps
        print(f"reading {args.first}", flush=True)
        end_first, timescale, first = read_saif(args.first, scope)
        print(f"reading {args.second}", flush=True)
        end_second, timescale_second, second = read_saif(args.second, scope)
        if timescale != "1ps" or timescale_second != "1ps":
            raise SaifError(f"timescale {timescale} and {timescale_second}, expected 1ps")
        if end_first != end_second:
            raise SaifError(f"the runs end at {end_first} and {end_second} ps, so they are not the same run")
        if first.keys() != second.keys():
            raise SaifError("the dumps hold different nets")
        if args.window_ps <= 0 or args.window_ps > end_first:
            raise SaifError(f"window of {args.window_ps} ps does not fit a run of {end_first} ps")

        # Subtract the second dump from the first
        # Each dump counts a toggle for a bit that is high when it opens, so a count may be off by one.
        window = {}
        for key, (high_first, toggles_first) in first.items():
            high_second, toggles_second = second[key]
            high = high_first - high_second
            toggles = toggles_first - toggles_second
            if high < 0 or high > args.window_ps or toggles < 0:
                raise SaifError(f"{'/'.join(key[0] + (key[1],))}: high {high} ps, {toggles} toggles in the window")
            window[key] = (high, toggles)

        # Check the clock against the window
        if ((), args.clock) not in window:
            raise SaifError(f"no clock port {args.clock} in the scope")
        cycles = args.window_ps / args.period_ps
        clock_cycles = window[((), args.clock)][1] / 2
        print(f"window {args.window_ps / 1000:.3f} ns, {cycles:.1f} cycles; {args.clock} toggled {clock_cycles:.1f} cycles")
        if abs(clock_cycles - cycles) > 1:
            raise SaifError(f"{args.clock} ran {clock_cycles:.1f} cycles in a window of {cycles:.1f}")

        write_saif(args.out, scope, timescale, args.window_ps, window)
        total = sum(toggles for _, toggles in window.values())
        print(f"wrote {args.out}: {len(window)} nets, {total} toggles")
    except (OSError, SaifError) as error:
        print(f"ERROR: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

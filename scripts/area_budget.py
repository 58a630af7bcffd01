#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNIT_ROW = re.compile(r"(\S.*?)\s{2,}(\S+)\s+(\d+)\s+(\d+\.\d+)\s+(\d+)")
UNIT_TOTAL = re.compile(r"total\s+(\d+)\s+(\d+\.\d+)\s+(\d+)")


class Failure(Exception):
    pass


def text_of(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {path}")
    return path.read_text()


def only_match(path, pattern, what):
    found = re.findall(pattern, text_of(path), re.M)
    if len(found) != 1:
        raise Failure(f"{path}: {len(found)} lines of {what}, not one")
    return found[0]


def number(path, text, what):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}: {what} is '{text}', not a number") from None


def tcl_setting(path, name):
    return number(path, only_match(path, rf"^set\s+{name}\s+(\S+)", name), name)


def figure(path, name):
    return number(path, only_match(path, rf"^{name}\s+(\S+)\s*$", name), name)


# SYNTHESIS BY UNIT
# The total must equal the sum of the rows, so that a cut table fails.
def units(path):
    lines = text_of(path).splitlines()
    if not lines or lines[0].split()[:3] != ["instance", "module", "cells"]:
        raise Failure(f"{path}:1: not the header of the unit table")
    rows, total = {}, None
    for line_number, line in enumerate(lines[1:], 2):
        if total is None and UNIT_TOTAL.fullmatch(line.strip()):
            total = float(UNIT_TOTAL.fullmatch(line.strip()).group(2))
        elif UNIT_ROW.fullmatch(line.strip()) and total is None:
            match = UNIT_ROW.fullmatch(line.strip())
            rows[match.group(1)] = float(match.group(4))
        elif line.strip():
            raise Failure(f"{path}:{line_number}: unparsed line '{line}'")
    if total is None or not rows:
        raise Failure(f"{path} has no total or no unit")
    if abs(sum(rows.values()) - total) > 0.05 * len(rows):
        raise Failure(f"{path}: the units add up to {sum(rows.values()):.1f} um2, the total says {total:.1f}")
    return rows, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--base-units", required=True)
    parser.add_argument("--finish", required=True)
    parser.add_argument("--base-finish", required=True)
    parser.add_argument("--route", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    failures = []
    rows = []
    unit_lines = []

    def compare(what, base, value, limit, unit):
        if limit is None:
            raise Failure("no limit, since the settings give no growth")
        change = value / base - 1
        result = "PASS" if change <= limit else "FAIL"
        if result == "FAIL":
            failures.append(f"{what}: {value:.1f} {unit} is {100 * change:+.1f}% on release 1.3's {base:.1f}")
        rows.append(f"{what:<46} {base:>12.1f} {value:>12.1f} {100 * change:>+8.1f}% {100 * limit:>+7.1f}%  {result}")

    def attempt(what, step):
        try:
            step()
        except Failure as failure:
            failures.append(f"{what}: {failure}")
            rows.append(f"{what:<46} {'-':>12} {'-':>12} {'-':>9} {'-':>8}  FAIL")

    try:
        growth = tcl_setting(args.settings, "fast_cell_growth")
    except Failure as failure:
        failures.append(f"limit: {failure}")
        growth = None

    def budget():
        base = tcl_setting(args.settings, "fast_base_cell_area")
        pattern = r"^standard cells now, flip-flops as scan flops\s+(\S+) um2$"
        value = number(args.floorplan, only_match(args.floorplan, pattern, "the netlist's area"), "the netlist's area")
        compare("synthesis at the floorplan, scan flops (um2)", base, value, growth, "um2")

    def by_unit():
        base_rows, base_total = units(args.base_units)
        new_rows, new_total = units(args.units)
        compare("synthesis by unit, before scan (um2)", base_total, new_total, growth, "um2")
        unit_lines.append(f"{'unit':<36} {'1.3 (um2)':>12} {'2.0 (um2)':>12} {'change':>9}")
        for name in list(base_rows) + [name for name in new_rows if name not in base_rows]:
            base, value = base_rows.get(name), new_rows.get(name)
            change = f"{100 * (value / base - 1):+8.1f}%" if base and value is not None else f"{'-':>9}"
            unit_lines.append(f"{name:<36} {base if base is not None else '-':>12} "
                              f"{value if value is not None else '-':>12} {change}")

    def layout():
        base_area, area = figure(args.base_finish, "cell_area_um2"), figure(args.finish, "cell_area_um2")
        compare("finished layout, standard cells (um2)", base_area, area, growth, "um2")
        # The outline is that of 1.3, so the budget's cells add their share of the same core.
        width, height = (number(args.floorplan, side, "the core's size") for side in
                         only_match(args.floorplan, r"^core\s+(\S+) x (\S+) um$", "the core's size"))
        base_use, use = figure(args.base_finish, "utilization_pct"), figure(args.finish, "utilization_pct")
        if growth is None:
            raise Failure("no limit, since the settings give no growth")
        limit = base_use + 100 * growth * base_area / (width * height)
        result = "PASS" if use <= limit else "FAIL"
        if result == "FAIL":
            failures.append(f"finished layout, utilization: {use:.2f}% is above {limit:.2f}%")
        rows.append(f"{'finished layout, utilization (%)':<46} {base_use:>12.2f} {use:>12.2f} "
                    f"{use - base_use:>+7.2f}pt {limit - base_use:>+6.2f}pt  {result}")

    def route():
        overflow = figure(args.route, "global_route_overflow")
        total = only_match(args.congestion, r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", "the total")
        if float(total) != overflow:
            raise Failure(f"the figure says {overflow:.0f} tracks, {args.congestion} {total}")
        result = "PASS" if overflow == 0 else "FAIL"
        if result == "FAIL":
            failures.append(f"global route overflows by {overflow:.0f} tracks")
        rows.append(f"{'global route overflow (tracks)':<46} {'-':>12} {overflow:>12.0f} {'-':>9} {0:>8d}  {result}")

    attempt("synthesis at the floorplan", budget)
    attempt("synthesis by unit", by_unit)
    attempt("finished layout", layout)
    attempt("global route", route)

    within = "the settings' growth" if growth is None else f"+{100 * growth:.0f}%"
    lines = [f"Standard-cell area of release 2.0 against release 1.3, within {within}",
             f"synthesis  {args.floorplan}, {args.units} against {args.settings}, {args.base_units}",
             f"layout     {args.finish} against {args.base_finish}",
             f"route      {args.route}, {args.congestion}", "",
             f"{'measure':<46} {'1.3':>12} {'2.0':>12} {'change':>9} {'limit':>8}  result", *rows]
    if unit_lines:
        lines += ["", "Synthesis by unit, before scan insertion", *unit_lines]
    lines.append("")
    lines += [f"area: FAIL {failure}" for failure in failures]
    if not failures:
        lines.append(f"area: PASS within {within} of release 1.3, global route without overflow")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

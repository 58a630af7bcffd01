#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_reach import SPARE_CELL, ReachError, read_components, read_lef  # noqa: E402

LIBRARY_PREFIX = "sky130_fd_sc_hd__"
NET_COLUMNS = ["net", "driver", "cell", "pin", "x_um", "y_um", "load_ff", "input_slew_ns"]
GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')


# LIBERTY
def groups(text):
    position = 0
    while True:
        match = GROUP.search(text, position)
        if not match:
            return
        depth, index = 1, match.end()
        while depth:
            if index >= len(text):
                raise ReachError(f"liberty group {match.group(1)} ({match.group(2)}) does not close")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), match.group(2), text[match.end():index - 1]
        position = index


def numbers(body, key):
    match = re.search(key + r'\s*\(\s*"([^"]*)"\s*\)', body)
    if not match:
        raise ReachError(f"liberty table without {key}")
    return np.array([float(value) for value in match.group(1).replace("\\", "").split(",")])


def lookup_table(body):
    match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not match:
        raise ReachError("liberty table without values")
    values = np.array([[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))])
    slews, loads = numbers(body, "index_1"), numbers(body, "index_2")
    if values.shape != (len(slews), len(loads)):
        raise ReachError("liberty table whose values do not match its indices")
    return slews, loads, values


def read_liberty(path, wanted):
    text = Path(path).read_text()
    library = next(groups(text), None)
    if library is None or library[0] != "library":
        raise ReachError(f"{path} holds no library group")
    cells = {}
    for kind, name, body in groups(library[2]):
        if kind != "cell" or name not in wanted:
            continue
        pins = {}
        for pin_kind, pin_name, pin_body in groups(body):
            if pin_kind != "pin":
                continue
            capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin_body)
            tables = []
            for timing_kind, _, timing_body in groups(pin_body):
                if timing_kind != "timing":
                    continue
                tables += [lookup_table(table_body) for table_kind, _, table_body in groups(timing_body)
                           if table_kind in ("rise_transition", "fall_transition")]
            pins[pin_name] = {"capacitance": float(capacitance.group(1)) if capacitance else None, "tables": tables}
        cells[name] = pins
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise ReachError(f"{path} has no cell {missing[0]}")
    return cells


def interpolate(x, points, values):
    index = min(max(int(np.searchsorted(points, x)) - 1, 0), len(points) - 2)
    part = (x - points[index]) / (points[index + 1] - points[index])
    return values[index] + part * (values[index + 1] - values[index])


# Load in pF at which the slowest output transition of any arc reaches the limit, at the given
# input slew. Beyond the table's largest load the transition is extended linearly.
def limit_load(tables, input_slew, limit):
    def worst(load):
        return max(interpolate(min(max(input_slew, slews[0]), slews[-1]), slews,
                               np.array([interpolate(load, loads, row) for row in values]))
                   for slews, loads, values in tables)
    low, high = 0.0, 4.0
    if worst(low) >= limit:
        return 0.0
    for _ in range(40):
        middle = (low + high) / 2
        low, high = (middle, high) if worst(middle) < limit else (low, middle)
    return low


# BUDGETS
def read_nets(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != NET_COLUMNS:
        raise ReachError(f"{path} does not begin with the columns {' '.join(NET_COLUMNS)}")
    nets = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(NET_COLUMNS):
                raise ValueError
            nets.append((fields[0], fields[1], fields[2], fields[3], float(fields[4]), float(fields[5]),
                         float(fields[6]), float(fields[7])))
        except ValueError:
            raise ReachError(f"{path}:{number}: unparsed line '{line}'") from None
    if not nets:
        raise ReachError(f"{path} lists no nets")
    return nets


def budgets(args):
    nets = read_nets(args.nets)
    buffer_cell, buffer_pin = args.buffer.split("/")
    cells = read_liberty(args.liberty, {cell for _, _, cell, *_ in nets} | {buffer_cell})
    buffer_load = cells[buffer_cell][buffer_pin]["capacitance"] * 1000.0
    limits = {}
    rows = []
    for net, driver, cell, pin, x, y, load, input_slew in nets:
        tables = cells[cell].get(pin, {}).get("tables")
        if not tables:
            raise ReachError(f"{cell} has no transition table on {pin}, the driver of {net}")
        key = (cell, pin, round(input_slew, 3))
        if key not in limits:
            limits[key] = limit_load(tables, input_slew, args.limit) * 1000.0
        budget = (limits[key] - load - buffer_load) / (args.wire_cap * args.detour)
        rows.append((net, driver, cell, x, y, load, limits[key], budget))
    return rows, buffer_load


def write_budgets(rows, path):
    with open(path, "w") as out:
        out.write("net\tdriver\tcell\tx_um\ty_um\tload_ff\tlimit_ff\tbudget_um\n")
        for net, driver, cell, x, y, load, limit, budget in sorted(rows, key=lambda row: row[7]):
            out.write(f"{net}\t{driver}\t{cell}\t{x:.2f}\t{y:.2f}\t{load:.3f}\t{limit:.3f}\t{budget:.2f}\n")


# CHECK
def buffer_points(args):
    macros = {}
    for lef in args.lef:
        read_lef(lef, macros)
    scale, components = read_components(args.def_file)
    buffer_cell = args.buffer.split("/")[0]
    points = []
    for name, master, x, y, _ in components:
        match = SPARE_CELL.fullmatch(name)
        if not match or LIBRARY_PREFIX + match.group(3) != buffer_cell:
            continue
        if master != buffer_cell:
            raise ReachError(f"spare {name} is a {master}")
        width, height = macros[master]["size"]
        points.append((x / scale + width / 2, y / scale + height / 2))
    if not points:
        raise ReachError(f"{args.def_file} has no spare {buffer_cell}")
    return np.array(points)


def check(args):
    rows, buffer_load = budgets(args)
    points = buffer_points(args)
    where = np.array([(row[3], row[4]) for row in rows])
    budget = np.array([row[7] for row in rows])
    nearest = np.empty(len(rows))
    for start in range(0, len(rows), 2000):
        chunk = where[start:start + 2000]
        nearest[start:start + 2000] = (np.abs(chunk[:, 0, None] - points[None, :, 0])
                                       + np.abs(chunk[:, 1, None] - points[None, :, 1])).min(axis=1)
    margin = budget - nearest
    listed = set()
    if args.not_tapped:
        listed = {line.split()[0] for line in Path(args.not_tapped).read_text().splitlines() if line.strip()}
    untappable = (budget <= args.margin) | np.array([row[0] in listed for row in rows])
    failing = np.flatnonzero((margin < 0) & ~untappable)

    lines = [f"nets {len(rows)}, spare {args.buffer.split('/')[0]} {len(points)}, "
             f"its input {buffer_load:.2f} fF, {args.wire_cap} fF/um times {args.detour}, limit {args.limit} ns",
             f"nets whose budget is below 120 um: {int(np.sum(budget < 120))} "
             f"({100.0 * np.mean(budget < 120):.1f}%), below 60 um: {int(np.sum(budget < 60))}",
             f"nets not tapped (no budget beyond {args.margin} um, or listed by the layout stage): "
             f"{int(untappable.sum())}"]
    for index in np.flatnonzero(untappable):
        net, driver, cell, x, y, *_ = rows[index]
        lines.append(f"NOT TAPPED {net} ({driver}, {cell.removeprefix(LIBRARY_PREFIX)}, {x:.2f} {y:.2f}): "
                     f"budget {budget[index]:.1f} um")
    heading = ("driver cell", "tapped nets", "least budget_um", "largest distance_um", "least margin_um", "failing")
    table = []
    for cell in sorted({row[2] for row in rows}):
        chosen = np.array([row[2] == cell for row in rows])
        tapped = chosen & ~untappable
        if not tapped.any():
            continue
        table.append((cell.removeprefix(LIBRARY_PREFIX), str(int(tapped.sum())), f"{budget[tapped].min():.1f}",
                      f"{nearest[tapped].max():.1f}", f"{margin[tapped].min():.1f}", str(int(np.sum(margin[tapped] < 0)))))
    table.sort(key=lambda row: float(row[4]))
    widths = [max(len(row[column]) for row in table + [heading]) for column in range(len(heading))]
    for row in [heading] + table:
        lines.append("  ".join(text.rjust(width) if column else text.ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    for index in failing[np.argsort(margin[failing])][:40]:
        net, driver, cell, x, y, *_ = rows[index]
        lines.append(f"FAIL {net} ({driver}, {cell.removeprefix(LIBRARY_PREFIX)}, {x:.2f} {y:.2f}): "
                     f"nearest spare buffer {nearest[index]:.1f} um, budget {budget[index]:.1f} um")
    if len(failing) > 40:
        lines.append(f"... and {len(failing) - 40} more nets beyond their budget")
    return lines, len(failing) == 0


def main():
    parser = argparse.ArgumentParser(description="Wire budget of every tapped net to its nearest spare buffer.")
    parser.add_argument("mode", choices=["budget", "check"])
    parser.add_argument("--nets", required=True, help="driver table written by the layout stage")
    parser.add_argument("--liberty", required=True, help="the slow corner's cell library")
    parser.add_argument("--buffer", default=LIBRARY_PREFIX + "buf_4/A")
    parser.add_argument("--limit", type=float, default=1.0, help="slew limit, ns")
    parser.add_argument("--wire-cap", type=float, default=0.19, help="fF per um of routed wire")
    parser.add_argument("--detour", type=float, default=1.05, help="routed over Manhattan length")
    parser.add_argument("--margin", type=float, default=2.0, help="um; a net with no more budget is not tapped")
    parser.add_argument("--not-tapped", help="nets that the layout stage left untapped, one per line")
    parser.add_argument("--out", help="budget table (budget mode)")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        if args.mode == "budget":
            if not args.out:
                parser.error("budget mode needs --out")
            rows, _ = budgets(args)
            write_budgets(rows, args.out)
            print(f"spare_drive: {len(rows)} nets, budgets in {args.out}")
            return
        if not args.def_file or not args.lef:
            parser.error("check mode needs --def and --lef")
        lines, passed = check(args)
    except (ReachError, OSError, ValueError, KeyError) as error:
        if args.mode == "budget":
            sys.exit(f"spare_drive: {error}")
        lines, passed = [f"spare_drive: {error}"], False
    lines.append("DRIVE PASS" if passed else "DRIVE FAIL")
    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy as np

SPARE_CELL = re.compile(r"spare_(\d+)_(\d+)_(\w+)")
SPARE_TIE = re.compile(r"spare_(\d+)_tie")
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
LIBRARY_PREFIX = "sky130_fd_sc_hd__"
NOT_LOGIC = re.compile(r"sky130_(?:fd|ef)_sc_hd__(?:fill|decap|tapvpwrvgnd|conb)_")
PLACEMENT = re.compile(r"(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)")
TURNED = {"E", "W", "FE", "FW"}


class ReachError(Exception):
    pass


def parse_reach(text):
    cell, _, value = text.partition("=")
    try:
        reach = float(value)
    except ValueError:
        reach = -1.0
    if not cell or reach <= 0:
        raise argparse.ArgumentTypeError(f"'{text}' is not CELL=UM with a positive reach")
    return cell, reach


# LEF MACROS
def read_lef(path, macros):
    name = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            name = words[1]
            macros[name] = {"size": None, "block": False}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            match = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
            if not match:
                raise ReachError(f"{path}:{number}: unparsed SIZE of {name}")
            macros[name]["size"] = (float(match.group(1)), float(match.group(2)))
        elif words[0] == "CLASS" and len(words) > 1:
            macros[name]["block"] = words[1] == "BLOCK"
        elif words[0] == "END" and words[1:2] == [name]:
            name = None


# DEF COMPONENTS
def read_components(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise ReachError(f"{path} has no UNITS DISTANCE MICRONS")
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
    end = re.search(r"^\s*END\s+COMPONENTS\b", text, re.MULTILINE)
    if not header or not end or end.start() < header.end():
        raise ReachError(f"{path} has no COMPONENTS section")

    components = []
    body = text[header.end():end.start()]
    line = text.count("\n", 0, header.end()) + 1
    statements = body.split(";")
    if statements[-1].strip():
        raise ReachError(f"{path}: COMPONENTS ends without ';' in '{' '.join(statements[-1].split()[:2])}'")
    for statement in statements[:-1]:
        line += statement.count("\n")
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            raise ReachError(f"{path}:{line}: unparsed component '{' '.join(statement.split())}'")
        name = words[1].replace("\\", "")
        rest = words[3] if len(words) > 3 else ""
        if rest and not rest.startswith("+"):
            raise ReachError(f"{path}:{line}: unparsed component '{' '.join(statement.split())}'")
        placement = None
        for attribute in rest.split("+")[1:]:
            match = PLACEMENT.fullmatch(attribute.strip())
            if match:
                placement = (int(match.group(1)), int(match.group(2)), match.group(3))
        if placement is None:
            raise ReachError(f"{path}:{line}: component {name} is not placed")
        components.append((name, words[2], *placement))

    if len(components) != int(header.group(1)):
        raise ReachError(f"{path}: COMPONENTS declares {header.group(1)} but holds {len(components)}")
    return int(units.group(1)), components


def measure(args):
    macros = {}
    for lef in args.lef:
        read_lef(lef, macros)
    scale, components = read_components(args.def_file)
    used = set()
    if args.used:
        for line in Path(args.used).read_text().splitlines()[1:]:
            fields = line.split("\t")
            if fields[-1].startswith("used"):
                used.add(fields[0])

    # SORT LOGIC AND SPARES
    # Centres are kept in doubled database units so that every distance is an exact integer.
    logic_names, logic_centres = [], []
    spares = {}
    clusters = set()
    for name, master, x, y, orient in components:
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            raise ReachError(f"master {master} of {name} is not in the LEF files")
        width, height = (round(size * scale) for size in macro["size"])
        if orient in TURNED:
            width, height = height, width
        centre = (2 * x + width, 2 * y + height)

        if name.startswith("spare_"):
            cell = SPARE_CELL.fullmatch(name)
            tie = SPARE_TIE.fullmatch(name)
            if cell:
                if master != LIBRARY_PREFIX + cell.group(3):
                    raise ReachError(f"spare {name} is a {master}")
                if name in used:
                    continue
                spares.setdefault(cell.group(3), []).append(centre)
                clusters.add(int(cell.group(1)))
            elif tie:
                if master != TIE_MASTER:
                    raise ReachError(f"spare tie {name} is a {master}, not {TIE_MASTER}")
                clusters.add(int(tie.group(1)))
            else:
                raise ReachError(f"spare name {name} is neither spare_<cluster>_<index>_<cell> nor spare_<cluster>_tie")
        elif not macro["block"] and not NOT_LOGIC.match(master):
            logic_names.append(name)
            logic_centres.append(centre)

    if not logic_centres:
        raise ReachError(f"{args.def_file} has no logic cells")
    if not spares:
        raise ReachError(f"{args.def_file} has no spare cells named spare_<cluster>_<index>_<cell>")

    # NEAREST SPARE OF EACH TYPE
    logic = np.array(logic_centres, dtype=np.int64)
    rows = []
    passed = True
    for cell, reach in args.reach:
        if cell not in spares:
            rows.append((cell, "0", f"{reach:.2f}", "-", "no spare of this type", "FAIL"))
            passed = False
            continue
        points = np.array(spares[cell], dtype=np.int64)
        nearest = np.empty(len(logic), dtype=np.int64)
        step = max(1, 4_000_000 // len(points))
        for start in range(0, len(logic), step):
            chunk = logic[start:start + step]
            distance = (np.abs(chunk[:, 0, None] - points[None, :, 0])
                        + np.abs(chunk[:, 1, None] - points[None, :, 1]))
            nearest[start:start + step] = distance.min(axis=1)
        worst = int(nearest.argmax())
        largest = nearest[worst] / (2 * scale)
        x, y = logic[worst] / (2 * scale)
        ok = nearest[worst] <= round(2 * reach * scale)
        passed = passed and ok
        rows.append((cell, str(len(points)), f"{reach:.2f}", f"{largest:.2f}",
                     f"{logic_names[worst]} ({x:.2f}, {y:.2f})", "pass" if ok else "FAIL"))

    # REPORT
    heading = ("type", "spares", "reach_um", "largest_um", "logic cell at largest (x, y um)", "result")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    lines = []
    for row in [heading] + rows:
        cells = [text.rjust(width) if column in (1, 2, 3) else text.ljust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    unlisted = sorted(set(spares) - {cell for cell, _ in args.reach})
    if unlisted:
        lines.append(f"spare types with no reach given, not checked: {' '.join(unlisted)}")
    lines.append(f"{len(clusters)} spare clusters, {len(logic_names)} logic cells")
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description="Distance from every logic cell to the nearest spare of each type.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", action="append", required=True, type=parse_reach, metavar="CELL=UM")
    parser.add_argument("--report")
    parser.add_argument("--used", help="spare-cell list; the spares it marks used are left out")
    args = parser.parse_args()
    cells = [cell for cell, _ in args.reach]
    if len(set(cells)) != len(cells):
        parser.error("a cell type is given more than one reach")

    try:
        lines, passed = measure(args)
    except (ReachError, OSError, ValueError) as error:
        lines, passed = [f"spare_reach: {error}"], False
    lines.append("REACH PASS" if passed else "REACH FAIL")

    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

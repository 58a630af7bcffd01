import argparse
import fnmatch
import hashlib
import re
import sys
from pathlib import Path

DESIGN = "echo_synthesizer"
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
LIMIT_PS = 20.0
WITHDRAWN_PATTERNS = ["sky130_sram_2kbyte*", "*32x512*"]


class Failure(Exception):
    pass


def report(part, failures, passed_line):
    if failures:
        for line in failures[:20]:
            print(f"read_back: FAIL {part}: {line}")
        if len(failures) > 20:
            print(f"read_back: FAIL {part}: and {len(failures) - 20} more")
        return 1
    print(f"read_back: PASS {part}: {passed_line}")
    return 0


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing {path}")
    return path


# PORTS OF THE NETLIST

def netlist_ports(netlist):
    text = need(netlist).read_text()
    header = re.search(r"^module\s+" + DESIGN + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise Failure(f"{netlist} has no module {DESIGN}")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():]
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        declared[name] = (direction, None if msb is None else (int(msb), int(lsb)))
    missing = [name for name in names if name not in declared]
    if missing:
        raise Failure(f"{netlist}: ports without a declaration: {' '.join(missing)}")
    return [(name, *declared[name]) for name in names]


def write_wrapper(netlist, out):
    ports = netlist_ports(netlist)
    lines = [f"// Written by scripts/read_back.py from {netlist}",
             f"module {DESIGN}_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bits in ports:
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines += [f"  {DESIGN} u_block (", connections, "  );", "endmodule"]
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"read_back: wrapper of {len(ports)} ports in {out}")
    return 0


# PIN LISTS

def pin_table(path, fields=2):
    table = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != fields:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        if words[0] in table:
            raise Failure(f"{path}:{number}: {words[0]} listed twice")
        table[words[0]] = tuple(word.lower() for word in words[1:])
    if not table:
        raise Failure(f"{path} lists no pins")
    return table


def compare_pins(name, reference, other):
    problems = []
    for pin in sorted(set(reference) - set(other)):
        problems.append(f"{name}: {pin} is missing")
    for pin in sorted(set(other) - set(reference)):
        problems.append(f"{name}: {pin} is not a port of the netlist")
    for pin in sorted(set(reference) & set(other)):
        if reference[pin][0] != other[pin][0]:
            problems.append(f"{name}: {pin} is {other[pin][0]}, the netlist's port is {reference[pin][0]}")
    return problems


def expand_bus(word):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def pin_order_names(path):
    names = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line or re.fullmatch(r"\[\w+\]", line):
            continue
        match = re.fullmatch(r"\w+:\s+(.+)", line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line")
        for word in match.group(1).split():
            names += expand_bus(word)
    return names


def check_pins(work, pin_order):
    work = Path(work)
    netlist = pin_table(work / "ports_netlist.txt")
    lef = pin_table(work / "pins_lef.txt", fields=3)
    problems = []

    supplies = {pin: use for pin, (direction, use) in lef.items() if use in ("power", "ground")}
    if supplies != {"vccd1": "power", "vssd1": "ground"}:
        problems.append(f"LEF supply pins are {supplies}, not vccd1 power and vssd1 ground")
    signals = {pin: values for pin, values in lef.items() if pin not in supplies}
    problems += compare_pins("LEF", netlist, signals)

    for corner, name in CORNERS.items():
        try:
            problems += compare_pins(f"Liberty {name}", netlist, pin_table(work / f"pins_{corner}.txt"))
        except Failure as failure:
            problems.append(f"Liberty {name}: {failure}")

    order = pin_order_names(pin_order)
    repeated = sorted({pin for pin in order if order.count(pin) > 1})
    if repeated:
        problems.append(f"pin order: {' '.join(repeated)} listed twice")
    problems += [f"pin order: {pin} is missing" for pin in sorted(set(netlist) - set(order))]
    problems += [f"pin order: {pin} is not a port of the netlist" for pin in sorted(set(order) - set(netlist))]

    return report("pins", problems,
                  f"{len(netlist)} ports alike in the netlist, the LEF, both Liberty models and the pin order; "
                  f"LEF supplies vccd1 and vssd1")


# WRAPPER CONSTRAINTS
# The flat session's SDC, as the timer wrote it, with each port delay moved from its reference
# register to the mean clock arrival. An input arrives the mean plus its budget after the clock
# edge. An output's required time counts back from the reference register's arrival, so its
# plain delay is the budget less the mean. The global derates stay, because the models' delay
# arcs carry none; the SRAM's own derate is already inside the model and is left out.

COPIED = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
          "set_driving_cell", "set_load", "set_max_transition", "set_max_delay", "set_false_path")

PORT_DELAY = re.compile(
    r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\]( -min| -max)?( -add_delay)?"
    r"(?: -reference_pin \[get_pins \{[^}]+\}\])? \[get_ports \{([^}]+)\}\]")


def sdc_commands(path):
    command = ""
    for line in need(path).read_text().splitlines():
        if not command and (not line.strip() or line.startswith("#")):
            continue
        command += line.rstrip("\\").rstrip() + " " if line.endswith("\\") else line
        if not line.endswith("\\"):
            yield " ".join(command.split())
            command = ""


def flat_figures(path):
    means, references, slacks = {}, {}, {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "mean" and len(fields) == 3:
            means[fields[1]] = float(fields[2])
        elif fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "slack" and len(fields) == 7:
            slacks[tuple(fields[1:4])] = (None if fields[4] == "none" else float(fields[4]), fields[5], fields[6])
        else:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
    return means, references, slacks


def write_wrapper_sdc(work, corner):
    work = Path(work)
    means, _, _ = flat_figures(work / f"flat_{corner}.txt")
    lines = [f"# Written by scripts/read_back.py from flat_{corner}.sdc, port delays from the mean clock arrival"]
    dropped = {}
    for command in sdc_commands(work / f"flat_{corner}.sdc"):
        name = command.split()[0]
        match = PORT_DELAY.fullmatch(command)
        if name in ("set_input_delay", "set_output_delay"):
            if not match:
                raise Failure(f"flat_{corner}.sdc: unparsed port delay '{command}'")
            kind, value, clock, side, add, port = match.groups()
            if "-reference_pin" in command:
                if clock not in means:
                    raise Failure(f"no mean arrival of {clock}")
                value = float(value) + (means[clock] if kind == "input" else -means[clock])
            lines.append(f"set_{kind}_delay {float(value):.4f} -clock [get_clocks {{{clock}}}]"
                         f"{side or ''}{add or ''} [get_ports {{{port}}}]")
        elif name in COPIED:
            if "get_pins" in command or "get_cells" in command:
                raise Failure(f"flat_{corner}.sdc: '{command}' names objects inside the block")
            lines.append(command)
        elif name == "set_timing_derate" and "get_lib_cells" not in command:
            lines.append(command)
        elif name in ("current_design", "set_timing_derate"):
            dropped[name] = dropped.get(name, 0) + 1
        else:
            raise Failure(f"flat_{corner}.sdc: unknown command '{command}'")
    out = work / f"wrapper_{corner}.sdc"
    out.write_text("\n".join(lines) + "\n")
    print(f"read_back: wrapper constraints in {out}; left out: "
          + ", ".join(f"{count} {name}" for name, count in sorted(dropped.items())))
    return 0


# TIMING TABLE

def nanoseconds(value):
    return "-" if value is None else f"{value:.3f}"


def check_timing(work, out):
    work = Path(work)
    header = (f"{'corner':<12} {'interface':<16} {'path':<19} {'check':<6} {'flat (ns)':>10} {'model (ns)':>11} "
              f"{'diff (ps)':>10} {'ref (ps)':>9} {'resid (ps)':>11}  note")
    rows, problems, notes = [header, "-" * len(header)], [], set()
    for corner, corner_name in CORNERS.items():
        means, references, flat = flat_figures(work / f"flat_{corner}.txt")
        model = {}
        for number, line in enumerate(need(work / f"model_{corner}.txt").read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack" or len(fields) != 7:
                raise Failure(f"model_{corner}.txt:{number}: unparsed line '{line}'")
            model[tuple(fields[1:4])] = None if fields[4] == "none" else float(fields[4])
        if set(flat) != set(model):
            problems.append(f"{corner}: the flat and model tables list different rows")
            continue
        for key, (flat_slack, clock, _) in flat.items():
            interface, direction, check = key
            path = "input to register" if direction == "input" else "register to output"
            model_slack = model[key]
            if flat_slack is None or model_slack is None:
                if flat_slack == model_slack:
                    note = "(b)"
                    notes.add(note)
                else:
                    note = "FAIL"
                    problems.append(f"{corner} {interface} {direction} {check}: a path in one view only")
                rows.append(f"{corner_name:<12} {interface:<16} {path:<19} {check:<6} {nanoseconds(flat_slack):>10} "
                            f"{nanoseconds(model_slack):>11} {'-':>10} {'-':>9} {'-':>11}  {note}")
                continue
            if clock not in references or clock not in means:
                problems.append(f"{corner} {interface}: no reference register for {clock}")
                continue
            _, early, late = references[clock]
            spread = (late - means[clock]) if check == "setup" else (means[clock] - early)
            offset = spread if direction == "input" else -spread
            difference = (model_slack - flat_slack) * 1000
            residual = difference - offset * 1000
            note = ""
            if abs(residual) > LIMIT_PS:
                note = "FAIL"
                problems.append(f"{corner} {interface} {direction} {check}: model {model_slack:.3f} ns, "
                                f"flat {flat_slack:.3f} ns, {residual:+.0f} ps beyond the reference offset")
            elif abs(difference) > LIMIT_PS:
                note = "(a)"
                notes.add(note)
            rows.append(f"{corner_name:<12} {interface:<16} {path:<19} {check:<6} {flat_slack:>10.3f} "
                        f"{model_slack:>11.3f} {round(difference):>+10d} {round(offset * 1000):>+9d} "
                        f"{round(residual):>+11d}  {note}")
        for clock in sorted(references):
            pin, early, late = references[clock]
            rows.append(f"{corner_name:<12} {clock}: mean arrival {means[clock]:.3f} ns; reference register {pin} "
                        f"early {early:.3f} ns, late {late:.3f} ns")
    if notes:
        rows.append("")
    if "(a)" in notes:
        rows += ["(a) The flat session times each port against its reference register, at that register's late "
                 "clock arrival for setup and its early arrival for hold. The wrapper gives the same budget from the "
                 "mean arrival, so the model's slack differs by the register's spread around the mean (column ref, "
                 f"+ for inputs, - for outputs). What is left (column resid) must be within {LIMIT_PS:.0f} ps."]
    if "(b)" in notes:
        rows += ["(b) No path in either view: the functional mode holds scan_en and test_mode at 0 by case analysis."]
    Path(out).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return report("timing", problems, f"every interface within {LIMIT_PS:.0f} ps of flat timing once the "
                  "reference offset is taken out, at both corners")


# GDS

def check_gds(gds, work):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(need(gds)))
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        problems.append(f"top cells are {tops}, not [{DESIGN}]")
    withdrawn = [cell.name for cell in layout.each_cell()
                 if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in WITHDRAWN_PATTERNS)]
    if withdrawn:
        problems.append(f"cells of the withdrawn SRAM shape: {' '.join(withdrawn)}")
    labels = set()
    if layout.has_cell(DESIGN):
        top = layout.cell(DESIGN)
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each(db.Shapes.STexts):
                labels.add(shape.text_string)
    lef = set(pin_table(Path(work) / "pins_lef.txt", fields=3))
    problems += [f"LEF pin {pin} has no label in the top cell" for pin in sorted(lef - labels)]
    problems += [f"label {label} is not a LEF pin" for label in sorted(labels - lef)]
    return report("gds", problems, f"top cell {DESIGN}, {len(labels)} labels equal to the LEF pins, "
                  f"{layout.cells()} cells and none of the withdrawn shape")


# MANIFEST

def check_manifest(folder):
    folder = Path(folder)
    listed, problems = {}, []
    for line in need(folder / "manifest.txt").read_text().splitlines():
        words = line.split()
        if words and re.fullmatch(r"[0-9a-f]{64}", words[0]):
            listed[words[2]] = words[0]
    if not listed:
        raise Failure("manifest.txt lists no file")
    present = {path.name for path in folder.iterdir() if path.name != "manifest.txt"}
    problems += [f"{name} is not in the folder" for name in sorted(set(listed) - present)]
    problems += [f"{name} is not in the manifest" for name in sorted(present - set(listed))]
    for name in sorted(set(listed) & present):
        digest = hashlib.sha256((folder / name).read_bytes()).hexdigest()
        if digest != listed[name]:
            problems.append(f"{name} has SHA-256 {digest[:12]}, the manifest {listed[name][:12]}")
    return report("manifest", problems, f"{len(listed)} files match their SHA-256")


# SPOILED COPIES FOR THE BAD-INPUT RUN

def spoil_gds(source, out, drop_label, add_cell):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(need(source)))
    top = layout.cell(DESIGN)
    dropped = 0
    if drop_label:
        for layer in layout.layer_indexes():
            doomed = [shape for shape in top.shapes(layer).each(db.Shapes.STexts) if shape.text_string == drop_label]
            for shape in doomed:
                top.shapes(layer).erase(shape)
            dropped += len(doomed)
        if dropped == 0:
            raise Failure(f"no label {drop_label} in {source}")
    if add_cell:
        extra = layout.create_cell(add_cell)
        top.insert(db.CellInstArray(extra.cell_index(), db.Trans()))
    layout.write(str(out))
    print(f"read_back: {out} written from {source}, {dropped} labels dropped"
          + (f", cell {add_cell} added" if add_cell else ""))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("netlist")
    command.add_argument("out")
    command = commands.add_parser("pins")
    command.add_argument("work")
    command.add_argument("pin_order")
    command = commands.add_parser("wrapper-sdc")
    command.add_argument("work")
    command.add_argument("corner", choices=CORNERS)
    command = commands.add_parser("timing")
    command.add_argument("work")
    command.add_argument("out")
    command = commands.add_parser("gds")
    command.add_argument("gds")
    command.add_argument("work")
    command = commands.add_parser("manifest")
    command.add_argument("folder")
    command = commands.add_parser("spoil-gds")
    command.add_argument("source")
    command.add_argument("out")
    command.add_argument("--drop-label")
    command.add_argument("--add-cell")
    args = parser.parse_args()

    part = args.command
    try:
        if part == "wrapper":
            return write_wrapper(args.netlist, args.out)
        if part == "pins":
            return check_pins(args.work, args.pin_order)
        if part == "wrapper-sdc":
            return write_wrapper_sdc(args.work, args.corner)
        if part == "timing":
            return check_timing(args.work, args.out)
        if part == "gds":
            return check_gds(args.gds, args.work)
        if part == "manifest":
            return check_manifest(args.folder)
        return spoil_gds(args.source, args.out, args.drop_label, args.add_cell)
    except Failure as failure:
        print(f"read_back: FAIL {part}: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

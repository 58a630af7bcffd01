#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIBRARY_PREFIX = "sky130_fd_sc_hd__"
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|FN|FS)\b")
SPARE_CELL = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
OUTPUTS = {"X", "Y", "Q"}

# A gate of the mix that drives this far or more must be one of these (release 1.2 review, F2)
LONG_DRIVE_UM = 150.0
LONG_DRIVERS = {"nand2_1", "inv_1", "buf_4"}


class PickError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# DEF COMPONENTS AND NETS
def read_def(path, sizes):
    text = Path(path).read_text()
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = PLACEMENT.search(entry)
        if not place:
            raise PickError(f"unplaced component {words[1]}")
        width, height = sizes.get(words[2], (0.0, 0.0))
        components[words[1]] = (words[2], int(place.group(1)) / units + width / 2,
                                int(place.group(2)) / units + height / 2)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL).group(1)
    for entry in section.split(";"):
        head = entry.split("+", 1)[0].split()
        if len(head) < 2 or head[0] != "-":
            continue
        nets[head[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
    return components, nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# FIX DESCRIPTION
def read_fix(path):
    cells, rewires = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise PickError(f"{path}:{number}: expected four tab-separated fields")
        function, cell, spare, pins = fields
        pairs = [pin.split("=", 1) for pin in pins.split()]
        if any(len(pair) != 2 for pair in pairs):
            raise PickError(f"{path}:{number}: a pin is not PIN=NET")
        entry = {"function": function, "cell": cell, "spare": spare, "pins": dict(pairs)}
        (rewires if cell == "rewire" else cells).append(entry)
    return cells, rewires


def main():
    parser = argparse.ArgumentParser(description="Chooses the spare cells of a metal-only fix.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare-cell list of the start layout")
    parser.add_argument("--fix", required=True)
    parser.add_argument("--chains", required=True, help="scan chain report of the start layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components, nets = read_def(args.def_path, sizes)
    cells, rewires = read_fix(args.fix)

    # Spare cells of the start, by type, with their cluster and place
    spares = {}
    for line in Path(args.spares).read_text().splitlines()[1:]:
        name, master, cluster = line.split("\t")[:3]
        match = SPARE_CELL.match(name)
        if match:
            spares.setdefault(match.group(3), []).append(name)
    point = {name: components[name][1:] for names in spares.values() for name in names}

    # Pins of the start nets that the fix taps, without the pins that it moves
    moved = {(entry["spare"], pin) for entry in rewires for pin in entry["pins"]}
    start_points = {}
    for entry in cells + rewires:
        for net in entry["pins"].values():
            if net.startswith("eco3_"):
                continue
            if net not in nets:
                raise PickError(f"{entry['function']}: no net {net} in the start layout")
            start_points[net] = [components[inst][1:] for inst, pin in nets[net]
                                 if inst != "PIN" and (inst, pin) not in moved]
    for entry in rewires:
        if entry["spare"] not in components:
            raise PickError(f"{entry['function']}: no cell {entry['spare']} in the start layout")

    # Each new net's pins, as (cell entry or instance, pin)
    new_pins = {}
    for entry in cells:
        for pin, net in entry["pins"].items():
            if net.startswith("eco3_"):
                new_pins.setdefault(net, []).append((entry["function"], pin))
    for entry in rewires:
        for pin, net in entry["pins"].items():
            new_pins.setdefault(net, []).append((entry["spare"], pin))
    for net, pins in new_pins.items():
        drivers = [pin for _, pin in pins if pin in OUTPUTS]
        if len(drivers) != 1 or len(pins) < 2:
            raise PickError(f"{net} has {len(drivers)} drivers and {len(pins)} pins")

    # CHOICE OF SPARES
    # Flops are named in the fix. Each gate takes the free spare of its type with the least sum of
    # distances to the nearest pin of each of its nets, and the gates are chosen again in turn
    # until no choice changes.
    chosen = {}
    for entry in cells:
        if entry["spare"] != "-" and not entry["spare"].startswith("cluster="):
            if entry["spare"] not in point:
                raise PickError(f"{entry['function']}: {entry['spare']} is not a spare cell")
            chosen[entry["function"]] = entry["spare"]

    def place_of(owner):
        if owner in chosen:
            return point[chosen[owner]]
        if owner in components:
            return components[owner][1:]
        return None

    def cost(entry, spot):
        total = 0.0
        for pin, net in entry["pins"].items():
            others = list(start_points.get(net, []))
            for owner, _ in new_pins.get(net, []):
                if owner != entry["function"] and place_of(owner) is not None:
                    others.append(place_of(owner))
            if others:
                total += min(distance(spot, other) for other in others)
        return total

    # A gate may be held to one cluster ("cluster=NNN"), where a weak start driver must not reach far
    gates = [entry for entry in cells if entry["spare"] == "-" or entry["spare"].startswith("cluster=")]
    for _ in range(20):
        changed = False
        for entry in gates:
            taken = {name for function, name in chosen.items() if function != entry["function"]}
            free = [name for name in spares.get(entry["cell"], []) if name not in taken]
            if entry["spare"].startswith("cluster="):
                free = [name for name in free if SPARE_CELL.match(name).group(1) == entry["spare"][8:]]
            if not free:
                raise PickError(f"no free spare {entry['cell']} for {entry['function']}")
            best = min(free, key=lambda name: (cost(entry, point[name]), name))
            if chosen.get(entry["function"]) != best:
                chosen[entry["function"]] = best
                changed = True
        if not changed:
            break
    else:
        raise PickError("the choice of spares does not settle")

    # SCAN LINKS
    # Each used flop goes between two neighbours of a fabric_clk chain: the link whose detour is
    # least among those where both neighbours share the flop's leaf, so that shift hold sees no
    # skew between them.
    chains, order = {}, []
    for line in Path(args.chains).read_text().splitlines():
        match = re.match(r"chain (\d+), scan_in", line)
        if match:
            order = chains.setdefault(int(match.group(1)), [])
        elif line.startswith("  ") and order is not None and len(line.split()) == 3:
            order.append(line.split()[0])
        elif not line.strip():
            order = None
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")
    def pin_net(inst, pin):
        for net, pins in nets.items():
            if (inst, pin) in pins:
                return net
        return None
    clock_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "CLK":
                clock_of[inst] = net
    links = []
    for chain, flops in chains.items():
        if not any(clock_of.get(escaped(flop), "").endswith("fabric_clk") for flop in flops):
            continue
        for before, after in zip(flops, flops[1:]):
            links.append((chain, escaped(before), escaped(after)))
    scan = []
    used_links = set()
    for entry in cells:
        if entry["cell"] != "sdfrtp_1":
            continue
        flop = chosen[entry["function"]]
        leaf = clock_of[flop]
        best = None
        for chain, before, after in links:
            if (before, after) in used_links or clock_of.get(before) != leaf or clock_of.get(after) != leaf:
                continue
            detour = (distance(components[before][1:], point[flop]) + distance(point[flop], components[after][1:])
                      - distance(components[before][1:], components[after][1:]))
            if best is None or detour < best[0]:
                best = (detour, chain, before, after)
        if best is None:
            raise PickError(f"no chain link on the leaf {leaf} of {flop}")
        detour, chain, before, after = best
        link_net = pin_net(after, "SCD")
        if link_net is None or (before, "Q") not in nets[link_net]:
            raise PickError(f"the link {before} to {after} is not a Q to SCD net")
        scan.append({"flop": flop, "chain": chain, "before": before, "after": after, "link": link_net,
                     "enable": pin_net(after, "SCE"), "detour": detour})
        used_links.add((before, after))

    # REPORT AND TABLE
    placed = {}
    for entry in cells:
        placed[entry["function"]] = point[chosen[entry["function"]]]
    lines = ["# Generated by scripts/spare_pick.py from eco/release_1_3/fix.tsv and the release 1.2 layout.",
             "# instance\tcell\tfunction\tx_um\ty_um\tpins"]
    for entry in cells:
        name = chosen[entry["function"]]
        pins = dict(entry["pins"])
        x, y = point[name]
        for link in scan:
            if link["flop"] == name:
                pins["SCD"] = link["link"]
                pins["SCE"] = link["enable"]
                pins["RESET_B"] = "HIGH"
        lines.append(f"{name}\t{entry['cell']}\t{entry['function']}\t{x:.2f}\t{y:.2f}\t"
                     + " ".join(f"{pin}={net}" for pin, net in pins.items()))
    for entry in rewires:
        x, y = components[entry["spare"]][1:]
        lines.append(f"{entry['spare']}\trewire\t{entry['function']}\t{x:.2f}\t{y:.2f}\t"
                     + " ".join(f"{pin}={net}" for pin, net in entry["pins"].items()))
    for link in scan:
        x, y = components[link["after"]][1:]
        lines.append(f"{link['after']}\trewire\tscan_link_{link['chain']}\t{x:.2f}\t{y:.2f}\tSCD=Q_OF:{link['flop']}")

    # Length of each new net, from the bounding box of its pins, and its driver
    report = []
    failed = False
    new_nets = {}
    for entry in cells:
        for pin, net in entry["pins"].items():
            new_nets.setdefault(net, []).append((placed[entry["function"]], entry["cell"], pin))
    for entry in rewires:
        for pin, net in entry["pins"].items():
            new_nets.setdefault(net, []).append((components[entry["spare"]][1:], "start", pin))
    for net, pins in sorted(new_nets.items()):
        spots = [spot for spot, _, _ in pins] + start_points.get(net, [])
        span = (max(x for x, _ in spots) - min(x for x, _ in spots)) + (max(y for _, y in spots) - min(y for _, y in spots))
        drivers = [cell for _, cell, pin in pins if pin in OUTPUTS]
        driver = drivers[0] if drivers else "start"
        mark = ""
        if driver not in LONG_DRIVERS | {"start", "sdfrtp_1"} and span >= LONG_DRIVE_UM:
            mark = "  LONG"
            failed = True
        report.append(f"{net:40s} {driver:9s} {len(spots):3d} pins {span:7.1f} um{mark}")
    # Each cell's distance to the farthest of its connections, each taken to its nearest pin
    for entry in cells:
        spot = placed[entry["function"]]
        farthest = 0.0
        for pin, net in entry["pins"].items():
            others = list(start_points.get(net, []))
            others += [place_of(owner) for owner, _ in new_pins.get(net, []) if owner != entry["function"]]
            if others:
                farthest = max(farthest, min(distance(spot, other) for other in others))
        name = chosen[entry["function"]]
        report.append(f"cell: {name:24s} {entry['function']:16s} cluster {SPARE_CELL.match(name).group(1)} "
                      f"{farthest:7.1f} um")
    for link in scan:
        report.append(f"scan: {link['flop']} into chain {link['chain']} between {link['before']} and "
                      f"{link['after']}, {link['detour']:.1f} um more, enable {link['enable']}")
    total = sum(cost(entry, placed[entry["function"]]) for entry in gates)
    report.append(f"gates {len(gates)}, flops {len(cells) - len(gates)}, sum of distances {total:.1f} um")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(report))
    if failed:
        print(f"spare_pick: a gate that is not {', '.join(sorted(LONG_DRIVERS))} drives {LONG_DRIVE_UM:.0f} um or more",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PickError as error:
        print(f"spare_pick: {error}", file=sys.stderr)
        sys.exit(1)

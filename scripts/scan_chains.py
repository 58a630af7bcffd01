import json
import re
import sys
from pathlib import Path

DESIGN = "echo_synthesizer"
CLOCKS = ("core_clk", "fabric_clk")

HEADER = re.compile(r"chain\s+clock\s+flops\s+first\s+last\s+last known after reset")
SUMMARY = re.compile(r"(\d+)\s+(core_clk|fabric_clk)\s+(\d+)\s+(\S+)\s+(\S+)\s+(shown|reset only)")
SECTION = re.compile(r"chain (\d+), scan_in\[(\d+)\] to scan_out\[(\d+)\], flop and location in um")
FLOP = re.compile(r"  (\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)")
OUTSIDE = re.compile(r"outside the chains: (\d+) (?:free )?spare flops, (.+)")
OUTSIDE_FLOP = re.compile(r"  (spare_\S+)")


def stop(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


# STITCHING REPORT
# A summary table, then one section for each chain with its flops from scan_in to scan_out, and
# after the last chain the spare flops that no chain takes, with the reason.
def read_report(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not HEADER.fullmatch(lines[0].strip()):
        stop(f"{path}:1: not the header of the chain table")
    summary = {}
    number = 1
    while number < len(lines) and lines[number].strip():
        match = SUMMARY.fullmatch(lines[number].strip())
        if not match:
            stop(f"{path}:{number + 1}: unparsed line '{lines[number]}'")
        chain = int(match.group(1))
        if chain in summary:
            stop(f"{path}:{number + 1}: chain {chain} listed twice")
        summary[chain] = {"clock": match.group(2), "length": int(match.group(3)),
                          "first": match.group(4), "last": match.group(5), "end": match.group(6)}
        number += 1

    orders = {}
    chain = None
    outside = None
    for number in range(number, len(lines)):
        line = lines[number]
        section = SECTION.fullmatch(line)
        flop = FLOP.fullmatch(line)
        if outside is not None:
            match = OUTSIDE_FLOP.fullmatch(line)
            if not match:
                stop(f"{path}:{number + 1}: unparsed line '{line}'")
            outside["flops"].append(match.group(1))
        elif OUTSIDE.fullmatch(line):
            match = OUTSIDE.fullmatch(line)
            outside = {"count": int(match.group(1)), "reason": match.group(2), "flops": []}
        elif not line.strip():
            chain = None
        elif section:
            chain, scan_in, scan_out = (int(group) for group in section.groups())
            if scan_in != chain or scan_out != chain or chain in orders:
                stop(f"{path}:{number + 1}: chain {chain} is out of place")
            orders[chain] = []
        elif flop and chain is not None:
            orders[chain].append(flop.group(1))
        else:
            stop(f"{path}:{number + 1}: unparsed line '{line}'")
    if outside is not None and len(outside["flops"]) != outside["count"]:
        stop(f"{path}: {outside['count']} flops outside the chains announced, {len(outside['flops'])} listed")
    return summary, orders, outside


# SHIFT CONDITIONS
# The test controls' values and the shift clocks, from the committed shift constraints. A speed
# grade's SDC sets its period and sources the base SDC, whose lines are read in its place.
def sdc_text(path):
    return re.sub(r"^\s*source\s+(constraints/\S+\.sdc)\s*$", lambda match: sdc_text(match.group(1)),
                  Path(path).read_text(), flags=re.M)


def read_shift(path):
    text = sdc_text(path)
    controls = {}
    for value, port in re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", text, re.M):
        if port in controls:
            stop(f"{path} sets {port} twice")
        controls[port] = int(value)
    if set(controls) != {"scan_en", "test_mode"}:
        stop(f"{path} sets {sorted(controls)}, not scan_en and test_mode")
    periods = {}
    for name, period, port in re.findall(
            r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", text, re.M):
        if name != port:
            stop(f"{path}: clock {name} is on port {port}")
        periods[name] = float(period)
    if set(periods) != set(CLOCKS):
        stop(f"{path} defines clocks {sorted(periods)}, not {list(CLOCKS)}")
    return controls, periods


# Scan flops of the netlist, by plain name
def netlist_scan_flops(path):
    flops = {}
    for master, name in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s+\(", Path(path).read_text(), re.M):
        if re.search(r"__se?df", master):
            flops[name.lstrip("\\")] = master
    return flops


def main():
    if len(sys.argv) != 5:
        stop("usage: scan_chains.py REPORT SHIFT_SDC NETLIST OUT")
    report, shift_sdc, netlist, out = sys.argv[1:]
    summary, orders, outside = read_report(report)
    controls, periods = read_shift(shift_sdc)
    scan_flops = netlist_scan_flops(netlist)

    if not summary or set(summary) != set(orders) or sorted(summary) != list(range(len(summary))):
        stop(f"{report}: chains {sorted(summary)} in the table and {sorted(orders)} in the sections")
    seen = {}
    chains = []
    for chain in sorted(summary):
        row, order = summary[chain], orders[chain]
        if len(order) != row["length"] or order[0] != row["first"] or order[-1] != row["last"]:
            stop(f"chain {chain}: the section does not match its row of the table")
        for flop in order:
            if flop in seen:
                stop(f"{flop} is in chains {seen[flop]} and {chain}")
            if flop not in scan_flops:
                stop(f"chain {chain}: {flop} is not a scan flop of {netlist}")
            seen[flop] = chain
        chains.append({"chain": chain, "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]",
                       "clock": row["clock"], "edge": "rising", "length": len(order), "flops": order})
    spares = outside["flops"] if outside else []
    for flop in spares:
        if flop in seen or flop not in scan_flops:
            stop(f"{flop}, listed outside the chains, is on a chain or not a scan flop of {netlist}")
    if len(seen) + len(set(spares)) != len(scan_flops):
        stop(f"{len(scan_flops) - len(seen) - len(set(spares))} scan flops of {netlist} are on no chain")

    package = {
        "design": DESIGN,
        "written_by": "scripts/scan_chains.py",
        "source": report,
        "shift": {"scan_en": controls["scan_en"], "test_mode": controls["test_mode"],
                  "clock_period_ns": periods},
        "flop_pins": {"scan_in": "SCD", "scan_enable": "SCE", "scan_out": "Q"},
        "chains": chains,
    }
    if outside:
        package["outside_chains"] = {"reason": outside["reason"], "flops": spares}
    Path(out).write_text(json.dumps(package, indent=1) + "\n")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    print(f"scan_chains: {len(chains)} chains ({lengths} flops) in {out}")


if __name__ == "__main__":
    main()

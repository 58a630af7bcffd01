#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Scene of the clock report for each sign-off corner
SCENES = {"ss_100C_1v60": "func_slow", "ff_n40C_1v95": "func_fast"}
HEADER = re.compile(r"clock\s+scene\s+sinks\s+count\s+min\s+mean\s+max\s+skew\s+mean offset")
NUMBER = r"[+-]?\d+(?:\.\d*)?"
ROW = re.compile(rf"(\S+)\s+(\S+)\s+(registers|macros)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})"
                 rf"(?:\s+{NUMBER})?")


class Failure(Exception):
    pass


# REGISTER ARRIVAL BY SCENE
# Every row of the clock is parsed, so a damaged table fails rather than losing the row we need.
def register_means(path, clock):
    if not path.is_file():
        raise Failure(f"no clock report {path}")
    lines = path.read_text().splitlines()
    if not any(HEADER.fullmatch(line.strip()) for line in lines):
        raise Failure(f"{path} has no table header")
    means = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] != clock:
            continue
        match = ROW.fullmatch(line.strip())
        if not match:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        scene, sinks, count, mean = match.group(2), match.group(3), int(match.group(4)), float(match.group(6))
        if sinks != "registers":
            continue
        if scene in means:
            raise Failure(f"{path}:{number}: {clock} registers at {scene} listed twice")
        if count == 0:
            raise Failure(f"{path}:{number}: no {clock} registers at {scene}")
        means[scene] = (count, mean)
    return means


# MEANS WITHOUT TARGETS
# A layout that the chip was not built on has no arrival to meet, so its means are only reported,
# at every corner. A missing or damaged row still fails.
def report_means(args):
    lines = [f"Mean {args.clock} arrival at the registers, reported without a target",
             f"clock report {args.report}", ""]
    failures = []
    figures = []
    try:
        means = register_means(args.report, args.clock)
        lines.append(f"{'corner':<14} {'scene':<10} {'registers':>9} {'mean (ns)':>10}")
        for corner, scene in SCENES.items():
            if scene not in means:
                failures.append(f"no {args.clock} register row at {scene} in {args.report}")
                continue
            count, mean = means[scene]
            lines.append(f"{corner:<14} {scene:<10} {count:>9d} {mean:>10.3f}")
            figures.append(f"{mean:.3f} ns at {corner}")
    except (Failure, ValueError) as failure:
        failures.append(str(failure))

    lines.append("")
    lines += [f"arrival: FAIL {failure}" for failure in failures]
    if not failures:
        lines.append(f"arrival: {args.clock} mean {', '.join(figures)}")
    write_lines(args.out, lines)
    return 1 if failures else 0


def write_lines(out, lines):
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--target", action="append", metavar="CORNER=NS")
    parser.add_argument("--tolerance", type=float)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if not args.target:
        return report_means(args)
    if args.tolerance is None:
        parser.error("--target needs --tolerance")

    lines = [f"Mean {args.clock} arrival at the registers against the chip's figures, within "
             f"{args.tolerance:.3f} ns", f"clock report {args.report}", ""]
    failures = []
    try:
        means = register_means(args.report, args.clock)
        lines.append(f"{'corner':<14} {'scene':<10} {'registers':>9} {'mean (ns)':>10} {'chip (ns)':>10} "
                     f"{'diff (ns)':>10}  result")
        for target in args.target:
            corner, _, value = target.partition("=")
            if corner not in SCENES:
                raise Failure(f"no scene for corner {corner}")
            scene = SCENES[corner]
            if scene not in means:
                failures.append(f"no {args.clock} register row at {scene} in {args.report}")
                lines.append(f"{corner:<14} {scene:<10} {'-':>9} {'-':>10} {float(value):>10.3f} {'-':>10}  FAIL")
                continue
            count, mean = means[scene]
            difference = mean - float(value)
            result = "PASS" if abs(difference) <= args.tolerance else "FAIL"
            if result == "FAIL":
                failures.append(f"{corner} mean arrival {mean:.3f} ns is {difference:+.3f} ns "
                                f"from {float(value):.3f} ns")
            lines.append(f"{corner:<14} {scene:<10} {count:>9d} {mean:>10.3f} {float(value):>10.3f} "
                         f"{difference:>+10.3f}  {result}")
    except (Failure, ValueError) as failure:
        failures.append(str(failure))

    lines.append("")
    lines += [f"arrival: FAIL {failure}" for failure in failures]
    if not failures:
        lines.append(f"arrival: PASS {args.clock} within {args.tolerance:.3f} ns at {len(args.target)} corners")
    write_lines(args.out, lines)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SPARE = re.compile(r"spare_(\d+)_(?:\d+_\w+|tie)")


def stop(message):
    print(f"def_drop_cluster: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4 or not sys.argv[2].isdigit():
        stop("usage: def_drop_cluster.py DEF CLUSTER OUT")
    def_path, cluster, out_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    text = Path(def_path).read_text()
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;[^\S\n]*\n", text, re.MULTILINE)
    end = re.search(r"^\s*END\s+COMPONENTS\b", text, re.MULTILINE)
    if not header or not end or end.start() < header.end():
        stop(f"{def_path} has no COMPONENTS section")

    # Each statement keeps its own line break, so the kept ones are copied unchanged.
    body = text[header.end():end.start()]
    statements = re.findall(r"[^;]*;[^\S\n]*\n?", body)
    if "".join(statements) != body:
        stop(f"{def_path}: COMPONENTS ends without ';'")
    if len(statements) != int(header.group(1)):
        stop(f"{def_path}: COMPONENTS declares {header.group(1)} but holds {len(statements)}")
    kept, dropped = [], []
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            stop(f"{def_path}: unparsed component '{' '.join(words)}'")
        match = SPARE.fullmatch(words[1].replace("\\", ""))
        if match and int(match.group(1)) == cluster:
            dropped.append(words[1])
        else:
            kept.append(statement)
    if not dropped:
        stop(f"{def_path} has no component of spare cluster {sys.argv[2]}")

    count = header.group(0).replace(header.group(1), str(len(kept)), 1)
    Path(out_path).write_text(text[:header.start()] + count + "".join(kept) + text[end.start():])
    print(f"def_drop_cluster: {len(dropped)} components of cluster {sys.argv[2]} left out, {len(kept)} kept")


if __name__ == "__main__":
    main()

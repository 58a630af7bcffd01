#!/usr/bin/env python3
"""Write a DEF that is PLACED with the wiring of the listed nets taken from ROUTED."""
import re
import sys


def stop(message):
    print(f"def_splice: {message}", file=sys.stderr)
    sys.exit(1)


def net_blocks(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        stop(f"{path} has no NETS section")
    header_end = text.index(";", start) + 1
    blocks = {}
    position = header_end
    while True:
        dash = text.find("- ", position, end)
        if dash < 0:
            break
        close = text.index(";", dash)
        name = text[dash + 2:close].split()[0]
        blocks[name] = (dash, close + 1)
        position = close + 1
    return blocks


def connections(block):
    head = block.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        stop("usage: def_splice.py PLACED ROUTED NETS OUT")
    placed_path, routed_path, nets_path, out_path = sys.argv[1:]
    placed = open(placed_path).read()
    routed = open(routed_path).read()
    names = [line.strip() for line in open(nets_path) if line.strip()]
    if not names:
        stop(f"{nets_path} lists no nets")
    placed_blocks = net_blocks(placed, placed_path)
    routed_blocks = net_blocks(routed, routed_path)

    replacements = []
    for name in names:
        if name not in placed_blocks or name not in routed_blocks:
            stop(f"net {name} is missing from {placed_path if name not in placed_blocks else routed_path}")
        old = placed[slice(*placed_blocks[name])]
        new = routed[slice(*routed_blocks[name])]
        if connections(old) != connections(new):
            stop(f"net {name} has other pins in {routed_path}")
        if "+ ROUTED" in old:
            stop(f"net {name} still has wires in {placed_path}")
        if "+ ROUTED" not in new:
            stop(f"net {name} has no wires in {routed_path}")
        replacements.append((placed_blocks[name], new))

    pieces = []
    position = 0
    for (begin, end), new in sorted(replacements):
        pieces.append(placed[position:begin])
        pieces.append(new)
        position = end
    pieces.append(placed[position:])
    with open(out_path, "w") as out:
        out.write("".join(pieces))
    print(f"def_splice: {len(replacements)} nets rerouted, {len(placed_blocks) - len(replacements)} nets as placed")


if __name__ == "__main__":
    main()

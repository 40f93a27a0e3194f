#!/usr/bin/env python3
"""Turn a flat gate netlist of ECO cells into a list of cells and pin connections."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def db_name(name, prefix):
    # The database keeps hierarchy dots and escapes bus brackets.
    return prefix + name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", required=True, help="hierarchy of the cells in the layout, with its dot")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = text[text.index("module"):text.index("endmodule")]
    if "assign" in module:
        sys.exit("eco_cells: assign statements are not supported")

    ports = set()
    lines = []
    for direction, _, high, low, name in PORT.findall(module):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports.add("%s[%d]" % (name, bit))
                lines.append("port %s %s[%d]" % (direction, name, bit))
        else:
            ports.add(name)
            lines.append("port %s %s" % (direction, name))

    cells = 0
    for master, name, body in INSTANCE.findall(module):
        if master in ("module", "input", "output", "wire"):
            continue
        cell = clean(name)
        cell = cell if "." in cell else "eco_rail" + cell
        lines.append("cell %s %s" % (db_name(cell, args.prefix), master))
        cells += 1
        for pin, net in PIN.findall(body):
            net = clean(net)
            if not net:
                continue
            if re.match(r"\d+'b[01]$", net):
                sys.exit("eco_cells: constant %s on %s/%s" % (net, cell, pin))
            if net not in ports:
                # Nets are named apart from cells, since a netlist cannot give both one name.
                scope, _, leaf = net.rpartition(".")
                net = db_name((scope + ".net" if scope else "eco_rail_net") + leaf, args.prefix)
            lines.append("pin %s %s %s" % (db_name(cell, args.prefix), pin, net))
    if not cells:
        sys.exit("eco_cells: no cells in %s" % args.netlist)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("eco_cells: %d cells, %d ports" % (cells, len(ports)))


if __name__ == "__main__":
    main()

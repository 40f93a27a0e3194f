#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts of the block: names, directions, layers and shapes."""
import argparse
import re
import sys


def read_pins(path, macro):
    pins = {}
    order = []
    size = None
    in_macro = False
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = len(words) > 1 and words[1] == macro
            continue
        if not in_macro:
            continue
        if words[0] == "SIZE" and pin is None:
            size = " ".join(words[1:4])
        elif words[0] == "PIN":
            pin = words[1]
            order.append(pin)
            pins[pin] = {"direction": None, "shapes": []}
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                sys.exit("LEF_PINS FAIL %s:%d: a shape with no layer" % (path, number))
            numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
            if len(numbers) != 4:
                sys.exit("LEF_PINS FAIL %s:%d: cannot read '%s'" % (path, number, line.strip()))
            pins[pin]["shapes"].append((layer,) + tuple("%.3f" % float(value) for value in numbers))
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pins[pin]["shapes"].sort()
            pin = None
            layer = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            in_macro = False
    if not pins:
        sys.exit("LEF_PINS FAIL %s: no pin of macro %s" % (path, macro))
    return size, order, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--reference", required=True, help="the released abstract")
    parser.add_argument("--lef", required=True, help="the abstract just built")
    args = parser.parse_args()

    reference_size, reference_order, reference = read_pins(args.reference, args.macro)
    size, order, pins = read_pins(args.lef, args.macro)
    failures = []
    if size != reference_size:
        failures.append("size %s, released %s" % (size, reference_size))
    if set(order) == set(reference_order) and order != reference_order:
        failures.append("pin order differs from the released abstract")
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            failures.append("%s: no pin" % name)
        elif name not in reference:
            failures.append("%s: a pin the released abstract does not have" % name)
        elif pins[name]["direction"] != reference[name]["direction"]:
            failures.append("%s: direction %s, released %s" % (name, pins[name]["direction"],
                                                              reference[name]["direction"]))
        elif pins[name]["shapes"] != reference[name]["shapes"]:
            failures.append("%s: shapes %s, released %s" % (name, pins[name]["shapes"], reference[name]["shapes"]))

    for failure in failures[:20]:
        print("LEF_PINS FAIL %s" % failure)
    if failures:
        print("LEF_PINS FAIL %d of %d pins differ from %s" % (len(failures), len(reference), args.reference))
        return 1
    print("LEF_PINS PASS %d pins, their order and the outline equal %s" % (len(reference), args.reference))
    return 0


if __name__ == "__main__":
    sys.exit(main())

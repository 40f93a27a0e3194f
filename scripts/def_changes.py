import argparse
import hashlib
import re
import sys

PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
ROUTE = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")


def digest(text):
    return hashlib.blake2b(" ".join(text.split()).encode(), digest_size=16).digest()


def statements(lines):
    """Each statement of a DEF section, as one string, up to the END line."""
    parts = []
    for line in lines:
        if line.startswith("END "):
            return
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []
    raise ValueError("a section has no END")


def read(path):
    design = {"outline": None, "cells": {}, "pins": {}, "special": {}, "routes": {}, "connections": {}}
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                design["outline"] = " ".join(line.split())
            elif line.startswith("COMPONENTS "):
                for text in statements(lines):
                    words = text.split()
                    place = PLACE.search(text)
                    design["cells"][words[1]] = (words[2], place.groups() if place else None)
            elif line.startswith("PINS "):
                for text in statements(lines):
                    design["pins"][text.split()[1]] = digest(text)
            elif line.startswith("SPECIALNETS "):
                for text in statements(lines):
                    design["special"][text.split()[1]] = digest(text)
            elif line.startswith("NETS "):
                for text in statements(lines):
                    name = text.split()[1]
                    route = ROUTE.search(text)
                    cut = route.start() if route else len(text)
                    design["connections"][name] = digest(text[:cut])
                    design["routes"][name] = digest(text[cut:]) if route else None
    if design["outline"] is None or not design["cells"] or not design["routes"]:
        raise ValueError(f"{path}: no DIEAREA, COMPONENTS or NETS")
    return design


def changed(before, after):
    return sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))


def figures(was, now):
    """The frozen check's figures and a few more, and the names of the moved cells."""
    old, new = was["cells"], now["cells"]
    kept = old.keys() & new.keys()
    moved = sorted(name for name in kept if old[name][1] != new[name][1])
    return {
        "cells_added": len(new.keys() - old.keys()),
        "cells_removed": len(old.keys() - new.keys()),
        "cells_resized": sum(old[name][0] != new[name][0] for name in kept),
        "cells_moved": len(moved),
        "nets_rerouted": len(changed(was["routes"], now["routes"])),
        "nets_reconnected": len(changed(was["connections"], now["connections"])),
        "pins_changed": len(changed(was["pins"], now["pins"])),
        "special_nets_changed": len(changed(was["special"], now["special"])),
        "outline_changed": int(was["outline"] != now["outline"]),
    }, moved


def main():
    parser = argparse.ArgumentParser(description="Counts what changed between two DEFs of one design.")
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()
    try:
        was, now = read(args.start), read(args.final)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"def_changes: {error}")

    counts, moved = figures(was, now)
    for name, value in counts.items():
        print(f"DEF_CHANGES {name} {value}")
    for name in moved[:10]:
        place = (" ".join(side["cells"][name][1] or ("unplaced",)) for side in (was, now))
        print(f"DEF_MOVED {name} from {next(place)} to {next(place)}")


if __name__ == "__main__":
    main()

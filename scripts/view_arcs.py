import argparse
import sys

import liberty_reader

# INPUTS AND OUTPUTS OF THE NAMED ARCS
# A constraint table is read along its data slew and a delay table along its load, both at an
# ideal clock (the first related slew). The load axis counts the port's own capacitance, so the
# timer gets the load beyond it.
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


class ArcError(Exception):
    pass


def cell_of(library, top):
    cells = [cell for cell in library.children("cell") if cell.name == top]
    if len(cells) != 1:
        raise ArcError(f"{len(cells)} cells named {top}")
    return cells[0]


def find_pin(cell, name):
    for pin in cell.children("pin"):
        if pin.name == name:
            return pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if pin.name == name:
                return pin
    raise ArcError(f"no pin {name}")


def arcs(library, top, port, clock):
    """(check, edge, x, value) along the first row of each table of the arc."""
    pin = find_pin(cell_of(library, top), port)
    found = []
    for timing in pin.children("timing"):
        if timing.attributes.get("related_pin") != clock:
            continue
        kind = timing.attributes.get("timing_type")
        if kind in CHECKS:
            check = CHECKS[kind]
            groups = {"rise": "rise_constraint", "fall": "fall_constraint"}
            offset = 0.0
        elif kind == "rising_edge":
            check = "early" if "sdf_cond" in timing.attributes else "late"
            groups = {"rise": "cell_rise", "fall": "cell_fall"}
            offset = float(pin.attributes["capacitance"])
        else:
            continue
        for edge, group_kind in groups.items():
            tables = timing.children(group_kind)
            if len(tables) != 1:
                raise ArcError(f"{port} {check} has {len(tables)} {group_kind} tables")
            axes, variables, rows = liberty_reader.table(library, tables[0])
            if len(axes) != 2 or len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
                raise ArcError(f"{port} {check} {edge}: table and axes differ in size")
            if variables[0] not in ("related_pin_transition", "input_net_transition") or axes[0][0] != 0.0:
                raise ArcError(f"{port} {check} {edge}: the first axis is {variables[0]} from {axes[0][0]}")
            for x, value in zip(axes[1], rows[0]):
                if x - offset < -1e-6:
                    raise ArcError(f"{port} {check} {edge}: load {x} under the pin's own {offset}")
                found.append((check, edge, round(max(x - offset, 0.0), 4), value))
    expected = {"setup", "hold"} if pin.attributes.get("direction") == "input" else {"late", "early"}
    missing = expected - {check for check, _, _, _ in found}
    if missing:
        raise ArcError(f"{port} has no {' or '.join(sorted(missing))} arc to {clock}")
    return found


def parse_arc_names(names):
    pairs = []
    for name in names:
        port, _, clock = name.rpartition(":")
        if not port or not clock:
            raise ArcError(f"arc '{name}' is not PORT:CLOCK")
        pairs.append((port, clock))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["points", "compare"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--arcs", nargs="+", required=True, help="PORT:CLOCK")
    parser.add_argument("--points", help="points for the timer (points)")
    parser.add_argument("--measured", help="the timer's figures (compare)")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    try:
        library = liberty_reader.read(args.liberty)
        wanted = []
        for port, clock in parse_arc_names(args.arcs):
            wanted += [(port, clock, *arc) for arc in arcs(library, args.top, port, clock)]
    except (ArcError, liberty_reader.LibertyError, OSError, KeyError, ValueError) as error:
        print(f"VIEW_ARCS FAIL {args.liberty}: {error}")
        return 1

    if args.mode == "points":
        with open(args.points, "w") as file:
            for port, clock, check, edge, x, _ in wanted:
                file.write(f"{port} {clock} {check} {edge} {x}\n")
        print(f"VIEW_ARCS {len(wanted)} points from {args.liberty}")
        return 0

    # COMPARISON
    measured = {}
    try:
        for line in open(args.measured):
            words = line.split()
            if len(words) != 6:
                raise ArcError(f"unread line '{line.strip()}'")
            port, clock, check, edge, x, figure = words
            measured[(port, clock, check, edge, round(float(x), 4))] = None if figure == "none" else float(figure)
    except (ArcError, OSError, ValueError) as error:
        print(f"VIEW_ARCS FAIL {args.measured}: {error}")
        return 1

    faults = 0
    worst = {}
    for port, clock, check, edge, x, value in wanted:
        key = (port, clock, check, edge, x)
        figure = measured.get(key)
        unit = "fF" if check in ("late", "early") else "ps"
        if figure is None:
            print(f"VIEW_ARCS FAIL {port} {check} {edge} at {x} {unit}: no figure from the timer")
            faults += 1
            continue
        difference = value - figure
        arc = (port, clock, check)
        worst[arc] = max(worst.get(arc, 0.0), abs(difference))
        if abs(difference) > args.tolerance:
            print(f"VIEW_ARCS FAIL {port} {check} {edge} to {clock} at {x} {unit}: "
                  f"view {value:.2f}, block {figure:.2f}, off by {difference:+.2f} ps")
            faults += 1
    for (port, clock, check), difference in worst.items():
        print(f"VIEW_ARCS {port} {check} to {clock}: largest difference {difference:.2f} ps")
    if faults:
        print(f"VIEW_ARCS FAIL {args.liberty}: {faults} of {len(wanted)} points unmeasured or beyond {args.tolerance} ps")
        return 1
    print(f"VIEW_ARCS PASS {args.liberty}: {len(wanted)} points within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

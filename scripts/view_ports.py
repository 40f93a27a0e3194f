import argparse
import re
import sys

import liberty_reader

BIT = re.compile(r"^(.*)\[(\d+)\]$")


class ViewError(Exception):
    pass


class Ports:
    """Signal bits with their direction (None where the format gives none), declared buses and supplies."""

    def __init__(self, label):
        self.label = label
        self.bits = {}
        self.buses = {}
        self.supplies = set()

    def add(self, name, direction):
        if direction is not None and self.bits.get(name) not in (None, direction):
            raise ViewError(f"{self.label}: {name} is both {self.bits[name]} and {direction}")
        if direction is not None or name not in self.bits:
            self.bits[name] = direction

    def declare_bus(self, base, high, low, direction):
        if base in self.buses:
            raise ViewError(f"{self.label}: bus {base} is declared twice")
        self.buses[base] = (high, low)
        for index in range(min(high, low), max(high, low) + 1):
            self.add(f"{base}[{index}]", direction)


DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}


def direction_of(word, label, name):
    direction = DIRECTIONS.get(word.lower())
    if direction is None:
        raise ViewError(f"{label}: {name} has direction '{word}'")
    return direction


# LEF
def read_lef(path, top):
    ports = Ports(path)
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if macro is None:
        raise ViewError(f"{path}: no MACRO {top}")
    found = 0
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", macro.group(1), re.M | re.S):
        name, body, end = pin.groups()
        if end != name:
            raise ViewError(f"{path}: PIN {name} ends as {end}")
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        if direction is None:
            raise ViewError(f"{path}: PIN {name} has no DIRECTION")
        if "PORT" not in body:
            raise ViewError(f"{path}: PIN {name} has no shape")
        if use is not None and use.group(1) in ("POWER", "GROUND"):
            ports.supplies.add(name)
        else:
            ports.add(name, direction_of(direction.group(1), path, name))
        found += 1
    if found != len(re.findall(r"^\s*PIN\s", macro.group(1), re.M)):
        raise ViewError(f"{path}: a PIN of {top} could not be read")
    return ports


# LIBERTY
def read_liberty(path, top):
    ports = Ports(path)
    try:
        library = liberty_reader.read(path)
    except liberty_reader.LibertyError as error:
        raise ViewError(f"{path}: {error}")
    cells = [cell for cell in library.children("cell") if cell.name == top]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}")
    cell = cells[0]
    types = {group.name: group for group in library.children("type")}
    for supply in cell.children("pg_pin"):
        ports.supplies.add(supply.name)
    for pin in cell.children("pin"):
        ports.add(pin.name, direction_of(pin.attributes.get("direction", "?"), path, pin.name))
    for bus in cell.children("bus"):
        kind = types.get(bus.attributes.get("bus_type"))
        if kind is None:
            raise ViewError(f"{path}: bus {bus.name} has no type")
        width = int(kind.attributes["bit_width"])
        high, low = int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])
        if abs(high - low) + 1 != width:
            raise ViewError(f"{path}: type {kind.name} is {width} bits wide but runs from {high} to {low}")
        direction = direction_of(bus.attributes.get("direction", "?"), path, bus.name)
        ports.declare_bus(bus.name, high, low, direction)
        members = {pin.name for pin in bus.children("pin")}
        expected = {f"{bus.name}[{index}]" for index in range(min(high, low), max(high, low) + 1)}
        for name in sorted(expected - members):
            raise ViewError(f"{path}: bus {bus.name} has no pin {name}")
        for name in sorted(members - expected):
            raise ViewError(f"{path}: bus {bus.name} holds {name}, outside its type")
        for pin in bus.children("pin"):
            if "direction" in pin.attributes:
                ports.add(pin.name, direction_of(pin.attributes["direction"], path, pin.name))
    return ports


# VERILOG
# Only the port list and the declarations at the head of the module are read.
def read_verilog(path, top, supplies):
    ports = Ports(path)
    with open(path) as file:
        head = []
        inside = False
        for line in file:
            if not inside:
                if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                    head.append(line)
                continue
            if re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*[\w\\$]+\s+[\w\\$]+\s*\(", line):
                break
            head.append(line)
    if not inside:
        raise ViewError(f"{path}: no module {top}")
    text = re.sub(r"//[^\n]*", "", "".join(head))
    header = re.match(rf"\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*)", text, re.S)
    if header is None:
        raise ViewError(f"{path}: the port list of {top} could not be read")
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]
    declared = set()
    for statement in header.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", statement, re.S)
        if match is None:
            raise ViewError(f"{path}: unread declaration '{' '.join(statement.split())}'")
        word, high, low, name = match.groups()
        declared.add(name)
        if name in supplies:
            ports.supplies.add(name)
        elif high is None:
            ports.add(name, word)
        else:
            ports.declare_bus(name, int(high), int(low), word)
    if set(listed) != declared:
        raise ViewError(f"{path}: port list and declarations differ in {sorted(set(listed) ^ declared)}")
    return ports


# SDC
# The hand-off constraints hold plain SDC only. A command outside this list (source, a procedure,
# set or any other Tcl) fails the check, since the file must stand alone.
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_clock_gating_check", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_load", "set_driving_cell", "set_input_transition", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_sense", "group_path",
}
INPUT_COMMANDS = {"create_clock", "set_input_delay", "set_driving_cell", "set_input_transition"}
OUTPUT_COMMANDS = {"set_output_delay", "set_load"}


def read_sdc(path):
    ports = Ports(path)
    command = ""
    for number, line in enumerate(open(path), 1):
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        command += line.rstrip("\n")
        if command.endswith("\\"):
            command = command[:-1] + " "
            continue
        words = command.split()
        if words[0] not in SDC_COMMANDS:
            raise ViewError(f"{path}:{number}: '{words[0]}' is not a plain SDC command")
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        if ";" in bare or re.search(r"\[(?!get_|list\b|all_)", bare):
            raise ViewError(f"{path}:{number}: a command holds Tcl beyond object queries")
        direction = "input" if words[0] in INPUT_COMMANDS else "output" if words[0] in OUTPUT_COMMANDS else None
        for query in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", command):
            for name in query.strip("{}").split():
                if any(character in name for character in "*?"):
                    raise ViewError(f"{path}:{number}: port pattern {name}, expected whole names")
                ports.add(name, direction)
        command = ""
    if command:
        raise ViewError(f"{path}: the file ends inside a command")
    return ports


# COMPARISON
def buses(ports):
    widths = {}
    for name in ports.bits:
        match = BIT.match(name)
        if match:
            widths.setdefault(match.group(1), set()).add(int(match.group(2)))
    return widths


def compare(views):
    faults = []
    widths = {view.label: buses(view) for view in views}
    union = set().union(*(view.bits for view in views))
    for view in views:
        for name in sorted(union - set(view.bits)):
            holders = [other.label for other in views if name in other.bits]
            faults.append(f"{view.label}: no port {name} (in {len(holders)} other views)")

    for name in sorted(union):
        given = {view.label: view.bits[name] for view in views if view.bits.get(name)}
        if len(set(given.values())) > 1:
            faults.append(f"{name}: directions differ: " + ", ".join(f"{label} {direction}" for label, direction in given.items()))

    for view in views:
        for base, (high, low) in view.buses.items():
            for other in views:
                indices = widths[other.label].get(base)
                if indices and len(indices) != abs(high - low) + 1:
                    faults.append(f"{base}: {abs(high - low) + 1} bits wide in {view.label}, {len(indices)} in {other.label}")
    for base in sorted(set().union(*widths.values())):
        for view in views:
            indices = widths[view.label].get(base)
            if indices and indices != set(range(len(indices))):
                faults.append(f"{view.label}: bus {base} does not run from 0 to {len(indices) - 1}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--verilog", required=True, help="netlist without physical cells")
    parser.add_argument("--physical-verilog", required=True, help="netlist with physical cells and supplies")
    parser.add_argument("--sdc", nargs="+", required=True)
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef, args.top)
        libraries = [read_liberty(path, args.top) for path in args.liberty]
        logical = read_verilog(args.verilog, args.top, set())
        physical = read_verilog(args.physical_verilog, args.top, lef.supplies)
        constraints = [read_sdc(path) for path in args.sdc]
    except (ViewError, OSError) as error:
        print(f"VIEW_PORTS FAIL {error}")
        return 1

    views = [lef, *libraries, logical, physical, *constraints]
    faults = compare(views)

    # Supplies stand in the abstract, the timing views and the physical netlist only.
    for view in [*libraries, physical]:
        if view.supplies != lef.supplies:
            faults.append(f"{view.label}: supplies {sorted(view.supplies)}, the abstract has {sorted(lef.supplies)}")
    if not lef.supplies:
        faults.append(f"{lef.label}: no supply pin")
    for view in [logical, *constraints]:
        for name in sorted(set(view.bits) & lef.supplies):
            faults.append(f"{view.label}: supply {name} among the signal ports")

    for view in views:
        inputs = sum(1 for direction in view.bits.values() if direction == "input")
        outputs = sum(1 for direction in view.bits.values() if direction == "output")
        other = len(view.bits) - inputs - outputs
        print(f"VIEW_PORTS {view.label}: {len(view.bits)} bits ({inputs} in, {outputs} out, {other} without direction), "
              f"{len(buses(view))} buses, supplies {' '.join(sorted(view.supplies)) or '-'}")
    for fault in faults:
        print(f"VIEW_PORTS FAIL {fault}")
    if faults:
        return 1
    print(f"VIEW_PORTS PASS {len(views)} views agree on {len(lef.bits)} signal bits and {len(lef.supplies)} supplies")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

# Ports by interface, in the order of the pin table.
INTERFACES = (
    ("clocks and resets", ("clk_core", "pclk", "rst_core_n", "rst_apb_n")),
    ("ingest", ("s_axis_tdata", "s_axis_tvalid", "s_axis_tlast", "s_axis_tready")),
    ("egress", ("m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tready")),
    ("slot strobe", ("slot_start",)),
    ("APB", ("apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready",
             "apb_pslverr")),
    ("status", ("status_irq", "status_busy")),
    ("test", ("test_mode", "scan_en", "scan_in", "scan_out")),
)
EDGES = {"W": "west", "E": "east", "S": "south", "N": "north"}

# Pins of one bus further apart than this are listed as separate ranges.
CLUSTER_GAP_UM = 10.0

# Chains 0 to 14 shift on clk_core, chain 15 on pclk.
CHAIN_CLOCKS = ["clk_core"] * 15 + ["pclk"]

POWER_GROUPS = (("clock_power_mw", "clock tree"), ("sequential_power_mw", "registers"),
                ("combinational_power_mw", "logic"), ("macro_power_mw", "SRAMs (estimate)"))

problems = []


def problem(message):
    problems.append(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def readable(path, what):
    if not os.path.isfile(path):
        problem(f"no {what} at {path}")
        return False
    return True


# ABSTRACT

def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        problem(f"{path}: no SIZE line")
        return None
    width, height = float(size[1]), float(size[2])
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match[1], match[2]
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        layers = re.findall(r"LAYER (\S+) ;", body)
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)]
        if not direction or not use or len(set(layers)) != 1 or not rects:
            problem(f"{path}: pin {name} has no direction, use, single layer or shape")
            continue
        pins[name] = {"direction": direction[1].lower(), "use": use[1].lower(), "layer": layers[0], "rects": rects}
    if not pins:
        problem(f"{path}: no pins")
    return {"width": width, "height": height, "pins": pins}


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if x0 == 0:
        return "W", (y0 + y1) / 2
    if x1 == width:
        return "E", (y0 + y1) / 2
    if y0 == 0:
        return "S", (x0 + x1) / 2
    if y1 == height:
        return "N", (x0 + x1) / 2
    return None, None


def ranges(positions):
    positions = sorted(positions)
    groups = [[positions[0]]]
    for position in positions[1:]:
        if position - groups[-1][-1] > CLUSTER_GAP_UM:
            groups.append([])
        groups[-1].append(position)
    return ", ".join(f"{group[0]:.3f}" if len(group) == 1 else f"{group[0]:.3f} to {group[-1]:.3f}"
                     for group in groups)


def pin_rows(lef):
    buses = {}
    for name, pin in lef["pins"].items():
        if pin["use"] != "signal":
            continue
        bus = re.sub(r"\[\d+\]$", "", name)
        edge, position = edge_of(pin["rects"][0], lef["width"], lef["height"])
        if edge is None:
            problem(f"pin {name} does not touch the block's edge")
            continue
        buses.setdefault(bus, []).append((edge, pin["layer"], pin["direction"], position, pin["rects"][0]))

    listed = {bus for _, names in INTERFACES for bus in names}
    for bus in sorted(set(buses) - listed):
        problem(f"pin {bus} belongs to no interface of the pin table")

    rows = []
    sizes = set()
    for interface, names in INTERFACES:
        for bus in names:
            if bus not in buses:
                problem(f"the abstract has no pin {bus}")
                continue
            bits = buses[bus]
            edges = {bit[0] for bit in bits}
            layers = {bit[1] for bit in bits}
            directions = {bit[2] for bit in bits}
            if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
                problem(f"bus {bus} spreads over edges {sorted(edges)} or layers {sorted(layers)}")
                continue
            for bit in bits:
                x0, y0, x1, y1 = bit[4]
                sizes.add(tuple(sorted((round(x1 - x0, 3), round(y1 - y0, 3)))))
            rows.append([interface, bus, str(len(bits)), directions.pop(), EDGES[edges.pop()], layers.pop(),
                         ranges([bit[3] for bit in bits])])
    return rows, sizes


def supply_rows(lef):
    rows = []
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] not in ("power", "ground"):
            continue
        widths = {round(x1 - x0, 3) for x0, y0, x1, y1 in pin["rects"]}
        centres = sorted((x0 + x1) / 2 for x0, y0, x1, y1 in pin["rects"])
        spans = {(y0, y1) for x0, y0, x1, y1 in pin["rects"]}
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(widths) != 1 or len(spans) != 1 or len(pitches) > 1:
            problem(f"supply pin {name} is not one set of equal straps at one pitch")
            continue
        y0, y1 = spans.pop()
        rows.append([name, pin["layer"], str(len(centres)), f"{widths.pop():.3f}",
                     f"{pitches.pop():.3f}" if pitches else "", f"{centres[0]:.3f} to {centres[-1]:.3f}",
                     f"{y0:.3f} to {y1:.3f}"])
    if not rows:
        problem("the abstract has no supply pins")
    return rows


# CLOCK REPORT

CLOCK_LINES = (
    ("sinks", r"CLOCK (\w+) (\w+) sinks (\d+) \(SRAM pins (\d+)\), insertion ([\d.]+) ps at \S+"),
    ("earliest", r"CLOCK (\w+) (\w+) earliest ([\d.]+) ps at \S+, skew ([\d.]+) ps"),
    ("sram", r"CLOCK (\w+) (\w+) SRAM clock pins ([\d.]+) to ([\d.]+) ps"),
    ("no_slew", r"CLOCK (\w+) (\w+) no clock-path slew limit in the constraints"),
    ("slew", r"CLOCK (\w+) (\w+) slew at \d+ tree pins, worst ([\d.]+) ps at \S+, limit ([\d.]+) ps"),
    ("verdict", r"CLOCK (\w+) (\w+) (PASS|FAIL)"),
    ("failure", r"CLOCK (\w+) (\w+) FAIL .*"),
    ("failure", r"CLOCK FAIL .*"),
)


def read_clock_logs(paths, corners, modes, database):
    reports = {}
    for path in paths:
        if not readable(path, "clock report"):
            continue
        if os.path.exists(database) and os.path.getmtime(path) < os.path.getmtime(database):
            problem(f"{path} is older than {database}")
        seen = set()
        for line in open(path):
            line = line.rstrip("\n")
            if not line.startswith("CLOCK"):
                continue
            for kind, pattern in CLOCK_LINES:
                match = re.fullmatch(pattern, line)
                if match:
                    break
            else:
                problem(f"{path}: a line that can't be read: {line}")
                continue
            if kind == "failure":
                continue
            key = (match[1], match[2])
            if key in reports and key not in seen:
                problem(f"{path}: {key[0]} {key[1]} is reported in another log too")
            seen.add(key)
            figures = reports.setdefault(key, {})
            if kind in figures:
                problem(f"{path}: two {kind} lines for {key[0]} {key[1]}")
            figures[kind] = match.groups()[2:]

    rows = []
    with_slew = any("slew" in figures for figures in reports.values())
    for corner in corners:
        for mode in modes:
            figures = reports.get((corner, mode))
            if figures is None:
                problem(f"the clock report has no corner {corner} in mode {mode}")
                continue
            needed = ("sinks", "earliest", "sram", "verdict", "slew" if with_slew else "no_slew")
            missing = [kind for kind in needed if kind not in figures]
            if missing:
                problem(f"the clock report of {corner} {mode} has no {', '.join(missing)} line")
                continue
            sinks, sram_pins, insertion = figures["sinks"]
            earliest, skew = figures["earliest"]
            row = [corner.upper(), mode, f"{float(earliest):.1f}", f"{float(insertion):.1f}", f"{float(skew):.1f}",
                   f"{float(figures['sram'][0]):.1f} to {float(figures['sram'][1]):.1f}"]
            if with_slew:
                row.append(f"{float(figures['slew'][0]):.1f}")
            row.append(figures["verdict"][0])
            rows.append(row)
    return rows, with_slew


# SIGN-OFF REPORT

def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        problem(f"the sign-off report has no figure {name}")
        return None
    return float(value)


def item_text(report, check, name):
    for item in report.get("checks", {}).get(check, {}).get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    problem(f"the sign-off report has no item {check} {name}")
    return None


def port_clock_rows(report, corners, modes):
    rows = []
    for corner in corners:
        for mode in modes:
            row = [corner.upper(), mode]
            for clock in ("clk_core", "pclk"):
                mean = figure(report, f"clock_arrival_{clock}_{mode}_{corner.upper()}_ns")
                text = item_text(report, "clocks", f"port_skew/{mode}/{corner.upper()}/{clock}")
                spread = re.match(r"([\d.]+) ns ", text) if text is not None else None
                if text is not None and not spread:
                    problem(f"the port skew of {clock} at {corner} {mode} can't be read: {text}")
                if mean is None or not spread:
                    row = None
                    break
                row += [f"{mean * 1000:.1f}", f"{float(spread[1]) * 1000:.1f}"]
            if row:
                rows.append(row)
    return rows


def power_rows(report):
    text = item_text(report, "power", "total")
    run = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", text or "")
    if text is not None and not run:
        problem(f"the power total can't be read: {text}")
    total = figure(report, "power_mw")
    leakage = figure(report, "leakage_power_mw")
    workload = figure(report, "workload_ns")
    rows = [["total", f"{total:.1f}" if total is not None else ""]]
    for name, label in POWER_GROUPS:
        value = figure(report, name)
        rows.append([label, f"{value:.1f}" if value is not None else ""])
    rows.append(["of the total, leakage", f"{leakage:.2f}" if leakage is not None else ""])
    if not run or workload is None:
        return rows, None
    return rows, {"run": run[2], "mode": run[3], "corner": run[4], "microseconds": workload / 1000}


def ir_rows(report, rails):
    rows = []
    for rail in rails:
        text = item_text(report, "ir", f"drop/{rail}")
        if text is None:
            continue
        drop = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", text)
        if not drop:
            problem(f"the IR drop of {rail} can't be read: {text}")
            continue
        rows.append([rail, f"{float(drop[1]):.2f}", f"{float(drop[3]):.1f}", f"{float(drop[2]):g}",
                     f"{drop[4]} at ({drop[5]}, {drop[6]})"])
    return rows


# SCAN SHIFT SIMULATION

def scan_rows(path, database):
    if not readable(path, "scan shift log"):
        return [], None
    if os.path.exists(database) and os.path.getmtime(path) < os.path.getmtime(database):
        problem(f"{path} is older than {database}")
    chains = {}
    summary = None
    for line in open(path):
        line = line.rstrip("\n")
        if not line.startswith("SCAN"):
            continue
        chain = re.fullmatch(r"SCAN chain (\d+): (\d+) flops, (not inverted|inverted)", line)
        passed = re.fullmatch(r"SCAN PASS: (\d+) chains, (\d+) flops, (\d+) cycles", line)
        if chain:
            if int(chain[1]) in chains:
                problem(f"{path}: chain {chain[1]} is reported twice")
            chains[int(chain[1])] = (int(chain[2]), chain[3] == "inverted")
        elif passed:
            summary = [int(value) for value in passed.groups()]
        else:
            problem(f"{path}: the scan shift simulation did not pass or gave a line that can't be read: {line}")
    if summary is None:
        problem(f"{path}: no SCAN PASS line")
        return [], None
    count, flops, cycles = summary
    if count != len(CHAIN_CLOCKS) or sorted(chains) != list(range(count)):
        problem(f"{path}: expected chains 0 to {len(CHAIN_CLOCKS) - 1}, found {sorted(chains)} of {count}")
        return [], None
    if sum(length for length, _ in chains.values()) != flops:
        problem(f"{path}: the chains do not add up to {flops} flops")

    # Neighboring chains that agree in clock, length and polarity share a row.
    rows = []
    for index in range(count):
        length, inverted = chains[index]
        key = (CHAIN_CLOCKS[index], length, inverted)
        if rows and rows[-1][0] == key:
            rows[-1][2] = index
        else:
            rows.append([key, index, index])
    table = [[str(first) if first == last else f"{first} to {last}", clock, f"{length:,}",
              "inverted" if inverted else "as shifted in"]
             for (clock, length, inverted), first, last in rows]
    return table, {"chains": count, "flops": flops, "cycles": cycles}


# CHECKSUMS

def read_sums(path, names):
    sums = {}
    for line in open(path):
        match = re.fullmatch(r"([0-9a-f]{64})\s+\*?(\S+)", line.strip())
        if not match:
            problem(f"{path}: a line that can't be read: {line.strip()}")
            continue
        sums[match[2]] = match[1]
    for name in names:
        if name not in sums:
            problem(f"{path}: no checksum for {name}")
    return sums


# OUTPUT

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines


def part(name, lines):
    return [f".. begin {name}", ""] + lines + ["", f".. end {name}", ""]


def commit_of(out):
    try:
        head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        problem(f"the commit can't be read: {error}")
        return ""
    changed = [line[3:] for line in status.stdout.splitlines() if line[3:] != os.path.normpath(out)]
    return head.stdout.strip() + (", with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sums", required=True)
    parser.add_argument("--sum-files", nargs="+", required=True)
    parser.add_argument("--clock-logs", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--scan-log", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database = os.path.join(args.build, "5_4_recover.odb")
    gds = os.path.join(args.build, "olkhon_pre.gds")
    spef = os.path.join(args.build, "5_4_recover.spef")
    for path, what in ((database, "database"), (gds, "GDS"), (spef, "SPEF")):
        readable(path, what)

    # ABSTRACT
    lef = read_lef(args.lef) if readable(args.lef, "abstract") else None
    pins, sizes, supplies = [], set(), []
    if lef:
        pins, sizes = pin_rows(lef)
        supplies = supply_rows(lef)

    # CLOCKS
    clocks, with_slew = read_clock_logs(args.clock_logs, args.corners, args.modes, database)

    # SIGN-OFF FIGURES
    report = {}
    if readable(args.signoff_report, "sign-off report"):
        try:
            report = json.load(open(args.signoff_report))
        except json.JSONDecodeError as error:
            problem(f"{args.signoff_report}: {error}")
        if not isinstance(report, dict):
            problem(f"{args.signoff_report} is not a sign-off report")
            report = {}
    verdict = report.get("verdict")
    if report and verdict not in ("PASS", "FAIL"):
        problem("the sign-off report has no verdict")
    port_clocks = port_clock_rows(report, args.corners, args.modes) if report else []
    power, workload = power_rows(report) if report else ([], None)
    rails = [name for name, pin in sorted(lef["pins"].items()) if pin["use"] in ("power", "ground")] if lef else []
    drops = ir_rows(report, rails) if report else []

    # SCAN
    chains, scan = scan_rows(args.scan_log, database)

    # CHECKSUMS
    sums = read_sums(args.sums, args.sum_files) if readable(args.sums, "checksum file") else {}

    # The views, the build folder and the sign-off report must describe one database.
    if lef and report:
        for axis in ("width", "height"):
            value = figure(report, f"die_{axis}_um")
            if value is not None and abs(value - lef[axis]) > 0.0005:
                problem(f"the abstract is {lef[axis]} um in {axis}, the signed-off die {value} um")
    if "olkhon_pre.gds" in sums and os.path.isfile(gds) and sha256(gds) != sums["olkhon_pre.gds"]:
        problem(f"{args.sums} lists another GDS than {gds}")
    if "olkhon_pre.spef" in sums and os.path.isfile(spef) and sha256(spef) != sums["olkhon_pre.spef"]:
        problem(f"{args.sums} lists another SPEF than {spef}")
    if report and "olkhon_pre.gds" in sums:
        signed = [value for path, value in report.get("inputs", {}).items() if path.endswith("olkhon_pre.gds")]
        if signed != [sums["olkhon_pre.gds"]]:
            problem(f"{args.signoff_report} was not run on the GDS that {args.sums} lists")

    commit = commit_of(args.out)

    if problems:
        for message in problems:
            print(f"INTEGRATION_FIGURES FAIL {message}")
        count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
        print(f"INTEGRATION_FIGURES FAIL {count}, {args.out} not written")
        return 1

    lines = [f".. Generated by make integration-figures from {args.build}, {os.path.dirname(args.lef) or '.'}/ and",
             f"   {args.signoff_report} at commit {commit}.",
             "   Run the target again rather than editing this file.", ""]

    lines += part("source", [f"The figures were read from the database in ``{args.build}``, on which the sign-off "
                             f"command gave {verdict}."])

    size = ", ".join(f"{a:.3f} x {b:.3f} um" for a, b in sorted(sizes))
    lines += part("pins", [
        f"The abstract is {lef['width']:.3f} x {lef['height']:.3f} um. Every signal pin is a {size} shape at",
        "the edge. A position is the pin centre in um from the south-west corner, along the edge.", ""]
        + list_table(["interface", "port", "bits", "direction", "edge", "layer", "position (um)"], pins))

    lines += part("supply", list_table(
        ["net", "layer", "straps", "width (um)", "pitch (um)", "strap centres, x (um)", "extent, y (um)"], supplies))

    header = ["corner", "mode", "earliest (ps)", "insertion (ps)", "skew (ps)", "SRAM clock pins (ps)"]
    if with_slew:
        header.append("worst tree slew (ps)")
    lines += part("clock-tree", list_table(header + ["result"], clocks))

    lines += part("port-clocks", list_table(
        ["corner", "mode", "clk_core mean (ps)", "clk_core port skew (ps)", "pclk mean (ps)", "pclk port skew (ps)"],
        port_clocks))

    lines += part("power", [
        f"Power of the {workload['run'].split('=')[-1]} run ({workload['microseconds']:.1f} us) in mode "
        f"{workload['mode']} at {workload['corner']}:", ""]
        + list_table(["part", "power (mW)"], power)
        + ["", "Static IR drop at that power:", ""]
        + list_table(["rail", "drop (%)", "drop (mV)", "limit (%)", "worst point (um)"], drops))

    lines += part("scan", [
        f"The shift simulation passed {scan['flops']:,} flops in {scan['chains']} chains in "
        f"{scan['cycles']:,} cycles.", ""]
        + list_table(["chain", "clock", "flops", "scan_out"], chains))

    lines += part("checksums", list_table(["file", "sha256"],
                                          [[f"``{name}``", f"``{sums[name]}``"] for name in args.sum_files]))

    temporary = args.out + ".new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(temporary, args.out)
    print(f"INTEGRATION_FIGURES wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

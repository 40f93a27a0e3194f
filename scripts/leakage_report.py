import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

import def_changes

STAGES = (("5_3_eco", "closed"), ("5_4_recover", "recovered"))
FLAVORS = ("RVT", "LVT", "SLVT")
SLACKS = [(corner, mode) for corner in ("ss", "ff") for mode in ("func", "shift")]
FROZEN_FIGURES = (("cells_resized", "cells resized"), ("cells_moved", "cells moved"), ("cells_added", "cells added"),
                  ("cells_removed", "cells removed"), ("nets_rerouted", "nets rerouted"))


def fail(message):
    sys.exit(f"leakage_report: {message}")


def read_figures(path):
    figures = {"leakage": {}, "flavors": {}, "mix": {}, "limits": {}, "verdict": {}, "slack": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LEAKAGE" and len(words) == 10:
            figures["leakage"][words[1]] = {words[i]: float(words[i + 1]) for i in range(2, 10, 2)}
        elif words[0] == "LEAKAGE_VT" and len(words) == 7:
            figures["flavors"][words[1], words[2]] = int(words[4]), float(words[6])
        elif words[0] == "VT_MIX" and len(words) >= 6 and words[2] in FLAVORS:
            figures["mix"][words[1], words[2]] = int(words[3])
            if match := re.search(r"(pass|FAIL), (max|min) ([\d.]+)%", line):
                figures["limits"][words[2]] = match[2], float(match[3])
        elif words[0] == "VT_MIX" and len(words) >= 4 and words[2] == "other":
            figures["mix"][words[1], "other"] = int(words[3])
        elif words[0] == "VT_MIX" and len(words) >= 4 and words[2] == "cells":
            figures["mix"][words[1], "cells"] = int(words[3].rstrip(","))
        elif words[0] == "VT_MIX" and len(words) == 3 and words[2] in ("PASS", "FAIL"):
            figures["verdict"][words[1]] = words[2]
        elif words[0] == "SLACK" and len(words) == 8:
            figures["slack"][words[1], words[2], words[3]] = float(words[5]), float(words[7])
        elif words[0] in ("LEAKAGE", "LEAKAGE_VT", "VT_MIX", "SLACK"):
            fail(f"{path}: a line that can't be read: {line.strip()}")

    for stage, _ in STAGES:
        if stage not in figures["leakage"] or stage not in figures["verdict"]:
            fail(f"{path}: no leakage or Vt mix verdict for {stage}")
        for flavor in FLAVORS:
            if (stage, flavor) not in figures["flavors"] or (stage, flavor) not in figures["mix"]:
                fail(f"{path}: no {flavor} figures for {stage}")
            if figures["flavors"][stage, flavor][0] != figures["mix"][stage, flavor]:
                fail(f"{path}: {stage} {flavor}: the leakage session counts {figures['flavors'][stage, flavor][0]} cells, "
                     f"the Vt mix {figures['mix'][stage, flavor]}")
        counted = sum(figures["mix"].get((stage, flavor), 0) for flavor in (*FLAVORS, "other"))
        if figures["mix"].get((stage, "cells")) != counted:
            fail(f"{path}: {stage}: the Vt mix gives no total, or one that is not the sum of its flavors")
        for corner, mode in SLACKS:
            if (stage, corner, mode) not in figures["slack"]:
                fail(f"{path}: no slack for {stage} at {corner} in {mode}")
        if (stage, "fill") not in figures["flavors"]:
            fail(f"{path}: no fill, decap and tap leakage for {stage}")
        by_flavor = sum(leakage for _, leakage in (figures["flavors"][stage, name] for name in (*FLAVORS, "other", "fill")
                                                    if (stage, name) in figures["flavors"]))
        cells = figures["leakage"][stage]["cells_uW"]
        if abs(by_flavor - cells) > 0.001 * cells:
            fail(f"{path}: {stage}: leakage by flavor adds up to {by_flavor:.2f} uW, the power report gives {cells:.2f} uW")
    return figures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        while block := data.read(1 << 24):
            digest.update(block)
    return digest.hexdigest()


def signoff_frozen(report_path, run, hashes):
    """Figures and items of sign-off's frozen check, or None and the reason it can't serve."""
    if not report_path:
        return None, "no sign-off report was given"
    if not os.path.exists(report_path):
        return None, f"there is no sign-off report at {report_path}"
    report = json.load(open(report_path))
    checks = report.get("checks", {})
    if "frozen" not in checks or "cells_resized" not in report.get("figures", {}):
        return None, f"the sign-off report at {report_path} has no frozen figures"
    inputs = report.get("inputs", {})
    for stage, _ in STAGES:
        name = os.path.normpath(f"{run}/{stage}.def")
        if inputs.get(name) != hashes[stage]:
            return None, f"the sign-off report at {report_path} was not run on the DEFs of {run}"
    return {"figures": report["figures"], "status": checks["frozen"]["status"], "items": checks["frozen"].get("items", [])}, ""


def git_state():
    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if commit.returncode or status.returncode:
        fail("git can't read the checkout")
    return commit.stdout.strip(), len(status.stdout.splitlines())


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def heading(title, character):
    return [title, character * len(title)]


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines += [f"   * - {row[0]}", *(f"     - {cell}" for cell in row[1:])]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the leakage and Vt mix record of a run.")
    parser.add_argument("--figures", required=True, help="leakage.rpt of the leakage sessions")
    parser.add_argument("--run", required=True, help="the run folder that holds both databases")
    parser.add_argument("--signoff-report", default="", help="report.json of a sign-off run with the frozen check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = read_figures(args.figures)
    hashes = {stage: sha256(f"{args.run}/{stage}.def") for stage, _ in STAGES}
    frozen, why_not = signoff_frozen(args.signoff_report, args.run, hashes)
    if frozen is None:
        try:
            own, moved = def_changes.figures(*(def_changes.read(f"{args.run}/{stage}.def") for stage, _ in STAGES))
        except (OSError, ValueError, IndexError) as error:
            fail(f"DEF comparison: {error}")
    commit, dirty = git_state()

    closed, recovered = (figures["leakage"][stage] for stage, _ in STAGES)
    totals = {stage: figures["mix"][stage, "cells"] for stage, _ in STAGES}
    rows = []
    for flavor in FLAVORS:
        rows.append([f"{flavor} cells"] + [f"{figures['mix'][stage, flavor]:,} ({100.0 * figures['mix'][stage, flavor] / totals[stage]:.1f}%)"
                                           for stage, _ in STAGES])
    if any(figures["mix"].get((stage, "other")) for stage, _ in STAGES):
        rows.append(["cells without a Vt suffix"] + [f"{figures['mix'].get((stage, 'other'), 0):,}" for stage, _ in STAGES])
    rows.append(["cells"] + [f"{totals[stage]:,}" for stage, _ in STAGES])
    for flavor in FLAVORS:
        rows.append([f"{flavor} leakage (uW)"] + [number(figures["flavors"][stage, flavor][1], 2) for stage, _ in STAGES])
    if any(figures["mix"].get((stage, "other")) for stage, _ in STAGES):
        rows.append(["leakage without a Vt suffix (uW)"] + [number(figures["flavors"][stage, "other"][1], 2) for stage, _ in STAGES])
    rows.append(["cell leakage (uW)"] + [number(figures["leakage"][stage]["cells_uW"], 2) for stage, _ in STAGES])
    rows.append(["of which the clock tree (uW)"] + [number(figures["leakage"][stage]["clock_uW"], 2) for stage, _ in STAGES])
    rows.append(["SRAM leakage, estimate (uW)"] + [number(figures["leakage"][stage]["macros_uW"], 0) for stage, _ in STAGES])
    for corner, mode in SLACKS:
        for index, kind in enumerate(("setup", "hold")):
            rows.append([f"{kind} slack, {corner.upper()} {mode} (ps)"]
                        + [f"{figures['slack'][stage, corner, mode][index]:+.1f}" for stage, _ in STAGES])

    saved = closed["cells_uW"] - recovered["cells_uW"]
    clock_share = 100.0 * recovered["clock_uW"] / recovered["cells_uW"]
    limits = " and ".join(f"{flavor} {'at most' if kind == 'max' else 'at least'} {value:g}%"
                          for flavor, (kind, value) in sorted(figures["limits"].items(), key=lambda item: item[0] != "SLVT"))
    missed = [label for stage, label in STAGES if figures["verdict"][stage] != "PASS"]
    if missed:
        mix_text = f"The Vt mix limits ({limits} of the cells) are missed by the {' and the '.join(missed)} database."
    else:
        mix_text = f"Both databases meet the Vt mix limits ({limits} of the cells)."
    setup = [figures["slack"][stage, "ss", "func"][0] for stage, _ in STAGES]
    checkout = f"commit {commit}" + (f", with uncommitted changes to {dirty} tracked files" if dirty else ", clean")

    text = [
        heading("Leakage and Vt mix, closed and recovered", "="),
        f"This record is generated by ``make leakage-report`` and is not edited by hand. It was made from the run "
        f"folder {args.run} with the checkout at {checkout}. The closed database is 5_3_eco, after the ECO stage "
        f"(DEF sha256 {hashes['5_3_eco'][:12]}), and the recovered one is 5_4_recover, after the leakage recovery "
        f"(DEF sha256 {hashes['5_4_recover'][:12]}).",
        "The leakage recovery swaps cells one Vt step up (SLVT to LVT, LVT to RVT) where they have positive slack. "
        "The flavors share their footprint, so the swap keeps every place and wire. The clock tree, fill, taps and "
        "macros are left alone.",
        heading("Figures", "-"),
        "Leakage is read at TT in a session of its own for each database, with the stage's own SPEF. Slack is the "
        "worst over all endpoints at SS and FF, one corner and mode a session, with the same SPEF read at both "
        "corners. Sign-off extracts its own parasitics for each corner, so its slack can differ by a few ps.",
        table(rows, ["figure", "closed (5_3_eco)", "recovered (5_4_recover)"]),
        f"The recovery cuts the cell leakage by {number(saved, 2)} uW ({100.0 * saved / closed['cells_uW']:.1f}%). "
        f"The clock tree, whose cells the recovery does not swap, takes {clock_share:.0f}% of what is left. "
        f"{mix_text} Setup slack at SS in func mode goes from {setup[0]:+.1f} to {setup[1]:+.1f} ps.",
        "The SRAM leakage is an estimate. The macros' Liberty views exist at the typical corner only and carry a "
        "fixed leakage, so the figure does not follow the corner, and the recovery does not change it.",
        heading("Changes against the closed database", "-"),
    ]
    if frozen:
        values = frozen["figures"]
        passed = [item["name"] for item in frozen["items"] if item["status"] == "pass"]
        layers = [name.split("/", 1)[1] for name in passed if name.startswith("layer/")]
        kept = ", ".join(name for name in passed if not name.startswith("layer/"))
        kept += f", and the wires and vias on {', '.join(layers)}" if layers else ""
        text.append(f"The figures come from sign-off's frozen check in {args.signoff_report}, which read the same "
                    f"two DEFs. The check {'passed' if frozen['status'] == 'pass' else 'failed'}."
                    + (f" It found no change in {kept}." if kept else ""))
        broken = [f"- {item['name']}: ``{item['text'][:160]}``" for item in frozen["items"] if item["status"] != "pass"]
        if broken:
            text += ["It found changes in what the configuration keeps:", broken]
    else:
        values = own
        text.append("The figures come from the project's own DEF comparison (scripts/def_changes.py), not from "
                    f"sign-off's frozen check, since {why_not}."
                    + (f" Moved cells include {', '.join(f'``{name}``' for name in moved[:5])}." if moved else ""))
    text.append(table([[label, f"{values[key]:,}"] for key, label in FROZEN_FIGURES], ["change", "count"]))

    # A list is written as it is, a string is a paragraph.
    blocks = ["\n".join(part) if isinstance(part, list) else
              textwrap.fill(part, 88, break_long_words=False, break_on_hyphens=False) for part in text]
    with open(args.out, "w") as out:
        out.write("\n\n".join(blocks) + "\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the design description of an ECO's source copy with paths from the project root."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = os.path.dirname(args.design)
    design = json.load(open(args.design))

    def moved(path):
        copied = os.path.join(root, path)
        return copied if os.path.exists(copied) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = os.path.join(root, "tests", "cases")
    if not os.path.isdir(cases):
        sys.exit("eco_design: no cases in %s" % cases)
    bench["defines"] = bench.get("defines", []) + ["CASES_DIR=%s" % cases]
    for macro in design["macros"]:
        macro["model"] = moved(macro["model"])

    for path in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.exists(path):
            sys.exit("eco_design: %s does not exist" % path)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()

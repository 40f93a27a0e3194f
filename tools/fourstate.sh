#!/bin/sh
# Usage: tools/fourstate.sh [ROOT]. ROOT holds design.json and the sources
# (default: this checkout); the run ends with status 1 on any failed check.
set -e
root=${1:-.}
out=build/tb/fourstate
mkdir -p "$out"

# RTL AND MACRO MODELS FROM DESIGN.JSON
python3 - "$root" > "$out/rtl.f" <<'PY'
import json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
models = sorted(m for m in os.listdir(os.path.join(root, "rtl", "models")) if m.endswith(".sv"))
for name in [os.path.join("rtl", "models", m) for m in models] + design["files"]:
    print(os.path.join(root, name))
PY

poppy sim -F "$root/tools/fourstate.f" -f "$out/rtl.f" --seed 1 > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
grep -q "FOURSTATE PASS" "$out/run.log" && [ -z "$status" ]

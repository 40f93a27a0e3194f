#!/bin/bash
# Usage: tools/eqcheck.sh NETLIST WORK_DIR PLATFORM_DIR SYNTH_STAGES RTL_FILES...
set -euo pipefail
netlist=$(realpath "$1")
work=$2
platform=$3
stages=$(realpath "$4")
shift 4

# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/stages"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

libs=()
for vt in RVT LVT SLVT; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
           "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    for group in AO OA SIMPLE; do
        libs+=("$platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
    done
done
macros=()
for macro in fakeram7_256x256 fakeram_256x128 fakeregfile_64x64; do
    macros+=("$platform/lib/NLDM/$macro.lib")
done

# Scan is held off: scan_en is 0 and the scan outputs are left out of both designs.
lib_flags=()
for lib in "${libs[@]}" "${macros[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top olkhon_pre "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# An x, an undriven net or a case without a default in the RTL lets the golden take any value there.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/ref.findings"; then
    golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}" "${macros[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'olkhon_pre'
verilog_design2_top: 'olkhon_pre'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'pclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_apb_n: 0}
reset_cycles: 8
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml

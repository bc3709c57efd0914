#!/bin/bash
# Equivalence of a layout netlist

set -euo pipefail
netlist=$1
stages=$2
work=$(realpath -m "$3")
shift 3
sources=("$@")
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# Copy the inputs one folder below the real work folder, which the checker asks for
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"
libs=()
for lib in "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
           "$kit"/sg13g2_sram/lib/RM_IHPSG13_1P_256x{16,32,48,64}_c2_bm_bist_slow_1p08V_125C.lib; do
    cp "$lib" "$work/in/"
    libs+=("--lib" "$work/in/$(basename "$lib")")
done

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: writing the reference"
gatesyn ref --top dsrc "${libs[@]}" --remove-port scan_out -o "$work/in/reference.v" "${sources[@]}"

# Write the job
# Scan is compared in functional mode, so the shift enable is held low. Two clocks need the control rule off.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'dsrc'
verilog_design2_top: 'dsrc'
liberty_files: [$(cd "$work" && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_ring']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'equiv.json'
log_file: 'equiv.log'
JOB

echo "equiv: proving the netlist against the RTL"
cd "$work"
eqcheck --config job.yaml

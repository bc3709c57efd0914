#!/bin/bash
# Equivalence of two layout netlists

set -euo pipefail
golden=$1
candidate=$2
work=$(realpath -m "$3")
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# Copy the inputs one folder below the real work folder, which the checker asks for
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
for lib in "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
           "$kit"/sg13g2_sram/lib/RM_IHPSG13_1P_256x{16,32,48,64}_c2_bm_bist_slow_1p08V_125C.lib; do
    cp "$lib" "$work/in/"
done

# Write the job
# Both netlists hold the same scan chains, so scan is compared too and no input is held. Registers are paired
# by name, and two clocks need the control rule off.
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'dsrc'
verilog_design2_top: 'dsrc'
liberty_files: [$(cd "$work" && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')]
registers: paired
mode: strict
clock: ['clk_core', 'clk_ring']
control_rule: off
threads: 8
budget_wall_s: 1800
report_json: 'equiv.json'
log_file: 'equiv.log'
JOB

echo "equiv: proving the candidate netlist against the golden netlist"
cd "$work"
eqcheck --config job.yaml

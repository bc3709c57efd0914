# Placed timing in the shift mode

source flow/setup.tcl
set out $::env(FLOW_OUT)

# Time at the slow corner
estimate_parasitics -placement
source flow/report.tcl
report_stage $out/place_shift

# Scan chain with one inverter, written as DEF for the floorplan check

source tests/cases/scan_inverter/insert_inverter.tcl
write_def $::env(CASE_DEF)

# Port register on a slow clock branch
#
# Writes a copy of a layout with a built clock tree in which the register that captures in_data[0] is clocked
# through eight more buffers, about a nanosecond late at the slow corner. The clock report must reject it.
# Usage: FLOW_INPUT_DB=LAYOUT.odb FLOW_SDC=FUNC.sdc CASE_OUT=OUT.odb, run by the router

read_db $::env(FLOW_INPUT_DB)
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_sdc $::env(FLOW_SDC)

# Find the clock pin of the register behind in_data[0]
set path [lindex [find_timing_paths -from [get_ports {in_data[0]}] -path_delay max] 0]
if {$path eq ""} { error "no path from in_data\[0\]" }
set cell [get_cells -of_objects [$path pin]]
set clock_pin ""
foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { set clock_pin $pin }
}
if {$clock_pin eq ""} { error "[get_full_name $cell] has no clock pin" }

# Put eight buffers in front of it, each one next to the register
set location [lmap value [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}]
for {set step 0} {$step < 8} {incr step} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pin -location $location -buffer_name port_delay \
        -net_name port_delay
}
puts "Delayed the clock of [get_full_name $cell] by eight buffers"

write_db $::env(CASE_OUT)

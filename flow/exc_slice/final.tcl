# Direction slice final views for sign-off

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] setup.tcl]}]

set ::clock_tree_built 1
open_stage $::env(ROUTED_DB) $timing_corners $::env(LAYOUT_SDC)
file mkdir $results

# Write the layout before extraction, which drops the router's patches
write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells $physical_cells $results/$design.v

# Extract once, since the kit has one set of rules, and time both corners on it
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
foreach corner {slow typ fast} {
  write_spef $results/${design}_$corner.spef
}
foreach corner $timing_corners {
  read_spef -corner $corner $results/${design}_$corner.spef
}
report_clock_tree 6_final
report_stage_timing 6_final

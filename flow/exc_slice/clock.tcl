# Direction slice clock tree

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] setup.tcl]}]

# Time shift paths too, so that hold repair reaches the scan inputs and the scan
# enable gets its buffer tree. Sign-off holds scan_en and test_mode in each mode.
file mkdir $results
set layout_sdc [write_layout_sdc $sdc_func $results/$design.layout.sdc]
open_stage $::env(PLACED_DB) $timing_corners $layout_sdc
set_dont_use $dont_use_cells
check_constraints
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree runs, not at the platform's mean of all layers
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the clock before the tree is built, since the
# builder would give them a tree of their own, well ahead of the registers. Memories
# behind a clock gate of the RTL keep it, and the builder gives the gate's branch its tree.
set memories {}
foreach inst [instances_of fakeram*] {
  set driver [net_driver [[$inst findITerm clk] getNet]]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    puts "clock: [$inst getName] stays behind its clock gate [$driver getName]"
    continue
  }
  lappend memories [$inst getName]
  [$inst findITerm clk] disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_slew

# Clock each memory from the register tree
foreach name $memories {
  set distance [hang_on_register_tree [[$block findInst $name] findITerm clk] $clock_leaf_buffer ${name}_clock]
  puts [format "clock: %s on a leaf buffer of its own, %.1f um from the nearest leaf" $name $distance]
}

# Read the constraints again with the tree built, so that port delays count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_constraints $layout_sdc
check_constraints

# Order each chain by clock leaf, from late leaves to early ones, so that shift needs
# few hold buffers
estimate_parasitics -placement
order_chains_by_leaf $scan_chains $scan_order_tolerance

# Repair the scan enable and other limits, then setup and hold at both corners
repair_design -case_ports
repair_setup_margin_then $setup_margin -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies

if {[info exists spare_regions]} { hold_spare_flops }

save_stage 4_cts
report_clock_tree 4_cts
report_stage_timing 4_cts

# Top level clock trees

source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : [file join [file dirname [info script]] setup.tcl]}]

# Time shift paths too, so that hold repair reaches the scan inputs and the scan
# enable gets its buffer tree. Sign-off holds scan_en and test_mode in each mode.
file mkdir $results
set layout_sdc [write_layout_sdc $sdc_func $results/$design.layout.sdc]
open_stage $::env(PLACED_DB) $timing_corners $layout_sdc
set_dont_use $dont_use_cells
check_constraints
set block [ord::get_db_block]

# Estimate clock wires on M5, where the trees run, and signal wires by the top's own mix
# of layers, not at the platform's mean of all layers
set_wire_rc -clock -layer M5
set_wire_rc -signal {*}$signal_wire_rc

# Take the banks' clock pins off the clock before the trees are built, since the
# builder would give them a tree of their own, well ahead of the registers. The
# slices stay: the builder balances them by the insertion delay of their views.
set banks {}
foreach inst [instances_of $bank_master] {
  lappend banks [$inst getName]
  [$inst findITerm clk] disconnect
}

# Take the spare flip-flops off the clock while the tree is built. As sinks of the builder,
# scattered in twos along the band, they cost the spine 435 more hold buffers (1,887).
if {[info exists spare_regions]} { set spares [detach_spare_flops] }

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_slew
if {[info exists spare_regions]} { attach_spare_flops $spares clk }

# Clock each bank beside a leaf of the register tree. Its clock pin loads 25 fF, so a
# leaf-sized buffer came 37 ps late; the bank's buffer is the tree's largest. Put the
# buffer in the bank's fence, or the legalizer moves it out of the head.
foreach name $banks {
  set bank [$block findInst $name]
  set distance [hang_on_register_tree [$bank findITerm clk] $bank_clock_buffer ${name}_clock]
  [$bank getGroup] addInst [$block findInst ${name}_clock_buffer]
  puts [format "clock: %s on a leaf buffer of its own, %.1f um from the nearest leaf" $name $distance]
}

# Hang the tail's spare flip-flops on the leaves of the transfer's clk registers, so that one
# can take over a register of the transfer
if {[info exists spare_regions]} { spare_flops_to_leaf $spare_tail_box $transfer_core_units }

# Read the constraints again with the trees built, so that port delays count from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_constraints $layout_sdc
check_constraints
estimate_parasitics -placement

# Clock the input registers that come after the mean one buffer nearer the root, so
# that their port paths need no hold buffers. The scan controls reach every register.
advance_input_registers clk 0 {scan_en test_mode} 12 $port_move_bound
read_constraints $layout_sdc
estimate_parasitics -placement
report_port_spread clock clk {scan_en test_mode} $port_move_bound

# Delay the axi_aclk tree at its root until its registers meet the clk registers of
# the transfer. The clk tree reaches the east tail after the trunk and the slices'
# insertion delay, while the axi_aclk tree there is short.
balance_transfer -placement
join_fences
detailed_placement

# Order each chain by clock leaf, from late leaves to early ones, so that shift needs
# few hold buffers
estimate_parasitics -placement
order_chains_by_leaf $scan_chains $scan_order_tolerance

# Repair the scan enable and other limits, then setup and hold at both corners. Hold
# between the clocks waits for the last balance of the axi_aclk root after routing.
# No SLVT cells here: the estimate still misses the extracted band paths by up to 60 ps
# either way, and with SLVT its repair swaps some 260 cells. The routed repairs take SLVT
# where the routes need it.
repair_design -case_ports
defer_transfer_hold
without_slvt repair_timing -setup -hold -setup_margin $tree_setup_margin -hold_margin $hold_margin
restore_transfer_hold
join_fences
detailed_placement
check_placement
global_connect
check_supplies

if {[info exists spare_regions]} { hold_spare_flops }

save_stage 4_cts
report_clock_tree 4_cts
report_transfer 4_cts
report_stage_timing 4_cts

# Top level settings

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/scan_order.tcl
source $flow_dir/lib/port_clock.tcl
source $flow_dir/lib/fence.tcl
source $flow_dir/lib/gates.tcl

set design exc_top
set results $::env(RESULTS)
set netlist $::env(NETLIST)
set sdc_func $::env(SDC_FUNC)
set slice_views $::env(SLICE_VIEWS)

# Cap banks and the hardened slice
set platform $::env(PLATFORM_DIR)
set macro_lefs [list $platform/lef/fakeram_256x64.lef $slice_views/exc_slice.lef]
set bank_lib $platform/lib/NLDM/fakeram_256x64.lib
set macro_libs [dict create \
  slow [list $bank_lib $slice_views/exc_slice_slow.lib] \
  fast [list $bank_lib $slice_views/exc_slice_fast.lib] \
  typ [list $bank_lib $slice_views/exc_slice_typ.lib]]
set bank_master fakeram_256x64
set slice_master exc_slice
set slice_count 8
set macro_orientations {u_slice_[0246] R0 u_slice_[1357] MX fakeram_256x64 R0}

# Layers
set signal_layers M2-M7
set clock_layers M4-M7

# The platform gives the power layers M8 and M9 no resistance, so they take the
# extraction rules' values
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Signal wires of the placement estimates, in kohm/um and fF/um. The platform's mean of
# 32.3 ohm/um and 0.173 fF/um fits blocks that route low, while the top's long nets run
# on M4 to M7. On the routed top of release 1.1, the 155 nets of 20 um and more on the
# 200 worst clk paths (M6 49%, M4 17%, M7 14%, M3 9%, M5 7%, M2 4% of their length)
# extract to 20.7 ohm/um and 0.138 fF/um of routed wire, vias included, as make
# estimate-correlation reports them.
set signal_wire_rc {-resistance 0.0207 -capacitance 0.138}

# Bump array of the chip over the block (integration notes, Power): each rail's bumps on a
# 50 um grid, the two rails 25 um apart both ways, given as the first bump's centre from
# the die's origin
set bump_pitch 50.0
set bump_pad 16.0
set bump_origin {VSS {12.5 17.5} VDD {37.5 42.5}}
set bump_counts {VSS 40 VDD 36}

# Cells kept out of placement repairs. The clock inverters serve the trees alone, whose
# builder takes its own buffer list: a repair put a 20x one into a scan chain.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* CKINVDC*}
set tap_master TAPCELL_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set physical_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# Units by the instance names of their registers, and the fences that hold them
set head_units {u_reset_in u_ingest u_sequencer u_cap_control u_argmax_tree_2}
set band_units {u_bc_trunk u_rb_trunk u_bc_column_* u_rb_column_* u_argmax_column_* u_argmax_tree_0
  u_argmax_tree_1 u_rb_return}
set tail_units {u_axi_slave u_reg_master}
set fence_units [dict create head $head_units tail $tail_units trunk {u_bc_trunk u_rb_trunk}]
foreach column {0 1 2 3} {
  dict set fence_units column_$column [list u_bc_column_$column u_rb_column_$column u_argmax_column_$column]
}

# The head holds two 768-bit vector buffers and their read multiplexers, which wire
# densely, so it is sized for 35% and the small tail for half
set head_density 0.35
set tail_density 0.5
set held_head_width 38.016
set scan_chains 4

# Ports by edge
set west_ports {wgt_* slot_strobe cap_* clk rst_n scan_en scan_in* test_mode}
set east_ports {s_axi_* axi_aclk axi_aresetn scan_out*}

# Register that starts the broadcast, for the depth measurement
set sequencer_unit u_sequencer
set broadcast_ports {bc_*}

# Placement
set place_density 0.5

# Clock trees and timing repair
set timing_corners {slow fast}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set bank_clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 50
set hold_margin 10
# Setup repair after the tree aims 60 ps past zero. With the wire model above and no
# margin the routed top met setup by 25 ps, since the routed repairs only mend misses,
# and the estimate still misses single endpoints by up to 43 ps either way.
set tree_setup_margin 60
set scan_order_tolerance 5

# Sign-off holds the registers on port paths within 50 ps of the mean. An input register
# moves nearer the root only where it lands within 35 ps of the mean, and the routed
# spread is marked beyond 40, leaving 10 ps for the gap between the two extractions.
set port_move_bound 35
set port_spread_bound 40
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# Registers on both sides of the transfer between clk and axi_aclk, and the cell that
# delays the axi_aclk root to meet them
set transfer_core_units {u_reg_master.*}
set transfer_axi_units {u_axi_slave.*}
set root_delay_cell BUFx4_ASAP7_75t_L
set root_step 20
# The routed repair keeps 10 ps, and 5 ps more on the west edge's input paths, since flat
# timing counts their port delays from the mean of all registers, the slices' too
set routed_hold_margin 10
set port_hold_extra 5
set last_hold_margin 5

# The constraints' hold uncertainty between the clocks. The sign-off's extraction reads the
# clk trunk's long M6 wires with more capacitance, its coupling at their far ends, than the
# flow's: the tail's clk registers come up to 19.1 ps later there (record 17), which only
# hold from axi_aclk to clk loses. The routed repair and the trim time that direction with
# 20 ps more uncertainty, and a transfer hold buffer goes with 5 ps to spare without it,
# for the load that it takes with it.
set transfer_hold_uncertainty 58
set transfer_extraction_gap 20
set transfer_trim_margin 5

# Direction slice settings

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/scan_order.tcl
source $flow_dir/lib/gates.tcl

set design exc_slice
set results $::env(RESULTS)
set netlist $::env(NETLIST)
set sdc_func $::env(SDC_FUNC)

# Memories
set platform $::env(PLATFORM_DIR)
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_128x64.lef]
set memory_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_128x64.lib]
set macro_libs [dict create slow $memory_libs fast $memory_libs typ $memory_libs]
set history_master fakeram_256x128
set steering_master fakeram7_128x64
set macro_orientations [dict create $history_master MY $steering_master R0]

# Layers
# Pins sit on M5, above the cells' access layers, where the top's band reaches them
# straight from its column registers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

# Strip along the pins kept free for the top's vias: the pin layer beside each pin by
# the column margin, the layers below and above it by the access margin
set pin_access_layers {M4 M6}
set pin_access_depth 0.6
set pin_column_margin 0.06
set pin_access_margin 0.12

# Cells kept out of placement repairs. The clock inverters serve the trees alone, whose
# builder takes its own buffer list: a repair put a 20x one into a scan chain.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* CKINVDC*}
set tap_master TAPCELL_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set physical_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# Floorplan
# The history memory (84.0 um) and a row of halo above and below it need 314 rows, and the top
# keeps its highest bump row only with slices of 319 rows or more. At 319 rows, release 1.1's
# 4,772 um2 of placed cells, taps and memories fill 52.1% of a 106.272 um width.
set rows 319
set utilization 0.52
set outline_width 106.272

# Pins keep the places that release 1.1's 106.704 um outline gave them, where the edge allows
set pin_reference_width 106.704
set scan_chains 4

# Placement
set place_density 0.6

# Clock tree and timing repair
set timing_corners {slow fast}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 50
set hold_margin 10
set routed_hold_margin 5
# Setup repair after the tree aims this far past zero without SLVT cells, and then to zero
# with them, since placement takes none and the tree and the routes take their share
set setup_margin 30
set scan_order_tolerance 0
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set upper_layer_resistance {}

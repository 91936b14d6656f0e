# Direction slice settings

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl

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

# Layers
# Pins sit on M5, above the cells' access layers, where the top's band reaches them
# straight from its column registers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5

# Cells kept out of placement repairs
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}
set tap_master TAPCELL_ASAP7_75t_R

# Floorplan
set rows 336
set utilization 0.52
set scan_chains 4

# Placement
set place_density 0.6

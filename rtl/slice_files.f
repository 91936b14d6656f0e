rtl/exc_clock_gate.sv
rtl/exc_steer_ram.sv
rtl/exc_history_ram.sv
rtl/exc_mac_lanes.sv
rtl/exc_energy.sv
rtl/exc_history.sv
rtl/exc_slice_regs.sv
rtl/exc_slice.sv

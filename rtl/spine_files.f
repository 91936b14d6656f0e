rtl/exc_clock_gate.sv
rtl/exc_pipe_stage.sv
rtl/exc_cap_ram.sv
rtl/exc_argmax_stage.sv
rtl/exc_ingest.sv
rtl/exc_sequencer.sv
rtl/exc_cap_control.sv
rtl/exc_top.sv

// Slot lane probe

module exc_probe_slot_lanes;

  localparam int SLICES = 8;

  int cycle = 0;
  int quads = 0;
  int reloads_changed = 0;
  int mac_writes_in_close = 0;
  int pass_writes_in_close = 0;
  int margin_smallest = 1000;
  int last_pass_write [SLICES][16];

  always @(posedge exc_tb.clk) cycle <= cycle + 1;

  // log the lanes that step 2 adds, and check the slot energies across the step 0 edge
  `define SLICE_PROBE(k) \
    always @(posedge exc_tb.clk) begin \
      automatic int margin; \
      if (exc_tb.dut.u_slice_``k``.u_gain.pass_write) \
        last_pass_write[k][exc_tb.dut.u_slice_``k``.u_gain.pass_new_dir] = cycle; \
      if (exc_tb.dut.u_slice_``k``.u_history.closing) begin \
        if (exc_tb.dut.u_slice_``k``.u_energy.scaled_valid) mac_writes_in_close++; \
        if (exc_tb.dut.u_slice_``k``.u_gain.pass_write) pass_writes_in_close++; \
        if (exc_tb.dut.u_slice_``k``.u_history.step == 3'd0) begin \
          margin = cycle; \
          for (int lane = 0; lane < 4; lane++) begin \
            if (cycle - last_pass_write[k][4 * exc_tb.dut.u_slice_``k``.u_history.quad + lane] < margin) \
              margin = cycle - last_pass_write[k][4 * exc_tb.dut.u_slice_``k``.u_history.quad + lane]; \
          end \
          if (margin < margin_smallest) margin_smallest = margin; \
        end \
        if (exc_tb.dut.u_slice_``k``.u_history.step == 3'd1) begin \
          for (int lane = 0; lane < 4; lane++) begin \
            if (exc_tb.dut.u_slice_``k``.u_history.slot_energy[4 * exc_tb.dut.u_slice_``k``.u_history.quad + lane] \
                !== exc_tb.dut.u_slice_``k``.u_history.slot_lane[lane]) begin \
              reloads_changed++; \
              $display("PROBE [%0d] slice %0d quad %0d lane %0d: slot energy changed after step 0", \
                       cycle, k, exc_tb.dut.u_slice_``k``.u_history.quad, lane); \
            end \
          end \
        end \
        if (exc_tb.dut.u_slice_``k``.u_history.step == 3'd2) begin \
          quads++; \
          $display("LANES [%0d] slice %0d quad %0d %h", cycle, k, exc_tb.dut.u_slice_``k``.u_history.quad, \
                   exc_tb.dut.u_slice_``k``.u_history.slot_lane); \
        end \
      end \
    end

  `SLICE_PROBE(0)
  `SLICE_PROBE(1)
  `SLICE_PROBE(2)
  `SLICE_PROBE(3)
  `SLICE_PROBE(4)
  `SLICE_PROBE(5)
  `SLICE_PROBE(6)
  `SLICE_PROBE(7)
  `undef SLICE_PROBE

  final begin
    $display("PROBE quads %0d, lanes changed after step 0 %0d, MAC writes in a close %0d, pass writes in a close %0d, smallest margin from the last pass write of a quad to its step 0 %0d cycles",
             quads, reloads_changed, mac_writes_in_close, pass_writes_in_close, margin_smallest);
  end

endmodule

bind exc_tb exc_probe_slot_lanes slot_lane_probe ();

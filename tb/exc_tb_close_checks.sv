// Slice close checks

// These checks look inside the design, so only tb/run.sh compiles them, bound into the testbench. A failure
// prints ERROR lines, and the run ends with a BENCH FAIL line that the run's judgement reads.
module exc_tb_close_checks;

  localparam int SLICES = 8;

  logic              clk;
  logic [SLICES-1:0] slice_reset;
  logic [SLICES-1:0] slice_close;
  logic [SLICES-1:0] slice_access;
  logic [SLICES-1:0] slice_access_write;
  logic [8:0]        slice_access_word [SLICES];
  logic [SLICES-1:0] slice_update_end;
  logic [SLICES-1:0] slice_quad_end;
  logic [1:0]        slice_quad [SLICES];
  logic [SLICES-1:0] slice_query;

  // Probe nets that both designs have. The ECO slice starts its history update 16 cycles after close_q, so in
  // either design a close runs from close_q to close_end.
  assign clk = exc_tb.clk;

  `define SLICE_PROBES(k) \
    assign slice_reset[k]        = exc_tb.dut.u_slice_``k``.reset; \
    assign slice_close[k]        = exc_tb.dut.u_slice_``k``.close_q; \
    assign slice_access[k]       = exc_tb.dut.u_slice_``k``.u_regs.execute; \
    assign slice_access_write[k] = exc_tb.dut.u_slice_``k``.u_regs.command_write; \
    assign slice_access_word[k]  = exc_tb.dut.u_slice_``k``.u_regs.address; \
    assign slice_update_end[k]   = exc_tb.dut.u_slice_``k``.u_history.close_end; \
    assign slice_quad_end[k]     = exc_tb.dut.u_slice_``k``.u_history.quad_end; \
    assign slice_quad[k]         = exc_tb.dut.u_slice_``k``.u_history.quad; \
    assign slice_query[k]        = exc_tb.dut.u_slice_``k``.query_q;

  `SLICE_PROBES(0)
  `SLICE_PROBES(1)
  `SLICE_PROBES(2)
  `SLICE_PROBES(3)
  `SLICE_PROBES(4)
  `SLICE_PROBES(5)
  `SLICE_PROBES(6)
  `SLICE_PROBES(7)
  `undef SLICE_PROBES

  int cycle = 0;
  int strobes = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (exc_tb.dut.slot_strobe === 1'b1) strobes <= strobes + 1;
  end

  logic [SLICES-1:0] close_open = '0;
  logic [SLICES-1:0] close_tracked = '0;
  logic [SLICES-1:0] caps_written = '0;
  logic [SLICES-1:0] query_seen = '0;
  int close_start [SLICES];
  int caps_written_cycle [SLICES];
  int query_cycle [SLICES];
  int slice_closes = 0;
  int slice_accesses = 0;
  int margins_measured = 0;
  int margin_smallest = 0;

  function automatic void close_error(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // The margin counts the cycles in which the new cap factors stand before the query reads them, so a query
  // in the cycle after the write has margin 0 and one in the cycle of the write has margin -1.
  function automatic void record_margin(input int slice);
    int margin;
    margin = query_cycle[slice] - caps_written_cycle[slice] - 1;
    if (margins_measured == 0 || margin < margin_smallest) begin
      margin_smallest = margin;
      $display("[%0d] slice %0d: smallest cap query margin so far %0d cycles", cycle, slice, margin);
    end
    margins_measured++;
  endfunction

  always @(negedge clk) begin
    string kind;
    for (int slice = 0; slice < SLICES; slice++) begin
      // Drop a close that a reset abandons
      if (slice_reset[slice] !== 1'b0) begin
        close_open[slice] = 1'b0;
        close_tracked[slice] = 1'b0;
        continue;
      end

      // Start a close at the input register
      if (slice_close[slice] === 1'b1) begin
        if (close_tracked[slice] && !query_seen[slice]) begin
          close_error($sformatf("slice %0d: no cap query came between its close from cycle %0d and the next", slice,
                                close_start[slice]));
        end
        slice_closes++;
        close_open[slice] = 1'b1;
        close_tracked[slice] = 1'b1;
        caps_written[slice] = 1'b0;
        query_seen[slice] = 1'b0;
        close_start[slice] = cycle;
      end

      // Register accesses wait for the close
      if (slice_access[slice] === 1'b1) begin
        slice_accesses++;
        if (close_open[slice]) begin
          if (slice_access_write[slice]) kind = "write";
          else kind = "read";
          close_error($sformatf("slice %0d performed a register %s of word 0x%03x during its close from cycle %0d",
                                slice, kind, slice_access_word[slice], close_start[slice]));
        end
      end
      if (close_open[slice] && slice_update_end[slice] === 1'b1) close_open[slice] = 1'b0;

      // Last cap factor write, then the walk's first query
      if (close_tracked[slice] && !caps_written[slice] && slice_quad_end[slice] === 1'b1
          && slice_quad[slice] === 2'd3) begin
        caps_written[slice] = 1'b1;
        caps_written_cycle[slice] = cycle;
        if (query_seen[slice]) record_margin(slice);
      end
      if (close_tracked[slice] && !query_seen[slice] && slice_query[slice] === 1'b1) begin
        query_seen[slice] = 1'b1;
        query_cycle[slice] = cycle;
        if (!caps_written[slice] || caps_written_cycle[slice] >= cycle) begin
          if (caps_written[slice]) kind = "in the cycle of";
          else kind = "before";
          close_error($sformatf("slice %0d: first cap query %s the last cap factor write of its close from cycle %0d",
                                slice, kind, close_start[slice]));
        end
        if (caps_written[slice]) record_margin(slice);
      end
      if (caps_written[slice] && query_seen[slice]) close_tracked[slice] = 1'b0;
    end
  end

  // Report after the bench's verdict, on lines that the judgement skips, and fail the run on any error
  final begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (close_tracked[slice] && !query_seen[slice]) begin
        close_error($sformatf("slice %0d: no cap query came after its close from cycle %0d", slice,
                              close_start[slice]));
      end
    end
    if (margins_measured == 0 && strobes > 0) begin
      close_error($sformatf("%0d strobes, but no slice close was followed by a cap query to measure", strobes));
    end
    $display("- SUMMARY slice closes %0d, slice register accesses %0d, cap query margins measured %0d",
             slice_closes, slice_accesses, margins_measured);
    if (margins_measured > 0) $display("- FIGURE cap_query_margin %0d", margin_smallest);
    if (errors > 0) $display("- BENCH FAIL close checks: %0d errors", errors);
  end

endmodule

bind exc_tb exc_tb_close_checks close_checks ();

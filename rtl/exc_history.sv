// History, window sums and cap factors

module exc_history (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_mode,

  // close
  input  logic              close,
  input  logic [15:0][31:0] slot_energy,
  output logic              slot_clear,
  output logic              clear_busy,

  // registers
  input  logic [31:0]       budget,
  input  logic [15:0]       slots_per_bin,
  output logic [5:0]        bin_index,
  output logic [15:0]       bin_slots,
  input  logic [3:0]        read_dir,
  output logic [15:0]       read_cap,
  output logic [31:0]       read_window,

  // cap query
  input  logic [3:0]        query_dir,
  output logic [15:0]       query_cap
);

  // clear the memory after reset
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy    <= 1'b1;
      clear_address <= 8'd0;
    end
    else if (clear_busy) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // close sequence, eight steps for each direction quad
  logic       closing;
  logic [4:0] close_step;
  logic       advance;
  logic [1:0] quad;
  logic [2:0] step;
  logic       close_end;

  assign quad      = close_step[4:3];
  assign step      = close_step[2:0];
  assign close_end = closing && close_step == 5'd31;

  always_ff @(posedge clk) begin
    if (reset) begin
      closing    <= 1'b0;
      close_step <= 5'd0;
      bin_index  <= 6'd0;
      bin_slots  <= 16'd0;
    end
    else if (close) begin
      closing    <= 1'b1;
      close_step <= 5'd0;
    end
    else if (closing) begin
      close_step <= close_step + 5'd1;
      if (close_end) begin
        closing <= 1'b0;
        if (advance) begin
          bin_index <= bin_index + 6'd1;
          bin_slots <= 16'd0;
        end
        else begin
          bin_slots <= bin_slots + 16'd1;
        end
      end
    end
  end

  // A bin of zero slots advances at every close, as a bin of one does.
  always_ff @(posedge clk) begin
    if (close) begin
      advance <= {1'b0, bin_slots} + 17'd1 >= {1'b0, slots_per_bin};
    end
  end

  assign slot_clear = clear_busy || close_end;

  // Each quad reads its bin, adds the slot energies and writes the bin back. When the bin
  // advances it then reads and clears the next bin and takes it off the window. Step 7
  // compares the window with the budget.
  logic         read_current;
  logic         write_current;
  logic         read_next;
  logic         write_next;
  logic [5:0]   bin_select;
  logic [127:0] bin_word;
  logic [127:0] read_data;

  assign read_current  = closing && step == 3'd0;
  assign write_current = closing && step == 3'd3;
  assign read_next     = closing && advance && step == 3'd4;
  assign write_next    = closing && advance && step == 3'd5;
  assign bin_select    = step[2] ? bin_index + 6'd1 : bin_index;

  exc_history_ram u_history_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (clear_busy || read_current || write_current || read_next || write_next),
    .write_enable (clear_busy || write_current || write_next),
    .address      (clear_busy ? clear_address : {bin_select, quad}),
    .write_data   (write_current ? bin_word : 128'd0),
    .read_data    (read_data)
  );

  // window sums and cap factors change only in reset, clear and close
  logic history_clk;

  exc_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (reset || clear_busy || close || closing),
    .test_mode (test_mode),
    .gated_clk (history_clk)
  );

  // Cap factors are 0x0000 to 0x8000 in steps of 0x2000, so only bits [15:13] are kept.
  logic [15:0][37:0] window;
  logic [15:0][2:0]  cap_level;
  logic [31:0]       budget_less_eighth;
  logic [31:0]       budget_less_quarter;
  logic [31:0]       budget_less_three_eighths;

  // The quad's slot energies and window sums are copied into lane registers at step 0, so
  // no adder or compare sits behind the choice of quad.
  logic [3:0][31:0] slot_lane;
  logic [3:0][37:0] window_lane;
  logic [3:0][2:0]  cap_next;
  logic [127:0]     bin_sum;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] bin_lane;
    logic [31:0] mean;

    assign bin_lane = bin_word[32*lane +: 32];
    assign mean     = window_lane[lane][37:6];

    // saturating bin update
    logic [32:0] bin_total;

    assign bin_total              = {1'b0, bin_lane} + {1'b0, slot_lane[lane]};
    assign bin_sum[32*lane +: 32] = bin_total[32] ? 32'hFFFF_FFFF : bin_total[31:0];

    // load the quad, remove the old bin, add the new one, remove the bin that is cleared
    always_ff @(posedge history_clk) begin
      if (closing && step == 3'd0) begin
        slot_lane[lane]   <= slot_energy[{quad, 2'(lane)}];
        window_lane[lane] <= window[{quad, 2'(lane)}];
      end
      else if (closing && (step == 3'd2 || (advance && step == 3'd6))) begin
        window_lane[lane] <= window_lane[lane] - {6'd0, bin_lane};
      end
      else if (closing && step == 3'd3) begin
        window_lane[lane] <= window_lane[lane] + {6'd0, bin_lane};
      end
    end

    // budget compare, first that holds
    always_comb begin
      if (mean >= budget) begin
        cap_next[lane] = 3'd0;
      end
      else if (mean >= budget_less_eighth) begin
        cap_next[lane] = 3'd1;
      end
      else if (mean >= budget_less_quarter) begin
        cap_next[lane] = 3'd2;
      end
      else if (mean >= budget_less_three_eighths) begin
        cap_next[lane] = 3'd3;
      end
      else begin
        cap_next[lane] = 3'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (closing && (step == 3'd1 || step == 3'd5)) begin
      bin_word <= read_data;
    end
    else if (closing && step == 3'd2) begin
      bin_word <= bin_sum;
    end
  end

  // write the window sums and cap factors back at step 7
  logic quad_end;

  assign quad_end = closing && step == 3'd7;

  always_ff @(posedge history_clk) begin
    if (clear_busy) begin
      window    <= '0;
      cap_level <= {16{3'd4}};
    end
    else if (quad_end) begin
      for (int lane = 0; lane < 4; lane++) begin
        window[{quad, 2'(lane)}]    <= window_lane[lane];
        cap_level[{quad, 2'(lane)}] <= cap_next[lane];
      end
    end
  end

  // form the thresholds at the start of the close, the last from the one before
  always_ff @(posedge history_clk) begin
    if (close) begin
      budget_less_eighth  <= budget - (budget >> 3);
      budget_less_quarter <= budget - (budget >> 2);
    end
    if (closing && close_step == 5'd0) begin
      budget_less_three_eighths <= budget_less_quarter - (budget >> 3);
    end
  end

  // read ports
  assign read_cap    = {cap_level[read_dir], 13'd0};
  assign read_window = window[read_dir][37:6];
  assign query_cap   = {cap_level[query_dir], 13'd0};

endmodule

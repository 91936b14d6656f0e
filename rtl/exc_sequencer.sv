// Broadcast sequencer

module exc_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst,

  // head vector of the ingest
  input  logic        vector_ready,
  input  logic [8:0]  vector_prb,
  input  logic [15:0] vector_power,
  input  logic [15:0] vector_capped,
  input  logic [95:0] read_weight,
  output logic [2:0]  read_group,
  output logic        vector_done,

  // close commands
  input  logic        close_request,
  input  logic        query_request,
  input  logic [6:0]  query_dir,
  output logic        prb_end_valid,
  output logic [8:0]  prb_end,

  // steering table access gap
  input  logic        gap_request,
  output logic        gap_grant,

  // output register, stage 0 of the broadcast
  output logic        bc_reset_n,
  output logic        bc_valid,
  output logic [95:0] bc_weight,
  output logic [3:0]  bc_dir,
  output logic [2:0]  bc_group,
  output logic        bc_prb_first,
  output logic [15:0] bc_power,
  output logic        bc_close,
  output logic        bc_query
);

  // MAC cycle counter, direction outer and group inner
  logic       running;
  logic [3:0] dir;
  logic [2:0] group;
  logic       last_word;

  assign last_word   = running && dir == 4'd15 && group == 3'd7;
  assign vector_done = last_word;
  assign read_group  = group;

  // Choose the next word
  logic command;
  logic gap_request_q;
  logic gap_armed;
  logic issue_gap;
  logic start;
  logic issue_mac;

  assign command   = close_request || query_request;
  assign issue_gap = !running && !command && gap_request_q && gap_armed;
  assign start     = !running && !command && !issue_gap && vector_ready;
  assign issue_mac = running || start;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      dir     <= 4'd0;
      group   <= 3'd0;
    end else begin
      if (issue_mac) begin
        {dir, group} <= {dir, group} + 7'd1;
      end
      if (start) begin
        running <= 1'b1;
      end else if (last_word) begin
        running <= 1'b0;
      end
    end
  end

  // The request comes from the east tail, so it is registered here. One gap is granted per
  // request, and the request must be seen low before the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_request_q <= 1'b0;
      gap_armed     <= 1'b1;
    end else begin
      gap_request_q <= gap_request;
      if (issue_gap) begin
        gap_armed <= 1'b0;
      end else if (!gap_request_q) begin
        gap_armed <= 1'b1;
      end
    end
  end

  // PRB tracking within the slot
  logic       slot_open;
  logic [8:0] last_prb;
  logic       prb_first;

  assign prb_first     = !slot_open || vector_prb != last_prb;
  assign prb_end_valid = slot_open && ((start && prb_first) || close_request);
  assign prb_end       = last_prb;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_open <= 1'b0;
    end else if (start) begin
      slot_open <= 1'b1;
    end else if (close_request) begin
      slot_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_prb <= vector_prb;
    end
  end

  // Output register
  logic capped_word;

  assign capped_word = running && dir == 4'd0 && group == 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid     <= 1'b0;
      bc_prb_first <= 1'b0;
      bc_close     <= 1'b0;
      bc_query     <= 1'b0;
      gap_grant    <= 1'b0;
    end else begin
      bc_valid     <= issue_mac;
      bc_prb_first <= start && prb_first;
      bc_close     <= close_request;
      bc_query     <= query_request;
      gap_grant    <= issue_gap;
    end
  end

  always_ff @(posedge clk) begin
    bc_reset_n <= !rst;
    bc_weight  <= read_weight;
    bc_dir     <= query_request ? query_dir[3:0] : dir;
    bc_group   <= query_request ? query_dir[6:4] : group;
    bc_power   <= start ? vector_power : capped_word ? vector_capped : 16'd0;
  end

  // Close commands only arrive while no vector runs.
  // The registered reset holds any value before the first edge, so the checks also wait for the raw one.
  always_ff @(posedge clk) begin
    if (rst_n && !rst) begin
      assert (!(running && command));
      assert (!(close_request && query_request));
    end
  end

endmodule

// Weight vector ingest

module exc_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst,
  input  logic         test_mode,

  // weights port
  input  logic         wgt_valid,
  input  logic [127:0] wgt_data,
  output logic         wgt_ready,

  // slot strobe
  input  logic         slot_strobe,
  output logic         strobe_q,

  // clear and close
  input  logic         clear_done,
  input  logic         close_active,
  input  logic         slot_swap,
  output logic         drained,

  // cap lookup
  output logic         lookup_request,
  output logic [8:0]   lookup_prb,
  input  logic         lookup_done,
  input  logic [15:0]  lookup_cap,

  // head vector for the sequencer
  output logic         vector_ready,
  output logic [8:0]   vector_prb,
  output logic [15:0]  vector_power,
  output logic [15:0]  vector_capped,
  input  logic [2:0]   read_group,
  output logic [95:0]  read_weight,
  input  logic         vector_done,

  // header errors
  input  logic         clear_hdr_errors,
  output logic [15:0]  hdr_errors
);

  localparam logic [8:0] LAST_PRB = 9'd272;

  // Port registers
  logic         wgt_valid_q;
  logic [127:0] wgt_data_q;
  logic         ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wgt_valid_q <= 1'b0;
      ready_q     <= 1'b0;
      strobe_q    <= 1'b0;
    end else begin
      wgt_valid_q <= wgt_valid;
      ready_q     <= wgt_ready;
      strobe_q    <= slot_strobe;
    end
  end

  always_ff @(posedge clk) begin
    wgt_data_q <= wgt_data;
  end

  // Beat position, 0 for the header and 1 to 6 for the data beats
  logic       transfer;
  logic [2:0] port_index;
  logic [2:0] next_index;
  logic [2:0] beat_index;
  logic       beat;
  logic       header_beat;
  logic       header_error;
  logic       claim;
  logic       drop;

  assign transfer     = wgt_valid && wgt_ready;
  assign beat         = wgt_valid_q && ready_q;
  assign header_beat  = beat && beat_index == 3'd0;
  assign header_error = wgt_data_q[8:0] > LAST_PRB;
  assign claim        = header_beat && !header_error;

  always_comb begin
    next_index = port_index;
    if (transfer) begin
      next_index = port_index == 3'd6 ? 3'd0 : port_index + 3'd1;
    end
  end

  // Buffer state
  logic [1:0]  occupied;
  logic [1:0]  pending;
  logic [1:0]  full;
  logic [1:0]  looked_up;
  logic        write_pointer;
  logic        fill_pointer;
  logic        lookup_pointer;
  logic        read_pointer;
  logic [8:0]  prb [2];
  logic [15:0] power [2];
  logic [15:0] capped [2];

  // Ready for the next beat. It follows the port's own handshake, because the registered
  // beat arrives too late to stop a header that would find no free buffer.
  logic [1:0] free_count;
  logic [1:0] taken_idle;
  logic [1:0] taken_beat;
  logic       header_open_idle;
  logic       header_open_beat;
  logic       ready_idle;
  logic       ready_beat;

  assign free_count       = {1'b0, !occupied[0]} + {1'b0, !occupied[1]};
  assign taken_idle       = {1'b0, claim};
  assign taken_beat       = {1'b0, claim} + {1'b0, port_index == 3'd0};
  assign header_open_idle = !strobe_q && !close_active && free_count > taken_idle;
  assign header_open_beat = !strobe_q && !close_active && free_count > taken_beat;
  assign ready_idle       = clear_done && (port_index != 3'd0 || header_open_idle);
  assign ready_beat       = clear_done && (port_index != 3'd6 || header_open_beat);

  // The data beats of an accepted header are never stalled. The port closes on the first
  // edge of a reset, a cycle before the registered reset reaches the rest of the block.
  // Both outcomes are formed from registers, so that wgt_valid only chooses between them.
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      wgt_ready <= 1'b0;
    end else begin
      wgt_ready <= transfer ? ready_beat : ready_idle;
    end
  end

  // Capped power, four partial products then their sum
  logic             lookup_busy;
  logic [15:0]      lookup_power;
  logic             product_valid;
  logic [3:0][19:0] product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      capped_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lookup_request = !lookup_busy && occupied[lookup_pointer] && !pending[lookup_pointer]
                          && !looked_up[lookup_pointer];
  assign lookup_prb     = prb[lookup_pointer];
  assign capped_product = {12'd0, product[0]} + {8'd0, product[1], 4'd0}
                        + {4'd0, product[2], 8'd0} + {product[3], 12'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= lookup_done;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_request) begin
      lookup_power <= power[lookup_pointer];
    end
    for (int nibble = 0; nibble < 4; nibble++) begin
      product[nibble] <= lookup_power * lookup_cap[4*nibble +: 4];
    end
    if (product_valid) begin
      capped[lookup_pointer] <= capped_product[30:15];
    end
  end

  // Buffer control
  always_ff @(posedge clk) begin
    if (rst) begin
      port_index     <= 3'd0;
      beat_index     <= 3'd0;
      drop           <= 1'b0;
      occupied       <= 2'b00;
      pending        <= 2'b00;
      full           <= 2'b00;
      looked_up      <= 2'b00;
      write_pointer  <= 1'b0;
      fill_pointer   <= 1'b0;
      lookup_pointer <= 1'b0;
      read_pointer   <= 1'b0;
      lookup_busy    <= 1'b0;
    end else begin
      port_index <= next_index;
      beat_index <= port_index;

      if (header_beat) begin
        drop <= header_error;
      end

      if (slot_swap) begin
        pending <= 2'b00;
      end

      // A header accepted on the strobe's edge or later belongs to the new slot.
      if (claim) begin
        occupied[write_pointer] <= 1'b1;
        pending[write_pointer]  <= strobe_q || close_active;
        fill_pointer            <= write_pointer;
        write_pointer           <= !write_pointer;
      end

      if (beat && beat_index == 3'd6 && !drop) begin
        full[fill_pointer] <= 1'b1;
      end

      if (lookup_request) begin
        lookup_busy <= 1'b1;
      end

      if (product_valid) begin
        looked_up[lookup_pointer] <= 1'b1;
        lookup_pointer            <= !lookup_pointer;
        lookup_busy               <= 1'b0;
      end

      if (vector_done) begin
        occupied[read_pointer]  <= 1'b0;
        full[read_pointer]      <= 1'b0;
        looked_up[read_pointer] <= 1'b0;
        read_pointer            <= !read_pointer;
      end
    end
  end

  // Header fields
  always_ff @(posedge clk) begin
    if (claim) begin
      prb[write_pointer]   <= wgt_data_q[8:0];
      power[write_pointer] <= wgt_data_q[47:32];
    end
  end

  // Vector words, one clock gate for each beat of each buffer
  logic [1:0][5:0][127:0] section;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar part = 0; part < 6; part++) begin : g_beat
      logic         enable;
      logic         gated_clk;
      logic [127:0] data;

      assign enable = beat && !drop && fill_pointer == buffer && beat_index == part + 1;

      exc_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= wgt_data_q;
      end

      assign section[buffer][part] = data;
    end
  end

  // Head vector
  logic [767:0] head_word;

  assign head_word     = section[read_pointer];
  assign read_weight   = head_word[96 * read_group +: 96];
  assign vector_ready  = occupied[read_pointer] && full[read_pointer] && looked_up[read_pointer];
  assign vector_prb    = prb[read_pointer];
  assign vector_power  = power[read_pointer];
  assign vector_capped = capped[read_pointer];
  assign drained       = !(occupied[0] && !pending[0]) && !(occupied[1] && !pending[1]);

  // Header error count, saturating
  logic count_error;

  assign count_error = header_beat && header_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_errors <= 16'd0;
    end else if (clear_hdr_errors) begin
      hdr_errors <= {15'd0, count_error};
    end else if (count_error && hdr_errors != 16'hFFFF) begin
      hdr_errors <= hdr_errors + 16'd1;
    end
  end

  // The registered reset holds any value before the first edge, so the checks also wait for the raw one.
  always_ff @(posedge clk) begin
    if (rst_n && !rst) begin
      assert (!(claim && slot_swap));
      assert (!(vector_done && !vector_ready));
    end
  end

endmodule

// Cap control and caps port

module exc_cap_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst,
  input  logic        test_mode,

  // caps port
  output logic        cap_valid,
  input  logic        cap_ready,
  output logic [31:0] cap_data,

  // ingest
  input  logic        strobe_q,
  input  logic        drained,
  output logic        close_active,
  output logic        slot_swap,
  input  logic        lookup_request,
  input  logic [8:0]  lookup_prb,
  output logic        lookup_done,
  output logic [15:0] lookup_cap,

  // sequencer
  output logic        close_request,
  output logic        query_request,
  output logic [6:0]  query_dir,
  input  logic        prb_end_valid,
  input  logic [8:0]  prb_end,

  // argmax return
  input  logic        result_valid,
  input  logic [6:0]  result_dir,
  input  logic        answer_valid,
  input  logic [15:0] answer_cap,

  // status
  output logic        clear_done,
  output logic        close_busy,
  output logic        caps_pending,
  output logic [15:0] strobe_lost,
  output logic [31:0] slot_count,
  input  logic        clear_strobe_lost
);

  localparam logic [7:0]  LAST_WORD      = 8'd136;
  localparam logic [7:0]  WALK_WORDS     = 8'd137;
  localparam logic [8:0]  CAPS_PER_SLOT  = 9'd273;
  localparam logic [8:0]  CLEAR_CYCLES   = 9'd272;
  localparam logic [6:0]  SETTLE_CYCLES  = 7'd16;
  localparam logic [6:0]  REPORT_CYCLES  = 7'd64;
  localparam logic [31:0] CLEAR_HALF     = 32'h0000_8000;

  // Half-word fields: cap factor [15:0], direction [22:16], dominant flag [23]
  localparam int FLAG = 23;

  // Bank clear after reset
  logic [8:0] clear_count;
  logic       clearing;

  assign clearing = !clear_done && !clear_count[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= 9'd0;
      clear_done  <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 9'd1;
      clear_done  <= clear_count == CLEAR_CYCLES - 9'd1;
    end
  end

  // Close sequence
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETTLE,
    REPORT,
    WALK,
    SWAP
  } state_t;

  state_t     state;
  logic [6:0] wait_count;
  logic       held;
  logic       swap_now;
  logic       walk_done;
  logic       next_close;
  logic [8:0] caps_left;
  logic       lookup_is_b;

  assign close_active  = state != IDLE;
  assign close_busy    = strobe_q || close_active;
  assign close_request = state == SETTLE && wait_count == SETTLE_CYCLES - 7'd1;
  assign swap_now      = state == SWAP && caps_left == 9'd0;
  assign slot_swap     = swap_now;
  assign next_close    = held || strobe_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      wait_count  <= 7'd0;
      held        <= 1'b0;
      lookup_is_b <= 1'b0;
      slot_count  <= 32'd0;
    end else begin
      wait_count <= wait_count + 7'd1;

      case (state)
        IDLE: begin
          if (strobe_q) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          wait_count <= 7'd0;
          if (drained) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          if (close_request) begin
            wait_count <= 7'd0;
            state      <= REPORT;
          end
        end

        REPORT: begin
          if (wait_count == REPORT_CYCLES - 7'd1) begin
            state <= WALK;
          end
        end

        WALK: begin
          if (walk_done) begin
            state <= SWAP;
          end
        end

        SWAP: begin
          if (swap_now) begin
            lookup_is_b <= !lookup_is_b;
            slot_count  <= slot_count + 32'd1;
            state       <= next_close ? DRAIN : IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Hold one strobe during a close, and start the next close with it at the swap.
      if (swap_now) begin
        held <= held && strobe_q;
      end else if (close_active && strobe_q) begin
        held <= 1'b1;
      end
    end
  end

  // Lost strobes, saturating
  logic lose_strobe;

  assign lose_strobe = close_active && !swap_now && held && strobe_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_lost <= 16'd0;
    end else if (clear_strobe_lost) begin
      strobe_lost <= {15'd0, lose_strobe};
    end else if (lose_strobe && strobe_lost != 16'hFFFF) begin
      strobe_lost <= strobe_lost + 16'd1;
    end
  end

  // Bank ports, seen as the lookup bank and the current bank
  logic        lookup_enable;
  logic        lookup_write;
  logic [7:0]  lookup_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] lookup_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        current_enable;
  logic        current_write;
  logic [7:0]  current_address;
  logic [63:0] current_wdata;
  logic [63:0] current_rdata;
  logic [63:0] bank_a_rdata;
  logic [63:0] bank_b_rdata;

  assign lookup_rdata  = lookup_is_b ? bank_b_rdata : bank_a_rdata;
  assign current_rdata = lookup_is_b ? bank_a_rdata : bank_b_rdata;

  exc_cap_ram u_cap_bank_a (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (lookup_is_b ? current_enable : lookup_enable),
    .write_enable (lookup_is_b ? current_write : lookup_write),
    .address      (lookup_is_b ? current_address : lookup_address),
    .write_data   (lookup_is_b ? current_wdata : {CLEAR_HALF, CLEAR_HALF}),
    .read_data    (bank_a_rdata)
  );

  exc_cap_ram u_cap_bank_b (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (lookup_is_b ? lookup_enable : current_enable),
    .write_enable (lookup_is_b ? lookup_write : current_write),
    .address      (lookup_is_b ? lookup_address : current_address),
    .write_data   (lookup_is_b ? {CLEAR_HALF, CLEAR_HALF} : current_wdata),
    .read_data    (bank_b_rdata)
  );

  // Walk counters
  logic       walk_phase;
  logic [7:0] walk_read_word;
  logic [7:0] walk_write_word;
  logic       walk_read;
  logic       walk_write;
  logic       write_pending;

  assign walk_read  = state == WALK && !walk_phase && walk_read_word != WALK_WORDS;
  assign walk_write = state == WALK && walk_phase && write_pending;
  assign walk_done  = walk_write_word == WALK_WORDS;

  // Caps port sender
  logic       send_reading;
  logic [7:0] send_word;
  logic       send_read;
  logic       send_read_q;
  logic [7:0] send_word_q;
  logic [2:0] fifo_count;
  logic       fifo_room;

  assign fifo_room = send_read_q ? fifo_count == 3'd0 : fifo_count <= 3'd2;
  assign send_read = send_reading && !lookup_request && !walk_read && fifo_room;

  // Lookup bank: clear, then lookups, walk reads and the sender in that order
  assign lookup_enable = clearing || lookup_request || walk_read || send_read;
  assign lookup_write  = clearing;

  always_comb begin
    if (clearing) begin
      lookup_address = clear_count[7:0];
    end else if (lookup_request) begin
      lookup_address = lookup_prb[8:1];
    end else if (walk_read) begin
      lookup_address = walk_read_word;
    end else begin
      lookup_address = send_word;
    end
  end

  // Lookup answer
  logic lookup_read_q;
  logic lookup_half_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_read_q <= 1'b0;
      lookup_done   <= 1'b0;
    end else begin
      lookup_read_q <= lookup_request && !clearing;
      lookup_done   <= lookup_read_q;
    end
  end

  always_ff @(posedge clk) begin
    lookup_half_q <= lookup_prb[0];
    lookup_cap    <= lookup_half_q ? lookup_rdata[47:32] : lookup_rdata[15:0];
  end

  // PRB numbers that wait for their argmax result
  logic [8:0] prb_fifo [4];
  logic [1:0] prb_write;
  logic [1:0] prb_read;
  logic [2:0] prb_count;
  logic       result_take;
  logic       walk_start;

  assign result_take = result_valid && clear_done && prb_count != 3'd0;
  assign walk_start  = state == REPORT && wait_count == REPORT_CYCLES - 7'd1;

  // Drop what is left at the walk, so a missing report cannot shift the next slot.
  always_ff @(posedge clk) begin
    if (rst || walk_start) begin
      prb_write <= 2'd0;
      prb_read  <= 2'd0;
      prb_count <= 3'd0;
    end else begin
      if (prb_end_valid) begin
        prb_write <= prb_write + 2'd1;
      end
      if (result_take) begin
        prb_read <= prb_read + 2'd1;
      end
      prb_count <= prb_count + {2'd0, prb_end_valid} - {2'd0, result_take};
    end
  end

  always_ff @(posedge clk) begin
    if (prb_end_valid) begin
      prb_fifo[prb_write] <= prb_end;
    end
  end

  // Dominant direction, read-modify-write of the current bank
  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_READ,
    RMW_MERGE,
    RMW_WRITE
  } rmw_state_t;

  rmw_state_t  rmw_state;
  logic [8:0]  rmw_prb;
  logic [6:0]  rmw_dir;
  logic [63:0] rmw_word;
  logic [23:0] rmw_half;

  assign rmw_half = {1'b1, rmw_dir, rmw_prb[0] ? current_rdata[47:32] : current_rdata[15:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_state <= RMW_IDLE;
    end else begin
      case (rmw_state)
        RMW_IDLE: begin
          if (result_take) begin
            rmw_state <= RMW_READ;
          end
        end
        RMW_READ: begin
          rmw_state <= RMW_MERGE;
        end
        RMW_MERGE: begin
          rmw_state <= RMW_WRITE;
        end
        default: begin
          rmw_state <= RMW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      rmw_prb <= prb_fifo[prb_read];
      rmw_dir <= result_dir;
    end
    if (rmw_state == RMW_MERGE) begin
      rmw_word <= rmw_prb[0] ? {8'd0, rmw_half, current_rdata[31:0]}
                             : {current_rdata[63:32], 8'd0, rmw_half};
    end
  end

  // Walk: read both banks, choose the directions, query their cap factors
  logic        walk_read_q;
  logic [6:0]  walk_dir_low;
  logic [6:0]  walk_dir_high;
  logic [6:0]  chosen_low;
  logic [6:0]  chosen_high;
  logic [1:0]  query_step;
  logic [13:0] dir_fifo [8];
  logic [2:0]  dir_write;
  logic [2:0]  dir_read;
  logic        answer_take;
  logic        answer_second;
  logic [15:0] first_cap;
  logic [63:0] walk_word;

  // A PRB that had vectors takes this slot's dominant direction, else the lookup bank's.
  assign chosen_low  = current_rdata[FLAG] ? current_rdata[22:16] : lookup_rdata[22:16];
  assign chosen_high = current_rdata[32 + FLAG] ? current_rdata[54:48] : lookup_rdata[54:48];

  assign query_request = query_step != 2'd0;
  assign query_dir     = query_step == 2'd1 ? walk_dir_low : walk_dir_high;
  assign answer_take   = answer_valid && state == WALK;

  always_ff @(posedge clk) begin
    if (rst || walk_start) begin
      walk_phase      <= 1'b0;
      walk_read_word  <= 8'd0;
      walk_write_word <= 8'd0;
      walk_read_q     <= 1'b0;
      query_step      <= 2'd0;
      dir_write       <= 3'd0;
      dir_read        <= 3'd0;
      answer_second   <= 1'b0;
      write_pending   <= 1'b0;
    end else begin
      walk_phase  <= !walk_phase;
      walk_read_q <= walk_read;

      if (walk_read) begin
        walk_read_word <= walk_read_word + 8'd1;
      end

      if (walk_read_q) begin
        query_step <= 2'd1;
        dir_write  <= dir_write + 3'd1;
      end else if (query_step == 2'd1) begin
        query_step <= 2'd2;
      end else begin
        query_step <= 2'd0;
      end

      // Answers return in query order, low half first.
      if (answer_take) begin
        answer_second <= !answer_second;
        if (answer_second) begin
          dir_read <= dir_read + 3'd1;
        end
      end

      if (answer_take && answer_second) begin
        write_pending <= 1'b1;
      end else if (walk_write) begin
        write_pending <= 1'b0;
      end

      if (walk_write) begin
        walk_write_word <= walk_write_word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_read_q) begin
      walk_dir_low          <= chosen_low;
      walk_dir_high         <= chosen_high;
      dir_fifo[dir_write]   <= {chosen_high, chosen_low};
    end
    if (answer_take && !answer_second) begin
      first_cap <= answer_cap;
    end
    if (answer_take && answer_second) begin
      walk_word <= {9'd0, dir_fifo[dir_read][13:7], answer_cap, 9'd0, dir_fifo[dir_read][6:0], first_cap};
    end
  end

  // Current bank: clear, walk, then the dominant-direction writes
  logic rmw_access;

  assign rmw_access      = rmw_state == RMW_READ || rmw_state == RMW_WRITE;
  assign current_enable  = clearing || walk_read || walk_write || rmw_access;
  assign current_write   = clearing || walk_write || rmw_state == RMW_WRITE;

  always_comb begin
    if (clearing) begin
      current_address = clear_count[7:0];
      current_wdata   = {CLEAR_HALF, CLEAR_HALF};
    end else if (walk_read) begin
      current_address = walk_read_word;
      current_wdata   = walk_word;
    end else if (walk_write) begin
      current_address = walk_write_word;
      current_wdata   = walk_word;
    end else begin
      current_address = rmw_prb[8:1];
      current_wdata   = rmw_word;
    end
  end

  // Sender: two caps a word into a small FIFO, then two output registers
  logic [31:0] cap_fifo [4];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [1:0]  push_count;
  logic        pop;

  assign push_count = send_read_q ? (send_word_q == LAST_WORD ? 2'd1 : 2'd2) : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_reading <= 1'b0;
      send_word    <= 8'd0;
      send_read_q  <= 1'b0;
      fifo_write   <= 2'd0;
      fifo_read    <= 2'd0;
      fifo_count   <= 3'd0;
    end else begin
      send_read_q <= send_read;

      if (swap_now) begin
        send_reading <= 1'b1;
        send_word    <= 8'd0;
      end else if (send_read) begin
        send_reading <= send_word != LAST_WORD;
        send_word    <= send_word + 8'd1;
      end

      fifo_write <= fifo_write + push_count;
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {1'b0, push_count} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    send_word_q <= send_word;
    if (send_read_q) begin
      cap_fifo[fifo_write]        <= {send_word_q, 1'b0, lookup_rdata[22:16], lookup_rdata[15:0]};
      cap_fifo[fifo_write + 2'd1] <= {send_word_q, 1'b1, lookup_rdata[54:48], lookup_rdata[47:32]};
    end
  end

  // The port shows one of two output registers, and cap_ready only clears its full flag and
  // moves the head to the other. The FIFO refills an empty register from registered state,
  // so the late port input reaches six flip-flops. A refill never writes the register at
  // the head while it is full, so cap_data holds until the word is taken.
  logic [1:0][31:0] out_data;
  logic [1:0]       out_full;
  logic [3:0]       out_head;
  logic             out_tail;
  logic             accept;

  // The head is kept in four equal copies, each choosing one byte of cap_data, so that no
  // buffer tree lies between a copy and the port.
  for (genvar part = 0; part < 4; part++) begin : g_cap_byte
    assign cap_data[8*part +: 8] = out_data[out_head[part]][8*part +: 8];
  end

  assign pop       = fifo_count != 3'd0 && !out_full[out_tail];
  assign cap_valid = out_full[out_head[0]];
  assign accept    = cap_valid && cap_ready;

  // Close the port on the first edge of a reset, as the weights port does.
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      out_full <= 2'b00;
      out_head <= 4'b0000;
      out_tail <= 1'b0;
    end else begin
      if (pop) begin
        out_full[out_tail] <= 1'b1;
        out_tail           <= !out_tail;
      end
      if (accept) begin
        out_full[out_head[0]] <= 1'b0;
        out_head              <= ~out_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data[out_tail] <= cap_fifo[fifo_read];
    end
  end

  // Caps of the last close not yet accepted, counted from registered copies of the port
  logic cap_valid_q;
  logic cap_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid_q <= 1'b0;
      cap_ready_q <= 1'b0;
      caps_left   <= 9'd0;
    end else begin
      cap_valid_q <= cap_valid;
      cap_ready_q <= cap_ready;
      if (swap_now) begin
        caps_left <= CAPS_PER_SLOT;
      end else if (cap_valid_q && cap_ready_q) begin
        caps_left <= caps_left - 9'd1;
      end
    end
  end

  assign caps_pending = caps_left != 9'd0;

  // No lookup or report may fall into the walk.
  // The registered reset holds any value before the first edge, so the checks also wait for the raw one.
  always_ff @(posedge clk) begin
    if (rst_n && !rst) begin
      assert (!(lookup_request && walk_read));
      assert (!(rmw_access && (walk_read || walk_write)));
      assert (!(result_valid && clear_done && prb_count == 3'd0));
      assert (!(prb_end_valid && prb_count == 3'd4));
      assert (!(swap_now && rmw_state != RMW_IDLE));
      assert (!(pop && accept && out_tail == out_head[0]));
      assert (out_head == 4'b0000 || out_head == 4'b1111);
    end
  end

endmodule

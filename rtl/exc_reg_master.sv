// Register bus master
module exc_reg_master (
    input  logic        clk,
    input  logic        rst,

    input  logic        req,
    input  logic        req_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] req_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] req_wdata,
    output logic        ack,
    output logic [31:0] ack_rdata,
    output logic        ack_error,
    output logic        busy,
    output logic        core_ready,

    input  logic        clear_done,
    input  logic        close_busy,
    input  logic [15:0] hdr_errors,
    input  logic [15:0] strobe_lost,
    input  logic [31:0] slot_count,
    input  logic        caps_pending,
    output logic        clear_hdr_errors,
    output logic        clear_strobe_lost,

    output logic        gap_request,
    input  logic        gap_grant,

    output logic        rb_valid,
    output logic [15:0] rb_data,
    input  logic        rb_rvalid,
    input  logic [15:0] rb_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4558_4301;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    COMMAND,
    DATA_LOW,
    DATA_HIGH,
    GAP,
    RESPONSE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic [1:0]  beats;
  logic [31:0] spine_rdata;

  logic        no_target;
  logic        to_slice;
  logic [2:0]  slice;
  logic [8:0]  word;
  logic [15:0] command;
  logic        spine_low;
  logic        steer_gap;
  logic [2:0]  status_copy;
  logic [15:0] hdr_errors_copy;
  logic [15:0] strobe_lost_copy;
  logic [31:0] slot_count_copy;
  logic        take;
  logic        send;
  logic        collect;
  logic        last_beat;
  logic        all_beats;

  // Decode the address
  assign no_target = req_addr[15];
  assign to_slice  = !req_addr[15] && req_addr[14];
  assign slice     = req_addr[13:11];
  assign word      = req_addr[10:2];
  assign spine_low = req_addr[13:5] == 9'd0;
  assign command   = {req_write, slice, 3'd0, word};

  // Every STEER access but a low-half write needs a broadcast gap.
  assign steer_gap = !word[8] && !(req_write && !word[0]);

  assign take    = state == IDLE && req && core_ready;
  assign send    = !close_busy && (state == HOLD || (take && to_slice));
  assign collect = state == GAP || state == RESPONSE;

  // A write is answered with one beat, a read with two.
  assign last_beat = rb_rvalid && (req_write || beats == 2'd1);
  assign all_beats = beats == (req_write ? 2'd1 : 2'd2);

  // Copy the spine registers into the tail
  // The counters sit in the head, about 420 um away, so they cross the band on plain register-to-register
  // wires and the read select works on these copies, which lag by one cycle.
  always_ff @(posedge clk) begin
    status_copy      <= {caps_pending, close_busy, clear_done};
    hdr_errors_copy  <= hdr_errors;
    strobe_lost_copy <= strobe_lost;
    slot_count_copy  <= slot_count;
  end

  // Select the spine register
  always_comb begin
    spine_rdata = 32'd0;
    if (spine_low) begin
      case (req_addr[4:2])
        3'd0: spine_rdata = BLOCK_ID;
        3'd1: spine_rdata = {29'd0, status_copy};
        3'd2: spine_rdata = {16'd0, hdr_errors_copy};
        3'd3: spine_rdata = {16'd0, strobe_lost_copy};
        3'd4: spine_rdata = slot_count_copy;
        default: spine_rdata = 32'd0;
      endcase
    end
  end

  // Open the AXI side once the clear has ended
  always_ff @(posedge clk) begin
    core_ready <= !rst && clear_done;
  end

  // Run the access
  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= IDLE;
      busy              <= 1'b0;
      ack               <= 1'b0;
      rb_valid          <= 1'b0;
      rb_data           <= 16'd0;
      gap_request       <= 1'b0;
      clear_hdr_errors  <= 1'b0;
      clear_strobe_lost <= 1'b0;
    end else begin
      clear_hdr_errors  <= 1'b0;
      clear_strobe_lost <= 1'b0;

      case (state)
        IDLE: begin
          if (take) begin
            busy <= 1'b1;
            if (!to_slice) begin
              ack   <= 1'b1;
              state <= ACKNOWLEDGE;
              if (!no_target && spine_low && req_write) begin
                clear_hdr_errors  <= req_addr[4:2] == 3'd2;
                clear_strobe_lost <= req_addr[4:2] == 3'd3;
              end
            end else if (close_busy) begin
              state <= HOLD;
            end else begin
              rb_valid <= 1'b1;
              rb_data  <= command;
              state    <= COMMAND;
            end
          end
        end

        // Hold slice accesses until the close has ended
        HOLD: begin
          if (!close_busy) begin
            rb_valid <= 1'b1;
            rb_data  <= command;
            state    <= COMMAND;
          end
        end

        COMMAND: begin
          if (req_write) begin
            rb_data <= req_wdata[15:0];
            state   <= DATA_LOW;
          end else begin
            rb_valid    <= 1'b0;
            rb_data     <= 16'd0;
            gap_request <= steer_gap;
            state       <= steer_gap ? GAP : RESPONSE;
          end
        end

        DATA_LOW: begin
          rb_data <= req_wdata[31:16];
          state   <= DATA_HIGH;
        end

        DATA_HIGH: begin
          rb_valid    <= 1'b0;
          rb_data     <= 16'd0;
          gap_request <= steer_gap;
          state       <= steer_gap ? GAP : RESPONSE;
        end

        GAP: begin
          if (gap_grant) begin
            gap_request <= 1'b0;
            state       <= RESPONSE;
          end
        end

        // After an AXI reset the request is gone, so end the access without an acknowledge.
        RESPONSE: begin
          if (last_beat || all_beats) begin
            if (req) begin
              ack   <= 1'b1;
              state <= ACKNOWLEDGE;
            end else begin
              busy  <= 1'b0;
              state <= IDLE;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!req) begin
            ack   <= 1'b0;
            busy  <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Collect the answer
  always_ff @(posedge clk) begin
    if (take && !to_slice) begin
      ack_error <= no_target;
      ack_rdata <= no_target ? 32'd0 : spine_rdata;
    end
    if (send) begin
      ack_error <= 1'b0;
      beats     <= 2'd0;
    end
    if (collect && rb_rvalid) begin
      beats <= beats + 2'd1;
      if (beats == 2'd0) begin
        ack_rdata[15:0] <= rb_rdata;
      end else begin
        ack_rdata[31:16] <= rb_rdata;
      end
    end
  end

endmodule

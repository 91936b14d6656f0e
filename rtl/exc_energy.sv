// Gain, energies and PRB maximum

module exc_energy (
  input  logic                   clk,
  input  logic                   reset,

  // vector head in the input register
  input  logic                   mac_valid,
  input  logic [3:0]             mac_dir,
  input  logic [2:0]             mac_group,
  input  logic                   prb_first,
  input  logic [15:0]            power,

  // array factor of a finished direction, of which the gain drops bits [9:0]
  input  logic                   sum_valid,
  input  logic [3:0]             sum_dir,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [25:0]     sum_re,
  input  logic signed [25:0]     sum_im,
  /* verilator lint_on UNUSEDSIGNAL */

  // close
  input  logic                   close,
  input  logic                   slot_clear,
  output logic [15:0][31:0]      slot_energy,

  // PRB report
  output logic                   report_valid,
  output logic [31:0]            report_energy,
  output logic [3:0]             report_dir
);

  function automatic logic [31:0] add_saturate(input logic [31:0] left, input logic [31:0] right);
    logic [32:0] total;
    total = {1'b0, left} + {1'b0, right};
    return total[32] ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  // hold the next vector's powers and PRB flag
  logic [15:0] next_power;
  logic [15:0] next_capped_power;
  logic        next_prb_first;

  always_ff @(posedge clk) begin
    if (mac_valid && mac_dir == 4'd0 && mac_group == 3'd0) begin
      next_power     <= power;
      next_prb_first <= prb_first;
    end
    if (mac_valid && mac_dir == 4'd0 && mac_group == 3'd1) begin
      next_capped_power <= power;
    end
  end

  // stage tags
  logic       square_valid;
  logic       gain_valid;
  logic       partial_valid;
  logic       scaled_valid;
  logic       update_valid;
  logic [3:0] square_dir;
  logic [3:0] gain_dir;
  logic [3:0] partial_dir;
  logic [3:0] scaled_dir;
  logic [3:0] update_dir;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid  <= 1'b0;
      gain_valid    <= 1'b0;
      partial_valid <= 1'b0;
      scaled_valid  <= 1'b0;
      update_valid  <= 1'b0;
    end
    else begin
      square_valid  <= sum_valid;
      gain_valid    <= square_valid;
      partial_valid <= gain_valid;
      scaled_valid  <= partial_valid;
      update_valid  <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_dir  <= sum_dir;
    gain_dir    <= square_dir;
    partial_dir <= gain_dir;
    scaled_dir  <= partial_dir;
    update_dir  <= scaled_dir;
  end

  // square each byte of the coarse array factor apart, and add the parts in the gain stage
  logic signed [15:0] coarse_re;
  logic signed [15:0] coarse_im;
  logic signed [7:0]  high_re;
  logic signed [7:0]  high_im;
  logic signed [8:0]  low_re;
  logic signed [8:0]  low_im;
  logic [13:0]        square_high_re;
  logic [13:0]        square_high_im;
  logic signed [15:0] square_cross_re;
  logic signed [15:0] square_cross_im;
  logic [15:0]        square_low_re;
  logic [15:0]        square_low_im;

  assign coarse_re = sum_re[25:10];
  assign coarse_im = sum_im[25:10];
  assign high_re   = coarse_re[15:8];
  assign high_im   = coarse_im[15:8];
  assign low_re    = {1'b0, coarse_re[7:0]};
  assign low_im    = {1'b0, coarse_im[7:0]};

  always_ff @(posedge clk) begin
    square_high_re  <= high_re * high_re;
    square_high_im  <= high_im * high_im;
    square_cross_re <= high_re * low_re;
    square_cross_im <= high_im * low_im;
    square_low_re   <= low_re * low_re;
    square_low_im   <= low_im * low_im;
  end

  // gain
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] square_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] gain;

  // The high square lies above the low one, so each pair joins without an adder. A cross
  // product counts twice, hence the shift by 9. The sum keeps 30 bits, as the square of
  // an array factor of 32 ports stays below 2^29.
  assign square_total = {square_high_re, square_low_re}
                      + {square_high_im, square_low_im}
                      + {{5{square_cross_re[15]}}, square_cross_re, 9'd0}
                      + {{5{square_cross_im[15]}}, square_cross_im, 9'd0};

  always_ff @(posedge clk) begin
    gain <= square_total[29:14];
  end

  // Take the vector's powers when its direction 0 enters the gain stage, because the
  // previous vector's last directions are still in the stages after it until then.
  logic [15:0] vector_power;
  logic [15:0] vector_capped_power;
  logic        vector_prb_first;

  always_ff @(posedge clk) begin
    if (square_valid && square_dir == 4'd0) begin
      vector_power        <= next_power;
      vector_capped_power <= next_capped_power;
      vector_prb_first    <= next_prb_first;
    end
  end

  // scale by both powers, one nibble at a time
  logic [3:0][19:0] partial;
  logic [3:0][19:0] partial_capped;

  always_ff @(posedge clk) begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      partial[nibble]        <= gain * vector_power[4*nibble +: 4];
      partial_capped[nibble] <= gain * vector_capped_power[4*nibble +: 4];
    end
  end

  logic [31:0] layer_energy;
  logic [31:0] layer_slot_energy;

  always_ff @(posedge clk) begin
    layer_energy      <= {12'd0, partial[0]} + {8'd0, partial[1], 4'd0}
                       + {4'd0, partial[2], 8'd0} + {partial[3], 12'd0};
    layer_slot_energy <= {12'd0, partial_capped[0]} + {8'd0, partial_capped[1], 4'd0}
                       + {4'd0, partial_capped[2], 8'd0} + {partial_capped[3], 12'd0};
  end

  // fetch the direction's sums alongside
  logic [15:0][31:0] prb_energy;
  logic [31:0]       prb_old;
  logic [31:0]       slot_old;

  always_ff @(posedge clk) begin
    prb_old  <= vector_prb_first ? 32'd0 : prb_energy[partial_dir];
    slot_old <= slot_energy[partial_dir];
  end

  // update the PRB and slot energies
  logic [31:0] prb_new;
  logic [31:0] updated_energy;

  assign prb_new = add_saturate(prb_old, layer_energy);

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      prb_energy[scaled_dir] <= prb_new;
    end
    updated_energy <= prb_new;
  end

  always_ff @(posedge clk) begin
    if (slot_clear) begin
      slot_energy <= '0;
    end
    else if (scaled_valid) begin
      slot_energy[scaled_dir] <= add_saturate(slot_old, layer_slot_energy);
    end
  end

  // running maximum, lower direction on a tie
  logic restart;
  logic larger;
  logic seen;

  assign restart = update_valid && update_dir == 4'd0 && vector_prb_first;
  assign larger  = updated_energy > report_energy
                   || (updated_energy == report_energy && update_dir < report_dir);

  always_ff @(posedge clk) begin
    if (close) begin
      report_energy <= 32'd0;
      report_dir    <= 4'd0;
    end
    else if (restart || (update_valid && larger)) begin
      report_energy <= updated_energy;
      report_dir    <= update_dir;
    end
  end

  // report once a vector has passed since the last report
  always_ff @(posedge clk) begin
    if (reset || close) begin
      seen <= 1'b0;
    end
    else if (update_valid && update_dir == 4'd0) begin
      seen <= 1'b1;
    end
  end

  assign report_valid = seen && (close || restart);

endmodule

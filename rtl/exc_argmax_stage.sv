// Argmax compare stage

module exc_argmax_stage #(
  parameter int DIR_WIDTH = 4
) (
  input  logic                 clk,

  // lower slice or subtree
  input  logic                 low_valid,
  input  logic [31:0]          low_energy,
  input  logic [DIR_WIDTH-1:0] low_dir,
  input  logic                 low_cap_valid,
  input  logic [15:0]          low_cap,
  input  logic                 low_rvalid,
  input  logic [15:0]          low_rdata,

  // upper slice or subtree
  input  logic                 high_valid,
  input  logic [31:0]          high_energy,
  input  logic [DIR_WIDTH-1:0] high_dir,
  input  logic                 high_cap_valid,
  input  logic [15:0]          high_cap,
  input  logic                 high_rvalid,
  input  logic [15:0]          high_rdata,

  output logic                 out_valid,
  output logic [31:0]          out_energy,
  output logic [DIR_WIDTH:0]   out_dir,
  output logic                 out_cap_valid,
  output logic [15:0]          out_cap,
  output logic                 out_rvalid,
  output logic [15:0]          out_rdata
);

  // A tie goes to the lower side.
  logic take_high;

  assign take_high = high_valid && (!low_valid || high_energy > low_energy);

  // The consumers ignore these until the clear after reset has ended, so no bit here has a reset.
  always_ff @(posedge clk) begin
    out_valid     <= low_valid || high_valid;
    out_energy    <= take_high ? high_energy : low_energy;
    out_dir       <= take_high ? {1'b1, high_dir} : {1'b0, low_dir};
    out_cap_valid <= low_cap_valid || high_cap_valid;
    out_cap       <= low_cap | high_cap;
    out_rvalid    <= low_rvalid || high_rvalid;
    out_rdata     <= low_rdata | high_rdata;
  end

endmodule

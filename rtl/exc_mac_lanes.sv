// MAC lanes

module exc_mac_lanes (
  input  logic               clk,
  input  logic               reset,

  // MAC cycle in the input register
  input  logic               mac_valid,
  input  logic [3:0]         mac_dir,
  input  logic [2:0]         mac_group,
  input  logic [95:0]        weight,

  // steering entry, one cycle later
  input  logic [63:0]        steer,

  // array factor of a finished direction
  output logic               sum_valid,
  output logic [3:0]         sum_dir,
  output logic signed [25:0] sum_re,
  output logic signed [25:0] sum_im
);

  // stage tags
  logic       read_valid;
  logic       fetch_valid;
  logic       product_valid;
  logic       port_valid;
  logic       group_valid;
  logic [3:0] read_dir;
  logic [3:0] fetch_dir;
  logic [3:0] product_dir;
  logic [3:0] port_dir;
  logic [3:0] group_dir;
  logic       read_first;
  logic       fetch_first;
  logic       product_first;
  logic       port_first;
  logic       group_first;
  logic       read_last;
  logic       fetch_last;
  logic       product_last;
  logic       port_last;
  logic       group_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid    <= 1'b0;
      fetch_valid   <= 1'b0;
      product_valid <= 1'b0;
      port_valid    <= 1'b0;
      group_valid   <= 1'b0;
      sum_valid     <= 1'b0;
    end
    else begin
      read_valid    <= mac_valid;
      fetch_valid   <= read_valid;
      product_valid <= fetch_valid;
      port_valid    <= product_valid;
      group_valid   <= port_valid;
      sum_valid     <= group_valid && group_last;
    end
  end

  always_ff @(posedge clk) begin
    read_dir      <= mac_dir;
    fetch_dir     <= read_dir;
    product_dir   <= fetch_dir;
    port_dir      <= product_dir;
    group_dir     <= port_dir;
    read_first    <= mac_group == 3'd0;
    fetch_first   <= read_first;
    product_first <= fetch_first;
    port_first    <= product_first;
    group_first   <= port_first;
    read_last     <= mac_group == 3'd7;
    fetch_last    <= read_last;
    product_last  <= fetch_last;
    port_last     <= product_last;
    group_last    <= port_last;
  end

  // The table word is registered before the products, because the memory's clock-to-output
  // leaves too little of the cycle for a multiplier. The weights wait two cycles to match.
  logic [95:0] read_weight;
  logic [95:0] fetch_weight;
  logic [63:0] fetch_steer;

  always_ff @(posedge clk) begin
    read_weight  <= weight;
    fetch_weight <= read_weight;
    fetch_steer  <= steer;
  end

  // products and port sums
  logic signed [20:0] port_re [4];
  logic signed [20:0] port_im [4];

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic signed [11:0] weight_i;
    logic signed [11:0] weight_q;
    logic signed [7:0]  steer_i;
    logic signed [7:0]  steer_q;
    logic signed [19:0] product_ii;
    logic signed [19:0] product_qq;
    logic signed [19:0] product_qi;
    logic signed [19:0] product_iq;

    assign weight_i = fetch_weight[24*port +: 12];
    assign weight_q = fetch_weight[24*port+12 +: 12];
    assign steer_i  = fetch_steer[16*port +: 8];
    assign steer_q  = fetch_steer[16*port+8 +: 8];

    always_ff @(posedge clk) begin
      product_ii <= weight_i * steer_i;
      product_qq <= weight_q * steer_q;
      product_qi <= weight_q * steer_i;
      product_iq <= weight_i * steer_q;
    end

    always_ff @(posedge clk) begin
      port_re[port] <= {product_ii[19], product_ii} + {product_qq[19], product_qq};
      port_im[port] <= {product_qi[19], product_qi} - {product_iq[19], product_iq};
    end
  end

  // sum over the group's four ports
  logic signed [22:0] group_re;
  logic signed [22:0] group_im;

  always_ff @(posedge clk) begin
    group_re <= {{2{port_re[0][20]}}, port_re[0]} + {{2{port_re[1][20]}}, port_re[1]}
              + {{2{port_re[2][20]}}, port_re[2]} + {{2{port_re[3][20]}}, port_re[3]};
    group_im <= {{2{port_im[0][20]}}, port_im[0]} + {{2{port_im[1][20]}}, port_im[1]}
              + {{2{port_im[2][20]}}, port_im[2]} + {{2{port_im[3][20]}}, port_im[3]};
  end

  logic signed [25:0] group_re_wide;
  logic signed [25:0] group_im_wide;

  assign group_re_wide = {{3{group_re[22]}}, group_re};
  assign group_im_wide = {{3{group_im[22]}}, group_im};

  // accumulate the eight groups of a direction
  always_ff @(posedge clk) begin
    if (group_valid) begin
      sum_dir <= group_dir;
      if (group_first) begin
        sum_re <= group_re_wide;
        sum_im <= group_im_wide;
      end
      else begin
        sum_re <= sum_re + group_re_wide;
        sum_im <= sum_im + group_im_wide;
      end
    end
  end

endmodule

// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int WALK_BITS = 64;
  localparam int RANDOM_BITS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  exc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(clk),
    .axi_aresetn(rst_n),
    .wgt_valid(1'b0),
    .wgt_ready(),
    .wgt_data(128'h0),
    .slot_strobe(1'b0),
    .cap_valid(),
    .cap_ready(1'b0),
    .cap_data(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(16'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(16'h0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  exc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(3'd0),
    .bc_valid(1'b0),
    .bc_weight(96'h0),
    .bc_dir(4'h0),
    .bc_group(3'h0),
    .bc_prb_first(1'b0),
    .bc_power(16'h0),
    .bc_close(1'b0),
    .bc_query(1'b0),
    .rb_valid(1'b0),
    .rb_data(16'h0),
    .rb_rvalid(),
    .rb_rdata(),
    .am_valid(),
    .am_energy(),
    .am_dir(),
    .am_cap_valid(),
    .am_cap(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Both clocks of the top shift together at 100 MHz
  always #5 clk = !clk;

  int length [CHAINS];
  int invert [CHAINS];
  int found [CHAINS];
  int errors [CHAINS];
  logic stream [CHAINS][$];

  // Pattern of a chain: a walking one, a walking zero, then seeded random bits up to the chain's length and past it
  function automatic logic pattern_bit(input int chain, input int index, inout int unsigned state);
    if (index < WALK_BITS) return index == 0;
    if (index < 2 * WALK_BITS) return index != WALK_BITS;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[chain + 7];
  endfunction

  initial begin
    int cycles;
    int longest;
    int unsigned state [CHAINS];
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("FAIL: no predicted length and polarity for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      found[chain] = -1;
      errors[chain] = 0;
      state[chain] = 32'h1234_5678 + 32'(chain);
    end
    cycles = longest + 2 * WALK_BITS + RANDOM_BITS;
    $display("shifting %0d cycles with scan_en and test_mode high", cycles);

    // Drive each bit at the falling edge, and look at scan_out after the rising edge that follows
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        value = pattern_bit(chain, cycle - 1, state[chain]);
        stream[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (found[chain] < 0 && !$isunknown(scan_out[chain])) begin
          found[chain] = cycle;
          $display("chain %0d: first known bit after %0d shifts", chain, cycle);
        end
        if (found[chain] >= 0 && cycle >= length[chain]) begin
          logic expected;
          expected = stream[chain][cycle - length[chain]] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $display("chain %0d: shift %0d gives %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      if (cycle % 1000 == 0) $display("%0d shifts", cycle);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (found[chain] != length[chain]) begin
        $display("chain %0d: length %0d, predicted %0d", chain, found[chain], length[chain]);
        failures++;
      end
      else if (errors[chain] != 0) begin
        $display("chain %0d: %0d bits differ from the pattern", chain, errors[chain]);
        failures++;
      end
      else begin
        $display("chain %0d: length %0d, %s, %0d bits checked", chain, found[chain],
                 invert[chain] ? "inverted" : "not inverted", cycles - length[chain] + 1);
      end
    end
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule

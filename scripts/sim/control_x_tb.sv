// Control outputs after reset, in four states

`timescale 1ns / 1ps

module control_x_tb;

  localparam int SLICES = 8;
  localparam int PRINTED = 20;
  localparam int SLICE_RESET_EDGES = 2;
  localparam int AXI_TIMEOUT = 2000;
  localparam int CAPS_TIMEOUT = 6000;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_HDR_ERRORS = 16'h0008;
  localparam logic [15:0] SLICE_BASE = 16'h4000;

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'bx;
  logic axi_aresetn = 1'bx;

  logic wgt_valid = 1'bx;
  wire wgt_ready;
  logic [127:0] wgt_data = 'x;
  logic slot_strobe = 1'bx;
  wire cap_valid;
  logic cap_ready = 1'bx;
  wire [31:0] cap_data;

  logic s_axi_awvalid = 1'bx;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = 'x;
  logic s_axi_wvalid = 1'bx;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'bx;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'bx;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = 'x;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'bx;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [3:0] scan_out;

  exc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .slot_strobe(slot_strobe),
    .cap_valid(cap_valid),
    .cap_ready(cap_ready),
    .cap_data(cap_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out)
  );

  // The slices' own control outputs
  wire [SLICES-1:0] slice_rst_n = {dut.u_slice_7.rst_n, dut.u_slice_6.rst_n, dut.u_slice_5.rst_n,
                                   dut.u_slice_4.rst_n, dut.u_slice_3.rst_n, dut.u_slice_2.rst_n,
                                   dut.u_slice_1.rst_n, dut.u_slice_0.rst_n};
  wire [SLICES-1:0] slice_rb_rvalid = {dut.u_slice_7.rb_rvalid, dut.u_slice_6.rb_rvalid, dut.u_slice_5.rb_rvalid,
                                       dut.u_slice_4.rb_rvalid, dut.u_slice_3.rb_rvalid, dut.u_slice_2.rb_rvalid,
                                       dut.u_slice_1.rb_rvalid, dut.u_slice_0.rb_rvalid};
  wire [SLICES-1:0] slice_am_valid = {dut.u_slice_7.am_valid, dut.u_slice_6.am_valid, dut.u_slice_5.am_valid,
                                      dut.u_slice_4.am_valid, dut.u_slice_3.am_valid, dut.u_slice_2.am_valid,
                                      dut.u_slice_1.am_valid, dut.u_slice_0.am_valid};
  wire [SLICES-1:0] slice_am_cap_valid = {dut.u_slice_7.am_cap_valid, dut.u_slice_6.am_cap_valid,
                                          dut.u_slice_5.am_cap_valid, dut.u_slice_4.am_cap_valid,
                                          dut.u_slice_3.am_cap_valid, dut.u_slice_2.am_cap_valid,
                                          dut.u_slice_1.am_cap_valid, dut.u_slice_0.am_cap_valid};

  // Clocks: axi_aclk is clk divided by two, rising with clk
  always begin
    #0.5;
    clk = 1'b1;
    axi_aclk = !axi_aclk;
    #0.5;
    clk = 1'b0;
  end

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int response_unknown_idle = 0;
  string phase = "start";

  int beats_taken = 0;
  int caps_taken = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (wgt_valid === 1'b1 && wgt_ready === 1'b1) beats_taken++;
    if (cap_valid === 1'b1 && cap_ready === 1'b1) caps_taken++;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= PRINTED) $display("ERROR cycle %0d (%s): %s", cycle, phase, message);
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #0.125;
  endtask

  task automatic next_axi_cycle();
    @(posedge axi_aclk);
    #0.125;
  endtask

  task automatic align_axi();
    if (axi_aclk !== 1'b1) next_cycle();
  endtask

  // Each group is checked from the edge after its reset first reached it
  logic core_armed = 1'b0;
  logic axi_armed = 1'b0;
  int slice_reset_edges [SLICES] = '{default: 0};

  always @(posedge clk) begin
    if (rst_n === 1'b0) core_armed <= 1'b1;
    for (int index = 0; index < SLICES; index++) begin
      if (slice_rst_n[index] === 1'b0 && slice_reset_edges[index] < SLICE_RESET_EDGES) slice_reset_edges[index]++;
    end
  end

  always @(posedge axi_aclk) begin
    if (axi_aresetn === 1'b0) axi_armed <= 1'b1;
  end

  always @(negedge clk) begin
    if (core_armed) begin
      checks++;
      if ($isunknown(wgt_ready)) report($sformatf("wgt_ready is %b", wgt_ready));
      if ($isunknown(cap_valid)) report($sformatf("cap_valid is %b", cap_valid));
    end
    if (axi_armed) begin
      checks++;
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        report($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b", s_axi_awready, s_axi_wready,
                         s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        report($sformatf("bresp is %b with bvalid", s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) begin
        report($sformatf("rresp is %b with rvalid", s_axi_rresp));
      end
      if ((s_axi_bvalid !== 1'b1 && $isunknown(s_axi_bresp))
          || (s_axi_rvalid !== 1'b1 && $isunknown(s_axi_rresp))) begin
        response_unknown_idle++;
      end
    end
    for (int index = 0; index < SLICES; index++) begin
      if (slice_reset_edges[index] >= SLICE_RESET_EDGES) begin
        checks++;
        if ($isunknown({slice_rb_rvalid[index], slice_am_valid[index], slice_am_cap_valid[index]})) begin
          report($sformatf("slice %0d: rb_rvalid %b am_valid %b am_cap_valid %b", index, slice_rb_rvalid[index],
                           slice_am_valid[index], slice_am_cap_valid[index]));
        end
      end
    end
  end

  // AXI4-Lite master. An access ends without a response if the AXI reset falls while it waits.
  logic [31:0] read_data;
  logic [1:0] response;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int waited;
    align_axi();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && axi_aresetn && waited < AXI_TIMEOUT) begin
      @(posedge axi_aclk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
      #0.125;
      if (!s_axi_awvalid) s_axi_awaddr = 'x;
      if (!s_axi_wvalid) begin
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      waited++;
    end
    while (axi_aresetn && waited < AXI_TIMEOUT) begin
      @(posedge axi_aclk);
      waited++;
      if (s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        #0.125;
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    if (waited >= AXI_TIMEOUT) report($sformatf("write of 0x%04x has no response", address));
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited;
    align_axi();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arvalid && axi_aresetn && waited < AXI_TIMEOUT) begin
      @(posedge axi_aclk);
      if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
      #0.125;
      if (!s_axi_arvalid) s_axi_araddr = 'x;
      waited++;
    end
    read_data = 'x;
    while (axi_aresetn && waited < AXI_TIMEOUT) begin
      @(posedge axi_aclk);
      waited++;
      if (s_axi_rvalid === 1'b1) begin
        response = s_axi_rresp;
        read_data = s_axi_rdata;
        #0.125;
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    if (waited >= AXI_TIMEOUT) report($sformatf("read of 0x%04x has no response", address));
  endtask

  task automatic wait_ready();
    int polls;
    polls = 0;
    do begin
      axi_read(ADDRESS_STATUS);
      polls++;
    end while (read_data[0] !== 1'b1 && polls < 100);
    if (read_data[0] !== 1'b1) report("STATUS.ready never read 1");
  endtask

  // Weights, with a data word known only while it is offered
  int unsigned seed = 32'h2468_ACE1;

  function automatic logic [127:0] random_beat();
    logic [127:0] beat;
    for (int word = 0; word < 4; word++) begin
      seed ^= seed << 13;
      seed ^= seed >> 17;
      seed ^= seed << 5;
      beat[32*word +: 32] = seed;
    end
    return beat;
  endfunction

  task automatic send_vector(input int prb, input int beats);
    int waited;
    for (int beat = 0; beat < beats; beat++) begin
      wgt_valid = 1'b1;
      wgt_data = (beat == 0) ? {random_beat()} & 128'hFFFF_0000_0000 | 128'(prb) : random_beat();
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (wgt_ready !== 1'b1 && rst_n === 1'b1 && waited < CAPS_TIMEOUT);
      #0.125;
      if (waited >= CAPS_TIMEOUT) report($sformatf("beat %0d of PRB %0d not taken", beat, prb));

      // Drop the rest of a vector that a core reset meets
      if (rst_n !== 1'b1) break;
    end
    wgt_valid = 1'b0;
    wgt_data = 'x;
  endtask

  task automatic strobe();
    slot_strobe = 1'b1;
    next_cycle();
    slot_strobe = 1'b0;
  endtask

  // cap_ready follows a seeded pattern, high in three of four cycles
  logic cap_random = 1'b0;

  always @(posedge clk) begin
    #0.125;
    if (cap_random) begin
      seed ^= seed << 13;
      seed ^= seed >> 17;
      seed ^= seed << 5;
      cap_ready = seed[9:8] != 2'b00;
    end
  end

  task automatic slot(input int first_prb);
    for (int prb = first_prb; prb < first_prb + 3; prb++) begin
      send_vector(prb, 7);
      send_vector(prb, 7);
    end
    send_vector(300, 7);
    strobe();
  endtask

  initial begin
    $display("all inputs unknown");
    repeat (4) next_cycle();
    $display("[%0d] before reset: wgt_ready %b, cap_valid %b, awready %b, slice 0 am_valid %b", cycle, wgt_ready,
             cap_valid, s_axi_awready, slice_am_valid[0]);

    // Assert both resets at their minimum lengths
    phase = "reset";
    align_axi();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    wgt_valid = 1'b0;
    slot_strobe = 1'b0;
    cap_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    repeat (2) next_axi_cycle();
    axi_aresetn = 1'b1;
    rst_n = 1'b1;
    $display("[%0d] resets released after 4 clk cycles", cycle);

    phase = "clear";
    wait_ready();
    $display("[%0d] clear ended", cycle);

    phase = "registers";
    axi_read(ADDRESS_ID);
    axi_write(ADDRESS_HDR_ERRORS, 32'h0, 4'hF);
    axi_write(SLICE_BASE + 16'h0400, 32'h0000_1000, 4'hF);
    axi_write(SLICE_BASE + 16'h0404, 32'h1, 4'hF);
    axi_read(SLICE_BASE + 16'h0400);
    axi_write(SLICE_BASE + 16'h0C04, 32'h2, 4'h3);
    axi_read(16'h8000);
    axi_write(16'hC000, 32'h1, 4'hF);
    $display("[%0d] register accesses done", cycle);

    phase = "traffic";
    cap_random = 1'b1;
    slot(10);
    slot(100);
    repeat (20) next_cycle();
    strobe();
    repeat (3000) next_cycle();
    axi_read(SLICE_BASE + 16'h0408);
    $display("[%0d] three closes done", cycle);

    phase = "core reset in traffic";
    fork
      send_vector(5, 7);
      begin
        repeat (2) next_cycle();
        rst_n = 1'b0;
        repeat (4) next_cycle();
        rst_n = 1'b1;
      end
    join
    wait_ready();

    phase = "AXI reset in a write";
    fork
      axi_write(SLICE_BASE + 16'h1000, 32'h5, 4'hF);
      begin
        repeat (3) next_cycle();
        align_axi();
        axi_aresetn = 1'b0;
        repeat (2) next_axi_cycle();
        axi_aresetn = 1'b1;
      end
    join

    phase = "both resets";
    fork
      axi_read(ADDRESS_STATUS);
      begin
        next_cycle();
        align_axi();
        rst_n = 1'b0;
        axi_aresetn = 1'b0;
        repeat (2) next_axi_cycle();
        axi_aresetn = 1'b1;
        rst_n = 1'b1;
      end
    join
    wait_ready();
    $display("[%0d] resets in traffic done", cycle);

    phase = "traffic after the resets";
    slot(200);
    repeat (3000) next_cycle();
    cap_random = 1'b0;
    cap_ready = 1'b1;
    repeat (400) next_cycle();

    $display("%0d beats and %0d caps taken, %0d checks over %0d cycles", beats_taken, caps_taken, checks, cycle);
    $display("bresp or rresp unknown with its valid low in %0d cycles", response_unknown_idle);
    if (errors == 0) $display("CONTROL X PASS");
    else $display("CONTROL X FAIL: %0d errors", errors);
    $finish;
  end

endmodule

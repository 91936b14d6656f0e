// Chamaeleon-EXC top-level testbench

`timescale 1ns / 1ps

module exc_tb;

  localparam int PROGRAM_WORDS = 1 << 18;
  localparam int CAP_WORDS = 1 << 16;
  localparam int PRBS = 273;
  localparam int MAX_STROBES = CAP_WORDS / PRBS + 1;
  localparam int CLEAR_CYCLES = 272;
  localparam int AXI_CORE_RESET_GRACE = 4;
  localparam int AXI_LATENCY_LIMIT = 400;
  localparam int CLOSE_LATENCY_LIMIT = 2000;
  localparam int SWAP_SLACK = 8;
  localparam int STEADY_SKIP = 4;
  localparam int PRINTED_ERRORS = 40;
  localparam int PRINTED_CAP_MISMATCHES = 10;

  localparam logic [31:0] CAP_MISSING = 32'hFFFF_FFFF;
  localparam logic [127:0] WORD_MISSING = {128{1'b1}};
  localparam logic [31:0] ID_VALUE = 32'h4558_4301;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_HDR_ERRORS = 16'h0008;
  localparam logic [15:0] ADDRESS_SLOT_COUNT = 16'h0010;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_VECTOR = 8'h03;
  localparam logic [7:0] OP_STROBE = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_AXI_RESET = 8'h07;
  localparam logic [7:0] OP_VECTOR_RESET = 8'h08;
  localparam logic [7:0] OP_CAP_READY = 8'h09;
  localparam logic [7:0] OP_WAIT = 8'h0A;
  localparam logic [7:0] OP_READY_WAIT = 8'h0B;
  localparam logic [7:0] OP_RESET_BOTH = 8'h0C;

  // Ports
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  logic wgt_valid = 1'b0;
  logic wgt_ready;
  logic [127:0] wgt_data = '0;
  logic slot_strobe = 1'b0;

  logic cap_valid;
  logic cap_ready = 1'b1;
  logic [31:0] cap_data;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  real period_ns = 1.0;
  real skew_ns = 0.125;
  string case_name = "";
  string case_dir = "tests/cases";
  int timeout_cycles = 5000000;
  int op_timeout_cycles = 50000;

  // Program and expected caps
  logic [127:0] program_words [PROGRAM_WORDS];
  logic [31:0] expected_caps [CAP_WORDS];

  // Bench state shared by the processes
  int cycle = 0;
  int error_count = 0;
  int cap_mismatches = 0;
  int op_count = 0;
  int op_word_index = 0;
  int op_start_cycle = 0;
  int op_limit = 0;
  string op_name = "START";
  logic running = 1'b0;
  logic wgt_header = 1'b0;
  logic wgt_taken = 1'b0;

  int strobe_count = 0;
  int strobe_edge [MAX_STROBES];
  int batches_presented = 0;
  int last_present_edge = 0;
  int cap_index = 0;
  int caps_received = 0;
  int caps_skipped = 0;
  int core_resets = 0;

  int vectors_sent = 0;
  int headers_accepted = 0;
  int steady_sum = 0;
  int steady_count = 0;

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 1.0;
    end
    skew_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Error reporting
  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= PRINTED_ERRORS) begin
      $display("ERROR cycle %0d, op %0d (%s, word %0d): %s", cycle, op_count, op_name, op_word_index, message);
    end
    else if (error_count == PRINTED_ERRORS + 1) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  // Drive points lie a skew after the rising edge, so inputs never change on an edge
  task automatic next_cycle();
    @(posedge clk);
    #(skew_ns);
  endtask

  task automatic next_axi_cycle();
    @(posedge axi_aclk);
    #(skew_ns);
  endtask

  // Align to an AXI drive point
  task automatic align_axi();
    if (axi_aclk !== 1'b1) next_cycle();
  endtask

  // AXI4-Lite master

  logic request_pending = 1'b0;
  logic request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobes = '0;
  logic [1:0] request_response = '0;
  logic [31:0] request_expected = '0;
  logic [31:0] request_mask = '0;
  string request_label = "";

  logic axi_active = 1'b0;
  logic axi_write = 1'b0;
  logic aw_done = 1'b0;
  logic w_done = 1'b0;
  logic ar_done = 1'b0;
  logic [1:0] write_order = '0;
  logic [1:0] expected_response = '0;
  logic [31:0] expected_data = '0;
  logic [31:0] expected_mask = '0;
  string active_label = "";
  int axi_start_cycle = 0;
  logic axi_exempt = 1'b0;
  logic axi_hit_by_core_reset = 1'b0;
  logic axi_late_reported = 1'b0;

  int axi_issued = 0;
  int axi_finished = 0;
  int axi_writes = 0;
  int axi_reads = 0;
  int axi_abandoned = 0;
  int met_normal = 0;
  int met_slverr = 0;
  logic [1:0] last_response = '0;
  logic [31:0] last_read_data = '0;
  logic last_abandoned = 1'b0;

  logic finished = 1'b0;

  task automatic end_run();
    if (finished) forever @(posedge clk);
    finished = 1'b1;
    $display("SUMMARY ops %0d, vectors %0d, headers accepted %0d, strobes %0d, caps received %0d, skipped %0d, core resets %0d",
             op_count, vectors_sent, headers_accepted, strobe_count, caps_received, caps_skipped, core_resets);
    $display("SUMMARY AXI writes %0d, reads %0d, abandoned %0d, met by a core reset %0d (SLVERR %0d)",
             axi_writes, axi_reads, axi_abandoned, met_normal + met_slverr, met_slverr);
    if (case_name == "workload" && steady_count == 0) report_error("the workload has no back-to-back vectors to measure");
    if (steady_count > 0) begin
      $display("SUMMARY vector spacing averaged over %0d back-to-back vectors", steady_count);
      $display("FIGURE vector_cycles %0.2f", real'(steady_sum) / real'(steady_count));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish(0);
    forever @(posedge clk);
  endtask

  // Values seen at the last rising edge, sampled at the falling edge before it
  logic seen_awready = 1'b0;
  logic seen_wready = 1'b0;
  logic seen_arready = 1'b0;
  logic seen_bvalid = 1'b0;
  logic [1:0] seen_bresp = '0;
  logic seen_rvalid = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic [1:0] seen_rresp = '0;
  logic seen_aresetn = 1'b0;

  task automatic finish_transaction(input logic [1:0] response, input logic [31:0] data);
    string text;
    logic normal;
    logic after_reset;
    normal = (response == expected_response) && (axi_write || ((data & expected_mask) == (expected_data & expected_mask)));
    after_reset = axi_hit_by_core_reset && (response == SLVERR) && (axi_write || data == 32'h0);
    if (!(normal || after_reset)) begin
      if (axi_write) begin
        text = $sformatf("%s: BRESP %0d, expected %0d", active_label, response, expected_response);
      end
      else begin
        text = $sformatf("%s: RRESP %0d data 0x%08x, expected %0d data 0x%08x under mask 0x%08x",
                         active_label, response, data, expected_response, expected_data, expected_mask);
      end
      if (axi_hit_by_core_reset) text = {text, " (core reset during the access)"};
      report_error(text);
    end
    if (!axi_exempt && (cycle - axi_start_cycle > AXI_LATENCY_LIMIT) && !axi_late_reported) begin
      report_error($sformatf("%s took %0d cycles", active_label, cycle - axi_start_cycle));
    end
    if (axi_hit_by_core_reset) begin
      if (after_reset && !normal) met_slverr++;
      else met_normal++;
    end
    last_response = response;
    last_read_data = data;
    last_abandoned = 1'b0;
    axi_active = 1'b0;
    axi_finished++;
  endtask

  initial begin
    forever begin
      @(posedge axi_aclk);
      #(2.0 * skew_ns);

      // Responses and handshakes of the edge just passed
      if (seen_aresetn) begin
        logic aw_now;
        logic w_now;
        logic ar_now;
        aw_now = s_axi_awvalid && seen_awready;
        w_now = s_axi_wvalid && seen_wready;
        ar_now = s_axi_arvalid && seen_arready;
        if (axi_active && axi_write && seen_bvalid) begin
          if (!(aw_done && w_done)) report_error($sformatf("%s: write response before address and data were taken", active_label));
          finish_transaction(seen_bresp, 32'h0);
        end
        else if (axi_active && !axi_write && seen_rvalid) begin
          if (!ar_done) report_error($sformatf("%s: read response before the address was taken", active_label));
          finish_transaction(seen_rresp, seen_rdata);
        end
        else begin
          if (seen_bvalid) report_error("write response with no write outstanding");
          if (seen_rvalid) report_error("read response with no read outstanding");
        end
        if (aw_now) begin
          aw_done = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (w_now) begin
          w_done = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        if (ar_now) begin
          ar_done = 1'b1;
          s_axi_arvalid = 1'b0;
        end
      end

      // The master drops every valid while the AXI reset is low
      if (!axi_aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        if (axi_active || request_pending) begin
          axi_abandoned++;
          axi_finished++;
          last_abandoned = 1'b1;
          axi_active = 1'b0;
          request_pending = 1'b0;
        end
      end
      else begin
        // Raise the second half of a write one cycle late
        if (axi_active && axi_write && write_order == 2'd1 && !w_done && !s_axi_wvalid) s_axi_wvalid = 1'b1;
        if (axi_active && axi_write && write_order == 2'd2 && !aw_done && !s_axi_awvalid) s_axi_awvalid = 1'b1;

        // Start a new transaction
        if (!axi_active && request_pending) begin
          axi_active = 1'b1;
          request_pending = 1'b0;
          axi_write = request_write;
          aw_done = 1'b0;
          w_done = 1'b0;
          ar_done = 1'b0;
          expected_response = request_response;
          expected_data = request_expected;
          expected_mask = request_mask;
          active_label = request_label;
          axi_start_cycle = cycle;
          axi_exempt = 1'b0;
          axi_hit_by_core_reset = 1'b0;
          axi_late_reported = 1'b0;
          if (request_write) begin
            axi_writes++;
            write_order = 2'(axi_writes % 3);
            s_axi_awaddr = request_address;
            s_axi_wdata = request_data;
            s_axi_wstrb = request_strobes;
            s_axi_awvalid = (write_order != 2'd2);
            s_axi_wvalid = (write_order != 2'd1);
          end
          else begin
            axi_reads++;
            s_axi_araddr = request_address;
            s_axi_arvalid = 1'b1;
          end
        end
      end
    end
  end

  // Post a request at a clk drive point; the master takes it at its next AXI drive point
  task automatic axi_request(input logic write, input logic [15:0] address, input logic [31:0] data,
                             input logic [3:0] strobes, input logic [1:0] response,
                             input logic [31:0] expected, input logic [31:0] mask,
                             input string label, input logic wait_done);
    int ticket;
    while (request_pending || axi_active) next_cycle();
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobes = strobes;
    request_response = response;
    request_expected = expected;
    request_mask = mask;
    request_label = label;
    request_pending = 1'b1;
    axi_issued++;
    ticket = axi_issued;
    if (wait_done) begin
      while (axi_finished < ticket) next_cycle();
    end
  endtask

  task automatic axi_read(input logic [15:0] address, input logic [1:0] response, input logic [31:0] expected,
                          input logic [31:0] mask, input string label);
    axi_request(1'b0, address, 32'h0, 4'h0, response, expected, mask, label, 1'b1);
  endtask

  task automatic axi_write_word(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                input logic [1:0] response, input string label);
    axi_request(1'b1, address, data, strobes, response, 32'h0, 32'h0, label, 1'b1);
  endtask

  // Every check runs at the falling edge, on the values that the next rising edge samples

  logic core_reset_previous = 1'b1;
  int core_high_edges = 0;
  int reset_start_edge = 0;
  logic core_reset_seen = 1'b0;
  logic core_ready_seen = 1'b0;
  logic axi_reset_previous = 1'b1;
  logic axi_reset_seen = 1'b0;

  logic cap_waiting = 1'b0;
  logic [31:0] cap_waiting_data = '0;
  int last_ready_low_edge = 0;
  logic close_late_reported = 1'b0;
  int vector_beats_left = 0;
  int headers_since_strobe = 0;
  int third_header_edge = -1;

  logic aw_waiting = 1'b0;
  logic w_waiting = 1'b0;
  logic ar_waiting = 1'b0;

  function automatic string cap_text(input logic [31:0] word);
    return $sformatf("0x%08x (PRB %0d, direction %0d, factor 0x%04x)", word, word[31:23], word[22:16], word[15:0]);
  endfunction

  always @(negedge clk) begin
    int edge_now;
    logic core_clearing;
    logic core_quiet;
    logic axi_core_quiet;
    logic axi_quiet;
    logic first_reset_edge;

    edge_now = cycle + 1;

    // Core reset and clear
    first_reset_edge = !rst_n && core_reset_previous;
    if (!rst_n) begin
      if (first_reset_edge) reset_start_edge = edge_now;
      core_high_edges = 0;
      core_reset_seen = 1'b1;
    end
    else if (core_high_edges < 32'h3FFF_FFFF) begin
      core_high_edges++;
    end
    core_clearing = rst_n && core_reset_seen && (core_high_edges <= CLEAR_CYCLES);
    core_quiet = !core_reset_previous || core_clearing;
    axi_core_quiet = (!rst_n || core_clearing) && (edge_now - reset_start_edge >= AXI_CORE_RESET_GRACE);
    if (rst_n && core_high_edges > CLEAR_CYCLES) core_ready_seen = 1'b1;

    // Unknown control outputs once reset has acted
    if (core_reset_seen && !first_reset_edge) begin
      if ($isunknown(wgt_ready)) report_error("wgt_ready is unknown");
      if ($isunknown(cap_valid)) report_error("cap_valid is unknown");
      else if (cap_valid && $isunknown(cap_data)) report_error("cap_data is unknown while cap_valid is high");
    end

    // Slot strobe
    if (slot_strobe) begin
      if (strobe_count < MAX_STROBES) strobe_edge[strobe_count] = edge_now;
      strobe_count++;
      headers_since_strobe = 0;
      third_header_edge = -1;
    end

    // Weights port
    wgt_taken = 1'b0;
    if (wgt_ready === 1'b1 && core_quiet) begin
      report_error("wgt_ready is high during core reset or the clear after it");
    end
    else if (wgt_valid && wgt_ready === 1'b1) begin
      wgt_taken = 1'b1;
      if (wgt_header) begin
        if (vector_beats_left != 0) report_error("bench: header offered inside a vector");
        vector_beats_left = 6;
        headers_accepted++;
        if (batches_presented < strobe_count) begin
          headers_since_strobe++;
          if (headers_since_strobe == 3) third_header_edge = edge_now;
        end
      end
      else if (vector_beats_left > 0) begin
        vector_beats_left--;
      end
    end
    else if (wgt_valid && !wgt_header && vector_beats_left > 0 && rst_n && core_reset_previous) begin
      report_error($sformatf("wgt_ready low inside a vector, %0d data beats left", vector_beats_left));
    end

    // Caps port: stability
    if (cap_waiting && core_reset_previous) begin
      if (cap_valid !== 1'b1) report_error($sformatf("cap_valid dropped before cap %0d was accepted", cap_index));
      else if (cap_data !== cap_waiting_data) report_error($sformatf("cap_data changed from %s to %s while waiting",
                                                                     cap_text(cap_waiting_data), cap_text(cap_data)));
    end
    if (!cap_ready) last_ready_low_edge = edge_now;

    // Caps port: first word of a close, then acceptance
    if (cap_valid === 1'b1 && core_quiet) begin
      report_error("cap_valid is high during core reset or the clear after it");
    end
    else if (cap_valid === 1'b1) begin
      if (cap_index >= PRBS * strobe_count) begin
        report_error($sformatf("cap %s presented with no close pending", cap_text(cap_data)));
      end
      else if (batches_presented < strobe_count && cap_index == PRBS * batches_presented) begin
        if (batches_presented == strobe_count - 1 && third_header_edge >= 0
            && edge_now - third_header_edge > SWAP_SLACK) begin
          report_error($sformatf("a third vector of the new slot was taken at cycle %0d, before close %0d ended",
                                 third_header_edge, batches_presented));
        end
        batches_presented++;
        last_present_edge = edge_now;
        close_late_reported = 1'b0;
      end
      if (cap_ready && cap_index < PRBS * strobe_count) begin
        logic [31:0] expected;
        expected = (cap_index < CAP_WORDS) ? expected_caps[cap_index] : CAP_MISSING;
        if (cap_data[31:23] != 9'(cap_index % PRBS)) begin
          report_error($sformatf("cap %0d carries PRB %0d, expected PRB %0d", cap_index, cap_data[31:23], cap_index % PRBS));
        end
        if (cap_data[15:0] > 16'h8000) begin
          report_error($sformatf("cap %0d factor 0x%04x is above 1.0", cap_index, cap_data[15:0]));
        end
        else if (cap_data[12:0] != 13'h0) begin
          report_error($sformatf("cap %0d factor 0x%04x is not a budget step", cap_index, cap_data[15:0]));
        end
        if (expected === CAP_MISSING) begin
          report_error($sformatf("cap %0d has no expected word in the caps file", cap_index));
        end
        else if (cap_data !== expected) begin
          cap_mismatches++;
          if (cap_mismatches <= PRINTED_CAP_MISMATCHES) begin
            report_error($sformatf("cap %0d (close %0d): got %s, expected %s", cap_index, cap_index / PRBS,
                                   cap_text(cap_data), cap_text(expected)));
          end
          else begin
            error_count++;
          end
        end
        caps_received++;
        cap_index++;
        if (cap_index % PRBS == 0) begin
          $display("[%0d] close %0d: 273 caps received", edge_now, cap_index / PRBS - 1);
        end
      end
    end
    cap_waiting = (cap_valid === 1'b1) && !cap_ready && rst_n && !core_quiet;
    cap_waiting_data = cap_data;

    // Caps of a close start in time when the caps port is ready
    if (batches_presented < strobe_count && !close_late_reported && batches_presented < MAX_STROBES) begin
      int reference;
      reference = strobe_edge[batches_presented];
      if (last_present_edge > reference) reference = last_present_edge;
      if (last_ready_low_edge + 1 > reference) reference = last_ready_low_edge + 1;
      if (edge_now - reference > CLOSE_LATENCY_LIMIT) begin
        report_error($sformatf("caps of close %0d have not started %0d cycles after the strobe at cycle %0d",
                               batches_presented, CLOSE_LATENCY_LIMIT, strobe_edge[batches_presented]));
        close_late_reported = 1'b1;
      end
    end

    // Core reset skips the caps of earlier strobes
    if (first_reset_edge) begin
      caps_skipped += PRBS * strobe_count - cap_index;
      cap_index = PRBS * strobe_count;
      batches_presented = strobe_count;
      vector_beats_left = 0;
      headers_since_strobe = 0;
      third_header_edge = -1;
      core_resets++;
    end

    // AXI4-Lite, on the edges that raise axi_aclk
    if (axi_aclk == 1'b0) begin
      axi_quiet = !axi_reset_previous && !axi_aresetn;
      if (axi_quiet) begin
        if (s_axi_awready === 1'b1) report_error("awready is high during AXI reset");
        if (s_axi_wready === 1'b1) report_error("wready is high during AXI reset");
        if (s_axi_arready === 1'b1) report_error("arready is high during AXI reset");
        if (s_axi_bvalid === 1'b1) report_error("bvalid is high during AXI reset");
        if (s_axi_rvalid === 1'b1) report_error("rvalid is high during AXI reset");
      end
      if (axi_core_quiet) begin
        if (s_axi_awready === 1'b1) report_error("awready is high during core reset or the clear after it");
        if (s_axi_wready === 1'b1) report_error("wready is high during core reset or the clear after it");
        if (s_axi_arready === 1'b1) report_error("arready is high during core reset or the clear after it");
      end
      if (axi_reset_seen && axi_reset_previous) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
          report_error("an AXI4-Lite ready or valid is unknown");
        end
        else if ((s_axi_bvalid && $isunknown(s_axi_bresp)) || (s_axi_rvalid && $isunknown({s_axi_rresp, s_axi_rdata}))) begin
          report_error("an AXI4-Lite response is unknown while valid");
        end
      end

      // Master valids are held until taken
      if (axi_reset_previous && axi_aresetn) begin
        if (aw_waiting && !s_axi_awvalid) report_error("bench: awvalid dropped before awready");
        if (w_waiting && !s_axi_wvalid) report_error("bench: wvalid dropped before wready");
        if (ar_waiting && !s_axi_arvalid) report_error("bench: arvalid dropped before arready");
      end
      aw_waiting = s_axi_awvalid && s_axi_awready !== 1'b1 && axi_aresetn;
      w_waiting = s_axi_wvalid && s_axi_wready !== 1'b1 && axi_aresetn;
      ar_waiting = s_axi_arvalid && s_axi_arready !== 1'b1 && axi_aresetn;

      // Snapshot for the master
      seen_awready = (s_axi_awready === 1'b1) && !axi_quiet;
      seen_wready = (s_axi_wready === 1'b1) && !axi_quiet;
      seen_arready = (s_axi_arready === 1'b1) && !axi_quiet;
      seen_bvalid = (s_axi_bvalid === 1'b1) && !axi_quiet;
      seen_bresp = s_axi_bresp;
      seen_rvalid = (s_axi_rvalid === 1'b1) && !axi_quiet;
      seen_rdata = s_axi_rdata;
      seen_rresp = s_axi_rresp;
      seen_aresetn = axi_aresetn;

      if (!axi_aresetn) axi_reset_seen = 1'b1;
      axi_reset_previous = axi_aresetn;
    end

    // AXI latency, unless a reset, a clear or a close came in the way
    if (axi_active) begin
      if (!rst_n) axi_hit_by_core_reset = 1'b1;
      if (!rst_n || core_clearing || !axi_aresetn || batches_presented < strobe_count) axi_exempt = 1'b1;
      if (!axi_exempt && !axi_late_reported && edge_now - axi_start_cycle > AXI_LATENCY_LIMIT) begin
        report_error($sformatf("%s has not completed after %0d cycles", active_label, AXI_LATENCY_LIMIT));
        axi_late_reported = 1'b1;
      end
    end

    core_reset_previous = rst_n;

    // Watchdogs
    if (running && edge_now - op_start_cycle > op_limit) begin
      report_error($sformatf("watchdog: the op has not completed after %0d cycles", op_limit));
      end_run();
    end
    if (edge_now > timeout_cycles) begin
      report_error($sformatf("watchdog: no END after %0d cycles", timeout_cycles));
      end_run();
    end
  end

  // Weights driver

  int header_edge = 0;
  int previous_header_edge = 0;
  int burst_length = 0;

  task automatic send_beats(input int first_word, input int count, input logic measure);
    for (int beat = 0; beat < count; beat++) begin
      wgt_valid = 1'b1;
      wgt_header = (beat == 0);
      wgt_data = program_words[first_word + beat];
      do next_cycle(); while (!wgt_taken);
      if (beat == 0 && measure) header_edge = cycle;
    end
    wgt_valid = 1'b0;
    wgt_header = 1'b0;
  endtask

  // Resets, and accesses offered in the first cycle after them

  localparam logic [127:0] PROBE_HEADER = 128'h0000_0000_0000_0000_0000_0000_0000_01FF;
  int reset_ops = 0;

  task automatic probe_header();
    for (int beat = 0; beat < 7; beat++) begin
      wgt_valid = 1'b1;
      wgt_header = (beat == 0);
      wgt_data = (beat == 0) ? PROBE_HEADER : 128'h0;
      do next_cycle(); while (!wgt_taken);
    end
    wgt_valid = 1'b0;
    wgt_header = 1'b0;
  endtask

  task automatic probe_read();
    axi_read(ADDRESS_ID, OKAY, ID_VALUE, 32'hFFFF_FFFF, "probe read of ID after reset");
  endtask

  // A read of a spine register that a reset will meet in flight
  task automatic read_in_flight();
    if (!request_pending && !axi_active) begin
      axi_request(1'b0, ADDRESS_SLOT_COUNT, 32'h0, 4'h0, OKAY, 32'h0, 32'h0, "SLOT_COUNT read met by a reset", 1'b0);
    end
  endtask

  // The probe vector names PRB 511, so it only counts in HDR_ERRORS, which is cleared again
  task automatic clear_probe_count();
    int polls;
    polls = 0;
    do begin
      axi_read(ADDRESS_HDR_ERRORS, OKAY, 32'h0, 32'h0, "HDR_ERRORS poll after the probe vector");
      polls++;
    end while (last_read_data != 32'h1 && !last_abandoned && polls < 16);
    if (last_read_data != 32'h1) begin
      report_error($sformatf("HDR_ERRORS reads 0x%08x after the probe vector, expected 1", last_read_data));
    end
    axi_write_word(ADDRESS_HDR_ERRORS, 32'h0, 4'hF, OKAY, "HDR_ERRORS clear after the probe vector");
    axi_read(ADDRESS_HDR_ERRORS, OKAY, 32'h0, 32'hFFFF_FFFF, "HDR_ERRORS read after its clear");
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    fork
      probe_header();
      probe_read();
    join
    clear_probe_count();
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    rst_n = 1'b0;
    repeat (low_cycles) next_cycle();
    release_core_reset();
  endtask

  task automatic axi_reset_pulse(input int low_cycles);
    align_axi();
    axi_aresetn = 1'b0;
    repeat (low_cycles) next_axi_cycle();
    axi_aresetn = 1'b1;
    probe_read();
  endtask

  // Vary the lead of the met read so that resets hit each phase of the transfer
  task automatic lead_read();
    read_in_flight();
    repeat (reset_ops % 12) next_cycle();
    reset_ops++;
  endtask

  // Program

  function automatic string name_of(input logic [7:0] opcode);
    case (opcode)
      OP_END: return "END";
      OP_WRITE: return "WRITE";
      OP_READ: return "READ";
      OP_VECTOR: return "VECTOR";
      OP_STROBE: return "STROBE";
      OP_DRAIN: return "DRAIN";
      OP_CORE_RESET: return "CORE_RESET";
      OP_AXI_RESET: return "AXI_RESET";
      OP_VECTOR_RESET: return "VECTOR_RESET";
      OP_CAP_READY: return "CAP_READY";
      OP_WAIT: return "WAIT";
      OP_READY_WAIT: return "READY_WAIT";
      OP_RESET_BOTH: return "RESET_BOTH";
      default: return "UNKNOWN";
    endcase
  endfunction

  task automatic wait_for_caps();
    while (cap_index < PRBS * strobe_count) next_cycle();
  endtask

  task automatic run_program();
    int pc;
    logic [127:0] word;
    logic [7:0] opcode;
    logic previous_full_load;
    int writes;
    int reads;
    pc = 0;
    writes = 0;
    reads = 0;
    previous_full_load = 1'b0;
    forever begin
      if (pc >= PROGRAM_WORDS) begin
        report_error("the program runs past its last word without END");
        end_run();
      end
      word = program_words[pc];
      opcode = word[127:120];
      op_word_index = pc;
      op_name = name_of(opcode);
      op_start_cycle = cycle;
      op_limit = op_timeout_cycles;
      op_count++;

      if (opcode != OP_VECTOR) previous_full_load = 1'b0;

      case (opcode)
        OP_END: begin
          wait_for_caps();
          repeat (64) next_cycle();
          while (request_pending || axi_active) next_cycle();
          if (PRBS * strobe_count < CAP_WORDS && expected_caps[PRBS * strobe_count] !== CAP_MISSING) begin
            report_error($sformatf("the caps file holds more than %0d words for %0d strobes",
                                   PRBS * strobe_count, strobe_count));
          end
          running = 1'b0;
          $display("[%0d] END after %0d ops", cycle, op_count);
          end_run();
        end

        OP_WRITE: begin
          logic [3:0] strobes;
          strobes = (word[55:52] == 4'h0) ? 4'hF : word[55:52];
          axi_write_word(word[47:32], word[31:0], strobes, word[49:48],
                         $sformatf("WRITE 0x%04x = 0x%08x (word %0d)", word[47:32], word[31:0], pc));
          writes++;
          if (writes % 64 == 0) $display("[%0d] %0d writes done", cycle, writes);
          pc++;
        end

        OP_READ: begin
          axi_read(word[47:32], word[97:96], word[31:0], word[95:64],
                   $sformatf("READ 0x%04x (word %0d)", word[47:32], pc));
          reads++;
          if (reads % 64 == 0) $display("[%0d] %0d reads done", cycle, reads);
          pc++;
        end

        OP_VECTOR: begin
          logic full_load;
          full_load = (word[31:0] == 32'h0) && (program_words[pc + 1][8:0] <= 9'd272);
          op_limit = op_timeout_cycles + int'(word[31:0]);
          repeat (word[31:0]) next_cycle();
          send_beats(pc + 1, 7, 1'b1);
          vectors_sent++;

          // Steady-state spacing of back-to-back vectors; a discarded vector takes no broadcast and ends the burst
          if (full_load && previous_full_load) begin
            burst_length++;
            if (burst_length >= STEADY_SKIP) begin
              steady_sum += header_edge - previous_header_edge;
              steady_count++;
            end
          end
          else begin
            burst_length = 0;
          end
          previous_header_edge = header_edge;
          previous_full_load = full_load;

          if (vectors_sent % 512 == 0) $display("[%0d] %0d vectors sent", cycle, vectors_sent);
          pc += 8;
        end

        OP_STROBE: begin
          op_limit = op_timeout_cycles + int'(word[31:0]);
          repeat (word[31:0]) next_cycle();
          slot_strobe = 1'b1;
          next_cycle();
          slot_strobe = 1'b0;
          $display("[%0d] strobe %0d", cycle, strobe_count - 1);
          pc++;
        end

        OP_DRAIN: begin
          op_limit = op_timeout_cycles + int'(word[31:0]);
          wait_for_caps();
          repeat (word[31:0]) next_cycle();
          pc++;
        end

        OP_CORE_RESET: begin
          if (word[15:0] < 16'd4) report_error($sformatf("CORE_RESET of %0d cycles is below the minimum of 4", word[15:0]));
          $display("[%0d] core reset for %0d cycles", cycle, word[15:0]);
          lead_read();
          core_reset_pulse(int'(word[15:0]));
          pc++;
        end

        OP_AXI_RESET: begin
          if (word[15:0] < 16'd2) report_error($sformatf("AXI_RESET of %0d cycles is below the minimum of 2", word[15:0]));
          $display("[%0d] AXI reset for %0d AXI cycles", cycle, word[15:0]);
          lead_read();
          axi_reset_pulse(int'(word[15:0]));
          pc++;
        end

        OP_VECTOR_RESET: begin
          int beats;
          beats = int'(word[3:0]);
          if (beats < 1 || beats > 6) report_error($sformatf("VECTOR_RESET sends %0d beats, outside 1 to 6", beats));
          if (word[31:16] < 16'd4) report_error($sformatf("VECTOR_RESET of %0d cycles is below the minimum of 4", word[31:16]));
          $display("[%0d] core reset after %0d beats of a vector", cycle, beats);
          read_in_flight();
          reset_ops++;
          send_beats(pc + 1, beats, 1'b0);
          core_reset_pulse(int'(word[31:16]));
          pc += 8;
        end

        OP_CAP_READY: begin
          cap_ready = word[0];
          $display("[%0d] cap_ready held at %0d", cycle, word[0]);
          pc++;
        end

        OP_WAIT: begin
          op_limit = op_timeout_cycles + int'(word[31:0]);
          repeat (word[31:0]) next_cycle();
          pc++;
        end

        OP_READY_WAIT: begin
          do begin
            axi_read(ADDRESS_STATUS, OKAY, 32'h0, 32'h0, "STATUS poll for ready");
            if (!last_read_data[0]) repeat (16) next_cycle();
          end while (!last_read_data[0]);
          pc++;
        end

        OP_RESET_BOTH: begin
          int core_low;
          int axi_low;
          int offset;
          core_low = int'(word[15:0]);
          axi_low = int'(word[31:16]);
          offset = int'(word[47:32]);
          if (core_low < 4 || axi_low < 2) report_error($sformatf("RESET_BOTH of %0d and %0d cycles is below the minimum", core_low, axi_low));
          $display("[%0d] core reset for %0d cycles, AXI reset for %0d AXI cycles %0d cycles later", cycle, core_low, axi_low, offset);
          lead_read();
          rst_n = 1'b0;
          fork
            begin
              repeat (core_low) next_cycle();
              rst_n = 1'b1;
              probe_header();
            end
            begin
              repeat (offset) next_cycle();
              align_axi();
              axi_aresetn = 1'b0;
              repeat (axi_low) next_axi_cycle();
              axi_aresetn = 1'b1;
              probe_read();
            end
          join
          clear_probe_count();
          pc++;
        end

        default: begin
          report_error($sformatf("unknown opcode 0x%02x at word %0d", opcode, pc));
          end_run();
        end
      endcase
    end
  endtask

  // Start

  initial begin
    string prog_path;
    string caps_path;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR no +case=NAME given");
      $display("BENCH FAIL 1 errors");
      $finish;
    end
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    void'($value$plusargs("op_timeout=%d", op_timeout_cycles));

    // Load the case; words the files leave out keep a marker that no run accepts
    for (int index = 0; index < PROGRAM_WORDS; index++) program_words[index] = WORD_MISSING;
    for (int index = 0; index < CAP_WORDS; index++) expected_caps[index] = CAP_MISSING;
    prog_path = {case_dir, "/", case_name, ".prog"};
    caps_path = {case_dir, "/", case_name, ".caps"};
    $readmemh(prog_path, program_words);
    $readmemh(caps_path, expected_caps);
    if (program_words[0] === WORD_MISSING) begin
      $display("ERROR %s is missing or empty", prog_path);
      $display("BENCH FAIL 1 errors");
      $finish;
    end
    $display("case %s, clk period %0.3f ns, watchdog %0d cycles", case_name, period_ns, timeout_cycles);

    // Power-on reset of both domains
    repeat (16) next_cycle();
    align_axi();
    axi_aresetn = 1'b1;
    op_start_cycle = cycle;
    op_limit = op_timeout_cycles;
    running = 1'b1;
    release_core_reset();
    $display("[%0d] reset done, program starts", cycle);

    run_program();
  end

endmodule

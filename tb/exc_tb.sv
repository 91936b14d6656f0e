// Chamaeleon-EXC top-level testbench

`timescale 1ns / 1ps

module exc_tb;

  localparam int PROGRAM_WORDS = 1 << 18;
  localparam int CAP_WORDS = 1 << 17;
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
  // After the response the request and then the acknowledge of the transfer still have to drop, each seen through
  // a register on the other side. A reset sweep runs this many clk cycles past the response to cover both.
  localparam int TRANSFER_TAIL = 6;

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
  localparam logic [7:0] OP_XFER_RESET = 8'h0D;
  localparam logic [7:0] OP_READ_EITHER = 8'h0E;
  localparam logic [7:0] OP_WRITE_READ = 8'h0F;
  localparam logic [7:0] OP_CLEAR_STROBE = 8'h10;

  // Set in CORE_RESET, CLEAR_STROBE, AXI_RESET, VECTOR_RESET or RESET_BOTH, this bit hands the first access after the reset to
  // the program's next op, in place of the bench's own read of ID
  localparam int FIRST_ACCESS_BIT = 104;

  // Access classes, reset kinds of XFER_RESET and what became of an access that such a reset met
  localparam int CLASSES = 4;
  localparam int KINDS = 3;
  localparam int OUTCOMES = 5;
  localparam int OUTCOME_DONE = 0;
  localparam int OUTCOME_DONE_HIT = 1;
  localparam int OUTCOME_SLVERR = 2;
  localparam int OUTCOME_AFTER_CLEAR = 3;
  localparam int OUTCOME_ABANDONED = 4;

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
  string case_queue [$];
  logic chained = 1'b0;
  int case_start_cycle = 0;
  int case_steady_start = 0;
  int case_strobe_start = 0;
  int unsigned seed_state = 1;
  string case_dir = "tests/cases";
  int timeout_cycles = 5000000;
  int op_timeout_cycles = 50000;
  int unsigned start_seed = 0;
  logic [31:0] block_id = ID_VALUE;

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

  function automatic int unsigned scramble(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Error reporting
  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= PRINTED_ERRORS) begin
      $display("ERROR cycle %0d, %sop %0d (%s, word %0d): %s", cycle, chained ? {case_name, " "} : "", op_count, op_name,
               op_word_index, message);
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
  logic request_together = 1'b0;
  logic request_either = 1'b0;
  logic [31:0] request_other = '0;
  logic request_measure = 1'b0;
  int request_kind = 0;
  logic request_side = 1'b0;
  logic [15:0] request_side_address = '0;
  logic [31:0] request_side_expected = '0;
  logic request_first = 1'b0;

  // Options of the next request, back to their defaults once it is posted
  logic next_together = 1'b0;
  logic next_either = 1'b0;
  logic [31:0] next_other = '0;
  logic next_measure = 1'b0;
  int next_kind = 0;
  logic next_side = 1'b0;
  logic [15:0] next_side_address = '0;
  logic [31:0] next_side_expected = '0;
  logic next_first = 1'b0;

  logic axi_active = 1'b0;
  logic axi_write = 1'b0;
  logic aw_done = 1'b0;
  logic w_done = 1'b0;
  logic ar_done = 1'b0;
  logic [1:0] write_order = '0;
  logic [1:0] expected_response = '0;
  logic [31:0] expected_data = '0;
  logic [31:0] expected_mask = '0;
  logic expected_either = 1'b0;
  logic [31:0] expected_other = '0;
  string active_label = "";
  int axi_start_cycle = 0;
  int axi_class = -1;
  int axi_kind = 0;
  logic axi_measure = 1'b0;
  logic axi_exempt = 1'b0;
  logic axi_hit_by_core_reset = 1'b0;
  logic axi_cleared_after_hit = 1'b0;
  logic axi_late_reported = 1'b0;
  logic axi_slice = 1'b0;
  int axi_held = 0;

  // A read presented together with a write (WRITE_READ)
  logic side_active = 1'b0;
  logic [31:0] side_expected = '0;
  string side_label = "";
  int side_start_cycle = 0;
  logic side_slice = 1'b0;
  logic side_exempt = 1'b0;
  int side_held = 0;

  // Cycle of the last reset release, against which a first access is timed
  int release_cycle = 0;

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

  // Normal latency of each access class, and the reset cycles that XFER_RESET ops have swept
  int xfer_ops = 0;
  int class_latency [CLASSES] = '{-1, -1, -1, -1};
  logic [255:0] swept [CLASSES][KINDS];
  int outcomes [CLASSES][KINDS][OUTCOMES];

  logic finished = 1'b0;

  function automatic int class_of(input logic write, input logic [15:0] address);
    if (address >= 16'h8000) return -1;
    return (address >= 16'h4000 ? 2 : 0) + (write ? 1 : 0);
  endfunction

  function automatic string class_name(input int index);
    case (index)
      0: return "spine read";
      1: return "spine write";
      2: return "slice read";
      default: return "slice write";
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      1: return "core reset";
      2: return "AXI reset";
      default: return "both resets";
    endcase
  endfunction

  task automatic check_sweeps();
    int need;
    int reached;
    for (int index = 0; index < CLASSES; index++) begin
      if (class_latency[index] >= 0) $display("SUMMARY normal %s latency %0d cycles", class_name(index), class_latency[index]);
    end
    if (xfer_ops == 0) return;
    for (int index = 0; index < CLASSES; index++) begin
      for (int kind = 1; kind <= KINDS; kind++) begin
        if (swept[index][kind - 1] == '0) begin
          if (case_name == "reset_xfer") report_error($sformatf("no XFER_RESET of a %s with %s", class_name(index), kind_name(kind)));
          continue;
        end
        reached = -1;
        while (reached < 255 && swept[index][kind - 1][reached + 1]) reached++;
        $display("SUMMARY %s with %s: k 0 to %0d, done %0d, OKAY while hit %0d, SLVERR %0d, served after the clear %0d, abandoned %0d",
                 class_name(index), kind_name(kind), reached,
                 outcomes[index][kind - 1][OUTCOME_DONE], outcomes[index][kind - 1][OUTCOME_DONE_HIT],
                 outcomes[index][kind - 1][OUTCOME_SLVERR], outcomes[index][kind - 1][OUTCOME_AFTER_CLEAR],
                 outcomes[index][kind - 1][OUTCOME_ABANDONED]);
        if (class_latency[index] < 0) begin
          report_error($sformatf("no normal %s was measured to judge the sweep of k against", class_name(index)));
          continue;
        end
        need = class_latency[index] + TRANSFER_TAIL;
        if (reached < need) begin
          report_error($sformatf("resets meet a %s with %s at k = 0 to %0d only, the transfer lasts to k = %0d",
                                 class_name(index), kind_name(kind), reached, need));
        end
      end
    end
  endtask

  logic case_summarized = 1'b0;

  task automatic case_summary();
    if (case_summarized) return;
    case_summarized = 1'b1;
    $display("SUMMARY ops %0d, vectors %0d, headers accepted %0d, strobes %0d, caps received %0d, skipped %0d, core resets %0d",
             op_count, vectors_sent, headers_accepted, strobe_count - case_strobe_start, caps_received, caps_skipped,
             core_resets);
    $display("SUMMARY AXI writes %0d, reads %0d, abandoned %0d, met by a core reset %0d (SLVERR %0d)",
             axi_writes, axi_reads, axi_abandoned, met_normal + met_slverr, met_slverr);
    if (case_name == "workload" && steady_count == case_steady_start) begin
      report_error("the workload has no back-to-back vectors to measure");
    end
  endtask

  task automatic end_run();
    if (finished) forever @(posedge clk);
    finished = 1'b1;
    case_summary();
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
    logic data_match;
    data_match = ((data & expected_mask) == (expected_data & expected_mask))
                 || (expected_either && ((data & expected_mask) == (expected_other & expected_mask)));
    normal = (response == expected_response) && (axi_write || data_match);
    after_reset = axi_hit_by_core_reset && (response == SLVERR) && (axi_write || data == 32'h0);
    if (!(normal || after_reset)) begin
      if (axi_write) begin
        text = $sformatf("%s: BRESP %0d, expected %0d", active_label, response, expected_response);
      end
      else if (expected_either) begin
        text = $sformatf("%s: RRESP %0d data 0x%08x, expected %0d data 0x%08x or 0x%08x under mask 0x%08x",
                         active_label, response, data, expected_response, expected_data, expected_other, expected_mask);
      end
      else begin
        text = $sformatf("%s: RRESP %0d data 0x%08x, expected %0d data 0x%08x under mask 0x%08x",
                         active_label, response, data, expected_response, expected_data, expected_mask);
      end
      if (axi_hit_by_core_reset) text = {text, " (core reset during the access)"};
      report_error(text);
    end
    if (!axi_exempt && (cycle - axi_start_cycle - axi_held > AXI_LATENCY_LIMIT) && !axi_late_reported) begin
      report_error($sformatf("%s took %0d cycles, %0d of them held by a close", active_label, cycle - axi_start_cycle,
                             axi_held));
    end
    if (axi_hit_by_core_reset) begin
      if (after_reset && !normal) met_slverr++;
      else met_normal++;
    end

    // Normal latency, measured from the cycle in which every valid of the access rose
    if (normal && axi_measure && !axi_exempt && axi_held == 0 && axi_class >= 0
        && cycle - axi_start_cycle > class_latency[axi_class]) begin
      class_latency[axi_class] = cycle - axi_start_cycle;
    end

    if (axi_kind != 0 && axi_class >= 0) begin
      if (!axi_hit_by_core_reset) outcomes[axi_class][axi_kind - 1][OUTCOME_DONE]++;
      else if (after_reset && !normal) outcomes[axi_class][axi_kind - 1][OUTCOME_SLVERR]++;
      else if (axi_cleared_after_hit) outcomes[axi_class][axi_kind - 1][OUTCOME_AFTER_CLEAR]++;
      else outcomes[axi_class][axi_kind - 1][OUTCOME_DONE_HIT]++;
    end
    last_response = response;
    last_read_data = data;
    last_abandoned = 1'b0;
    axi_active = 1'b0;
    axi_finished++;
  endtask

  task automatic finish_side_read(input logic [1:0] response, input logic [31:0] data);
    if (response != OKAY || data != side_expected) begin
      report_error($sformatf("%s: RRESP %0d data 0x%08x, expected %0d data 0x%08x", side_label, response, data, OKAY, side_expected));
    end
    if (!side_exempt && cycle - side_start_cycle - side_held > AXI_LATENCY_LIMIT) begin
      report_error($sformatf("%s took %0d cycles, %0d of them held by a close", side_label, cycle - side_start_cycle,
                             side_held));
    end
    side_active = 1'b0;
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
        if (seen_bvalid) begin
          if (axi_active && axi_write) begin
            if (!(aw_done && w_done)) report_error($sformatf("%s: write response before address and data were taken", active_label));
            finish_transaction(seen_bresp, 32'h0);
          end
          else begin
            report_error("write response with no write outstanding");
          end
        end
        if (seen_rvalid) begin
          if (axi_active && !axi_write) begin
            if (!ar_done) report_error($sformatf("%s: read response before the address was taken", active_label));
            finish_transaction(seen_rresp, seen_rdata);
          end
          else if (side_active) begin
            if (!ar_done) report_error($sformatf("%s: read response before the address was taken", side_label));
            finish_side_read(seen_rresp, seen_rdata);
          end
          else begin
            report_error("read response with no read outstanding");
          end
        end

        // Invert address and data once they are taken, as AXI allows, so that the slave must serve its own copy
        if (aw_now) begin
          aw_done = 1'b1;
          s_axi_awvalid = 1'b0;
          s_axi_awaddr = ~s_axi_awaddr;
        end
        if (w_now) begin
          w_done = 1'b1;
          s_axi_wvalid = 1'b0;
          s_axi_wdata = ~s_axi_wdata;
          s_axi_wstrb = ~s_axi_wstrb;
        end
        if (ar_now) begin
          ar_done = 1'b1;
          s_axi_arvalid = 1'b0;
          s_axi_araddr = ~s_axi_araddr;
        end
      end

      // The master drops every valid while the AXI reset is low
      if (!axi_aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        if (axi_active && axi_kind != 0 && axi_class >= 0) outcomes[axi_class][axi_kind - 1][OUTCOME_ABANDONED]++;
        if (request_pending && request_kind != 0 && class_of(request_write, request_address) >= 0) begin
          outcomes[class_of(request_write, request_address)][request_kind - 1][OUTCOME_ABANDONED]++;
        end
        if (axi_active || request_pending) begin
          axi_abandoned++;
          axi_finished++;
          last_abandoned = 1'b1;
          axi_active = 1'b0;
          request_pending = 1'b0;
        end
        side_active = 1'b0;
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
          expected_either = request_either;
          expected_other = request_other;
          active_label = request_label;
          axi_start_cycle = cycle;
          axi_class = class_of(request_write, request_address);
          axi_kind = request_kind;
          axi_exempt = 1'b0;
          axi_hit_by_core_reset = 1'b0;
          axi_cleared_after_hit = 1'b0;
          axi_late_reported = 1'b0;
          axi_slice = axi_class >= 2;
          axi_held = 0;
          if (request_first && cycle != release_cycle) begin
            report_error($sformatf("bench: %s was presented %0d cycles after the reset ended, not in the first cycle",
                                   request_label, cycle - release_cycle));
          end
          if (request_write) begin
            axi_writes++;
            write_order = request_together ? 2'd0 : 2'(axi_writes % 3);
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
          axi_measure = request_measure && (!request_write || write_order == 2'd0);
          if (request_side) begin
            axi_reads++;
            side_active = 1'b1;
            side_expected = request_side_expected;
            side_label = $sformatf("%s, read 0x%04x", request_label, request_side_address);
            side_start_cycle = cycle;
            side_slice = axi_slice || class_of(1'b0, request_side_address) >= 2;
            side_exempt = 1'b0;
            side_held = 0;
            s_axi_araddr = request_side_address;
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
    while (request_pending || axi_active || side_active) next_cycle();
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobes = strobes;
    request_response = response;
    request_expected = expected;
    request_mask = mask;
    request_label = label;
    request_together = next_together;
    request_either = next_either;
    request_other = next_other;
    request_measure = next_measure;
    request_kind = next_kind;
    request_side = next_side;
    request_side_address = next_side_address;
    request_side_expected = next_side_expected;
    request_first = next_first;
    next_together = 1'b0;
    next_either = 1'b0;
    next_measure = 1'b0;
    next_kind = 0;
    next_side = 1'b0;
    next_first = 1'b0;
    request_pending = 1'b1;
    axi_issued++;
    ticket = axi_issued;
    if (wait_done) begin
      while (axi_finished < ticket || side_active) next_cycle();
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
    logic close_holding;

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

    // Slot strobe. One that is sampled while rst_n is low, or on an edge of the clear, which ends with the
    // CLEAR_CYCLES-th edge after the first edge that samples rst_n high, is ignored.
    if (slot_strobe && (!rst_n || core_high_edges <= CLEAR_CYCLES + 1)) begin
      $display("[%0d] strobe ignored, %0s", edge_now,
               rst_n ? $sformatf("edge %0d after the release of rst_n", core_high_edges - 1) : "rst_n low");
    end
    else if (slot_strobe) begin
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

    // AXI latency, unless a reset or a clear came in the way
    // Slice accesses wait from the strobe to the bank swap, so the cycles until the caps of every strobe have
    // started do not count against the limit. The close itself is held to CLOSE_LATENCY_LIMIT above. A read
    // presented with a write waits for it, so it is held whenever either targets a slice.
    close_holding = batches_presented < strobe_count;
    if (axi_active) begin
      if (!rst_n) axi_hit_by_core_reset = 1'b1;
      if (axi_hit_by_core_reset && rst_n && !core_clearing) axi_cleared_after_hit = 1'b1;
      if (!rst_n || core_clearing || !axi_aresetn) axi_exempt = 1'b1;
      if (axi_slice && close_holding) axi_held++;
      if (!axi_exempt && !axi_late_reported && edge_now - axi_start_cycle - axi_held > AXI_LATENCY_LIMIT) begin
        report_error($sformatf("%s has not completed after %0d cycles outside closes", active_label, AXI_LATENCY_LIMIT));
        axi_late_reported = 1'b1;
      end
    end
    if (side_active) begin
      if (!rst_n || core_clearing || !axi_aresetn) side_exempt = 1'b1;
      if (side_slice && close_holding) side_held++;
    end

    core_reset_previous = rst_n;

    // Watchdogs
    if (running && edge_now - op_start_cycle > op_limit) begin
      report_error($sformatf("watchdog: the op has not completed after %0d cycles", op_limit));
      end_run();
    end
    if (edge_now - case_start_cycle > timeout_cycles) begin
      report_error($sformatf("watchdog: no END after %0d cycles", timeout_cycles));
      end_run();
    end
  end

  // Random cap_ready from a seeded sequence, drawn at every drive point
  logic cap_random = 1'b0;
  int cap_random_high = 0;
  int unsigned cap_random_state = 1;

  always @(posedge clk) begin
    #(skew_ns);
    if (cap_random) begin
      cap_random_state = scramble(cap_random_state);
      cap_ready = int'(cap_random_state[15:8]) < cap_random_high;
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

  // Send the probe vector of a core release while the release goes on with the AXI side
  // It has a process of its own rather than a fork in the release, because Verilator's split of a long initial
  // block can separate a fork at its top level from its join.
  logic header_probe_pending = 1'b0;

  initial begin
    forever begin
      wait (header_probe_pending);
      probe_header();
      header_probe_pending = 1'b0;
    end
  end

  // The strobe of CLEAR_STROBE, sampled on edge clear_strobe_edge after the release of rst_n (the first edge that
  // samples rst_n high is edge 0). It has a process of its own for the same reason as the probe vector.
  int clear_strobe_edge = -1;

  initial begin
    forever begin
      @(posedge rst_n);
      if (clear_strobe_edge >= 0) begin
        repeat (clear_strobe_edge) next_cycle();
        slot_strobe = 1'b1;
        next_cycle();
        slot_strobe = 1'b0;
        clear_strobe_edge = -1;
      end
    end
  end

  task automatic probe_read();
    axi_read(ADDRESS_ID, OKAY, block_id, 32'hFFFF_FFFF, "probe read of ID after reset");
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

  // Offer the access that follows a reset: the probe read, or the program access at first_word (-1 for none)
  task automatic access_after_reset(input int first_word, output int used);
    used = 0;
    if (first_word < 0) begin
      probe_read();
    end
    else begin
      next_first = 1'b1;
      next_together = 1'b1;
      run_access(first_word, used);
      if (used == 0) begin
        report_error($sformatf("word %0d after a reset op that hands over the first access holds no register access",
                               first_word));
        probe_read();
      end
    end
  endtask

  // Before a program access the core reset is released at an axi_aclk drive point, so that the first axi_aclk edge
  // after the release samples the access. The reset then lasts one clk cycle longer in half of the cases.
  task automatic release_core_reset(input int first_word, output int used);
    if (first_word >= 0) align_axi();
    rst_n = 1'b1;
    release_cycle = cycle;
    header_probe_pending = 1'b1;
    access_after_reset(first_word, used);
    wait (!header_probe_pending);
    clear_probe_count();
  endtask

  task automatic core_reset_pulse(input int low_cycles, input int first_word, output int used);
    rst_n = 1'b0;
    repeat (low_cycles) next_cycle();
    release_core_reset(first_word, used);
  endtask

  task automatic axi_reset_pulse(input int low_cycles, input int first_word, output int used);
    align_axi();
    axi_aresetn = 1'b0;
    repeat (low_cycles) next_axi_cycle();
    axi_aresetn = 1'b1;
    release_cycle = cycle;
    access_after_reset(first_word, used);
  endtask

  // An access that resets meet k clk cycles after its valids rise. The AXI reset is driven at the last AXI drive
  // point at or before cycle k, because the same axi_aclk edge samples it there and the port's input delay holds.
  // The master drops its valids in that cycle.
  task automatic xfer_reset(input logic write, input logic [15:0] address, input logic [31:0] data, input int k,
                            input int kind, input int core_low, input int axi_low, input string label);
    int start;
    while (request_pending || axi_active || side_active) next_cycle();
    align_axi();
    next_together = 1'b1;
    next_kind = kind;
    axi_request(write, address, data, 4'hF, OKAY, data, 32'hFFFF_FFFF, label, 1'b0);
    start = cycle;
    xfer_ops++;
    if (class_of(write, address) >= 0) swept[class_of(write, address)][kind - 1][k] = 1'b1;
    if (k == 0) $display("[%0d] sweep starts: %s", cycle, label);

    fork
      begin
        next_cycle();
        if (kind == 1 || k >= 2) begin
          if (axi_start_cycle != start) report_error($sformatf("bench: %s started in cycle %0d, not %0d", label, axi_start_cycle, start));
        end
      end
      if (kind & 1) begin
        repeat (k) next_cycle();
        rst_n = 1'b0;
        repeat (core_low) next_cycle();
        rst_n = 1'b1;
      end
      if (kind & 2) begin
        repeat (k / 2) next_axi_cycle();
        axi_aresetn = 1'b0;
        repeat (axi_low) next_axi_cycle();
        axi_aresetn = 1'b1;
      end
    join

    // Offer a read as soon as the later reset has ended; it waits for the met access if the core still serves it
    probe_read();
  endtask

  // Vary the lead of the met read so that resets hit each phase of the transfer
  task automatic lead_read();
    read_in_flight();
    repeat (reset_ops % 12) next_cycle();
    reset_ops++;
  endtask

  // Program

  function automatic string first_text(input logic [127:0] word);
    return word[FIRST_ACCESS_BIT] ? ", the next access first after it" : "";
  endfunction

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
      OP_XFER_RESET: return "XFER_RESET";
      OP_READ_EITHER: return "READ_EITHER";
      OP_WRITE_READ: return "WRITE_READ";
      OP_CLEAR_STROBE: return "CLEAR_STROBE";
      default: return "UNKNOWN";
    endcase
  endfunction

  task automatic wait_for_caps();
    while (cap_index < PRBS * strobe_count) next_cycle();
  endtask

  int program_writes = 0;
  int program_reads = 0;

  // Run the register access op at word at; used returns its words, 0 if the word holds no access op
  task automatic run_access(input int at, output int used);
    logic [127:0] word;
    word = program_words[at];
    used = 1;
    case (word[127:120])
      OP_WRITE: begin
        logic [3:0] strobes;
        strobes = (word[55:52] == 4'h0) ? 4'hF : word[55:52];
        next_measure = 1'b1;
        axi_write_word(word[47:32], word[31:0], strobes, word[49:48],
                       $sformatf("WRITE 0x%04x = 0x%08x (word %0d)", word[47:32], word[31:0], at));
        program_writes++;
        if (program_writes % 64 == 0) $display("[%0d] %0d writes done", cycle, program_writes);
      end

      OP_READ: begin
        next_measure = 1'b1;
        axi_read(word[47:32], word[97:96], word[31:0], word[95:64],
                 $sformatf("READ 0x%04x (word %0d)", word[47:32], at));
        program_reads++;
        if (program_reads % 64 == 0) $display("[%0d] %0d reads done", cycle, program_reads);
      end

      OP_READ_EITHER: begin
        next_measure = 1'b1;
        next_either = 1'b1;
        next_other = program_words[at + 1][31:0];
        axi_read(word[47:32], word[97:96], word[31:0], word[95:64],
                 $sformatf("READ_EITHER 0x%04x (word %0d)", word[47:32], at));
        program_reads++;
        used = 2;
      end

      OP_WRITE_READ: begin
        $display("[%0d] write 0x%04x and read 0x%04x together", cycle, word[47:32], word[79:64]);
        next_together = 1'b1;
        next_side = 1'b1;
        next_side_address = word[79:64];
        next_side_expected = word[111:80];
        axi_write_word(word[47:32], word[31:0], 4'hF, OKAY,
                       $sformatf("WRITE_READ 0x%04x = 0x%08x (word %0d)", word[47:32], word[31:0], at));
      end

      default: used = 0;
    endcase
  endtask

  // Word of the program access that takes the first access after a reset op, or -1 for the probe read. Such an op
  // puts no read in flight before the reset, because the slave may keep that read and serve it after the clear,
  // ahead of the program access.
  function automatic int first_access_word(input logic [127:0] word, input int next_word);
    return word[FIRST_ACCESS_BIT] ? next_word : -1;
  endfunction

  task automatic run_program();
    int pc;
    logic [127:0] word;
    logic [7:0] opcode;
    logic previous_full_load;
    int used;
    pc = 0;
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
          check_sweeps();
          if (case_queue.size() == 0) end_run();
          case_summary();
          $display("[%0d] case %s done with %0d errors in the run so far", cycle, case_name, error_count);
          next_case();
          pc = 0;
          previous_full_load = 1'b0;
        end

        OP_WRITE, OP_READ, OP_READ_EITHER, OP_WRITE_READ: begin
          run_access(pc, used);
          pc += used;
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
          $display("[%0d] core reset for %0d cycles%s", cycle, word[15:0], first_text(word));
          if (!word[FIRST_ACCESS_BIT]) lead_read();
          core_reset_pulse(int'(word[15:0]), first_access_word(word, pc + 1), used);
          pc += 1 + used;
        end

        OP_CLEAR_STROBE: begin
          if (word[15:0] < 16'd4) report_error($sformatf("CLEAR_STROBE of %0d cycles is below the minimum of 4", word[15:0]));
          $display("[%0d] core reset for %0d cycles, a strobe on edge %0d after its release%s", cycle, word[15:0],
                   word[31:16], first_text(word));
          if (!word[FIRST_ACCESS_BIT]) lead_read();
          clear_strobe_edge = int'(word[31:16]);
          core_reset_pulse(int'(word[15:0]), first_access_word(word, pc + 1), used);
          while (clear_strobe_edge >= 0) next_cycle();
          pc += 1 + used;
        end

        OP_AXI_RESET: begin
          if (word[15:0] < 16'd2) report_error($sformatf("AXI_RESET of %0d cycles is below the minimum of 2", word[15:0]));
          $display("[%0d] AXI reset for %0d AXI cycles%s", cycle, word[15:0], first_text(word));
          if (!word[FIRST_ACCESS_BIT]) lead_read();
          axi_reset_pulse(int'(word[15:0]), first_access_word(word, pc + 1), used);
          pc += 1 + used;
        end

        OP_VECTOR_RESET: begin
          int beats;
          beats = int'(word[3:0]);
          if (beats < 1 || beats > 6) report_error($sformatf("VECTOR_RESET sends %0d beats, outside 1 to 6", beats));
          if (word[31:16] < 16'd4) report_error($sformatf("VECTOR_RESET of %0d cycles is below the minimum of 4", word[31:16]));
          $display("[%0d] core reset after %0d beats of a vector%s", cycle, beats, first_text(word));
          if (!word[FIRST_ACCESS_BIT]) read_in_flight();
          reset_ops++;
          send_beats(pc + 1, beats, 1'b0);
          core_reset_pulse(int'(word[31:16]), first_access_word(word, pc + 8), used);
          pc += 8 + used;
        end

        OP_CAP_READY: begin
          cap_random = word[1];
          cap_ready = word[0];
          if (word[1]) begin
            cap_random_high = int'(word[15:8]);
            cap_random_state = (word[63:32] == 32'h0) ? 32'h1 : word[63:32];
            $display("[%0d] cap_ready random, high in %0d of 256 cycles", cycle, cap_random_high);
          end
          else begin
            $display("[%0d] cap_ready held at %0d", cycle, word[0]);
          end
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
          $display("[%0d] core reset for %0d cycles, AXI reset for %0d AXI cycles %0d cycles later%s", cycle, core_low,
                   axi_low, offset, first_text(word));
          if (!word[FIRST_ACCESS_BIT]) lead_read();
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
              release_cycle = cycle;
              access_after_reset(first_access_word(word, pc + 1), used);
            end
          join
          clear_probe_count();
          pc += 1 + used;
        end

        OP_XFER_RESET: begin
          int k;
          int kind;
          int core_low;
          int axi_low;
          string direction;
          k = int'(word[71:64]);
          kind = int'(word[73:72]);
          core_low = int'(word[87:80]);
          axi_low = int'(word[95:88]);
          if (kind == 0) begin
            report_error($sformatf("XFER_RESET at word %0d names no reset", pc));
            end_run();
          end
          if ((kind & 1) && core_low < 4) report_error($sformatf("XFER_RESET core reset of %0d cycles is below the minimum of 4", core_low));
          if ((kind & 2) && axi_low < 2) report_error($sformatf("XFER_RESET AXI reset of %0d AXI cycles is below the minimum of 2", axi_low));
          direction = word[56] ? "write" : "read";
          xfer_reset(word[56], word[47:32], word[31:0], k, kind, core_low, axi_low,
                     $sformatf("XFER_RESET %s 0x%04x, %s at k = %0d (word %0d)", direction, word[47:32],
                               kind_name(kind), k, pc));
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

  // Load a case; words that the files leave out keep a marker that no run accepts. The expected caps go after
  // those of the cases before, since a reset skips to that index.
  task automatic load_case(input string name);
    string prog_path;
    string caps_path;
    int cap_base;
    case_name = name;
    prog_path = {case_dir, "/", case_name, ".prog"};
    caps_path = {case_dir, "/", case_name, ".caps"};
    cap_base = PRBS * strobe_count;
    for (int index = 0; index < PROGRAM_WORDS; index++) program_words[index] = WORD_MISSING;
    for (int index = cap_base; index < CAP_WORDS; index++) expected_caps[index] = CAP_MISSING;
    $readmemh(prog_path, program_words);
    if (cap_base < CAP_WORDS) $readmemh(caps_path, expected_caps, cap_base);
    if (program_words[0] === WORD_MISSING) begin
      report_error($sformatf("%s is missing or empty", prog_path));
      end_run();
    end
    $display("case %s, clk period %0.3f ns, watchdog %0d cycles", case_name, period_ns, timeout_cycles);
  endtask

  // Hold both resets for a seeded number of cycles, then release the AXI reset first and the core reset a few
  // cycles later, in either clk phase of axi_aclk, with the idle address and data inputs at random values
  task automatic reset_and_start();
    int reset_cycles;
    int core_gap;
    int used;
    seed_state = scramble(seed_state);
    reset_cycles = 8 + int'(seed_state % 32);
    seed_state = scramble(seed_state);
    core_gap = int'(seed_state % 8);
    seed_state = scramble(seed_state);
    wgt_data = {4{seed_state}};
    seed_state = scramble(seed_state);
    s_axi_awaddr = seed_state[15:0];
    s_axi_araddr = seed_state[31:16];
    seed_state = scramble(seed_state);
    s_axi_wdata = seed_state;
    s_axi_wstrb = seed_state[3:0];
    $display("resets held for %0d cycles, the AXI reset released first, the core reset after %0d more",
             reset_cycles, core_gap);
    repeat (reset_cycles) next_cycle();
    align_axi();
    axi_aresetn = 1'b1;
    repeat (core_gap) next_cycle();
    op_start_cycle = cycle;
    op_limit = op_timeout_cycles;
    running = 1'b1;
    release_core_reset(-1, used);
    $display("[%0d] reset done, program starts", cycle);
  endtask

  // The next case of a run starts from both resets and counts of its own
  task automatic next_case();
    cap_random = 1'b0;
    cap_ready = 1'b1;
    op_count = 0;
    vectors_sent = 0;
    headers_accepted = 0;
    caps_received = 0;
    caps_skipped = 0;
    core_resets = 0;
    axi_writes = 0;
    axi_reads = 0;
    axi_abandoned = 0;
    met_normal = 0;
    met_slverr = 0;
    program_writes = 0;
    program_reads = 0;
    xfer_ops = 0;
    reset_ops = 0;
    burst_length = 0;
    case_steady_start = steady_count;
    case_strobe_start = strobe_count;
    case_summarized = 1'b0;
    foreach (class_latency[index]) class_latency[index] = -1;
    foreach (swept[index, kind]) swept[index][kind] = '0;
    foreach (outcomes[index, kind, outcome]) outcomes[index][kind][outcome] = 0;
    op_name = "START";

    case_start_cycle = cycle;
    load_case(case_queue.pop_front());
    align_axi();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    reset_and_start();
  endtask

  initial begin
    string names;
    int first;

    if (!$value$plusargs("case=%s", names)) begin
      $display("ERROR no +case=NAME given");
      $display("BENCH FAIL 1 errors");
      $finish;
    end
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    void'($value$plusargs("op_timeout=%d", op_timeout_cycles));

    // Take the identifier of a design revision for the probe reads of ID
    if ($value$plusargs("block_id=%h", block_id)) $display("block ID 0x%08x expected", block_id);

    // A run may play several cases, named with commas between them
    first = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        if (index > first) case_queue.push_back(names.substr(first, index - 1));
        first = index + 1;
      end
    end
    if (case_queue.size() == 0) begin
      $display("ERROR +case=%s names no case", names);
      $display("BENCH FAIL 1 errors");
      $finish;
    end
    chained = case_queue.size() > 1;
    foreach (swept[index, kind]) swept[index][kind] = '0;
    load_case(case_queue.pop_front());

    // Both resets are low from the start
    if (!$value$plusargs("seed=%d", start_seed)) start_seed = $urandom();
    seed_state = (start_seed == 32'h0) ? 32'h1 : start_seed;
    $display("start seed %0d", start_seed);
    reset_and_start();

    run_program();
  end

endmodule

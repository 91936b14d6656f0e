// Exposure controller top

module exc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  // weights
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [127:0] wgt_data,

  // slot strobe
  input  logic         slot_strobe,

  // caps
  output logic         cap_valid,
  input  logic         cap_ready,
  output logic [31:0]  cap_data,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  typedef struct packed {
    logic        reset_n;
    logic        valid;
    logic [95:0] weight;
    logic [3:0]  dir;
    logic [2:0]  group;
    logic        prb_first;
    logic [15:0] power;
    logic        close;
    logic        query;
  } broadcast_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] data;
  } register_bus_t;

  // Core reset, registered once
  logic rst_q;
  logic rst;

  exc_pipe_stage #(.WIDTH(1)) u_reset_in (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_q)
  );

  assign rst = !rst_q;

  // Ingest
  logic         strobe_q;
  logic         clear_done;
  logic         close_active;
  logic         slot_swap;
  logic         drained;
  logic         lookup_request;
  logic [8:0]   lookup_prb;
  logic         lookup_done;
  logic [15:0]  lookup_cap;
  logic         vector_ready;
  logic [8:0]   vector_prb;
  logic [15:0]  vector_power;
  logic [15:0]  vector_capped;
  logic [2:0]   read_group;
  logic [95:0]  read_weight;
  logic         vector_done;
  logic         clear_hdr_errors;
  logic [15:0]  hdr_errors;

  exc_ingest u_ingest (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst              (rst),
    .test_mode        (test_mode),
    .wgt_valid        (wgt_valid),
    .wgt_data         (wgt_data),
    .wgt_ready        (wgt_ready),
    .slot_strobe      (slot_strobe),
    .strobe_q         (strobe_q),
    .clear_done       (clear_done),
    .close_active     (close_active),
    .slot_swap        (slot_swap),
    .drained          (drained),
    .lookup_request   (lookup_request),
    .lookup_prb       (lookup_prb),
    .lookup_done      (lookup_done),
    .lookup_cap       (lookup_cap),
    .vector_ready     (vector_ready),
    .vector_prb       (vector_prb),
    .vector_power     (vector_power),
    .vector_capped    (vector_capped),
    .read_group       (read_group),
    .read_weight      (read_weight),
    .vector_done      (vector_done),
    .clear_hdr_errors (clear_hdr_errors),
    .hdr_errors       (hdr_errors)
  );

  // Broadcast sequencer, its output register is stage 0
  logic          close_request;
  logic          query_request;
  logic [6:0]    query_dir;
  logic          prb_end_valid;
  logic [8:0]    prb_end;
  logic          gap_request;
  logic          gap_grant;
  broadcast_t    bc_stage0;
  broadcast_t    bc_trunk;
  broadcast_t    bc_column [4];

  exc_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst           (rst),
    .vector_ready  (vector_ready),
    .vector_prb    (vector_prb),
    .vector_power  (vector_power),
    .vector_capped (vector_capped),
    .read_weight   (read_weight),
    .read_group    (read_group),
    .vector_done   (vector_done),
    .close_request (close_request),
    .query_request (query_request),
    .query_dir     (query_dir),
    .prb_end_valid (prb_end_valid),
    .prb_end       (prb_end),
    .gap_request   (gap_request),
    .gap_grant     (gap_grant),
    .bc_reset_n    (bc_stage0.reset_n),
    .bc_valid      (bc_stage0.valid),
    .bc_weight     (bc_stage0.weight),
    .bc_dir        (bc_stage0.dir),
    .bc_group      (bc_stage0.group),
    .bc_prb_first  (bc_stage0.prb_first),
    .bc_power      (bc_stage0.power),
    .bc_close      (bc_stage0.close),
    .bc_query      (bc_stage0.query)
  );

  // Broadcast and register bus trunks, then one stage for each column
  register_bus_t rb_stage0;
  register_bus_t rb_trunk;
  register_bus_t rb_column [4];

  exc_pipe_stage #(.WIDTH($bits(broadcast_t))) u_bc_trunk (
    .clk (clk),
    .d   (bc_stage0),
    .q   (bc_trunk)
  );

  exc_pipe_stage #(.WIDTH($bits(register_bus_t))) u_rb_trunk (
    .clk (clk),
    .d   (rb_stage0),
    .q   (rb_trunk)
  );

  exc_pipe_stage #(.WIDTH($bits(broadcast_t))) u_bc_column_0 (
    .clk (clk),
    .d   (bc_trunk),
    .q   (bc_column[0])
  );

  exc_pipe_stage #(.WIDTH($bits(register_bus_t))) u_rb_column_0 (
    .clk (clk),
    .d   (rb_trunk),
    .q   (rb_column[0])
  );

  exc_pipe_stage #(.WIDTH($bits(broadcast_t))) u_bc_column_1 (
    .clk (clk),
    .d   (bc_trunk),
    .q   (bc_column[1])
  );

  exc_pipe_stage #(.WIDTH($bits(register_bus_t))) u_rb_column_1 (
    .clk (clk),
    .d   (rb_trunk),
    .q   (rb_column[1])
  );

  exc_pipe_stage #(.WIDTH($bits(broadcast_t))) u_bc_column_2 (
    .clk (clk),
    .d   (bc_trunk),
    .q   (bc_column[2])
  );

  exc_pipe_stage #(.WIDTH($bits(register_bus_t))) u_rb_column_2 (
    .clk (clk),
    .d   (rb_trunk),
    .q   (rb_column[2])
  );

  exc_pipe_stage #(.WIDTH($bits(broadcast_t))) u_bc_column_3 (
    .clk (clk),
    .d   (bc_trunk),
    .q   (bc_column[3])
  );

  exc_pipe_stage #(.WIDTH($bits(register_bus_t))) u_rb_column_3 (
    .clk (clk),
    .d   (rb_trunk),
    .q   (rb_column[3])
  );
  // Slices, slice 2c to the north and 2c+1 to the south of column c
  logic [7:0]  slice_valid;
  logic [31:0] slice_energy [8];
  logic [3:0]  slice_dir [8];
  logic [7:0]  slice_cap_valid;
  logic [15:0] slice_cap [8];
  logic [7:0]  slice_rvalid;
  logic [15:0] slice_rdata [8];
  logic [3:0]  slice_scan_out [8];

  exc_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (bc_column[0].reset_n),
    .slice_id     (3'd0),
    .bc_valid     (bc_column[0].valid),
    .bc_weight    (bc_column[0].weight),
    .bc_dir       (bc_column[0].dir),
    .bc_group     (bc_column[0].group),
    .bc_prb_first (bc_column[0].prb_first),
    .bc_power     (bc_column[0].power),
    .bc_close     (bc_column[0].close),
    .bc_query     (bc_column[0].query),
    .rb_valid     (rb_column[0].valid),
    .rb_data      (rb_column[0].data),
    .rb_rvalid    (slice_rvalid[0]),
    .rb_rdata     (slice_rdata[0]),
    .am_valid     (slice_valid[0]),
    .am_energy    (slice_energy[0]),
    .am_dir       (slice_dir[0]),
    .am_cap_valid (slice_cap_valid[0]),
    .am_cap       (slice_cap[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (slice_scan_out[0])
  );

  exc_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (bc_column[0].reset_n),
    .slice_id     (3'd1),
    .bc_valid     (bc_column[0].valid),
    .bc_weight    (bc_column[0].weight),
    .bc_dir       (bc_column[0].dir),
    .bc_group     (bc_column[0].group),
    .bc_prb_first (bc_column[0].prb_first),
    .bc_power     (bc_column[0].power),
    .bc_close     (bc_column[0].close),
    .bc_query     (bc_column[0].query),
    .rb_valid     (rb_column[0].valid),
    .rb_data      (rb_column[0].data),
    .rb_rvalid    (slice_rvalid[1]),
    .rb_rdata     (slice_rdata[1]),
    .am_valid     (slice_valid[1]),
    .am_energy    (slice_energy[1]),
    .am_dir       (slice_dir[1]),
    .am_cap_valid (slice_cap_valid[1]),
    .am_cap       (slice_cap[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_out[0]),
    .scan_out     (slice_scan_out[1])
  );

  exc_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (bc_column[1].reset_n),
    .slice_id     (3'd2),
    .bc_valid     (bc_column[1].valid),
    .bc_weight    (bc_column[1].weight),
    .bc_dir       (bc_column[1].dir),
    .bc_group     (bc_column[1].group),
    .bc_prb_first (bc_column[1].prb_first),
    .bc_power     (bc_column[1].power),
    .bc_close     (bc_column[1].close),
    .bc_query     (bc_column[1].query),
    .rb_valid     (rb_column[1].valid),
    .rb_data      (rb_column[1].data),
    .rb_rvalid    (slice_rvalid[2]),
    .rb_rdata     (slice_rdata[2]),
    .am_valid     (slice_valid[2]),
    .am_energy    (slice_energy[2]),
    .am_dir       (slice_dir[2]),
    .am_cap_valid (slice_cap_valid[2]),
    .am_cap       (slice_cap[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_out[1]),
    .scan_out     (slice_scan_out[2])
  );

  exc_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (bc_column[1].reset_n),
    .slice_id     (3'd3),
    .bc_valid     (bc_column[1].valid),
    .bc_weight    (bc_column[1].weight),
    .bc_dir       (bc_column[1].dir),
    .bc_group     (bc_column[1].group),
    .bc_prb_first (bc_column[1].prb_first),
    .bc_power     (bc_column[1].power),
    .bc_close     (bc_column[1].close),
    .bc_query     (bc_column[1].query),
    .rb_valid     (rb_column[1].valid),
    .rb_data      (rb_column[1].data),
    .rb_rvalid    (slice_rvalid[3]),
    .rb_rdata     (slice_rdata[3]),
    .am_valid     (slice_valid[3]),
    .am_energy    (slice_energy[3]),
    .am_dir       (slice_dir[3]),
    .am_cap_valid (slice_cap_valid[3]),
    .am_cap       (slice_cap[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_out[2]),
    .scan_out     (slice_scan_out[3])
  );

  exc_slice u_slice_4 (
    .clk          (clk),
    .rst_n        (bc_column[2].reset_n),
    .slice_id     (3'd4),
    .bc_valid     (bc_column[2].valid),
    .bc_weight    (bc_column[2].weight),
    .bc_dir       (bc_column[2].dir),
    .bc_group     (bc_column[2].group),
    .bc_prb_first (bc_column[2].prb_first),
    .bc_power     (bc_column[2].power),
    .bc_close     (bc_column[2].close),
    .bc_query     (bc_column[2].query),
    .rb_valid     (rb_column[2].valid),
    .rb_data      (rb_column[2].data),
    .rb_rvalid    (slice_rvalid[4]),
    .rb_rdata     (slice_rdata[4]),
    .am_valid     (slice_valid[4]),
    .am_energy    (slice_energy[4]),
    .am_dir       (slice_dir[4]),
    .am_cap_valid (slice_cap_valid[4]),
    .am_cap       (slice_cap[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_out[3]),
    .scan_out     (slice_scan_out[4])
  );

  exc_slice u_slice_5 (
    .clk          (clk),
    .rst_n        (bc_column[2].reset_n),
    .slice_id     (3'd5),
    .bc_valid     (bc_column[2].valid),
    .bc_weight    (bc_column[2].weight),
    .bc_dir       (bc_column[2].dir),
    .bc_group     (bc_column[2].group),
    .bc_prb_first (bc_column[2].prb_first),
    .bc_power     (bc_column[2].power),
    .bc_close     (bc_column[2].close),
    .bc_query     (bc_column[2].query),
    .rb_valid     (rb_column[2].valid),
    .rb_data      (rb_column[2].data),
    .rb_rvalid    (slice_rvalid[5]),
    .rb_rdata     (slice_rdata[5]),
    .am_valid     (slice_valid[5]),
    .am_energy    (slice_energy[5]),
    .am_dir       (slice_dir[5]),
    .am_cap_valid (slice_cap_valid[5]),
    .am_cap       (slice_cap[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_out[4]),
    .scan_out     (slice_scan_out[5])
  );

  exc_slice u_slice_6 (
    .clk          (clk),
    .rst_n        (bc_column[3].reset_n),
    .slice_id     (3'd6),
    .bc_valid     (bc_column[3].valid),
    .bc_weight    (bc_column[3].weight),
    .bc_dir       (bc_column[3].dir),
    .bc_group     (bc_column[3].group),
    .bc_prb_first (bc_column[3].prb_first),
    .bc_power     (bc_column[3].power),
    .bc_close     (bc_column[3].close),
    .bc_query     (bc_column[3].query),
    .rb_valid     (rb_column[3].valid),
    .rb_data      (rb_column[3].data),
    .rb_rvalid    (slice_rvalid[6]),
    .rb_rdata     (slice_rdata[6]),
    .am_valid     (slice_valid[6]),
    .am_energy    (slice_energy[6]),
    .am_dir       (slice_dir[6]),
    .am_cap_valid (slice_cap_valid[6]),
    .am_cap       (slice_cap[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_out[5]),
    .scan_out     (slice_scan_out[6])
  );

  exc_slice u_slice_7 (
    .clk          (clk),
    .rst_n        (bc_column[3].reset_n),
    .slice_id     (3'd7),
    .bc_valid     (bc_column[3].valid),
    .bc_weight    (bc_column[3].weight),
    .bc_dir       (bc_column[3].dir),
    .bc_group     (bc_column[3].group),
    .bc_prb_first (bc_column[3].prb_first),
    .bc_power     (bc_column[3].power),
    .bc_close     (bc_column[3].close),
    .bc_query     (bc_column[3].query),
    .rb_valid     (rb_column[3].valid),
    .rb_data      (rb_column[3].data),
    .rb_rvalid    (slice_rvalid[7]),
    .rb_rdata     (slice_rdata[7]),
    .am_valid     (slice_valid[7]),
    .am_energy    (slice_energy[7]),
    .am_dir       (slice_dir[7]),
    .am_cap_valid (slice_cap_valid[7]),
    .am_cap       (slice_cap[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (slice_scan_out[6]),
    .scan_out     (slice_scan_out[7])
  );
  assign scan_out = slice_scan_out[7];

  // Argmax return, north against south in each column
  logic [3:0]  column_valid;
  logic [31:0] column_energy [4];
  logic [4:0]  column_dir [4];
  logic [3:0]  column_cap_valid;
  logic [15:0] column_cap [4];
  logic [3:0]  column_rvalid;
  logic [15:0] column_rdata [4];

  exc_argmax_stage #(.DIR_WIDTH(4)) u_argmax_column_0 (
    .clk            (clk),
    .low_valid      (slice_valid[0]),
    .low_energy     (slice_energy[0]),
    .low_dir        (slice_dir[0]),
    .low_cap_valid  (slice_cap_valid[0]),
    .low_cap        (slice_cap[0]),
    .low_rvalid     (slice_rvalid[0]),
    .low_rdata      (slice_rdata[0]),
    .high_valid     (slice_valid[1]),
    .high_energy    (slice_energy[1]),
    .high_dir       (slice_dir[1]),
    .high_cap_valid (slice_cap_valid[1]),
    .high_cap       (slice_cap[1]),
    .high_rvalid    (slice_rvalid[1]),
    .high_rdata     (slice_rdata[1]),
    .out_valid      (column_valid[0]),
    .out_energy     (column_energy[0]),
    .out_dir        (column_dir[0]),
    .out_cap_valid  (column_cap_valid[0]),
    .out_cap        (column_cap[0]),
    .out_rvalid     (column_rvalid[0]),
    .out_rdata      (column_rdata[0])
  );

  exc_argmax_stage #(.DIR_WIDTH(4)) u_argmax_column_1 (
    .clk            (clk),
    .low_valid      (slice_valid[2]),
    .low_energy     (slice_energy[2]),
    .low_dir        (slice_dir[2]),
    .low_cap_valid  (slice_cap_valid[2]),
    .low_cap        (slice_cap[2]),
    .low_rvalid     (slice_rvalid[2]),
    .low_rdata      (slice_rdata[2]),
    .high_valid     (slice_valid[3]),
    .high_energy    (slice_energy[3]),
    .high_dir       (slice_dir[3]),
    .high_cap_valid (slice_cap_valid[3]),
    .high_cap       (slice_cap[3]),
    .high_rvalid    (slice_rvalid[3]),
    .high_rdata     (slice_rdata[3]),
    .out_valid      (column_valid[1]),
    .out_energy     (column_energy[1]),
    .out_dir        (column_dir[1]),
    .out_cap_valid  (column_cap_valid[1]),
    .out_cap        (column_cap[1]),
    .out_rvalid     (column_rvalid[1]),
    .out_rdata      (column_rdata[1])
  );

  exc_argmax_stage #(.DIR_WIDTH(4)) u_argmax_column_2 (
    .clk            (clk),
    .low_valid      (slice_valid[4]),
    .low_energy     (slice_energy[4]),
    .low_dir        (slice_dir[4]),
    .low_cap_valid  (slice_cap_valid[4]),
    .low_cap        (slice_cap[4]),
    .low_rvalid     (slice_rvalid[4]),
    .low_rdata      (slice_rdata[4]),
    .high_valid     (slice_valid[5]),
    .high_energy    (slice_energy[5]),
    .high_dir       (slice_dir[5]),
    .high_cap_valid (slice_cap_valid[5]),
    .high_cap       (slice_cap[5]),
    .high_rvalid    (slice_rvalid[5]),
    .high_rdata     (slice_rdata[5]),
    .out_valid      (column_valid[2]),
    .out_energy     (column_energy[2]),
    .out_dir        (column_dir[2]),
    .out_cap_valid  (column_cap_valid[2]),
    .out_cap        (column_cap[2]),
    .out_rvalid     (column_rvalid[2]),
    .out_rdata      (column_rdata[2])
  );

  exc_argmax_stage #(.DIR_WIDTH(4)) u_argmax_column_3 (
    .clk            (clk),
    .low_valid      (slice_valid[6]),
    .low_energy     (slice_energy[6]),
    .low_dir        (slice_dir[6]),
    .low_cap_valid  (slice_cap_valid[6]),
    .low_cap        (slice_cap[6]),
    .low_rvalid     (slice_rvalid[6]),
    .low_rdata      (slice_rdata[6]),
    .high_valid     (slice_valid[7]),
    .high_energy    (slice_energy[7]),
    .high_dir       (slice_dir[7]),
    .high_cap_valid (slice_cap_valid[7]),
    .high_cap       (slice_cap[7]),
    .high_rvalid    (slice_rvalid[7]),
    .high_rdata     (slice_rdata[7]),
    .out_valid      (column_valid[3]),
    .out_energy     (column_energy[3]),
    .out_dir        (column_dir[3]),
    .out_cap_valid  (column_cap_valid[3]),
    .out_cap        (column_cap[3]),
    .out_rvalid     (column_rvalid[3]),
    .out_rdata      (column_rdata[3])
  );
  // Compare tree toward the west head
  logic [1:0]  pair_valid;
  logic [31:0] pair_energy [2];
  logic [5:0]  pair_dir [2];
  logic [1:0]  pair_cap_valid;
  logic [15:0] pair_cap [2];
  logic [1:0]  pair_rvalid;
  logic [15:0] pair_rdata [2];

  exc_argmax_stage #(.DIR_WIDTH(5)) u_argmax_tree_0 (
    .clk            (clk),
    .low_valid      (column_valid[0]),
    .low_energy     (column_energy[0]),
    .low_dir        (column_dir[0]),
    .low_cap_valid  (column_cap_valid[0]),
    .low_cap        (column_cap[0]),
    .low_rvalid     (column_rvalid[0]),
    .low_rdata      (column_rdata[0]),
    .high_valid     (column_valid[1]),
    .high_energy    (column_energy[1]),
    .high_dir       (column_dir[1]),
    .high_cap_valid (column_cap_valid[1]),
    .high_cap       (column_cap[1]),
    .high_rvalid    (column_rvalid[1]),
    .high_rdata     (column_rdata[1]),
    .out_valid      (pair_valid[0]),
    .out_energy     (pair_energy[0]),
    .out_dir        (pair_dir[0]),
    .out_cap_valid  (pair_cap_valid[0]),
    .out_cap        (pair_cap[0]),
    .out_rvalid     (pair_rvalid[0]),
    .out_rdata      (pair_rdata[0])
  );

  exc_argmax_stage #(.DIR_WIDTH(5)) u_argmax_tree_1 (
    .clk            (clk),
    .low_valid      (column_valid[2]),
    .low_energy     (column_energy[2]),
    .low_dir        (column_dir[2]),
    .low_cap_valid  (column_cap_valid[2]),
    .low_cap        (column_cap[2]),
    .low_rvalid     (column_rvalid[2]),
    .low_rdata      (column_rdata[2]),
    .high_valid     (column_valid[3]),
    .high_energy    (column_energy[3]),
    .high_dir       (column_dir[3]),
    .high_cap_valid (column_cap_valid[3]),
    .high_cap       (column_cap[3]),
    .high_rvalid    (column_rvalid[3]),
    .high_rdata     (column_rdata[3]),
    .out_valid      (pair_valid[1]),
    .out_energy     (pair_energy[1]),
    .out_dir        (pair_dir[1]),
    .out_cap_valid  (pair_cap_valid[1]),
    .out_cap        (pair_cap[1]),
    .out_rvalid     (pair_rvalid[1]),
    .out_rdata      (pair_rdata[1])
  );
  logic          result_valid;
  logic [6:0]    result_dir;
  logic          answer_valid;
  logic [15:0]   answer_cap;
  register_bus_t rb_result;
  register_bus_t rb_return;

  // The last stage's energy has no reader.
  exc_argmax_stage #(.DIR_WIDTH(6)) u_argmax_tree_2 (
    .clk            (clk),
    .low_valid      (pair_valid[0]),
    .low_energy     (pair_energy[0]),
    .low_dir        (pair_dir[0]),
    .low_cap_valid  (pair_cap_valid[0]),
    .low_cap        (pair_cap[0]),
    .low_rvalid     (pair_rvalid[0]),
    .low_rdata      (pair_rdata[0]),
    .high_valid     (pair_valid[1]),
    .high_energy    (pair_energy[1]),
    .high_dir       (pair_dir[1]),
    .high_cap_valid (pair_cap_valid[1]),
    .high_cap       (pair_cap[1]),
    .high_rvalid    (pair_rvalid[1]),
    .high_rdata     (pair_rdata[1]),
    .out_valid      (result_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_energy     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_dir        (result_dir),
    .out_cap_valid  (answer_valid),
    .out_cap        (answer_cap),
    .out_rvalid     (rb_result.valid),
    .out_rdata      (rb_result.data)
  );

  // The response crosses the whole band to the east tail, so it takes one more stage.
  exc_pipe_stage #(.WIDTH($bits(register_bus_t))) u_rb_return (
    .clk (clk),
    .d   (rb_result),
    .q   (rb_return)
  );

  // Cap control and the cap banks
  logic        close_busy;
  logic        caps_pending;
  logic [15:0] strobe_lost;
  logic [31:0] slot_count;
  logic        clear_strobe_lost;

  exc_cap_control u_cap_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst               (rst),
    .test_mode         (test_mode),
    .cap_valid         (cap_valid),
    .cap_ready         (cap_ready),
    .cap_data          (cap_data),
    .strobe_q          (strobe_q),
    .drained           (drained),
    .close_active      (close_active),
    .slot_swap         (slot_swap),
    .lookup_request    (lookup_request),
    .lookup_prb        (lookup_prb),
    .lookup_done       (lookup_done),
    .lookup_cap        (lookup_cap),
    .close_request     (close_request),
    .query_request     (query_request),
    .query_dir         (query_dir),
    .prb_end_valid     (prb_end_valid),
    .prb_end           (prb_end),
    .result_valid      (result_valid),
    .result_dir        (result_dir),
    .answer_valid      (answer_valid),
    .answer_cap        (answer_cap),
    .clear_done        (clear_done),
    .close_busy        (close_busy),
    .caps_pending      (caps_pending),
    .strobe_lost       (strobe_lost),
    .slot_count        (slot_count),
    .clear_strobe_lost (clear_strobe_lost)
  );

  // Register interface
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        busy;
  logic        core_ready;

  exc_axi_slave u_axi_slave (
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .busy          (busy),
    .core_ready    (core_ready)
  );

  exc_reg_master u_reg_master (
    .clk               (clk),
    .rst               (rst),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .ack_error         (ack_error),
    .busy              (busy),
    .core_ready        (core_ready),
    .clear_done        (clear_done),
    .close_busy        (close_busy),
    .hdr_errors        (hdr_errors),
    .strobe_lost       (strobe_lost),
    .slot_count        (slot_count),
    .caps_pending      (caps_pending),
    .clear_hdr_errors  (clear_hdr_errors),
    .clear_strobe_lost (clear_strobe_lost),
    .gap_request       (gap_request),
    .gap_grant         (gap_grant),
    .rb_valid          (rb_stage0.valid),
    .rb_data           (rb_stage0.data),
    .rb_rvalid         (rb_return.valid),
    .rb_rdata          (rb_return.data)
  );

endmodule

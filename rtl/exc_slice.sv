// Direction slice

module exc_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,

  // broadcast
  input  logic        bc_valid,
  input  logic [95:0] bc_weight,
  input  logic [3:0]  bc_dir,
  input  logic [2:0]  bc_group,
  input  logic        bc_prb_first,
  input  logic [15:0] bc_power,
  input  logic        bc_close,
  input  logic        bc_query,

  // register bus
  input  logic        rb_valid,
  input  logic [15:0] rb_data,
  output logic        rb_rvalid,
  output logic [15:0] rb_rdata,

  // argmax and cap answers
  output logic        am_valid,
  output logic [31:0] am_energy,
  output logic [3:0]  am_dir,
  output logic        am_cap_valid,
  output logic [15:0] am_cap,

  // test, used once the scan chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = 4'd0;

  // input registers
  logic        rst_n_q;
  logic        reset;
  logic [2:0]  slice_id_q;
  logic        valid_q;
  logic [95:0] weight_q;
  logic [3:0]  dir_q;
  logic [2:0]  group_q;
  logic        prb_first_q;
  logic [15:0] power_q;
  logic        close_q;
  logic        query_q;
  logic        bus_valid_q;
  logic [15:0] bus_data_q;
  logic        clear_busy;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // No broadcast or register bus input is taken until the history clear has ended.
  always_ff @(posedge clk) begin
    if (reset || clear_busy) begin
      valid_q     <= 1'b0;
      close_q     <= 1'b0;
      query_q     <= 1'b0;
      bus_valid_q <= 1'b0;
    end
    else begin
      valid_q     <= bc_valid;
      close_q     <= bc_close;
      query_q     <= bc_query;
      bus_valid_q <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_id_q  <= slice_id;
    weight_q    <= bc_weight;
    dir_q       <= bc_dir;
    group_q     <= bc_group;
    prb_first_q <= bc_prb_first;
    power_q     <= bc_power;
    bus_data_q  <= rb_data;
  end

  // steering table, shared by the MAC reads and register accesses
  logic        table_access;
  logic        table_write;
  logic [6:0]  table_entry;
  logic [63:0] table_write_data;
  logic [63:0] steer;

  exc_steer_ram u_steer_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (valid_q || table_access),
    .write_enable (table_write),
    .address      (table_access ? table_entry : {dir_q, group_q}),
    .write_data   (table_write_data),
    .read_data    (steer)
  );

  // MAC lanes
  logic               sum_valid;
  logic [3:0]         sum_dir;
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;

  exc_mac_lanes u_mac_lanes (
    .clk       (clk),
    .reset     (reset),
    .mac_valid (valid_q),
    .mac_dir   (dir_q),
    .mac_group (group_q),
    .weight    (weight_q),
    .steer     (steer),
    .sum_valid (sum_valid),
    .sum_dir   (sum_dir),
    .sum_re    (sum_re),
    .sum_im    (sum_im)
  );

  // energies and PRB report
  logic              slot_clear;
  logic [15:0][31:0] slot_energy;
  logic              report_valid;
  logic [31:0]       report_energy;
  logic [3:0]        report_dir;

  exc_energy u_energy (
    .clk           (clk),
    .reset         (reset),
    .mac_valid     (valid_q),
    .mac_dir       (dir_q),
    .mac_group     (group_q),
    .prb_first     (prb_first_q),
    .power         (power_q),
    .sum_valid     (sum_valid),
    .sum_dir       (sum_dir),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .close         (close_q),
    .slot_clear    (slot_clear),
    .slot_energy   (slot_energy),
    .report_valid  (report_valid),
    .report_energy (report_energy),
    .report_dir    (report_dir)
  );

  // history and cap factors
  logic [31:0] budget;
  logic [15:0] slots_per_bin;
  logic [5:0]  bin_index;
  logic [15:0] bin_slots;
  logic [3:0]  read_dir;
  logic [15:0] read_cap;
  logic [31:0] read_window;
  logic [15:0] query_cap;

  exc_history u_history (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .close         (close_q),
    .slot_energy   (slot_energy),
    .slot_clear    (slot_clear),
    .clear_busy    (clear_busy),
    .budget        (budget),
    .slots_per_bin (slots_per_bin),
    .bin_index     (bin_index),
    .bin_slots     (bin_slots),
    .read_dir      (read_dir),
    .read_cap      (read_cap),
    .read_window   (read_window),
    .query_dir     (dir_q),
    .query_cap     (query_cap)
  );

  // registers
  logic        answer_valid;
  logic [15:0] answer_data;

  exc_slice_regs u_regs (
    .clk              (clk),
    .reset            (reset),
    .slice_id         (slice_id_q),
    .bus_valid        (bus_valid_q),
    .bus_data         (bus_data_q),
    .answer_valid     (answer_valid),
    .answer_data      (answer_data),
    .table_free       (!valid_q),
    .table_access     (table_access),
    .table_write      (table_write),
    .table_entry      (table_entry),
    .table_write_data (table_write_data),
    .table_read_data  (steer),
    .budget           (budget),
    .slots_per_bin    (slots_per_bin),
    .bin_index        (bin_index),
    .bin_slots        (bin_slots),
    .read_dir         (read_dir),
    .read_cap         (read_cap),
    .read_window      (read_window)
  );

  // output registers, zero while not valid
  logic cap_answer;

  assign cap_answer = query_q && group_q == slice_id_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      am_valid     <= 1'b0;
      am_cap_valid <= 1'b0;
      rb_rvalid    <= 1'b0;
    end
    else begin
      am_valid     <= report_valid;
      am_cap_valid <= cap_answer;
      rb_rvalid    <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    am_energy <= report_valid ? report_energy : 32'd0;
    am_dir    <= report_valid ? report_dir : 4'd0;
    am_cap    <= cap_answer ? query_cap : 16'd0;
    rb_rdata  <= answer_data;
  end

endmodule

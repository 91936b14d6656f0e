// AXI4-Lite slave
module exc_axi_slave (
    input  logic        axi_aclk,
    input  logic        axi_aresetn,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        req,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack,
    input  logic [31:0] ack_rdata,
    input  logic        ack_error,
    input  logic        busy,
    input  logic        core_ready
);

  // Hold each channel until it is served
  logic        aw_full;
  logic [15:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        w_all_bytes;
  logic        ar_full;
  logic [15:2] ar_addr;

  logic [15:2] req_word;
  logic        b_error;
  logic        r_error;

  // Schedule one transaction at a time
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_waiting;
  logic idle;
  logic core_free;
  logic start_write;
  logic start_read;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  assign write_waiting = aw_full && w_full;
  assign idle          = !req && !s_axi_bvalid && !s_axi_rvalid;
  assign core_free     = core_ready && !busy && !ack;

  // A write with a partial strobe is answered here and never reaches the core.
  assign start_write = idle && write_waiting && (core_free || !w_all_bytes);
  assign start_read  = idle && !write_waiting && ar_full && core_free;

  assign aw_full_next = aw_take || (aw_full && !start_write);
  assign w_full_next  = w_take || (w_full && !start_write);
  assign ar_full_next = ar_take || (ar_full && !start_read);

  // Update the ready and full flags
  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      ar_full       <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_full       <= aw_full_next;
      w_full        <= w_full_next;
      ar_full       <= ar_full_next;
      s_axi_awready <= core_ready && !aw_full_next;
      s_axi_wready  <= core_ready && !w_full_next;
      s_axi_arready <= core_ready && !ar_full_next;
    end
  end

  // Capture address and data
  always_ff @(posedge axi_aclk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[15:2];
    end
    if (w_take) begin
      w_data      <= s_axi_wdata;
      w_all_bytes <= s_axi_wstrb == 4'b1111;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr[15:2];
    end
  end

  // Raise the request and the responses
  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      req          <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (start_write && !w_all_bytes) begin
        s_axi_bvalid <= 1'b1;
      end else if (start_write || start_read) begin
        req <= 1'b1;
      end

      // End the request on the answer, or with an error once the core has gone into reset.
      if (req && (ack || !core_ready)) begin
        req <= 1'b0;
        if (req_write) begin
          s_axi_bvalid <= 1'b1;
        end else begin
          s_axi_rvalid <= 1'b1;
        end
      end
    end
  end

  // Load the request fields
  // They change only when a request starts, so they stay valid for an access that the core finishes
  // after an AXI reset.
  always_ff @(posedge axi_aclk) begin
    if (start_write && w_all_bytes) begin
      req_write <= 1'b1;
      req_word  <= aw_addr;
      req_wdata <= w_data;
    end else if (start_read) begin
      req_write <= 1'b0;
      req_word  <= ar_addr;
    end
  end

  assign req_addr = {req_word, 2'b00};

  // Answer OKAY (2'b00) or SLVERR (2'b10)
  assign s_axi_bresp = {b_error, 1'b0};
  assign s_axi_rresp = {r_error, 1'b0};

  // Load the response fields
  // The response codes are reset so that they are never unknown, even before the first response.
  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      b_error <= 1'b0;
      r_error <= 1'b0;
    end else begin
      if (start_write && !w_all_bytes) begin
        b_error <= 1'b1;
      end
      if (req && (ack || !core_ready)) begin
        if (ack && !ack_error) begin
          b_error <= 1'b0;
          r_error <= 1'b0;
        end else begin
          b_error <= 1'b1;
          r_error <= 1'b1;
        end
      end
    end
  end

  // Load the read data
  always_ff @(posedge axi_aclk) begin
    if (req && (ack || !core_ready)) begin
      if (ack && !ack_error) begin
        s_axi_rdata <= ack_rdata;
      end else begin
        s_axi_rdata <= 32'd0;
      end
    end
  end

endmodule

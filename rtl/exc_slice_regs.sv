// Slice registers

module exc_slice_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  slice_id,

  // register bus beat in the input register
  input  logic        bus_valid,
  input  logic [15:0] bus_data,

  // answer beat for the output register
  output logic        answer_valid,
  output logic [15:0] answer_data,

  // steering table
  input  logic        table_free,
  output logic        table_access,
  output logic        table_write,
  output logic [6:0]  table_entry,
  output logic [63:0] table_write_data,
  input  logic [63:0] table_read_data,

  // history
  output logic [31:0] budget,
  output logic [15:0] slots_per_bin,
  input  logic [5:0]  bin_index,
  input  logic [15:0] bin_slots,
  output logic [3:0]  read_dir,
  input  logic [15:0] read_cap,
  input  logic [31:0] read_window
);

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] DATA_LOW    = 3'd1;
  localparam logic [2:0] DATA_HIGH   = 3'd2;
  localparam logic [2:0] EXECUTE     = 3'd3;
  localparam logic [2:0] TABLE_READ  = 3'd4;
  localparam logic [2:0] ANSWER_LOW  = 3'd5;
  localparam logic [2:0] ANSWER_HIGH = 3'd6;

  logic [2:0]  state;
  logic        command_write;
  logic        command_mine;
  logic [8:0]  address;
  logic [15:0] data_low;
  logic [15:0] data_high;
  logic [31:0] steer_low;
  logic [31:0] read_value;
  logic [31:0] register_value;
  logic        table_target;
  logic        table_needed;
  logic        execute;

  // Every table access but a low-half write waits for a cycle without a MAC read.
  assign table_target = !address[8];
  assign table_needed = table_target && !(command_write && !address[0]);
  assign execute      = state == EXECUTE && (!table_needed || table_free);

  assign table_access     = execute && table_needed;
  assign table_write      = table_access && command_write;
  assign table_entry      = address[7:1];
  assign table_write_data = {data_high, data_low, steer_low};
  assign read_dir         = address[3:0];

  // command and data beats
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (bus_valid) begin
            if (bus_data[15]) begin
              state <= DATA_LOW;
            end
            else if (bus_data[14:12] == slice_id) begin
              state <= EXECUTE;
            end
          end
        end
        DATA_LOW: begin
          if (bus_valid) begin
            state <= DATA_HIGH;
          end
        end
        DATA_HIGH: begin
          if (bus_valid) begin
            state <= command_mine ? EXECUTE : IDLE;
          end
        end
        EXECUTE: begin
          if (execute) begin
            if (command_write) begin
              state <= ANSWER_HIGH;
            end
            else if (table_target) begin
              state <= TABLE_READ;
            end
            else begin
              state <= ANSWER_LOW;
            end
          end
        end
        TABLE_READ: begin
          state <= ANSWER_LOW;
        end
        ANSWER_LOW: begin
          state <= ANSWER_HIGH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && bus_valid) begin
      command_write <= bus_data[15];
      command_mine  <= bus_data[14:12] == slice_id;
      address       <= bus_data[8:0];
    end
    if (state == DATA_LOW && bus_valid) begin
      data_low <= bus_data;
    end
    if (state == DATA_HIGH && bus_valid) begin
      data_high <= bus_data;
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (reset) begin
      budget        <= 32'hFFFF_FFFF;
      slots_per_bin <= 16'd11250;
    end
    else if (execute && command_write) begin
      if (address == 9'h100) begin
        budget <= {data_high, data_low};
      end
      if (address == 9'h101) begin
        slots_per_bin <= data_low;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute && command_write && table_target && !address[0]) begin
      steer_low <= {data_high, data_low};
    end
  end

  // register reads
  always_comb begin
    register_value = 32'd0;
    case (address[7:4])
      4'h0: begin
        if (address[3:0] == 4'h0) begin
          register_value = budget;
        end
        else if (address[3:0] == 4'h1) begin
          register_value = {16'd0, slots_per_bin};
        end
        else if (address[3:0] == 4'h2) begin
          register_value = {bin_slots, 10'd0, bin_index};
        end
      end
      4'h1: begin
        register_value = {16'd0, read_cap};
      end
      4'h2: begin
        register_value = read_window;
      end
      default: begin
        register_value = 32'd0;
      end
    endcase
  end

  // A write answers one beat of zero, from the high half of a cleared value.
  always_ff @(posedge clk) begin
    if (execute) begin
      read_value <= (command_write || table_target) ? 32'd0 : register_value;
    end
    else if (state == TABLE_READ) begin
      read_value <= address[0] ? table_read_data[63:32] : table_read_data[31:0];
    end
  end

  // answer beats
  assign answer_valid = state == ANSWER_LOW || state == ANSWER_HIGH;
  assign answer_data  = state == ANSWER_LOW  ? read_value[15:0]
                      : state == ANSWER_HIGH ? read_value[31:16]
                      : 16'd0;

endmodule

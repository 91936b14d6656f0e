diff --git a/rtl/exc_energy.sv b/rtl/exc_energy.sv
index dd2c39a..259d034 100644
--- a/rtl/exc_energy.sv
+++ b/rtl/exc_energy.sv
@@ -24,6 +24,14 @@ module exc_energy (
   input  logic                   slot_clear,
   output logic [15:0][31:0]      slot_energy,
 
+  // gain pass
+  input  logic                   pass_read,
+  input  logic [3:0]             pass_old_dir,
+  output logic [31:0]            pass_old,
+  input  logic                   pass_write,
+  input  logic [3:0]             pass_new_dir,
+  input  logic [31:0]            pass_new,
+
   // PRB report
   output logic                   report_valid,
   output logic [31:0]            report_energy,
@@ -175,10 +183,15 @@ module exc_energy (
   logic [15:0][31:0] prb_energy;
   logic [31:0]       prb_old;
   logic [31:0]       slot_old;
+  logic [3:0]        slot_read_dir;
+
+  // The gain pass takes the slot energy ports while no direction is in the pipeline.
+  assign slot_read_dir = pass_read ? pass_old_dir : partial_dir;
+  assign pass_old      = slot_old;
 
   always_ff @(posedge clk) begin
     prb_old  <= vector_prb_first ? 32'd0 : prb_energy[partial_dir];
-    slot_old <= slot_energy[partial_dir];
+    slot_old <= slot_energy[slot_read_dir];
   end
 
   // update the PRB and slot energies
@@ -194,12 +207,21 @@ module exc_energy (
     updated_energy <= prb_new;
   end
 
+  // share the slot energy write with the gain pass
+  logic        slot_write;
+  logic [3:0]  slot_write_dir;
+  logic [31:0] slot_write_data;
+
+  assign slot_write      = scaled_valid || pass_write;
+  assign slot_write_dir  = pass_write ? pass_new_dir : scaled_dir;
+  assign slot_write_data = pass_write ? pass_new : add_saturate(slot_old, layer_slot_energy);
+
   always_ff @(posedge clk) begin
     if (slot_clear) begin
       slot_energy <= '0;
     end
-    else if (scaled_valid) begin
-      slot_energy[scaled_dir] <= add_saturate(slot_old, layer_slot_energy);
+    else if (slot_write) begin
+      slot_energy[slot_write_dir] <= slot_write_data;
     end
   end
 
diff --git a/rtl/exc_gain.sv b/rtl/exc_gain.sv
new file mode 100644
index 0000000..895e2c0
--- /dev/null
+++ b/rtl/exc_gain.sv
@@ -0,0 +1,114 @@
+// Element-pattern gain pass
+
+module exc_gain (
+  input  logic             clk,
+  input  logic             reset,
+  input  logic             close,
+  input  logic [15:0][7:0] gain_table,
+
+  // slot energy ports of the energy unit
+  output logic             pass_read,
+  output logic [3:0]       pass_old_dir,
+  input  logic [31:0]      pass_old,
+  output logic             pass_write,
+  output logic [3:0]       pass_new_dir,
+  output logic [31:0]      pass_new,
+
+  // close of the history update
+  output logic             history_close
+);
+
+  // read one direction a cycle from the cycle after the close
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      pass_read    <= 1'b0;
+      pass_old_dir <= 4'd0;
+    end
+    else if (close) begin
+      pass_read    <= 1'b1;
+      pass_old_dir <= 4'd0;
+    end
+    else if (pass_read) begin
+      pass_old_dir <= pass_old_dir + 4'd1;
+      if (pass_old_dir == 4'd15) begin
+        pass_read <= 1'b0;
+      end
+    end
+  end
+
+  // stage tags
+  logic       copy_valid;
+  logic       multiply_valid;
+  logic       saturate_valid;
+  logic [3:0] copy_dir;
+  logic [3:0] multiply_dir;
+  logic [3:0] saturate_dir;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      copy_valid     <= 1'b0;
+      multiply_valid <= 1'b0;
+      saturate_valid <= 1'b0;
+      pass_write     <= 1'b0;
+    end
+    else begin
+      copy_valid     <= pass_read;
+      multiply_valid <= copy_valid;
+      saturate_valid <= multiply_valid;
+      pass_write     <= saturate_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    copy_dir     <= pass_old_dir;
+    multiply_dir <= copy_dir;
+    saturate_dir <= multiply_dir;
+    pass_new_dir <= saturate_dir;
+  end
+
+  // copy the slot energy and its gain into the operand registers
+  // The copy keeps the long wire from the energy unit's slot_old off the multiplier's path.
+  logic [31:0] energy;
+  logic [7:0]  gain;
+
+  always_ff @(posedge clk) begin
+    if (copy_valid) begin
+      energy <= pass_old;
+      gain   <= gain_table[copy_dir];
+    end
+  end
+
+  // scale
+  // The product register keeps bits [39:7] alone, because the fraction bits below them are never read.
+  // The operands change only during the pass, so this stage and the next need no enable.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [39:0] full_product;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [39:7] product;
+  logic        keep_saturated;
+
+  assign full_product = energy * gain;
+
+  // A saturated slot energy only bounds the true energy from below, so it stays saturated under any gain but 0.
+  always_ff @(posedge clk) begin
+    product        <= full_product[39:7];
+    keep_saturated <= &energy && |gain;
+  end
+
+  // saturate
+  always_ff @(posedge clk) begin
+    pass_new <= (product[39] || keep_saturated) ? 32'hFFFF_FFFF : product[38:7];
+  end
+
+  // start the history update 16 cycles after the close
+  // It loads quad q at pass cycle 16 + 8q, and the pass has written the quad back by cycle 4q + 7.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      history_close <= 1'b0;
+    end
+    else begin
+      history_close <= pass_read && pass_old_dir == 4'd14;
+    end
+  end
+
+endmodule
diff --git a/rtl/exc_slice.sv b/rtl/exc_slice.sv
index 87a2130..6a88ee8 100644
--- a/rtl/exc_slice.sv
+++ b/rtl/exc_slice.sv
@@ -130,6 +130,12 @@ module exc_slice (
   logic              report_valid;
   logic [31:0]       report_energy;
   logic [3:0]        report_dir;
+  logic              pass_read;
+  logic [3:0]        pass_old_dir;
+  logic [31:0]       pass_old;
+  logic              pass_write;
+  logic [3:0]        pass_new_dir;
+  logic [31:0]       pass_new;
 
   exc_energy u_energy (
     .clk           (clk),
@@ -146,11 +152,35 @@ module exc_slice (
     .close         (close_q),
     .slot_clear    (slot_clear),
     .slot_energy   (slot_energy),
+    .pass_read     (pass_read),
+    .pass_old_dir  (pass_old_dir),
+    .pass_old      (pass_old),
+    .pass_write    (pass_write),
+    .pass_new_dir  (pass_new_dir),
+    .pass_new      (pass_new),
     .report_valid  (report_valid),
     .report_energy (report_energy),
     .report_dir    (report_dir)
   );
 
+  // gain pass ahead of the history update
+  logic [15:0][7:0] gain_table;
+  logic             history_close;
+
+  exc_gain u_gain (
+    .clk           (clk),
+    .reset         (reset),
+    .close         (close_q),
+    .gain_table    (gain_table),
+    .pass_read     (pass_read),
+    .pass_old_dir  (pass_old_dir),
+    .pass_old      (pass_old),
+    .pass_write    (pass_write),
+    .pass_new_dir  (pass_new_dir),
+    .pass_new      (pass_new),
+    .history_close (history_close)
+  );
+
   // history and cap factors
   logic [31:0] budget;
   logic [15:0] slots_per_bin;
@@ -165,7 +195,7 @@ module exc_slice (
     .clk           (clk),
     .reset         (reset),
     .test_mode     (test_mode),
-    .close         (close_q),
+    .close         (history_close),
     .slot_energy   (slot_energy),
     .slot_clear    (slot_clear),
     .clear_busy    (clear_busy),
@@ -204,7 +234,8 @@ module exc_slice (
     .bin_slots        (bin_slots),
     .read_dir         (read_dir),
     .read_cap         (read_cap),
-    .read_window      (read_window)
+    .read_window      (read_window),
+    .gain_table       (gain_table)
   );
 
   // output registers, zero while not valid
diff --git a/rtl/exc_slice_regs.sv b/rtl/exc_slice_regs.sv
index 7c5d1f7..3b031df 100644
--- a/rtl/exc_slice_regs.sv
+++ b/rtl/exc_slice_regs.sv
@@ -28,7 +28,10 @@ module exc_slice_regs (
   input  logic [15:0] bin_slots,
   output logic [3:0]  read_dir,
   input  logic [15:0] read_cap,
-  input  logic [31:0] read_window
+  input  logic [31:0] read_window,
+
+  // gain table
+  output logic [15:0][7:0] gain_table
 );
 
   localparam logic [2:0] IDLE        = 3'd0;
@@ -146,6 +149,16 @@ module exc_slice_regs (
     end
   end
 
+  // gain table
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      gain_table <= {16{8'h80}};
+    end
+    else if (execute && command_write && address[8:4] == 5'h14) begin
+      gain_table[address[3:0]] <= data_low[7:0];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (execute && command_write && table_target && !address[0]) begin
       steer_low <= {data_high, data_low};
@@ -173,6 +186,9 @@ module exc_slice_regs (
       4'h2: begin
         register_value = read_window;
       end
+      4'h4: begin
+        register_value = {24'd0, gain_table[read_dir]};
+      end
       default: begin
         register_value = 32'd0;
       end
diff --git a/rtl/slice_files.f b/rtl/slice_files.f
index 46b667c..256c641 100644
--- a/rtl/slice_files.f
+++ b/rtl/slice_files.f
@@ -3,6 +3,7 @@ rtl/exc_steer_ram.sv
 rtl/exc_history_ram.sv
 rtl/exc_mac_lanes.sv
 rtl/exc_energy.sv
+rtl/exc_gain.sv
 rtl/exc_history.sv
 rtl/exc_slice_regs.sv
 rtl/exc_slice.sv

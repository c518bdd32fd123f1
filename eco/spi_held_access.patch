diff -ru a/rtl/berkane_core.v b/rtl/berkane_core.v
--- a/rtl/berkane_core.v
+++ b/rtl/berkane_core.v
@@ -135,6 +135,7 @@
   wire        req_write;
   wire [14:0] req_addr;
   wire [31:0] req_wdata;
+  wire        req_ack;
   wire [31:0] reg_rdata;
   wire [3:0]  dist_shift;
   wire [7:0]  center_weight;
@@ -164,6 +165,7 @@
     .req_write  (req_write),
     .req_addr   (req_addr),
     .req_wdata  (req_wdata),
+    .ack_toggle (req_ack),
     .rdata      (reg_rdata)
   );
 
@@ -176,6 +178,7 @@
     .req_write      (req_write),
     .req_addr       (req_addr),
     .req_wdata      (req_wdata),
+    .ack_toggle     (req_ack),
     .rdata          (reg_rdata),
     .ctrl_enable    (ctrl_enable),
     .rx_reset       (rx_reset),
diff -ru a/rtl/reg_file.v b/rtl/reg_file.v
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -8,6 +8,7 @@
   input  wire        req_write,
   input  wire [14:0] req_addr,
   input  wire [31:0] req_wdata,
+  output wire        ack_toggle,
   output reg  [31:0] rdata,
   output wire        ctrl_enable,
   output wire        rx_reset,
@@ -62,6 +63,7 @@
   );
 
   assign request = toggle_synced ^ toggle_seen;
+  assign ack_toggle = toggle_seen;
 
   // The SPI side holds req_write, req_addr and req_wdata from the toggle until
   // the next frame, which lets them cross without synchronizers.
diff -ru a/rtl/spi_slave.v b/rtl/spi_slave.v
--- a/rtl/spi_slave.v
+++ b/rtl/spi_slave.v
@@ -10,6 +10,7 @@
   output reg         req_write,
   output reg  [14:0] req_addr,
   output reg  [31:0] req_wdata,
+  input  wire        ack_toggle,
   input  wire [31:0] rdata
 );
 
@@ -24,6 +25,8 @@
   reg  [30:0] shift_in;
   reg  [14:0] frame_addr;
   reg  [31:0] shift_out;
+  reg         refused;     // decision of this frame's access
+  reg         busy_out;    // decision on miso, cycles 16 to 23
 
   // INPUT SHIFT
   // Extra clocks after the last bit leave the count at its limit.
@@ -50,6 +53,32 @@
     end
   end
 
+  // ACKNOWLEDGE CROSSING
+  wire ack_synced;
+  wire held;
+
+  sync_bit #(
+    .RESET_VALUE (1'b0)
+  ) u_ack_sync (
+    .clk   (sck),
+    .rst_n (rst_n),
+    .d     (ack_toggle),
+    .q     (ack_synced)
+  );
+
+  assign held = req_toggle ^ ack_synced;
+
+  // DECISION
+  // An access is taken at its last address bit only while the core has acknowledged every
+  // earlier one. A write keeps that decision to its 48th bit even if the core catches up.
+  always @(posedge sck or negedge clear_n) begin
+    if (!clear_n) begin
+      refused <= 1'b0;
+    end else if (bit_count == LAST_ADDRESS_BIT) begin
+      refused <= held;
+    end
+  end
+
   // REQUEST REGISTERS
   // Only the chip reset clears these, because a read request must outlive its frame.
   always @(posedge sck or negedge rst_n) begin
@@ -58,7 +87,7 @@
       req_write <= 1'b0;
       req_addr <= 15'd0;
       req_wdata <= 32'd0;
-    end else if (!cs_n) begin
+    end else if (!cs_n && !held && !refused) begin
       if (bit_count == LAST_ADDRESS_BIT && read_frame) begin
         req_toggle <= !req_toggle;
         req_write <= 1'b0;
@@ -85,6 +114,15 @@
     end
   end
 
-  assign miso = shift_out[31];
+  // DECISION ON MISO
+  always @(negedge sck or negedge clear_n) begin
+    if (!clear_n) begin
+      busy_out <= 1'b0;
+    end else begin
+      busy_out <= refused && (bit_count[5:3] == 3'b010);
+    end
+  end
+
+  assign miso = busy_out || (shift_out[31] && !refused);
 
 endmodule

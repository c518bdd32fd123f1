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
diff --git a/tb/berkane_tb.sv b/tb/berkane_tb.sv
index 53cfd5b..7ca1964 100644
--- a/tb/berkane_tb.sv
+++ b/tb/berkane_tb.sv
@@ -498,8 +498,31 @@ module berkane_tb;
   // SPI MASTER
   real last_write_edge = 0.0;
 
-  // Mode 0: MOSI changes while SCK is low, both sides sample on the rising edge.
-  task automatic spi_access(input bit read, input int address, input bit [31:0] data, input int cut, output bit [31:0] result);
+  function automatic string access_name(input bit read, input int address);
+    if (read)
+      return $sformatf("a read of 0x%04h", address);
+    return $sformatf("a write to 0x%04h", address);
+  endfunction
+
+  // Cycles 16 to 23 carry the port's decision on the access (1 when it is ignored). Outside
+  // them and a read's data cycles spi_miso is 0.
+  task automatic check_miso(input bit read, input int address, input int cycle, input bit ignored);
+    bit expected;
+    expected = (cycle >= 16 && cycle < 24) ? ignored : 1'b0;
+    if (spi_miso === expected)
+      return;
+    if (cycle >= 16 && cycle < 24)
+      fail($sformatf("spi_miso is %b in decision cycle %0d of %s, expected %b for %s access", spi_miso, cycle,
+                     access_name(read, address), expected, ignored ? "an ignored" : "a taken"));
+    else
+      fail($sformatf("spi_miso is %b outside the read data phase (bit %0d of %s)", spi_miso, cycle,
+                     access_name(read, address)));
+  endtask
+
+  // Mode 0: MOSI changes while SCK is low, both sides sample on the rising edge. A cut below the
+  // frame's length ends it early, and one above runs on with MOSI at 0 past the last bit.
+  task automatic spi_access(input bit read, input int address, input bit [31:0] data, input int cut,
+                            output bit [31:0] result, input bit ignored = 1'b0);
     bit [55:0] frame_bits;
     int cycles;
     frame_bits = read ? {1'b1, address[14:0], 40'd0} : {1'b0, address[14:0], data, 8'd0};
@@ -520,13 +543,23 @@ module berkane_tb;
       spi_sck = 1'b1;
       if (read && i >= 24)
         result = {result[30:0], spi_miso};
-      else if (spi_miso !== 1'b0)
-        fail($sformatf("spi_miso is %b outside the read data phase (bit %0d of %s 0x%04h)", spi_miso, i, read ? "a read of" : "a write to", address));
+      else
+        check_miso(read, address, i, ignored);
       if (i == cycles - 1 && !read)
         last_write_edge = $realtime;
       #(SPI_PERIOD / 2.0);
       spi_sck = 1'b0;
     end
+    for (int i = cycles; i < cut; i++) begin
+      spi_mosi = 1'b0;
+      #(SPI_PERIOD / 2.0);
+      spi_sck = 1'b1;
+      check_miso(read, address, i, ignored);
+      #(SPI_PERIOD / 2.0);
+      spi_sck = 1'b0;
+    end
+    if (read && ignored && (cut < 0 || cut >= cycles) && result !== 32'd0)
+      fail($sformatf("an ignored read of 0x%04h returns 0x%08h, expected 0", address, result));
     #(SPI_PERIOD / 2.0);
     spi_cs_n = 1'b1;
     spi_mosi = 1'b0;
@@ -535,6 +568,7 @@ module berkane_tb;
 
   // In test mode clk_core clocks the SPI logic in place of spi_sck, and only rst_n clears its
   // frame count, so every access starts with a chip reset released while clk_core is low.
+  // That reset makes every access the first after it, so each one is taken.
   task automatic test_mode_access(input bit read, input int address, input bit [55:0] frame_bits, input int cycles,
                                   output bit [31:0] result);
     result = 32'd0;
@@ -547,9 +581,8 @@ module berkane_tb;
       @(posedge clk_core);
       if (read && i >= 24)
         result = {result[30:0], spi_miso};
-      else if (spi_miso !== 1'b0)
-        fail($sformatf("spi_miso is %b outside the read data phase in test mode (bit %0d of %s 0x%04h)",
-                       spi_miso, i, read ? "a read of" : "a write to", address));
+      else
+        check_miso(read, address, i, 1'b0);
       @(negedge clk_core);
     end
     spi_cs_n = 1'b1;
@@ -557,13 +590,13 @@ module berkane_tb;
     repeat (8) @(negedge clk_core);
   endtask
 
-  task automatic spi_write(input int address, input bit [31:0] data);
+  task automatic spi_write(input int address, input bit [31:0] data, input bit ignored = 1'b0);
     bit [31:0] unused;
-    spi_access(1'b0, address, data, -1, unused);
+    spi_access(1'b0, address, data, -1, unused, ignored);
   endtask
 
-  task automatic spi_read(input int address, output bit [31:0] data);
-    spi_access(1'b1, address, 32'd0, -1, data);
+  task automatic spi_read(input int address, output bit [31:0] data, input bit ignored = 1'b0);
+    spi_access(1'b1, address, 32'd0, -1, data, ignored);
   endtask
 
   task automatic check_register(input int address, input bit [31:0] expected, input string what);
@@ -1448,6 +1481,187 @@ module berkane_tb;
     check_register(REG_FRAME_COUNT, rows >= HEIGHT ? 32'd1 : 32'd0, "FRAME_COUNT");
   endtask
 
+  // HELD ACCESSES
+  // With clk_core stopped the port holds one access. The clock is started and stopped between
+  // frames or inside a write, because a read frame that sees it start or stop has undefined data.
+  localparam int HELD_EDGES = 4;
+  localparam int HELD_EDGES_AFTER_RESET = 6;    // two to leave reset, four to cross
+
+  task automatic stop_core_clock();
+    if (!core_clock_stopped) begin
+      core_clock_stopped = 1'b1;
+      @(negedge clk_core);
+    end
+  endtask
+
+  task automatic start_core_clock(input int edges);
+    core_clock_stopped = 1'b0;
+    repeat (edges) @(posedge clk_core);
+  endtask
+
+  task automatic reset_chip_stopped();
+    stop_core_clock();
+    rst_n = 1'b0;
+    wait_ns(500.0);
+    rst_n = 1'b1;
+  endtask
+
+  // The port samples the acknowledge at the 14th SCK edge of a frame for its decision at the
+  // 16th. Started this long after spi_cs_n falls, clk_core makes its given rising edge half a
+  // core period before that 14th edge, so an acknowledge one edge late misses the decision.
+  function automatic real start_before_sample(input int edges);
+    return SPI_PERIOD / 2.0 + 13.0 * SPI_PERIOD - core_low - (real'(edges) - 0.5) * core_period;
+  endfunction
+
+  task automatic write_starting_clock(input int address, input bit [31:0] data, input real start, input bit ignored);
+    bit [31:0] unused;
+    fork
+      spi_access(1'b0, address, data, -1, unused, ignored);
+      begin
+        wait_ns(start);
+        core_clock_stopped = 1'b0;
+      end
+    join
+  endtask
+
+  task automatic run_held_accesses();
+    bit [31:0] value;
+
+    // two writes
+    reset_chip_stopped();
+    wait_ns(500.0);
+    spi_write(REG_FILTER, 32'h0000_6A03);
+    spi_write(REG_IRQ_ENABLE, 32'h0000_0C3C, 1'b1);
+    start_core_clock(HELD_EDGES_AFTER_RESET);
+    check_register(REG_FILTER, 32'h0000_6A03, "FILTER, first write with clk_core stopped");
+    check_register(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE, second write with clk_core stopped");
+    $display("held access: of two writes the first is carried out and the second ignored");
+
+    // write, write, read
+    reset_chip_stopped();
+    wait_ns(500.0);
+    spi_write(REG_FILTER, 32'h0000_3C05);
+    spi_write(REG_IRQ_ENABLE, 32'h0000_0FFF, 1'b1);
+    spi_read(REG_FILTER, value, 1'b1);
+    start_core_clock(HELD_EDGES_AFTER_RESET);
+    check_register(REG_FILTER, 32'h0000_3C05, "FILTER, first of three accesses with clk_core stopped");
+    check_register(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE, second of three accesses with clk_core stopped");
+    $display("held access: a write held, a write and a read ignored, the next access taken");
+
+    // read held
+    // A read taken with clk_core stopped returns the data of the last read carried out, and 0
+    // after a chip reset.
+    reset_chip_stopped();
+    wait_ns(500.0);
+    spi_read(REG_ID, value);
+    if (value !== 32'd0)
+      fail($sformatf("a read held after a chip reset returns 0x%08h, expected 0", value));
+    spi_write(REG_FILTER, 32'h0000_1102, 1'b1);
+    start_core_clock(HELD_EDGES_AFTER_RESET);
+    check_register(REG_FILTER, 32'h0000_FF04, "FILTER written behind a held read");
+    stop_core_clock();
+    spi_read(REG_ID, value);
+    if (value !== 32'h0000_FF04)
+      fail($sformatf("a read held after a read of FILTER returns 0x%08h, expected 0x0000ff04", value));
+    start_core_clock(HELD_EDGES);
+    check_register(REG_ID, CHIP_ID, "ID after a held read");
+    $display("held access: a read held, the write behind it ignored");
+
+    // chip reset with an access held
+    // spi_cs_n falls 1 ns after rst_n rises, because the interface asks only that it is high
+    // at the release.
+    reset_chip_stopped();
+    wait_ns(500.0);
+    spi_write(REG_FILTER, 32'h0000_5A07);
+    spi_write(REG_IRQ_ENABLE, 32'h0000_0123, 1'b1);
+    reset_chip_stopped();
+    wait_ns(1.0);
+    spi_write(REG_IRQ_ENABLE, 32'h0000_0456);
+    start_core_clock(HELD_EDGES_AFTER_RESET);
+    check_register(REG_FILTER, 32'h0000_FF04, "FILTER held when the chip was reset");
+    check_register(REG_IRQ_ENABLE, 32'h0000_0456, "IRQ_ENABLE, first write after the chip reset");
+    $display("held access: dropped by a chip reset, the first access after it taken");
+
+    // core reset with an access held
+    spi_write(REG_CONTROL, CONTROL_CORE_RESET);
+    check_register(REG_CONTROL, CONTROL_CORE_RESET, "CONTROL with core_reset set");
+    stop_core_clock();
+    spi_write(REG_FILTER, 32'h0000_7E01);
+    spi_write(REG_IRQ_ENABLE, 32'h0000_0FFF, 1'b1);
+    start_core_clock(HELD_EDGES);
+    check_register(REG_FILTER, 32'h0000_7E01, "FILTER held in the core reset");
+    check_register(REG_IRQ_ENABLE, 32'h0000_0456, "IRQ_ENABLE written behind a write held in the core reset");
+    spi_write(REG_CONTROL, 32'd0);
+    spi_write(REG_IRQ_ENABLE, 32'h0000_0789);
+    check_register(REG_CONTROL, 32'd0, "CONTROL after the write that ends the core reset");
+    check_register(REG_IRQ_ENABLE, 32'h0000_0789, "IRQ_ENABLE written right after the core reset");
+    $display("held access: carried out in a core reset, the accesses after its release taken");
+
+    // frames cut short with an access held
+    stop_core_clock();
+    spi_write(REG_FILTER, 32'h0000_2208);
+    spi_access(1'b0, REG_IRQ_ENABLE, 32'h0000_0AAA, 30, value, 1'b1);
+    spi_access(1'b1, REG_ID, 32'd0, 20, value, 1'b1);
+    spi_access(1'b0, REG_IRQ_ENABLE, 32'h0000_0AAA, 10, value, 1'b1);
+    spi_write(REG_IRQ_ENABLE, 32'h0000_0555, 1'b1);
+    start_core_clock(HELD_EDGES);
+    check_register(REG_FILTER, 32'h0000_2208, "FILTER held through frames cut short");
+    check_register(REG_IRQ_ENABLE, 32'h0000_0789, "IRQ_ENABLE after frames cut short behind a held write");
+    $display("held access: kept through frames cut short");
+
+    // long frame with an access held
+    stop_core_clock();
+    spi_write(REG_FILTER, 32'h0000_4409);
+    spi_access(1'b0, REG_IRQ_ENABLE, 32'h0000_0FF0, 130, value, 1'b1);
+    start_core_clock(HELD_EDGES);
+    check_register(REG_FILTER, 32'h0000_4409, "FILTER held through a frame of 130 cycles");
+    check_register(REG_IRQ_ENABLE, 32'h0000_0789, "IRQ_ENABLE after a frame of 130 cycles behind a held write");
+    $display("held access: a frame of 130 cycles behind it ignored, 1 only in cycles 16 to 23");
+
+    // cut write with nothing held
+    stop_core_clock();
+    spi_access(1'b0, REG_FILTER, 32'h0000_1F0A, 30, value);
+    spi_write(REG_IRQ_ENABLE, 32'h0000_0246);
+    start_core_clock(HELD_EDGES);
+    check_register(REG_FILTER, 32'h0000_4409, "FILTER after a write cut at cycle 30");
+    check_register(REG_IRQ_ENABLE, 32'h0000_0246, "IRQ_ENABLE written after a write cut at cycle 30");
+    $display("held access: none left by a write cut at cycle 30, the next write taken");
+
+    // clk_core started inside a write frame
+    reset_chip_stopped();
+    wait_ns(500.0);
+    spi_write(REG_FILTER, 32'h0000_9B06);
+    write_starting_clock(REG_IRQ_ENABLE, 32'h0000_0333, start_before_sample(HELD_EDGES_AFTER_RESET), 1'b0);
+    check_register(REG_FILTER, 32'h0000_9B06, "FILTER held until clk_core started after a chip reset");
+    check_register(REG_IRQ_ENABLE, 32'h0000_0333, "IRQ_ENABLE written as clk_core started after a chip reset");
+    stop_core_clock();
+    spi_write(REG_FILTER, 32'h0000_8C02);
+    write_starting_clock(REG_IRQ_ENABLE, 32'h0000_0444, start_before_sample(HELD_EDGES), 1'b0);
+    check_register(REG_FILTER, 32'h0000_8C02, "FILTER held until clk_core started");
+    check_register(REG_IRQ_ENABLE, 32'h0000_0444, "IRQ_ENABLE written as clk_core started");
+    $display("held access: carried out by the sixth or fourth clk_core edge, the write in flight taken");
+
+    // The clock starts half an SCK period after the write's 16th edge. The write stays ignored
+    // although the held access is carried out long before its 48th edge.
+    stop_core_clock();
+    spi_write(REG_FILTER, 32'h0000_7D0B);
+    write_starting_clock(REG_IRQ_ENABLE, 32'h0000_0555, 16.0 * SPI_PERIOD, 1'b1);
+    check_register(REG_FILTER, 32'h0000_7D0B, "FILTER held until clk_core started after a decision");
+    check_register(REG_IRQ_ENABLE, 32'h0000_0444, "IRQ_ENABLE written as clk_core started after its decision");
+    $display("held access: a write decided before clk_core started stays ignored");
+
+    // ignored read after a read of ID
+    // The read data register still holds ID when the ignored read runs, so data that leaks
+    // past the decision shows up as a nonzero result.
+    check_register(REG_ID, CHIP_ID, "ID ahead of an ignored read");
+    stop_core_clock();
+    spi_write(REG_FILTER, 32'h0000_6E05);
+    spi_read(REG_ID, value, 1'b1);
+    start_core_clock(HELD_EDGES);
+    check_register(REG_FILTER, 32'h0000_6E05, "FILTER held ahead of an ignored read of ID");
+    $display("held access: a read ignored after a read of ID returns 0");
+  endtask
+
   // A host may hold clk_core until after rst_n rises and make its first access before it starts
   // the clock. The request crossing toggles once per access and each pass makes five accesses,
   // so one of the two resets comes after an odd count of accesses since power-up.
@@ -1489,6 +1703,7 @@ module berkane_tb;
     check_register(REG_IRQ_ENABLE, 32'h0000_0963, "IRQ_ENABLE, second of two writes back to back with clk_core at 12.5 MHz");
 
     check_register(REG_ID, CHIP_ID, "ID after the cold starts");
+    run_held_accesses();
   endtask
 
   // Test mode with scan_en low is scan capture: every domain runs on clk_core and takes its

diff --git a/rtl/ifec_regs.sv b/rtl/ifec_regs.sv
index 9f6a92f..a38839e 100644
--- a/rtl/ifec_regs.sv
+++ b/rtl/ifec_regs.sv
@@ -2,7 +2,8 @@
 // after both its address and its data are held, and a read registers its data
 // when its address is taken, so a read that meets a write returns the old value.
 // Lane status is brought in by one ifec_status_sync per lane and accumulated into
-// sticky FIFO error bits and saturating 32-bit codeword counters.
+// sticky FIFO error bits, sticky lock-loss bits and saturating 32-bit codeword
+// counters.
 module ifec_regs
   import ifec_pkg::*;
 (
@@ -47,13 +48,14 @@ module ifec_regs
   input  logic                  scan_en
 );
 
-  localparam logic [31:0] IDENT_VALUE = 32'h1FEC_0001;
+  localparam logic [31:0] IDENT_VALUE = 32'h1FEC_0002;
   localparam logic [11:0] IDENT_ADDRESS = 12'h000;
   localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
   localparam logic [11:0] TX_ENABLE_ADDRESS = 12'h008;
   localparam logic [11:0] RX_ENABLE_ADDRESS = 12'h00C;
   localparam logic [11:0] LOCK_STATUS_ADDRESS = 12'h010;
   localparam logic [11:0] FIFO_ERRORS_ADDRESS = 12'h014;
+  localparam logic [11:0] LOCK_LOST_ADDRESS = 12'h018;
   localparam logic [5:0]  COUNTER_PAGE = 6'h04;
   localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
   localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;
@@ -68,7 +70,8 @@ module ifec_regs
         || address == TX_ENABLE_ADDRESS
         || address == RX_ENABLE_ADDRESS
         || address == LOCK_STATUS_ADDRESS
-        || address == FIFO_ERRORS_ADDRESS;
+        || address == FIFO_ERRORS_ADDRESS
+        || address == LOCK_LOST_ADDRESS;
   endfunction
 
   logic [LANES-1:0]   tx_lock_seen;
@@ -78,6 +81,10 @@ module ifec_regs
   logic [31:0]        counters [2*LANES];
   logic [31:0]        fifo_errors;
   logic               core_running_seen;
+  logic [2*LANES-1:0] lock_seen;
+  logic [2*LANES-1:0] lock_seen_previous;
+  logic [2*LANES-1:0] lock_falls;
+  logic [2*LANES-1:0] lock_lost;
 
   logic               address_held;
   logic [11:0]        write_address;
@@ -93,6 +100,7 @@ module ifec_regs
   logic               write_fifo_errors;
   logic               write_tx_enable;
   logic               write_rx_enable;
+  logic               write_lock_lost;
   logic [31:0]        read_value;
 
   logic               address_clock;
@@ -101,6 +109,7 @@ module ifec_regs
   logic               tx_enable_clock;
   logic               rx_enable_clock;
   logic               fifo_errors_clock;
+  logic               lock_lost_clock;
 
   // lane status
   // The clk_core reset is shared by every lane, so one synchronizer serves them all.
@@ -211,6 +220,7 @@ module ifec_regs
   assign write_fifo_errors = write_go && (write_address == FIFO_ERRORS_ADDRESS);
   assign write_tx_enable = write_go && (write_address == TX_ENABLE_ADDRESS) && write_strobe[0];
   assign write_rx_enable = write_go && (write_address == RX_ENABLE_ADDRESS) && write_strobe[0];
+  assign write_lock_lost = write_go && (write_address == LOCK_LOST_ADDRESS);
 
   // lane enables
   ifec_clock_gate u_tx_enable_gate (
@@ -264,6 +274,37 @@ module ifec_regs
     end
   end
 
+  // Sticky lock loss. The synchronized locks are low through a clk_cfg reset, so
+  // neither edge of that reset makes a fall, and a fall wins over a clear.
+  assign lock_seen = {rx_lock_seen, tx_lock_seen};
+  assign lock_falls = lock_seen_previous & ~lock_seen;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      lock_seen_previous <= '0;
+    end else begin
+      lock_seen_previous <= lock_seen;
+    end
+  end
+
+  ifec_clock_gate u_lock_lost_gate (
+    .clk          (clk),
+    .enable       ((|lock_falls) | write_lock_lost),
+    .reset_active (reset),
+    .scan_en      (scan_en),
+    .gated_clk    (lock_lost_clock)
+  );
+
+  always_ff @(posedge lock_lost_clock) begin
+    if (reset) begin
+      lock_lost <= '0;
+    end else if (write_lock_lost) begin
+      lock_lost <= (lock_lost & ~(write_data[2*LANES-1:0] & byte_mask[2*LANES-1:0])) | lock_falls;
+    end else begin
+      lock_lost <= lock_lost | lock_falls;
+    end
+  end
+
   // Codeword counters. A clear keeps the events of its own cycle.
   for (genvar counter = 0; counter < 2 * LANES; counter++) begin : g_counter
     logic        clear;
@@ -309,6 +350,7 @@ module ifec_regs
         RX_ENABLE_ADDRESS:   read_value = {24'd0, rx_enable};
         LOCK_STATUS_ADDRESS: read_value = {16'd0, rx_lock_seen, tx_lock_seen};
         FIFO_ERRORS_ADDRESS: read_value = fifo_errors;
+        LOCK_LOST_ADDRESS:   read_value = {16'd0, lock_lost};
         default:             read_value = '0;
       endcase
     end

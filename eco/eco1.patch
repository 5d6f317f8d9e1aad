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
diff --git a/tb/ifec_tb_axi.sv b/tb/ifec_tb_axi.sv
index 51f122f..3398d28 100644
--- a/tb/ifec_tb_axi.sv
+++ b/tb/ifec_tb_axi.sv
@@ -490,6 +490,104 @@ module ifec_tb_axi
     end
   endtask
 
+  // Two writes back to back, the second presented as soon as the first is taken, with bready held
+  // low for "hold" cycles of the first response, and a read taken in the second write's own cycle.
+  // The second write's cycle is then hold + 2 cycles after the first's.
+  task automatic write_pair_with_read(input logic [11:0] first_address, input logic [31:0] first_data,
+                                      input logic [3:0] first_strobes, input logic [11:0] second_address,
+                                      input logic [31:0] second_data, input logic [3:0] second_strobes,
+                                      input int hold, input logic [11:0] read_address,
+                                      output longint first_cycle, output longint second_cycle,
+                                      output logic [31:0] read_data, output logic [1:0] read_response,
+                                      output logic [1:0] first_response, output logic [1:0] second_response);
+    longint address_edge;
+    longint data_edge;
+    longint response_edge;
+    longint handshake_edge;
+
+    // first write
+    @(negedge clk_cfg);
+    s_axi_awaddr = first_address;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = first_data;
+    s_axi_wstrb = first_strobes;
+    s_axi_wvalid = 1'b1;
+    address_edge = -1;
+    data_edge = -1;
+    while (address_edge < 0 || data_edge < 0) begin
+      @(posedge clk_cfg);
+      if (s_axi_awvalid && s_axi_awready) begin
+        address_edge = edge_count;
+      end
+      if (s_axi_wvalid && s_axi_wready) begin
+        data_edge = edge_count;
+      end
+      @(negedge clk_cfg);
+      if (address_edge >= 0) begin
+        s_axi_awvalid = 1'b0;
+      end
+      if (data_edge >= 0) begin
+        s_axi_wvalid = 1'b0;
+      end
+    end
+    handshake_edge = (address_edge > data_edge) ? address_edge : data_edge;
+    first_cycle = handshake_edge + 1;
+
+    // second write at once, the first response taken after the hold, the read in the second write's cycle
+    s_axi_awaddr = second_address;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = second_data;
+    s_axi_wstrb = second_strobes;
+    s_axi_wvalid = 1'b1;
+    s_axi_araddr = read_address;
+    address_edge = -1;
+    data_edge = -1;
+    response_edge = -1;
+    ar_edge = -1;
+    for (longint cycle = handshake_edge + 1; cycle <= handshake_edge + hold + 3; cycle++) begin
+      s_axi_bready = (cycle >= handshake_edge + hold + 2) && response_edge < 0;
+      s_axi_arvalid = (cycle == handshake_edge + hold + 3);
+      @(posedge clk_cfg);
+      if (s_axi_awvalid && s_axi_awready) begin
+        address_edge = edge_count;
+      end
+      if (s_axi_wvalid && s_axi_wready) begin
+        data_edge = edge_count;
+      end
+      if (s_axi_bready && s_axi_bvalid) begin
+        response_edge = edge_count;
+        first_response = s_axi_bresp;
+      end
+      if (s_axi_arvalid && s_axi_arready) begin
+        ar_edge = edge_count;
+      end
+      @(negedge clk_cfg);
+      if (address_edge >= 0) begin
+        s_axi_awvalid = 1'b0;
+      end
+      if (data_edge >= 0) begin
+        s_axi_wvalid = 1'b0;
+      end
+    end
+    s_axi_bready = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    if (address_edge < 0 || data_edge < 0 || response_edge < 0) begin
+      bench_fail($sformatf("AXI: second write not taken or first response not taken within %0d cycles", hold + 3));
+    end
+    second_cycle = response_edge + 1;
+    if (address_edge >= second_cycle || data_edge >= second_cycle) begin
+      second_cycle = ((address_edge > data_edge) ? address_edge : data_edge) + 1;
+    end
+    if (ar_edge != second_cycle) begin
+      bench_fail($sformatf("AXI: read meant for the second write's cycle %0d taken in cycle %0d", second_cycle,
+                           ar_edge));
+    end
+    take_write_response(second_response);
+    take_read_response(read_data, read_response);
+  endtask
+
   // read and check, with the expected response
   task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                              input logic [1:0] expected_response, input string what);
diff --git a/tb/ifec_tb_pkg.sv b/tb/ifec_tb_pkg.sv
index 2f56454..6dd8065 100644
--- a/tb/ifec_tb_pkg.sv
+++ b/tb/ifec_tb_pkg.sv
@@ -22,9 +22,10 @@ package ifec_tb_pkg;
   localparam logic [11:0] ADDR_RX_ENABLE = 12'h00C;
   localparam logic [11:0] ADDR_LOCK_STATUS = 12'h010;
   localparam logic [11:0] ADDR_FIFO_ERRORS = 12'h014;
+  localparam logic [11:0] ADDR_LOCK_LOST = 12'h018;
   localparam logic [11:0] ADDR_CORRECTED = 12'h100;
   localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h104;
-  localparam logic [31:0] IDENT_VALUE = 32'h1FEC0001;
+  localparam logic [31:0] IDENT_VALUE = 32'h1FEC0002;
   localparam logic [31:0] CONFIG_VALUE = 32'h00000208;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
diff --git a/tb/ifec_top_tb.sv b/tb/ifec_top_tb.sv
index da0896d..4f638d2 100644
--- a/tb/ifec_top_tb.sv
+++ b/tb/ifec_top_tb.sv
@@ -560,6 +560,7 @@ module ifec_top_tb;
     check_counters("end of run");
     check_lock_status(16'hFFFF, lock_status_mask, "end of run LOCK_STATUS");
     check_fifo_errors("end of run FIFO_ERRORS");
+    check_lock_lost("end of run LOCK_LOST");
     if (test_name == "workload") begin
       report_latencies("workload", 8'hFF, 8'hFF);
       $display("FIGURE words_per_kcycle %0d", fewest_words_per_kcycle);
@@ -702,7 +703,7 @@ module ifec_top_tb;
     // addresses outside the map
     for (int k = 0; k < 8; k++) begin
       case (k)
-        0: address = 12'h018;
+        0: address = 12'h024;
         1: address = 12'h01C;
         2: address = 12'h020;
         3: address = 12'h0FC;
@@ -988,6 +989,7 @@ module ifec_top_tb;
     power_on();
     start_all_traffic();
     register_checks();
+    lock_lost_register_checks();
     wait_settled(8'b0111_1110, 8'b0111_1110, 1500.0, "first lock");
     for (int lane = 0; lane < LANES; lane++) begin
       tx_base[lane] = tx_starts[lane];
@@ -1246,7 +1248,7 @@ module ifec_top_tb;
     logic [1:0] first_response;
     logic [1:0] second_response;
     for (int order = 0; order < 3; order++) begin
-      u_axi.overlapped_writes(12'h018 + 12'(4 * order), ADDR_TX_ENABLE, 32'h000000FF, 4'b0001, order, 2 + order,
+      u_axi.overlapped_writes(12'h01C + 12'(4 * order), ADDR_TX_ENABLE, 32'h000000FF, 4'b0001, order, 2 + order,
                               first_response, second_response);
       if (first_response != RESP_SLVERR || second_response != RESP_OKAY) begin
         bench_fail($sformatf("AXI: unmapped write, then TX_ENABLE while its response waited: resp %0d and %0d",
@@ -1280,6 +1282,7 @@ module ifec_top_tb;
     clear_all_model_counts();
     wait_settled(8'hFF, 8'hFF, 1500.0, "first lock");
     check_lock_status(16'hFFFF, 16'hFFFF, "LOCK_STATUS after the first lock");
+    expect_lock_lost(16'h0000, "LOCK_LOST after the first lock");
     for (int lane = 0; lane < LANES; lane++) begin
       lane_model(lane).inject_single_errors(lane_model(lane).rx_future_codeword(8), 3, 5);
     end
@@ -1294,6 +1297,7 @@ module ifec_top_tb;
       `EVERY_LANE(pulse_hrx_reset())
       `EVERY_LANE(pulse_lrx_reset())
     join
+    lock_lost_after_lane_resets();
     check_lock_status(16'h0000, 16'hFFFF, "LOCK_STATUS after rst_hrx_n and rst_lrx_n");
     wait_settled(8'hFF, 8'hFF, 2600.0, "relock after rst_hrx_n and rst_lrx_n");
     for (int lane = 0; lane < LANES; lane++) begin
@@ -1311,6 +1315,7 @@ module ifec_top_tb;
       `EVERY_LANE(pulse_htx_reset())
       pulse_core_reset();
     join
+    lock_lost_after_core_reset();
     check_lock_status(16'hFF00, 16'hFFFF, "LOCK_STATUS after rst_core_n and rst_htx_n");
     wait_settled(8'hFF, 8'hFF, 1500.0, "relock after rst_core_n and rst_htx_n");
     wait_cycles(300);
@@ -1321,15 +1326,18 @@ module ifec_top_tb;
     // both enables off in every lane: no lock, filler on the line, and the RX FIFO runs dry
     for (int lane = 0; lane < LANES; lane++) begin
       lane_model(lane).tx_disabled();
+    end
+    lock_lost_enable_sweep();
+    for (int lane = 0; lane < LANES; lane++) begin
       lane_model(lane).rx_disabled();
     end
-    u_axi.expect_write(ADDR_TX_ENABLE, 32'h00000000, 4'b0001, RESP_OKAY, "TX_ENABLE every lane off");
     u_axi.expect_write(ADDR_RX_ENABLE, 32'h00000000, 4'b0001, RESP_OKAY, "RX_ENABLE every lane off");
     expected_fifo_errors[31:24] = 8'hFF;
     u_axi.wait_edges(16);
     check_lock_status(16'h0000, 16'hFFFF, "LOCK_STATUS with every enable off");
     wait_cycles(300);
     check_lock_status(16'h0000, 16'hFFFF, "LOCK_STATUS with every enable off, later");
+    expect_lock_lost(16'hFF00, "LOCK_LOST with every enable off");
     for (int lane = 0; lane < LANES; lane++) begin
       tolerated_markers(lane, 1, 0, 3, lane + 6);
     end
@@ -1343,6 +1351,9 @@ module ifec_top_tb;
     u_axi.expect_write(ADDR_FIFO_ERRORS, 32'hFFFFFFFF, 4'b1111, RESP_OKAY, "W1C of every bit");
     expected_fifo_errors = '0;
     wait_settled(8'hFF, 8'hFF, 1500.0, "relock after the enables");
+    check_lock_status(16'hFFFF, 16'hFFFF, "LOCK_STATUS after the relock");
+    expect_lock_lost(16'hFF00, "LOCK_LOST after the relock");
+    clear_lock_lost(32'hFFFFFFFF, 4'b1111, "LOCK_LOST W1C of every bit");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1391,7 +1402,14 @@ module ifec_top_tb;
       `EVERY_LANE(htx_step(1.03, 250))
       `EVERY_LANE(pulse_htx_reset_after(60))
     join
-    wait_cycles(900);
+    // the LOCK_LOST accesses run inside the wait, so that the gap below meets the FIFOs as before
+    fork
+      wait_cycles(900);
+      begin
+        expect_lock_lost(16'h00FF, "LOCK_LOST after the restarts");
+        clear_lock_lost(32'hFFFFFFFF, 4'b1111, "LOCK_LOST W1C of every bit");
+      end
+    join
     latency_checks(1'b1);
     open_latency_windows();
     wait_cycles(300);
@@ -1424,6 +1442,8 @@ module ifec_top_tb;
     u_axi.expect_write(ADDR_FIFO_ERRORS, 32'h0000FF00, 4'b0010, RESP_OKAY, "W1C of the TX underflow bits");
     expected_fifo_errors = '0;
     wait_settled(8'hFF, 8'hFF, 1500.0, "relock after the gap");
+    expect_lock_lost(16'hFFFF, "LOCK_LOST after eight missing host words and rst_lrx_n");
+    lock_lost_across_cfg_reset();
 
     // A 3% fast clk_htx empties every RX FIFO while the receive lock holds. The second time the
     // lane's underflow toggle changes back, and the sticky bit must be set again.
@@ -1500,6 +1520,11 @@ module ifec_top_tb;
     check_fifo_errors("after rst_hrx_n and rst_lrx_n with the overflow toggles changed");
     latency_checks(1'b1);
     wait_settled(8'hFF, 8'hFF, 2600.0, "relock after the overflows");
+    expect_lock_lost(16'hFFFF, "LOCK_LOST after the overflows, rst_hrx_n and rst_lrx_n");
+    clear_lock_lost(32'hFFFFFFFF, 4'b0001, "LOCK_LOST W1C of all ones with byte 0 alone");
+    expect_lock_lost(16'hFF00, "LOCK_LOST after W1C with byte 0 alone");
+    clear_lock_lost(32'hFFFFFFFF, 4'b0010, "LOCK_LOST W1C of all ones with byte 1 alone");
+    expect_lock_lost(16'h0000, "LOCK_LOST after W1C with byte 1 alone");
     check_counters("after the single errors and the overflows");
   endtask
 
@@ -1528,6 +1553,387 @@ module ifec_top_tb;
     end
   endfunction
 
+  // LOCK_LOST: the bench's model of the sticky lock-loss bits, checked at every read of 0x018
+
+  // A bit is either known, set (must) or clear (not may), or left open (may but not must). Each lock
+  // fall opens a window from its cause to the last cycle by which the synchronized fall must have set
+  // its bit, and a W1C that executes inside the window leaves the bit open until a later clear. The
+  // lock is taken as up from the lane's first checked word after a lock, and as down from the cause of
+  // a fall. The interface gives a bound for a TX_ENABLE clear only; the bench holds RX_ENABLE to the
+  // same bound and gives the receive lock 32 cycles to fall after the fourth rejected marker arrives.
+  localparam longint FALL_OPEN = 64'h3fff_ffff_ffff_ffff;
+  localparam int ENABLE_FALL_CYCLES = 18;
+  localparam int STREAM_END_BEFORE = 8;
+  localparam int STREAM_END_AFTER = 4;
+  localparam int MARKER_FALL_CYCLES = 32;
+
+  logic [15:0] lock_lost_must = '0;
+  logic [15:0] lock_lost_may = '0;
+  logic [15:0] lock_up = '0;
+  logic [15:0] fall_pending = '0;
+  longint fall_from [16];
+  longint fall_until [16];
+  longint last_clear [16];
+  logic [7:0] tx_enable_seen = 8'hFF;
+  logic [7:0] rx_enable_seen = 8'hFF;
+  int tx_starts_seen [LANES];
+  int rx_starts_seen [LANES];
+  bit tx_stream_seen [LANES];
+  logic [7:0] hrx_reset_held = '0;
+  logic [7:0] lrx_reset_held = '0;
+  bit core_reset_held;
+
+  // AXI4-Lite traffic as the register file takes it
+  longint monitor_aw_edges [$];
+  logic [11:0] monitor_aw_addresses [$];
+  longint monitor_w_edges [$];
+  logic [31:0] monitor_w_data [$];
+  logic [3:0] monitor_w_strobes [$];
+  bit monitor_write_waiting;
+  logic [11:0] monitor_write_address;
+  longint monitor_b_edge = -1;
+  bit monitor_read_waiting;
+  logic [15:0] monitor_read_must;
+  logic [15:0] monitor_read_may;
+  longint monitor_read_edge;
+  int lock_lost_reads;
+  int lock_lost_bits_judged;
+
+  function automatic void fall_open(input int index, input longint first_cycle, input longint last_cycle);
+    if (!lock_up[index]) begin
+      return;
+    end
+    lock_up[index] = 1'b0;
+    fall_pending[index] = 1'b1;
+    fall_from[index] = first_cycle;
+    fall_until[index] = last_cycle;
+    lock_lost_may[index] = 1'b1;
+  endfunction
+
+  // the end of a lane reset bounds the falls that it opened
+  function automatic void fall_bound(input int index, input longint last_cycle);
+    if (fall_pending[index] && fall_until[index] == FALL_OPEN) begin
+      fall_until[index] = last_cycle;
+    end
+  endfunction
+
+  function automatic void lock_lost_clear(input longint edge_number, input logic [15:0] cleared);
+    for (int index = 0; index < 16; index++) begin
+      if (cleared[index]) begin
+        lock_lost_must[index] = 1'b0;
+        lock_lost_may[index] = fall_pending[index];
+        last_clear[index] = edge_number;
+      end
+    end
+  endfunction
+
+  function automatic void monitor_write(input longint edge_number, input logic [11:0] address, input logic [31:0] data,
+                                        input logic [3:0] strobes);
+    logic [7:0] fallen;
+    case (address)
+      ADDR_LOCK_LOST: lock_lost_clear(edge_number, data[15:0] & {{8{strobes[1]}}, {8{strobes[0]}}});
+      ADDR_TX_ENABLE: begin
+        if (strobes[0]) begin
+          fallen = tx_enable_seen & ~data[7:0];
+          tx_enable_seen = data[7:0];
+          for (int lane = 0; lane < LANES; lane++) begin
+            if (fallen[lane]) begin
+              fall_open(lane, edge_number, edge_number + ENABLE_FALL_CYCLES);
+            end
+          end
+        end
+      end
+      ADDR_RX_ENABLE: begin
+        if (strobes[0]) begin
+          fallen = rx_enable_seen & ~data[7:0];
+          rx_enable_seen = data[7:0];
+          for (int lane = 0; lane < LANES; lane++) begin
+            if (fallen[lane]) begin
+              fall_open(8 + lane, edge_number, edge_number + ENABLE_FALL_CYCLES);
+            end
+          end
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
+  function automatic void monitor_read_check(input logic [31:0] data, input logic [1:0] response);
+    logic [15:0] judged;
+    judged = ~monitor_read_may | monitor_read_must;
+    lock_lost_reads++;
+    lock_lost_bits_judged += $countones(judged);
+    if (response != RESP_OKAY || data[31:16] != 16'd0 || ((data[15:0] ^ monitor_read_must) & judged) != 16'd0) begin
+      bench_fail($sformatf("LOCK_LOST read in cycle %0d gave %08h resp %0d, the model gives %04h in bits %04h",
+                           monitor_read_edge, data, response, monitor_read_must, judged));
+    end
+  endfunction
+
+  // lock falls that the bench causes or sees at the data ports
+  function automatic void monitor_causes(input longint edge_number);
+    ifec_tb_lane_checker model;
+    for (int lane = 0; lane < LANES; lane++) begin
+      model = lane_model(lane);
+      if (tx_starts[lane] != tx_starts_seen[lane]) begin
+        tx_starts_seen[lane] = tx_starts[lane];
+        lock_up[lane] = 1'b1;
+      end
+      if (rx_starts[lane] != rx_starts_seen[lane]) begin
+        rx_starts_seen[lane] = rx_starts[lane];
+        lock_up[8 + lane] = 1'b1;
+      end
+      if (rst_hrx_n[lane] === 1'b0 && !hrx_reset_held[lane]) begin
+        hrx_reset_held[lane] = 1'b1;
+        fall_open(lane, edge_number, FALL_OPEN);
+      end else if (rst_hrx_n[lane] === 1'b1 && hrx_reset_held[lane]) begin
+        hrx_reset_held[lane] = 1'b0;
+        fall_bound(lane, edge_number);
+      end
+      if (rst_lrx_n[lane] === 1'b0 && !lrx_reset_held[lane]) begin
+        lrx_reset_held[lane] = 1'b1;
+        fall_open(8 + lane, edge_number, FALL_OPEN);
+      end else if (rst_lrx_n[lane] === 1'b1 && lrx_reset_held[lane]) begin
+        lrx_reset_held[lane] = 1'b0;
+        fall_bound(8 + lane, edge_number);
+      end
+      // The valid stream ends on ltx_data five clk_core cycles after tx_lock falls, so the
+      // synchronized fall lies close around the cycle in which the lane checker sees the end.
+      if (tx_stream_seen[lane] && model.tx_state != ifec_tb_lane_checker::TX_VALID) begin
+        fall_open(lane, edge_number - STREAM_END_BEFORE, edge_number + STREAM_END_AFTER);
+      end
+      tx_stream_seen[lane] = (model.tx_state == ifec_tb_lane_checker::TX_VALID);
+      if (model.rx_drop_allowed_from_word != ifec_tb_lane_checker::NEVER &&
+          model.rx_captured_count > model.rx_drop_allowed_from_word) begin
+        fall_open(8 + lane, edge_number, edge_number + MARKER_FALL_CYCLES);
+      end
+    end
+    if (rst_core_n === 1'b0 && !core_reset_held) begin
+      core_reset_held = 1'b1;
+      for (int lane = 0; lane < LANES; lane++) begin
+        fall_open(lane, edge_number, FALL_OPEN);
+      end
+    end else if (rst_core_n === 1'b1 && core_reset_held) begin
+      core_reset_held = 1'b0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        fall_bound(lane, edge_number);
+      end
+    end
+  endfunction
+
+  // A read returns the value of the cycle of its address handshake, which the model holds before the
+  // edge's own updates. A write executes in the cycle after its later handshake, or after the
+  // previous write's response is taken.
+  function automatic void lock_lost_edge(input longint edge_number);
+    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && monitor_read_waiting) begin
+      monitor_read_waiting = 1'b0;
+      monitor_read_check(s_axi_rdata, s_axi_rresp);
+    end
+    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1 && s_axi_araddr == ADDR_LOCK_LOST) begin
+      monitor_read_waiting = 1'b1;
+      monitor_read_must = lock_lost_must;
+      monitor_read_may = lock_lost_may;
+      monitor_read_edge = edge_number;
+    end
+
+    if (monitor_aw_edges.size() > 0 && monitor_w_edges.size() > 0 && !monitor_write_waiting &&
+        monitor_aw_edges[0] < edge_number && monitor_w_edges[0] < edge_number && monitor_b_edge < edge_number) begin
+      monitor_write(edge_number, monitor_aw_addresses[0], monitor_w_data[0], monitor_w_strobes[0]);
+      monitor_write_waiting = 1'b1;
+      monitor_write_address = monitor_aw_addresses[0];
+      void'(monitor_aw_edges.pop_front());
+      void'(monitor_aw_addresses.pop_front());
+      void'(monitor_w_edges.pop_front());
+      void'(monitor_w_data.pop_front());
+      void'(monitor_w_strobes.pop_front());
+    end
+    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && monitor_write_waiting) begin
+      monitor_write_waiting = 1'b0;
+      monitor_b_edge = edge_number;
+      if (monitor_write_address == ADDR_LOCK_LOST && s_axi_bresp != RESP_OKAY) begin
+        bench_fail($sformatf("LOCK_LOST write in cycle %0d answered resp %0d", edge_number, s_axi_bresp));
+      end
+    end
+    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
+      monitor_aw_edges.push_back(edge_number);
+      monitor_aw_addresses.push_back(s_axi_awaddr);
+    end
+    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
+      monitor_w_edges.push_back(edge_number);
+      monitor_w_data.push_back(s_axi_wdata);
+      monitor_w_strobes.push_back(s_axi_wstrb);
+    end
+
+    if (rst_cfg_n !== 1'b1) begin
+      lock_lost_must = '0;
+      lock_lost_may = '0;
+      fall_pending = '0;
+      tx_enable_seen = 8'hFF;
+      rx_enable_seen = 8'hFF;
+      monitor_aw_edges.delete();
+      monitor_aw_addresses.delete();
+      monitor_w_edges.delete();
+      monitor_w_data.delete();
+      monitor_w_strobes.delete();
+      monitor_write_waiting = 1'b0;
+      monitor_read_waiting = 1'b0;
+    end
+
+    monitor_causes(edge_number);
+    for (int index = 0; index < 16; index++) begin
+      if (fall_pending[index] && fall_until[index] <= edge_number) begin
+        fall_pending[index] = 1'b0;
+        if (last_clear[index] < fall_from[index]) begin
+          lock_lost_must[index] = 1'b1;
+        end
+      end
+    end
+  endfunction
+
+  initial begin
+    for (int index = 0; index < 16; index++) begin
+      last_clear[index] = -1;
+    end
+  end
+
+  always @(posedge clk_cfg) begin
+    if (run_started) begin
+      lock_lost_edge(u_axi.edge_count);
+    end
+  end
+
+  task automatic expect_lock_lost(input logic [15:0] expected, input string what);
+    u_axi.expect_read(ADDR_LOCK_LOST, {16'd0, expected}, RESP_OKAY, what);
+  endtask
+
+  task automatic clear_lock_lost(input logic [31:0] data, input logic [3:0] strobes, input string what);
+    u_axi.expect_write(ADDR_LOCK_LOST, data, strobes, RESP_OKAY, what);
+  endtask
+
+  // at the end of a run the model alone judges the read
+  task automatic check_lock_lost(input string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    u_axi.read(ADDR_LOCK_LOST, data, response);
+    bench_note($sformatf("%s reads %08h; %0d reads of LOCK_LOST judged %0d bits against the model", what, data,
+                         lock_lost_reads, lock_lost_bits_judged));
+  endtask
+
+  // mapped at 0x018 now: OKAY both ways, and the upper half reads 0
+  task automatic lock_lost_register_checks();
+    expect_lock_lost(16'h0000, "LOCK_LOST before any lock");
+    clear_lock_lost(32'hFFFFFFFF, 4'b1111, "LOCK_LOST W1C of every bit");
+    expect_lock_lost(16'h0000, "LOCK_LOST after W1C of every bit");
+  endtask
+
+  // Every bit is set after rst_hrx_n and rst_lrx_n. The read comes in the first cycle after the last
+  // reset ends, then each strobe alone with the other byte set.
+  task automatic lock_lost_after_lane_resets();
+    expect_lock_lost(16'hFFFF, "LOCK_LOST right after rst_hrx_n and rst_lrx_n");
+    clear_lock_lost(32'hFFFFFFFF, 4'b0100, "LOCK_LOST W1C of all ones with byte 2 alone");
+    expect_lock_lost(16'hFFFF, "LOCK_LOST after W1C with byte 2 alone");
+    clear_lock_lost(32'hFFFFFFFF, 4'b1000, "LOCK_LOST W1C of all ones with byte 3 alone");
+    expect_lock_lost(16'hFFFF, "LOCK_LOST after W1C with byte 3 alone");
+    clear_lock_lost(32'h5A5A5AA5, 4'b0001, "LOCK_LOST W1C of 5A5A5AA5 with byte 0 alone");
+    expect_lock_lost(16'hFF5A, "LOCK_LOST after W1C of 5A5A5AA5 with byte 0 alone");
+    clear_lock_lost(32'hFFFFFFFF, 4'b0010, "LOCK_LOST W1C of all ones with byte 1 alone");
+    expect_lock_lost(16'h005A, "LOCK_LOST after W1C of all ones with byte 1 alone");
+    clear_lock_lost(32'hFFFFFFFF, 4'b0001, "LOCK_LOST W1C of all ones with byte 0 alone");
+    expect_lock_lost(16'h0000, "LOCK_LOST after W1C of both bytes");
+  endtask
+
+  // rst_core_n drops every transmit lock, and rst_htx_n no lock at all
+  task automatic lock_lost_after_core_reset();
+    expect_lock_lost(16'h00FF, "LOCK_LOST right after rst_core_n and rst_htx_n");
+    clear_lock_lost(32'hFFFFFFFF, 4'b0010, "LOCK_LOST W1C of all ones with byte 1 alone");
+    expect_lock_lost(16'h00FF, "LOCK_LOST after W1C with byte 1 alone");
+    clear_lock_lost(32'hFFFFFFFF, 4'b0001, "LOCK_LOST W1C of all ones with byte 0 alone");
+    expect_lock_lost(16'h0000, "LOCK_LOST after W1C with byte 0 alone");
+  endtask
+
+  // TX_ENABLE is cleared one lane at a time, and a W1C of that lane's bit follows at once, executing
+  // one cycle later for each lane. As in the FIFO_ERRORS trials, the bit read in the W1C's own cycle
+  // plus the bit after it is one whichever cycle the fall lands in, so a clear that wins over a fall
+  // in its own cycle leaves both at 0. The fall lands in the cycle of the last W1C that reads 0 before
+  // one that reads 1. Each trial touches its own lane's bit only, so one read after the last
+  // trial gives every bit after.
+  task automatic lock_lost_enable_sweep();
+    logic [7:0] enables;
+    longint write_cycle;
+    longint clear_cycle;
+    int delay [LANES];
+    logic [7:0] read_bits;
+    logic [31:0] read_data;
+    logic [31:0] after;
+    logic [1:0] read_response;
+    logic [1:0] first_response;
+    logic [1:0] second_response;
+    logic [1:0] response;
+    int met_delay;
+    enables = 8'hFF;
+    for (int lane = 0; lane < LANES; lane++) begin
+      enables[lane] = 1'b0;
+      u_axi.write_pair_with_read(ADDR_TX_ENABLE, {24'd0, enables}, 4'b0001, ADDR_LOCK_LOST, 32'(1) << lane, 4'b0001,
+                                 lane, ADDR_LOCK_LOST, write_cycle, clear_cycle, read_data, read_response,
+                                 first_response, second_response);
+      delay[lane] = int'(clear_cycle - write_cycle);
+      read_bits[lane] = read_data[lane];
+      if (first_response != RESP_OKAY || second_response != RESP_OKAY || read_response != RESP_OKAY) begin
+        bench_fail("AXI: error response during the LOCK_LOST trials");
+      end
+    end
+    u_axi.wait_edges(ENABLE_FALL_CYCLES + 2);
+    u_axi.read(ADDR_LOCK_LOST, after, response);
+    met_delay = -1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      bench_note($sformatf("LOCK_LOST trial: lane %0d W1C %0d cycles after the TX_ENABLE write, read %0d, bit after %0d",
+                           lane, delay[lane], read_bits[lane], after[lane]));
+      if (int'(read_bits[lane]) + int'(after[lane]) != 1) begin
+        bench_fail($sformatf("LOCK_LOST bit %0d: read %0d with the W1C %0d cycles after TX_ENABLE fell, then %0d", lane,
+                             read_bits[lane], delay[lane], after[lane]));
+      end
+      if (lane > 0 && read_bits[lane] && !read_bits[lane - 1] && delay[lane] == delay[lane - 1] + 1 && met_delay < 0) begin
+        met_delay = delay[lane - 1];
+      end
+    end
+    if (met_delay < 0) begin
+      bench_fail("LOCK_LOST trials did not reach the cycle of the transmit lock's fall");
+    end else begin
+      bench_note($sformatf("LOCK_LOST: the fall landed in the cycle of the W1C %0d cycles after the TX_ENABLE write", met_delay));
+    end
+    clear_lock_lost(32'h000000FF, 4'b0001, "LOCK_LOST W1C of the TX bits after the trials");
+    expect_lock_lost(16'h0000, "LOCK_LOST after W1C of the TX bits");
+  endtask
+
+  // rst_cfg_n with bits set and the locks up: a read presented in the first cycle after it reads 0,
+  // and so does one after LOCK_STATUS is back
+  task automatic lock_lost_across_cfg_reset();
+    int cycles;
+    longint release_edge;
+    logic [31:0] data;
+    logic [1:0] response;
+    cycles = int'($ceil(16.0 / (2.0 * core_period)));
+    @(negedge clk_cfg);
+    #(0.05ns);
+    rst_cfg_n = 1'b0;
+    bench_note("rst_cfg_n asserted with LOCK_LOST bits set");
+    repeat (cycles) @(negedge clk_cfg);
+    #(0.05ns);
+    rst_cfg_n = 1'b1;
+    release_edge = u_axi.edge_count;
+    u_axi.read_at(release_edge, ADDR_LOCK_LOST, data, response);
+    if (u_axi.ar_edge > release_edge + 4) begin
+      bench_fail($sformatf("AXI: read presented in the first cycle after rst_cfg_n taken in cycle %0d",
+                           u_axi.ar_edge - release_edge + 1));
+    end
+    if (response != RESP_OKAY || data != 32'd0) begin
+      bench_fail($sformatf("LOCK_LOST right after rst_cfg_n reads %08h resp %0d", data, response));
+    end
+    clear_all_model_counts();
+    u_axi.wait_edges(4);
+    check_lock_status(16'hFFFF, 16'hFFFF, "LOCK_STATUS after rst_cfg_n");
+    expect_lock_lost(16'h0000, "LOCK_LOST with the locks back after rst_cfg_n");
+  endtask
+
   // ---------------------------------------------------------------------------
   // run selection
 

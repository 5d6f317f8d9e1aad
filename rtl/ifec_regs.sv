// AXI4-Lite register file of the block on clk_cfg. A write executes in the cycle
// after both its address and its data are held, and a read registers its data
// when its address is taken, so a read that meets a write returns the old value.
// Lane status is brought in by one ifec_status_sync per lane and accumulated into
// sticky FIFO error bits, sticky lock-loss bits and saturating 32-bit codeword
// counters.
module ifec_regs
  import ifec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  output logic [LANES-1:0]      tx_enable,
  output logic [LANES-1:0]      rx_enable,
  input  logic [LANES-1:0]      tx_lock,
  input  logic [LANES-1:0]      rx_lock,
  input  logic [LANES-1:0]      tx_overflow_toggle,
  input  logic [LANES-1:0]      tx_underflow_toggle,
  input  logic [LANES-1:0]      rx_overflow_toggle,
  input  logic [LANES-1:0]      rx_underflow_toggle,
  input  logic [LANES-1:0][3:0] rx_corrected0_gray,
  input  logic [LANES-1:0][3:0] rx_corrected1_gray,
  input  logic [LANES-1:0][3:0] rx_uncorrectable0_gray,
  input  logic [LANES-1:0][3:0] rx_uncorrectable1_gray,
  input  logic                  rst_core_n,
  input  logic [LANES-1:0]      rst_hrx_n,
  input  logic [LANES-1:0]      rst_lrx_n,
  input  logic [LANES-1:0]      rst_htx_n,

  input  logic                  scan_en
);

  localparam logic [31:0] IDENT_VALUE = 32'h1FEC_0002;
  localparam logic [11:0] IDENT_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] TX_ENABLE_ADDRESS = 12'h008;
  localparam logic [11:0] RX_ENABLE_ADDRESS = 12'h00C;
  localparam logic [11:0] LOCK_STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] FIFO_ERRORS_ADDRESS = 12'h014;
  localparam logic [11:0] LOCK_LOST_ADDRESS = 12'h018;
  localparam logic [5:0]  COUNTER_PAGE = 6'h04;
  localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;

  // counters sit at 0x100 + 8i (corrected) and 0x104 + 8i (uncorrectable)
  function automatic logic in_map(input logic [11:0] address);
    logic counter;
    counter = (address[11:6] == COUNTER_PAGE) && (address[1:0] == 2'b00);
    return counter
        || address == IDENT_ADDRESS
        || address == CONFIG_ADDRESS
        || address == TX_ENABLE_ADDRESS
        || address == RX_ENABLE_ADDRESS
        || address == LOCK_STATUS_ADDRESS
        || address == FIFO_ERRORS_ADDRESS
        || address == LOCK_LOST_ADDRESS;
  endfunction

  logic [LANES-1:0]   tx_lock_seen;
  logic [LANES-1:0]   rx_lock_seen;
  logic [31:0]        error_events;
  logic [4:0]         increments [2*LANES];
  logic [31:0]        counters [2*LANES];
  logic [31:0]        fifo_errors;
  logic               core_running_seen;
  logic [2*LANES-1:0] lock_seen;
  logic [2*LANES-1:0] lock_seen_previous;
  logic [2*LANES-1:0] lock_falls;
  logic [2*LANES-1:0] lock_lost;

  logic               address_held;
  logic [11:0]        write_address;
  logic               data_held;
  logic [31:0]        write_data;
  logic [3:0]         write_strobe;
  logic               address_taken;
  logic               data_taken;
  logic               write_go;
  logic               read_taken;
  logic [31:0]        byte_mask;
  logic               write_counter;
  logic               write_fifo_errors;
  logic               write_tx_enable;
  logic               write_rx_enable;
  logic               write_lock_lost;
  logic [31:0]        read_value;

  logic               address_clock;
  logic               data_clock;
  logic               read_clock;
  logic               tx_enable_clock;
  logic               rx_enable_clock;
  logic               fifo_errors_clock;
  logic               lock_lost_clock;

  // lane status
  // The clk_core reset is shared by every lane, so one synchronizer serves them all.
  ifec_sync u_core_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_core_n),
    .sync_out (core_running_seen)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] lane_events;

    ifec_status_sync u_status_sync (
      .clk                     (clk),
      .reset                   (reset),
      .tx_lock                 (tx_lock[lane]),
      .rx_lock                 (rx_lock[lane]),
      .tx_overflow_toggle      (tx_overflow_toggle[lane]),
      .tx_underflow_toggle     (tx_underflow_toggle[lane]),
      .rx_overflow_toggle      (rx_overflow_toggle[lane]),
      .rx_underflow_toggle     (rx_underflow_toggle[lane]),
      .rx_corrected0_gray      (rx_corrected0_gray[lane]),
      .rx_corrected1_gray      (rx_corrected1_gray[lane]),
      .rx_uncorrectable0_gray  (rx_uncorrectable0_gray[lane]),
      .rx_uncorrectable1_gray  (rx_uncorrectable1_gray[lane]),
      .rst_hrx_n               (rst_hrx_n[lane]),
      .rst_lrx_n               (rst_lrx_n[lane]),
      .rst_htx_n               (rst_htx_n[lane]),
      .core_running_seen       (core_running_seen),
      .tx_lock_seen            (tx_lock_seen[lane]),
      .rx_lock_seen            (rx_lock_seen[lane]),
      .error_events            (lane_events),
      .corrected_increment     (increments[2*lane]),
      .uncorrectable_increment (increments[2*lane+1])
    );

    assign error_events[lane] = lane_events[0];
    assign error_events[LANES+lane] = lane_events[1];
    assign error_events[2*LANES+lane] = lane_events[2];
    assign error_events[3*LANES+lane] = lane_events[3];
  end

  // channel handshakes
  assign s_axi_awready = ~reset & ~address_held;
  assign s_axi_wready = ~reset & ~data_held;
  assign s_axi_arready = ~reset & ~s_axi_rvalid;
  assign address_taken = s_axi_awvalid & s_axi_awready;
  assign data_taken = s_axi_wvalid & s_axi_wready;
  assign read_taken = s_axi_arvalid & s_axi_arready;
  assign write_go = address_held & data_held & ~s_axi_bvalid;

  // write request holding
  ifec_clock_gate u_address_gate (
    .clk          (clk),
    .enable       (address_taken),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (address_clock)
  );

  always_ff @(posedge address_clock) begin
    write_address <= s_axi_awaddr;
  end

  ifec_clock_gate u_data_gate (
    .clk          (clk),
    .enable       (data_taken),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else begin
      if (write_go) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= in_map(write_address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end else begin
        if (address_taken) begin
          address_held <= 1'b1;
        end
        if (data_taken) begin
          data_held <= 1'b1;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          s_axi_bvalid <= 1'b0;
        end
      end
    end
  end

  // write decode
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_counter = write_go && (write_address[11:6] == COUNTER_PAGE) && (write_address[1:0] == 2'b00) && (write_strobe != 4'd0);
  assign write_fifo_errors = write_go && (write_address == FIFO_ERRORS_ADDRESS);
  assign write_tx_enable = write_go && (write_address == TX_ENABLE_ADDRESS) && write_strobe[0];
  assign write_rx_enable = write_go && (write_address == RX_ENABLE_ADDRESS) && write_strobe[0];
  assign write_lock_lost = write_go && (write_address == LOCK_LOST_ADDRESS);

  // lane enables
  ifec_clock_gate u_tx_enable_gate (
    .clk          (clk),
    .enable       (write_tx_enable),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (tx_enable_clock)
  );

  always_ff @(posedge tx_enable_clock) begin
    if (reset) begin
      tx_enable <= '1;
    end else begin
      tx_enable <= write_data[LANES-1:0];
    end
  end

  ifec_clock_gate u_rx_enable_gate (
    .clk          (clk),
    .enable       (write_rx_enable),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (rx_enable_clock)
  );

  always_ff @(posedge rx_enable_clock) begin
    if (reset) begin
      rx_enable <= '1;
    end else begin
      rx_enable <= write_data[LANES-1:0];
    end
  end

  // sticky FIFO errors: a new error wins over a clear in the same cycle
  ifec_clock_gate u_fifo_errors_gate (
    .clk          (clk),
    .enable       ((|error_events) | write_fifo_errors),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (fifo_errors_clock)
  );

  always_ff @(posedge fifo_errors_clock) begin
    if (reset) begin
      fifo_errors <= '0;
    end else if (write_fifo_errors) begin
      fifo_errors <= (fifo_errors & ~(write_data & byte_mask)) | error_events;
    end else begin
      fifo_errors <= fifo_errors | error_events;
    end
  end

  // Sticky lock loss. The synchronized locks are low through a clk_cfg reset, so
  // neither edge of that reset makes a fall, and a fall wins over a clear.
  assign lock_seen = {rx_lock_seen, tx_lock_seen};
  assign lock_falls = lock_seen_previous & ~lock_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      lock_seen_previous <= '0;
    end else begin
      lock_seen_previous <= lock_seen;
    end
  end

  ifec_clock_gate u_lock_lost_gate (
    .clk          (clk),
    .enable       ((|lock_falls) | write_lock_lost),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (lock_lost_clock)
  );

  always_ff @(posedge lock_lost_clock) begin
    if (reset) begin
      lock_lost <= '0;
    end else if (write_lock_lost) begin
      lock_lost <= (lock_lost & ~(write_data[2*LANES-1:0] & byte_mask[2*LANES-1:0])) | lock_falls;
    end else begin
      lock_lost <= lock_lost | lock_falls;
    end
  end

  // Codeword counters. A clear keeps the events of its own cycle.
  for (genvar counter = 0; counter < 2 * LANES; counter++) begin : g_counter
    logic        clear;
    logic        counter_clock;
    logic [31:0] value;
    logic [32:0] sum;

    assign clear = write_counter && (write_address[5:2] == 4'(counter));
    assign sum = {1'b0, value} + {28'd0, increments[counter]};
    assign counters[counter] = value;

    ifec_clock_gate u_gate (
      .clk          (clk),
      .enable       (clear | (increments[counter] != 5'd0)),
      .reset_active (reset),
      .scan_en      (scan_en),
      .gated_clk    (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset) begin
        value <= '0;
      end else if (clear) begin
        value <= {27'd0, increments[counter]};
      end else if (sum[32]) begin
        value <= '1;
      end else begin
        value <= sum[31:0];
      end
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    if (s_axi_araddr[11:6] == COUNTER_PAGE) begin
      read_value = counters[s_axi_araddr[5:2]];
    end else begin
      case (s_axi_araddr)
        IDENT_ADDRESS:       read_value = IDENT_VALUE;
        CONFIG_ADDRESS:      read_value = {20'd0, 4'(FLAG_CANDIDATES), 8'(LANES)};
        TX_ENABLE_ADDRESS:   read_value = {24'd0, tx_enable};
        RX_ENABLE_ADDRESS:   read_value = {24'd0, rx_enable};
        LOCK_STATUS_ADDRESS: read_value = {16'd0, rx_lock_seen, tx_lock_seen};
        FIFO_ERRORS_ADDRESS: read_value = fifo_errors;
        LOCK_LOST_ADDRESS:   read_value = {16'd0, lock_lost};
        default:             read_value = '0;
      endcase
    end
    if (!in_map(s_axi_araddr)) begin
      read_value = '0;
    end
  end

  // read response
  ifec_clock_gate u_read_gate (
    .clk          (clk),
    .enable       (read_taken),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESPONSE_OKAY;
    end else begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= in_map(s_axi_araddr) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_taken) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule

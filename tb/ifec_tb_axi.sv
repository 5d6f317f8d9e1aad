// AXI4-Lite master on clk_cfg with handshake cycle records and response checks
module ifec_tb_axi
  import ifec_tb_pkg::*;
(
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [11:0] s_axi_araddr,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready
);

  // clk_cfg edge number, read at a rising edge before it counts that edge
  longint edge_count;
  int reset_edges;
  bit cfg_judged;
  bit response_delays;
  int response_seed;

  // last transfer
  longint ar_edge;
  longint aw_edge;
  longint w_edge;
  longint r_edge;
  longint b_edge;

  initial begin
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  end

  always @(posedge clk_cfg) begin
    edge_count <= edge_count + 1;
    if (!rst_cfg_n) begin
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
    end
    // handshakes judged from the edge after the one at which the cfg reset acts
    if (reset_edges >= RESET_ACTED_EDGES - 1) begin
      cfg_judged <= 1'b1;
    end
    if (!rst_cfg_n && reset_edges >= RESET_ACTED_EDGES && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      bench_fail("AXI: a ready is high while rst_cfg_n is low");
    end
    if (cfg_judged && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      bench_fail($sformatf("AXI: handshake unknown (awready %b wready %b bvalid %b arready %b rvalid %b)",
                           s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end
    if (cfg_judged && s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) begin
      bench_fail($sformatf("AXI: read response unknown (%b %h)", s_axi_rresp, s_axi_rdata));
    end
    if (cfg_judged && s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
      bench_fail("AXI: write response unknown");
    end
  end

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk_cfg);
  endtask

  // return at the falling edge before the rising edge recorded as "target", or the next one
  task automatic wait_for_edge(input longint target);
    @(negedge clk_cfg);
    while (edge_count < target) begin
      @(negedge clk_cfg);
    end
  endtask

  function automatic int response_delay();
    if (!response_delays) begin
      return 0;
    end
    response_seed++;
    return int'(mix64(64'(response_seed)) % 3);
  endfunction

  task automatic address_read(input logic [11:0] address, input int delay);
    repeat (delay) @(negedge clk_cfg);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      @(posedge clk_cfg);
      if (s_axi_arready) begin
        ar_edge = edge_count;
        break;
      end
    end
    @(negedge clk_cfg);
    s_axi_arvalid = 1'b0;
  endtask

  task automatic address_write(input logic [11:0] address, input int delay);
    repeat (delay) @(negedge clk_cfg);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    forever begin
      @(posedge clk_cfg);
      if (s_axi_awready) begin
        aw_edge = edge_count;
        break;
      end
    end
    @(negedge clk_cfg);
    s_axi_awvalid = 1'b0;
  endtask

  task automatic data_write(input logic [31:0] data, input logic [3:0] strobes, input int delay);
    repeat (delay) @(negedge clk_cfg);
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_wvalid = 1'b1;
    forever begin
      @(posedge clk_cfg);
      if (s_axi_wready) begin
        w_edge = edge_count;
        break;
      end
    end
    @(negedge clk_cfg);
    s_axi_wvalid = 1'b0;
  endtask

  // responses, with the master's ready held back a few cycles when asked
  task automatic take_read_response(output logic [31:0] data, output logic [1:0] response);
    int delay;
    logic [33:0] held;
    delay = response_delay();
    forever begin
      @(posedge clk_cfg);
      if (s_axi_rvalid) begin
        break;
      end
    end
    held = {s_axi_rresp, s_axi_rdata};
    repeat (delay) begin
      @(posedge clk_cfg);
      if (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != held) begin
        bench_fail("AXI: read response changed before the master took it");
      end
    end
    @(negedge clk_cfg);
    s_axi_rready = 1'b1;
    @(posedge clk_cfg);
    if (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != held) begin
      bench_fail("AXI: read response changed before the master took it");
    end
    r_edge = edge_count;
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk_cfg);
    s_axi_rready = 1'b0;
  endtask

  task automatic take_write_response(output logic [1:0] response);
    int delay;
    logic [1:0] held;
    delay = response_delay();
    forever begin
      @(posedge clk_cfg);
      if (s_axi_bvalid) begin
        break;
      end
    end
    held = s_axi_bresp;
    repeat (delay) begin
      @(posedge clk_cfg);
      if (!s_axi_bvalid || s_axi_bresp != held) begin
        bench_fail("AXI: write response changed before the master took it");
      end
    end
    @(negedge clk_cfg);
    s_axi_bready = 1'b1;
    @(posedge clk_cfg);
    if (!s_axi_bvalid || s_axi_bresp != held) begin
      bench_fail("AXI: write response changed before the master took it");
    end
    b_edge = edge_count;
    response = s_axi_bresp;
    @(negedge clk_cfg);
    s_axi_bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_at(-1, address, data, response);
  endtask

  // channel processes
  // Each channel runs in a process of its own, started by its request flag and done when the flag
  // falls, and the access tasks below raise the flags and wait. A fork inside those tasks, inlined
  // into the long initial blocks of the bench, lost its join counter in Verilator's split of the
  // generated functions, which stopped the build of sign-off's gate-level and activity runs.
  bit          ar_request = 1'b0;
  logic [11:0] ar_address;
  int          ar_delay;
  bit          r_request = 1'b0;
  logic [31:0] r_data;
  logic [1:0]  r_response;
  bit          aw_request = 1'b0;
  logic [11:0] aw_address;
  int          aw_delay;
  bit          w_request = 1'b0;
  logic [31:0] w_data;
  logic [3:0]  w_strobes;
  int          w_delay;
  bit          b_request = 1'b0;
  logic [1:0]  b_response;

  initial begin
    forever begin
      wait (ar_request);
      address_read(ar_address, ar_delay);
      ar_request = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (r_request);
      take_read_response(r_data, r_response);
      r_request = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (aw_request);
      address_write(aw_address, aw_delay);
      aw_request = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (w_request);
      data_write(w_data, w_strobes, w_delay);
      w_request = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (b_request);
      take_write_response(b_response);
      b_request = 1'b0;
    end
  end

  task automatic start_read(input logic [11:0] address, input int delay);
    ar_address = address;
    ar_delay = delay;
    ar_request = 1'b1;
    r_request = 1'b1;
  endtask

  task automatic start_write(input logic [11:0] address, input int address_delay, input logic [31:0] data,
                             input logic [3:0] strobes, input int data_delay);
    aw_address = address;
    aw_delay = address_delay;
    w_data = data;
    w_strobes = strobes;
    w_delay = data_delay;
    aw_request = 1'b1;
    w_request = 1'b1;
    b_request = 1'b1;
  endtask

  task automatic read_at(input longint at_edge, input logic [11:0] address, output logic [31:0] data,
                         output logic [1:0] response);
    wait_for_edge(at_edge);
    start_read(address, 0);
    wait (!ar_request && !r_request);
    data = r_data;
    response = r_response;
    if (r_edge <= ar_edge) begin
      bench_fail("AXI: read data in the cycle of its address");
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response);
    write_split(address, data, strobes, 0, 0, response);
  endtask

  // address and data apart by a number of cycles, either first
  task automatic write_split(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input int address_delay, input int data_delay, output logic [1:0] response);
    write_at(-1, address, data, strobes, address_delay, data_delay, response);
  endtask

  task automatic write_at(input longint at_edge, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobes, input int address_delay, input int data_delay,
                          output logic [1:0] response);
    wait_for_edge(at_edge);
    start_write(address, address_delay, data, strobes, data_delay);
    wait (!aw_request && !w_request && !b_request);
    response = b_response;
    if (b_edge <= aw_edge || b_edge <= w_edge) begin
      bench_fail("AXI: write response before both address and data were taken");
    end
  endtask

  // a read and a write presented together
  task automatic read_and_write(input longint at_edge, input logic [11:0] read_address,
                                input logic [11:0] write_address, input logic [31:0] data,
                                input logic [3:0] strobes, output logic [31:0] read_data,
                                output logic [1:0] read_response, output logic [1:0] write_response_code);
    wait_for_edge(at_edge);
    start_read(read_address, 0);
    start_write(write_address, 0, data, strobes, 0);
    wait (!ar_request && !r_request && !aw_request && !w_request && !b_request);
    read_data = r_data;
    read_response = r_response;
    write_response_code = b_response;
  endtask

  // A write, then a read whose address is taken "lag" cycles after the later of the write's
  // address and data handshakes. With lag 1 the read falls in the write's own cycle.
  task automatic write_then_read(input longint at_edge, input int lag, input logic [11:0] read_address,
                                 input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [3:0] strobes, output logic [31:0] read_data,
                                 output logic [1:0] read_response, output logic [1:0] write_response_code);
    wait_for_edge(at_edge);
    aw_edge = -1;
    w_edge = -1;
    start_write(write_address, 0, data, strobes, 0);
    wait (aw_edge >= 0 && w_edge >= 0);
    start_read(read_address, lag);
    wait (!ar_request && !r_request && !aw_request && !w_request && !b_request);
    read_data = r_data;
    read_response = r_response;
    write_response_code = b_response;
    if (ar_edge != ((aw_edge > w_edge) ? aw_edge : w_edge) + lag) begin
      bench_fail($sformatf("AXI: read meant for %0d cycles after the write's handshakes (%0d, %0d) taken in cycle %0d",
                           lag, aw_edge, w_edge, ar_edge));
    end
  endtask

  // A write to first_address, then a second write presented while the first response waits with
  // bready low for a few cycles. Each response must hold until it is taken and be valid from the
  // cycle after its write's cycle. The first write's cycle follows the later of its handshakes, and
  // the second write's cycle follows the handshake of the first response. Order 0 presents address
  // and data together, 1 the address a cycle ahead, 2 the data a cycle ahead.
  task automatic overlapped_writes(input logic [11:0] first_address, input logic [11:0] second_address,
                                   input logic [31:0] data, input logic [3:0] strobes, input int order,
                                   input int hold, output logic [1:0] first_response,
                                   output logic [1:0] second_response);
    longint address_edge;
    longint data_edge;
    longint write_edge;
    longint response_edge;
    longint first_seen;
    logic [1:0] held;

    // first write
    @(negedge clk_cfg);
    s_axi_awaddr = first_address;
    s_axi_awvalid = (order != 2);
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_wvalid = (order != 1);
    address_edge = -1;
    data_edge = -1;
    while (address_edge < 0 || data_edge < 0) begin
      @(posedge clk_cfg);
      if (s_axi_awvalid && s_axi_awready) begin
        address_edge = edge_count;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_edge = edge_count;
      end
      @(negedge clk_cfg);
      if (address_edge >= 0) begin
        s_axi_awvalid = 1'b0;
      end else begin
        s_axi_awvalid = 1'b1;
      end
      if (data_edge >= 0) begin
        s_axi_wvalid = 1'b0;
      end else begin
        s_axi_wvalid = 1'b1;
      end
    end
    write_edge = (address_edge > data_edge) ? address_edge : data_edge;

    // first response, valid from the cycle after the write's cycle
    first_seen = -1;
    while (first_seen < 0) begin
      @(posedge clk_cfg);
      if (s_axi_bvalid) begin
        first_seen = edge_count;
      end
      if (edge_count > write_edge + 8) begin
        bench_fail("AXI: no write response within eight cycles of the handshakes");
        return;
      end
    end
    if (first_seen != write_edge + 2) begin
      bench_fail($sformatf("AXI: write response valid %0d cycles after the later handshake, expected 2",
                           first_seen - write_edge));
    end
    held = s_axi_bresp;

    // second write while the first response waits
    @(negedge clk_cfg);
    s_axi_awaddr = second_address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    address_edge = -1;
    data_edge = -1;
    for (int cycle = 0; cycle < hold; cycle++) begin
      @(posedge clk_cfg);
      if (!s_axi_bvalid || s_axi_bresp !== held) begin
        bench_fail($sformatf("AXI: first write response changed while bready was low (bvalid %b, bresp %b, was %b)",
                             s_axi_bvalid, s_axi_bresp, held));
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_edge = edge_count;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_edge = edge_count;
      end
      @(negedge clk_cfg);
      if (address_edge >= 0) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_edge >= 0) begin
        s_axi_wvalid = 1'b0;
      end
    end
    if (address_edge < 0 || data_edge < 0) begin
      bench_fail("AXI: second write not taken while the first response waited");
    end

    // take the first response; the second write's cycle follows
    s_axi_bready = 1'b1;
    @(posedge clk_cfg);
    response_edge = edge_count;
    first_response = s_axi_bresp;
    if (!s_axi_bvalid || s_axi_bresp !== held) begin
      bench_fail("AXI: first write response changed before the master took it");
    end
    @(negedge clk_cfg);
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    @(posedge clk_cfg);
    if (s_axi_bvalid) begin
      bench_fail("AXI: write response still valid in the cycle after it was taken");
    end
    @(posedge clk_cfg);
    if (!s_axi_bvalid) begin
      bench_fail("AXI: second write response not valid two cycles after the first was taken");
    end
    held = s_axi_bresp;
    repeat (hold) begin
      @(posedge clk_cfg);
      if (!s_axi_bvalid || s_axi_bresp !== held) begin
        bench_fail("AXI: second write response changed while bready was low");
      end
    end
    @(negedge clk_cfg);
    s_axi_bready = 1'b1;
    @(posedge clk_cfg);
    second_response = s_axi_bresp;
    @(negedge clk_cfg);
    s_axi_bready = 1'b0;
    if (response_edge < 0) begin
      bench_fail("AXI: first write response never taken");
    end
  endtask

  // Two writes back to back, the second presented as soon as the first is taken, with bready held
  // low for "hold" cycles of the first response, and a read taken in the second write's own cycle.
  // The second write's cycle is then hold + 2 cycles after the first's.
  task automatic write_pair_with_read(input logic [11:0] first_address, input logic [31:0] first_data,
                                      input logic [3:0] first_strobes, input logic [11:0] second_address,
                                      input logic [31:0] second_data, input logic [3:0] second_strobes,
                                      input int hold, input logic [11:0] read_address,
                                      output longint first_cycle, output longint second_cycle,
                                      output logic [31:0] read_data, output logic [1:0] read_response,
                                      output logic [1:0] first_response, output logic [1:0] second_response);
    longint address_edge;
    longint data_edge;
    longint response_edge;
    longint handshake_edge;

    // first write
    @(negedge clk_cfg);
    s_axi_awaddr = first_address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = first_data;
    s_axi_wstrb = first_strobes;
    s_axi_wvalid = 1'b1;
    address_edge = -1;
    data_edge = -1;
    while (address_edge < 0 || data_edge < 0) begin
      @(posedge clk_cfg);
      if (s_axi_awvalid && s_axi_awready) begin
        address_edge = edge_count;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_edge = edge_count;
      end
      @(negedge clk_cfg);
      if (address_edge >= 0) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_edge >= 0) begin
        s_axi_wvalid = 1'b0;
      end
    end
    handshake_edge = (address_edge > data_edge) ? address_edge : data_edge;
    first_cycle = handshake_edge + 1;

    // second write at once, the first response taken after the hold, the read in the second write's cycle
    s_axi_awaddr = second_address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = second_data;
    s_axi_wstrb = second_strobes;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = read_address;
    address_edge = -1;
    data_edge = -1;
    response_edge = -1;
    ar_edge = -1;
    for (longint cycle = handshake_edge + 1; cycle <= handshake_edge + hold + 3; cycle++) begin
      s_axi_bready = (cycle >= handshake_edge + hold + 2) && response_edge < 0;
      s_axi_arvalid = (cycle == handshake_edge + hold + 3);
      @(posedge clk_cfg);
      if (s_axi_awvalid && s_axi_awready) begin
        address_edge = edge_count;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_edge = edge_count;
      end
      if (s_axi_bready && s_axi_bvalid) begin
        response_edge = edge_count;
        first_response = s_axi_bresp;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_edge = edge_count;
      end
      @(negedge clk_cfg);
      if (address_edge >= 0) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_edge >= 0) begin
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (address_edge < 0 || data_edge < 0 || response_edge < 0) begin
      bench_fail($sformatf("AXI: second write not taken or first response not taken within %0d cycles", hold + 3));
    end
    second_cycle = response_edge + 1;
    if (address_edge >= second_cycle || data_edge >= second_cycle) begin
      second_cycle = ((address_edge > data_edge) ? address_edge : data_edge) + 1;
    end
    if (ar_edge != second_cycle) begin
      bench_fail($sformatf("AXI: read meant for the second write's cycle %0d taken in cycle %0d", second_cycle,
                           ar_edge));
    end
    take_write_response(second_response);
    take_read_response(read_data, read_response);
  endtask

  // read and check, with the expected response
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0] response;
    read(address, data, response);
    if (response != expected_response || data != expected) begin
      bench_fail($sformatf("AXI: %s read of 0x%03h gave %08h resp %0d, expected %08h resp %0d", what, address, data,
                           response, expected, expected_response));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input logic [1:0] expected_response, input string what);
    logic [1:0] response;
    write(address, data, strobes, response);
    if (response != expected_response) begin
      bench_fail($sformatf("AXI: %s write of 0x%03h gave resp %0d, expected %0d", what, address, response,
                           expected_response));
    end
  endtask

endmodule

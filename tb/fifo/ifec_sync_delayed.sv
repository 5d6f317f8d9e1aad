// Two-flop synchronizer with the crossing's wire delay in front of it, for the FIFO unit test.
// It stands in for rtl/ifec_sync.sv with the same ports, so that each bit reaches the first
// flop 0 to 700 ps after it changes, as the set_max_delay on the crossing allows.
module ifec_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  int id;
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] first_stage;

  initial begin
    id = fifo_unit_pkg::register_sync($sformatf("%m"), WIDTH);
  end

  // A later change never overtakes an earlier one, so each bit keeps its order.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    real landing = 0.0;
    logic arrived_bit = RESET_VALUE[b];

    always @(async_in[b]) begin
      real now_ns;
      real delay;
      now_ns = $realtime / 1ns;
      delay = fifo_unit_pkg::crossing_delay(id, b);
      if (now_ns + delay < landing) begin
        delay = landing - now_ns;
      end
      landing = now_ns + delay;
      arrived_bit <= #(delay * 1ns) async_in[b];
    end

    assign arrived[b] = arrived_bit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      first_stage <= arrived;
      sync_out <= first_stage;
    end
  end

  // published for the occupancy check
  always @(posedge clk) begin
    fifo_unit_pkg::sync_edges[id]++;
  end

  always @(async_in or sync_out) begin
    fifo_unit_pkg::sync_source[id] = 5'(async_in);
    fifo_unit_pkg::sync_value[id] = 5'(sync_out);
  end

endmodule

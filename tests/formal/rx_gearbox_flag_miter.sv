// Receive gearbox against a copy with one flag lane held at one shift level
module rx_gearbox_flag_miter (
  input logic         clk,
  input logic         reset,
  input logic [199:0] line_data,
  input logic [99:0]  line_flag,
  input logic         line_valid
);

  logic [143:0] golden_codeword0;
  logic [71:0]  golden_codeword0_flag;
  logic         golden_codeword0_valid;
  logic [143:0] golden_codeword1;
  logic [71:0]  golden_codeword1_flag;
  logic         golden_codeword1_valid;
  logic [143:0] held_codeword0;
  logic [71:0]  held_codeword0_flag;
  logic         held_codeword0_valid;
  logic [143:0] held_codeword1;
  logic [71:0]  held_codeword1_flag;
  logic         held_codeword1_valid;

  rx_gearbox u_golden (
    .clk             (clk),
    .reset           (reset),
    .line_data       (line_data),
    .line_flag       (line_flag),
    .line_valid      (line_valid),
    .codeword0       (golden_codeword0),
    .codeword0_flag  (golden_codeword0_flag),
    .codeword0_valid (golden_codeword0_valid),
    .codeword1       (golden_codeword1),
    .codeword1_flag  (golden_codeword1_flag),
    .codeword1_valid (golden_codeword1_valid)
  );

  rx_gearbox_held u_held (
    .clk             (clk),
    .reset           (reset),
    .line_data       (line_data),
    .line_flag       (line_flag),
    .line_valid      (line_valid),
    .codeword0       (held_codeword0),
    .codeword0_flag  (held_codeword0_flag),
    .codeword0_valid (held_codeword0_valid),
    .codeword1       (held_codeword1),
    .codeword1_flag  (held_codeword1_flag),
    .codeword1_valid (held_codeword1_valid)
  );

  // both copies start in reset, and their outputs are compared from the second cycle after it
  logic [1:0] cycles_run = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles_run != 2'd2) begin
      cycles_run <= cycles_run + 2'd1;
    end
  end

  always_comb begin
    if (cycles_run == 2'd0) begin
      assume (reset);
    end
  end

  // A decoder takes its flags only with its valid: its first stage is the only load of them and
  // its clock gate opens on the valid alone while scan_en is 0.
  always_comb begin
    if (cycles_run == 2'd2) begin
      assert (golden_codeword0_valid == held_codeword0_valid);
      assert (golden_codeword1_valid == held_codeword1_valid);
      assert (golden_codeword0 == held_codeword0);
      assert (golden_codeword1 == held_codeword1);
      if (golden_codeword0_valid) begin
        assert (golden_codeword0_flag == held_codeword0_flag);
      end
      if (golden_codeword1_valid) begin
        assert (golden_codeword1_flag == held_codeword1_flag);
      end
    end
  end

endmodule

// Convolutional interleaver of the transmit lane over four branches of 50-bit groups.
// Group g of each valid word is delayed by 0, 42, 84 or 126 valid words. The three delayed
// branches live in SRAMs at the top level: a branch of delay D cycles through D + 1 entries,
// and each read is issued one cycle ahead of the word that needs it, so the read data,
// captured in the next cycle, lines up with the undelayed group behind one register.
module tx_interleaver
  import ifec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [WORD_BITS-1:0] lock_word,
  input  logic                 lock_word_valid,
  input  logic                 lock_word_valid_next,
  input  logic                 lock_frame_start,
  input  logic                 lock_tracking,

  output logic [5:0]           tx_mem42_waddr,
  output logic [49:0]          tx_mem42_wdata,
  output logic                 tx_mem42_wen,
  output logic [5:0]           tx_mem42_raddr,
  output logic                 tx_mem42_ren,
  input  logic [49:0]          tx_mem42_rdata,

  output logic [6:0]           tx_mem84_waddr,
  output logic [49:0]          tx_mem84_wdata,
  output logic                 tx_mem84_wen,
  output logic [6:0]           tx_mem84_raddr,
  output logic                 tx_mem84_ren,
  input  logic [49:0]          tx_mem84_rdata,

  output logic [6:0]           tx_mem126_waddr,
  output logic [49:0]          tx_mem126_wdata,
  output logic                 tx_mem126_wen,
  output logic [6:0]           tx_mem126_raddr,
  output logic                 tx_mem126_ren,
  input  logic [49:0]          tx_mem126_rdata,

  output logic [WORD_BITS-1:0] interleaved_word,
  output logic                 interleaved_valid,
  output logic                 interleaved_restart
);

  localparam int BRANCHES = GROUPS - 1;
  localparam int DELAY [BRANCHES] = '{BRANCH_DELAY_1, BRANCH_DELAY_2, BRANCH_DELAY_3};

  logic [6:0]            written_words;
  logic                  read_enable;
  logic                  read_pending;
  logic                  capture_clock;
  logic [GROUP_BITS-1:0] read_data [BRANCHES];
  logic [GROUP_BITS-1:0] branch_data [BRANCHES];
  logic [BRANCHES-1:0]   branch_keep;
  logic [GROUP_BITS-1:0] direct_group;

  // Write side: lock_word and lock_word_valid are registers, so they drive the SRAM data and
  // write enables directly. The write pointer then advances past the word just written.
  assign tx_mem42_wdata = lock_word[1*GROUP_BITS +: GROUP_BITS];
  assign tx_mem84_wdata = lock_word[2*GROUP_BITS +: GROUP_BITS];
  assign tx_mem126_wdata = lock_word[3*GROUP_BITS +: GROUP_BITS];
  assign tx_mem42_wen = lock_word_valid;
  assign tx_mem84_wen = lock_word_valid;
  assign tx_mem126_wen = lock_word_valid;

  // Read side: the read pointer already counts the word being decided in the lock stage, so
  // the read for the next valid word leaves one cycle early and its data is captured next to
  // that word's undelayed group.
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    localparam int ADDRESS_BITS = (DELAY[branch] < 64) ? 6 : 7;
    localparam logic [ADDRESS_BITS-1:0] LAST_ENTRY = ADDRESS_BITS'(DELAY[branch]);

    logic [ADDRESS_BITS-1:0] write_address;
    logic [ADDRESS_BITS-1:0] read_address;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_address <= '0;
        read_address <= ADDRESS_BITS'(1);
      end else begin
        if (lock_word_valid) begin
          write_address <= (write_address == LAST_ENTRY) ? '0 : write_address + 1'b1;
        end
        if (lock_word_valid_next) begin
          read_address <= (read_address == LAST_ENTRY) ? '0 : read_address + 1'b1;
        end
      end
    end
  end

  assign tx_mem42_waddr = g_branch[0].write_address;
  assign tx_mem84_waddr = g_branch[1].write_address;
  assign tx_mem126_waddr = g_branch[2].write_address;
  assign tx_mem42_raddr = g_branch[0].read_address;
  assign tx_mem84_raddr = g_branch[1].read_address;
  assign tx_mem126_raddr = g_branch[2].read_address;
  assign tx_mem42_ren = read_enable;
  assign tx_mem84_ren = read_enable;
  assign tx_mem126_ren = read_enable;

  // No valid word can follow while the lock searches, so the SRAMs are only read from confirm on.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_enable <= lock_tracking;
      read_pending <= read_enable;
    end
  end

  // read data capture
  assign read_data[0] = tx_mem42_rdata;
  assign read_data[1] = tx_mem84_rdata;
  assign read_data[2] = tx_mem126_rdata;

  ifec_clock_gate u_capture_gate (
    .clk          (clk),
    .enable       (read_pending),
    .reset_active (reset),
    .scan_en      (scan_en),
    .gated_clk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      branch_data[branch] <= read_data[branch];
    end
  end

  // Zero replacement: a branch returns zeros until it has been written D words since reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      written_words <= '0;
      branch_keep <= '0;
      interleaved_valid <= 1'b0;
    end else begin
      if (lock_word_valid && written_words != 7'(BRANCH_DELAY_3)) begin
        written_words <= written_words + 7'd1;
      end
      for (int branch = 0; branch < BRANCHES; branch++) begin
        branch_keep[branch] <= lock_word_valid && (written_words >= 7'(DELAY[branch]));
      end
      interleaved_valid <= lock_word_valid;
    end
  end

  // undelayed branch
  always_ff @(posedge clk) begin
    direct_group <= lock_word[GROUP_BITS-1:0];
  end

  // output word
  always_comb begin
    interleaved_word[GROUP_BITS-1:0] = direct_group;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      interleaved_word[(branch + 1)*GROUP_BITS +: GROUP_BITS] = branch_data[branch] & {GROUP_BITS{branch_keep[branch]}};
    end
  end

  assign interleaved_restart = lock_frame_start;

endmodule

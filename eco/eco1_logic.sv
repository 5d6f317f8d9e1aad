// D logic that ECO 1 adds to release 1.0's register file. Inputs are the nets of
// 1.0's netlist (flop outputs are QN), outputs drive the D pins of the touched
// and the new flops and the enable of the new clock gate.
module ifec_eco1_logic (
  input  logic        reset,
  input  logic [11:0] read_address,
  input  logic [11:0] write_address_n,
  input  logic        address_held_n,
  input  logic        data_held_n,
  input  logic        write_valid_n,
  input  logic [15:0] write_data_n,
  input  logic [1:0]  write_strobe_n,
  input  logic [15:0] lock_seen_n,
  input  logic [15:0] lock_seen_previous_n,
  input  logic [15:0] lock_lost_n,
  input  logic [15:0] read_data_next,
  input  logic        read_response_next,
  input  logic        write_response_next,
  output logic [15:0] read_data_eco,
  output logic        read_response_eco,
  output logic        write_response_eco,
  output logic [15:0] lock_seen_previous_next,
  output logic [15:0] lock_lost_next,
  output logic        lock_lost_open
);

  logic        read_ident;
  logic        read_lock_lost;
  logic        write_lock_lost;
  logic [15:0] lock_falls;
  logic [15:0] lock_lost;
  logic [15:0] clear_mask;

  assign read_ident = read_address == 12'h000;
  assign read_lock_lost = read_address == 12'h018;
  assign write_lock_lost = ~address_held_n & ~data_held_n & write_valid_n & (write_address_n == ~12'h018);
  assign lock_lost = ~lock_lost_n;
  assign lock_falls = ~lock_seen_previous_n & lock_seen_n;
  assign clear_mask = ~write_data_n & {{8{~write_strobe_n[1]}}, {8{~write_strobe_n[0]}}};

  // IDENT moves from revision 1 to 2, and 0x018 reads LOCK_LOST
  always_comb begin
    read_data_eco = read_data_next | ({16{~reset & read_lock_lost}} & lock_lost);
    read_data_eco[0] = (read_data_next[0] & ~read_ident) | (~reset & read_lock_lost & lock_lost[0]);
    read_data_eco[1] = read_data_next[1] | (~reset & (read_ident | (read_lock_lost & lock_lost[1])));
  end

  assign read_response_eco = read_response_next & ~read_lock_lost;
  assign write_response_eco = write_response_next & ~write_lock_lost;

  assign lock_seen_previous_next = {16{~reset}} & ~lock_seen_n;
  assign lock_lost_next = {16{~reset}} & ((lock_lost & ~({16{write_lock_lost}} & clear_mask)) | lock_falls);
  assign lock_lost_open = reset | write_lock_lost | (|lock_falls);

endmodule

// Table macro shared by ring accesses and decoder reads.
module table_port (
  input  logic        clk,
  input  logic        ring_enable,       // only while the decoder is idle
  input  logic        ring_write,
  input  logic [7:0]  ring_address,
  input  logic [63:0] ring_write_data,
  input  logic        core_read_valid,   // only while a candidate is in flight
  input  logic [7:0]  core_read_address,
  output logic [63:0] read_data          // held by the macro until its next access
);

  // ACCESS MUX
  logic       enable;
  logic       write;
  logic [7:0] address;

  assign enable = ring_enable | core_read_valid;
  assign write = ring_enable & ring_write;
  assign address = ring_enable ? ring_address : core_read_address;

  // MACRO
  sram_256x64 u_table (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (ring_write_data),
    .read_data  (read_data)
  );

endmodule

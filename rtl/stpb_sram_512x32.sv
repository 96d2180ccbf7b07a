// SRAM wrapper, 512 x 32

module stpb_sram_512x32 (
  input  logic        clk,

  // write port, active-low select
  input  logic        write_select_n,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  // read port, data after the falling edge
  input  logic        read_select_n,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port 0 only writes, so its read data stays open
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule

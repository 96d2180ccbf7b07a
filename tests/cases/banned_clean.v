// Netlist of approved cells

module banned_clean (
  input  clk,
  input  [1:0] d,
  input  scan_en,
  output q
);
  wire n1, gated;

  sky130_fd_sc_hd__nand2_1 u_nand (.A(d[0]), .B(d[1]), .Y(n1));
  sky130_fd_sc_hd__sdlclkp_2 u_gate (.CLK(clk), .GATE(d[0]), .SCE(scan_en), .GCLK(gated));
  sky130_fd_sc_hd__dfxtp_1 \u_reg[0] (.D(n1), .CLK(gated), .Q(q));
  sky130_fd_sc_hd__dlygate4sd3_1 u_hold (.A(n1), .X());
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro ();
  sky130_fd_sc_hd__decap_8 FILLER_0_8 ();
  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_0 ();
endmodule

// Netlist with banned cells

module banned_leaf (input a, input b, output y);
  sky130_fd_sc_hd__nand2_1 u_nand (.A(a), .B(b), .Y(y));
endmodule

module banned_cells (
  input  clk,
  input  [3:0] d,
  input  [1:0] s,
  output q,
  output y
);
  wire n1, n2, n3, n4;

  banned_leaf u_leaf (.a(d[0]), .b(d[1]), .y(n1));
  sky130_fd_sc_hd__buf_12 u_drive (.A(n1), .X(n2));
  sky130_fd_sc_hd__mux4_1 u_select (.A0(d[0]), .A1(d[1]), .A2(d[2]), .A3(d[3]), .S0(s[0]), .S1(s[1]), .X(n3));
  sky130_fd_sc_hd__dlxtp_1 u_latch (.D(n3), .GATE(clk), .Q(n4));
  sky130_fd_sc_hd__dlygate4sd1_1 u_delay (.A(n4), .X(y));
  sky130_fd_sc_hd__dfxtp_1 \u_reg[0] (.D(n2), .CLK(clk), .Q(q));
  sky130_fd_sc_hd__decap_12 FILLER_0_12 ();
  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_0 ();
endmodule

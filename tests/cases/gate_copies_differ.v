// Clock gate copy whose rebuilt enable takes b where the original takes c
module gate_copies (clock, a, b, c, gated, gated_copy);
  input clock;
  input a;
  input b;
  input c;
  output gated;
  output gated_copy;
  wire not_c;
  wire not_a;
  wire enable;
  wire not_b;
  wire rebuilt_n;
  wire rebuilt;
  wire low;
  sky130_fd_sc_hd__inv_2 u_not_c (.A(c), .Y(not_c));
  sky130_fd_sc_hd__inv_2 u_not_a (.A(a), .Y(not_a));
  sky130_fd_sc_hd__nor3_1 u_enable (.A(b), .B(not_c), .C(not_a), .Y(enable));
  sky130_fd_sc_hd__inv_1 u_not_b (.A(b), .Y(not_b));
  sky130_fd_sc_hd__nand3_1 u_rebuilt_n (.A(a), .B(not_b), .C(b), .Y(rebuilt_n));
  sky130_fd_sc_hd__inv_4 u_rebuilt (.A(rebuilt_n), .Y(rebuilt));
  sky130_fd_sc_hd__conb_1 u_tie (.LO(low));
  sky130_fd_sc_hd__sdlclkp_2 u_gate (.CLK(clock), .GATE(enable), .SCE(low), .GCLK(gated));
  sky130_fd_sc_hd__sdlclkp_2 u_gate_copy1 (.CLK(clock), .GATE(rebuilt), .SCE(low), .GCLK(gated_copy));
endmodule

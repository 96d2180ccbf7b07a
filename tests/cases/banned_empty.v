// Netlist without cells

module banned_empty (input a, output y);
  assign y = a;
endmodule

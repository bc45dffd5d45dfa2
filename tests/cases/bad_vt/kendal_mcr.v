// Half of the cells are SLVT, twice the share that the block allows
module kendal_mcr (input clk, input a, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u_invert (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_L u_nand (.A(n1), .B(a), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule

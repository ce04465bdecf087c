// Netlist with two SLVT cells of three, which the SLVT share check must refuse

module vt_share_over (input a, output y);

  wire b;
  wire c;

  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(b));
  INVx1_ASAP7_75t_SL u_second (.A(b), .Y(c));
  INVx1_ASAP7_75t_L u_third (.A(c), .Y(y));

endmodule

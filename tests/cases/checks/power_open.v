// =============================================================================
// power_open.v
// Full adder with its sum output left open
// =============================================================================

module power_open (a, b, carry_in, carry_out_n);
  input a;
  input b;
  input carry_in;
  output carry_out_n;

  FAx1_ASAP7_75t_R \adder[0] (.A(a), .B(b), .CI(carry_in), .CON(carry_out_n));

endmodule

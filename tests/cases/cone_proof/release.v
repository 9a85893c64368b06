// Two-bit adder cones as the release maps them
module cones (a0, a1, b0, b1, carry_in, sum0, sum1, carry_out);
  input a0;
  input a1;
  input b0;
  input b1;
  input carry_in;
  output sum0;
  output sum1;
  output carry_out;
  wire carry0;
  wire carry0_n;
  wire carry1_n;
  wire sum0_n;
  wire sum1_n;

  FAx1_ASAP7_75t_R bit0 (.A(a0), .B(b0), .CI(carry_in), .CON(carry0_n), .SN(sum0_n));
  INVx1_ASAP7_75t_R sum0_inverter (.A(sum0_n), .Y(sum0));
  INVx1_ASAP7_75t_R carry0_inverter (.A(carry0_n), .Y(carry0));

  FAx1_ASAP7_75t_R bit1 (.A(a1), .B(b1), .CI(carry0), .CON(carry1_n), .SN(sum1_n));
  INVx1_ASAP7_75t_R sum1_inverter (.A(sum1_n), .Y(sum1));
  INVx1_ASAP7_75t_R carry1_inverter (.A(carry1_n), .Y(carry_out));
endmodule

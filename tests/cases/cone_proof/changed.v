// The remapped cones with the last carry gate changed, which differs at a1 = b1 = 0 with carry0 = 1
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
  wire propagate0;
  wire propagate1;

  XOR2xp5_ASAP7_75t_R propagate0_gate (.A(a0), .B(b0), .Y(propagate0));
  XOR2xp5_ASAP7_75t_R sum0_gate (.A(propagate0), .B(carry_in), .Y(sum0));
  MAJx2_ASAP7_75t_R carry0_gate (.A(a0), .B(b0), .C(carry_in), .Y(carry0));

  XOR2xp5_ASAP7_75t_R propagate1_gate (.A(a1), .B(b1), .Y(propagate1));
  XOR2xp5_ASAP7_75t_R sum1_gate (.A(propagate1), .B(carry0), .Y(sum1));
  AO21x1_ASAP7_75t_R carry1_gate (.A1(a1), .A2(b1), .B(carry0), .Y(carry_out));
endmodule

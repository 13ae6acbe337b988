// Test netlist of the view limit check (check_view_limits.py): an input into
// a buffer and a flop, a clock, and an output that also feeds a cell inside.
module tiny (a,
    clk,
    y);
 input a;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;

 BUFx2_ASAP7_75t_R u1 (.A(a),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk),
    .D(n1),
    .QN(n2));
 INVx1_ASAP7_75t_R u2 (.A(n2),
    .Y(y));
 BUFx2_ASAP7_75t_R u3 (.A(y),
    .Y(n3));
endmodule

module leaf_pair(a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_R u_first (.A(a), .Y(n));
  BUFx2_ASAP7_75t_R u_second (.A(n), .Y(y));
endmodule

module top(a, y);
  input a;
  output y;
  wire [1:0] n;
  leaf_pair u_pair_0 (.a(a), .y(n[0]));
  leaf_pair u_pair_1 (.a(n[0]), .y(n[1]));
  fakeram_256x128 \u_ram.u_macro  (.clk(a));
  BUFx2_ASAP7_75t_R u_out (.A(n[1]), .Y(y));
endmodule

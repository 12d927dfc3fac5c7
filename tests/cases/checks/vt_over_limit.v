module iht (a, y);
  input a;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
  BUFx2_ASAP7_75t_SL buffer_0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL buffer_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL buffer_2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL buffer_3 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L buffer_4 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L buffer_5 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_L buffer_6 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R buffer_7 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_R buffer_8 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R buffer_9 (.A(n9), .Y(y));
endmodule

module ufd_engine(core_clk, scan_en, enable, data, result);
  input core_clk;
  input scan_en;
  input enable;
  input [1:0] data;
  output result;
  wire gated_clk;
  wire first_n;
  wire second_n;
  wire sum;
  ICGx1_ASAP7_75t_R \u_core.u_gate.u_cell  (
    .GCLK(gated_clk),
    .CLK(core_clk),
    .ENA(enable),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.u_window_ctrl.first[0]$_DFF_P_  (
    .QN(first_n),
    .CLK(gated_clk),
    .D(data[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_core.u_window_ctrl.second_q[0]$_DFF_P_  (
    .QN(second_n),
    .CLK(core_clk),
    .D(data[1])
  );
  NAND2xp33_ASAP7_75t_R _1_ (
    .Y(sum),
    .A(first_n),
    .B(second_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_core.u_window_ctrl.result$_DFF_P_  (
    .QN(result),
    .CLK(core_clk),
    .D(sum)
  );
endmodule

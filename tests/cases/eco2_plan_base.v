module ufd_engine (core_clk,
    scan_en,
    scan_in,
    enable,
    data,
    scan_out,
    result);
 input core_clk;
 input scan_en;
 input scan_in;
 input enable;
 input [1:0] data;
 output scan_out;
 output result;

 wire clknet_0_core_clk;
 wire gated_clk;
 wire first_n;
 wire second_n;
 wire sum;
 wire net1;

 BUFx4f_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 ICGx1_ASAP7_75t_R \u_core.u_gate.u_cell  (.CLK(clknet_0_core_clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R input1 (.A(data[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_core.u_window_ctrl.first[0]$_DFF_P_  (.CLK(gated_clk),
    .D(net1),
    .SE(scan_en),
    .SI(scan_in),
    .QN(first_n));
 SDFHx1_ASAP7_75t_R \u_core.u_window_ctrl.second[0]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(data[1]),
    .SE(scan_en),
    .SI(first_n),
    .QN(second_n));
 NAND2xp5_ASAP7_75t_L _1_ (.A(first_n),
    .B(second_n),
    .Y(sum));
 SDFHx1_ASAP7_75t_R \u_core.u_window_ctrl.result$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(sum),
    .SE(scan_en),
    .SI(second_n),
    .QN(result));
 BUFx2_ASAP7_75t_R output2 (.A(result),
    .Y(scan_out));
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule

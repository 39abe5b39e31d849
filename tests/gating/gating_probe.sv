// Bank groups with the pins of their clock gates and macros brought out for the gating proof.

// Every input of a group but its clock and reset is left open, so the proof takes it as free.
module gating_probe_spatial_index (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       link_clk,
  input  logic       link_rst,
  output logic [7:0] gate_clk,
  output logic [7:0] gate_enable,
  output logic [7:0] macro_clk,
  output logic [7:0] macro_access
);

  spatial_index u_group (
    .clk (core_clk),
    .rst (core_rst)
  );

  for (genvar b = 0; b < 8; b++) begin : g_pins
    assign gate_clk[b] = u_group.g_bank[b].u_ram.u_clock_gate.u_cell.CLK;
    assign gate_enable[b] = u_group.g_bank[b].u_ram.u_clock_gate.u_cell.ENA;
    assign macro_clk[b] = u_group.g_bank[b].u_ram.u_macro.clk;
    assign macro_access[b] = u_group.g_bank[b].u_ram.u_macro.ce_in;
  end

endmodule

module gating_probe_row_directory (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       link_clk,
  input  logic       link_rst,
  output logic [3:0] gate_clk,
  output logic [3:0] gate_enable,
  output logic [3:0] macro_clk,
  output logic [3:0] macro_access
);

  row_directory u_group (
    .clk (core_clk),
    .rst (core_rst)
  );

  for (genvar b = 0; b < 4; b++) begin : g_pins
    assign gate_clk[b] = u_group.g_bank[b].u_ram.u_clock_gate.u_cell.CLK;
    assign gate_enable[b] = u_group.g_bank[b].u_ram.u_clock_gate.u_cell.ENA;
    assign macro_clk[b] = u_group.g_bank[b].u_ram.u_macro.clk;
    assign macro_access[b] = u_group.g_bank[b].u_ram.u_macro.ce_in;
  end

endmodule

// The eight root-table banks differ only in BANK, so each is taken alone with inputs of its own.
module gating_probe_uf_bank (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       link_clk,
  input  logic       link_rst,
  output logic [7:0] gate_clk,
  output logic [7:0] gate_enable,
  output logic [7:0] macro_clk,
  output logic [7:0] macro_access
);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    uf_bank #(
      .BANK    (b),
      .ENGINES (8)
    ) u_group (
      .clk (core_clk),
      .rst (core_rst)
    );

    assign gate_clk[b] = u_group.u_ram.u_clock_gate.u_cell.CLK;
    assign gate_enable[b] = u_group.u_ram.u_clock_gate.u_cell.ENA;
    assign macro_clk[b] = u_group.u_ram.u_macro.clk;
    assign macro_access[b] = u_group.u_ram.u_macro.ce_in;
  end

endmodule

// Both clocks of the FIFO run free of each other, and the write side is kept whole.
module gating_probe_link_fifo (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       link_clk,
  input  logic       link_rst,
  output logic [1:0] gate_clk,
  output logic [1:0] gate_enable,
  output logic [1:0] macro_clk,
  output logic [1:0] macro_access
);

  link_fifo u_group (
    .core_clk (core_clk),
    .core_rst (core_rst),
    .link_clk (link_clk),
    .link_rst (link_rst)
  );

  for (genvar h = 0; h < 2; h++) begin : g_pins
    assign gate_clk[h] = u_group.g_half[h].u_regfile.u_read_gate.u_cell.CLK;
    assign gate_enable[h] = u_group.g_half[h].u_regfile.u_read_gate.u_cell.ENA;
    assign macro_clk[h] = u_group.g_half[h].u_regfile.u_macro.rclk;
    assign macro_access[h] = u_group.g_half[h].u_regfile.u_macro.ren_in;
  end

endmodule

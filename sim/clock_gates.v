`define hohoe_clock_gate_model(cell) \
module cell (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enabled; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

// the models read from Liberty leave the clock gates out, and the kit's Verilog has only the RVT ones
`hohoe_clock_gate_model(ICGx1_ASAP7_75t_L)
`hohoe_clock_gate_model(ICGx2_ASAP7_75t_L)
`hohoe_clock_gate_model(ICGx2p67DC_ASAP7_75t_L)
`hohoe_clock_gate_model(ICGx3_ASAP7_75t_L)
`hohoe_clock_gate_model(ICGx4_ASAP7_75t_L)
`hohoe_clock_gate_model(ICGx4DC_ASAP7_75t_L)
`hohoe_clock_gate_model(ICGx5_ASAP7_75t_L)
`hohoe_clock_gate_model(ICGx5p33DC_ASAP7_75t_L)
`hohoe_clock_gate_model(ICGx6p67DC_ASAP7_75t_L)
`hohoe_clock_gate_model(ICGx8DC_ASAP7_75t_L)

`hohoe_clock_gate_model(ICGx1_ASAP7_75t_SL)
`hohoe_clock_gate_model(ICGx2_ASAP7_75t_SL)
`hohoe_clock_gate_model(ICGx2p67DC_ASAP7_75t_SL)
`hohoe_clock_gate_model(ICGx3_ASAP7_75t_SL)
`hohoe_clock_gate_model(ICGx4_ASAP7_75t_SL)
`hohoe_clock_gate_model(ICGx4DC_ASAP7_75t_SL)
`hohoe_clock_gate_model(ICGx5_ASAP7_75t_SL)
`hohoe_clock_gate_model(ICGx5p33DC_ASAP7_75t_SL)
`hohoe_clock_gate_model(ICGx6p67DC_ASAP7_75t_SL)
`hohoe_clock_gate_model(ICGx8DC_ASAP7_75t_SL)

`undef hohoe_clock_gate_model

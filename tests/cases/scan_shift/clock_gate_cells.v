// ASAP7 clock gate for scan shift simulation

// The Liberty gives the clock gate no function that yosys can read, so the
// model is written here. Enable is latched while CLK is low.
`define SCAN_SHIFT_CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`SCAN_SHIFT_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`SCAN_SHIFT_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`SCAN_SHIFT_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`SCAN_SHIFT_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`SCAN_SHIFT_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`SCAN_SHIFT_CLOCK_GATE(ICGx4_ASAP7_75t_SL)

`undef SCAN_SHIFT_CLOCK_GATE

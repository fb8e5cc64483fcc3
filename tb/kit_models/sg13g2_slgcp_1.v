// Simulation model of the IHP SG13G2 clock gate cell sg13g2_slgcp_1, for testbench runs only.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  // transparent while CLK is low
  always @(*) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

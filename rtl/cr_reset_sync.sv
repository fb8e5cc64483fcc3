// Reset synchronizer: the port is sampled by two flops, so the reset both takes effect and ends at a clock edge.
module cr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,      // asynchronous, active low
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // No asynchronous clear: a clear at an arbitrary moment would reach running logic and the macros untimed
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // The tester drives reset directly in scan mode
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule

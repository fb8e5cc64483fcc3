// Enables of the root clock gates, each a flop on the free-running branch.
module cr_gate_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,            // symbol input port
  input  logic track_busy,          // a valid group inside the tracking pipeline
  input  logic f_load_pending,
  input  logic seed_load_pending,
  input  logic config_pending,
  input  logic est_busy,
  input  logic start_pending,
  input  logic window_pending,
  input  logic continuous,
  output logic track_enable,
  output logic est_enable
);

  logic track_wake;
  logic est_wake;

  assign track_wake = in_valid | track_busy | f_load_pending | seed_load_pending | config_pending;
  assign est_wake = est_busy | start_pending | window_pending | (continuous & in_valid);

  // The gates sample these early by up to the insertion delay, so nothing sits between flop and gate.
  // Both gates stay open during reset, so that every gated register sees its reset with a clock running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable <= 1'b1;
      est_enable <= 1'b1;
    end else begin
      track_enable <= track_wake;
      est_enable <= est_wake;
    end
  end

endmodule

// Fourth power of lane 0 for the coarse estimator, with the 16APSK outer ring zeroed.
module est_power4
  import cr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               run_active,
  input  logic               run_start,        // first edge of a run
  input  logic               in_valid,
  input  logic [2*SYM_W-1:0] in_data,          // Q in [19:10], I in [9:0]
  input  logic [1:0]         modulation,
  input  logic [19:0]        ring_threshold,
  output logic               sample_valid,     // four cycles after in_valid
  output logic [31:0]        sample            // Q in [31:16], I in [15:0]
);

  localparam int W = SAMPLE_W;

  function automatic logic signed [W-1:0] saturate(input logic signed [W+2:0] value);
    if (value > (W+3)'(2**(W-1) - 1)) begin
      return W'(2**(W-1) - 1);
    end
    if (value < -(W+3)'(2**(W-1))) begin
      return W'(-(2**(W-1)));
    end
    return value[W-1:0];
  endfunction

  // VALID PIPELINE
  // A run takes the group in R0 at its first edge, and that edge also flushes groups left over from before.
  logic take;
  logic valid1;
  logic valid2;
  logic valid3;
  logic clk_data;

  assign take = in_valid & (run_active | run_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      valid1 <= take;
      valid2 <= valid1 & run_active;
      valid3 <= valid2 & run_active;
      sample_valid <= valid3 & run_active;
    end
  end

  cr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take | valid1 | valid2 | valid3 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  // SQUARES OF THE SYMBOL
  logic signed [SYM_W-1:0]   x_i;
  logic signed [SYM_W-1:0]   x_q;
  logic signed [2*SYM_W-1:0] square_i;
  logic signed [2*SYM_W-1:0] square_q;
  logic signed [2*SYM_W-1:0] product_iq;

  assign x_i = in_data[SYM_W-1:0];
  assign x_q = in_data[2*SYM_W-1:SYM_W];

  always_ff @(posedge clk_data) begin
    square_i <= (2*SYM_W)'(x_i) * (2*SYM_W)'(x_i);
    square_q <= (2*SYM_W)'(x_q) * (2*SYM_W)'(x_q);
    product_iq <= (2*SYM_W)'(x_i) * (2*SYM_W)'(x_q);
  end

  // SECOND POWER, SCALED
  logic signed [14:0] a5;
  logic signed [15:0] b5;
  logic [19:0]        radius;

  always_ff @(posedge clk_data) begin
    a5 <= 15'((square_i - square_q) >>> 5);
    b5 <= 16'(product_iq >>> 4);
    radius <= $unsigned(square_i) + $unsigned(square_q);
  end

  // SQUARES OF THE SECOND POWER
  logic signed [29:0] square_a;
  logic signed [29:0] square_b;
  logic signed [29:0] product_ab;
  logic               outer;

  always_ff @(posedge clk_data) begin
    square_a <= 30'(a5) * 30'(a5);
    square_b <= 30'(b5) * 30'(b5);
    product_ab <= 30'(a5) * 30'(b5);
    outer <= (modulation == MOD_APSK16) & (radius > ring_threshold);
  end

  // FOURTH POWER
  always_ff @(posedge clk_data) begin
    if (outer) begin
      sample <= '0;
    end else begin
      sample <= {saturate((W+3)'(product_ab >>> 11)), saturate((W+3)'((square_a - square_b) >>> 12))};
    end
  end

endmodule

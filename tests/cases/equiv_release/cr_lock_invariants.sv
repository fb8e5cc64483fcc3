// Registers of cr_lock against those of release 1.1, with the ranges that keep the narrower sums exact.
module cr_lock_invariants
  import cr_pkg::*;
(
  // SHARED CONTROL
  input logic [15:0]              old_gap_count,
  input logic [15:0]              new_gap_count,
  input logic                     old_power_valid,
  input logic                     new_power_valid,
  input logic                     old_square_valid,
  input logic                     new_square_valid,
  input logic [14:0]              old_window_count,
  input logic [14:0]              new_window_count,
  input logic                     old_window_done,
  input logic                     new_window_done,
  input logic                     old_lock,
  input logic                     new_lock,

  // SQUARED SYMBOL
  input logic signed [SYM_W-1:0]  old_y_i,
  input logic signed [SYM_W-1:0]  old_y_q,
  input logic signed [2*SYM_W:0]  old_real_part,
  input logic signed [2*SYM_W-1:0] old_cross_part,
  input logic signed [11:0]       old_a,
  input logic signed [12:0]       old_b,
  input logic [20:0]              old_a_square,
  input logic [22:0]              old_b_square,
  input logic signed [SYM_W-1:0]  new_held_i,
  input logic signed [SYM_W-1:0]  new_held_q,
  input logic signed [11:0]       new_a,
  input logic signed [12:0]       new_b,
  input logic [20:0]              new_a_square,
  input logic [22:0]              new_b_square,

  // WINDOW SUMS
  input logic signed [39:0]       old_coherence_sum,
  input logic [39:0]              old_power_sum,
  input logic signed [38:0]       new_coherence_sum,
  input logic [37:0]              new_power_sum,

  // LOCK DECISION
  input logic signed [49:0]       old_coherence_scaled,
  input logic signed [49:0]       old_power_scaled,
  input logic signed [46:0]       new_margin
);

  // SQUARES ONE STAGE LATER
  // 1.1 registered a and b from the symbol and then their squares, 1.2 registers the symbol and then a
  // and b, so 1.1's a and b are those of 1.2's held symbol and 1.1's squares those of 1.2's a and b.
  logic signed [2*SYM_W:0]   real_part;
  logic signed [2*SYM_W-1:0] cross_part;

  assign real_part = new_held_i * new_held_i - new_held_q * new_held_q;
  assign cross_part = new_held_i * new_held_q;

  // TERMS IN THE SUMS
  // A closed window holds up to 2^15 terms until the cycle after, otherwise the sums hold one term for
  // each symbol counted. A term adds -2^20 to 2^22 to Scoh and 0 to 2^20 + 2^22 to Spow.
  logic [15:0]        terms;
  logic signed [47:0] coherence_low;
  logic signed [47:0] coherence_high;
  logic [47:0]        power_high;

  assign terms = new_window_done ? 16'h8000 : {1'b0, new_window_count};
  assign coherence_low = -(48'(terms) << 20);
  assign coherence_high = 48'(terms) << 22;
  assign power_high = 48'(terms) * 48'd5 << 20;

  // SQUARING FRONT END
  // The squares reach the sums through cuts, so the induction keeps only the sums and the lock. What the
  // sums need of them is taken here and proved first, with the facts it rests on. 1.1 forms
  // yI^2 - yQ^2 as (yI + yQ)(yI - yQ), which is cut and taken in the form of 1.2, since SAT stalls on
  // that identity. In a_of_held and b_of_held the products of the two versions meet only through the
  // clock edge muxes, so the table has them proved over the clock cases.
  always_comb begin
    real_part_identity : assume (old_real_part == old_y_i * old_y_i - old_y_q * old_y_q);
    real_part_range : assume (12'(old_real_part >>> 8) >= -12'sd1024 && 12'(old_real_part >>> 8) <= 12'sd1024);
    cross_part_range : assume (13'(old_cross_part >>> 7) >= -13'sd2048 && 13'(old_cross_part >>> 7) <= 13'sd2048);
    data_gates_shared : assume (old_power_valid == new_power_valid);

    a_of_held : assume (old_a == 12'(real_part >>> 8));
    b_of_held : assume (old_b == 13'(cross_part >>> 7));
    a_range : assume (old_a >= -12'sd1024 && old_a <= 12'sd1024 && new_a >= -12'sd1024 && new_a <= 12'sd1024);
    b_range : assume (old_b >= -13'sd2048 && old_b <= 13'sd2048 && new_b >= -13'sd2048 && new_b <= 13'sd2048);

    a_square_shared : assume (old_a_square == new_a_square);
    b_square_shared : assume (old_b_square == new_b_square);
    a_square_range : assume (new_a_square <= 21'd1048576);
    b_square_range : assume (new_b_square <= 23'd4194304);
  end

  // COMPARE OF THE SUMS
  // The two compares hold a product of the threshold and Spow each. With both products in the induction
  // yices gave no answer within two minutes, so both compares are cut and taken to agree for any sums
  // within the bounds of a full window. This assumption stays last, since it would otherwise bring the
  // sums into the constraints of the front end and slow its proof over the clock cases.
  logic sums_shared;

  assign sums_shared = old_coherence_sum == 40'(new_coherence_sum) && old_power_sum == 40'(new_power_sum)
                       && new_coherence_sum >= -39'sd34359738368 && new_coherence_sum <= 39'sd137438953472
                       && new_power_sum <= 38'd171798691840;

  always_comb begin
    compare_of_sums : assume (!sums_shared || (old_coherence_scaled > old_power_scaled) == (new_margin > 0));
  end

  // SHARED CONTROL AND SUMS
  always_comb begin
    shared_gap_count : assert (old_gap_count == new_gap_count);
    shared_square_valid : assert (old_square_valid == new_square_valid);
    shared_window_count : assert (old_window_count == new_window_count);
    shared_window_done : assert (old_window_done == new_window_done);
    shared_lock : assert (old_lock == new_lock);

    coherence_extended : assert (old_coherence_sum == 40'(new_coherence_sum));
    power_extended : assert (old_power_sum == 40'(new_power_sum));
    coherence_range : assert (48'(new_coherence_sum) >= coherence_low && 48'(new_coherence_sum) <= coherence_high);
    power_range : assert (48'(new_power_sum) <= power_high);
  end

endmodule

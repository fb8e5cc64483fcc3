// Registers of est_accum against those of release 1.1, where the magnitude and the seed moved across registers.
module est_accum_invariants
  import cr_pkg::*;
(
  // SHARED PIPELINE
  input logic                      old_valid1,
  input logic                      new_valid1,
  input logic                      old_valid2,
  input logic                      new_valid2,
  input logic                      old_end1,
  input logic                      new_end1,
  input logic                      old_end2,
  input logic                      new_end2,
  input logic                      old_end3,
  input logic                      new_end3,
  input logic [8:0]                old_bin1,
  input logic [8:0]                new_bin1,
  input logic [8:0]                old_bin2,
  input logic [8:0]                new_bin2,
  input logic [31:0]               old_accum_write_data,
  input logic [31:0]               new_accum_write_data,

  // SHARED SEARCH
  input logic [31:0]               old_best_value,
  input logic [31:0]               new_best_value,
  input logic [8:0]                old_best_bin,
  input logic [8:0]                new_best_bin,
  input logic [40:0]               old_total,
  input logic [40:0]               new_total,
  input logic [3:0]                old_finish_count,
  input logic [3:0]                new_finish_count,
  input logic [7:0]                old_threshold_bits,
  input logic [7:0]                new_threshold_bits,
  input logic [48:0]               old_product,
  input logic [48:0]               new_product,
  input logic [31:0]               old_f_sample,
  input logic [31:0]               new_f_sample,

  // MOVED REGISTERS
  input logic [2*SAMPLE_W-2:0]     old_square_i,
  input logic [2*SAMPLE_W-2:0]     old_square_q,
  input logic [2*SAMPLE_W-NSPEC_MAX_LOG2-1:0] old_magnitude,
  input logic [2*SAMPLE_W-NSPEC_MAX_LOG2-1:0] new_magnitude,
  input logic [2*SAMPLE_W-NSPEC_MAX_LOG2-1:0] new_magnitude1,
  input logic [31:0]               old_seed_word,
  input logic [31:0]               old_seed_offset,
  input logic [31:0]               old_seed_value,
  input logic [8:0]                new_seed_bin,
  input logic                      new_seed_outside,
  input logic [8:0]                new_result_seed_bin
);

  // 1.1 held the two squares, 1.2 holds their scaled sum one stage earlier
  logic [2*SAMPLE_W-1:0] power_iq;

  assign power_iq = (2*SAMPLE_W)'(old_square_i) + (2*SAMPLE_W)'(old_square_q);

  always_comb begin
    shared_valid1 : assert (old_valid1 == new_valid1);
    shared_valid2 : assert (old_valid2 == new_valid2);
    shared_end1 : assert (old_end1 == new_end1);
    shared_end2 : assert (old_end2 == new_end2);
    shared_end3 : assert (old_end3 == new_end3);
    shared_bin1 : assert (old_bin1 == new_bin1);
    shared_bin2 : assert (old_bin2 == new_bin2);
    shared_accum_write_data : assert (old_accum_write_data == new_accum_write_data);
    shared_best_value : assert (old_best_value == new_best_value);
    shared_best_bin : assert (old_best_bin == new_best_bin);
    shared_total : assert (old_total == new_total);
    shared_finish_count : assert (old_finish_count == new_finish_count);
    shared_threshold_bits : assert (old_threshold_bits == new_threshold_bits);
    shared_product : assert (old_product == new_product);
    shared_f_sample : assert (old_f_sample == new_f_sample);
    shared_magnitude : assert (old_magnitude == new_magnitude);

    magnitude_of_squares : assert (new_magnitude1 == (2*SAMPLE_W-NSPEC_MAX_LOG2)'(power_iq >> NSPEC_MAX_LOG2));
    seed_word_of_bin : assert (old_seed_word == 32'($signed(new_seed_bin)) * SEED_STEP);
    seed_outside_of_offset : assert (new_seed_outside == (old_seed_offset > 2 * SEED_STEP));
    seed_value_of_bin : assert (old_seed_value == 32'($signed(new_result_seed_bin)) * SEED_STEP);
  end

endmodule

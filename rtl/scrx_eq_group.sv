// Equalizer multiply group

module scrx_eq_group #(
  parameter  int EQ_TAPS = 3,
  parameter  int HALF = 0,
  localparam int HALF_TAPS = (EQ_TAPS + 1) / 2,
  localparam int TAPS = (HALF == 0) ? HALF_TAPS : EQ_TAPS - HALF_TAPS,
  localparam int TAP_WIDTH = (32 / HALF_TAPS < 16) ? 32 / HALF_TAPS : 16,
  localparam int PARTIAL_WIDTH = TAP_WIDTH + 13
) (
  input  logic                            clk,

  // window slices of the four channels
  input  logic [3:0][20*TAPS-1:0]         samples,
  input  logic                            sample_load,
  input  logic [1:0]                      sample_channel,

  // filter
  input  logic [63:0]                     tap_word,
  output logic signed [PARTIAL_WIDTH-1:0] partial_re,
  output logic signed [PARTIAL_WIDTH-1:0] partial_im,

  // update
  input  logic                            hold_load,
  input  logic                            error_load,
  input  logic                            late_load,
  input  logic signed [8:0]               slice_re,
  input  logic signed [8:0]               slice_im,
  input  logic [3:0]                      round_step,
  input  logic [3:0]                      shift_step,
  output logic [63:0]                     write_word
);

  localparam int LOW_BITS = 8;
  localparam int LOW_WIDTH = 20;
  localparam int HIGH_WIDTH = TAP_WIDTH + 3;
  localparam int TERM_WIDTH = TAP_WIDTH + 12;
  localparam int USED_BITS = 2 * TAP_WIDTH * TAPS;
  localparam int TAP_MAX = 2 ** (TAP_WIDTH - 1) - 1;
  localparam int TAP_MIN = -(2 ** (TAP_WIDTH - 1));

  logic signed [9:0]               sample_re [TAPS];
  logic signed [9:0]               sample_im [TAPS];
  logic signed [10:0]              sample_sum [TAPS];
  logic signed [10:0]              sample_difference [TAPS];
  logic signed [TAP_WIDTH-1:0]     tap_re [TAPS];
  logic signed [TAP_WIDTH-1:0]     tap_im [TAPS];
  logic signed [TAP_WIDTH:0]       tap_sum [TAPS];
  logic signed [LOW_WIDTH-1:0]     common_low [TAPS];
  logic signed [HIGH_WIDTH-1:0]    common_high [TAPS];
  logic signed [LOW_WIDTH-1:0]     product_re_low [TAPS];
  logic signed [HIGH_WIDTH-1:0]    product_re_high [TAPS];
  logic signed [LOW_WIDTH-1:0]     product_im_low [TAPS];
  logic signed [HIGH_WIDTH-1:0]    product_im_high [TAPS];
  logic signed [TERM_WIDTH-1:0]    term_re [TAPS];
  logic signed [TERM_WIDTH-1:0]    term_im [TAPS];
  logic signed [PARTIAL_WIDTH-1:0] sum_re;
  logic signed [PARTIAL_WIDTH-1:0] sum_im;

  logic signed [9:0]               held_re [TAPS];
  logic signed [10:0]              held_sum [TAPS];
  logic signed [10:0]              held_difference [TAPS];
  logic signed [9:0]               late_re [TAPS];
  logic signed [10:0]              late_sum [TAPS];
  logic signed [10:0]              late_difference [TAPS];
  logic signed [8:0]               error_re;
  logic signed [8:0]               error_im;
  logic signed [9:0]               error_sum;
  logic signed [19:0]              error_common [TAPS];
  logic signed [19:0]              error_re_part [TAPS];
  logic signed [19:0]              error_im_part [TAPS];
  logic signed [20:0]              rounding;
  logic [3:0]                      step;
  logic signed [20:0]              gradient_re [TAPS];
  logic signed [20:0]              gradient_im [TAPS];
  logic signed [20:0]              scaled_re [TAPS];
  logic signed [20:0]              scaled_im [TAPS];
  logic [USED_BITS-1:0]            old_taps;
  logic [USED_BITS-1:0]            old_delayed;
  logic [USED_BITS-1:0]            old_late;
  logic signed [TAP_WIDTH-1:0]     old_re [TAPS];
  logic signed [TAP_WIDTH-1:0]     old_im [TAPS];
  logic signed [21:0]              new_re [TAPS];
  logic signed [21:0]              new_im [TAPS];

  // Select the channel's window once per frame, with the sums for three-multiplier products
  always_ff @(posedge clk) begin
    if (sample_load) begin
      for (int j = 0; j < TAPS; j++) begin
        sample_re[j] <= signed'(samples[sample_channel][20*j +: 10]);
        sample_im[j] <= signed'(samples[sample_channel][20*j + 10 +: 10]);
        sample_sum[j] <= 11'(signed'(samples[sample_channel][20*j +: 10])) + 11'(signed'(samples[sample_channel][20*j + 10 +: 10]));
        sample_difference[j] <= 11'(signed'(samples[sample_channel][20*j + 10 +: 10])) - 11'(signed'(samples[sample_channel][20*j +: 10]));
      end
    end
  end

  // Register the taps and their sums
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      tap_re[j] <= tap_word[2*TAP_WIDTH*j +: TAP_WIDTH];
      tap_im[j] <= tap_word[2*TAP_WIDTH*j + TAP_WIDTH +: TAP_WIDTH];
      tap_sum[j] <= (TAP_WIDTH+1)'(signed'(tap_word[2*TAP_WIDTH*j +: TAP_WIDTH])) + (TAP_WIDTH+1)'(signed'(tap_word[2*TAP_WIDTH*j + TAP_WIDTH +: TAP_WIDTH]));
    end
  end

  // Multiply each tap by its sample with three products, each split at bit 8 of the tap
  // into a low product of the unsigned low bits and a high product of the signed rest
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      common_low[j] <= sample_re[j] * signed'({1'b0, tap_sum[j][LOW_BITS-1:0]});
      common_high[j] <= sample_re[j] * signed'(tap_sum[j][TAP_WIDTH:LOW_BITS]);
      product_re_low[j] <= sample_sum[j] * signed'({1'b0, tap_im[j][LOW_BITS-1:0]});
      product_re_high[j] <= sample_sum[j] * signed'(tap_im[j][TAP_WIDTH-1:LOW_BITS]);
      product_im_low[j] <= sample_difference[j] * signed'({1'b0, tap_re[j][LOW_BITS-1:0]});
      product_im_high[j] <= sample_difference[j] * signed'(tap_re[j][TAP_WIDTH-1:LOW_BITS]);
    end
  end

  // Combine the halves into the real and imaginary terms of each tap
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      term_re[j] <= ((TERM_WIDTH'(common_high[j]) - TERM_WIDTH'(product_re_high[j])) <<< LOW_BITS) + (TERM_WIDTH'(common_low[j]) - TERM_WIDTH'(product_re_low[j]));
      term_im[j] <= ((TERM_WIDTH'(common_high[j]) + TERM_WIDTH'(product_im_high[j])) <<< LOW_BITS) + (TERM_WIDTH'(common_low[j]) + TERM_WIDTH'(product_im_low[j]));
    end
  end

  // Add the group's taps
  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int j = 0; j < TAPS; j++) begin
      sum_re = sum_re + term_re[j];
      sum_im = sum_im + term_im[j];
    end
  end

  always_ff @(posedge clk) begin
    partial_re <= sum_re;
    partial_im <= sum_im;
  end

  // Keep the window of each update symbol, loaded in the last cycle before the next channel's
  // window
  always_ff @(posedge clk) begin
    if (hold_load) begin
      for (int j = 0; j < TAPS; j++) begin
        held_re[j] <= sample_re[j];
        held_sum[j] <= sample_sum[j];
        held_difference[j] <= sample_difference[j];
      end
    end
  end

  // Copy the held window with the first row's error. The next update reloads the held
  // window on the edge of this update's first product, one edge before its second.
  always_ff @(posedge clk) begin
    if (late_load) begin
      for (int j = 0; j < TAPS; j++) begin
        late_re[j] <= held_re[j];
        late_sum[j] <= held_sum[j];
        late_difference[j] <= held_difference[j];
      end
    end
  end

  // Register the error of update rows beside the multipliers
  always_ff @(posedge clk) begin
    if (error_load) begin
      error_re <= slice_re;
      error_im <= slice_im;
      error_sum <= 10'(slice_re) + 10'(slice_im);
    end
  end

  // Multiply the error by the conjugate window
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      error_common[j] <= error_sum * late_re[j];
      error_re_part[j] <= error_im * late_difference[j];
      error_im_part[j] <= error_re * late_sum[j];
    end
  end

  // Decode half a step and copy the step size one stage early, to keep the step size's fan-out
  // out of the adders
  always_ff @(posedge clk) begin
    rounding <= (21'sd1 <<< round_step) >>> 1;
    step <= shift_step;
  end

  // Form the gradient with half a step of the step size added
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      gradient_re[j] <= (21'(error_common[j]) + 21'(error_re_part[j])) + rounding;
      gradient_im[j] <= (21'(error_common[j]) - 21'(error_im_part[j])) + rounding;
    end
  end

  // Scale by the step size
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      scaled_re[j] <= gradient_re[j] >>> step;
      scaled_im[j] <= gradient_im[j] >>> step;
    end
  end

  // Take the old taps from the channel's read of the row one frame later, which the update
  // has not yet written, and hold them until the scaled gradient is ready
  always_ff @(posedge clk) begin
    old_taps <= tap_word[USED_BITS-1:0];
    old_delayed <= old_taps;
    old_late <= old_delayed;
  end

  // Add to the old taps
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      new_re[j] <= 22'(signed'(old_late[2*TAP_WIDTH*j +: TAP_WIDTH])) + 22'(scaled_re[j]);
      new_im[j] <= 22'(signed'(old_late[2*TAP_WIDTH*j + TAP_WIDTH +: TAP_WIDTH])) + 22'(scaled_im[j]);
    end
  end

  // Saturate
  always_comb begin
    write_word = '0;
    for (int j = 0; j < TAPS; j++) begin
      if (new_re[j] > TAP_MAX) begin
        write_word[2*TAP_WIDTH*j +: TAP_WIDTH] = TAP_WIDTH'(TAP_MAX);
      end else if (new_re[j] < TAP_MIN) begin
        write_word[2*TAP_WIDTH*j +: TAP_WIDTH] = TAP_WIDTH'(TAP_MIN);
      end else begin
        write_word[2*TAP_WIDTH*j +: TAP_WIDTH] = new_re[j][TAP_WIDTH-1:0];
      end
      if (new_im[j] > TAP_MAX) begin
        write_word[2*TAP_WIDTH*j + TAP_WIDTH +: TAP_WIDTH] = TAP_WIDTH'(TAP_MAX);
      end else if (new_im[j] < TAP_MIN) begin
        write_word[2*TAP_WIDTH*j + TAP_WIDTH +: TAP_WIDTH] = TAP_WIDTH'(TAP_MIN);
      end else begin
        write_word[2*TAP_WIDTH*j + TAP_WIDTH +: TAP_WIDTH] = new_im[j][TAP_WIDTH-1:0];
      end
    end
  end

endmodule

// Equalizer multiply group

module scrx_eq_group #(
  parameter  int EQ_TAPS = 4,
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
  input  logic                            hold_parity,
  input  logic                            hold_row,
  input  logic signed [8:0]               error_re,
  input  logic signed [8:0]               error_im,
  input  logic                            product_parity,
  input  logic [3:0]                      round_step,
  input  logic [3:0]                      shift_step,
  input  logic                            update_parity,
  input  logic                            update_row,
  output logic [63:0]                     write_word
);

  localparam int PRODUCT_WIDTH = TAP_WIDTH + 10;
  localparam int PART_WIDTH = TAP_WIDTH + 5;
  localparam int USED_BITS = 2 * TAP_WIDTH * TAPS;
  localparam int TAP_MAX = 2 ** (TAP_WIDTH - 1) - 1;
  localparam int TAP_MIN = -(2 ** (TAP_WIDTH - 1));

  logic [20*TAPS-1:0]             sample;
  logic signed [TAP_WIDTH-1:0]    tap_re [TAPS];
  logic signed [TAP_WIDTH-1:0]    tap_im [TAPS];
  logic signed [4:0]              sample_re_high [TAPS];
  logic signed [5:0]              sample_re_low [TAPS];
  logic signed [4:0]              sample_im_high [TAPS];
  logic signed [5:0]              sample_im_low [TAPS];
  logic signed [PART_WIDTH-1:0]   rr_high [TAPS];
  logic signed [PART_WIDTH-1:0]   rr_low [TAPS];
  logic signed [PART_WIDTH-1:0]   ii_high [TAPS];
  logic signed [PART_WIDTH-1:0]   ii_low [TAPS];
  logic signed [PART_WIDTH-1:0]   ri_high [TAPS];
  logic signed [PART_WIDTH-1:0]   ri_low [TAPS];
  logic signed [PART_WIDTH-1:0]   ir_high [TAPS];
  logic signed [PART_WIDTH-1:0]   ir_low [TAPS];
  logic signed [PRODUCT_WIDTH:0]   term_re [TAPS];
  logic signed [PRODUCT_WIDTH:0]   term_im [TAPS];
  logic signed [PARTIAL_WIDTH-1:0] sum_re;
  logic signed [PARTIAL_WIDTH-1:0] sum_im;

  logic [USED_BITS-1:0]           tap_hold [2][2];
  logic [20*TAPS-1:0]             window_hold [2];
  logic [USED_BITS-1:0]           old_taps;
  logic [20*TAPS-1:0]             update_sample;
  logic signed [4:0]              update_re_high [TAPS];
  logic signed [5:0]              update_re_low [TAPS];
  logic signed [4:0]              update_im_high [TAPS];
  logic signed [5:0]              update_im_low [TAPS];
  logic signed [13:0]             error_rr_high [TAPS];
  logic signed [13:0]             error_rr_low [TAPS];
  logic signed [13:0]             error_ii_high [TAPS];
  logic signed [13:0]             error_ii_low [TAPS];
  logic signed [13:0]             error_ri_high [TAPS];
  logic signed [13:0]             error_ri_low [TAPS];
  logic signed [13:0]             error_ir_high [TAPS];
  logic signed [13:0]             error_ir_low [TAPS];
  logic signed [20:0]             rounding;
  logic signed [20:0]             gradient_re [TAPS];
  logic signed [20:0]             gradient_im [TAPS];
  logic signed [20:0]             step_re [TAPS];
  logic signed [20:0]             step_im [TAPS];
  logic signed [TAP_WIDTH-1:0]    old_re [TAPS];
  logic signed [TAP_WIDTH-1:0]    old_im [TAPS];
  logic signed [21:0]             new_re [TAPS];
  logic signed [21:0]             new_im [TAPS];

  // Select the channel's window once per frame
  always_ff @(posedge clk) begin
    if (sample_load) begin
      sample <= samples[sample_channel];
    end
  end

  // Split the tap word, and each sample into a signed high and an unsigned low part
  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      tap_re[j] = tap_word[2*TAP_WIDTH*j +: TAP_WIDTH];
      tap_im[j] = tap_word[2*TAP_WIDTH*j + TAP_WIDTH +: TAP_WIDTH];
      sample_re_high[j] = sample[20*j + 5 +: 5];
      sample_re_low[j] = {1'b0, sample[20*j +: 5]};
      sample_im_high[j] = sample[20*j + 15 +: 5];
      sample_im_low[j] = {1'b0, sample[20*j + 10 +: 5]};
    end
  end

  // Multiply taps by the sample parts, which halves the multiplier depth
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      rr_high[j] <= tap_re[j] * sample_re_high[j];
      rr_low[j] <= tap_re[j] * sample_re_low[j];
      ii_high[j] <= tap_im[j] * sample_im_high[j];
      ii_low[j] <= tap_im[j] * sample_im_low[j];
      ri_high[j] <= tap_re[j] * sample_im_high[j];
      ri_low[j] <= tap_re[j] * sample_im_low[j];
      ir_high[j] <= tap_im[j] * sample_re_high[j];
      ir_low[j] <= tap_im[j] * sample_re_low[j];
    end
  end

  // Form the complex products
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      term_re[j] <= ((PRODUCT_WIDTH+1)'(rr_high[j] - ii_high[j]) <<< 5) + rr_low[j] - ii_low[j];
      term_im[j] <= ((PRODUCT_WIDTH+1)'(ri_high[j] + ir_high[j]) <<< 5) + ri_low[j] + ir_low[j];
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

  // Keep the taps and window of each update symbol, one set per frame parity because the next
  // update is read before this one is written
  always_ff @(posedge clk) begin
    if (hold_load) begin
      tap_hold[hold_parity][hold_row] <= tap_word[USED_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load && !hold_row) begin
      window_hold[hold_parity] <= sample;
    end
  end

  // Multiply the error by the conjugate window
  assign update_sample = window_hold[product_parity];

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      update_re_high[j] = update_sample[20*j + 5 +: 5];
      update_re_low[j] = {1'b0, update_sample[20*j +: 5]};
      update_im_high[j] = update_sample[20*j + 15 +: 5];
      update_im_low[j] = {1'b0, update_sample[20*j + 10 +: 5]};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      error_rr_high[j] <= error_re * update_re_high[j];
      error_rr_low[j] <= error_re * update_re_low[j];
      error_ii_high[j] <= error_im * update_im_high[j];
      error_ii_low[j] <= error_im * update_im_low[j];
      error_ri_high[j] <= error_re * update_im_high[j];
      error_ri_low[j] <= error_re * update_im_low[j];
      error_ir_high[j] <= error_im * update_re_high[j];
      error_ir_low[j] <= error_im * update_re_low[j];
    end
  end

  // Form the gradient with half a step of the step size added
  assign rounding = (21'sd1 <<< round_step) >>> 1;

  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      gradient_re[j] <= (21'(error_rr_high[j] + error_ii_high[j]) <<< 5) + error_rr_low[j] + error_ii_low[j] + rounding;
      gradient_im[j] <= (21'(error_ir_high[j] - error_ri_high[j]) <<< 5) + error_ir_low[j] - error_ri_low[j] + rounding;
    end
  end

  // Scale by the step size
  always_ff @(posedge clk) begin
    for (int j = 0; j < TAPS; j++) begin
      step_re[j] <= gradient_re[j] >>> shift_step;
      step_im[j] <= gradient_im[j] >>> shift_step;
    end
  end

  // Add the step to the old taps and saturate
  assign old_taps = tap_hold[update_parity][update_row];

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      old_re[j] = old_taps[2*TAP_WIDTH*j +: TAP_WIDTH];
      old_im[j] = old_taps[2*TAP_WIDTH*j + TAP_WIDTH +: TAP_WIDTH];
      new_re[j] = old_re[j] + step_re[j];
      new_im[j] = old_im[j] + step_im[j];
    end
  end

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

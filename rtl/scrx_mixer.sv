// Complex mixer

module scrx_mixer (
  input  logic              clk,
  input  logic signed [7:0] sample_re,
  input  logic signed [7:0] sample_im,
  input  logic signed [9:0] cosine,
  input  logic signed [9:0] sine,
  output logic signed [9:0] mixed_re,
  output logic signed [9:0] mixed_im
);

  logic signed [4:0]  cosine_high;
  logic signed [5:0]  cosine_low;
  logic signed [4:0]  sine_high;
  logic signed [5:0]  sine_low;
  logic signed [12:0] ac_high;
  logic signed [12:0] ac_low;
  logic signed [12:0] bs_high;
  logic signed [12:0] bs_low;
  logic signed [12:0] bc_high;
  logic signed [12:0] bc_low;
  logic signed [12:0] as_high;
  logic signed [12:0] as_low;
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;
  logic signed [12:0] rounded_re;
  logic signed [12:0] rounded_im;

  // Split the oscillator into a signed high and an unsigned low part
  assign cosine_high = cosine[9:5];
  assign cosine_low = {1'b0, cosine[4:0]};
  assign sine_high = sine[9:5];
  assign sine_low = {1'b0, sine[4:0]};

  // Multiply by the oscillator parts
  always_ff @(posedge clk) begin
    ac_high <= sample_re * cosine_high;
    ac_low <= sample_re * cosine_low;
    bs_high <= sample_im * sine_high;
    bs_low <= sample_im * sine_low;
    bc_high <= sample_im * cosine_high;
    bc_low <= sample_im * cosine_low;
    as_high <= sample_re * sine_high;
    as_low <= sample_re * sine_low;
  end

  // Rotate by the negative phase, adding half an output step
  always_ff @(posedge clk) begin
    sum_re <= (20'(ac_high + bs_high) <<< 5) + ac_low + bs_low + 20'sd64;
    sum_im <= (20'(bc_high - as_high) <<< 5) + bc_low - as_low + 20'sd64;
  end

  // Round and saturate to ten bits
  assign rounded_re = 13'(sum_re >>> 7);
  assign rounded_im = 13'(sum_im >>> 7);

  always_ff @(posedge clk) begin
    if (rounded_re > 511) begin
      mixed_re <= 10'sd511;
    end else if (rounded_re < -512) begin
      mixed_re <= -10'sd512;
    end else begin
      mixed_re <= rounded_re[9:0];
    end
    if (rounded_im > 511) begin
      mixed_im <= 10'sd511;
    end else if (rounded_im < -512) begin
      mixed_im <= -10'sd512;
    end else begin
      mixed_im <= rounded_im[9:0];
    end
  end

endmodule

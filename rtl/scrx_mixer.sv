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

  logic signed [17:0] ac;
  logic signed [17:0] bs;
  logic signed [17:0] bc;
  logic signed [17:0] as;
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;
  logic signed [12:0] rounded_re;
  logic signed [12:0] rounded_im;

  // Multiply by the oscillator
  always_ff @(posedge clk) begin
    ac <= sample_re * cosine;
    bs <= sample_im * sine;
    bc <= sample_im * cosine;
    as <= sample_re * sine;
  end

  // Rotate by the negative phase, adding half an output step
  assign sum_re = 20'(ac) + 20'(bs) + 20'sd64;
  assign sum_im = 20'(bc) - 20'(as) + 20'sd64;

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

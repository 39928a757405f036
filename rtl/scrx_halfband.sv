// Half-band decimator, one real component

module scrx_halfband (
  input  logic              clk,
  input  logic              advance,
  input  logic              load_output,
  input  logic signed [9:0] sample,
  output logic signed [9:0] decimated
);

  logic signed [9:0]  history [1:10];
  logic signed [10:0] outer;
  logic signed [10:0] middle;
  logic signed [10:0] inner;
  logic signed [9:0]  center;
  logic signed [12:0] term_3;
  logic signed [15:0] term_25;
  logic signed [18:0] term_150;
  logic signed [17:0] term_256;
  logic signed [20:0] sum;
  logic signed [11:0] rounded;

  // Shift each new input sample into the delay line
  always_ff @(posedge clk) begin
    if (advance) begin
      history[1] <= sample;
      for (int k = 2; k <= 10; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // Fold the symmetric taps
  always_ff @(posedge clk) begin
    outer <= sample + history[10];
    middle <= history[2] + history[8];
    inner <= history[4] + history[6];
    center <= history[5];
  end

  // Multiply by 3, 25, 150 and 256 with shifts
  always_ff @(posedge clk) begin
    term_3 <= (13'(outer) <<< 1) + 13'(outer);
    term_25 <= (16'(middle) <<< 4) + (16'(middle) <<< 3) + 16'(middle);
    term_150 <= (19'(inner) <<< 7) + (19'(inner) <<< 4) + (19'(inner) <<< 2) + (19'(inner) <<< 1);
    term_256 <= 18'(center) <<< 8;
  end

  // Add, round half up and saturate to ten bits
  assign sum = term_3 - term_25 + term_150 + term_256 + 21'sd256;
  assign rounded = 12'(sum >>> 9);

  always_ff @(posedge clk) begin
    if (load_output) begin
      if (rounded > 511) begin
        decimated <= 10'sd511;
      end else if (rounded < -512) begin
        decimated <= -10'sd512;
      end else begin
        decimated <= rounded[9:0];
      end
    end
  end

endmodule

// Shared half-band decimator

module scrx_halfband #(
  parameter int COMPONENTS   = 2,
  parameter int FIRST_LATE   = 1,
  parameter bit FREE_RUNNING = 0
) (
  input  logic                       clk,
  input  logic                       advance,
  input  logic [1:0]                 component,
  input  logic [COMPONENTS-1:0][9:0] sample,
  output logic [COMPONENTS-1:0]      output_load,
  output logic [COMPONENTS-1:0][9:0] decimated
);

  logic signed [9:0]  history [COMPONENTS][1:11];
  logic signed [9:0]  taps [COMPONENTS][11];
  logic [1:0]         fold_component;
  logic [1:0]         term_component;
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
  logic signed [9:0]  saturated;

  logic shift;

  // Shift on every cycle in a free-running stage, so that synthesis keeps no enable on its delay lines
  assign shift = FREE_RUNNING ? 1'b1 : advance;

  // Shift each component's samples into its own delay line
  always_ff @(posedge clk) begin
    if (shift) begin
      for (int n = 0; n < COMPONENTS; n++) begin
        history[n][1] <= sample[n];
        for (int k = 2; k <= 11; k++) begin
          history[n][k] <= history[n][k-1];
        end
      end
    end
  end

  // Components from FIRST_LATE on are folded one sample later, so their window starts one deeper
  always_comb begin
    for (int n = 0; n < COMPONENTS; n++) begin
      for (int k = 0; k < 11; k++) begin
        if (n >= FIRST_LATE) begin
          taps[n][k] = history[n][k+1];
        end else if (k == 0) begin
          taps[n][k] = sample[n];
        end else begin
          taps[n][k] = history[n][k];
        end
      end
    end
  end

  // Fold the symmetric taps of the component in turn
  always_ff @(posedge clk) begin
    outer <= taps[component][0] + taps[component][10];
    middle <= taps[component][2] + taps[component][8];
    inner <= taps[component][4] + taps[component][6];
    center <= taps[component][5];
    fold_component <= component;
  end

  // Multiply by 3, 25, 150 and 256 with shifts
  always_ff @(posedge clk) begin
    term_3 <= (13'(outer) <<< 1) + 13'(outer);
    term_25 <= (16'(middle) <<< 4) + (16'(middle) <<< 3) + 16'(middle);
    term_150 <= (19'(inner) <<< 7) + (19'(inner) <<< 4) + (19'(inner) <<< 2) + (19'(inner) <<< 1);
    term_256 <= 18'(center) <<< 8;
    term_component <= fold_component;
  end

  // Add, round half up and saturate to ten bits
  assign sum = term_3 - term_25 + term_150 + term_256 + 21'sd256;
  assign rounded = 12'(sum >>> 9);

  always_comb begin
    if (rounded > 511) begin
      saturated = 10'sd511;
    end else if (rounded < -512) begin
      saturated = -10'sd512;
    end else begin
      saturated = rounded[9:0];
    end
  end

  always_comb begin
    for (int n = 0; n < COMPONENTS; n++) begin
      output_load[n] = term_component == 2'(n);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < COMPONENTS; n++) begin
      if (output_load[n]) begin
        decimated[n] <= saturated;
      end
    end
  end

endmodule

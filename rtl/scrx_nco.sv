// Numerically controlled oscillator

module scrx_nco (
  input  logic              clk,
  input  logic [23:0]       word,
  input  logic              restart,
  output logic signed [9:0] cosine,
  output logic signed [9:0] sine
);

  logic [23:0] phase;
  logic [9:0]  index;
  logic [7:0]  sine_address;
  logic [7:0]  cosine_address;
  logic [8:0]  sine_entry;
  logic [8:0]  cosine_entry;
  logic        sine_negative;
  logic        cosine_negative;

  // Advance the phase, clearing it on the first sample after a hop
  always_ff @(posedge clk) begin
    if (restart) begin
      phase <= 24'd0;
    end else begin
      phase <= phase + word;
    end
  end

  // Fold the phase into the first quadrant
  assign index = phase[23:14];
  assign sine_address = index[8] ? ~index[7:0] : index[7:0];
  assign cosine_address = index[8] ? index[7:0] : ~index[7:0];

  scrx_sine_rom u_sine_table (
    .address (sine_address),
    .value   (sine_entry)
  );

  scrx_sine_rom u_cosine_table (
    .address (cosine_address),
    .value   (cosine_entry)
  );

  // Apply the quadrant's sign
  assign sine_negative = index[9];
  assign cosine_negative = index[9] ^ index[8];

  always_ff @(posedge clk) begin
    sine <= sine_negative ? -signed'({1'b0, sine_entry}) : signed'({1'b0, sine_entry});
    cosine <= cosine_negative ? -signed'({1'b0, cosine_entry}) : signed'({1'b0, cosine_entry});
  end

endmodule

// Channel lane

module scrx_lane #(
  parameter  int EQ_TAPS = 4,
  localparam int WINDOW_BITS = 40 * EQ_TAPS
) (
  input  logic                   clk,
  input  logic [31:0]            sample_in,
  input  logic [2:0]             frame_phase,
  input  logic [23:0]            nco_word,
  input  logic                   nco_restart,
  output logic [WINDOW_BITS-1:0] window
);

  logic [31:0]       capture;
  logic [31:0]       capture_delayed;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;
  logic signed [9:0] mixed [4];
  logic signed [9:0] first [4];
  logic signed [9:0] second [4];
  logic              first_load;
  logic              second_load;
  logic              window_load;

  // Register the capture, then wait for the oscillator's lookup
  always_ff @(posedge clk) begin
    capture <= sample_in;
    capture_delayed <= capture;
  end

  scrx_nco u_nco (
    .clk     (clk),
    .word    (nco_word),
    .restart (nco_restart),
    .cosine  (cosine),
    .sine    (sine)
  );

  // Mix both polarizations
  scrx_mixer u_mixer_x (
    .clk       (clk),
    .sample_re (capture_delayed[7:0]),
    .sample_im (capture_delayed[15:8]),
    .cosine    (cosine),
    .sine      (sine),
    .mixed_re  (mixed[0]),
    .mixed_im  (mixed[1])
  );

  scrx_mixer u_mixer_y (
    .clk       (clk),
    .sample_re (capture_delayed[23:16]),
    .sample_im (capture_delayed[31:24]),
    .cosine    (cosine),
    .sine      (sine),
    .mixed_re  (mixed[2]),
    .mixed_im  (mixed[3])
  );

  // Keep even mixer samples, then even first-stage samples
  assign first_load = !frame_phase[0];
  assign second_load = frame_phase[1:0] == 2'd3;

  for (genvar n = 0; n < 4; n++) begin : g_component
    logic signed [9:0] line [1:EQ_TAPS-1];
    logic signed [9:0] newest [EQ_TAPS];

    scrx_halfband u_first (
      .clk         (clk),
      .advance     (1'b1),
      .load_output (first_load),
      .sample      (mixed[n]),
      .decimated   (first[n])
    );

    scrx_halfband u_second (
      .clk         (clk),
      .advance     (first_load),
      .load_output (second_load),
      .sample      (first[n]),
      .decimated   (second[n])
    );

    // Keep the newest decimated samples for the window
    always_ff @(posedge clk) begin
      if (second_load) begin
        line[1] <= second[n];
        for (int k = 2; k < EQ_TAPS; k++) begin
          line[k] <= line[k-1];
        end
      end
    end

    // Load the window at frame phase 1, ending on sample 2f - 3
    always_ff @(posedge clk) begin
      if (window_load) begin
        newest[0] <= second[n];
        for (int k = 1; k < EQ_TAPS; k++) begin
          newest[k] <= line[k];
        end
      end
    end

    for (genvar k = 0; k < EQ_TAPS; k++) begin : g_tap
      assign window[20*((n/2)*EQ_TAPS + k) + 10*(n%2) +: 10] = newest[k];
    end
  end

  assign window_load = frame_phase == 3'd1;

endmodule

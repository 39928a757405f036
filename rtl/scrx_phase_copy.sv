// Local copy of the frame phase
//
// The hop controller's time counter sits in the north control strip and its low bits steer the datapath of every
// lane and of the equalizer. Each consumer takes its own registered copy of the phase, loaded from the counter's next
// value on the free-running clock, so the copy equals the counter's low bits in every cycle after the first edge and
// the placer can put it beside the logic that it steers.

module scrx_phase_copy (
  input  logic       clk,
  input  logic [2:0] phase_next,
  output logic [2:0] phase
);

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

endmodule

// Hop controller

module scrx_hop_ctrl (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_pin_n,

  // packets from the configuration receiver
  input  logic             packet_valid,
  input  logic [1:0]       packet_channel,
  input  logic             packet_idle,
  input  logic [2:0]       packet_slot,
  input  logic [3:0]       packet_mu,
  input  logic [23:0]      packet_word,
  input  logic [15:0]      packet_count,

  // time
  output logic             cfg_open,
  output logic [2:0]       frame_phase_next,
  output logic [15:0]      symbol,
  output logic [9:0]       cycle_count,

  // channel state of the current burst
  output logic [3:0]       chan_active,
  output logic [3:0]       chan_fill,
  output logic [3:0][2:0]  chan_slot,
  output logic [3:0][3:0]  chan_mu,
  output logic [3:0][23:0] chan_word,
  output logic [3:0]       nco_restart,

  // clock gate enables
  output logic [3:0]       lane_enable,
  output logic             eq_enable
);

  // The counter holds t, so it restarts at -18 for the cycle after the last reset edge
  localparam logic [18:0] TIME_AFTER_RESET = 19'h7ffee;
  localparam logic [18:0] TIME_BEFORE_OPEN = 19'h7fffe;

  // A packet reaches the pending store three cycles after its acceptance, so the store as seen in cycle 512B-13
  // holds exactly the packets accepted at 512B-16 or earlier. Both strobes are decoded a cycle early.
  localparam logic [8:0] BEFORE_CUT = 9'd498;
  localparam logic [8:0] BEFORE_LOAD = 9'd510;
  localparam logic [6:0] DRAIN_CYCLES = 7'd64;

  logic [18:0]      time_count;
  logic [9:0]       next_burst;
  logic             cut;
  logic             load;
  logic             near_boundary;

  logic [3:0]       pending_valid;
  logic [3:0]       pending_idle;
  logic [3:0][2:0]  pending_slot;
  logic [3:0][3:0]  pending_mu;
  logic [3:0][23:0] pending_word;
  logic [3:0][15:0] pending_count;
  logic [3:0]       due;

  logic [3:0]       take;
  logic [3:0]       take_idle;
  logic [3:0][2:0]  take_slot;
  logic [3:0][3:0]  take_mu;
  logic [3:0][23:0] take_word;

  logic [3:0]       decide_step;
  logic [3:0]       work_active;
  logic [3:0][2:0]  work_slot;
  logic [3:0]       held;
  logic [3:0]       applied;

  logic             force_open;
  logic             any_active;
  logic [6:0]       drain;

  // Count time
  always_ff @(posedge clk) begin
    if (rst) begin
      time_count <= TIME_AFTER_RESET;
    end else begin
      time_count <= time_count + 19'd1;
    end
  end

  // The frame phase is time_count[2:0]. Its consumers each hold a registered copy, loaded with the next cycle's phase
  assign frame_phase_next = rst ? TIME_AFTER_RESET[2:0] : time_count[2:0] + 3'd1;
  assign symbol = time_count[18:3];
  assign cycle_count = time_count[9:0];
  assign near_boundary = time_count[8:1] == 8'hff;

  // Mark the cut and the state load of each boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      cut <= 1'b0;
      load <= 1'b0;
    end else begin
      cut <= time_count[8:0] == BEFORE_CUT;
      load <= time_count[8:0] == BEFORE_LOAD;
    end
  end

  // Open the configuration port for t = 0
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_open <= 1'b0;
    end else if (time_count == TIME_BEFORE_OPEN) begin
      cfg_open <= 1'b1;
    end
  end

  // Track the index of the next boundary
  always_ff @(posedge clk) begin
    next_burst <= time_count[18:9] + 10'd1;
  end

  for (genvar c = 0; c < 4; c++) begin : g_pending
    logic        arrive;
    logic [15:0] distance;

    assign arrive = packet_valid && packet_channel == 2'(c);
    assign distance = {next_burst, 6'd0} - pending_count[c];
    assign due[c] = pending_valid[c] && !distance[15];

    // Hold one pending hop, replaced by every newer packet
    always_ff @(posedge clk) begin
      if (rst) begin
        pending_valid[c] <= 1'b0;
      end else if (arrive) begin
        pending_valid[c] <= 1'b1;
      end else if (cut && due[c]) begin
        pending_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        pending_idle[c] <= packet_idle;
        pending_slot[c] <= packet_slot;
        pending_mu[c] <= packet_mu;
        pending_word[c] <= packet_word;
        pending_count[c] <= packet_count;
      end
    end

    // Take the due hops out of the store at the cut
    always_ff @(posedge clk) begin
      if (rst) begin
        take[c] <= 1'b0;
      end else if (cut) begin
        take[c] <= due[c];
      end
    end

    always_ff @(posedge clk) begin
      if (cut) begin
        take_idle[c] <= pending_idle[c];
        take_slot[c] <= pending_slot[c];
        take_mu[c] <= pending_mu[c];
        take_word[c] <= pending_word[c];
      end
    end
  end

  // Find whether another channel holds the slot that each hop asks for
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      held[k] = 1'b0;
      for (int d = 0; d < 4; d++) begin
        if (d != k && work_active[d] && work_slot[d] == take_slot[k]) begin
          held[k] = 1'b1;
        end
      end
    end
  end

  // Decide one channel per cycle in channel order, so a slot freed by a lower channel is seen by the higher ones
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_step <= 4'd0;
      work_active <= 4'd0;
      work_slot <= '0;
      applied <= 4'd0;
    end else begin
      decide_step <= {decide_step[2:0], cut};
      if (cut) begin
        work_active <= chan_active;
        work_slot <= chan_slot;
        applied <= 4'd0;
      end
      for (int k = 0; k < 4; k++) begin
        if (decide_step[k] && take[k] && take_idle[k]) begin
          work_active[k] <= 1'b0;
        end
        if (decide_step[k] && take[k] && !take_idle[k] && !held[k]) begin
          work_active[k] <= 1'b1;
          work_slot[k] <= take_slot[k];
          applied[k] <= 1'b1;
        end
      end
    end
  end

  // Switch the channel state at the boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      chan_active <= 4'd0;
      chan_fill <= 4'd0;
      chan_slot <= '0;
      chan_mu <= '0;
      chan_word <= '0;
      nco_restart <= 4'd0;
    end else begin
      nco_restart <= load ? applied : 4'd0;
      if (load) begin
        chan_active <= work_active;
        chan_slot <= work_slot;
        chan_fill <= applied;
        for (int k = 0; k < 4; k++) begin
          if (applied[k]) begin
            chan_mu[k] <= take_mu[k];
            chan_word[k] <= take_word[k];
          end
        end
      end
    end
  end

  // Keep the equalizer running through the tap initialization and until the last burst has drained
  assign any_active = |chan_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= DRAIN_CYCLES;
    end else if (any_active || !cfg_open) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 7'd0) begin
      drain <= drain - 7'd1;
    end
  end

  // Open a gate one cycle before an activation and close it one cycle after a deactivation, and hold every gate
  // open in reset so that the synchronous reset reaches the gated flops.
  assign force_open = !rst_pin_n || rst;

  always_ff @(posedge clk) begin
    lane_enable <= {4{force_open}} | chan_active | ({4{near_boundary}} & work_active);
    eq_enable <= force_open || any_active || (near_boundary && |work_active) || drain != 7'd0;
  end

endmodule

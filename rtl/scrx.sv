// Whetstone-SCRX subcarrier receiver

module scrx #(
  parameter int EQ_TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  // capture
  input  logic [31:0] cap_tdata,
  input  logic        cap_tvalid,

  // configuration
  input  logic [31:0] cfg_tdata,
  input  logic        cfg_tvalid,
  input  logic        cfg_tlast,
  output logic        cfg_tready,

  // bursts
  output logic [63:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  output logic [2:0]  out_tdest,
  output logic [1:0]  out_tid,
  output logic        out_tuser,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int WINDOW_BITS = 2 * 20 * EQ_TAPS;

  // resets
  logic                   rst_pin_n;
  logic                   rst;

  // configuration words and packets
  logic                   cfg_word_valid;
  logic                   cfg_word_last;
  logic [31:0]            cfg_word_data;
  logic                   packet_valid;
  logic [1:0]             packet_channel;
  logic                   packet_idle;
  logic [2:0]             packet_slot;
  logic [3:0]             packet_mu;
  logic [23:0]            packet_word;
  logic [15:0]            packet_count;

  // time and channel state
  logic                   cfg_open;
  logic [2:0]             frame_phase_next;
  logic [3:0][2:0]        lane_phase;
  logic [2:0]             eq_phase;
  logic [15:0]            symbol;
  logic [9:0]             cycle_count;
  logic [3:0]             chan_active;
  logic [3:0]             chan_fill;
  logic [3:0][2:0]        chan_slot;
  logic [3:0][3:0]        chan_mu;
  logic [3:0][23:0]       chan_word;
  logic [3:0]             nco_restart;

  // clocks
  logic [3:0]             lane_enable;
  logic                   eq_enable;
  logic [3:0]             lane_mix_clk;
  logic [3:0]             lane_filter_clk;
  logic [3:0]             eq_clk;

  // datapath
  logic [31:0]            sample_in;
  logic [3:0][WINDOW_BITS-1:0] window;
  logic [3:0]             tap_read_enable;
  logic [3:0][5:0]        tap_read_address;
  logic [3:0][63:0]       tap_read_data;
  logic [3:0]             tap_write_enable;
  logic [3:0][5:0]        tap_write_address;
  logic [3:0][63:0]       tap_write_data;
  logic                   sym_valid;
  logic [1:0]             sym_channel;
  logic [5:0]             sym_index;
  logic                   sym_burst;
  logic [2:0]             sym_slot;
  logic                   sym_fill;
  logic [31:0]            sym_data;

  // burst buffers
  logic [1:0]             write_enable;
  logic [6:0]             write_address;
  logic [63:0]            write_data;
  logic [63:0]            write_mask;
  logic [1:0]             read_enable;
  logic [6:0]             read_address;
  logic [63:0]            read_data0;
  logic [63:0]            read_data1;
  logic [7:0]             desc_written;
  logic [7:0][2:0]        desc_slot;
  logic [7:0]             desc_fill;
  logic                   release_valid;
  logic                   release_buffer;

  // Register the north pins, with cfg_tready cleared by the reset pin on the edge that first samples it low
  always_ff @(posedge clk) begin
    rst_pin_n <= rst_n;
    cfg_tready <= rst_n && rst_pin_n && cfg_open;
    cfg_word_valid <= cfg_tvalid && cfg_tready;
    cfg_word_last <= cfg_tlast;
    cfg_word_data <= cfg_tdata;
  end

  // Register the block reset one cycle behind the pin register
  always_ff @(posedge clk) begin
    rst <= !rst_pin_n;
  end

  // Register the west pins, with a zero sample when cap_tvalid is low
  always_ff @(posedge clk) begin
    sample_in <= cap_tvalid ? cap_tdata : 32'd0;
  end

  assign scan_out = 16'd0;

  scrx_cfg_rx u_cfg_rx (
    .clk            (clk),
    .rst            (rst),
    .word_valid     (cfg_word_valid),
    .word_last      (cfg_word_last),
    .word_data      (cfg_word_data),
    .packet_valid   (packet_valid),
    .packet_channel (packet_channel),
    .packet_idle    (packet_idle),
    .packet_slot    (packet_slot),
    .packet_mu      (packet_mu),
    .packet_word    (packet_word),
    .packet_count   (packet_count)
  );

  scrx_hop_ctrl u_hop_ctrl (
    .clk            (clk),
    .rst            (rst),
    .rst_pin_n      (rst_pin_n),
    .packet_valid   (packet_valid),
    .packet_channel (packet_channel),
    .packet_idle    (packet_idle),
    .packet_slot    (packet_slot),
    .packet_mu      (packet_mu),
    .packet_word    (packet_word),
    .packet_count   (packet_count),
    .cfg_open       (cfg_open),
    .frame_phase_next (frame_phase_next),
    .symbol         (symbol),
    .cycle_count    (cycle_count),
    .chan_active    (chan_active),
    .chan_fill      (chan_fill),
    .chan_slot      (chan_slot),
    .chan_mu        (chan_mu),
    .chan_word      (chan_word),
    .nco_restart    (nco_restart),
    .lane_enable    (lane_enable),
    .eq_enable      (eq_enable)
  );

  // Clock gates, one for each region that a gated unit covers, each unit's gates on its one enable (R14): two for
  // each lane (oscillator and mixers, half-bands and window) and one for each equalizer multiply group and its macro
  scrx_clock_gate u_lane0_mix_gate (
    .clk         (clk),
    .enable      (lane_enable[0]),
    .scan_enable (scan_en),
    .gated_clk   (lane_mix_clk[0])
  );

  scrx_clock_gate u_lane0_filter_gate (
    .clk         (clk),
    .enable      (lane_enable[0]),
    .scan_enable (scan_en),
    .gated_clk   (lane_filter_clk[0])
  );

  scrx_clock_gate u_lane1_mix_gate (
    .clk         (clk),
    .enable      (lane_enable[1]),
    .scan_enable (scan_en),
    .gated_clk   (lane_mix_clk[1])
  );

  scrx_clock_gate u_lane1_filter_gate (
    .clk         (clk),
    .enable      (lane_enable[1]),
    .scan_enable (scan_en),
    .gated_clk   (lane_filter_clk[1])
  );

  scrx_clock_gate u_lane2_mix_gate (
    .clk         (clk),
    .enable      (lane_enable[2]),
    .scan_enable (scan_en),
    .gated_clk   (lane_mix_clk[2])
  );

  scrx_clock_gate u_lane2_filter_gate (
    .clk         (clk),
    .enable      (lane_enable[2]),
    .scan_enable (scan_en),
    .gated_clk   (lane_filter_clk[2])
  );

  scrx_clock_gate u_lane3_mix_gate (
    .clk         (clk),
    .enable      (lane_enable[3]),
    .scan_enable (scan_en),
    .gated_clk   (lane_mix_clk[3])
  );

  scrx_clock_gate u_lane3_filter_gate (
    .clk         (clk),
    .enable      (lane_enable[3]),
    .scan_enable (scan_en),
    .gated_clk   (lane_filter_clk[3])
  );

  scrx_clock_gate u_eq_gate0 (
    .clk         (clk),
    .enable      (eq_enable),
    .scan_enable (scan_en),
    .gated_clk   (eq_clk[0])
  );

  scrx_clock_gate u_eq_gate1 (
    .clk         (clk),
    .enable      (eq_enable),
    .scan_enable (scan_en),
    .gated_clk   (eq_clk[1])
  );

  scrx_clock_gate u_eq_gate2 (
    .clk         (clk),
    .enable      (eq_enable),
    .scan_enable (scan_en),
    .gated_clk   (eq_clk[2])
  );

  scrx_clock_gate u_eq_gate3 (
    .clk         (clk),
    .enable      (eq_enable),
    .scan_enable (scan_en),
    .gated_clk   (eq_clk[3])
  );

  // Registered copies of the frame phase, one for each lane and one for the equalizer, on the free-running clock
  scrx_phase_copy u_phase0 (
    .clk        (clk),
    .phase_next (frame_phase_next),
    .phase      (lane_phase[0])
  );

  scrx_phase_copy u_phase1 (
    .clk        (clk),
    .phase_next (frame_phase_next),
    .phase      (lane_phase[1])
  );

  scrx_phase_copy u_phase2 (
    .clk        (clk),
    .phase_next (frame_phase_next),
    .phase      (lane_phase[2])
  );

  scrx_phase_copy u_phase3 (
    .clk        (clk),
    .phase_next (frame_phase_next),
    .phase      (lane_phase[3])
  );

  scrx_phase_copy u_phase_eq (
    .clk        (clk),
    .phase_next (frame_phase_next),
    .phase      (eq_phase)
  );

  // Channel lanes
  scrx_lane #(.EQ_TAPS(EQ_TAPS)) u_lane0 (
    .mix_clk     (lane_mix_clk[0]),
    .filter_clk  (lane_filter_clk[0]),
    .sample_in   (sample_in),
    .frame_phase (lane_phase[0]),
    .nco_word    (chan_word[0]),
    .nco_restart (nco_restart[0]),
    .window      (window[0])
  );

  scrx_lane #(.EQ_TAPS(EQ_TAPS)) u_lane1 (
    .mix_clk     (lane_mix_clk[1]),
    .filter_clk  (lane_filter_clk[1]),
    .sample_in   (sample_in),
    .frame_phase (lane_phase[1]),
    .nco_word    (chan_word[1]),
    .nco_restart (nco_restart[1]),
    .window      (window[1])
  );

  scrx_lane #(.EQ_TAPS(EQ_TAPS)) u_lane2 (
    .mix_clk     (lane_mix_clk[2]),
    .filter_clk  (lane_filter_clk[2]),
    .sample_in   (sample_in),
    .frame_phase (lane_phase[2]),
    .nco_word    (chan_word[2]),
    .nco_restart (nco_restart[2]),
    .window      (window[2])
  );

  scrx_lane #(.EQ_TAPS(EQ_TAPS)) u_lane3 (
    .mix_clk     (lane_mix_clk[3]),
    .filter_clk  (lane_filter_clk[3]),
    .sample_in   (sample_in),
    .frame_phase (lane_phase[3]),
    .nco_word    (chan_word[3]),
    .nco_restart (nco_restart[3]),
    .window      (window[3])
  );

  // Equalizer and tap macros
  scrx_eq #(.EQ_TAPS(EQ_TAPS)) u_eq (
    .clk               (eq_clk),
    .rst               (rst),
    .frame_phase       (eq_phase),
    .symbol            (symbol),
    .chan_active       (chan_active),
    .chan_fill         (chan_fill),
    .chan_slot         (chan_slot),
    .chan_mu           (chan_mu),
    .window            (window),
    .tap_read_enable   (tap_read_enable),
    .tap_read_address  (tap_read_address),
    .tap_read_data     (tap_read_data),
    .tap_write_enable  (tap_write_enable),
    .tap_write_address (tap_write_address),
    .tap_write_data    (tap_write_data),
    .sym_valid         (sym_valid),
    .sym_channel       (sym_channel),
    .sym_index         (sym_index),
    .sym_burst         (sym_burst),
    .sym_slot          (sym_slot),
    .sym_fill          (sym_fill),
    .sym_data          (sym_data)
  );

  scrx_tap_ram u_tap_ram0 (
    .clk           (eq_clk[0]),
    .read_enable   (tap_read_enable[0]),
    .read_address  (tap_read_address[0]),
    .read_data     (tap_read_data[0]),
    .write_enable  (tap_write_enable[0]),
    .write_address (tap_write_address[0]),
    .write_data    (tap_write_data[0])
  );

  scrx_tap_ram u_tap_ram1 (
    .clk           (eq_clk[1]),
    .read_enable   (tap_read_enable[1]),
    .read_address  (tap_read_address[1]),
    .read_data     (tap_read_data[1]),
    .write_enable  (tap_write_enable[1]),
    .write_address (tap_write_address[1]),
    .write_data    (tap_write_data[1])
  );

  scrx_tap_ram u_tap_ram2 (
    .clk           (eq_clk[2]),
    .read_enable   (tap_read_enable[2]),
    .read_address  (tap_read_address[2]),
    .read_data     (tap_read_data[2]),
    .write_enable  (tap_write_enable[2]),
    .write_address (tap_write_address[2]),
    .write_data    (tap_write_data[2])
  );

  scrx_tap_ram u_tap_ram3 (
    .clk           (eq_clk[3]),
    .read_enable   (tap_read_enable[3]),
    .read_address  (tap_read_address[3]),
    .read_data     (tap_read_data[3]),
    .write_enable  (tap_write_enable[3]),
    .write_address (tap_write_address[3]),
    .write_data    (tap_write_data[3])
  );

  // Burst writer, buffers and output
  scrx_burst_writer u_burst_writer (
    .clk            (clk),
    .rst            (rst),
    .sym_valid      (sym_valid),
    .sym_channel    (sym_channel),
    .sym_index      (sym_index),
    .sym_burst      (sym_burst),
    .sym_slot       (sym_slot),
    .sym_fill       (sym_fill),
    .sym_data       (sym_data),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_mask     (write_mask),
    .desc_written   (desc_written),
    .desc_slot      (desc_slot),
    .desc_fill      (desc_fill)
  );

  scrx_burst_ram u_burst_ram0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data0),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  scrx_burst_ram u_burst_ram1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data1),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  scrx_output u_output (
    .clk            (clk),
    .rst            (rst),
    .rst_n          (rst_n),
    .cycle_count    (cycle_count),
    .desc_written   (desc_written),
    .desc_slot      (desc_slot),
    .desc_fill      (desc_fill),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data0     (read_data0),
    .read_data1     (read_data1),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tdest      (out_tdest),
    .out_tid        (out_tid),
    .out_tuser      (out_tuser)
  );

endmodule

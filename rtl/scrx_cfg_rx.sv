// Configuration packet receiver

module scrx_cfg_rx (
  input  logic        clk,
  input  logic        rst,

  // accepted words from the pin registers
  input  logic        word_valid,
  input  logic        word_last,
  input  logic [31:0] word_data,

  // complete packets
  output logic        packet_valid,
  output logic [1:0]  packet_channel,
  output logic        packet_idle,
  output logic [2:0]  packet_slot,
  output logic [3:0]  packet_mu,
  output logic [23:0] packet_word,
  output logic [15:0] packet_count
);

  localparam logic [7:0] PACKET_TYPE = 8'h48;

  // Word position 3 means the packet is too long, so the rest up to its last word is dropped
  logic [1:0] position;
  logic       type_good;

  // Track the position of each word in its packet
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 2'd0;
    end else if (word_valid) begin
      if (word_last) begin
        position <= 2'd0;
      end else if (position != 2'd3) begin
        position <= position + 2'd1;
      end
    end
  end

  // Pass a packet on only when its third word ends it
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= word_valid && word_last && position == 2'd2 && type_good;
    end
  end

  // Hold the header fields
  always_ff @(posedge clk) begin
    if (word_valid && position == 2'd0) begin
      type_good <= word_data[31:24] == PACKET_TYPE;
      packet_mu <= word_data[23:20];
      packet_idle <= word_data[16];
      packet_slot <= word_data[10:8];
      packet_channel <= word_data[1:0];
    end
  end

  // Hold the frequency word and the hop count
  always_ff @(posedge clk) begin
    if (word_valid && position == 2'd1) begin
      packet_word <= word_data[23:0];
    end
    if (word_valid && position == 2'd2) begin
      packet_count <= word_data[15:0];
    end
  end

endmodule

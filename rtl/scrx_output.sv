// Burst output

module scrx_output (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_n,
  input  logic [9:0]           cycle_count,

  // descriptors from the burst writer, indexed by {buffer, channel}
  input  logic [7:0]           desc_written,
  input  logic [7:0][2:0]      desc_slot,
  input  logic [7:0]           desc_fill,
  output logic                 release_valid,
  output logic                 release_buffer,

  // read port of both buffers
  output logic [1:0]           read_enable,
  output logic [6:0]           read_address,
  input  logic [63:0]          read_data0,
  input  logic [63:0]          read_data1,

  // east port registers
  output logic [63:0]          out_tdata,
  output logic                 out_tvalid,
  output logic                 out_tlast,
  output logic [2:0]           out_tdest,
  output logic [1:0]           out_tid,
  output logic                 out_tuser
);

  // Load the first read address in cycle 28 after the boundary. The macro, its data register and the port register
  // then put the beat on the port in cycle 32.
  localparam logic [8:0] BEFORE_START = 9'd27;

  logic       start;
  logic       finished_buffer;
  logic       advance;
  logic       next_buffer;
  logic [3:0] candidates;
  logic [3:0] first_bit;
  logic [1:0] first_channel;

  logic       read_active;
  logic [1:0] read_channel;
  logic [4:0] read_beat;
  logic       read_buffer;
  logic [3:0] remaining;

  logic       macro_valid;
  logic       macro_last;
  logic [1:0] macro_channel;
  logic       macro_buffer;

  logic       data_valid;
  logic       data_last;
  logic [1:0] data_channel;
  logic       data_buffer;
  logic [2:0] data_entry;
  logic       data_fill;

  // Mark the start of the reads a cycle early
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= cycle_count[8:0] == BEFORE_START;
    end
  end

  // Pick the next channel that has a finished burst
  assign finished_buffer = !cycle_count[9];
  assign advance = start || (read_active && read_beat == 5'd31);
  assign next_buffer = start ? finished_buffer : read_buffer;
  assign candidates = start ? (finished_buffer ? desc_written[7:4] : desc_written[3:0]) : remaining;
  assign first_bit = candidates & (~candidates + 4'd1);

  always_comb begin
    first_channel = 2'd3;
    for (int c = 2; c >= 0; c--) begin
      if (candidates[c]) begin
        first_channel = 2'(c);
      end
    end
  end

  // Step through the bursts back to back, 32 beats each
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_enable <= 2'b00;
      remaining <= 4'd0;
    end else if (advance) begin
      read_active <= candidates != 4'd0;
      read_enable[0] <= candidates != 4'd0 && !next_buffer;
      read_enable[1] <= candidates != 4'd0 && next_buffer;
      remaining <= candidates & ~first_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_channel <= first_channel;
      read_beat <= 5'd0;
      read_buffer <= next_buffer;
    end else if (read_active) begin
      read_beat <= read_beat + 5'd1;
    end
  end

  assign read_address = {read_channel, read_beat};

  // Release the descriptors of the buffer that is being read
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= start;
    end
    if (start) begin
      release_buffer <= finished_buffer;
    end
  end

  // Follow each read through the macro and its data register
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      macro_valid <= read_active;
      data_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_last <= read_beat == 5'd31;
    macro_channel <= read_channel;
    macro_buffer <= read_buffer;
    data_last <= macro_last;
    data_channel <= macro_channel;
    data_buffer <= macro_buffer;
  end

  assign data_entry = {data_buffer, data_channel};
  assign data_fill = desc_fill[data_entry];

  // Drive the port registers, all zero outside a beat and zero data in a fill burst. The reset pin clears them on the
  // edge that first samples it low, so that no beat leaves during reset.
  always_ff @(posedge clk) begin
    if (rst || !rst_n) begin
      out_tdata <= 64'd0;
      out_tvalid <= 1'b0;
      out_tlast <= 1'b0;
      out_tdest <= 3'd0;
      out_tid <= 2'd0;
      out_tuser <= 1'b0;
    end else begin
      out_tdata <= (data_valid && !data_fill) ? (data_buffer ? read_data1 : read_data0) : 64'd0;
      out_tvalid <= data_valid;
      out_tlast <= data_valid && data_last;
      out_tdest <= data_valid ? desc_slot[data_entry] : 3'd0;
      out_tid <= data_valid ? data_channel : 2'd0;
      out_tuser <= data_valid && data_fill;
    end
  end

endmodule

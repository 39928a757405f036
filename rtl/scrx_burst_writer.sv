// Burst writer

module scrx_burst_writer (
  input  logic                clk,
  input  logic                rst,

  // symbols from the equalizer
  input  logic                sym_valid,
  input  logic [1:0]          sym_channel,
  input  logic [5:0]          sym_index,
  input  logic                sym_burst,
  input  logic [2:0]          sym_slot,
  input  logic                sym_fill,
  input  logic [31:0]         sym_data,

  // buffer release from the output
  input  logic                release_valid,
  input  logic                release_buffer,

  // write port of both buffers
  output logic [1:0]          write_enable,
  output logic [6:0]          write_address,
  output logic [63:0]         write_data,
  output logic [63:0]         write_mask,

  // descriptors, indexed by {buffer, channel}
  output logic [7:0]          desc_written,
  output logic [7:0][2:0]     desc_slot,
  output logic [7:0]          desc_fill
);

  logic       upper_half;
  logic       lower_half;
  logic [2:0] entry;
  logic       first_symbol;

  // Write each symbol into its half of the word, in the buffer of its own burst
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 2'b00;
    end else begin
      write_enable[0] <= sym_valid && !sym_burst;
      write_enable[1] <= sym_valid && sym_burst;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      write_address <= {sym_channel, sym_index[5:1]};
      write_data <= {sym_data, sym_data};
      upper_half <= sym_index[0];
      lower_half <= !sym_index[0];
    end
  end

  assign write_mask = {{32{upper_half}}, {32{lower_half}}};

  // Store the descriptor with the first symbol of a burst, and clear the written flags once the output has begun
  // reading the buffer.
  assign entry = {sym_burst, sym_channel};
  assign first_symbol = sym_valid && sym_index == 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_written <= 8'd0;
    end else begin
      if (release_valid && release_buffer) begin
        desc_written[7:4] <= 4'd0;
      end
      if (release_valid && !release_buffer) begin
        desc_written[3:0] <= 4'd0;
      end
      if (first_symbol) begin
        desc_written[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_symbol) begin
      desc_slot[entry] <= sym_slot;
      desc_fill[entry] <= sym_fill;
    end
  end

endmodule

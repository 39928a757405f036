// Tap macro

module scrx_tap_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data;

  // Write whole words only, so the mask is tied high
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // Register the read data at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // Check that no write meets a read of the same word
  always_ff @(posedge clk) begin
    if (read_enable && write_enable) begin
      assert (read_address != write_address)
      else $error("tap RAM word %0d read and written in one cycle", read_address);
    end
  end

endmodule

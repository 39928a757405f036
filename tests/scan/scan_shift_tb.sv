// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 14;
  localparam int SPARE_CYCLES = 256;
  localparam real PERIOD_NS = 10.0;
  localparam int PROGRESS_CYCLES = 256;
  localparam int MIN_COMPARED = 64;

  logic clk = 1'b0;
  logic [63:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic [2:0] out_tdest;
  logic [1:0] out_tid;
  logic out_tuser;
  logic cfg_tready;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Hold every functional input still, so that only the chains move
  scrx dut (
    .clk(clk),
    .rst_n(1'b1),
    .cap_tdata(32'd0),
    .cap_tvalid(1'b0),
    .cfg_tdata(32'd0),
    .cfg_tvalid(1'b0),
    .cfg_tlast(1'b0),
    .cfg_tready(cfg_tready),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tdest(out_tdest),
    .out_tid(out_tid),
    .out_tuser(out_tuser),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain table: bit 31 set for an inverting chain, length in bits 15:0
  logic [31:0] chain_info [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  string chain_file;
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;
  int seed;
  int failed_chains;

  // Count the samples of one chain that differ from its input delayed by a length
  function automatic int misses(int chain, int delay, bit inverted);
    int count;
    count = 0;
    for (int n = delay; n < cycles; n++)
      if (seen[n][chain] !== (sent[n - delay][chain] ^ inverted))
        count++;
    return count;
  endfunction

  // Find the delay and polarity that a failing chain shows, or a delay of -1
  task automatic measure(input int chain, output int delay, output bit inverted);
    delay = -1;
    inverted = 0;
    for (int candidate = 1; candidate <= cycles - MIN_COMPARED && delay < 0; candidate++)
      for (int polarity = 0; polarity < 2; polarity++)
        if (delay < 0 && misses(chain, candidate, polarity) == 0) begin
          delay = candidate;
          inverted = polarity;
        end
  endtask

  initial begin
    // Read the chain table
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains= file given");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++)
      chain_info[i] = 'x;
    $readmemh(chain_file, chain_info);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_info[i]) || chain_info[i][15:0] == 0) begin
        $display("SCAN FAIL: no length for chain %0d in %s", i, chain_file);
        $finish;
      end
      length[i] = chain_info[i][15:0];
      invert[i] = chain_info[i][31];
      if (length[i] > longest)
        longest = length[i];
    end
    cycles = longest + SPARE_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains longer than the bench allows (%0d cycles)", cycles);
      $finish;
    end
    $display("shifting %0d cycles through %0d chains of up to %0d flops", cycles, CHAINS, longest);

    // Shift a random pattern in, and sample scan_out before each edge. Each
    // input changes in one cycle of eight on average, which keeps the logic
    // behind the flops quiet and the simulation short.
    seed = 20;
    scan_in = $random(seed);
    for (int n = 0; n < cycles; n++) begin
      scan_in = scan_in ^ ($random(seed) & $random(seed) & $random(seed));
      sent[n] = scan_in;
      #(PERIOD_NS / 2.0);
      seen[n] = scan_out;
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      if (n % PROGRESS_CYCLES == 0 && n > 0) begin
        $display("cycle %0d of %0d", n, cycles);
        $fflush();
      end
    end

    // Check each chain's delay and polarity
    failed_chains = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int count;
      int delay;
      bit inverted;
      count = misses(i, length[i], invert[i]);
      if (count == 0) begin
        $display("chain %2d: length %0d, %0s, %0d bits compared, ok", i, length[i],
                 invert[i] ? "inverting" : "not inverting", cycles - length[i]);
      end else begin
        failed_chains++;
        measure(i, delay, inverted);
        if (delay < 0)
          $display("chain %2d: %0d of %0d bits wrong, and no length or polarity fits scan_out", i, count,
                   cycles - length[i]);
        else
          $display("chain %2d: %0d of %0d bits wrong; scan_out fits length %0d, %0s, not length %0d, %0s", i,
                   count, cycles - length[i], delay, inverted ? "inverting" : "not inverting", length[i],
                   invert[i] ? "inverting" : "not inverting");
      end
    end
    if (failed_chains > 0)
      $display("SCAN FAIL: %0d of %0d chains wrong", failed_chains, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule

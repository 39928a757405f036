// Four-state reset check

`timescale 1ns / 1ps

module scrx_xcheck_tb;

  localparam int MAX_LINES = 1 << 17;
  localparam int SHOWN = 10;
  localparam int PROGRESS_CYCLES = 1000;
  localparam logic [71:0] STIMULUS_UNUSED = 72'h0e_0000_0000_0000_0000;

  logic clk = 1'b0;
  logic rst_n;
  logic [31:0] cap_tdata;
  logic cap_tvalid;
  logic [31:0] cfg_tdata;
  logic cfg_tvalid;
  logic cfg_tlast;
  logic cfg_tready;
  logic [63:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic [2:0] out_tdest;
  logic [1:0] out_tid;
  logic out_tuser;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scrx dut (
    .clk(clk),
    .rst_n(rst_n),
    .cap_tdata(cap_tdata),
    .cap_tvalid(cap_tvalid),
    .cfg_tdata(cfg_tdata),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tlast(cfg_tlast),
    .cfg_tready(cfg_tready),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tdest(out_tdest),
    .out_tid(out_tid),
    .out_tuser(out_tuser),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [71:0] stimulus [MAX_LINES];
  logic [79:0] expected [MAX_LINES];
  string case_name;
  int lines;
  int last_line;
  bit armed;
  bit reset_sampled;
  int armed_cycle;
  int control_unknown;
  int data_unknown;
  int first_data_unknown;
  int mismatches;
  logic [88:0] outputs;

  // Report the control outputs that are unknown in one cycle
  function automatic void check_control(int cycle);
    string names;
    names = "";
    if ($isunknown(cfg_tready)) names = {names, " cfg_tready"};
    if ($isunknown(out_tvalid)) names = {names, " out_tvalid"};
    if ($isunknown(out_tlast)) names = {names, " out_tlast"};
    if ($isunknown(out_tdest)) names = {names, " out_tdest"};
    if ($isunknown(out_tid)) names = {names, " out_tid"};
    if ($isunknown(out_tuser)) names = {names, " out_tuser"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if (names != "") begin
      control_unknown++;
      if (control_unknown <= SHOWN)
        $display("UNKNOWN cycle %0d:%s", cycle, names);
    end
  endfunction

  // Report the data output separately, with its validity
  function automatic void check_data(int cycle);
    if (!$isunknown(out_tdata))
      return;
    data_unknown++;
    if (data_unknown == 1)
      first_data_unknown = cycle;
    if (data_unknown <= SHOWN)
      $display("UNKNOWN cycle %0d: out_tdata = 'h%h with out_tvalid %b", cycle, out_tdata, out_tvalid);
  endfunction

  // Compare with the expectation, to show that the model under test is the RTL
  function automatic void compare(int cycle);
    logic [79:0] want;
    logic [79:0] got;
    want = expected[cycle];
    if (!want[64])
      return;
    got = {cfg_tready, out_tuser, out_tlast, out_tvalid, 1'b0, out_tdest, 2'b00, out_tid, 3'b000, 1'b1, out_tdata};
    if (got !== want) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("MISMATCH cycle %0d: expected 'h%h, got 'h%h", cycle, want, got);
    end
  endfunction

  initial begin
    case_name = "reset_idle";
    void'($value$plusargs("case=%s", case_name));
    for (int i = 0; i < MAX_LINES; i++)
      stimulus[i] = STIMULUS_UNUSED;
    $readmemh({"tests/cases/", case_name, "/stimulus.hex"}, stimulus);
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expected);
    lines = 0;
    while (lines < MAX_LINES && stimulus[lines][67:65] == 3'b000)
      lines++;
    last_line = lines - 1;
    for (int i = lines - 1; i >= 0; i--)
      if (stimulus[i][64])
        last_line = i;
    if (lines == 0) begin
      $display("XCHECK FAIL: no stimulus read for case %s", case_name);
      $finish;
    end
    $display("case %s: %0d cycles", case_name, last_line + 1);

    // Drive each line half a period ahead of the edge that samples it, and
    // judge the outputs from the first edge that samples rst_n high after reset.
    scan_en = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle <= last_line; cycle++) begin
      cap_tdata = stimulus[cycle][31:0];
      cfg_tdata = stimulus[cycle][63:32];
      rst_n = stimulus[cycle][68];
      cap_tvalid = stimulus[cycle][69];
      cfg_tvalid = stimulus[cycle][70];
      cfg_tlast = stimulus[cycle][71];
      #0.5;
      if (cycle == 0) begin
        outputs = {cfg_tready, out_tdata, out_tvalid, out_tlast, out_tdest, out_tid, out_tuser, scan_out};
        $display("cycle 0: %0d of %0d output bits unknown before reset", $countbits(outputs, 1'bx, 1'bz),
                 $bits(outputs));
      end
      compare(cycle);
      if (armed) begin
        check_control(cycle);
        check_data(cycle);
      end
      if (rst_n === 1'b0)
        reset_sampled = 1;
      if (!armed && reset_sampled && rst_n === 1'b1) begin
        armed = 1;
        armed_cycle = cycle;
        $display("cycle %0d: rst_n sampled high, outputs checked from here", cycle);
      end
      if (cycle % PROGRESS_CYCLES == 0 && cycle > 0) begin
        $display("cycle %0d of %0d: %0d cycles with unknown control outputs, %0d with unknown out_tdata",
                 cycle, last_line + 1, control_unknown, data_unknown);
        $fflush();
      end
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end

    // Give the verdict
    $display("%0d cycles checked after reset: %0d with unknown control outputs, %0d with unknown out_tdata, %0d mismatches",
             last_line + 1 - armed_cycle, control_unknown, data_unknown, mismatches);
    if (data_unknown > 0)
      $display("FINDING: out_tdata unknown in %0d cycles, first at cycle %0d", data_unknown, first_data_unknown);
    if (!armed)
      $display("XCHECK FAIL: reset never released");
    else if (control_unknown > 0 || data_unknown > 0)
      $display("XCHECK FAIL: outputs unknown after reset");
    else if (mismatches > 0)
      $display("XCHECK FAIL: outputs differ from expect.hex");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule

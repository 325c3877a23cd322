`ifndef RPE_BANK_FILES
`define RPE_BANK_FILES 7
`endif

`timescale 1ns/1ps

module reset_bank_bench;

  localparam int RESET_CLK_EDGES = 16;
  localparam logic [2:0] BANK = 3'd5;
  localparam int REQUESTS = 64;
  localparam int IDLE_TIMEOUT = 1000;
  localparam int BIST_TIMEOUT = 8000;
  localparam int REPORT_LIMIT = 20;

  logic clk = 0;
  always #0.4444 clk = ~clk;

  logic        rst_n;
  logic [2:0]  cfg_bank_id = BANK;
  logic        req_valid;
  logic [3:0]  req_flags;
  logic [8:0]  req_severity;
  logic [15:0] req_epoch;
  logic [2:0]  req_poison;
  logic [23:0] req_key24;
  logic [15:0] req_key16;
  logic [7:0]  req_key8;
  wire  [2:0]  rsp_valid;
  wire  [2:0]  rsp_drop;
  wire  [39:0] rsp_score24;
  wire  [39:0] rsp_score16;
  wire  [39:0] rsp_score8;
  logic        bist_start;
  wire         bist_busy;
  wire         bist_done;
  wire  [`RPE_BANK_FILES-1:0] bist_fail;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [3:0]  scan_in = 0;
  wire  [3:0]  scan_out;

  rpe_bank dut (
    .clk(clk), .rst_n(rst_n), .cfg_bank_id(cfg_bank_id),
    .req_valid(req_valid), .req_flags(req_flags), .req_severity(req_severity), .req_epoch(req_epoch),
    .req_poison(req_poison), .req_key24(req_key24), .req_key16(req_key16), .req_key8(req_key8),
    .rsp_valid(rsp_valid), .rsp_drop(rsp_drop),
    .rsp_score24(rsp_score24), .rsp_score16(rsp_score16), .rsp_score8(rsp_score8),
    .bist_start(bist_start), .bist_busy(bist_busy), .bist_done(bist_done), .bist_fail(bist_fail),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  int unknown = 0;
  int samples = 0;
  int responses = 0;
  int done_samples = 0;
  int start_unknown = 0;
  bit checking = 0;

  function automatic void unknown_seen(string what);
    unknown++;
    if (unknown <= REPORT_LIMIT) $error("unknown %s at %t", what, $realtime);
  endfunction

  // controls in every cycle, data while its valid is high
  always @(negedge clk) if (checking) begin
    samples++;
    if ($isunknown(rsp_valid)) unknown_seen($sformatf("rsp_valid %b", rsp_valid));
    if ($isunknown(bist_busy)) unknown_seen("bist_busy");
    if ($isunknown(bist_done)) unknown_seen("bist_done");
    if (rsp_valid[0] === 1'b1 && ($isunknown(rsp_score24) || $isunknown(rsp_drop[0]))) unknown_seen("rsp_score24 or rsp_drop[0]");
    if (rsp_valid[1] === 1'b1 && ($isunknown(rsp_score16) || $isunknown(rsp_drop[1]))) unknown_seen("rsp_score16 or rsp_drop[1]");
    if (rsp_valid[2] === 1'b1 && ($isunknown(rsp_score8) || $isunknown(rsp_drop[2]))) unknown_seen("rsp_score8 or rsp_drop[2]");
    if (rsp_valid !== 3'b000) responses++;
    if (bist_done === 1'b1) begin
      done_samples++;
      if ($isunknown(bist_fail)) unknown_seen($sformatf("bist_fail %b", bist_fail));
    end
  end

  task automatic idle_inputs();
    req_valid = 0;
    req_flags = 'x;
    req_severity = 'x;
    req_poison = 'x;
    req_key24 = 'x;
    req_key16 = 'x;
    req_key8 = 'x;
  endtask

  // bist_busy rises a few cycles after the request or the reset, then falls
  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (bist_busy !== 1'b1 && waited < 16) begin
      @(posedge clk);
      waited++;
    end
    if (bist_busy !== 1'b1) $error("bist_busy did not rise after %s", what);
    waited = 0;
    while (bist_busy !== 1'b0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (bist_busy !== 1'b0) $error("bist_busy still high %0d cycles after %s", limit, what);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n = 'x;
    req_valid = 'x;
    req_flags = 'x;
    req_severity = 'x;
    req_epoch = 'x;
    req_poison = 'x;
    req_key24 = 'x;
    req_key16 = 'x;
    req_key8 = 'x;
    bist_start = 'x;
    #5.3;

    // the start is unknown, or the run is not four-state
    start_unknown = $isunknown(rsp_valid) + $isunknown(bist_busy) + $isunknown(bist_done);

    // rst_n at its minimum length, clock running
    rst_n = 0;
    repeat (RESET_CLK_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    idle_inputs();
    req_epoch = 16'd3;
    bist_start = 0;
    checking = 1;

    // requests after the table clear, every third one for this bank at each level
    wait_idle(IDLE_TIMEOUT, "reset");
    for (int count = 0; count < REQUESTS; count++) begin
      @(negedge clk);
      req_valid = 1;
      req_flags = 4'hf;
      req_severity = 9'($urandom);
      req_poison = 0;
      req_key24 = 24'($urandom);
      req_key16 = 16'($urandom);
      req_key8 = 8'($urandom);
      if (count % 3 == 0) begin
        req_key24[2:0] = BANK;
        req_key16[2:0] = BANK;
        req_key8[2:0] = BANK;
      end
    end
    @(negedge clk);
    idle_inputs();
    repeat (16) @(negedge clk);

    // memory BIST to its end, for bist_done and bist_fail
    bist_start = 1;
    @(negedge clk);
    bist_start = 0;
    wait_idle(BIST_TIMEOUT, "bist_start");
    repeat (8) @(negedge clk);

    $display("reset check: %0d start_unknown, %0d samples, %0d responses, %0d done_samples, %0d unknown",
             start_unknown, samples, responses, done_samples, unknown);
    $finish;
  end

endmodule

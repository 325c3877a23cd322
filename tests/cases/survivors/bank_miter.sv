module bank_miter #(
  parameter int RESET_EDGES = 15,
  parameter bit FAIL_WITH_DONE = 0
) (
  input logic         clk,
  input logic         rst_n,
  input logic [2:0]   cfg_bank_id,
  input logic         req_valid,
  input logic [3:0]   req_flags,
  input logic [8:0]   req_severity,
  input logic [15:0]  req_epoch,
  input logic [2:0]   req_poison,
  input logic [23:0]  req_key24,
  input logic [15:0]  req_key16,
  input logic [7:0]   req_key8,
  input logic         bist_start,
  input logic         test_mode,
  input logic         scan_en,
  input logic [3:0]   scan_in
);

  wire [2:0]   gold_rsp_valid, gate_rsp_valid;
  wire [2:0]   gold_rsp_drop, gate_rsp_drop;
  wire [39:0]  gold_rsp_score24, gate_rsp_score24;
  wire [39:0]  gold_rsp_score16, gate_rsp_score16;
  wire [39:0]  gold_rsp_score8, gate_rsp_score8;
  wire         gold_bist_busy, gate_bist_busy;
  wire         gold_bist_done, gate_bist_done;
  wire [6:0]   gold_bist_fail, gate_bist_fail;
  wire [3:0]   gold_scan_out, gate_scan_out;

  gold_unit gold (
    .clk(clk), .rst_n(rst_n), .cfg_bank_id(cfg_bank_id), .req_valid(req_valid), .req_flags(req_flags),
    .req_severity(req_severity), .req_epoch(req_epoch), .req_poison(req_poison), .req_key24(req_key24),
    .req_key16(req_key16), .req_key8(req_key8), .rsp_valid(gold_rsp_valid), .rsp_drop(gold_rsp_drop),
    .rsp_score24(gold_rsp_score24), .rsp_score16(gold_rsp_score16), .rsp_score8(gold_rsp_score8),
    .bist_start(bist_start), .bist_busy(gold_bist_busy), .bist_done(gold_bist_done), .bist_fail(gold_bist_fail),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(gold_scan_out)
  );

  gate_unit gate (
    .clk(clk), .rst_n(rst_n), .cfg_bank_id(cfg_bank_id), .req_valid(req_valid), .req_flags(req_flags),
    .req_severity(req_severity), .req_epoch(req_epoch), .req_poison(req_poison), .req_key24(req_key24),
    .req_key16(req_key16), .req_key8(req_key8), .rsp_valid(gate_rsp_valid), .rsp_drop(gate_rsp_drop),
    .rsp_score24(gate_rsp_score24), .rsp_score16(gate_rsp_score16), .rsp_score8(gate_rsp_score8),
    .bist_start(bist_start), .bist_busy(gate_bist_busy), .bist_done(gate_bist_done), .bist_fail(gate_bist_fail),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(gate_scan_out)
  );

  // functional and BIST modes
  always @* begin
    assume (!test_mode);
    assume (!scan_en);
  end

  reg [2:0] bank_id_held;
  reg started = 1'b0;

  always @(posedge clk) begin
    bank_id_held <= cfg_bank_id;
  end

  always @* begin
    if (started) assume (cfg_bank_id == bank_id_held);
  end

  // rst_n low at the first RESET_EDGES edges and for at least RESET_EDGES edges each time
  reg [4:0] low_edges = 5'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (rst_n) begin
      low_edges <= 5'd0;
    end else if (low_edges != RESET_EDGES) begin
      low_edges <= low_edges + 5'd1;
    end
  end

  always @* begin
    if (!started || (low_edges != 5'd0 && low_edges < RESET_EDGES)) assume (!rst_n);
  end

  // ports
  always @* begin
    assert (gold_rsp_valid == gate_rsp_valid);
    assert (gold_rsp_drop == gate_rsp_drop);
    assert (gold_rsp_score24 == gate_rsp_score24);
    assert (gold_rsp_score16 == gate_rsp_score16);
    assert (gold_rsp_score8 == gate_rsp_score8);
    assert (gold_bist_busy == gate_bist_busy);
    assert (gold_bist_done == gate_bist_done);
    assert (gold_scan_out == gate_scan_out);
    if (!FAIL_WITH_DONE || gold_bist_done) assert (gold_bist_fail == gate_bist_fail);
  end

endmodule

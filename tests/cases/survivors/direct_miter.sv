// The /8 level as the bank drives it. The select and the request fields come from
// rpe_bank_bist.sv and rpe_bank_request.sv, and the read data from a macro whose writes must
// match between the halves. The read port is a copy of the request inputs, so one free read
// word serves both halves.
module direct_miter #(
  parameter int RESET_EDGES = 15,
  parameter int SELECT_EDGES = 8,
  parameter bit GATE_ROTATE_ANY_SELECT = 0
) (
  input logic         clk,
  input logic         reset,
  input logic         select_next,
  input logic         request_serve,
  input logic [4:0]   request_set,
  input logic [3:0]   request_flags,
  input logic [8:0]   request_severity,
  input logic [34:0]  request_stamp,
  input logic         request_poison,
  input logic         window_rotate,
  input logic         window_clear,
  input logic [3:0]   request_step,
  input logic [45:0]  read_data
);

  wire         gold_read_enable, gate_read_enable;
  wire [4:0]   gold_read_address, gate_read_address;
  wire         gold_write_enable, gate_write_enable;
  wire [4:0]   gold_write_address, gate_write_address;
  wire [45:0]  gold_write_data, gate_write_data;
  wire         gold_rsp_valid, gate_rsp_valid;
  wire         gold_rsp_drop, gate_rsp_drop;
  wire [39:0]  gold_rsp_score, gate_rsp_score;

  // registered select of the engine, loaded from select_next and set in reset
  reg sram_select;

  always @(posedge clk) begin
    sram_select <= reset ? 1'b1 : select_next;
  end

  // events and service only while the engine is idle
  wire idle = !sram_select;
  wire gold_rotate = idle && window_rotate;
  wire gate_rotate = GATE_ROTATE_ANY_SELECT ? window_rotate : gold_rotate;
  wire request_clear = idle && window_clear;

  always @* begin
    assume (!(window_rotate && window_clear));
    if (!idle) assume (!request_serve);
  end

  gold_unit gold (
    .clk(clk), .reset(reset), .test_mode(1'b0), .select_next(select_next), .request_serve(request_serve),
    .request_set(request_set), .request_flags(request_flags), .request_severity(request_severity),
    .request_stamp(request_stamp), .request_poison(request_poison), .request_rotate(gold_rotate),
    .request_clear(request_clear), .request_step(request_step), .read_enable(gold_read_enable),
    .read_address(gold_read_address), .read_data(read_data), .write_enable(gold_write_enable),
    .write_address(gold_write_address), .write_data(gold_write_data), .rsp_valid(gold_rsp_valid),
    .rsp_drop(gold_rsp_drop), .rsp_score(gold_rsp_score)
  );

  gate_unit gate (
    .clk(clk), .reset(reset), .test_mode(1'b0), .select_next(select_next), .request_serve(request_serve),
    .request_set(request_set), .request_flags(request_flags), .request_severity(request_severity),
    .request_stamp(request_stamp), .request_poison(request_poison), .request_rotate(gate_rotate),
    .request_clear(request_clear), .request_step(request_step), .read_enable(gate_read_enable),
    .read_address(gate_read_address), .read_data(read_data), .write_enable(gate_write_enable),
    .write_address(gate_write_address), .write_data(gate_write_data), .rsp_valid(gate_rsp_valid),
    .rsp_drop(gate_rsp_drop), .rsp_score(gate_rsp_score)
  );

  // reset high from the first edge and for at least RESET_EDGES edges each time
  reg started = 1'b0;
  reg [4:0] reset_edges = 5'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!reset) begin
      reset_edges <= 5'd0;
    end else if (reset_edges != RESET_EDGES) begin
      reset_edges <= reset_edges + 5'd1;
    end
  end

  always @* begin
    if (!started || (reset_edges != 5'd0 && reset_edges < RESET_EDGES)) assume (reset);
  end

  // the engine holds the select for at least SELECT_EDGES edges once it is up
  reg [7:0] select_edges = 8'd0;

  always @(posedge clk) begin
    if (!sram_select) begin
      select_edges <= 8'd0;
    end else if (select_edges != SELECT_EDGES) begin
      select_edges <= select_edges + 8'd1;
    end
  end

  always @* begin
    if (!reset && sram_select && select_edges < SELECT_EDGES) assume (select_next);
  end

  // the macro takes address and data only with its enable
  always @* begin
    assert (gold_rsp_valid == gate_rsp_valid);
    assert (gold_rsp_drop == gate_rsp_drop);
    assert (gold_rsp_score == gate_rsp_score);
    assert (gold_read_enable == gate_read_enable);
    if (gold_read_enable) assert (gold_read_address == gate_read_address);
    assert (gold_write_enable == gate_write_enable);
    if (gold_write_enable) assert ({gold_write_address, gold_write_data} == {gate_write_address, gate_write_data});
  end

endmodule

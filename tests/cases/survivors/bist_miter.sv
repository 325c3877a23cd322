// The memory test engine as the bank drives it. The start flop copies rpe_bank_request.sv.
// Read data is shared until the halves' reads part, in enable or in row, and again from the
// next read that both make to the same row. Writes must match.
module bist_miter #(
  parameter int RESET_EDGES = 15,
  parameter bit FAIL_WITH_DONE = 0,
  parameter bit READ_AFTER_RESET = 0,
  parameter bit PROBES = 0
) (
  input logic             clk,
  input logic             reset,
  input logic             bist_start,
  input logic [575:0]     wide_shared,
  input logic [575:0]     wide_own,
  input logic [45:0]      narrow_shared,
  input logic [45:0]      narrow_own
);

  wire         gold_sram_select, gate_sram_select;
  wire         gold_sram_select_next, gate_sram_select_next;
  wire         gold_read_enable, gate_read_enable;
  wire         gold_narrow_read_enable, gate_narrow_read_enable;
  wire [6:0]   gold_read_address, gate_read_address;
  wire         gold_write_enable, gate_write_enable;
  wire         gold_narrow_write_enable, gate_narrow_write_enable;
  wire [6:0]   gold_write_address, gate_write_address;
  wire [2:0]   gold_write_bits, gate_write_bits;
  wire         gold_busy, gate_busy;
  wire         gold_done, gate_done;
  wire [9:0]   gold_fail, gate_fail;

  reg start;

  always @(posedge clk) begin
    start <= reset ? 1'b0 : bist_start;
  end

  // read data
  wire [7:0] gold_wide_read = {gold_read_enable, gold_read_enable ? gold_read_address : 7'd0};
  wire [7:0] gate_wide_read = {gate_read_enable, gate_read_enable ? gate_read_address : 7'd0};
  wire [5:0] gold_narrow_read = {gold_narrow_read_enable, gold_narrow_read_enable ? gold_read_address[4:0] : 5'd0};
  wire [5:0] gate_narrow_read = {gate_narrow_read_enable, gate_narrow_read_enable ? gate_read_address[4:0] : 5'd0};
  reg wide_parted = 1'b0;
  reg narrow_parted = 1'b0;

  always @(posedge clk) begin
    if (gold_wide_read != gate_wide_read) begin
      wide_parted <= 1'b1;
    end else if (gold_read_enable) begin
      wide_parted <= 1'b0;
    end
    if (gold_narrow_read != gate_narrow_read) begin
      narrow_parted <= 1'b1;
    end else if (gold_narrow_read_enable) begin
      narrow_parted <= 1'b0;
    end
  end

  gold_unit gold (
    .clk(clk), .reset(reset), .test_mode(1'b0), .start(start), .wide_read_data(wide_shared),
    .narrow_read_data(narrow_shared), .sram_select(gold_sram_select), .sram_select_next(gold_sram_select_next),
    .read_enable(gold_read_enable), .narrow_read_enable(gold_narrow_read_enable), .read_address(gold_read_address),
    .write_enable(gold_write_enable), .narrow_write_enable(gold_narrow_write_enable),
    .write_address(gold_write_address), .write_bit(gold_write_bits[0]), .odd_bit(gold_write_bits[1]),
    .parity_bit(gold_write_bits[2]), .busy(gold_busy), .done(gold_done), .fail(gold_fail)
  );

  gate_unit gate (
    .clk(clk), .reset(reset), .test_mode(1'b0), .start(start), .wide_read_data(wide_parted ? wide_own : wide_shared),
    .narrow_read_data(narrow_parted ? narrow_own : narrow_shared), .sram_select(gate_sram_select),
    .sram_select_next(gate_sram_select_next), .read_enable(gate_read_enable),
    .narrow_read_enable(gate_narrow_read_enable), .read_address(gate_read_address),
    .write_enable(gate_write_enable), .narrow_write_enable(gate_narrow_write_enable),
    .write_address(gate_write_address), .write_bit(gate_write_bits[0]), .odd_bit(gate_write_bits[1]),
    .parity_bit(gate_write_bits[2]), .busy(gate_busy), .done(gate_done), .fail(gate_fail)
  );

  // reset high from the first edge and for at least RESET_EDGES edges each time
  reg started = 1'b0;
  reg [4:0] reset_edges = 5'd0;
  reg reset_held = 1'b1;

  always @(posedge clk) begin
    started <= 1'b1;
    reset_held <= reset;
    if (!reset) begin
      reset_edges <= 5'd0;
    end else if (reset_edges != RESET_EDGES) begin
      reset_edges <= reset_edges + 5'd1;
    end
  end

  always @* begin
    if (!started || (reset_edges != 5'd0 && reset_edges < RESET_EDGES)) assume (reset);
  end

  // a run accepted since the last reset, as the engine's march flag
  reg launched = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      launched <= 1'b0;
    end else if (start && !gold_sram_select) begin
      launched <= 1'b1;
    end
  end

  always @* begin
    if (FAIL_WITH_DONE && launched) assert (gold_fail == gate_fail);
  end

  // helpers on the engine's checks, driven from inside the halves when PROBES is set
  wire probe_gold_check, probe_gate_check;
  wire probe_gold_check_narrow, probe_gate_check_narrow;
  wire probe_gold_march, probe_gate_march;

  always @* begin
    if (PROBES && launched && probe_gold_check) assert (!wide_parted);
    if (PROBES && launched && probe_gold_check_narrow) assert (!narrow_parted);
    if (PROBES && started) assert (probe_gold_march == launched && probe_gate_march == launched);
    if (PROBES && launched) assert ({probe_gold_check, probe_gold_check_narrow} == {probe_gate_check, probe_gate_check_narrow});
  end

  // ports
  // In reset the select is taken only by flops whose reset overrides it.
  wire read_compared = !READ_AFTER_RESET || (!reset && !reset_held);

  always @* begin
    assert (gold_sram_select == gate_sram_select);
    if (!reset) assert (gold_sram_select_next == gate_sram_select_next);
    assert (gold_busy == gate_busy);
    assert (gold_done == gate_done);
    if (!FAIL_WITH_DONE || gold_done) assert (gold_fail == gate_fail);
    if (read_compared) begin
      assert (gold_read_enable == gate_read_enable);
      assert (gold_narrow_read_enable == gate_narrow_read_enable);
      if (gold_read_enable || gold_narrow_read_enable) assert (gold_read_address == gate_read_address);
    end
    assert (gold_write_enable == gate_write_enable);
    assert (gold_narrow_write_enable == gate_narrow_write_enable);
    if (gold_write_enable || gold_narrow_write_enable) begin
      assert ({gold_write_address, gold_write_bits} == {gate_write_address, gate_write_bits});
    end
  end

endmodule

// Two facts about the engine's select that the /8 level miter takes as input rules: the
// select is a register of select_next, set in reset, and once up it stays up for at least
// SELECT_EDGES edges. Only the first copy is checked.
module bist_select #(
  parameter int RESET_EDGES = 15,
  parameter int SELECT_EDGES = 8,
  parameter bit RESET_AT_START = 1
) (
  input logic             clk,
  input logic             reset,
  input logic             bist_start,
  input logic [575:0]     wide_read_data,
  input logic [45:0]      narrow_read_data
);

  wire sram_select;
  wire sram_select_next;
  wire copy_select;
  wire copy_select_next;

  reg start;

  always @(posedge clk) begin
    start <= reset ? 1'b0 : bist_start;
  end

  gold_unit gold (
    .clk(clk), .reset(reset), .test_mode(1'b0), .start(start), .wide_read_data(wide_read_data),
    .narrow_read_data(narrow_read_data), .sram_select(sram_select), .sram_select_next(sram_select_next)
  );

  gate_unit gate (
    .clk(clk), .reset(reset), .test_mode(1'b0), .start(start), .wide_read_data(wide_read_data),
    .narrow_read_data(narrow_read_data), .sram_select(copy_select), .sram_select_next(copy_select_next)
  );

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
    if ((RESET_AT_START && !started) || (reset_edges != 5'd0 && reset_edges < RESET_EDGES)) assume (reset);
  end

  // select as a register of select_next
  reg select_expected;

  always @(posedge clk) begin
    select_expected <= reset ? 1'b1 : sram_select_next;
  end

  always @* begin
    if (started) assert (sram_select == select_expected);
  end

  // select held once up, counted as in the /8 level miter
  reg [7:0] select_edges = 8'd0;

  always @(posedge clk) begin
    if (!sram_select) begin
      select_edges <= 8'd0;
    end else if (select_edges != SELECT_EDGES) begin
      select_edges <= select_edges + 8'd1;
    end
  end

  always @* begin
    if (!reset && sram_select && select_edges < SELECT_EDGES) assert (sram_select_next);
  end

endmodule

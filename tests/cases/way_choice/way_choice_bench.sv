module way_choice_bench
  import rpe_pkg::*;
#(
  parameter int LEVEL = 24,
  parameter bit RELATIONS = 1'b1,
  localparam int SETS = (LEVEL == 24) ? SETS24 : SETS16,
  localparam int KEY_TAG_BITS = (LEVEL == 24) ? KEY24_TAG_BITS : KEY16_TAG_BITS,
  localparam int STAMP_BITS = (LEVEL == 24) ? STAMP24_BITS : STAMP16_BITS,
  localparam int WORD_BITS = (LEVEL == 24) ? WORD24_BITS : WORD16_BITS,
  localparam int PAD_BITS = (LEVEL == 24) ? 0 : PAD16_BITS,
  localparam int ROWS = 128,
  localparam int SET_BITS = $clog2(SETS),
  localparam int MACROS = WAYS * SETS / ROWS,
  localparam int SHIFT_BITS = $clog2(SCORE_BITS + 1),
  localparam int SUM_BITS = SCORE_BITS + $clog2(CLASSES)
) (
  input logic                             reset,
  input logic                             test_mode,
  input logic                             select_next,
  input logic                             request_serve,
  input logic [SET_BITS-1:0]              request_set,
  input logic [KEY_TAG_BITS-1:0]          request_tag,
  input logic [CLASSES-1:0]               request_flags,
  input logic [SEVERITY_BITS-1:0]         request_severity,
  input logic [STAMP_BITS-1:0]            request_stamp,
  input logic                             request_poison,
  input logic                             request_rotate,
  input logic                             request_clear,
  input logic [SHIFT_BITS-1:0]            request_step,
  input logic [MACROS-1:0][WORD_BITS-1:0] read_data
);

  logic clk;

  step_clock u_clock (
    .clk(clk)
  );

  rpe_bank_assoc #(
    .SETS(SETS),
    .KEY_TAG_BITS(KEY_TAG_BITS),
    .STAMP_BITS(STAMP_BITS),
    .WORD_BITS(WORD_BITS),
    .PAD_BITS(PAD_BITS),
    .ROWS(ROWS)
  ) u_bank (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .select_next(select_next),
    .request_serve(request_serve),
    .request_set(request_set),
    .request_tag(request_tag),
    .request_flags(request_flags),
    .request_severity(request_severity),
    .request_stamp(request_stamp),
    .request_poison(request_poison),
    .request_rotate(request_rotate),
    .request_clear(request_clear),
    .request_step(request_step),
    .read_enable(),
    .read_address(),
    .read_data(read_data),
    .write_enable(),
    .write_address(),
    .write_data(),
    .rsp_valid(),
    .rsp_drop(),
    .rsp_score()
  );

  // sums of the entries the update stage sees, the written way's replaced
  logic [WAYS-1:0][SUM_BITS-1:0] update_sum;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      update_sum[way] = '0;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        update_sum[way] = update_sum[way] + SUM_BITS'(u_bank.way_decayed[way][class_index*SCORE_BITS +: SCORE_BITS]);
      end
    end
  end

  logic [1:0] reference_way;

  way_choice_reference #(
    .SUM_BITS(SUM_BITS)
  ) u_reference (
    .hit(u_bank.way_hit),
    .ok(u_bank.g_way_choice.way_ok),
    .sum(update_sum),
    .way(reference_way)
  );

  // start from a reset edge
  logic settled = 1'b0;

  always_comb begin
    if (!settled) begin
      assume (reset);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      settled <= 1'b1;
    end
  end

  // register relations the choice relies on
  logic [WAYS-1:0][SUM_BITS-1:0] view_sum;
  logic sums_match;

  always_comb begin
    sums_match = 1'b1;
    for (int way = 0; way < WAYS; way++) begin
      view_sum[way] = '0;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        view_sum[way] = view_sum[way] + SUM_BITS'(u_bank.view_decayed[way][class_index*SCORE_BITS +: SCORE_BITS]);
      end
      sums_match = sums_match && u_bank.g_way_choice.view_sum[way] == view_sum[way];
    end
  end

  // a set never holds a tag twice, so two hit ways are left out
  logic single_hit;

  assign single_hit = (u_bank.way_hit & (u_bank.way_hit - 1'b1)) == '0;

  // The relations are proved from reset by induction. The choice is then checked in a single
  // step with every register free, assuming only the relations.
  if (RELATIONS) begin : g_relations
    always_comb begin
      if (settled && u_bank.view_valid) begin
        assert (sums_match);
        assert (!u_bank.view_previous_same_set || u_bank.update_way < WAYS);
      end
    end
  end else begin : g_choice
    always_comb begin
      if (u_bank.view_valid) begin
        assume (sums_match);
        assume (!u_bank.view_previous_same_set || u_bank.update_way < WAYS);
        if (single_hit) begin
          assert (u_bank.g_way_choice.way_next == reference_way);
        end
      end
    end
  end

endmodule

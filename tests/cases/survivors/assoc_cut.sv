// The /24 and /16 levels are identical in both halves, so their outputs are shared and their
// inputs must match. Read data enters a level only through its fetch stage, which loads in
// the cycle after a request is served, so read data is compared in those cycles alone. The
// select is taken only by flops whose reset overrides it, so it is not compared in reset.
module rpe_bank_assoc
  import rpe_pkg::*;
#(
  parameter int SETS = SETS24,
  parameter int KEY_TAG_BITS = KEY24_TAG_BITS,
  parameter int STAMP_BITS = STAMP24_BITS,
  parameter int WORD_BITS = WORD24_BITS,
  parameter int PAD_BITS = 0,
  parameter int ROWS = 128,
  localparam int SET_BITS = $clog2(SETS),
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int MACROS = WAYS * SETS / ROWS,
  localparam int SHIFT_BITS = $clog2(SCORE_BITS + 1)
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                test_mode,
  input  logic                                select_next,
  input  logic                                request_serve,
  input  logic [SET_BITS-1:0]                 request_set,
  input  logic [KEY_TAG_BITS-1:0]             request_tag,
  input  logic [CLASSES-1:0]                  request_flags,
  input  logic [SEVERITY_BITS-1:0]            request_severity,
  input  logic [STAMP_BITS-1:0]               request_stamp,
  input  logic                                request_poison,
  input  logic                                request_rotate,
  input  logic                                request_clear,
  input  logic [SHIFT_BITS-1:0]               request_step,
  output logic [MACROS-1:0]                   read_enable,
  output logic [ROW_BITS-1:0]                 read_address,
  input  logic [MACROS-1:0][WORD_BITS-1:0]    read_data,
  output logic [MACROS-1:0]                   write_enable,
  output logic [ROW_BITS-1:0]                 write_address,
  output logic [WORD_BITS-1:0]                write_data,
  output logic                                rsp_valid,
  output logic                                rsp_drop,
  output logic [SCORES_BITS-1:0]              rsp_score
);

  localparam int INPUT_BITS = 5 + SET_BITS + KEY_TAG_BITS + CLASSES + SEVERITY_BITS + STAMP_BITS + 1 + 2 + SHIFT_BITS + MACROS * WORD_BITS;
  localparam int OUTPUT_BITS = 2 * MACROS + 2 * ROW_BITS + WORD_BITS + 2 + SCORES_BITS;

  (* keep *) logic [INPUT_BITS-1:0] cut_observe;
  (* keep *) logic [INPUT_BITS-1:0] cut_observe_peer;
  (* keep *) logic [OUTPUT_BITS-1:0] cut_shared;
  logic lookup_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_serve;
    end
  end

  assign cut_observe = {reset, test_mode, reset ? 1'b0 : select_next, request_serve, lookup_valid, request_set, request_tag,
                        request_flags, request_severity, request_stamp, request_poison, request_rotate,
                        request_clear, request_step, lookup_valid ? read_data : '0};
  assign {read_enable, read_address, write_enable, write_address, write_data, rsp_valid, rsp_drop, rsp_score} = cut_shared;

  always_comb begin
    assert (cut_observe == cut_observe_peer);
  end

endmodule

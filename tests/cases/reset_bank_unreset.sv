// a stand-in for the bank's ports whose bist_done register has no reset,
// which the four-state reset check must find
module rpe_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  cfg_bank_id,
  input  logic        req_valid,
  input  logic [3:0]  req_flags,
  input  logic [8:0]  req_severity,
  input  logic [15:0] req_epoch,
  input  logic [2:0]  req_poison,
  input  logic [23:0] req_key24,
  input  logic [15:0] req_key16,
  input  logic [7:0]  req_key8,
  output logic [2:0]  rsp_valid,
  output logic [2:0]  rsp_drop,
  output logic [39:0] rsp_score24,
  output logic [39:0] rsp_score16,
  output logic [39:0] rsp_score8,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [6:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd8;
      bist_busy <= 1'b0;
      bist_fail <= '0;
      rsp_valid <= '0;
      rsp_drop <= '0;
      rsp_score24 <= '0;
      rsp_score16 <= '0;
      rsp_score8 <= '0;
    end else begin
      if (bist_start) count <= 4'd8;
      else if (count != 0) count <= count - 4'd1;
      bist_busy <= count != 0;
      if (count == 1) bist_done <= 1'b1;
      rsp_valid[0] <= req_valid && req_key24[2:0] == cfg_bank_id;
      rsp_valid[1] <= req_valid && req_key16[2:0] == cfg_bank_id;
      rsp_valid[2] <= req_valid && req_key8[2:0] == cfg_bank_id;
      rsp_drop <= '0;
      rsp_score24 <= req_valid ? {4{1'b0, req_severity}} : '0;
      rsp_score16 <= req_valid ? {4{1'b0, req_severity}} : '0;
      rsp_score8 <= req_valid ? {4{1'b0, req_severity}} : '0;
    end
  end

  assign scan_out = '0;
endmodule

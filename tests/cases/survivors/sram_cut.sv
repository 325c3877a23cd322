// The two miter halves see the same read data until their reads part, either in enable or in
// row, and again from the next read that both make to the same row. Writes must match.
module sram_cut #(
  parameter int ROW_BITS = 7,
  parameter int BITS = 64
) (
  input  logic                clk,
  input  logic                read_enable,
  input  logic [ROW_BITS-1:0] read_address,
  output logic [BITS-1:0]     read_data,
  input  logic                write_enable,
  input  logic [ROW_BITS-1:0] write_address,
  input  logic [BITS-1:0]     write_data
);

  (* keep *) logic [ROW_BITS:0] cut_read;
  (* keep *) logic [ROW_BITS:0] cut_read_peer;
  (* keep *) logic [ROW_BITS+BITS:0] cut_observe;
  (* keep *) logic [ROW_BITS+BITS:0] cut_observe_peer;
  (* keep *) logic [BITS-1:0] cut_shared;
  (* keep *) logic [BITS-1:0] cut_own;
  logic parted = 1'b0;

  assign cut_read = {read_enable, read_enable ? read_address : '0};
  assign cut_observe = {write_enable, write_enable ? {write_address, write_data} : '0};

  always_ff @(posedge clk) begin
    if (cut_read != cut_read_peer) begin
      parted <= 1'b1;
    end else if (read_enable) begin
      parted <= 1'b0;
    end
  end

  assign read_data = parted ? cut_own : cut_shared;

  always_comb begin
    assert (cut_observe == cut_observe_peer);
  end

endmodule

module rpe_sram_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  sram_cut #(.ROW_BITS(7), .BITS(64)) u_cut (.*);

endmodule

module rpe_sram_32x46 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  sram_cut #(.ROW_BITS(5), .BITS(46)) u_cut (.*);

endmodule

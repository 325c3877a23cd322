module way_choice_reference #(
  parameter int SUM_BITS = 12
) (
  input  logic [2:0]               hit,
  input  logic [2:0]               ok,
  input  logic [2:0][SUM_BITS-1:0] sum,
  output logic [1:0]               way
);

  logic [1:0] first_lower;
  logic [SUM_BITS-1:0] first_sum;
  logic [1:0] least;

  // two compares, lower way kept on a tie
  assign first_lower = (sum[1] < sum[0]) ? 2'd1 : 2'd0;
  assign first_sum = first_lower[0] ? sum[1] : sum[0];
  assign least = (sum[2] < first_sum) ? 2'd2 : first_lower;

  always_comb begin
    if (hit[0]) begin
      way = 2'd0;
    end else if (hit[1]) begin
      way = 2'd1;
    end else if (hit[2]) begin
      way = 2'd2;
    end else if (!ok[0]) begin
      way = 2'd0;
    end else if (!ok[1]) begin
      way = 2'd1;
    end else if (!ok[2]) begin
      way = 2'd2;
    end else begin
      way = least;
    end
  end

endmodule

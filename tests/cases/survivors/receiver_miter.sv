module receiver_miter #(
  parameter int RESET_EDGES = 15,
  parameter bit HCLK_RUNNING = 1
) (
  input logic         clk,
  input logic         core_rst_n,
  input logic         test_mode,
  input logic         transfer_request,
  input logic [136:0] transfer_set,
  input logic         arm_used
);

  wire         gold_transfer_ack, gate_transfer_ack;
  wire         gold_config_missing, gate_config_missing;
  wire         gold_arm_applied, gate_arm_applied;
  wire         gold_cfg_load, gate_cfg_load;
  wire [136:0] gold_cfg, gate_cfg;

  gold_unit gold (
    .clk(clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .transfer_request(transfer_request),
    .transfer_set(transfer_set), .transfer_ack(gold_transfer_ack), .config_missing(gold_config_missing),
    .arm_used(arm_used), .arm_applied(gold_arm_applied), .cfg_load(gold_cfg_load),
    .cfg_epoch(gold_cfg[15:0]), .cfg_weights(gold_cfg[63:16]), .cfg_thresholds(gold_cfg[133:64]), .cfg_arm(gold_cfg[136:134])
  );

  gate_unit gate (
    .clk(clk), .core_rst_n(core_rst_n), .test_mode(test_mode), .transfer_request(transfer_request),
    .transfer_set(transfer_set), .transfer_ack(gate_transfer_ack), .config_missing(gate_config_missing),
    .arm_used(arm_used), .arm_applied(gate_arm_applied), .cfg_load(gate_cfg_load),
    .cfg_epoch(gate_cfg[15:0]), .cfg_weights(gate_cfg[63:16]), .cfg_thresholds(gate_cfg[133:64]), .cfg_arm(gate_cfg[136:134])
  );

  always @* begin
    assume (!test_mode);
  end

  // core reset low at the first RESET_EDGES edges and for at least RESET_EDGES edges each time
  reg started = 1'b0;
  reg [4:0] low_edges = 5'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (core_rst_n) begin
      low_edges <= 5'd0;
    end else if (low_edges != RESET_EDGES) begin
      low_edges <= low_edges + 5'd1;
    end
  end

  always @* begin
    if (!started || (low_edges != 5'd0 && low_edges < RESET_EDGES)) assume (!core_rst_n);
  end

  // With hclk running the fabric side sees the core reset and withdraws the request, which
  // it raises again only after it has seen the core out of reset. At the receiver the request
  // is then low from at least three edges before the end of the reset until the first edge
  // after it.
  reg [1:0] low_request_edges = 2'd0;
  reg in_reset = 1'b0;

  always @(posedge clk) begin
    in_reset <= !core_rst_n;
    if (core_rst_n) begin
      low_request_edges <= 2'd0;
    end else if (!transfer_request && low_request_edges != 2'd3) begin
      low_request_edges <= low_request_edges + 2'd1;
    end else if (low_request_edges != 2'd0 && low_request_edges != 2'd3) begin
      low_request_edges <= low_request_edges + 2'd1;
    end
  end

  always @* begin
    if (HCLK_RUNNING) begin
      if (!core_rst_n && low_request_edges != 2'd0) assume (!transfer_request);
      if (in_reset && core_rst_n) assume (!transfer_request);
      if (in_reset && low_request_edges != 2'd3) assume (!core_rst_n);
    end
  end

  // the datapath takes the set only after cfg_load, and its reset values while the core is in reset
  reg loaded = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      loaded <= 1'b0;
    end else if (gold_cfg_load) begin
      loaded <= 1'b1;
    end
  end

  always @* begin
    assert (gold_transfer_ack == gate_transfer_ack);
    assert (gold_config_missing == gate_config_missing);
    assert (gold_arm_applied == gate_arm_applied);
    assert (gold_cfg_load == gate_cfg_load);
    if (loaded) assert (gold_cfg == gate_cfg);
  end

endmodule

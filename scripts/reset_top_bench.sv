`timescale 1ns/1ps

module reset_top_bench;

  localparam int RESET_CLK_EDGES = 16;
  localparam int RESET_HCLK_EDGES = 2;
  localparam real RESET_TCK_NS = 20.0;
  localparam int DESCRIPTORS = 48;
  localparam int READY_TIMEOUT = 4000;
  localparam int REPORT_LIMIT = 20;

  logic clk = 0;
  logic hclk = 0;
  logic tck = 0;
  always #0.4444 clk = ~clk;
  always #1.0 hclk = ~hclk;
  always #10.0 tck = ~tck;

  logic        rst_n;
  logic        desc_valid;
  logic [63:0] desc_data;
  wire         engine_ready;
  wire         verdict_valid;
  wire  [31:0] verdict_data;
  logic        hresetn;
  logic        hsel;
  logic [7:0]  haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  wire         tdo;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [4:0]  scan_in = 0;
  wire  [4:0]  scan_out;

  rpe_top dut (
    .clk(clk), .rst_n(rst_n),
    .desc_valid(desc_valid), .desc_data(desc_data), .engine_ready(engine_ready),
    .verdict_valid(verdict_valid), .verdict_data(verdict_data),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hready), .hreadyout(hreadyout), .hrdata(hrdata), .hresp(hresp),
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // a single zero-wait slave: the bus is ready but in its data phase
  logic data_phase = 0;
  logic read_phase = 0;
  assign hready = data_phase ? hreadyout : 1'b1;

  int unknown = 0;
  int samples = 0;
  int verdicts = 0;
  int reads = 0;
  int tdo_samples = 0;
  int start_unknown = 0;
  bit core_out = 0;
  bit fabric_out = 0;
  bit tap_out = 0;

  function automatic void unknown_seen(string what);
    unknown++;
    if (unknown <= REPORT_LIMIT) $error("unknown %s at %t", what, $realtime);
  endfunction

  // core outputs, from the end of rst_n
  always @(negedge clk) if (core_out) begin
    samples++;
    if ($isunknown(engine_ready)) unknown_seen("engine_ready");
    if ($isunknown(verdict_valid)) unknown_seen("verdict_valid");
    if (verdict_valid === 1'b1) begin
      verdicts++;
      if ($isunknown(verdict_data)) unknown_seen($sformatf("verdict_data %h", verdict_data));
    end
  end

  // fabric outputs, from the end of hresetn
  always @(negedge hclk) if (fabric_out) begin
    samples++;
    if ($isunknown(hreadyout)) unknown_seen("hreadyout");
    if ($isunknown(hresp)) unknown_seen("hresp");
  end

  // tdo, from the end of trst_n
  always @(posedge tck) if (tap_out) begin
    tdo_samples++;
    if ($isunknown(tdo)) unknown_seen("tdo");
  end

  // resets together, each at its minimum length, clocks running
  initial begin
    $timeformat(-9, 3, " ns", 0);
    rst_n = 'x;
    hresetn = 'x;
    trst_n = 'x;
    desc_valid = 'x;
    desc_data = 'x;
    hsel = 'x;
    haddr = 'x;
    htrans = 'x;
    hwrite = 'x;
    hsize = 'x;
    hwdata = 'x;
    tms = 'x;
    tdi = 'x;
    #5.3;

    // the start is unknown, or the run is not four-state
    start_unknown = $isunknown(engine_ready) + $isunknown(verdict_valid) + $isunknown(hreadyout)
                  + $isunknown(hresp) + $isunknown(tdo);
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    fork
      begin
        repeat (RESET_CLK_EDGES) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        desc_valid = 0;
        core_out = 1;
      end
      begin
        repeat (RESET_HCLK_EDGES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1;
        hsel = 0;
        htrans = 0;
        hwrite = 0;
        hsize = 0;
        fabric_out = 1;
      end
      begin
        #(RESET_TCK_NS);
        trst_n = 1;
        tms = 1;
        tdi = 0;
        tap_out = 1;
      end
    join
  end

  // AHB-Lite transfer, one at a time; data inputs stay unknown outside their phase
  task automatic ahb(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    @(posedge hclk);
    while (hready !== 1'b1) @(posedge hclk);
    @(negedge hclk);
    hsel = 0;
    htrans = 0;
    haddr = 'x;
    hwrite = 0;
    data_phase = 1;
    read_phase = !write;
    if (write) hwdata = data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      if ($isunknown(hreadyout)) begin
        unknown_seen("hreadyout in a data phase");
        break;
      end
      @(posedge hclk);
    end
    read_data = hrdata;
    if (!write) begin
      reads++;
      if ($isunknown(hrdata) && hresp === 1'b0) unknown_seen($sformatf("hrdata %h of read 0x%02h", hrdata, address));
    end
    #0.1;
    data_phase = 0;
    read_phase = 0;
    hwdata = 'x;
  endtask

  task automatic tap_step(bit mode, bit data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  logic [31:0] value;
  logic [31:0] idcode;

  initial begin
    wait (fabric_out && core_out && tap_out);

    // configuration, committed to the core
    ahb(1, 8'h10, 32'h0000_8421, value);
    ahb(1, 8'h20, 32'h0100_0080, value);
    ahb(1, 8'h30, 32'h0000_0003, value);
    ahb(1, 8'h08, 32'h0000_0001, value);
    ahb(0, 8'h00, 'x, value);
    ahb(0, 8'h04, 'x, value);
    ahb(0, 8'h3c, 'x, value);

    fork
      // descriptors once the engine takes them
      begin
        int waited = 0;
        while (engine_ready !== 1'b1 && waited < READY_TIMEOUT) begin
          @(posedge clk);
          waited++;
        end
        if (engine_ready !== 1'b1) $error("engine_ready did not rise within %0d cycles of the commit", READY_TIMEOUT);
        for (int count = 0; count < DESCRIPTORS; count++) begin
          @(negedge clk);
          desc_valid = 1;
          desc_data = {$urandom, $urandom};
          desc_data[31:28] = 4'hf;
        end
        @(negedge clk);
        desc_valid = 0;
        desc_data = 'x;
        repeat (40) @(posedge clk);
      end

      // the identification code through the TAP
      begin
        tap_step(0, 0);
        tap_step(1, 0);
        tap_step(0, 0);
        tap_step(0, 0);
        for (int position = 0; position < 32; position++) begin
          tap_step(position == 31, 0);
          @(posedge tck);
          idcode[position] = tdo;
        end
        tap_step(1, 0);
        tap_step(0, 0);
        repeat (4) @(posedge tck);
      end
    join

    ahb(0, 8'h40, 'x, value);
    ahb(0, 8'h44, 'x, value);

    $display("reset check: %0d start_unknown, %0d samples, %0d tdo_samples, %0d verdicts, %0d reads, %0d unknown, idcode %h",
             start_unknown, samples, tdo_samples, verdicts, reads, unknown, idcode);
    $finish;
  end

endmodule

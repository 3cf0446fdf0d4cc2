`timescale 1ns/1ps
module reset_xcheck_tb;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  always #4.115 clk = ~clk;
  always #10 ring_clk = ~ring_clk;

  wire         rec_ready;
  wire [31:0]  fs_araddr;
  wire         fs_arlen;
  wire         fs_arvalid;
  wire         fs_rready;
  wire [31:0]  fs_awaddr;
  wire         fs_awvalid;
  wire [127:0] fs_wdata;
  wire         fs_wvalid;
  wire         fs_bready;
  wire         host_irq;
  wire [3:0]   host_status;
  wire [7:0]   ring_out_data;
  wire         ring_out_valid;
  wire [8:0]   scan_out;

  // idle inputs: no beat, no read data or response, and no channel ready, so a control flop without
  // a reset keeps its unknown instead of being cleared by a handshake
  conceal_deblock dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rec_valid      (1'b0),
    .rec_ready      (rec_ready),
    .rec_pixels     (128'd0),
    .rec_side       (64'd0),
    .fs_araddr      (fs_araddr),
    .fs_arlen       (fs_arlen),
    .fs_arvalid     (fs_arvalid),
    .fs_arready     (1'b0),
    .fs_rdata       (128'd0),
    .fs_rresp       (2'd0),
    .fs_rlast       (1'b0),
    .fs_rvalid      (1'b0),
    .fs_rready      (fs_rready),
    .fs_awaddr      (fs_awaddr),
    .fs_awvalid     (fs_awvalid),
    .fs_awready     (1'b0),
    .fs_wdata       (fs_wdata),
    .fs_wvalid      (fs_wvalid),
    .fs_wready      (1'b0),
    .fs_bresp       (2'd0),
    .fs_bvalid      (1'b0),
    .fs_bready      (fs_bready),
    .host_irq       (host_irq),
    .host_status    (host_status),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  integer unknown = 0;
  reg checking = 1'b0;

  task report(input [8*16-1:0] name);
    begin
      if (unknown < 10)
        $display("%0.2f ns: %0s is unknown", $realtime, name);
      unknown = unknown + 1;
    end
  endtask

  always @(negedge clk)
    if (checking) begin
      if (^rec_ready === 1'bx)
        report("rec_ready");
      if (^fs_arvalid === 1'bx)
        report("fs_arvalid");
      if (^fs_rready === 1'bx)
        report("fs_rready");
      if (^fs_awvalid === 1'bx)
        report("fs_awvalid");
      if (^fs_wvalid === 1'bx)
        report("fs_wvalid");
      if (^fs_bready === 1'bx)
        report("fs_bready");
      if (^host_irq === 1'bx)
        report("host_irq");
      if (^host_status === 1'bx)
        report("host_status");
    end

  always @(negedge ring_clk)
    if (checking) begin
      if (^ring_out_valid === 1'bx)
        report("ring_out_valid");
      else if (ring_out_valid && ^ring_out_data === 1'bx)
        report("ring_out_data");
    end

  // both resets for 200 ns, then ten ring cycles to settle and a 2 us watch
  initial begin
    #200;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #200;
    checking = 1'b1;
    #2000;
    checking = 1'b0;
    if (unknown != 0)
      $display("reset xcheck FAIL: %0d unknown samples", unknown);
    else
      $display("reset xcheck PASS");
    $finish;
  end
endmodule

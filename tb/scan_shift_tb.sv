`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int EXTRA = 64;
  localparam int HALF_PERIOD = 20;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  // mode shift with both resets released; functional inputs idle
  conceal_deblock dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .rec_valid      (1'b0),
    .rec_ready      (),
    .rec_pixels     (128'd0),
    .rec_side       (64'd0),
    .fs_araddr      (),
    .fs_arlen       (),
    .fs_arvalid     (),
    .fs_arready     (1'b0),
    .fs_rdata       (128'd0),
    .fs_rresp       (2'd0),
    .fs_rlast       (1'b0),
    .fs_rvalid      (1'b0),
    .fs_rready      (),
    .fs_awaddr      (),
    .fs_awvalid     (),
    .fs_awready     (1'b0),
    .fs_wdata       (),
    .fs_wvalid      (),
    .fs_wready      (1'b0),
    .fs_bresp       (2'd0),
    .fs_bvalid      (1'b0),
    .fs_bready      (),
    .host_irq       (),
    .host_status    (),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  function automatic logic [31:0] advance(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h04c1_1db7 : 32'd0);
  endfunction

  int length [CHAINS];
  int invert [CHAINS];
  int errors [CHAINS];
  int returned [CHAINS];
  logic [31:0] sent [CHAINS];
  logic [31:0] expected [CHAINS];
  int cycles;
  int failed;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d given", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 0;
      sent[chain] = 32'h1234_5679 * (chain + 1);
      expected[chain] = sent[chain];
      errors[chain] = 0;
      returned[chain] = 0;
      if (2 * length[chain] + EXTRA > cycles)
        cycles = 2 * length[chain] + EXTRA;
    end

    // the bit driven in cycle c must leave the chain in cycle c + length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < 2 * length[chain] + EXTRA) begin
          if (scan_out[chain] !== (expected[chain][31] ^ invert[chain][0])) begin
            if (errors[chain] == 0)
              $display("chain %0d: first mismatch in cycle %0d, scan_out %b", chain, cycle, scan_out[chain]);
            errors[chain]++;
          end
          returned[chain]++;
          expected[chain] = advance(expected[chain]);
        end
        if (cycle < length[chain] + EXTRA) begin
          scan_in[chain] = sent[chain][31];
          sent[chain] = advance(sent[chain]);
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      @(posedge clk);
      #(HALF_PERIOD / 2);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits returned, %0d mismatches", chain, length[chain], returned[chain], errors[chain]);
      if (errors[chain] != 0)
        failed++;
    end
    if (failed != 0)
      $display("scan shift FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("scan shift PASS");
    $finish;
  end
endmodule

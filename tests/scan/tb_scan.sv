// Scan shift testbench

`timescale 1ns / 1ps

module tb_scan;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam real HALF_PERIOD = 2.5;

  logic        clk = 1'b0;
  logic        lite_clk = 1'b0;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          longest;
  int          mismatches [CHAINS];
  int          checked [CHAINS];

  // Drive every functional input to a constant
  iue u_dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .lite_clk       (lite_clk),
    .lite_rst_n     (1'b1),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tlast   (1'b0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks at 200 MHz in phase, as the tester does
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) lite_clk = ~lite_clk;

  // Pattern bit k of a chain, from a fixed hash so that no chain repeats another
  function automatic bit pattern(int chain, int k);
    logic [31:0] x;
    x = 32'(k) * 32'h9e37_79b1 ^ 32'(chain + 1) * 32'h85eb_ca6b;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  // Read the chain lengths that the trace of the layout found
  task automatic read_chains();
    string path;
    int    handle;
    int    chain;
    int    chain_length;
    int    chain_inverted;
    int    found;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    found = 0;
    longest = 0;
    while ($fscanf(handle, "%d %d %d\n", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1) begin
        $fatal(1, "bad line in %s: chain %0d length %0d", path, chain, chain_length);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      if (chain_length > longest) begin
        longest = chain_length;
      end
      found++;
    end
    $fclose(handle);
    if (found != CHAINS) begin
      $fatal(1, "%s lists %0d chains, %0d expected", path, found, CHAINS);
    end
  endtask

  // Shift from the first edge and compare each output with the bit shifted in a chain length earlier
  // scan_en rises with the first pattern bit, so a register on scan_en would lose the first bits of every chain.
  initial begin
    int passed;
    int failed;
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      checked[chain] = 0;
      $display("chain %0d: %0d flops%s", chain, length[chain], inverted[chain] ? ", inverting" : "");
    end

    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end

    for (int edge_count = 1; edge_count < longest + PATTERN_BITS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int k;
        k = edge_count - length[chain];
        if (k >= 0 && k < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, k) ^ inverted[chain])) begin
            if (mismatches[chain] < 4) begin
              $display("ERROR chain %0d: bit %0d came out as %b after %0d shifts", chain, k, scan_out[chain], length[chain]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
      if (edge_count % 500 == 0) begin
        $display("shifted %0d of %0d cycles", edge_count, longest + PATTERN_BITS - 1);
      end
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] == PATTERN_BITS) begin
        passed++;
        $display("chain %0d PASS: %0d bits out after %0d shifts", chain, checked[chain], length[chain]);
      end else begin
        failed++;
        $display("chain %0d FAIL: %0d of %0d bits wrong", chain, mismatches[chain], checked[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("FAIL");
      $fatal(1, "scan shift failed on %0d chains", failed);
    end
    $display("PASS");
    $finish;
  end

endmodule

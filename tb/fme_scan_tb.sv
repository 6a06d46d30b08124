// Scan shift check of the fme gate-level netlist.
module fme_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;    // cycles compared past the longest chain

  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  wire  [7:0]   scan_out;

  int           length [CHAINS];
  int           mismatches [CHAINS];
  int           first_mismatch [CHAINS];
  bit           shifted [CHAINS][];
  int           cycles;
  string        failed;

  fme dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .ref_valid   (1'b0),
    .ref_ready   (),
    .ref_data    (64'h0),
    .ref_chan    (2'h0),
    .cmd_valid   (1'b0),
    .cmd_ready   (),
    .cmd_data    (48'h0),
    .mb_valid    (1'b0),
    .mb_ready    (),
    .mb_data     (64'h0),
    .res_valid   (),
    .res_data    (),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    // CHAIN LENGTHS
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN_FLUSH FAIL no length given for chain %0d", chain);
        $fatal(1);
      end
      cycles = length[chain] > cycles ? length[chain] : cycles;
    end
    cycles += MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted[chain] = new[cycles];
      mismatches[chain] = 0;
    end

    // SHIFT
    // Both clocks run in phase with a 40 ns period. Inputs change and
    // outputs are sampled in the low phase, after `cycle` rising edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== shifted[chain][cycle - length[chain]]) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
        shifted[chain][cycle] = 1'($urandom);
        scan_in[chain] = shifted[chain][cycle];
      end
      #10;
      clk = 1'b1;
      apb_pclk = 1'b1;
      #20;
      clk = 1'b0;
      apb_pclk = 1'b0;
    end

    // RESULT
    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: length %0d, %0d bits compared, pass", chain, length[chain], cycles - length[chain]);
      end else begin
        $display("chain %0d: length %0d, %0d of %0d bits wrong, first at cycle %0d, FAIL", chain, length[chain],
                 mismatches[chain], cycles - length[chain], first_mismatch[chain]);
        failed = {failed, $sformatf(" chain %0d", chain)};
      end
    end
    if (failed == "") begin
      $display("SCAN_FLUSH PASS");
    end else begin
      $display("SCAN_FLUSH FAIL%s", failed);
    end
    $finish;
  end

endmodule

// CLOCK GATE
// The Liberty reader leaves out the integrated clock gate, so it is modelled
// here as a latch that is transparent while CLK is low.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

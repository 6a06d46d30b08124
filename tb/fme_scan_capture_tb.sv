// Scan capture check of the fme gate-level netlist through its clock gates.
module fme_scan_capture_tb #(
  parameter int FLOPS = 1,
  parameter int GATES = 1,
  parameter int MACROS = 1
);

  localparam int CHAINS = 8;
  localparam int SHOWN = 12;     // mismatches printed in full
  localparam int DENSITY [3] = '{8, 1, 15};  // ones in sixteen loaded bits

  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = 8'h00;
  wire  [7:0]   scan_out;

  logic         ref_valid = 1'b0;
  logic [63:0]  ref_data = 64'h0;
  logic [1:0]   ref_chan = 2'h0;
  logic         cmd_valid = 1'b0;
  logic [47:0]  cmd_data = 48'h0;
  logic         mb_valid = 1'b0;
  logic [63:0]  mb_data = 64'h0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'h0;
  logic [31:0]  apb_pwdata = 32'h0;

  // scan cell table
  int           length [CHAINS];
  bit           chain_inverted [CHAINS];
  int           chain_flop [CHAINS][];
  int           flop_chain [FLOPS];
  int           flop_position [FLOPS];
  bit           flop_inverted [FLOPS];
  int           flop_gate [FLOPS];     // -1 on the ungated clock
  string        flop_name [FLOPS];
  string        gate_name [GATES];

  // pins sampled before the capture edge
  bit [FLOPS-1:0] d_sample [3];
  bit [GATES-1:0] gate_sample [3];
  bit [FLOPS-1:0] d_pin;
  bit [GATES-1:0] gate_open;
  logic [63:0]  macro_data [MACROS];

  bit           shifted [CHAINS][];
  bit           loaded [FLOPS];
  bit           expected [FLOPS];
  int           patterns;
  int           captured;      // pattern of the last capture
  int           cycles;

  // tallies
  int           open_count [GATES];
  int           closed_count [GATES];
  int           open_changed [GATES];
  int           closed_changed [GATES];
  int           gate_mismatches [GATES];
  int           gate_macro_dependent [GATES];
  int           captured_changed [FLOPS];
  int           held_changed [FLOPS];
  int           chain_mismatches [CHAINS];
  longint       compared;
  longint       macro_dependent;
  int           ungated_mismatches;
  int           mismatches;
  string        failed;

  fme dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .ref_valid   (ref_valid),
    .ref_ready   (),
    .ref_data    (ref_data),
    .ref_chan    (ref_chan),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (),
    .cmd_data    (cmd_data),
    .mb_valid    (mb_valid),
    .mb_ready    (),
    .mb_data     (mb_data),
    .res_valid   (),
    .res_data    (),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // sample_pins(step) and drive_macros(invert), written from the scan cell table
  `include "scan_probes.svh"

  function automatic string gate_of(int flop);
    return flop_gate[flop] < 0 ? "ungated" : gate_name[flop_gate[flop]];
  endfunction

  task automatic stop(string reason);
    $display("SCAN_CAPTURE FAIL %s", reason);
    $fatal(1);
  endtask

  // SCAN CELL TABLE
  task automatic read_table(string path);
    int    file;
    int    count;
    int    flops;
    int    gates;
    int    macros;
    int    chain;
    int    position;
    int    inverted;
    int    index;
    string kind;
    string text;
    string name;

    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("cannot read %s", path));
    end
    flops = 0;
    gates = 0;
    macros = 0;
    while ($fscanf(file, "%s", kind) == 1) begin
      case (kind)
        "chain": begin
          count = $fscanf(file, "%d %d %d", chain, position, inverted);
          if (count != 3 || chain < 0 || chain >= CHAINS || position < 1) begin
            stop($sformatf("bad chain line in %s", path));
          end
          length[chain] = position;
          chain_inverted[chain] = inverted[0];
          chain_flop[chain] = new[position];
          for (int slot = 0; slot < position; slot++) begin
            chain_flop[chain][slot] = -1;
          end
        end
        "gate": begin
          count = $fscanf(file, "%d %s", index, name);
          if (count != 2 || index != gates || gates >= GATES) begin
            stop($sformatf("bad gate line in %s", path));
          end
          gate_name[gates++] = name;
        end
        "macro": begin
          count = $fscanf(file, "%s %s", text, name);
          if (count != 2 || macros >= MACROS) begin
            stop($sformatf("bad macro line in %s", path));
          end
          macros++;
        end
        "flop": begin
          count = $fscanf(file, "%d %d %d %s %s", chain, position, inverted, text, name);
          if (count != 5 || flops >= FLOPS || chain < 0 || chain >= CHAINS || position < 0
              || position >= length[chain] || chain_flop[chain][position] != -1) begin
            stop($sformatf("bad flop line in %s", path));
          end
          flop_chain[flops] = chain;
          flop_position[flops] = position;
          flop_inverted[flops] = inverted[0];
          flop_gate[flops] = text == "-" ? -1 : text.atoi();
          if (text != "-" && (flop_gate[flops] < 0 || flop_gate[flops] >= GATES)) begin
            stop($sformatf("flop %s has gate '%s'", name, text));
          end
          flop_name[flops] = name;
          chain_flop[chain][position] = flops++;
        end
        default: stop($sformatf("unknown line '%s' in %s", kind, path));
      endcase
    end
    $fclose(file);
    if (flops != FLOPS || gates != GATES || macros != MACROS) begin
      stop($sformatf("%s lists %0d flops, %0d gates and %0d macros, built for %0d, %0d and %0d", path,
                     flops, gates, macros, FLOPS, GATES, MACROS));
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      if (chain_flop[chain].size() == 0) begin
        stop($sformatf("no chain %0d in %s", chain, path));
      end
      for (int slot = 0; slot < length[chain]; slot++) begin
        if (chain_flop[chain][slot] < 0) begin
          stop($sformatf("chain %0d has no flop at position %0d", chain, slot));
        end
      end
    end
  endtask

  // CLOCK CYCLE
  // Both clocks run in phase with a 40 ns period. Scan inputs change 10 ns
  // into the low phase and the rising edge follows 10 ns later.
  task automatic edge_and_low();
    clk = 1'b1;
    apb_pclk = 1'b1;
    #20;
    clk = 1'b0;
    apb_pclk = 1'b0;
  endtask

  // SHIFT
  // Unloads the last capture while the next pattern goes in, with `ones` in
  // sixteen of its bits set. scan_out shows the flop at position
  // length - 1 - cycle before edge `cycle`.
  task automatic shift(bit unload, int ones);
    int flop;
    bit seen;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #10;
      scan_en = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (unload && cycle < length[chain]) begin
          flop = chain_flop[chain][length[chain] - 1 - cycle];
          seen = scan_out[chain] ^ chain_inverted[chain] ^ flop_inverted[flop];
          if (seen !== expected[flop]) begin
            report_mismatch(flop, seen);
          end
          compared++;
        end
        shifted[chain][cycle] = $urandom_range(15) < ones;
        scan_in[chain] = shifted[chain][cycle];
      end
      #10;
      edge_and_low();
    end
  endtask

  task automatic report_mismatch(int flop, bit seen);
    int    gate;
    string state;

    gate = flop_gate[flop];
    state = gate < 0 ? "" : gate_open[gate] ? " open" : " closed";
    if (mismatches < SHOWN) begin
      $display("mismatch: pattern %0d, %s (chain %0d, position %0d, %s%s) D %0d, loaded %0d, expected %0d, unloaded %0d",
               captured, flop_name[flop], flop_chain[flop], flop_position[flop], gate_of(flop), state, d_pin[flop],
               loaded[flop], expected[flop], seen);
    end
    mismatches++;
    chain_mismatches[flop_chain[flop]]++;
    if (gate < 0) begin
      ungated_mismatches++;
    end else begin
      gate_mismatches[gate]++;
    end
  endtask

  // CAPTURE
  // scan_en drops for one edge. The macro outputs are held at random
  // values, since a two-state simulation cannot leave them unknown, and are
  // inverted once to find the D pins and gate enables that depend on them.
  task automatic capture(int pattern, int ones);
    bit    changed [GATES];
    bit    is_changed;
    string open_gates;

    #10;
    scan_en = 1'b0;
    foreach (macro_data[macro]) begin
      macro_data[macro] = {$urandom, $urandom};
    end
    for (int step = 0; step < 3; step++) begin
      drive_macros(step == 1);
      #3;
      sample_pins(step);
    end
    if (d_sample[2] != d_sample[0] || gate_sample[2] != gate_sample[0]) begin
      stop("D pins or gate enables differ with the same macro outputs");
    end
    macro_dependent += $countones(d_sample[0] ^ d_sample[1]);
    for (int gate = 0; gate < GATES; gate++) begin
      gate_macro_dependent[gate] += gate_sample[0][gate] != gate_sample[1][gate];
    end

    // The latch of an integrated gate is transparent while CLK is low, so
    // with SCE low the gate passes the edge exactly when GATE is high now.
    d_pin = d_sample[2];
    gate_open = gate_sample[2];
    foreach (changed[gate]) begin
      changed[gate] = 1'b0;
    end
    foreach (loaded[flop]) begin
      loaded[flop] = shifted[flop_chain[flop]][cycles - 1 - flop_position[flop]] ^ flop_inverted[flop];
      is_changed = d_pin[flop] != loaded[flop];
      if (flop_gate[flop] < 0 || gate_open[flop_gate[flop]]) begin
        expected[flop] = d_pin[flop];
        captured_changed[flop] += is_changed;
      end else begin
        expected[flop] = loaded[flop];
        held_changed[flop] += is_changed;
      end
      if (flop_gate[flop] >= 0 && is_changed) begin
        changed[flop_gate[flop]] = 1'b1;
      end
    end
    open_gates = "";
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_open[gate]) begin
        open_count[gate]++;
        open_changed[gate] += changed[gate];
      end else begin
        closed_count[gate]++;
        closed_changed[gate] += changed[gate];
      end
      open_gates = {open_gates, gate_open[gate] ? "1" : "0"};
    end
    $display("pattern %0d: %0d in 16 bits set, gates open %s", pattern, ones, open_gates);
    captured = pattern;
    #1;
    edge_and_low();
  endtask

  initial begin
    string path;
    string unseen;
    string side;
    int    uncaptured;
    int    unheld;
    int    file;
    string note;

    if (!$value$plusargs("cells=%s", path)) begin
      stop("no scan cell table given (+cells=)");
    end
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1) begin
      stop("no pattern count given (+patterns=)");
    end
    read_table(path);
    cycles = 0;
    foreach (length[chain]) begin
      cycles = length[chain] > cycles ? length[chain] : cycles;
    end
    foreach (shifted[chain]) begin
      shifted[chain] = new[cycles];
    end
    $display("%0d flops on %0d chains, %0d clock gates, %0d macros, %0d patterns", FLOPS, CHAINS, GATES,
             MACROS, patterns);

    // PATTERNS
    // Patterns are loaded with one in two, one in sixteen and fifteen in
    // sixteen bits set, in turn. With one in two alone the lane and
    // interpolator gates, whose enables are wide ORs of valid flags, are
    // never seen closed. The functional inputs take new random values with
    // each load and both resets stay released. Half the APB addresses fall
    // on LAMBDA, so the held access also loads.
    compared = 0;
    macro_dependent = 0;
    mismatches = 0;
    ungated_mismatches = 0;
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns) begin
        {ref_valid, cmd_valid, mb_valid, apb_psel, apb_penable, apb_pwrite} = 6'($urandom);
        ref_data = {$urandom, $urandom};
        ref_chan = 2'($urandom);
        cmd_data = {16'($urandom), $urandom};
        mb_data = {$urandom, $urandom};
        apb_paddr = $urandom_range(1) ? 12'($urandom) : 12'h100 + 12'(4 * $urandom_range(51));
        apb_pwdata = $urandom;
      end
      shift(pattern > 0, pattern == patterns ? 0 : DENSITY[pattern % 3]);
      if (pattern < patterns) begin
        capture(pattern, DENSITY[pattern % 3]);
      end
    end

    // GATES
    unseen = "";
    foreach (gate_name[gate]) begin
      note = gate_macro_dependent[gate] > 0 ? ", enable depends on the macros" : "";
      $display("gate %s: open %0d (%0d with a change), closed %0d (%0d with a change), %0d mismatches%s",
               gate_name[gate], open_count[gate], open_changed[gate], closed_count[gate], closed_changed[gate],
               gate_mismatches[gate], note);
      side = open_changed[gate] == 0 ? "open" : "closed";
      if (open_changed[gate] == 0 || closed_changed[gate] == 0) begin
        $display("gate %s: never seen %s with a flop behind it whose D differs from its loaded value",
                 gate_name[gate], side);
        unseen = {unseen, $sformatf("; %s never seen %s", gate_name[gate], side)};
      end
    end
    $display("ungated: %0d mismatches", ungated_mismatches);

    // FLOPS
    // A flop whose D never differed from its loaded value behind an open
    // gate cannot show a capture, and behind a closed gate cannot show a hold.
    uncaptured = 0;
    unheld = 0;
    file = 0;
    if ($value$plusargs("unshown=%s", path)) begin
      file = $fopen(path, "w");
    end
    foreach (flop_name[flop]) begin
      uncaptured += captured_changed[flop] == 0;
      unheld += flop_gate[flop] >= 0 && held_changed[flop] == 0;
      if (file != 0 && (captured_changed[flop] == 0 || (flop_gate[flop] >= 0 && held_changed[flop] == 0))) begin
        $fdisplay(file, "%s %s capture %0d hold %0d", flop_name[flop], gate_of(flop), captured_changed[flop],
                  held_changed[flop]);
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
    $display("flops: %0d captures compared, %0d of them with a D pin that depends on the macro outputs",
             compared, macro_dependent);
    $display("flops: %0d never show a capture, %0d gated flops never show a hold", uncaptured, unheld);

    // RESULT
    failed = "";
    if (mismatches > 0) begin
      failed = $sformatf("; %0d mismatches on chains", mismatches);
      foreach (chain_mismatches[chain]) begin
        if (chain_mismatches[chain] > 0) begin
          failed = {failed, $sformatf(" %0d", chain)};
        end
      end
      foreach (gate_mismatches[gate]) begin
        if (gate_mismatches[gate] > 0) begin
          failed = {failed, $sformatf(", %0d behind %s", gate_mismatches[gate], gate_name[gate])};
        end
      end
      if (ungated_mismatches > 0) begin
        failed = {failed, $sformatf(", %0d on the ungated clock", ungated_mismatches)};
      end
    end
    if (compared != longint'(patterns) * FLOPS) begin
      failed = {failed, $sformatf("; %0d of %0d captures compared", compared, longint'(patterns) * FLOPS)};
    end
    failed = {failed, unseen};
    foreach (chain_mismatches[chain]) begin
      $display("chain %0d: length %0d, %0d mismatches", chain, length[chain], chain_mismatches[chain]);
    end
    if (failed == "") begin
      $display("SCAN_CAPTURE PASS");
    end else begin
      $display("SCAN_CAPTURE FAIL %s", failed.substr(2, failed.len() - 1));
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

// SRAM MACROS
// Black boxes whose output the testbench holds through `held`.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_DLY,
  input  [7:0]  A_ADDR,
  input         A_WEN,
  input         A_REN,
  input         A_MEN,
  input  [63:0] A_BM,
  input         A_CLK,
  input  [63:0] A_DIN,
  input         A_BIST_EN,
  input  [7:0]  A_BIST_ADDR,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input         A_BIST_MEN,
  input  [63:0] A_BIST_BM,
  input         A_BIST_CLK,
  input  [63:0] A_BIST_DIN,
  output [63:0] A_DOUT
);

  logic [63:0] held = 64'h0;

  assign A_DOUT = held;

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_DLY,
  input  [5:0]  A_ADDR,
  input         A_WEN,
  input         A_REN,
  input         A_MEN,
  input  [63:0] A_BM,
  input         A_CLK,
  input  [63:0] A_DIN,
  input         A_BIST_EN,
  input  [5:0]  A_BIST_ADDR,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input         A_BIST_MEN,
  input  [63:0] A_BIST_BM,
  input         A_BIST_CLK,
  input  [63:0] A_BIST_DIN,
  output [63:0] A_DOUT
);

  logic [63:0] held = 64'h0;

  assign A_DOUT = held;

endmodule

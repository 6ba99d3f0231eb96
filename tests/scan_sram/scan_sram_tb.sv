`timescale 1ns / 1ps

module scan_sram_tb;

  localparam int CHAINS = 16;
  localparam int REGISTER_CHAIN = 15;
  localparam int EXTRA_BITS = 32;
  localparam int MACROS = 20;
  localparam int RAW_MACROS = 16;
  localparam int PHASES = 3;

  remosaic_tb bench ();

  wire clk_pix = bench.clk_pix;
  wire clk_reg = bench.clk_reg;
  wire [15:0] scan_out = bench.scan_out;

  // macro pins, by their instance names in the scan netlist
  wire [MACROS-1:0] macro_clk;
  wire [MACROS-1:0] macro_enable;
  wire [MACROS-1:0] macro_write;
  string names [MACROS];

  `define WATCH(index, path, name) \
    assign macro_clk[index] = bench.dut.path .clk; \
    assign macro_enable[index] = bench.dut.path .ce_in; \
    assign macro_write[index] = bench.dut.path .we_in; \
    initial names[index] = name;

  `WATCH(0, \u_raw_buffer.u_group0.u_bank0.u_ram , "u_raw_buffer.u_group0.u_bank0")
  `WATCH(1, \u_raw_buffer.u_group0.u_bank1.u_ram , "u_raw_buffer.u_group0.u_bank1")
  `WATCH(2, \u_raw_buffer.u_group0.u_bank2.u_ram , "u_raw_buffer.u_group0.u_bank2")
  `WATCH(3, \u_raw_buffer.u_group0.u_bank3.u_ram , "u_raw_buffer.u_group0.u_bank3")
  `WATCH(4, \u_raw_buffer.u_group1.u_bank0.u_ram , "u_raw_buffer.u_group1.u_bank0")
  `WATCH(5, \u_raw_buffer.u_group1.u_bank1.u_ram , "u_raw_buffer.u_group1.u_bank1")
  `WATCH(6, \u_raw_buffer.u_group1.u_bank2.u_ram , "u_raw_buffer.u_group1.u_bank2")
  `WATCH(7, \u_raw_buffer.u_group1.u_bank3.u_ram , "u_raw_buffer.u_group1.u_bank3")
  `WATCH(8, \u_raw_buffer.u_group2.u_bank0.u_ram , "u_raw_buffer.u_group2.u_bank0")
  `WATCH(9, \u_raw_buffer.u_group2.u_bank1.u_ram , "u_raw_buffer.u_group2.u_bank1")
  `WATCH(10, \u_raw_buffer.u_group2.u_bank2.u_ram , "u_raw_buffer.u_group2.u_bank2")
  `WATCH(11, \u_raw_buffer.u_group2.u_bank3.u_ram , "u_raw_buffer.u_group2.u_bank3")
  `WATCH(12, \u_raw_buffer.u_group3.u_bank0.u_ram , "u_raw_buffer.u_group3.u_bank0")
  `WATCH(13, \u_raw_buffer.u_group3.u_bank1.u_ram , "u_raw_buffer.u_group3.u_bank1")
  `WATCH(14, \u_raw_buffer.u_group3.u_bank2.u_ram , "u_raw_buffer.u_group3.u_bank2")
  `WATCH(15, \u_raw_buffer.u_group3.u_bank3.u_ram , "u_raw_buffer.u_group3.u_bank3")
  `WATCH(16, \u_guide_buffer.u_bank0.u_ram , "u_guide_buffer.u_bank0")
  `WATCH(17, \u_guide_buffer.u_bank1.u_ram , "u_guide_buffer.u_bank1")
  `WATCH(18, \u_guide_buffer.u_bank2.u_ram , "u_guide_buffer.u_bank2")
  `WATCH(19, \u_guide_buffer.u_bank3.u_ram , "u_guide_buffer.u_bank3")

  `undef WATCH

  // phases: 0 before the shift, 1 shift, 2 capture cycles up to the reset, 3 reset and frame
  int phase = 0;
  int shift_from;
  int capture_min;
  int seed;
  int lengths [CHAINS];
  int flops;

  longint writes [MACROS][PHASES];
  longint edges [MACROS][PHASES];

  for (genvar i = 0; i < MACROS; i++) begin : watch
    always @(posedge macro_clk[i]) begin
      if (phase >= 1 && phase <= PHASES) begin
        edges[i][phase - 1]++;
        if (macro_enable[i] === 1'b1 && macro_write[i] === 1'b1) writes[i][phase - 1]++;
      end
    end
  end

  // shift through one chain

  int chain_edges [CHAINS];
  int chain_mismatches [CHAINS];
  int chain_first_mismatch [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // A chain of n SDFH stages shows bit k of its input after edge k + n, inverted when n is odd.
  // The input is driven and the output compared at falling edges, for as long as scan_en is high.
  task automatic shift_chain(input int chain);
    int length;
    int count;
    logic [31:0] state;
    logic sent [$];
    logic expected;
    length = lengths[chain];
    count = 0;
    if (chain == REGISTER_CHAIN) @(negedge clk_reg);
    else @(negedge clk_pix);
    state = 32'h9E3779B9 ^ (32'(chain + 1) * 32'h85EBCA77) ^ (32'(seed) * 32'hC2B2AE3D);
    while (bench.scan_en === 1'b1) begin
      if (count >= length) begin
        expected = sent.pop_front() ^ length[0];
        if (scan_out[chain] !== expected) begin
          chain_mismatches[chain]++;
          if (chain_first_mismatch[chain] < 0) chain_first_mismatch[chain] = count;
        end
      end
      state = xorshift(state);
      sent.push_back(state[0]);
      bench.scan_in[chain] = state[0];
      count++;
      chain_edges[chain] = count;
      if (chain == REGISTER_CHAIN) @(negedge clk_reg);
      else @(negedge clk_pix);
    end
  endtask

  function automatic bit chains_done();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_edges[chain] < lengths[chain] + EXTRA_BITS) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic fail(input string message);
    $display("SHIFT FAIL %s", message);
    $finish;
  endtask

  int shift_end_cycle = -1;
  int reset_cycle = -1;

  initial begin
    int total_length;
    int length;
    for (int i = 0; i < MACROS; i++) begin
      for (int p = 0; p < PHASES; p++) begin
        writes[i][p] = 0;
        edges[i][p] = 0;
      end
    end
    if (!$value$plusargs("shift_from=%d", shift_from)) shift_from = 100;
    if (!$value$plusargs("capture=%d", capture_min)) capture_min = 16;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    total_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1)
        fail($sformatf("no length for chain %0d", chain));
      lengths[chain] = length;
      total_length += length;
      chain_edges[chain] = 0;
      chain_mismatches[chain] = 0;
      chain_first_mismatch[chain] = -1;
    end
    if (!$value$plusargs("flops=%d", flops)) flops = -1;
    if (flops != total_length)
      fail($sformatf("the chains hold %0d stages, the netlist %0d scan flops", total_length, flops));

    wait (bench.loaded);
    wait (bench.cycle >= shift_from);
    @(negedge clk_pix);
    if (bench.rst_pix_n !== 1'b1 || bench.rst_reg_n !== 1'b1)
      fail($sformatf("a reset is still low at cycle %0d, where the shift starts", bench.cycle));

    // shift, with the SRAM gates held open by scan_en
    phase = 1;
    bench.scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        shift_chain(chain);
      join_none
      #0;
    end
    do @(negedge clk_pix); while (!chains_done());

    // scan_en falls at a falling edge of clk_pix, and each gate keeps whatever its enable register
    // was left at, so the capture cycles can still write the macros
    bench.scan_en = 1'b0;
    bench.scan_in = '0;
    shift_end_cycle = bench.cycle;
    phase = 2;
    $display("shift of %0d chains ended at cycle %0d", CHAINS, shift_end_cycle);
  end

  // the run's own reset after the shift, which must leave room for the capture cycles
  initial begin
    wait (phase >= 1);
    @(negedge bench.rst_pix_n);
    reset_cycle = bench.cycle;
    if (phase < 2) fail($sformatf("rst_pix_n fell at cycle %0d, during the shift", reset_cycle));
    if (reset_cycle - shift_end_cycle < capture_min)
      fail($sformatf("rst_pix_n fell %0d cycles after scan_en, fewer than %0d", reset_cycle - shift_end_cycle,
                     capture_min));
    phase = 3;
    $display("rst_pix_n fell at cycle %0d, %0d cycles after scan_en", reset_cycle, reset_cycle - shift_end_cycle);
  end

  // report

  final begin
    longint kind_writes [2][PHASES];
    int unwritten;
    int bad_chains;
    string verdict;
    int k;
    kind_writes = '{'{0, 0, 0}, '{0, 0, 0}};
    unwritten = 0;
    bad_chains = 0;

    $display("scan shift, seed %0d: macro writes by phase (shift, capture, from the reset on)", seed);
    for (int i = 0; i < MACROS; i++) begin
      k = i < RAW_MACROS ? 0 : 1;
      for (int p = 0; p < PHASES; p++) kind_writes[k][p] += writes[i][p];
      if (writes[i][0] == 0) unwritten++;
      $display("  %-36s %6s %8d %8d %8d   clock edges in shift %0d", names[i], k == 0 ? "raw" : "guide", writes[i][0],
               writes[i][1], writes[i][2], edges[i][0]);
    end
    $display("  all raw macros %22d %8d %8d", kind_writes[0][0], kind_writes[0][1], kind_writes[0][2]);
    $display("  all guide macros %20d %8d %8d", kind_writes[1][0], kind_writes[1][1], kind_writes[1][2]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_mismatches[chain] > 0) begin
        bad_chains++;
        $display("  chain %0d (%0d stages): %0d of %0d bits out wrong, the first at edge %0d", chain, lengths[chain],
                 chain_mismatches[chain], chain_edges[chain] - lengths[chain], chain_first_mismatch[chain]);
      end
    end

    if (phase < 2)
      verdict = "the run ended before the shift did";
    else if (bad_chains > 0)
      verdict = $sformatf("%0d chains did not shift their bits out unchanged", bad_chains);
    else if (unwritten > 0)
      verdict = $sformatf("%0d macros were not written during the shift", unwritten);
    else if (phase < 3)
      verdict = "no rst_pix_n after the shift";
    else
      verdict = "";

    if (verdict == "")
      $display("SHIFT PASS seed %0d: %0d chains shifted for %0d clk_pix edges, %0d raw and %0d guide macro writes in the shift, %0d and %0d in %0d capture cycles, then reset at cycle %0d",
               seed, CHAINS, chain_edges[0], kind_writes[0][0], kind_writes[1][0], kind_writes[0][1], kind_writes[1][1],
               reset_cycle - shift_end_cycle, reset_cycle);
    else
      $display("SHIFT FAIL %s", verdict);
  end

endmodule

`timescale 1ns / 1ps

module gate_watch_tb;

  localparam int GATES = 13;
  localparam int SHOWN_PER_GATE = 3;

  remosaic_tb bench ();

  wire clk_pix = bench.clk_pix;
  wire scan_en = bench.scan_en;
  wire [GATES-1:0] gated_clk;
  string names [GATES];
  int unit_gate [GATES];

  // a copy is judged against its unit's gate, and a unit gate against itself
  `define WATCH(index, unit, path) \
    assign gated_clk[index] = bench.dut.path.gated_clk; \
    initial begin \
      names[index] = `"path`"; \
      unit_gate[index] = unit; \
    end

  // raw buffer and its bank pair copies
  `WATCH(0, 0, u_raw_buffer.u_clock_gate)
  `WATCH(1, 0, u_raw_buffer.u_group0.u_clock_gate_pair0)
  `WATCH(2, 0, u_raw_buffer.u_group0.u_clock_gate_pair1)
  `WATCH(3, 0, u_raw_buffer.u_group1.u_clock_gate_pair0)
  `WATCH(4, 0, u_raw_buffer.u_group1.u_clock_gate_pair1)
  `WATCH(5, 0, u_raw_buffer.u_group2.u_clock_gate_pair0)
  `WATCH(6, 0, u_raw_buffer.u_group2.u_clock_gate_pair1)
  `WATCH(7, 0, u_raw_buffer.u_group3.u_clock_gate_pair0)
  `WATCH(8, 0, u_raw_buffer.u_group3.u_clock_gate_pair1)

  // refinement and its output copy
  `WATCH(9, 9, u_refine.u_clock_gate)
  `WATCH(10, 9, u_refine.u_clock_gate_output)

  // single gates
  `WATCH(11, 11, u_row_select.u_clock_gate)
  `WATCH(12, 12, u_window.u_clock_gate)

  `undef WATCH

  longint rises [GATES];

  for (genvar i = 0; i < GATES; i++) begin : count
    initial rises[i] = 0;

    always @(posedge gated_clk[i]) begin
      rises[i]++;
    end
  end

  // binned frames at the output

  bit binned = 1'b0;
  bit frame_opened = 1'b0;
  longint binned_frames = 0;
  longint binned_cycles = 0;

  // a binned frame is known one cycle after its start marker, since pix_out_valid is low between
  // binned pixels and high after a full-resolution line's first pixel. A pixel reset at the pin
  // ends the frame, because its output stops and no end marker follows.
  task automatic follow_output();
    if (bench.rst_pix_n !== 1'b1) begin
      binned = 1'b0;
      frame_opened = 1'b0;
      return;
    end

    if (frame_opened) begin
      binned = bench.pix_out_valid === 1'b0;
      if (binned) binned_frames++;
      frame_opened = 1'b0;
    end

    if (bench.pix_out_frame_start === 1'b1) frame_opened = 1'b1;
    if (bench.pix_out_frame_end === 1'b1) binned = 1'b0;
  endtask

  // edges

  longint cycles = 0;
  realtime edge_at = 0.0;
  bit counted = 1'b0;
  longint rises_seen [GATES];
  longint edge_count [GATES];
  longint binned_edges [GATES];
  longint copy_mismatches [GATES];

  initial begin
    for (int i = 0; i < GATES; i++) begin
      rises_seen[i] = 0;
      edge_count[i] = 0;
      binned_edges[i] = 0;
      copy_mismatches[i] = 0;
    end
  end

  always @(posedge clk_pix) begin
    edge_at = $realtime;
    counted = scan_en === 1'b0;
  end

  // each rising edge of clk_pix is judged at the falling edge after it, against the binned state
  // that the output showed before that edge
  always @(negedge clk_pix) begin
    bit passed [GATES];

    for (int i = 0; i < GATES; i++) begin
      passed[i] = rises[i] != rises_seen[i];
      rises_seen[i] = rises[i];
    end

    if (counted) begin
      cycles++;
      if (binned) binned_cycles++;

      for (int i = 0; i < GATES; i++) begin
        if (passed[i]) edge_count[i]++;

        if (binned && passed[i]) begin
          binned_edges[i]++;
          if (binned_edges[i] <= SHOWN_PER_GATE)
            $display("edge in a binned frame at %0.3f ns: %s", edge_at, names[i]);
        end

        if (passed[i] != passed[unit_gate[i]]) begin
          copy_mismatches[i]++;
          if (copy_mismatches[i] <= SHOWN_PER_GATE)
            $display("copy mismatch at %0.3f ns: %s %s an edge, %s %s", edge_at, names[i],
                     passed[i] ? "passed" : "stopped", names[unit_gate[i]], passed[i] ? "stopped it" : "passed it");
        end
      end
    end

    follow_output();
  end

  // report

  // columns are padded by hand, because Verilator ignores the field width of %d on some 64-bit values.
  function automatic string column(input string text, input int width, input bit right);
    string result;
    result = text;
    while (result.len() < width) begin
      if (right) result = {" ", result};
      else result = {result, " "};
    end
    return result;
  endfunction

  function automatic string row(input string name, input string edges, input string in_binned, input string copy);
    return {"  ", column(name, 44, 1'b0), column(edges, 10, 1'b1), column(in_binned, 12, 1'b1), column(copy, 18, 1'b1)};
  endfunction

  final begin
    string test;
    string verdict;
    string idle;
    string leaking;
    string parted;
    longint total_binned;
    longint total_mismatches;

    if (!$value$plusargs("test=%s", test)) test = "?";
    idle = "";
    leaking = "";
    parted = "";
    total_binned = 0;
    total_mismatches = 0;

    $display("gate watch, test %s: %0d cycles of clk_pix with scan_en low, %0d cycles in %0d binned frame%s", test,
             cycles, binned_cycles, binned_frames, binned_frames == 1 ? "" : "s");
    $display("%s", row("gate", "edges", "in binned", "apart from unit"));
    for (int i = 0; i < GATES; i++) begin
      total_binned += binned_edges[i];
      total_mismatches += copy_mismatches[i];
      if (edge_count[i] == 0) idle = {idle, " ", names[i]};
      if (binned_edges[i] > 0) leaking = {leaking, " ", names[i]};
      if (copy_mismatches[i] > 0) parted = {parted, " ", names[i]};
      $display("%s", row(names[i], $sformatf("%0d", edge_count[i]), $sformatf("%0d", binned_edges[i]),
                         unit_gate[i] == i ? "-" : $sformatf("%0d", copy_mismatches[i])));
    end

    if (cycles == 0)
      verdict = "no clk_pix edge with scan_en low was counted";
    else if (idle != "")
      verdict = {"no edge passed at", idle};
    else if (total_binned > 0)
      verdict = $sformatf("%0d edges passed during binned frames, at%s", total_binned, leaking);
    else if (total_mismatches > 0)
      verdict = $sformatf("%0d edges where a copy parted from its unit gate, at%s", total_mismatches, parted);
    else if ($test$plusargs("binned") && binned_cycles == 0)
      verdict = "no binned frame was seen at the output";
    else
      verdict = "";

    if (verdict == "")
      $display("GATE WATCH PASS test=%s: %0d gates, %0d cycles, no edge in %0d binned cycles, every copy with its unit gate",
               test, GATES, cycles, binned_cycles);
    else
      $display("GATE WATCH FAIL test=%s: %s", test, verdict);
  end

endmodule

module row_select (
    input             clk,
    input             reset,
    input             scan_en,
    input             cfg_binned,
    input             stream_valid,
    input             stream_first,
    input      [3:0]  stream_row_low,
    input      [3:0]  stream_row_slot,
    input      [4:0]  stream_row_head,
    input      [3:0]  frame_rows_low,
    input             frame_ended,
    input      [119:0] slot_pixels,
    output reg [11:0] slot_needed,
    output reg [89:0] row_pixels
);

    function [11:0] rotate;
        input [11:0] value;
        input integer amount;
        begin
            rotate = (value << amount) | (value >> (12 - amount));
        end
    endfunction

    // clock gate
    wire gate_enable = !cfg_binned || reset;
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // line decode, stage 1
    reg        start_1;
    reg        top_range_1;
    reg [3:0]  row_low_1;
    reg [3:0]  line_slot_1;
    reg [3:0]  excess_1;
    reg        ended_1;

    always @(posedge gated_clk) begin
        start_1 <= !reset && stream_valid && stream_first;
        top_range_1 <= !stream_row_head[4];
        row_low_1 <= stream_row_low;
        line_slot_1 <= stream_row_slot;
        excess_1 <= stream_row_low - frame_rows_low;
        ended_1 <= frame_ended;
    end

    // line decode, stage 2
    reg        start_2;
    reg        active_2;
    reg [3:0]  row_low_2;
    reg [11:0] slot_hot_2;

    always @(posedge gated_clk) begin
        start_2 <= !reset && start_1;
        active_2 <= !top_range_1 || row_low_1 >= 4'd7;
        row_low_2 <= row_low_1;
        slot_hot_2 <= 12'd1 << line_slot_1;
    end

    // slot streams, one stage on the way from the macros
    reg [119:0] slot_carry;

    always @(posedge gated_clk) begin
        slot_carry <= slot_pixels;
    end

    // window rows
    wire [11:0] window_slot [0:8];

    genvar w;

    generate
        for (w = 0; w < 9; w = w + 1) begin : g_row
            localparam [3:0] FIRST_BELOW = 11 - w;
            localparam [3:0] TOP_OFFSET = w + 13;

            // row r - 4 + w is above the frame, or below it; once the frame has ended, a line
            // is streamed from one row before its row count (a frame end on the first pixel of
            // the last line) to six after it, so bit 3 of the difference marks the row before
            reg top;
            reg bottom;

            always @(posedge gated_clk) begin
                top <= top_range_1 && row_low_1 < FIRST_BELOW;
                bottom <= ended_1 && !excess_1[3] && excess_1 >= FIRST_BELOW;
            end

            // rows above the frame take min(6, row + 8), rows below it row - 8
            // top_row is line - 3 + w, modulo 16
            wire [3:0]  top_row = row_low_2 + TOP_OFFSET;
            wire [11:0] top_hot = 12'd1 << ((top_row > 4'd6) ? 4'd6 : top_row);
            wire [11:0] next_slot = top ? top_hot : (bottom ? rotate(slot_hot_2, (w + 5) % 12) : rotate(slot_hot_2, w + 1));

            reg [11:0] slot_select;

            always @(posedge gated_clk) begin
                if (reset) begin
                    slot_select <= 12'd0;
                end else if (start_2) begin
                    slot_select <= active_2 ? next_slot : 12'd0;
                end
            end

            assign window_slot[w] = slot_select;

            // row multiplexer
            reg [9:0] value;

            integer s;

            always @* begin
                value = 10'd0;
                for (s = 0; s < 12; s = s + 1) begin
                    value = value | (slot_carry[10 * s +: 10] & {10{slot_select[s]}});
                end
            end

            always @(posedge gated_clk) begin
                row_pixels[10 * w +: 10] <= reset ? 10'd0 : value;
            end
        end
    endgenerate

    // slots read in this line
    always @(posedge gated_clk) begin
        slot_needed <= window_slot[0] | window_slot[1] | window_slot[2] | window_slot[3] | window_slot[4] | window_slot[5] | window_slot[6] | window_slot[7] | window_slot[8];
    end

endmodule

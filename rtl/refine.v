module refine #(
    parameter WINDOW_COLS = 11
) (
    input                             clk,
    input                             reset,
    input                             scan_en,
    input                             cfg_binned,
    input      [1:0]                  cfg_phase,
    input      [7:0]                  cfg_guide_weight,
    input                             stream_valid,
    input      [3:0]                  stream_row_low,
    input      [4:0]                  stream_row_head,
    input      [12:0]                 stream_column,
    input      [13:0]                 frame_length,
    input      [9*WINDOW_COLS*10-1:0] window_pixels,
    input      [11:0]                 guide_delta_h,
    input      [11:0]                 guide_delta_v,
    input      [11:0]                 guide_delta_x,
    input      [11:0]                 guide_delta_d,
    input      [1:0]                  guide_edge,
    output reg [9:0]                  refine_pixel
);

    localparam HALF = (WINDOW_COLS - 1) / 2;
    localparam [2:0] SIDE_REACH = (HALF < 4) ? 3'd3 : 3'd4;

    // steps and reaches of H, V, D and A, the nearest pixel of the target colour is never more than four away
    localparam [11:0] ROW_STEPS = {3'b001, 3'b001, 3'b001, 3'b000};
    localparam [11:0] COLUMN_STEPS = {3'b111, 3'b001, 3'b000, 3'b001};
    localparam [11:0] REACHES = {SIDE_REACH, SIDE_REACH, 3'd4, SIDE_REACH};

    function integer step_row;
        input integer direction;
        begin
            step_row = (direction == 0) ? 0 : 1;
        end
    endfunction

    function integer step_column;
        input integer direction;
        begin
            case (direction)
                0: step_column = 1;
                1: step_column = 0;
                2: step_column = 1;
                default: step_column = -1;
            endcase
        end
    endfunction

    function integer reach;
        input integer direction;
        begin
            reach = {29'd0, REACHES[3 * direction +: 3]};
        end
    endfunction

    function integer window_bit;
        input integer row_offset;
        input integer column_offset;
        begin
            window_bit = ((4 + row_offset) * WINDOW_COLS + HALF + column_offset) * 10;
        end
    endfunction

    // nearest pixel of the target colour along one side, as {found, distance - 1}
    function [2:0] nearest;
        input [7:0] position;
        input [2:0] row_step;
        input [2:0] column_step;
        input [2:0] limit;
        reg [2:0] d;
        reg [2:0] row_at;
        reg [2:0] column_at;
        reg [1:0] distance;
        begin
            nearest = 3'b000;
            for (d = 3'd4; d != 3'd0; d = d - 3'd1) begin
                row_at = position[7:5] + d * row_step;
                column_at = position[3:1] + d * column_step;
                distance = d[1:0] - 2'd1;
                if (d <= limit) begin
                    if ((row_at[2] == position[4] && column_at[2] == position[0])
                        || (row_at[2] != column_at[2] && position[4] != position[0])) begin
                        nearest = {1'b1, distance};
                    end
                end
            end
        end
    endfunction

    // clock gates
    wire gated_clk;
    wire output_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(!cfg_binned || reset),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // The valid tags, the last six divide stages, the clip and the result delay are placed in the
    // south band by the output path, so they have a copy of the gate with the same enable.
    clock_gate u_clock_gate_output (
        .clk(clk),
        .enable(!cfg_binned || reset),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    // position class: native row and column mod 8 with the phase in bit 2, and the target parity
    wire [2:0] output_row = stream_row_low[2:0] + 3'd1;
    wire [7:0] stream_class = {output_row[2] ^ cfg_phase[1], output_row[1:0], output_row[0] ^ cfg_phase[1],
                               stream_column[2] ^ cfg_phase[0], stream_column[1:0], stream_column[0] ^ cfg_phase[0]};

    // output columns 16 .. L - 17 of lines 7 and later
    reg        valid1;
    reg [12:0] column1;
    reg [13:0] column_limit;
    reg [42:2] valid;

    always @(posedge output_clk) begin
        if (reset) begin
            valid1 <= 1'b0;
            valid <= 41'd0;
        end else begin
            valid1 <= stream_valid && (stream_row_head >= 5'd7) && (stream_column[12:4] != 9'd0);
            valid <= {valid[41:2], valid1 && ({1'b0, column1} < column_limit)};
        end
    end

    always @(posedge output_clk) begin
        column1 <= stream_column;
        column_limit <= frame_length - 14'd16;
    end

    // class delay to the window
    reg [7:0] class_delay [1:11];

    always @(posedge gated_clk) begin : class_shift
        integer n;

        class_delay[1] <= stream_class;
        for (n = 2; n <= 11; n = n + 1) begin
            class_delay[n] <= class_delay[n - 1];
        end
    end

    // side selects, guide choice and pass
    wire [7:0] position = class_delay[11];
    wire       native_green = position[7] ^ position[3];
    wire       target_green = position[4] ^ position[0];
    wire       position_pass = native_green ? target_green : (!target_green && position[7] == position[4]);

    reg [2:0] select_minus [0:3];
    reg [2:0] select_plus [0:3];
    reg       pass12;
    reg [1:0] choice12;

    always @(posedge gated_clk) begin : select_stage
        integer k;

        for (k = 0; k < 4; k = k + 1) begin
            select_minus[k] <= nearest(position, 3'd0 - ROW_STEPS[3 * k +: 3], 3'd0 - COLUMN_STEPS[3 * k +: 3], REACHES[3 * k +: 3]);
            select_plus[k] <= nearest(position, ROW_STEPS[3 * k +: 3], COLUMN_STEPS[3 * k +: 3], REACHES[3 * k +: 3]);
        end
        pass12 <= position_pass;
        if (!native_green) begin
            choice12 <= target_green ? 2'd2 : 2'd3;
        end else begin
            choice12 <= (position[4] ^ position[7]) ? 2'd1 : 2'd0;
        end
    end

    // window taps
    wire [9:0] tap_minus [0:3][1:4];
    wire [9:0] tap_plus [0:3][1:4];
    wire [9:0] line_minus1 [0:3];
    wire [9:0] line_plus1 [0:3];
    wire [9:0] line_minus2 [0:3];
    wire [9:0] line_plus2 [0:3];
    wire [9:0] centre = window_pixels[window_bit(0, 0) +: 10];

    genvar gd;
    genvar gs;

    generate
        for (gd = 0; gd < 4; gd = gd + 1) begin : direction_taps
            for (gs = 1; gs <= 4; gs = gs + 1) begin : side_taps
                if (gs <= reach(gd)) begin : reached
                    assign tap_minus[gd][gs] = window_pixels[window_bit(-gs * step_row(gd), -gs * step_column(gd)) +: 10];
                    assign tap_plus[gd][gs] = window_pixels[window_bit(gs * step_row(gd), gs * step_column(gd)) +: 10];
                end else begin : beyond
                    assign tap_minus[gd][gs] = 10'd0;
                    assign tap_plus[gd][gs] = 10'd0;
                end
            end
            assign line_minus1[gd] = window_pixels[window_bit(-step_row(gd), -step_column(gd)) +: 10];
            assign line_plus1[gd] = window_pixels[window_bit(step_row(gd), step_column(gd)) +: 10];
            assign line_minus2[gd] = window_pixels[window_bit(-2 * step_row(gd), -2 * step_column(gd)) +: 10];
            assign line_plus2[gd] = window_pixels[window_bit(2 * step_row(gd), 2 * step_column(gd)) +: 10];
        end
    endgenerate

    // side values and line differences
    reg [9:0]         value_minus [0:3];
    reg [9:0]         value_plus [0:3];
    reg [3:0]         found_minus;
    reg [3:0]         found_plus;
    reg signed [10:0] near_difference [0:3];
    reg signed [10:0] far_difference [0:3];
    reg [9:0]         centre13;
    reg               pass13;
    reg [1:0]         choice13;

    always @(posedge gated_clk) begin : window_stage
        integer k;

        for (k = 0; k < 4; k = k + 1) begin
            value_minus[k] <= tap_minus[k][select_minus[k][1:0] + 1];
            value_plus[k] <= tap_plus[k][select_plus[k][1:0] + 1];
            found_minus[k] <= select_minus[k][2];
            found_plus[k] <= select_plus[k][2];
            near_difference[k] <= $signed({1'b0, line_minus1[k]}) - $signed({1'b0, line_plus1[k]});
            far_difference[k] <= $signed({1'b0, line_minus2[k]}) - $signed({1'b0, line_plus2[k]});
        end
        centre13 <= centre;
        pass13 <= pass12;
        choice13 <= choice12;
    end

    // estimates plus one, one-sided doubled, and magnitudes
    reg [10:0] estimate [0:3];
    reg [3:0]  found14;
    reg [9:0]  near_magnitude [0:3];
    reg [9:0]  far_magnitude [0:3];
    reg [9:0]  centre14;
    reg        pass14;
    reg [1:0]  choice14;

    always @(posedge gated_clk) begin : estimate_stage
        integer k;

        for (k = 0; k < 4; k = k + 1) begin
            estimate[k] <= {1'b0, found_minus[k] ? value_minus[k] : value_plus[k]} + {1'b0, found_plus[k] ? value_plus[k] : value_minus[k]} + 11'd1;
            near_magnitude[k] <= near_difference[k][10] ? (10'd0 - near_difference[k][9:0]) : near_difference[k][9:0];
            far_magnitude[k] <= far_difference[k][10] ? (10'd0 - far_difference[k][9:0]) : far_difference[k][9:0];
        end
        found14 <= found_minus | found_plus;
        centre14 <= centre13;
        pass14 <= pass13;
        choice14 <= choice13;
    end

    // gradients
    reg [10:0] gradient [0:3];
    reg [10:0] estimate15 [0:3];
    reg [3:0]  found15;
    reg [9:0]  centre15;
    reg        pass15;
    reg [1:0]  choice15;

    always @(posedge gated_clk) begin : gradient_stage
        integer k;

        for (k = 0; k < 4; k = k + 1) begin
            gradient[k] <= {1'b0, near_magnitude[k]} + {1'b0, far_magnitude[k]};
            estimate15[k] <= estimate[k];
        end
        found15 <= found14;
        centre15 <= centre14;
        pass15 <= pass14;
        choice15 <= choice14;
    end

    // base weight as a shift, 128 >> min(bitlen(g), 7), and the guide difference
    reg [2:0]         base_shift [0:3];
    reg [10:0]        estimate16 [0:3];
    reg [3:0]         found16;
    reg [9:0]         centre16;
    reg               pass16;
    reg signed [11:0] delta;
    reg [1:0]         edge16;

    always @(posedge gated_clk) begin : weight_stage
        integer k;

        for (k = 0; k < 4; k = k + 1) begin
            if (gradient[k][10:6] != 5'd0) begin
                base_shift[k] <= 3'd0;
            end else if (gradient[k][5]) begin
                base_shift[k] <= 3'd1;
            end else if (gradient[k][4]) begin
                base_shift[k] <= 3'd2;
            end else if (gradient[k][3]) begin
                base_shift[k] <= 3'd3;
            end else if (gradient[k][2]) begin
                base_shift[k] <= 3'd4;
            end else if (gradient[k][1]) begin
                base_shift[k] <= 3'd5;
            end else if (gradient[k][0]) begin
                base_shift[k] <= 3'd6;
            end else begin
                base_shift[k] <= 3'd7;
            end
            estimate16[k] <= estimate15[k];
        end
        found16 <= found15;
        centre16 <= centre15;
        pass16 <= pass15;
        edge16 <= guide_edge;
        if (pass15) begin
            delta <= 12'sd0;
        end else begin
            case (choice15)
                2'd0: delta <= guide_delta_h;
                2'd1: delta <= guide_delta_v;
                2'd2: delta <= guide_delta_x;
                default: delta <= guide_delta_d;
            endcase
        end
    end

    // edge doubling and the guide estimate plus one
    reg [3:0]         weight_shift [0:3];
    reg [3:0]         enable17;
    reg [10:0]        estimate17 [0:3];
    reg signed [13:0] guide_estimate;
    reg [7:0]         guide_factor;
    reg [8:0]         guide_weight;

    wire               guide_double = !pass16 && (edge16 == 2'd0);
    wire signed [12:0] guide_sum = $signed({2'b00, centre16, 1'b1}) + delta;

    always @(posedge gated_clk) begin : doubling_stage
        integer k;

        for (k = 0; k < 4; k = k + 1) begin
            estimate17[k] <= estimate16[k];
        end
        weight_shift[0] <= {1'b0, base_shift[0]} + {3'd0, edge16 == 2'd1};
        weight_shift[1] <= {1'b0, base_shift[1]} + {3'd0, edge16 == 2'd2};
        weight_shift[2] <= {1'b0, base_shift[2]};
        weight_shift[3] <= {1'b0, base_shift[3]};
        enable17 <= found16 & {4{!pass16}};
        guide_estimate <= guide_double ? {guide_sum, 1'b0} : {guide_sum[12], guide_sum};
        guide_factor <= pass16 ? 8'd1 : cfg_guide_weight;
        guide_weight <= pass16 ? 9'd1 : (guide_double ? {cfg_guide_weight, 1'b0} : {1'b0, cfg_guide_weight});
    end

    // weighted terms, weights and guide partial products
    reg [18:0]        term [0:3];
    reg [9:0]         weight_hv;
    reg [9:0]         weight_da;
    reg signed [15:0] product_part [0:3];
    reg [8:0]         guide_weight18;

    wire [8:0] weight [0:3];
    wire signed [15:0] guide_single = {{2{guide_estimate[13]}}, guide_estimate};
    wire signed [15:0] guide_twice = {guide_estimate[13], guide_estimate, 1'b0};

    genvar gw;

    generate
        for (gw = 0; gw < 4; gw = gw + 1) begin : weights
            assign weight[gw] = enable17[gw] ? (9'd1 << weight_shift[gw]) : 9'd0;
        end
    endgenerate

    always @(posedge gated_clk) begin : term_stage
        integer k;

        for (k = 0; k < 4; k = k + 1) begin
            term[k] <= enable17[k] ? ({8'd0, estimate17[k]} << weight_shift[k]) : 19'd0;
            product_part[k] <= (guide_factor[2 * k] ? guide_single : 16'sd0) + (guide_factor[2 * k + 1] ? guide_twice : 16'sd0);
        end
        weight_hv <= {1'b0, weight[0]} + {1'b0, weight[1]};
        weight_da <= {1'b0, weight[2]} + {1'b0, weight[3]};
        guide_weight18 <= guide_weight;
    end

    // eight operands of T + S reduced in carry-save form, two compressor levels a stage
    function [45:0] compress;
        input [22:0] a;
        input [22:0] b;
        input [22:0] c;
        reg [21:0] majority;
        begin
            majority = (a[21:0] & b[21:0]) | (a[21:0] & c[21:0]) | (b[21:0] & c[21:0]);
            compress = {majority, 1'b0, a ^ b ^ c};
        end
    endfunction

    wire [22:0] operand0 = {4'd0, term[0]};
    wire [22:0] operand1 = {4'd0, term[1]};
    wire [22:0] operand2 = {4'd0, term[2]};
    wire [22:0] operand3 = {4'd0, term[3]};
    wire [22:0] operand4 = {{7{product_part[0][15]}}, product_part[0]};
    wire [22:0] operand5 = {{5{product_part[1][15]}}, product_part[1], 2'b00};
    wire [22:0] operand6 = {{3{product_part[2][15]}}, product_part[2], 4'b0000};
    wire [22:0] operand7 = {product_part[3][15], product_part[3], 6'b000000};

    wire [45:0] level1_terms = compress(operand0, operand1, operand2);
    wire [45:0] level1_mixed = compress(operand3, operand4, operand5);
    wire [45:0] level2_first = compress(level1_terms[45:23], level1_terms[22:0], level1_mixed[22:0]);
    wire [45:0] level2_second = compress(level1_mixed[45:23], operand6, operand7);

    reg [22:0] sum19_first;
    reg [22:0] carry19_first;
    reg [22:0] sum19_second;
    reg [22:0] carry19_second;
    reg [10:0] weight_direction;
    reg [8:0]  guide_weight19;

    always @(posedge gated_clk) begin
        sum19_first <= level2_first[22:0];
        carry19_first <= level2_first[45:23];
        sum19_second <= level2_second[22:0];
        carry19_second <= level2_second[45:23];
        weight_direction <= {1'b0, weight_hv} + {1'b0, weight_da};
        guide_weight19 <= guide_weight18;
    end

    wire [45:0] level3 = compress(sum19_first, carry19_first, sum19_second);
    wire [45:0] level4 = compress(level3[45:23], level3[22:0], carry19_second);

    reg [22:0] sum20;
    reg [22:0] carry20;
    reg [10:0] weight_sum;

    always @(posedge gated_clk) begin
        sum20 <= level4[22:0];
        carry20 <= level4[45:23];
        weight_sum <= weight_direction + {2'b00, guide_weight19};
    end

    // carry-propagate add in two halves
    reg [12:0] numerator_low;
    reg [10:0] sum21_high;
    reg [10:0] carry21_high;
    reg [10:0] divisor21;

    always @(posedge gated_clk) begin
        numerator_low <= {1'b0, sum20[11:0]} + {1'b0, carry20[11:0]};
        sum21_high <= sum20[22:12];
        carry21_high <= carry20[22:12];
        divisor21 <= weight_sum;
    end

    reg [22:0] numerator;
    reg [10:0] divisor22;

    always @(posedge gated_clk) begin
        numerator <= {sum21_high + carry21_high + {10'd0, numerator_low[12]}, numerator_low[11:0]};
        divisor22 <= divisor21;
    end

    // restoring divide of floor(N / 2) by S, one quotient bit a stage
    genvar gi;

    generate
        for (gi = 9; gi >= 0; gi = gi - 1) begin : divide_stage
            reg [9:gi]       quotient;
            reg              negative;
            reg              overflow;
            wire [gi + 11:0] remainder_in;
            wire [10:0]      divisor_in;
            wire [12:0]      difference;
            wire             stage_clk;

            if (gi > 5) begin : main_gate
                assign stage_clk = gated_clk;
            end else begin : output_gate
                assign stage_clk = output_clk;
            end

            if (gi == 9) begin : first
                assign remainder_in = numerator[21:1];
                assign divisor_in = divisor22;

                always @(posedge stage_clk) begin
                    quotient <= !difference[12];
                    negative <= numerator[22];
                    overflow <= numerator[21:11] >= divisor22;
                end
            end else begin : next
                assign remainder_in = divide_stage[gi + 1].carry.remainder;
                assign divisor_in = divide_stage[gi + 1].carry.divisor;

                always @(posedge stage_clk) begin
                    quotient <= {divide_stage[gi + 1].quotient, !difference[12]};
                    negative <= divide_stage[gi + 1].negative;
                    overflow <= divide_stage[gi + 1].overflow;
                end
            end

            assign difference = {1'b0, remainder_in[gi + 11:gi]} - {2'b00, divisor_in};

            if (gi > 0) begin : carry
                reg [gi + 10:0] remainder;
                reg [10:0]      divisor;

                always @(posedge stage_clk) begin
                    remainder <= difference[12] ? remainder_in[gi + 10:0] : {difference[10:0], remainder_in[gi - 1:0]};
                    divisor <= divisor_in;
                end
            end
        end
    endgenerate

    // clip, 0 for a negative numerator and 1023 past ten bits
    reg [9:0] result;

    always @(posedge output_clk) begin
        if (divide_stage[0].negative) begin
            result <= 10'd0;
        end else if (divide_stage[0].overflow) begin
            result <= 10'd1023;
        end else begin
            result <= divide_stage[0].quotient;
        end
    end

    // delay to stream offset 43
    reg [9:0] result_delay [34:42];

    always @(posedge output_clk) begin : result_shift
        integer n;

        result_delay[34] <= result;
        for (n = 35; n <= 42; n = n + 1) begin
            result_delay[n] <= result_delay[n - 1];
        end
    end

    always @(posedge output_clk) begin
        if (reset) begin
            refine_pixel <= 10'd0;
        end else begin
            refine_pixel <= valid[42] ? result_delay[42] : 10'd0;
        end
    end

endmodule

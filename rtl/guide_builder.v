module guide_builder (
    input             clk,
    input             reset,
    input             stream_valid,
    input             stream_write,
    input      [9:0]  stream_pixel,
    input      [12:0] stream_column,
    input      [3:0]  stream_row_low,
    input      [4:0]  stream_row_head,
    input             stream_first,
    input      [13:0] cfg_edge_flat,
    input      [63:0] bank_record,
    output     [3:0]  memory_enable,
    output            memory_write,
    output     [7:0]  memory_address,
    output            record_load,
    output     [2:0]  record_index,
    output            record_shift,
    output     [15:0] record_data,
    output reg [13:0] level,
    output     [1:0]  cluster_phase
);

    // input stage, the column keeps counting after the line so that its last words are still written
    reg        pixel_valid;
    reg        pixel_write;
    reg [9:0]  pixel;
    reg [13:0] column;

    always @(posedge clk) begin
        if (reset) begin
            pixel_valid <= 1'b0;
            pixel_write <= 1'b0;
            column <= 14'd0;
        end else begin
            pixel_valid <= stream_valid;
            pixel_write <= stream_write;
            if (stream_valid) begin
                column <= {1'b0, stream_column};
            end else begin
                column <= column + 14'd1;
            end
        end
    end

    always @(posedge clk) begin
        pixel <= stream_pixel;
    end

    assign cluster_phase = column[1:0];

    // line state
    reg [1:0] fill_bank;
    reg [1:0] line_phase;
    reg       vertical_enable;

    always @(posedge clk) begin
        if (reset) begin
            fill_bank <= 2'd0;
            line_phase <= 2'd0;
            vertical_enable <= 1'b0;
        end else if (stream_valid && stream_first) begin
            fill_bank <= stream_row_low[3:2];
            line_phase <= stream_row_low[1:0];
            vertical_enable <= (stream_row_low[1:0] == 2'd3) && (stream_row_head >= 5'd8);
        end
    end

    wire [3:0] fill_select = 4'b0001 << fill_bank;
    wire [3:0] above_select = 4'b0001 << (fill_bank ^ 2'd2);

    // memory commands, every bank read since substituted rows of flush lines can sit in the filling bank
    reg word_real;

    wire read_word = pixel_valid && (column[4:0] == 5'd0);
    wire write_word = word_real && (column[4:0] == 5'd13);
    wire [7:0] write_address = column[12:5] - 8'd1;

    assign memory_enable = read_word ? 4'b1111 : (write_word ? fill_select : 4'b0000);
    assign memory_write = write_word;
    assign memory_address = read_word ? column[12:5] : write_address;
    assign record_load = (column[1:0] == 2'd3);
    assign record_index = column[4:2];

    // records of the filling bank and of row m - 2
    wire [15:0] record0 = bank_record[15:0];
    wire [15:0] record1 = bank_record[31:16];
    wire [15:0] record2 = bank_record[47:32];
    wire [15:0] record3 = bank_record[63:48];

    wire [13:0] fill_record = ({14{fill_select[0]}} & record0[13:0]) | ({14{fill_select[1]}} & record1[13:0])
                            | ({14{fill_select[2]}} & record2[13:0]) | ({14{fill_select[3]}} & record3[13:0]);
    wire [13:0] above_record = ({14{above_select[0]}} & record0[13:0]) | ({14{above_select[1]}} & record1[13:0])
                             | ({14{above_select[2]}} & record2[13:0]) | ({14{above_select[3]}} & record3[13:0]);
    wire [13:0] partial = (line_phase == 2'd0) ? 14'd0 : fill_record;

    // cluster sums
    wire cluster_start = (column[1:0] == 2'd0);

    reg [11:0] sum;
    reg        sum_real;

    always @(posedge clk) begin
        if (cluster_start) begin
            sum <= {2'b00, pixel};
        end else begin
            sum <= sum + {2'b00, pixel};
        end
    end

    // level history for the edge code
    reg [13:0] level1;
    reg [13:0] level2;
    reg [13:0] level3;
    reg [13:0] level4;
    reg        level_real;
    reg        level1_real;
    reg        level2_real;
    reg        level3_real;
    reg        level4_real;
    reg [13:0] above;
    reg [13:0] above1;
    reg [13:0] above2;

    always @(posedge clk) begin
        if (cluster_start) begin
            level <= {2'b00, sum} + partial;
            level1 <= level;
            level2 <= level1;
            level3 <= level2;
            level4 <= level3;
            above <= above_record;
            above1 <= above;
            above2 <= above1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            sum_real <= 1'b0;
            level_real <= 1'b0;
            level1_real <= 1'b0;
            level2_real <= 1'b0;
            level3_real <= 1'b0;
            level4_real <= 1'b0;
        end else if (cluster_start) begin
            sum_real <= pixel_write;
            level_real <= sum_real;
            level1_real <= level_real;
            level2_real <= level1_real;
            level3_real <= level2_real;
            level4_real <= level3_real;
        end
    end

    // edge code of cluster k while level holds k + 2
    reg signed [14:0] horizontal_difference;
    reg signed [14:0] vertical_difference;
    reg               horizontal_enable;
    reg [13:0]        horizontal_gradient;
    reg [13:0]        vertical_gradient;
    reg [14:0]        gradient_sum;
    reg               along_rows;
    reg               along_columns;
    reg [1:0]         edge_code;

    always @(posedge clk) begin
        horizontal_difference <= $signed({1'b0, level4}) - $signed({1'b0, level});
        vertical_difference <= $signed({1'b0, level2}) - $signed({1'b0, above2});
        horizontal_enable <= level4_real && level_real;
    end

    wire [14:0] horizontal_magnitude = horizontal_difference[14] ? -horizontal_difference : horizontal_difference;
    wire [14:0] vertical_magnitude = vertical_difference[14] ? -vertical_difference : vertical_difference;

    always @(posedge clk) begin
        horizontal_gradient <= horizontal_enable ? horizontal_magnitude[13:0] : 14'd0;
        vertical_gradient <= vertical_enable ? vertical_magnitude[13:0] : 14'd0;
    end

    always @(posedge clk) begin
        gradient_sum <= {1'b0, horizontal_gradient} + {1'b0, vertical_gradient};
        along_rows <= {horizontal_gradient, 1'b0} < {1'b0, vertical_gradient};
        along_columns <= {vertical_gradient, 1'b0} < {1'b0, horizontal_gradient};
    end

    always @(posedge clk) begin
        if (gradient_sum < {1'b0, cfg_edge_flat}) begin
            edge_code <= 2'd0;
        end else if (along_rows) begin
            edge_code <= 2'd1;
        end else if (along_columns) begin
            edge_code <= 2'd2;
        end else begin
            edge_code <= 2'd3;
        end
    end

    // record assembly and write
    assign record_shift = (column[1:0] == 2'd1);
    assign record_data = {edge_code, level3};

    always @(posedge clk) begin
        if (reset) begin
            word_real <= 1'b0;
        end else if (record_shift && (column[4:2] == 3'd4)) begin
            word_real <= level3_real;
        end
    end

endmodule

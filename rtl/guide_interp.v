module guide_interp (
    input             clk,
    input             reset,
    input             stream_valid,
    input             stream_first,
    input      [3:0]  stream_row_low,
    input      [4:0]  stream_row_head,
    input      [3:0]  frame_rows_low,
    input             frame_ended,
    input      [63:0] bank_record,
    input      [13:0] level,
    input      [1:0]  cluster_phase,
    output reg [11:0] guide_delta_h,
    output reg [11:0] guide_delta_v,
    output reg [11:0] guide_delta_x,
    output reg [11:0] guide_delta_d,
    output reg [1:0]  guide_edge,
    output reg [9:0]  guide_level
);

    // line state, cluster row c + 1 of output row j - 7 before substitution, modulo 4
    reg        line_start;
    reg [1:0]  lower_row;
    reg        upper_top;
    reg        line_last;
    reg [1:0]  complete_rows;
    reg        rows_known;

    always @(posedge clk) begin
        if (reset) begin
            line_start <= 1'b0;
        end else begin
            line_start <= stream_valid && stream_first;
        end
    end

    always @(posedge clk) begin
        if (stream_valid && stream_first) begin
            lower_row <= stream_row_low[3:2] - {1'b0, stream_row_low[1:0] != 2'd3};
            upper_top <= (stream_row_head >= 5'd7) && (stream_row_head <= 5'd10);
            line_last <= (stream_row_low[1:0] == 2'd3);
            complete_rows <= frame_rows_low[3:2];
            rows_known <= frame_ended;
        end
    end

    // rows c - 1, c, c + 1 after substitution
    // Rows are known only in the flush, where row c + 1 lies one cluster row above to two below
    // the frame's last complete one, so the difference modulo 4 tells them apart.
    wire [1:0] rows_past = lower_row - complete_rows;
    wire lower_past = rows_known && (rows_past != 2'd3);
    wire middle_past = rows_known && (rows_past == 2'd1 || rows_past == 2'd2);

    reg [1:0] upper_bank;
    reg [1:0] middle_bank;
    reg [1:0] lower_bank;
    reg       upper_live;
    reg       lower_live;

    always @(posedge clk) begin
        if (reset) begin
            upper_bank <= 2'd0;
            middle_bank <= 2'd0;
            lower_bank <= 2'd0;
            upper_live <= 1'b0;
            lower_live <= 1'b0;
        end else if (line_start) begin
            upper_bank <= upper_top ? 2'd1 : lower_row[1:0] ^ 2'd2;
            middle_bank <= (lower_row[1:0] - 2'd1) ^ {middle_past, 1'b0};
            lower_bank <= lower_row[1:0] ^ {lower_past, 1'b0};
            upper_live <= upper_top && line_last;
            lower_live <= line_last && !lower_past;
        end
    end

    // records of column k + 1, taken with the live level of the same cluster
    wire [15:0] record0 = bank_record[15:0];
    wire [15:0] record1 = bank_record[31:16];
    wire [15:0] record2 = bank_record[47:32];
    wire [15:0] record3 = bank_record[63:48];

    reg [13:0] upper_record;
    reg [15:0] middle_record;
    reg [15:0] middle1;
    reg [15:0] middle2;
    reg [13:0] lower_record;

    always @(posedge clk) begin
        if (cluster_phase == 2'd0) begin
            case (upper_bank)
                2'd0: upper_record <= record0[13:0];
                2'd1: upper_record <= record1[13:0];
                2'd2: upper_record <= record2[13:0];
                default: upper_record <= record3[13:0];
            endcase
            case (middle_bank)
                2'd0: middle_record <= record0;
                2'd1: middle_record <= record1;
                2'd2: middle_record <= record2;
                default: middle_record <= record3;
            endcase
            case (lower_bank)
                2'd0: lower_record <= record0[13:0];
                2'd1: lower_record <= record1[13:0];
                2'd2: lower_record <= record2[13:0];
                default: lower_record <= record3[13:0];
            endcase
            middle1 <= middle_record;
            middle2 <= middle1;
        end
    end

    wire [13:0] upper_level = upper_live ? level : upper_record;
    wire [13:0] lower_level = lower_live ? level : lower_record;

    // column and row sums
    reg [14:0] column_sum;
    reg [14:0] column_sum1;
    reg [14:0] column_sum2;
    reg [14:0] row_sum;
    reg [15:0] centre_a;

    always @(posedge clk) begin
        column_sum <= {1'b0, upper_level} + {1'b0, lower_level};
        row_sum <= {1'b0, middle2[13:0]} + {1'b0, middle_record[13:0]};
        centre_a <= middle1;
    end

    always @(posedge clk) begin
        if (cluster_phase == 2'd1) begin
            column_sum1 <= column_sum;
            column_sum2 <= column_sum1;
        end
    end

    // diagonal and cross sums
    reg [15:0] diagonal_sum;
    reg [15:0] cross_sum;
    reg [13:0] row_pair;
    reg [13:0] column_pair;
    reg [15:0] centre_b;

    always @(posedge clk) begin
        diagonal_sum <= {1'b0, column_sum2} + {1'b0, column_sum};
        cross_sum <= {1'b0, row_sum} + {1'b0, column_sum1};
        row_pair <= row_sum[14:1];
        column_pair <= column_sum1[14:1];
        centre_b <= centre_a;
    end

    // colour means less the centre level
    reg [14:0] difference_h;
    reg [14:0] difference_v;
    reg [14:0] difference_x;
    reg [14:0] difference_d;
    reg [11:0] centre_c;

    always @(posedge clk) begin
        difference_h <= {1'b0, row_pair} - {1'b0, centre_b[13:0]};
        difference_v <= {1'b0, column_pair} - {1'b0, centre_b[13:0]};
        difference_x <= {1'b0, cross_sum[15:2]} - {1'b0, centre_b[13:0]};
        difference_d <= {1'b0, diagonal_sum[15:2]} - {1'b0, centre_b[13:0]};
        centre_c <= {centre_b[15:14], centre_b[13:4]};
    end

    // held for the four pixels of the cluster
    always @(posedge clk) begin
        if (cluster_phase == 2'd1) begin
            guide_delta_h <= difference_h[14:3];
            guide_delta_v <= difference_v[14:3];
            guide_delta_x <= difference_x[14:3];
            guide_delta_d <= difference_d[14:3];
            guide_edge <= centre_c[11:10];
            guide_level <= centre_c[9:0];
        end
    end

endmodule

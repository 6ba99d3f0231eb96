module binner (
    input             clk,
    input             reset,
    input             stream_valid,
    input      [3:0]  stream_row_low,
    input      [4:0]  stream_row_head,
    input      [12:0] stream_column,
    input      [13:0] frame_length,
    input      [9:0]  guide_level,
    input      [1:0]  cluster_phase,
    output reg [9:0]  binned_pixel
);

    // clusters 4 .. L/4 - 5 of lines 4m + 7, at the column of their first pixel
    reg        valid1;
    reg [12:0] column1;
    reg [13:0] column_limit;
    reg [42:2] valid;

    always @(posedge clk) begin
        if (reset) begin
            valid1 <= 1'b0;
            valid <= 41'd0;
        end else begin
            valid1 <= stream_valid && (stream_row_head >= 5'd7) && (stream_row_low[1:0] == 2'd3)
                      && (stream_column[1:0] == 2'd0) && (stream_column[12:4] != 9'd0);
            valid <= {valid[41:2], valid1 && ({1'b0, column1} < column_limit)};
        end
    end

    always @(posedge clk) begin
        column1 <= stream_column;
        column_limit <= frame_length - 14'd16;
    end

    // cluster levels move on every fourth cycle, in step with the guide
    reg [9:0] level_delay [1:6];
    always @(posedge clk) begin : level_shift
        integer n;

        if (cluster_phase == 2'd1) begin
            level_delay[1] <= guide_level;
            for (n = 2; n <= 6; n = n + 1) begin
                level_delay[n] <= level_delay[n - 1];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            binned_pixel <= 10'd0;
        end else begin
            binned_pixel <= valid[42] ? level_delay[6] : 10'd0;
        end
    end

endmodule

module row_sequencer (
    input clk,
    input reset,

    input pixel_frame_start,
    input pixel_line_start,
    input pixel_line_end,
    input pixel_frame_end,
    input first_line_done,
    input first_line_fault,
    input short_line,
    input valid_gap,
    input long_line,

    output begin_line,
    output begin_first_line,
    output begin_flush_line,

    input stream_valid,
    input stream_write,
    input stream_first,
    input [13:0] frame_length,
    output reg [3:0] stream_row_low,
    output reg [3:0] stream_row_slot,
    output reg [4:0] stream_row_head,
    output reg [3:0] frame_rows_low,
    output reg frame_ended,

    input config_ready,
    input staged_binned,
    input [1:0] staged_phase,
    input [13:0] staged_edge_flat,
    input [7:0] staged_guide_weight,
    input [7:0] staged_sequence,
    output reg cfg_binned,
    output reg [1:0] cfg_phase,
    output reg [13:0] cfg_edge_flat,
    output reg [7:0] cfg_guide_weight,
    output reg [7:0] active_sequence,

    output reg [8:0] status_events,
    output [15:0] frame_count,
    output [15:0] drop_count,

    output reg out_valid,
    output reg out_line_start,
    output reg out_line_end,
    output reg out_frame_start,
    output reg out_frame_end
);

localparam IDLE = 2'd0;
localparam FIRST = 2'd1;
localparam ACTIVE = 2'd2;
localparam ENDED = 2'd3;

reg [1:0] frame_state;
reg end_pending;
reg [2:0] flush_index;
reg [3:0] line_count;
reg eight_lines;
reg [9:0] since_low;
reg [9:0] since_high;
reg [9:0] since_high_next;
reg since_low_top;
reg since_full;
reg [19:0] row_period;
reg period_elapsed;
reg [14:0] length_plus_gap;
reg gap_ok;

wire in_idle = frame_state == IDLE;
wire in_first = frame_state == FIRST;
wire in_active = frame_state == ACTIVE;
wire in_ended = frame_state == ENDED;

wire flush_over = in_ended & (flush_index == 3'd7) & period_elapsed;
wire start_allowed = in_idle | flush_over;

// frame start
wire frame_nested = pixel_frame_start & (in_first | in_active);
wire frame_early = pixel_frame_start & in_ended & ~flush_over;
wire frame_waits = pixel_frame_start & start_allowed & ~config_ready;
wire frame_accept = pixel_frame_start & start_allowed & config_ready;
wire frame_single = frame_accept & pixel_line_end;

// line 0
wire first_bad = in_first & first_line_fault;
wire first_good = in_first & first_line_done;
wire first_short = first_good & (end_pending | pixel_frame_end);

// later lines and the frame end
wire line_accept = pixel_line_start & in_active & gap_ok;
wire line_early = pixel_line_start & in_active & ~gap_ok;
wire end_now = in_active & (pixel_frame_end | line_early | frame_nested);
wire enough_lines = eight_lines | (line_accept & (line_count == 4'd7));
wire frame_done = end_now & enough_lines;
wire frame_short = end_now & ~enough_lines;

assign begin_line = frame_accept | line_accept;
assign begin_first_line = frame_accept;
assign begin_flush_line = in_ended & period_elapsed & (flush_index != 3'd7);

// frame state
always @(posedge clk) begin
    if (reset) begin
        frame_state <= IDLE;
        end_pending <= 1'b0;
    end else if (frame_accept) begin
        frame_state <= frame_single ? IDLE : FIRST;
        end_pending <= pixel_frame_end;
    end else if (in_first) begin
        if (first_bad | first_short) begin
            frame_state <= IDLE;
        end else if (first_good) begin
            frame_state <= ACTIVE;
        end
        end_pending <= end_pending | pixel_frame_end;
    end else if (end_now) begin
        frame_state <= enough_lines ? ENDED : IDLE;
    end else if (flush_over) begin
        frame_state <= IDLE;
    end
end

// line and flush counts
// A frame has no largest height, so the rows are counted modulo 16 and 12 and up to 16, which
// is all that the units need: the row's place in the line slots and banks, and the frame's top.
wire [3:0] row_low_step = stream_row_low + 4'd1;
wire [3:0] row_slot_step = (stream_row_slot == 4'd11) ? 4'd0 : stream_row_slot + 4'd1;
wire [4:0] row_head_step = stream_row_head[4] ? stream_row_head : stream_row_head + 5'd1;

always @(posedge clk) begin
    if (reset) begin
        line_count <= 4'd0;
        eight_lines <= 1'b0;
        stream_row_low <= 4'd0;
        stream_row_slot <= 4'd0;
        stream_row_head <= 5'd0;
        flush_index <= 3'd0;
    end else if (frame_accept) begin
        line_count <= 4'd1;
        eight_lines <= 1'b0;
        stream_row_low <= 4'd0;
        stream_row_slot <= 4'd0;
        stream_row_head <= 5'd0;
        flush_index <= 3'd0;
    end else if (line_accept) begin
        line_count <= line_count + 4'd1;
        eight_lines <= eight_lines | (line_count == 4'd7);
        stream_row_low <= row_low_step;
        stream_row_slot <= row_slot_step;
        stream_row_head <= row_head_step;
    end else if (begin_flush_line) begin
        stream_row_low <= row_low_step;
        stream_row_slot <= row_slot_step;
        stream_row_head <= row_head_step;
        flush_index <= flush_index + 3'd1;
    end
end

// frame end and row count modulo 16
always @(posedge clk) begin
    if (reset) begin
        frame_ended <= 1'b0;
        frame_rows_low <= 4'd0;
    end else if (frame_accept) begin
        frame_ended <= 1'b0;
    end else if (frame_done) begin
        frame_ended <= 1'b1;
        frame_rows_low <= line_accept ? line_count + 4'd1 : line_count;
    end
end

// row timer
// The 20-bit cycle count runs as two 10-bit halves, with the carry into the upper half
// predicted a cycle ahead, so that no 20-bit carry chain sits in one cycle.
wire restart = begin_line | begin_flush_line;
wire [9:0] since_low_step = since_low + 10'd1;
wire [9:0] since_high_step = since_low_top ? since_high_next : since_high;
wire [19:0] since_step = {since_high_step, since_low_step};

always @(posedge clk) begin
    if (reset) begin
        since_low <= 10'd0;
        since_high <= 10'd0;
        since_low_top <= 1'b0;
        since_full <= 1'b0;
    end else if (restart) begin
        since_low <= 10'd1;
        since_high <= 10'd0;
        since_low_top <= 1'b0;
        since_full <= 1'b0;
    end else if (~since_full) begin
        since_low <= since_low_step;
        since_high <= since_high_step;
        since_low_top <= since_low == 10'd1022;
        since_full <= (since_low == 10'd1022) & (&since_high);
    end
end

always @(posedge clk) begin
    if (reset) begin
        row_period <= 20'd0;
    end else if (line_accept) begin
        row_period <= {since_high, since_low};
    end
end

always @(posedge clk) begin
    if (reset) begin
        since_high_next <= 10'd0;
    end else begin
        since_high_next <= since_high + 10'd1;
    end
end

// elapsed flags are set from the count of the next cycle
always @(posedge clk) begin
    if (reset) begin
        period_elapsed <= 1'b0;
    end else if (restart) begin
        period_elapsed <= 1'b0;
    end else if (since_step == row_period) begin
        period_elapsed <= 1'b1;
    end
end

// line gap of L + 64 cycles
always @(posedge clk) begin
    if (reset) begin
        length_plus_gap <= 15'd0;
    end else begin
        length_plus_gap <= {1'b0, frame_length} + 15'd64;
    end
end

always @(posedge clk) begin
    if (reset) begin
        gap_ok <= 1'b0;
    end else if (begin_line | first_line_done) begin
        gap_ok <= 1'b0;
    end else if (since_step == {5'd0, length_plus_gap}) begin
        gap_ok <= 1'b1;
    end
end

// active configuration
always @(posedge clk) begin
    if (reset) begin
        cfg_binned <= 1'b0;
        cfg_phase <= 2'd0;
        cfg_edge_flat <= 14'h0200;
        cfg_guide_weight <= 8'h20;
        active_sequence <= 8'd0;
    end else if (frame_accept) begin
        cfg_binned <= staged_binned;
        cfg_phase <= staged_phase;
        cfg_edge_flat <= staged_edge_flat;
        cfg_guide_weight <= staged_guide_weight;
        active_sequence <= staged_sequence;
    end
end

// status events and counts
reg [1:0] drop_add;
reg frame_add;

wire old_dropped = first_bad | first_short | frame_single | frame_short;
wire new_dropped = frame_nested | frame_early | frame_waits;

always @(posedge clk) begin
    if (reset) begin
        status_events <= 9'd0;
        drop_add <= 2'd0;
        frame_add <= 1'b0;
    end else begin
        status_events[0] <= short_line;
        status_events[1] <= valid_gap;
        status_events[2] <= long_line;
        status_events[3] <= line_early;
        status_events[4] <= frame_nested;
        status_events[5] <= first_bad | frame_single;
        status_events[6] <= frame_early;
        status_events[7] <= frame_waits;
        status_events[8] <= first_short | frame_short;
        drop_add <= {1'b0, old_dropped} + {1'b0, new_dropped};
        frame_add <= frame_done;
    end
end

// The counts run as two bytes with the carry into the upper byte registered, and are read
// with that carry added back.
reg [7:0] frame_count_low;
reg [7:0] frame_count_high;
reg frame_carry;
reg [7:0] drop_count_low;
reg [7:0] drop_count_high;
reg drop_carry;
wire [8:0] frame_count_step = {1'b0, frame_count_low} + {8'd0, frame_add};
wire [8:0] drop_count_step = {1'b0, drop_count_low} + {7'd0, drop_add};

always @(posedge clk) begin
    if (reset) begin
        frame_count_low <= 8'd0;
        frame_count_high <= 8'd0;
        frame_carry <= 1'b0;
        drop_count_low <= 8'd0;
        drop_count_high <= 8'd0;
        drop_carry <= 1'b0;
    end else begin
        frame_count_low <= frame_count_step[7:0];
        frame_count_high <= frame_count_high + {7'd0, frame_carry};
        frame_carry <= frame_count_step[8];
        drop_count_low <= drop_count_step[7:0];
        drop_count_high <= drop_count_high + {7'd0, drop_carry};
        drop_carry <= drop_count_step[8];
    end
end

assign frame_count = {frame_count_high + {7'd0, frame_carry}, frame_count_low};
assign drop_count = {drop_count_high + {7'd0, drop_carry}, drop_count_low};

// output tags at stream offset 43
localparam TAG_START = 6'd57;

reg tag_wait;
reg [5:0] tag_count;
reg tag_run;
reg [12:0] tag_column;
reg [12:0] tag_end_column;
reg tag_frame_start_line;
reg tag_frame_end_line;

wire row_seven_up = stream_row_head >= 5'd7;
wire bin_row = (stream_row_low[1:0] == 2'd3) & (stream_write | (flush_index <= 3'd4));
wire tag_line = stream_valid & stream_first & row_seven_up & (~cfg_binned | bin_row);
wire tag_hit_end = tag_column == tag_end_column;

always @(posedge clk) begin
    if (reset) begin
        tag_end_column <= 13'd0;
    end else if (cfg_binned) begin
        tag_end_column <= frame_length[12:0] - 13'd20;
    end else begin
        tag_end_column <= frame_length[12:0] - 13'd17;
    end
end

always @(posedge clk) begin
    if (reset) begin
        tag_wait <= 1'b0;
        tag_count <= 6'd0;
        tag_frame_start_line <= 1'b0;
        tag_frame_end_line <= 1'b0;
    end else if (tag_line) begin
        tag_wait <= 1'b1;
        tag_count <= 6'd1;
        tag_frame_start_line <= stream_row_head == 5'd7;
        tag_frame_end_line <= ~stream_write & (cfg_binned | (flush_index == 3'd7));
    end else if (tag_wait) begin
        tag_wait <= tag_count != TAG_START;
        tag_count <= tag_count + 6'd1;
    end
end

always @(posedge clk) begin
    if (reset) begin
        tag_run <= 1'b0;
        tag_column <= 13'd0;
    end else if (tag_wait & (tag_count == TAG_START)) begin
        tag_run <= 1'b1;
        tag_column <= 13'd16;
    end else if (tag_run) begin
        tag_run <= ~tag_hit_end;
        tag_column <= tag_column + 13'd1;
    end
end

always @(posedge clk) begin
    if (reset) begin
        out_valid <= 1'b0;
        out_line_start <= 1'b0;
        out_line_end <= 1'b0;
        out_frame_start <= 1'b0;
        out_frame_end <= 1'b0;
    end else begin
        out_valid <= tag_run & (~cfg_binned | (tag_column[1:0] == 2'd0));
        out_line_start <= tag_run & (tag_column == 13'd16);
        out_line_end <= tag_run & tag_hit_end;
        out_frame_start <= tag_run & (tag_column == 13'd16) & tag_frame_start_line;
        out_frame_end <= tag_run & tag_hit_end & tag_frame_end_line;
    end
end

endmodule

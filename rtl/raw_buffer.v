module raw_buffer #(
    parameter WINDOW_COLS = 11
) (
    input          clk,
    input          reset,
    input  [3:0]   group_reset,
    input          scan_en,
    input          cfg_binned,
    input          stream_valid,
    input          stream_write,
    input  [9:0]   stream_pixel,
    input  [12:0]  stream_column,
    input  [3:0]   stream_row_slot,
    input          stream_first,
    input          stream_last,
    input  [13:0]  frame_length,
    input  [11:0]  slot_needed,
    output [119:0] slot_pixels
);

    localparam HALF_COLS = (WINDOW_COLS - 1) / 2;

    // columns below 16 - HALF_COLS never reach an output, so the readers start at column 9
    // and load at stream offset 12 - HALF_COLS of column 0
    localparam READ_START = 12 - HALF_COLS;

    function [1:0] residue3;
        input [3:0] value;
        begin
            case (value)
                4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: residue3 = 2'd0;
                4'd1, 4'd4, 4'd7, 4'd10, 4'd13: residue3 = 2'd1;
                default: residue3 = 2'd2;
            endcase
        end
    endfunction

    function [1:0] quotient3;
        input [3:0] value;
        begin
            case (value)
                4'd0, 4'd1, 4'd2: quotient3 = 2'd0;
                4'd3, 4'd4, 4'd5: quotient3 = 2'd1;
                4'd6, 4'd7, 4'd8: quotient3 = 2'd2;
                default: quotient3 = 2'd3;
            endcase
        end
    endfunction

    // writer and reader clock gate
    wire gate_enable = !cfg_binned || reset;
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // writer stage 1
    reg       write_1;
    reg       first_1;
    reg       last_1;
    reg       slot_end_1;
    reg [9:0] pixel_1;
    reg [3:0] row_slot_1;

    always @(posedge gated_clk) begin
        write_1 <= !reset && stream_valid && stream_write;
        first_1 <= !reset && stream_valid && stream_first;
        last_1 <= stream_valid && stream_last;
        slot_end_1 <= &stream_column;
        pixel_1 <= stream_pixel;
        row_slot_1 <= stream_row_slot;
    end

    // slot of the line, row mod 12
    wire [1:0] group_1 = quotient3(row_slot_1);
    wire [1:0] slot_1 = residue3(row_slot_1);

    // writer stage 2, with the first lane (one-hot) and word of the slot within its group
    reg        write_2;
    reg        line_start_2;
    reg        flush_start_2;
    reg        last_2;
    reg        slot_end_2;
    reg [9:0]  pixel_2;
    reg [3:0]  group_2;
    reg [1:0]  slot_2;
    reg [2:0]  start_lane_2;
    reg [12:0] start_word_2;

    always @(posedge gated_clk) begin
        write_2 <= !reset && write_1;
        line_start_2 <= !reset && first_1 && write_1;
        flush_start_2 <= !reset && first_1 && !write_1;
        last_2 <= last_1;
        slot_end_2 <= slot_end_1;
        pixel_2 <= pixel_1;
        group_2 <= 4'b0001 << group_1;
        slot_2 <= slot_1;
        start_lane_2 <= (slot_1 == 2'd1) ? 3'b100 : ((slot_1 == 2'd2) ? 3'b010 : 3'b001);
        start_word_2 <= (slot_1 == 2'd1) ? 13'd2730 : ((slot_1 == 2'd2) ? 13'd5461 : 13'd0);
    end

    // packer
    reg        pending;
    reg [2:0]  pack_lane;
    reg [12:0] pack_word;
    reg [9:0]  pack_lane0;
    reg [9:0]  pack_lane1;
    reg [3:0]  line_group;
    reg [1:0]  line_slot;

    wire [2:0]  lane = line_start_2 ? start_lane_2 : pack_lane;
    wire [12:0] word = line_start_2 ? start_word_2 : pack_word;
    wire [3:0]  group = line_start_2 ? group_2 : line_group;
    wire [1:0]  slot = line_start_2 ? slot_2 : line_slot;

    // a full line's last word that spans into the next slot waits for that line
    wire word_full = lane[2];
    wire hold = last_2 && slot_end_2 && !word_full;
    wire close = last_2 && !hold;
    wire word_done = (write_2 && (word_full || close)) || (flush_start_2 && pending);

    // word lanes, zero above the lane being filled
    wire [9:0] lane0_pixel = lane[0] ? pixel_2 : pack_lane0;
    wire [9:0] lane1_pixel = lane[1] ? pixel_2 : (word_full ? pack_lane1 : 10'd0);
    wire [9:0] lane2_pixel = word_full ? pixel_2 : 10'd0;

    always @(posedge gated_clk) begin
        if (reset) begin
            pending <= 1'b0;
            pack_lane <= 3'b001;
        end else if (write_2) begin
            pending <= hold;
            pack_lane <= {lane[1:0], lane[2]};
            pack_word <= word_full ? word + 13'd1 : word;
            pack_lane0 <= close ? 10'd0 : lane0_pixel;
            pack_lane1 <= close ? 10'd0 : lane1_pixel;
            line_group <= group;
            line_slot <= slot;
        end else if (flush_start_2) begin
            pending <= 1'b0;
            pack_lane0 <= 10'd0;
            pack_lane1 <= 10'd0;
        end
    end

    // write request, one enable per macro
    wire [3:0] write_bank = (4'b0001 << word[12:11]) & {4{word_done}};

    reg [15:0] write_banks;
    reg [1:0]  write_slot;
    reg [10:0] write_address;
    reg [38:0] write_data;

    always @(posedge gated_clk) begin
        write_banks <= reset ? 16'd0 : {write_bank & {4{group[3]}}, write_bank & {4{group[2]}}, write_bank & {4{group[1]}}, write_bank & {4{group[0]}}};
        write_slot <= slot;
        write_address <= word[10:0];
        write_data <= {3'b000, lane2_pixel, 3'b000, lane1_pixel, 3'b000, lane0_pixel};
    end

    // reader start
    reg [READ_START-2:0] start_delay;

    always @(posedge gated_clk) begin
        start_delay <= reset ? {(READ_START - 1){1'b0}} : {start_delay[READ_START-3:0], first_1};
    end

    wire read_start = start_delay[READ_START-2];

    // readers, one word of slot read_phase per cycle in every group that needs it
    reg        reading;
    reg [1:0]  read_phase;
    reg [13:0] read_column;
    reg [13:0] read_last;
    reg [11:0] read_mask;
    reg [12:0] next_word0;
    reg [12:0] next_word1;
    reg [12:0] next_word2;

    always @(posedge gated_clk) begin
        if (reset) begin
            reading <= 1'b0;
        end else if (read_start) begin
            reading <= |slot_needed;
        end else if (read_column == read_last) begin
            reading <= 1'b0;
        end
    end

    // words of column 9, 10 and 11 in slots 0, 1 and 2
    always @(posedge gated_clk) begin
        if (read_start) begin
            read_phase <= 2'd0;
            read_column <= 14'd9;
            read_last <= frame_length - 14'd1;
            read_mask <= slot_needed;
            next_word0 <= 13'd3;
            next_word1 <= 13'd2734;
            next_word2 <= 13'd5465;
        end else if (reading) begin
            read_phase <= (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;
            read_column <= read_column + 14'd1;
            if (read_phase == 2'd0) begin
                next_word0 <= next_word0 + 13'd1;
            end
            if (read_phase == 2'd1) begin
                next_word1 <= next_word1 + 13'd1;
            end
            if (read_phase == 2'd2) begin
                next_word2 <= next_word2 + 13'd1;
            end
        end
    end

    // read request
    wire [3:0]  phase_groups = (read_phase == 2'd0) ? {read_mask[9], read_mask[6], read_mask[3], read_mask[0]}
                             : ((read_phase == 2'd1) ? {read_mask[10], read_mask[7], read_mask[4], read_mask[1]}
                             : {read_mask[11], read_mask[8], read_mask[5], read_mask[2]});
    wire [12:0] phase_word = (read_phase == 2'd0) ? next_word0 : ((read_phase == 2'd1) ? next_word1 : next_word2);

    wire [3:0] read_bank = (4'b0001 << phase_word[12:11]) & {4{reading}};

    reg [15:0] read_banks;
    reg [1:0]  read_slot;
    reg [10:0] read_address;

    always @(posedge gated_clk) begin
        read_banks <= reset ? 16'd0 : {read_bank & {4{phase_groups[3]}}, read_bank & {4{phase_groups[2]}}, read_bank & {4{phase_groups[1]}}, read_bank & {4{phase_groups[0]}}};
        if (reading) begin
            read_slot <= read_phase;
            read_address <= phase_word[10:0];
        end
    end

    // bank groups
    raw_bank_group #(
        .STREAM_PAIR(1)
    ) u_group0 (
        .clk(clk),
        .reset(group_reset[0]),
        .scan_en(scan_en),
        .cfg_binned(cfg_binned),
        .write_banks(write_banks[3:0]),
        .write_slot(write_slot),
        .write_address(write_address),
        .write_data(write_data),
        .read_banks(read_banks[3:0]),
        .read_slot(read_slot),
        .read_address(read_address),
        .slot_pixels(slot_pixels[29:0])
    );

    raw_bank_group #(
        .STREAM_PAIR(1)
    ) u_group1 (
        .clk(clk),
        .reset(group_reset[1]),
        .scan_en(scan_en),
        .cfg_binned(cfg_binned),
        .write_banks(write_banks[7:4]),
        .write_slot(write_slot),
        .write_address(write_address),
        .write_data(write_data),
        .read_banks(read_banks[7:4]),
        .read_slot(read_slot),
        .read_address(read_address),
        .slot_pixels(slot_pixels[59:30])
    );

    raw_bank_group #(
        .STREAM_PAIR(0)
    ) u_group2 (
        .clk(clk),
        .reset(group_reset[2]),
        .scan_en(scan_en),
        .cfg_binned(cfg_binned),
        .write_banks(write_banks[11:8]),
        .write_slot(write_slot),
        .write_address(write_address),
        .write_data(write_data),
        .read_banks(read_banks[11:8]),
        .read_slot(read_slot),
        .read_address(read_address),
        .slot_pixels(slot_pixels[89:60])
    );

    raw_bank_group #(
        .STREAM_PAIR(0)
    ) u_group3 (
        .clk(clk),
        .reset(group_reset[3]),
        .scan_en(scan_en),
        .cfg_binned(cfg_binned),
        .write_banks(write_banks[15:12]),
        .write_slot(write_slot),
        .write_address(write_address),
        .write_data(write_data),
        .read_banks(read_banks[15:12]),
        .read_slot(read_slot),
        .read_address(read_address),
        .slot_pixels(slot_pixels[119:90])
    );

endmodule

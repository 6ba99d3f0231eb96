module remosaic #(
    parameter WINDOW_COLS = 11
) (
    input clk_pix,
    input rst_pix_n,
    input pix_in_valid,
    input [9:0] pix_in_data,
    input pix_in_line_start,
    input pix_in_line_end,
    input pix_in_frame_start,
    input pix_in_frame_end,
    output pix_out_valid,
    output [9:0] pix_out_data,
    output pix_out_line_start,
    output pix_out_line_end,
    output pix_out_frame_start,
    output pix_out_frame_end,

    input clk_reg,
    input rst_reg_n,
    input reg_req,
    input reg_write,
    input [7:0] reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input [15:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg_ack,
    output [15:0] reg_rdata,

    input scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0] scan_out
);

// chains are stitched after placement
assign scan_out = 16'd0;

// resets
wire reset_pix_n;
wire reset_reg_n;
wire reset_reg = ~reset_reg_n;

sync_cell u_sync_rst_pix (
    .clk(clk_pix),
    .data_in(rst_pix_n),
    .data_out(reset_pix_n)
);

// The synchronized pixel reset reaches every unit through a register of its own, one cycle
// later, because no single net can cross the block within a pixel period.
wire [11:0] unit_reset;
wire [3:0] group_reset;

genvar unit;
generate
    for (unit = 0; unit < 12; unit = unit + 1) begin : g_unit_reset
        reset_stage u_reset_stage (
            .clk(clk_pix),
            .reset_n_in(reset_pix_n),
            .reset_out(unit_reset[unit])
        );
    end
    for (unit = 0; unit < 4; unit = unit + 1) begin : g_group_reset
        reset_stage u_reset_stage (
            .clk(clk_pix),
            .reset_n_in(reset_pix_n),
            .reset_out(group_reset[unit])
        );
    end
endgenerate

sync_cell u_sync_rst_reg (
    .clk(clk_reg),
    .data_in(rst_reg_n),
    .data_out(reset_reg_n)
);

// line stream
wire pixel_frame_start;
wire pixel_line_start;
wire pixel_line_end;
wire pixel_frame_end;
wire first_line_done;
wire first_line_fault;
wire begin_line;
wire begin_first_line;
wire begin_flush_line;
wire short_line;
wire valid_gap;
wire long_line;
wire stream_valid;
wire stream_write;
wire [9:0] stream_pixel;
wire [12:0] stream_column;
wire [3:0] stream_row_low;
wire [3:0] stream_row_slot;
wire [4:0] stream_row_head;
wire stream_first;
wire stream_last;
wire [13:0] frame_length;
wire [3:0] frame_rows_low;
wire frame_ended;

// active and staged configuration
wire cfg_binned;
wire [1:0] cfg_phase;
wire [13:0] cfg_edge_flat;
wire [7:0] cfg_guide_weight;
wire [7:0] active_sequence;
wire config_ready;
wire staged_binned;
wire [1:0] staged_phase;
wire [13:0] staged_edge_flat;
wire [7:0] staged_guide_weight;
wire [7:0] staged_sequence;

// status and output tags
wire [8:0] pixel_events;
wire [15:0] frame_count;
wire [15:0] drop_count;
wire out_valid;
wire out_line_start;
wire out_line_end;
wire out_frame_start;
wire out_frame_end;

pix_input u_pix_input (
    .clk(clk_pix),
    .reset(unit_reset[0]),
    .pix_in_valid(pix_in_valid),
    .pix_in_data(pix_in_data),
    .pix_in_line_start(pix_in_line_start),
    .pix_in_line_end(pix_in_line_end),
    .pix_in_frame_start(pix_in_frame_start),
    .pix_in_frame_end(pix_in_frame_end),
    .pixel_frame_start(pixel_frame_start),
    .pixel_line_start(pixel_line_start),
    .pixel_line_end(pixel_line_end),
    .pixel_frame_end(pixel_frame_end),
    .first_line_done(first_line_done),
    .first_line_fault(first_line_fault),
    .begin_line(begin_line),
    .begin_first_line(begin_first_line),
    .begin_flush_line(begin_flush_line),
    .short_line(short_line),
    .valid_gap(valid_gap),
    .long_line(long_line),
    .stream_valid(stream_valid),
    .stream_write(stream_write),
    .stream_pixel(stream_pixel),
    .stream_column(stream_column),
    .stream_first(stream_first),
    .stream_last(stream_last),
    .frame_length(frame_length)
);

row_sequencer u_row_sequencer (
    .clk(clk_pix),
    .reset(unit_reset[1]),
    .pixel_frame_start(pixel_frame_start),
    .pixel_line_start(pixel_line_start),
    .pixel_line_end(pixel_line_end),
    .pixel_frame_end(pixel_frame_end),
    .first_line_done(first_line_done),
    .first_line_fault(first_line_fault),
    .short_line(short_line),
    .valid_gap(valid_gap),
    .long_line(long_line),
    .begin_line(begin_line),
    .begin_first_line(begin_first_line),
    .begin_flush_line(begin_flush_line),
    .stream_valid(stream_valid),
    .stream_write(stream_write),
    .stream_first(stream_first),
    .frame_length(frame_length),
    .stream_row_low(stream_row_low),
    .stream_row_slot(stream_row_slot),
    .stream_row_head(stream_row_head),
    .frame_rows_low(frame_rows_low),
    .frame_ended(frame_ended),
    .config_ready(config_ready),
    .staged_binned(staged_binned),
    .staged_phase(staged_phase),
    .staged_edge_flat(staged_edge_flat),
    .staged_guide_weight(staged_guide_weight),
    .staged_sequence(staged_sequence),
    .cfg_binned(cfg_binned),
    .cfg_phase(cfg_phase),
    .cfg_edge_flat(cfg_edge_flat),
    .cfg_guide_weight(cfg_guide_weight),
    .active_sequence(active_sequence),
    .status_events(pixel_events),
    .frame_count(frame_count),
    .drop_count(drop_count),
    .out_valid(out_valid),
    .out_line_start(out_line_start),
    .out_line_end(out_line_end),
    .out_frame_start(out_frame_start),
    .out_frame_end(out_frame_end)
);

// raw path
wire [11:0] slot_needed;
wire [119:0] slot_pixels;
wire [89:0] row_pixels;
wire [9*WINDOW_COLS*10-1:0] window_pixels;

raw_buffer #(
    .WINDOW_COLS(WINDOW_COLS)
) u_raw_buffer (
    .clk(clk_pix),
    .reset(unit_reset[2]),
    .group_reset(group_reset),
    .scan_en(scan_en),
    .cfg_binned(cfg_binned),
    .stream_valid(stream_valid),
    .stream_write(stream_write),
    .stream_pixel(stream_pixel),
    .stream_column(stream_column),
    .stream_row_slot(stream_row_slot),
    .stream_first(stream_first),
    .stream_last(stream_last),
    .frame_length(frame_length),
    .slot_needed(slot_needed),
    .slot_pixels(slot_pixels)
);

row_select u_row_select (
    .clk(clk_pix),
    .reset(unit_reset[3]),
    .scan_en(scan_en),
    .cfg_binned(cfg_binned),
    .stream_valid(stream_valid),
    .stream_first(stream_first),
    .stream_row_low(stream_row_low),
    .stream_row_slot(stream_row_slot),
    .stream_row_head(stream_row_head),
    .frame_rows_low(frame_rows_low),
    .frame_ended(frame_ended),
    .slot_pixels(slot_pixels),
    .slot_needed(slot_needed),
    .row_pixels(row_pixels)
);

window #(
    .WINDOW_COLS(WINDOW_COLS)
) u_window (
    .clk(clk_pix),
    .reset(unit_reset[4]),
    .scan_en(scan_en),
    .cfg_binned(cfg_binned),
    .row_pixels(row_pixels),
    .window_pixels(window_pixels)
);

// guide path
wire [3:0] memory_enable;
wire memory_write;
wire [7:0] memory_address;
wire record_load;
wire [2:0] record_index;
wire record_shift;
wire [15:0] record_data;
wire [63:0] bank_record;
wire [13:0] level;
wire [1:0] cluster_phase;
wire [11:0] guide_delta_h;
wire [11:0] guide_delta_v;
wire [11:0] guide_delta_x;
wire [11:0] guide_delta_d;
wire [1:0] guide_edge;
wire [9:0] guide_level;

guide_builder u_guide_builder (
    .clk(clk_pix),
    .reset(unit_reset[5]),
    .stream_valid(stream_valid),
    .stream_write(stream_write),
    .stream_pixel(stream_pixel),
    .stream_column(stream_column),
    .stream_row_low(stream_row_low),
    .stream_row_head(stream_row_head),
    .stream_first(stream_first),
    .cfg_edge_flat(cfg_edge_flat),
    .bank_record(bank_record),
    .memory_enable(memory_enable),
    .memory_write(memory_write),
    .memory_address(memory_address),
    .record_load(record_load),
    .record_index(record_index),
    .record_shift(record_shift),
    .record_data(record_data),
    .level(level),
    .cluster_phase(cluster_phase)
);

guide_buffer u_guide_buffer (
    .clk(clk_pix),
    .reset(unit_reset[6]),
    .scan_en(scan_en),
    .memory_enable(memory_enable),
    .memory_write(memory_write),
    .memory_address(memory_address),
    .record_load(record_load),
    .record_index(record_index),
    .record_shift(record_shift),
    .record_data(record_data),
    .bank_record(bank_record)
);

guide_interp u_guide_interp (
    .clk(clk_pix),
    .reset(unit_reset[7]),
    .stream_valid(stream_valid),
    .stream_first(stream_first),
    .stream_row_low(stream_row_low),
    .stream_row_head(stream_row_head),
    .frame_rows_low(frame_rows_low),
    .frame_ended(frame_ended),
    .bank_record(bank_record),
    .level(level),
    .cluster_phase(cluster_phase),
    .guide_delta_h(guide_delta_h),
    .guide_delta_v(guide_delta_v),
    .guide_delta_x(guide_delta_x),
    .guide_delta_d(guide_delta_d),
    .guide_edge(guide_edge),
    .guide_level(guide_level)
);

// refinement and binning
wire [9:0] refine_pixel;
wire [9:0] binned_pixel;

refine #(
    .WINDOW_COLS(WINDOW_COLS)
) u_refine (
    .clk(clk_pix),
    .reset(unit_reset[8]),
    .scan_en(scan_en),
    .cfg_binned(cfg_binned),
    .cfg_phase(cfg_phase),
    .cfg_guide_weight(cfg_guide_weight),
    .stream_valid(stream_valid),
    .stream_row_low(stream_row_low),
    .stream_row_head(stream_row_head),
    .stream_column(stream_column),
    .frame_length(frame_length),
    .window_pixels(window_pixels),
    .guide_delta_h(guide_delta_h),
    .guide_delta_v(guide_delta_v),
    .guide_delta_x(guide_delta_x),
    .guide_delta_d(guide_delta_d),
    .guide_edge(guide_edge),
    .refine_pixel(refine_pixel)
);

binner u_binner (
    .clk(clk_pix),
    .reset(unit_reset[9]),
    .stream_valid(stream_valid),
    .stream_row_low(stream_row_low),
    .stream_row_head(stream_row_head),
    .stream_column(stream_column),
    .frame_length(frame_length),
    .guide_level(guide_level),
    .cluster_phase(cluster_phase),
    .binned_pixel(binned_pixel)
);

pix_output u_pix_output (
    .clk(clk_pix),
    .reset(unit_reset[10]),
    .cfg_binned(cfg_binned),
    .refine_pixel(refine_pixel),
    .binned_pixel(binned_pixel),
    .out_valid(out_valid),
    .out_line_start(out_line_start),
    .out_line_end(out_line_end),
    .out_frame_start(out_frame_start),
    .out_frame_end(out_frame_end),
    .pix_out_valid(pix_out_valid),
    .pix_out_data(pix_out_data),
    .pix_out_line_start(pix_out_line_start),
    .pix_out_line_end(pix_out_line_end),
    .pix_out_frame_start(pix_out_frame_start),
    .pix_out_frame_end(pix_out_frame_end)
);

// register port and the crossing
wire commit;
wire [2:0] program_control;
wire [13:0] program_edge_flat;
wire [7:0] program_guide_weight;
wire [7:0] commit_sequence;
wire transfer_idle;
wire status_valid;
wire status_fresh;
wire [8:0] status_events;
wire [15:0] status_frame_count;
wire [15:0] status_drop_count;
wire [7:0] status_staged_sequence;
wire [7:0] status_active_sequence;

reg_port u_reg_port (
    .clk(clk_reg),
    .reset(reset_reg),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[13:0]),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .commit(commit),
    .program_control(program_control),
    .program_edge_flat(program_edge_flat),
    .program_guide_weight(program_guide_weight),
    .commit_sequence(commit_sequence),
    .transfer_idle(transfer_idle),
    .status_valid(status_valid),
    .status_fresh(status_fresh),
    .status_events(status_events),
    .status_frame_count(status_frame_count),
    .status_drop_count(status_drop_count),
    .status_staged_sequence(status_staged_sequence),
    .status_active_sequence(status_active_sequence)
);

cfg_transfer u_cfg_transfer (
    .clk_reg(clk_reg),
    .reset_reg(reset_reg),
    .clk_pix(clk_pix),
    .reset_pix(unit_reset[11]),
    .commit(commit),
    .commit_control(program_control),
    .commit_edge_flat(program_edge_flat),
    .commit_guide_weight(program_guide_weight),
    .commit_sequence(commit_sequence),
    .transfer_idle(transfer_idle),
    .status_valid(status_valid),
    .status_fresh(status_fresh),
    .status_events(status_events),
    .status_frame_count(status_frame_count),
    .status_drop_count(status_drop_count),
    .status_staged_sequence(status_staged_sequence),
    .status_active_sequence(status_active_sequence),
    .config_ready(config_ready),
    .staged_binned(staged_binned),
    .staged_phase(staged_phase),
    .staged_edge_flat(staged_edge_flat),
    .staged_guide_weight(staged_guide_weight),
    .staged_sequence(staged_sequence),
    .pixel_events(pixel_events),
    .frame_count(frame_count),
    .drop_count(drop_count),
    .active_sequence(active_sequence)
);

endmodule

module raw_bank_group #(
    parameter STREAM_PAIR = 0
) (
    input             clk,
    input             reset,
    input             scan_en,
    input             cfg_binned,
    input      [3:0]  write_banks,
    input      [1:0]  write_slot,
    input      [10:0] write_address,
    input      [38:0] write_data,
    input      [3:0]  read_banks,
    input      [1:0]  read_slot,
    input      [10:0] read_address,
    output reg [29:0] slot_pixels
);

    // pair clock gates
    wire gate_enable = !cfg_binned || reset;
    wire [1:0] pair_clk;

    clock_gate u_clock_gate_pair0 (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(pair_clk[0])
    );

    clock_gate u_clock_gate_pair1 (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(pair_clk[1])
    );

    // The read tags and slot streams serve both pairs. They run behind the gate of the pair
    // named by STREAM_PAIR, the one nearer the centre column, where their outputs go.
    wire stream_clk = pair_clk[STREAM_PAIR];

    // slot t lives in banks t and t + 1
    wire read_enable = |read_banks;
    wire read_high = (read_slot == 2'd0) ? read_banks[1] : ((read_slot == 2'd1) ? read_banks[2] : read_banks[3]);

    // macro input registers
    reg [3:0] bank_enable;
    reg [3:0] bank_write;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank_input
            reg [10:0] address;
            reg [38:0] data;

            always @(posedge pair_clk[k / 2]) begin
                bank_enable[k] <= reset ? 1'b0 : (write_banks[k] | read_banks[k]);
                bank_write[k] <= reset ? 1'b0 : write_banks[k];
                address <= write_banks[k] ? write_address : read_address;
                if (write_banks[k]) begin
                    data <= write_data;
                end
            end
        end
    endgenerate

    // macros, clocked behind their pair's gate like the registers that drive them, each through
    // its own gate that passes only the edges of its accesses (bank_enable, the macro's ce_in)
    wire [38:0] bank_read_data [0:3];

    sram_2048x39 u_bank0 (
        .clk(pair_clk[0]),
        .test_enable(scan_en),
        .enable(bank_enable[0]),
        .write(bank_write[0]),
        .address(g_bank_input[0].address),
        .write_data(g_bank_input[0].data),
        .read_data(bank_read_data[0])
    );

    sram_2048x39 u_bank1 (
        .clk(pair_clk[0]),
        .test_enable(scan_en),
        .enable(bank_enable[1]),
        .write(bank_write[1]),
        .address(g_bank_input[1].address),
        .write_data(g_bank_input[1].data),
        .read_data(bank_read_data[1])
    );

    sram_2048x39 u_bank2 (
        .clk(pair_clk[1]),
        .test_enable(scan_en),
        .enable(bank_enable[2]),
        .write(bank_write[2]),
        .address(g_bank_input[2].address),
        .write_data(g_bank_input[2].data),
        .read_data(bank_read_data[2])
    );

    sram_2048x39 u_bank3 (
        .clk(pair_clk[1]),
        .test_enable(scan_en),
        .enable(bank_enable[3]),
        .write(bank_write[3]),
        .address(g_bank_input[3].address),
        .write_data(g_bank_input[3].data),
        .read_data(bank_read_data[3])
    );

    // read tags, aligned with the macro inputs and then with read_data
    reg       fetch_valid;
    reg [1:0] fetch_slot;
    reg       fetch_high;
    reg       arrive_valid;
    reg [1:0] arrive_slot;
    reg       arrive_high;

    always @(posedge stream_clk) begin
        fetch_valid <= !reset && read_enable;
        fetch_slot <= read_slot;
        fetch_high <= read_high;
        arrive_valid <= !reset && fetch_valid;
        arrive_slot <= fetch_slot;
        arrive_high <= fetch_high;
    end

    // read data registers at the macro outputs, pixel bits only
    // a macro's read_data is only defined after a read, so each register loads only then
    reg [3:0] bank_fetch;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank_output
            reg [29:0] word;

            always @(posedge pair_clk[k / 2]) begin
                bank_fetch[k] <= reset ? 1'b0 : (bank_enable[k] & ~bank_write[k]);
                if (bank_fetch[k]) begin
                    word <= {bank_read_data[k][35:26], bank_read_data[k][22:13], bank_read_data[k][9:0]};
                end
            end
        end
    endgenerate

    // lane realignment and slot streams
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_slot
            reg       live;
            reg       high;
            reg [1:0] lane;

            always @(posedge stream_clk) begin
                if (arrive_valid && arrive_slot == k) begin
                    live <= !reset;
                    high <= arrive_high;
                    lane <= 2'd0;
                end else begin
                    live <= !reset && live && lane != 2'd2;
                    lane <= lane + 2'd1;
                end
            end

            wire [29:0] word = high ? g_bank_output[k + 1].word : g_bank_output[k].word;

            reg [9:0] pixel;

            always @* begin
                case (lane)
                    2'd0: pixel = word[9:0];
                    2'd1: pixel = word[19:10];
                    default: pixel = word[29:20];
                endcase
            end

            always @(posedge stream_clk) begin
                slot_pixels[10 * k +: 10] <= (live && !reset) ? pixel : 10'd0;
            end
        end
    endgenerate

    // access checks
    always @(posedge stream_clk) begin
        if (!reset) begin
            assert ((write_banks & read_banks) == 4'b0000)
                else $error("raw_bank_group: two accesses to one macro in a cycle");
            assert (!(|write_banks && read_enable && write_slot == read_slot))
                else $error("raw_bank_group: read of the slot being written");
        end
    end

endmodule

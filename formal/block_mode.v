// Proof: every buffer's mode register of the slice's block unit is one-hot or zero once reset
// has been low for two clock cycles, whatever the commands. Each step of the proof is half a
// clock period, and the clock gates are modelled (icg_model.sv), so that a register behind a
// gate keeps its value while the gate is closed.
module block_mode_proof (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cmd_valid,
    input  wire [1:0]  cmd_buf,
    input  wire [2:0]  cmd_mode,
    input  wire [6:0]  cmd_width,
    input  wire [5:0]  cmd_height,
    input  wire [5:0]  cmd_row_lo,
    input  wire [5:0]  cmd_row_hi,
    input  wire [1:0]  slice_index,
    input  wire        row_valid,
    input  wire [1:0]  row_buf,
    input  wire [4:0]  row_number,
    input  wire        read_done,
    input  wire [1:0]  read_done_buf,
    input  wire        out_done,
    input  wire [1:0]  out_done_buf
);
    wire [19:0] mode;

    blu_slice_block u_block (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .cmd_valid (cmd_valid), .cmd_buf (cmd_buf), .cmd_mode (cmd_mode), .cmd_width (cmd_width),
        .cmd_height (cmd_height), .cmd_row_lo (cmd_row_lo), .cmd_row_hi (cmd_row_hi),
        .slice_index (slice_index), .row_valid (row_valid), .row_buf (row_buf),
        .row_number (row_number), .read_done (read_done), .read_done_buf (read_done_buf),
        .out_done (out_done), .out_done_buf (out_done_buf),
        .load (), .mode (mode), .height (), .row_lo (), .row_hi (), .major_last (),
        .minor_last (), .index_last (), .dword_limit (), .lead_row (), .rows_in (),
        .complete (), .pending (), .read_ready ()
    );

    // The clock toggles every step, and reset is low for the first four steps (two rising edges).
    reg       last_clk = 1'b0;
    reg [2:0] steps = 3'd0;

    always @($global_clock) begin
        last_clk <= clk;
        if (steps != 3'd7) begin
            steps <= steps + 3'd1;
        end
    end

    always @* begin
        assume (clk != last_clk);
        if (steps < 3'd4) begin
            assume (!rst_n);
        end
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_check
            wire [4:0] buffer_mode = mode[5*b +: 5];

            always @* begin
                if (steps >= 3'd4) begin
                    assert ((buffer_mode & (buffer_mode - 5'd1)) == 5'd0);
                end
            end
        end
    endgenerate
endmodule

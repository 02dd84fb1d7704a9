// Block parameters and fill state of the four staging buffers.
module blu_slice_block (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    input  logic            cmd_valid,
    input  logic [1:0]      cmd_buf,
    input  logic [2:0]      cmd_mode,
    input  logic [6:0]      cmd_width,
    input  logic [5:0]      cmd_height,
    input  logic [5:0]      cmd_row_lo,
    input  logic [5:0]      cmd_row_hi,
    input  logic [1:0]      slice_index,

    input  logic            row_valid,
    input  logic [1:0]      row_buf,
    input  logic [4:0]      row_number,
    input  logic            read_done,
    input  logic [1:0]      read_done_buf,
    input  logic            out_done,
    input  logic [1:0]      out_done_buf,

    output logic [3:0]      load,
    output logic [3:0][4:0] mode,
    output logic [3:0][5:0] height,
    output logic [3:0][5:0] row_lo,
    output logic [3:0][5:0] row_hi,
    output logic [3:0][4:0] major_last,
    output logic [3:0][1:0] minor_last,
    output logic [3:0][1:0] index_last,     // last register of the last segment or of a VNNI unit
    output logic [3:0][6:0] dword_limit,
    output logic [3:0][4:0] lead_row,       // first row of unit 1, captured on arrival
    output logic [3:0][31:0] rows_in,       // row written, or outside the row range
    output logic [3:0]      complete,
    output logic [3:0]      pending,
    output logic [3:0]      read_ready
);

    // COMMAND DECODE
    logic [4:0] new_mode;
    logic [4:0] height_less;
    logic [5:0] width_less;
    logic [4:0] new_major_last;
    logic [1:0] new_minor_last;
    logic [1:0] new_index_last;
    logic [6:0] new_dword_limit;
    logic [31:0] new_outside;
    logic [1:0] first_offset;
    logic [1:0] second_offset;
    logic [4:0] new_lead_row;

    assign new_mode = 5'd1 << cmd_mode;
    assign height_less = 5'(cmd_height - 6'd1);
    assign width_less = 6'(cmd_width - 7'd1);

    assign new_major_last = ({5{new_mode[0]}} & height_less)
                          | ({5{new_mode[1]}} & {4'd0, height_less[4]})
                          | ({5{new_mode[2]}} & {3'd0, height_less[4:3]})
                          | ({5{new_mode[3]}} & {1'd0, height_less[4:1]})
                          | ({5{new_mode[4]}} & {2'd0, height_less[4:2]});

    assign new_minor_last = (new_mode[1] || new_mode[2]) ? width_less[5:4] : 2'd0;

    assign new_index_last = ({2{new_mode[1]}} & width_less[3:2])
                          | ({2{new_mode[2]}} & {1'd0, width_less[3]})
                          | ({2{new_mode[3]}} & {1'd0, width_less[5]})
                          | ({2{new_mode[4]}} & width_less[5:4]);

    // Plain mode compares dwords, VNNI modes compare elements.
    assign new_dword_limit = ({7{new_mode[0]}} & 7'((cmd_width + 7'd3) >> 2))
                           | ({7{new_mode[3]}} & (cmd_width >> 1))
                           | ({7{new_mode[4]}} & cmd_width);

    for (genvar r = 0; r < 32; r++) begin : g_outside
        assign new_outside[r] = (6'(r) < cmd_row_lo) || (6'(r) >= cmd_row_hi);
    end

    assign first_offset = 2'd0 - slice_index;
    assign second_offset = 2'd1 - slice_index;

    assign new_lead_row = ({5{new_mode[0]}} & 5'd1)
                        | ({5{new_mode[3]}} & 5'd2)
                        | ({5{new_mode[4]}} & 5'd4)
                        | ({5{new_mode[1]}} & ((new_minor_last != 2'd0) ? {3'd0, second_offset} : {3'b100, first_offset}))
                        | ({5{new_mode[2]}} & ((new_minor_last != 2'd0) ? {3'd0, second_offset} : {3'b010, first_offset}));

    for (genvar b = 0; b < 4; b++) begin : g_load
        assign load[b] = cmd_valid && (cmd_buf == 2'(b));
    end

    // PER BUFFER
    for (genvar b = 0; b < 4; b++) begin : g_buffer
        logic       params_clk;
        logic [4:0] mode_q;
        logic [5:0] height_q;
        logic [5:0] row_lo_q;
        logic [5:0] row_hi_q;
        logic [4:0] major_last_q;
        logic [1:0] minor_last_q;
        logic [1:0] index_last_q;
        logic [6:0] dword_limit_q;
        logic [4:0] lead_row_q;
        logic [31:0] rows_in_q;
        logic       pending_q;
        logic       read_finished;

        blu_clock_gate u_params_gate (
            .clk         (clk),
            .enable      (load[b] || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (params_clk)
        );

        always_ff @(posedge params_clk) begin
            mode_q <= new_mode;
            height_q <= cmd_height;
            row_lo_q <= cmd_row_lo;
            row_hi_q <= cmd_row_hi;
            major_last_q <= new_major_last;
            minor_last_q <= new_minor_last;
            index_last_q <= new_index_last;
            dword_limit_q <= new_dword_limit;
            lead_row_q <= new_lead_row;
        end

        assign mode[b] = mode_q;
        assign height[b] = height_q;
        assign row_lo[b] = row_lo_q;
        assign row_hi[b] = row_hi_q;
        assign major_last[b] = major_last_q;
        assign minor_last[b] = minor_last_q;
        assign index_last[b] = index_last_q;
        assign dword_limit[b] = dword_limit_q;
        assign lead_row[b] = lead_row_q;

        // Rows in
        always_ff @(posedge clk) begin
            if (load[b]) begin
                rows_in_q <= new_outside;
            end else if (row_valid && (row_buf == 2'(b))) begin
                rows_in_q[row_number] <= 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pending_q <= 1'b0;
            end else if (load[b]) begin
                pending_q <= 1'b1;
            end else if (out_done && (out_done_buf == 2'(b))) begin
                pending_q <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (load[b]) begin
                read_finished <= 1'b0;
            end else if (read_done && (read_done_buf == 2'(b))) begin
                read_finished <= 1'b1;
            end
        end

        assign rows_in[b] = rows_in_q;
        assign complete[b] = &rows_in_q;
        assign pending[b] = pending_q;
        assign read_ready[b] = pending_q && !read_finished;
    end

endmodule

// Reads the units after the capture from the staging buffers into two gather sets.
module blu_slice_reader (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [1:0]             slice_index,

    input  logic [3:0][4:0]        mode,
    input  logic [3:0][5:0]        row_lo,
    input  logic [3:0][5:0]        row_hi,
    input  logic [3:0][4:0]        major_last,
    input  logic [3:0][1:0]        minor_last,
    input  logic [3:0][31:0]       rows_in,
    input  logic [3:0]             read_ready,
    output logic                   read_done,
    output logic [1:0]             read_done_buf,

    output logic                   ram_read,
    output logic [1:0]             ram_read_buf,
    output logic [4:0]             ram_read_row,
    input  logic [127:0]           ram_read_data,   // the cycle after the read

    input  logic                   out_free,        // the output releases gather set out_set at this edge
    input  logic                   out_set,
    output logic [1:0][3:0][127:0] gather_data,
    output logic [1:0][3:0]        gather_valid,
    output logic [1:0]             gather_full
);

    // READ SEQUENCER STATE
    logic       busy;
    logic [1:0] buffer;
    logic       set;
    logic [4:0] major;
    logic [1:0] minor;
    logic [1:0] index;

    // BLOCK OF THE SEQUENCER
    logic [4:0] block_mode;
    logic [4:0] block_major_last;
    logic [1:0] block_minor_last;
    logic       single_row;
    logic [1:0] index_last;
    logic       has_reads;

    assign block_mode = mode[buffer];
    assign block_major_last = major_last[buffer];
    assign block_minor_last = minor_last[buffer];
    assign single_row = block_mode[0];
    assign index_last = (block_mode[1] || block_mode[4]) ? 2'd3 : {1'b0, !single_row};

    // Plain blocks read from unit 2, the others from row 1 of unit 1.
    assign has_reads = single_row ? (block_major_last >= 5'd2) : ((block_major_last != 5'd0) || (block_minor_last != 2'd0));

    // CURRENT ROW
    logic       start;
    logic       skip;
    logic [4:0] unit_major;
    logic [1:0] unit_minor;
    logic [1:0] unit_index;
    logic [3:0][4:0] unit_rows;
    logic       unit_ready;
    logic       last_unit;
    logic [4:0] next_major;
    logic [1:0] next_minor;
    logic [4:0] row;
    logic       row_in_range;
    logic       active;
    logic       set_free;
    logic       issue;
    logic       unit_end;
    logic       block_end;

    assign start = !busy && read_ready[buffer];
    assign skip = start && !has_reads;

    always_comb begin
        if (busy) begin
            unit_major = major;
            unit_minor = minor;
            unit_index = index;
        end else if (single_row) begin
            unit_major = 5'd2;
            unit_minor = 2'd0;
            unit_index = 2'd0;
        end else if (block_minor_last == 2'd0) begin
            unit_major = 5'd1;
            unit_minor = 2'd0;
            unit_index = 2'd1;
        end else begin
            unit_major = 5'd0;
            unit_minor = 2'd1;
            unit_index = 2'd1;
        end
    end

    blu_slice_unit u_unit (
        .mode        (block_mode),
        .slice_index (slice_index),
        .major       (unit_major),
        .minor       (unit_minor),
        .major_last  (block_major_last),
        .minor_last  (block_minor_last),
        .rows_in     (rows_in[buffer]),
        .rows        (unit_rows),
        .unit_ready  (unit_ready),
        .last_unit   (last_unit),
        .next_major  (next_major),
        .next_minor  (next_minor)
    );

    assign row = unit_rows[unit_index];
    assign row_in_range = ({1'b0, row} >= row_lo[buffer]) && ({1'b0, row} < row_hi[buffer]);

    assign active = busy || (start && has_reads);
    assign set_free = !gather_full[set] || (out_free && (out_set == set));
    assign issue = active && set_free && unit_ready;
    assign unit_end = (unit_index == index_last);
    assign block_end = unit_end && last_unit;

    // The read does not wait for the gather set, to keep the output sequencer
    // off the macro enable path. A read that the set cannot take is repeated.
    assign ram_read = active && row_in_range;
    assign ram_read_buf = buffer;
    assign ram_read_row = row;

    assign read_done = (issue && block_end) || skip;
    assign read_done_buf = buffer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            buffer <= 2'd0;
            set <= 1'b0;
        end else if (issue) begin
            busy <= !block_end;
            if (block_end) begin
                buffer <= buffer + 2'd1;
            end
            if (unit_end) begin
                set <= !set;
            end
        end else if (skip) begin
            buffer <= buffer + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            if (unit_end) begin
                major <= next_major;
                minor <= next_minor;
                index <= 2'd0;
            end else begin
                major <= unit_major;
                minor <= unit_minor;
                index <= unit_index + 2'd1;
            end
        end
    end

    // READ DATA STAGE
    logic       pipe_valid;
    logic       pipe_in_range;
    logic       pipe_set;
    logic [1:0] pipe_index;
    logic       pipe_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pipe_valid <= 1'b0;
        end else begin
            pipe_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        pipe_in_range <= row_in_range;
        pipe_set <= set;
        pipe_index <= unit_index;
        pipe_last <= unit_end;
    end

    // GATHER SETS
    for (genvar x = 0; x < 2; x++) begin : g_set
        for (genvar m = 0; m < 4; m++) begin : g_row
            logic         hit;
            logic         row_clk;
            logic [127:0] data_q;
            logic         valid_q;

            assign hit = pipe_valid && (pipe_set == 1'(x)) && (pipe_index == 2'(m));

            blu_clock_gate u_gate (
                .clk         (clk),
                .enable      ((hit && pipe_in_range) || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always_ff @(posedge row_clk) begin
                data_q <= ram_read_data;
            end

            always_ff @(posedge clk) begin
                if (hit) begin
                    valid_q <= pipe_in_range;
                end
            end

            assign gather_data[x][m] = data_q;
            assign gather_valid[x][m] = valid_q;
        end

        logic full_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                full_q <= 1'b0;
            end else if (pipe_valid && pipe_last && (pipe_set == 1'(x))) begin
                full_q <= 1'b1;
            end else if (out_free && (out_set == 1'(x))) begin
                full_q <= 1'b0;
            end
        end

        assign gather_full[x] = full_q;
    end

endmodule

// One slice of the BLU: stages four blocks and gives four dwords of every register.
module blu_slice (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         cmd_valid,
    input  logic [1:0]   cmd_buf,
    input  logic [2:0]   cmd_mode,
    input  logic [6:0]   cmd_width,
    input  logic [5:0]   cmd_height,
    input  logic [5:0]   cmd_row_lo,
    input  logic [5:0]   cmd_row_hi,
    input  logic [1:0]   cmd_index,

    input  logic         seg_valid,
    input  logic [1:0]   seg_buf,
    input  logic [4:0]   seg_row,
    input  logic [127:0] seg_data,

    output logic         lane_valid,
    output logic [3:0]   lane_dwen,
    output logic [127:0] lane_data,

    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,
    input  logic         test_mode
);

    // INPUT REGISTERS
    // These take no reset. The top resets the registers that drive cmd_valid
    // and seg_valid one cycle ahead of the slice, so both are low as it leaves reset.
    logic         cmd_valid_q;
    logic [1:0]   cmd_buf_q;
    logic [2:0]   cmd_mode_q;
    logic [6:0]   cmd_width_q;
    logic [5:0]   cmd_height_q;
    logic [5:0]   cmd_row_lo_q;
    logic [5:0]   cmd_row_hi_q;
    logic [1:0]   cmd_index_q;
    logic         seg_valid_q;
    logic [1:0]   seg_buf_q;
    logic [4:0]   seg_row_q;
    logic [127:0] seg_data_q;

    always_ff @(posedge clk) begin
        cmd_valid_q <= cmd_valid;
        cmd_buf_q <= cmd_buf;
        cmd_mode_q <= cmd_mode;
        cmd_width_q <= cmd_width;
        cmd_height_q <= cmd_height;
        cmd_row_lo_q <= cmd_row_lo;
        cmd_row_hi_q <= cmd_row_hi;
        cmd_index_q <= cmd_index;
        seg_valid_q <= seg_valid;
        seg_buf_q <= seg_buf;
        seg_row_q <= seg_row;
        seg_data_q <= seg_data;
    end

    // BLOCK STATE
    logic [3:0]      load;
    logic [3:0][4:0] mode;
    logic [3:0][5:0] height;
    logic [3:0][5:0] row_lo;
    logic [3:0][5:0] row_hi;
    logic [3:0][4:0] major_last;
    logic [3:0][1:0] minor_last;
    logic [3:0][1:0] index_last;
    logic [3:0][6:0] dword_limit;
    logic [3:0][4:0] lead_row;
    logic [3:0][31:0] rows_in;
    logic [3:0]      complete;
    logic [3:0]      pending;
    logic [3:0]      read_ready;
    logic            read_done;
    logic [1:0]      read_done_buf;
    logic            out_done;
    logic [1:0]      out_done_buf;

    blu_slice_block u_block (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cmd_valid     (cmd_valid_q),
        .cmd_buf       (cmd_buf_q),
        .cmd_mode      (cmd_mode_q),
        .cmd_width     (cmd_width_q),
        .cmd_height    (cmd_height_q),
        .cmd_row_lo    (cmd_row_lo_q),
        .cmd_row_hi    (cmd_row_hi_q),
        .slice_index   (cmd_index_q),
        .row_valid     (seg_valid_q),
        .row_buf       (seg_buf_q),
        .row_number    (seg_row_q),
        .read_done     (read_done),
        .read_done_buf (read_done_buf),
        .out_done      (out_done),
        .out_done_buf  (out_done_buf),
        .load          (load),
        .mode          (mode),
        .height        (height),
        .row_lo        (row_lo),
        .row_hi        (row_hi),
        .major_last    (major_last),
        .minor_last    (minor_last),
        .index_last    (index_last),
        .dword_limit   (dword_limit),
        .lead_row      (lead_row),
        .rows_in       (rows_in),
        .complete      (complete),
        .pending       (pending),
        .read_ready    (read_ready)
    );

    // CAPTURE
    logic [3:0][4:0][127:0] capture_data;
    logic [3:0][4:0]        present;

    blu_slice_capture u_capture (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .slice_index  (cmd_index_q),
        .row_valid    (seg_valid_q),
        .row_buf      (seg_buf_q),
        .row_number   (seg_row_q),
        .row_data     (seg_data_q),
        .load         (load),
        .mode         (mode),
        .lead_row     (lead_row),
        .capture_data (capture_data),
        .present      (present)
    );

    // STAGING BUFFERS
    // Buffer b holds its rows at words 32b to 32b + 31 of both pairs. The reader
    // takes at most one row a cycle, so each row is written into the pair that
    // the reader does not address in that cycle and its pair is kept for the read.
    logic              ram_read;
    logic [1:0]        ram_read_buf;
    logic [4:0]        ram_read_row;
    logic              ram_read_pair;
    logic              read_pair_q;
    logic              write_pair;
    logic [127:0]      row_pair_q;      // pair of row r of buffer b at bit 32b + r
    logic [1:0][127:0] pair_data;
    logic [127:0]      ram_read_data;

    assign ram_read_pair = row_pair_q[{ram_read_buf, ram_read_row}];
    assign write_pair = ram_read && !ram_read_pair;

    always_ff @(posedge clk) begin
        if (seg_valid_q) begin
            row_pair_q[{seg_buf_q, seg_row_q}] <= write_pair;
        end
    end

    always_ff @(posedge clk) begin
        read_pair_q <= ram_read_pair;
    end

    for (genvar p = 0; p < 2; p++) begin : g_stage
        logic       write;
        logic       read;
        logic [6:0] address;

        assign write = seg_valid_q && (write_pair == 1'(p));
        assign read = ram_read && (ram_read_pair == 1'(p));
        assign address = write ? {seg_buf_q, seg_row_q} : {ram_read_buf, ram_read_row};

        blu_stage_ram u_ram (
            .clk        (clk),
            .enable     (write || read),
            .write      (write),
            .address    (address),
            .write_data (seg_data_q),
            .read_data  (pair_data[p])
        );
    end

    assign ram_read_data = read_pair_q ? pair_data[1] : pair_data[0];

    // GATHER
    logic                   out_free;
    logic                   out_set;
    logic [1:0][3:0][127:0] gather_data;
    logic [1:0][3:0]        gather_valid;
    logic [1:0]             gather_full;

    blu_slice_reader u_reader (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .slice_index   (cmd_index_q),
        .mode          (mode),
        .row_lo        (row_lo),
        .row_hi        (row_hi),
        .major_last    (major_last),
        .minor_last    (minor_last),
        .rows_in       (rows_in),
        .read_ready    (read_ready),
        .read_done     (read_done),
        .read_done_buf (read_done_buf),
        .ram_read      (ram_read),
        .ram_read_buf  (ram_read_buf),
        .ram_read_row  (ram_read_row),
        .ram_read_data (ram_read_data),
        .out_free      (out_free),
        .out_set       (out_set),
        .gather_data   (gather_data),
        .gather_valid  (gather_valid),
        .gather_full   (gather_full)
    );

    // OUTPUT
    blu_slice_output u_output (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .slice_index  (cmd_index_q),
        .mode         (mode),
        .height       (height),
        .major_last   (major_last),
        .minor_last   (minor_last),
        .index_last   (index_last),
        .dword_limit  (dword_limit),
        .rows_in      (rows_in),
        .complete     (complete),
        .pending      (pending),
        .out_done     (out_done),
        .out_done_buf (out_done_buf),
        .capture_data (capture_data),
        .present      (present),
        .gather_data  (gather_data),
        .gather_valid (gather_valid),
        .gather_full  (gather_full),
        .out_free     (out_free),
        .out_set      (out_set),
        .lane_valid   (lane_valid),
        .lane_dwen    (lane_dwen),
        .lane_data    (lane_data)
    );

    // SCAN
    // The chains are stitched after placement.
    assign scan_out = 4'd0;

endmodule

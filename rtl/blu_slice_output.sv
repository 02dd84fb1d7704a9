// Walks the registers of each block in order and drives the lane outputs.
module blu_slice_output (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [1:0]             slice_index,

    input  logic [3:0][4:0]        mode,
    input  logic [3:0][5:0]        height,
    input  logic [3:0][4:0]        major_last,
    input  logic [3:0][1:0]        minor_last,
    input  logic [3:0][1:0]        index_last,
    input  logic [3:0][6:0]        dword_limit,
    input  logic [3:0][31:0]       rows_in,
    input  logic [3:0]             complete,
    input  logic [3:0]             pending,
    output logic                   out_done,
    output logic [1:0]             out_done_buf,

    input  logic [3:0][4:0][127:0] capture_data,
    input  logic [3:0][4:0]        present,
    input  logic [1:0][3:0][127:0] gather_data,
    input  logic [1:0][3:0]        gather_valid,
    input  logic [1:0]             gather_full,
    output logic                   out_free,
    output logic                   out_set,

    output logic                   lane_valid,
    output logic [3:0]             lane_dwen,
    output logic [127:0]           lane_data
);

    localparam logic [1:0] FIRST_UNIT = 2'd0;
    localparam logic [1:0] SECOND_UNIT = 2'd1;
    localparam logic [1:0] LATER_UNIT = 2'd2;

    // OUTPUT SEQUENCER STATE
    logic [1:0] buffer;
    logic       set;
    logic [1:0] phase;
    logic [4:0] major;
    logic [1:0] minor;
    logic [1:0] index;

    // BLOCK OF THE SEQUENCER
    logic [4:0] block_mode;
    logic [5:0] block_height;
    logic [1:0] block_minor_last;
    logic       single_row;
    logic [3:0][4:0] unit_rows;
    logic       unit_ready;
    logic       last_unit;
    logic [4:0] next_major;
    logic [1:0] next_minor;

    assign block_mode = mode[buffer];
    assign block_height = height[buffer];
    assign block_minor_last = minor_last[buffer];
    assign single_row = block_mode[0];

    blu_slice_unit u_unit (
        .mode        (block_mode),
        .slice_index (slice_index),
        .major       (major),
        .minor       (minor),
        .major_last  (major_last[buffer]),
        .minor_last  (block_minor_last),
        .rows_in     (rows_in[buffer]),
        .rows        (unit_rows),
        .unit_ready  (unit_ready),
        .last_unit   (last_unit),
        .next_major  (next_major),
        .next_minor  (next_minor)
    );

    // START HOLD
    // A taller T32 or T64 block behind needs its later group long before its
    // last register, and five cycles more to read it. A block that starts
    // after a pause waits START_DELAY more cycles when one is commanded.
    localparam logic [3:0] START_DELAY = 4'd12;

    logic [1:0] behind;
    logic [4:0] behind_mode;
    logic       hold;
    logic [3:0] wait_count;
    logic       waited;
    logic       fire;

    assign behind = buffer + 2'd1;
    assign behind_mode = mode[behind];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold <= 1'b0;
        end else begin
            hold <= pending[behind] && (behind_mode[1] || behind_mode[2]) && (height[behind] > block_height);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || fire) begin
            wait_count <= 4'd0;
        end else if ((phase == FIRST_UNIT) && pending[buffer] && complete[buffer] && !waited) begin
            wait_count <= wait_count + 4'd1;
        end
    end

    assign waited = (wait_count == START_DELAY);

    // NEXT REGISTER
    // A block that follows straight on from the previous one starts once its
    // first group is in, and later groups can hold its output back. A block
    // that starts after a pause waits for all its rows, so that the stream it
    // starts does not stop for a late line.
    logic       format_valid;
    logic       uses_gather;
    logic [1:0] unit_index_last;
    logic       unit_end;
    logic       block_end;

    assign uses_gather = (phase == LATER_UNIT) || ((phase == SECOND_UNIT) && !single_row);

    always_comb begin
        if (phase == FIRST_UNIT) begin
            fire = pending[buffer] && ((format_valid && unit_ready) || (complete[buffer] && (!hold || waited)));
        end else if (uses_gather) begin
            fire = gather_full[set];
        end else begin
            fire = unit_ready;
        end
    end

    // A transpose segment below the last holds four T32 or two T64 columns.
    assign unit_index_last = (minor == block_minor_last) ? index_last[buffer] : {block_mode[1], 1'b1};
    assign unit_end = (index == unit_index_last);
    assign block_end = unit_end && last_unit;

    assign out_free = fire && unit_end && uses_gather;
    assign out_set = set;
    assign out_done = fire && block_end;
    assign out_done_buf = buffer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer <= 2'd0;
            set <= 1'b0;
            phase <= FIRST_UNIT;
            major <= 5'd0;
            minor <= 2'd0;
            index <= 2'd0;
        end else if (fire) begin
            if (!unit_end) begin
                index <= index + 2'd1;
            end else begin
                index <= 2'd0;
                if (uses_gather) begin
                    set <= !set;
                end
                if (last_unit) begin
                    buffer <= buffer + 2'd1;
                    phase <= FIRST_UNIT;
                    major <= 5'd0;
                    minor <= 2'd0;
                end else begin
                    phase <= (phase == FIRST_UNIT) ? SECOND_UNIT : LATER_UNIT;
                    major <= next_major;
                    minor <= next_minor;
                end
            end
        end
    end

    // ROW SELECT
    logic [3:0][127:0] rows;

    for (genvar m = 0; m < 4; m++) begin : g_row
        logic [3:0] from_capture;
        logic [3:0] from_lead;
        logic [1:0] from_gather;
        logic       gather_row;

        assign gather_row = (phase == LATER_UNIT) || ((phase == SECOND_UNIT) && (m != 0));

        for (genvar b = 0; b < 4; b++) begin : g_buffer
            assign from_capture[b] = (phase == FIRST_UNIT) && (buffer == 2'(b)) && present[b][m];
            assign from_lead[b] = (m == 0) && (phase == SECOND_UNIT) && (buffer == 2'(b)) && present[b][4];
        end

        for (genvar x = 0; x < 2; x++) begin : g_set
            assign from_gather[x] = gather_row && (set == 1'(x)) && gather_valid[x][m];
        end

        assign rows[m] = ({128{from_capture[0]}} & capture_data[0][m])
                       | ({128{from_capture[1]}} & capture_data[1][m])
                       | ({128{from_capture[2]}} & capture_data[2][m])
                       | ({128{from_capture[3]}} & capture_data[3][m])
                       | ({128{from_lead[0]}} & capture_data[0][4])
                       | ({128{from_lead[1]}} & capture_data[1][4])
                       | ({128{from_lead[2]}} & capture_data[2][4])
                       | ({128{from_lead[3]}} & capture_data[3][4])
                       | ({128{from_gather[0]}} & gather_data[0][m])
                       | ({128{from_gather[1]}} & gather_data[1][m]);
    end

    // DATA AND ENABLES
    logic [127:0] formatted;
    logic [3:0]   row_below;
    logic [3:0]   element_below;
    logic [3:0]   dwen;

    blu_slice_format u_format (
        .mode  (block_mode),
        .index (index),
        .rows  (rows),
        .data  (formatted)
    );

    for (genvar t = 0; t < 4; t++) begin : g_enable
        assign row_below[t] = ({1'b0, unit_rows[t]} < block_height);
        assign element_below[t] = ({1'b0, index, slice_index, 2'(t)} < dword_limit[buffer]);
    end

    assign dwen = ({4{block_mode[1]}} & row_below)
                | ({4{block_mode[2]}} & {row_below[1], row_below[1], row_below[0], row_below[0]})
                | ({4{!block_mode[1] && !block_mode[2]}} & element_below);

    // FORMAT STAGE
    logic         format_clk;
    logic [3:0]   format_dwen;
    logic [127:0] format_data;

    blu_clock_gate u_format_gate (
        .clk         (clk),
        .enable      (fire || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (format_clk)
    );

    always_ff @(posedge format_clk) begin
        format_dwen <= dwen;
        format_data <= formatted;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            format_valid <= 1'b0;
        end else begin
            format_valid <= fire;
        end
    end

    // LANE OUTPUT REGISTER
    logic lane_clk;

    blu_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (format_valid || lane_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
        if (!rst_n || !format_valid) begin
            lane_data <= 128'd0;
        end else begin
            lane_data <= format_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !format_valid) begin
            lane_valid <= 1'b0;
            lane_dwen <= 4'd0;
        end else begin
            lane_valid <= 1'b1;
            lane_dwen <= format_dwen;
        end
    end

endmodule

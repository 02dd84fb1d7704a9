// Registers that take unit 0 and the lead row of unit 1 of each buffer as rows arrive.
module blu_slice_capture (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [1:0]             slice_index,

    input  logic                   row_valid,
    input  logic [1:0]             row_buf,
    input  logic [4:0]             row_number,
    input  logic [127:0]           row_data,

    input  logic [3:0]             load,
    input  logic [3:0][4:0]        mode,
    input  logic [3:0][4:0]        lead_row,

    output logic [3:0][4:0][127:0] capture_data,    // slots 0 to 3 hold unit 0, slot 4 the lead row
    output logic [3:0][4:0]        present
);

    // SLOT DECODE
    logic [4:0] row_mode;
    logic       transpose;
    logic [3:0] slot_used;
    logic [1:0] first_offset;
    logic [4:0] slot_hit;

    assign row_mode = mode[row_buf];
    assign transpose = row_mode[1] || row_mode[2];
    assign first_offset = 2'd0 - slice_index;

    assign slot_used[0] = 1'b1;
    assign slot_used[1] = !row_mode[0];
    assign slot_used[2] = row_mode[1] || row_mode[4];
    assign slot_used[3] = row_mode[1] || row_mode[4];

    for (genvar m = 0; m < 4; m++) begin : g_slot
        logic [4:0] slot_row;

        assign slot_row = transpose ? {1'b0, 2'(m), first_offset} : 5'(m);
        assign slot_hit[m] = slot_used[m] && (row_number == slot_row);
    end

    assign slot_hit[4] = (row_number == lead_row[row_buf]);

    // CAPTURE REGISTERS
    for (genvar b = 0; b < 4; b++) begin : g_buffer
        for (genvar m = 0; m < 5; m++) begin : g_slot
            logic         write;
            logic         slot_clk;
            logic [127:0] data_q;
            logic         present_q;

            assign write = row_valid && (row_buf == 2'(b)) && slot_hit[m];

            blu_clock_gate u_gate (
                .clk         (clk),
                .enable      (write || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                data_q <= row_data;
            end

            always_ff @(posedge clk) begin
                if (load[b]) begin
                    present_q <= 1'b0;
                end else if (write) begin
                    present_q <= 1'b1;
                end
            end

            assign capture_data[b][m] = data_q;
            assign present[b][m] = present_q;
        end
    end

endmodule

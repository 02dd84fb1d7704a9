// Forms the slice's four dwords of one register from the rows of a unit.
module blu_slice_format (
    input  logic [4:0]       mode,          // one-hot: plain, T32, T64, V16, V8
    input  logic [1:0]       index,         // register of the unit (column or half)
    input  logic [3:0][127:0] rows,
    output logic [127:0]     data
);

    // PICK BY INDEX
    logic [3:0][31:0] dword_pick;
    logic [1:0][63:0] qword_pick;

    for (genvar m = 0; m < 4; m++) begin : g_dword
        assign dword_pick[m] = rows[m][32 * index +: 32];
    end

    for (genvar m = 0; m < 2; m++) begin : g_qword
        assign qword_pick[m] = rows[m][64 * index[0] +: 64];
    end

    // ARRANGE BY MODE
    logic [127:0] plain_data;
    logic [127:0] t32_data;
    logic [127:0] t64_data;
    logic [127:0] v16_data;
    logic [127:0] v8_data;

    assign plain_data = rows[0];
    assign t32_data = dword_pick;
    assign t64_data = qword_pick;

    for (genvar t = 0; t < 4; t++) begin : g_dword_out
        assign v16_data[32 * t +: 32] = {qword_pick[1][16 * t +: 16], qword_pick[0][16 * t +: 16]};

        for (genvar b = 0; b < 4; b++) begin : g_byte
            assign v8_data[32 * t + 8 * b +: 8] = dword_pick[b][8 * t +: 8];
        end
    end

    assign data = ({128{mode[0]}} & plain_data)
                | ({128{mode[1]}} & t32_data)
                | ({128{mode[2]}} & t64_data)
                | ({128{mode[3]}} & v16_data)
                | ({128{mode[4]}} & v8_data);

endmodule

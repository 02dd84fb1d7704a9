// Row numbers of a slice unit and the step to the next unit of a block.
module blu_slice_unit (
    input  logic [4:0]      mode,           // one-hot: plain, T32, T64, V16, V8
    input  logic [1:0]      slice_index,
    input  logic [4:0]      major,          // row (plain), pair or quad (VNNI), row group (transpose)
    input  logic [1:0]      minor,          // segment of a transpose unit
    input  logic [4:0]      major_last,
    input  logic [1:0]      minor_last,
    output logic [3:0][4:0] rows,
    output logic            last_unit,
    output logic [4:0]      next_major,
    output logic [1:0]      next_minor
);

    logic [1:0] row_offset;                 // k0 of the unit's segment

    assign row_offset = minor - slice_index;

    // ROWS OF THE UNIT
    for (genvar m = 0; m < 4; m++) begin : g_row
        logic [1:0] step;

        assign step = 2'(m);
        assign rows[m] = ({5{mode[0]}} & major)
                       | ({5{mode[1]}} & {major[0], step, row_offset})
                       | ({5{mode[2]}} & {major[1:0], step[0], row_offset})
                       | ({5{mode[3]}} & {major[3:0], step[0]})
                       | ({5{mode[4]}} & {major[2:0], step});
    end

    // NEXT UNIT
    assign last_unit = (major == major_last) && (minor == minor_last);
    assign next_major = (minor == minor_last) ? major + 5'd1 : major;
    assign next_minor = (minor == minor_last) ? 2'd0 : minor + 2'd1;

endmodule

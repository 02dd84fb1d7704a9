// Row numbers of a slice unit and the step to the next unit of a block.
module blu_slice_unit (
    input  logic [4:0]      mode,           // one-hot: plain, T32, T64, V16, V8
    input  logic [1:0]      slice_index,
    input  logic [4:0]      major,          // row (plain), pair or quad (VNNI), row group (transpose)
    input  logic [1:0]      minor,          // segment of a transpose unit
    input  logic [4:0]      major_last,
    input  logic [1:0]      minor_last,
    input  logic [31:0]     rows_in,
    output logic [3:0][4:0] rows,
    output logic            unit_ready,     // every row of the unit's group is in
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

    // GROUP READY
    // A group is the rows that one value of major covers: 1 row in plain
    // mode, 2 in V16, 4 in V8, 8 in T64 and 16 in T32. It holds the unit's
    // rows in every slice, so all slices see the same result.
    logic [15:0] pairs_in;
    logic [7:0]  quads_in;
    logic [3:0]  octets_in;
    logic [1:0]  halves_in;

    for (genvar i = 0; i < 16; i++) begin : g_pairs
        assign pairs_in[i] = &rows_in[2*i +: 2];
    end

    for (genvar i = 0; i < 8; i++) begin : g_quads
        assign quads_in[i] = &pairs_in[2*i +: 2];
    end

    for (genvar i = 0; i < 4; i++) begin : g_octets
        assign octets_in[i] = &quads_in[2*i +: 2];
    end

    for (genvar i = 0; i < 2; i++) begin : g_halves
        assign halves_in[i] = &octets_in[2*i +: 2];
    end

    assign unit_ready = (mode[0] && rows_in[major])
                     || (mode[1] && halves_in[major[0]])
                     || (mode[2] && octets_in[major[1:0]])
                     || (mode[3] && pairs_in[major[3:0]])
                     || (mode[4] && quads_in[major[2:0]]);

    // NEXT UNIT
    assign last_unit = (major == major_last) && (minor == minor_last);
    assign next_major = (minor == minor_last) ? major + 5'd1 : major;
    assign next_minor = (minor == minor_last) ? 2'd0 : minor + 2'd1;

endmodule

// One staging pair of 256 words of 128 bits, built from two single-port macros.
module blu_stage_ram (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [6:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    // Row r of buffer b sits at word 32b + r, and the upper half is not used.
    logic [7:0] word;

    assign word = {1'b0, address};

    fakeram_256x64 u_low (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (word),
        .wd_in   (write_data[63:0]),
        .rd_out  (read_data[63:0])
    );

    fakeram_256x64 u_high (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (word),
        .wd_in   (write_data[127:64]),
        .rd_out  (read_data[127:64])
    );

endmodule

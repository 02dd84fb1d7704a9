// Proof: outside reset, a gather row register of the slice's reader loads the staging read data
// only in the cycle after a staging read. Its clock gate opens on (hit && pipe_in_range) or in
// reset, and hit needs pipe_valid, so a load outside reset needs pipe_valid && pipe_in_range.
// Bound into blu_slice_reader; each step is one clock cycle, and every input is free.
module reader_read_props (
    input logic clk,
    input logic rst_n,
    input logic ram_read,
    input logic pipe_valid,
    input logic pipe_in_range
);
    logic       started = 1'b0;
    logic       ram_read_q;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        ram_read_q <= ram_read;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end else if (rst_n && pipe_valid && pipe_in_range) begin
`ifdef SELF_TEST
            // Must fail: the load does not need a read in its own cycle.
            assert (ram_read);
`else
            assert (ram_read_q);
`endif
        end
    end
endmodule

bind blu_slice_reader reader_read_props u_reader_read_props (.*);

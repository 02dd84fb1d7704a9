// Proof: the slice's output sequencer reads its unit's group-ready signal (u_unit.unit_ready)
// only where a T32 block's later group cannot be selected, so the term halves_in[1] of
// blu_slice_unit never reaches the sequencer there. Bound into blu_slice_output. Each step is
// one clock cycle. The sequencer's advance (fire) is cut to a free input, so the claim holds for
// any data path, staging state and gather state; the mode registers are one-hot or zero from
// the third cycle on, which block_mode.v proves.
module output_unit_props (
    input logic       clk,
    input logic       rst_n,
    input logic [1:0] phase,
    input logic [4:0] major,
    input logic [3:0][4:0] mode,
    input logic [4:0] block_mode,
    input logic       uses_gather
);
    logic [1:0] cycles = 2'd0;

    always_ff @(posedge clk) begin
        if (cycles != 2'd3) begin
            cycles <= cycles + 2'd1;
        end
    end

    always_comb begin
        if (cycles < 2'd2) begin
            assume (!rst_n);
        end else begin
            for (int b = 0; b < 4; b++) begin
                assume ((mode[b] & (mode[b] - 5'd1)) == 5'd0);
            end
        end
    end

    always_comb begin
        if (cycles >= 2'd2) begin
            assert (phase != 2'd3);
            assert (phase != 2'd0 || major == 5'd0);
`ifdef SELF_TEST
            // Must fail: where the sequencer reads the gather sets, a T32 block's later group is reached.
            assert (!uses_gather || !(block_mode[1] && major[0]));
`else
            assert (uses_gather || !(block_mode[1] && major[0]));
`endif
        end
    end
endmodule

bind blu_slice_output output_unit_props u_output_unit_props (.*);

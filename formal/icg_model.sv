// Behavioural model of the kit's integrated clock gate, for the proofs only: a latch that is
// open while CLK is low holds ENA | SE, and GCLK is CLK gated by it.
module ICGx2_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
    logic enabled;

    always_latch begin
        if (!CLK) begin
`ifdef SELF_TEST
            // The self-test's bad gate, which ignores ENA and so never opens in reset.
            enabled = SE;
`else
            enabled = ENA | SE;
`endif
        end
    end

    assign GCLK = CLK & enabled;
endmodule

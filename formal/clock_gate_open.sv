// blu_clock_gate for proofs in which the gated data path does not matter: the gate always
// passes the clock, so that every register steps each cycle.
module blu_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);
    assign gated_clk = clk;
endmodule

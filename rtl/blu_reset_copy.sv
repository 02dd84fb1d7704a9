// One registered copy of the synchronized reset. The top gives each slice an
// instance of its own, so that synthesis keeps the four copies apart and each
// can stand next to its slice's rst_n pin.
module blu_reset_copy (
  input  logic clk,
  input  logic rst_sync_n,
  output logic rst_copy_n
);

  always_ff @(posedge clk) begin
    rst_copy_n <= rst_sync_n;
  end

endmodule

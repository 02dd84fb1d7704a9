// Drain sequencer that commands the slices once per block and tells the ROB which blocks may drain.
module blu_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [3:0] block_tail,
  input  logic [3:0] block_released,
  output logic [3:0] command_index,
  input  logic [2:0] command_mode,
  input  logic [6:0] command_bytes,
  input  logic [6:0] command_width,
  input  logic [5:0] command_height,
  input  logic [5:0] command_row_lo,
  input  logic [5:0] command_row_hi,
  input  logic [6:0] command_jlo,
  input  logic [6:0] command_jhi,
  input  logic [5:0] command_regs,
  input  logic [7:0] command_first_reg,
  input  logic       command_last,

  output logic [15:0] drain_mask,   // blocks with a command, by sequence number
  output logic [1:0]  drain_first,  // buffer of the oldest of them

  output logic       cmd_valid,
  output logic [3:0] cmd_seq,
  output logic [1:0] cmd_buf,
  output logic [2:0] cmd_mode,
  output logic [6:0] cmd_width,
  output logic [5:0] cmd_height,
  output logic [5:0] cmd_row_lo,
  output logic [5:0] cmd_row_hi,
  output logic [6:0] cmd_jlo,
  output logic [6:0] cmd_jhi,
  output logic [6:0] cmd_elements,
  output logic [5:0] cmd_regs,
  output logic [7:0] cmd_first_reg,
  output logic       cmd_last
);

  logic [3:0]  next_q;          // next block to command
  logic [3:0]  released_q;
  logic [3:0]  unfinished;
  logic        pending;
  logic        buffer_free;
  logic        start;
  logic [15:0] command_bit;
  logic [15:0] release_bit;

  // NEXT COMMAND
  // Block n takes buffer n mod 4, which is free once the last register of
  // block n - 4 has reached the shuffle's lane station. Every block with a
  // command drains, so its rows go to the slices as they complete.
  assign unfinished = next_q - block_released;
  assign pending = next_q != block_tail;
  assign buffer_free = unfinished[3:2] == 2'd0;
  assign start = pending & buffer_free;
  assign command_index = next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_q <= 4'd0;
    end else if (start) begin
      next_q <= next_q + 4'd1;
    end
  end

  // DRAIN MASK
  // A block leaves the mask once its last register is out of the slices, when
  // all its rows have long left the ROB.
  assign command_bit = {15'd0, start} << next_q;
  assign release_bit = {15'd0, released_q != block_released} << released_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_q <= 4'd0;
      drain_mask <= 16'd0;
    end else begin
      released_q <= block_released;
      drain_mask <= (drain_mask & ~release_bit) | command_bit;
    end
  end

  assign drain_first = released_q[1:0];

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= start;
    end
  end

  // The fields after the row range are for the crossbar and the shuffle.
  logic command_clk;

  blu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_seq <= next_q;
    cmd_buf <= next_q[1:0];
    cmd_mode <= command_mode;
    cmd_width <= command_bytes;
    cmd_height <= command_height;
    cmd_row_lo <= command_row_lo;
    cmd_row_hi <= command_row_hi;
    cmd_jlo <= command_jlo;
    cmd_jhi <= command_jhi;
    cmd_elements <= command_width;
    cmd_regs <= command_regs;
    cmd_first_reg <= command_first_reg;
    cmd_last <= command_last;
  end

endmodule

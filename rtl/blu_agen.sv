// Address generator that walks descriptors by block, row and line, and keeps the block queue.
module blu_agen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  output logic        head_pop,
  input  logic [39:0] head_address,
  input  logic [17:0] head_pitch,
  input  logic [19:0] head_left,
  input  logic [20:0] head_right,
  input  logic [6:0]  head_bytes,
  input  logic [6:0]  head_width,
  input  logic [5:0]  head_height,
  input  logic [2:0]  head_blocks,
  input  logic [2:0]  head_mode,
  input  logic [7:0]  head_reg,
  input  logic [5:0]  head_row_lo,
  input  logic [5:0]  head_row_hi,
  input  logic        head_rows,
  input  logic [5:0]  head_regs,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [33:0] req_address,
  output logic [5:0]  req_rot,
  output logic        req_half,
  output logic        req_two,
  output logic [3:0]  req_seq,
  output logic [5:0]  req_slot,

  input  logic        slot_avail,
  input  logic [5:0]  slot_pick,
  output logic        alloc_valid,
  output logic [4:0]  alloc_row,

  output logic [3:0]  block_tail,
  input  logic [3:0]  command_index,
  output logic [2:0]  command_mode,
  output logic [6:0]  command_bytes,
  output logic [6:0]  command_width,
  output logic [5:0]  command_height,
  output logic [5:0]  command_row_lo,
  output logic [5:0]  command_row_hi,
  output logic [6:0]  command_jlo,
  output logic [6:0]  command_jhi,
  output logic [5:0]  command_regs,
  output logic [7:0]  command_first_reg,
  output logic        command_last
);

  typedef struct packed {
    logic [2:0] mode;
    logic [6:0] bytes;
    logic [6:0] width;
    logic [5:0] height;
    logic [5:0] row_lo;
    logic [5:0] row_hi;
    logic [6:0] jlo;
    logic [6:0] jhi;
    logic [5:0] regs;
    logic [7:0] first_reg;
    logic       last;
  } block_t;

  // Row byte j of a row at address A lies in the line after A's when
  // (A mod 64) + j reaches 64. A row needs two lines when its first inside
  // byte is in A's line and its last one is not.
  function automatic logic [1:0] lines_of(input logic [5:0] rot, input logic [6:0] jlo, input logic [6:0] jhi);
    logic [7:0] low_end;
    logic [7:0] high_end;
    logic       low_carry;
    logic       high_carry;

    low_end = {2'd0, rot} + {1'd0, jlo};
    high_end = {2'd0, rot} + {1'd0, jhi} - 8'd1;
    low_carry = low_end[7:6] != 2'd0;
    high_carry = high_end[7:6] != 2'd0;
    return {high_carry & ~low_carry, low_carry};
  endfunction

  // BLOCK STAGE
  // Block b + 1 lies W bytes right of block b, so its address and its clip
  // distances step by W from the block before. Block 0 takes them from the queue.
  logic [1:0]  block_q;         // next block of the head descriptor
  logic [39:0] base_q;          // its first row address
  logic [19:0] left_q;          // its -XB
  logic [20:0] right_q;         // its surface_width - XB
  logic [7:0]  reg_q;           // its first register
  logic [3:0]  tail_q;
  logic        first;
  logic [39:0] base;
  logic [19:0] left;
  logic [20:0] right;
  logic [7:0]  first_reg;
  logic [6:0]  jlo;
  logic [6:0]  jhi;
  logic        has_rows;
  logic        last_block;
  logic        queue_room;
  logic        next_free;
  logic        advance;

  assign first = block_q == 2'd0;
  assign base = first ? head_address : base_q;
  assign left = first ? head_left : left_q;
  assign right = first ? head_right : right_q;
  assign first_reg = first ? head_reg : reg_q;

  always_comb begin
    if (left[19] | (left == 20'd0)) begin
      jlo = 7'd0;
    end else if (left >= 20'd64) begin
      jlo = 7'd64;
    end else begin
      jlo = left[6:0];
    end
  end

  always_comb begin
    if (right[20] | (right == 21'd0)) begin
      jhi = 7'd0;
    end else if (right >= {14'd0, head_bytes}) begin
      jhi = head_bytes;
    end else begin
      jhi = right[6:0];
    end
  end

  assign has_rows = head_rows & (jhi > jlo);
  assign last_block = {1'b0, block_q} == head_blocks - 3'd1;
  assign queue_room = (tail_q[3] == command_index[3]) | (tail_q[2:0] != command_index[2:0]);
  assign advance = head_valid & queue_room & next_free;
  assign head_pop = advance & last_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_q <= 2'd0;
    end else if (advance) begin
      block_q <= last_block ? 2'd0 : block_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      base_q <= base + {33'd0, head_bytes};
      left_q <= left - {13'd0, head_bytes};
      right_q <= right - {14'd0, head_bytes};
      reg_q <= first_reg + {2'd0, head_regs};
    end
  end

  // BLOCK QUEUE
  // An entry is freed when the sequencer commands its block. Eight blocks
  // wait here at most and four more are commanded, so the 4-bit block
  // sequence number never aliases in the ROB.
  block_t queue [8];
  block_t push_block;

  always_comb begin
    push_block.mode = head_mode;
    push_block.bytes = head_bytes;
    push_block.width = head_width;
    push_block.height = head_height;
    push_block.row_lo = has_rows ? head_row_lo : 6'd0;
    push_block.row_hi = has_rows ? head_row_hi : 6'd0;
    push_block.jlo = jlo;
    push_block.jhi = jhi;
    push_block.regs = head_regs;
    push_block.first_reg = first_reg;
    push_block.last = last_block;
  end

  for (genvar index = 0; index < 8; index++) begin : g_queue
    logic   entry_clk;
    block_t entry_q;

    blu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((advance & (tail_q[2:0] == 3'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_block;
    end

    assign queue[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= 4'd0;
    end else if (advance) begin
      tail_q <= tail_q + 4'd1;
    end
  end

  assign block_tail = tail_q;

  block_t command_block;

  assign command_block = queue[command_index[2:0]];
  assign command_mode = command_block.mode;
  assign command_bytes = command_block.bytes;
  assign command_width = command_block.width;
  assign command_height = command_block.height;
  assign command_row_lo = command_block.row_lo;
  assign command_row_hi = command_block.row_hi;
  assign command_jlo = command_block.jlo;
  assign command_jhi = command_block.jhi;
  assign command_regs = command_block.regs;
  assign command_first_reg = command_block.first_reg;
  assign command_last = command_block.last;

  // NEXT BLOCK
  // One block waits here with its first row, so that the row stage moves on
  // from the last line of a block to the first line of the next one.
  logic        next_valid_q;
  logic        next_take;
  logic        next_clk;
  logic [39:0] next_address_q;
  logic [6:0]  next_jlo_q;
  logic [6:0]  next_jhi_q;
  logic [17:0] next_pitch_q;
  logic [5:0]  next_row_q;
  logic [5:0]  next_row_hi_q;
  logic [3:0]  next_seq_q;

  assign next_free = ~next_valid_q | next_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
    end else if (advance) begin
      next_valid_q <= has_rows;
    end else if (next_take) begin
      next_valid_q <= 1'b0;
    end
  end

  // Loaded on every block, since the register is free whenever a block advances.
  blu_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_address_q <= base;
    next_jlo_q <= jlo;
    next_jhi_q <= jhi;
    next_pitch_q <= head_pitch;
    next_row_q <= head_row_lo;
    next_row_hi_q <= head_row_hi;
    next_seq_q <= tail_q;
  end

  // ROW STAGE
  // The line split and the last-row flag of the current row are kept in
  // registers, so that the send decision sees them from flip-flops.
  logic        row_valid_q;
  logic [39:0] address_q;
  logic [6:0]  jlo_q;
  logic [6:0]  jhi_q;
  logic [17:0] pitch_q;
  logic [5:0]  row_q;
  logic [5:0]  row_hi_q;
  logic [3:0]  seq_q;
  logic        carry_q;         // the first inside byte is in the line after A's
  logic        two_q;           // the row needs two lines
  logic        row_last_q;
  logic        second_q;        // the second line of a two-line row is next
  logic [5:0]  slot_q;
  logic        send;
  logic        line_last;
  logic        finish;
  logic        step;
  logic [39:0] step_address;
  logic [1:0]  next_lines;
  logic [1:0]  step_lines;

  assign send = row_valid_q & req_ready & (second_q | slot_avail);
  assign line_last = second_q | ~two_q;
  assign finish = send & line_last & row_last_q;
  assign step = send & line_last & ~row_last_q;
  assign next_take = next_valid_q & (~row_valid_q | finish);
  assign step_address = address_q + {22'd0, pitch_q};
  assign next_lines = lines_of(next_address_q[5:0], next_jlo_q, next_jhi_q);
  assign step_lines = lines_of(step_address[5:0], jlo_q, jhi_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      second_q <= 1'b0;
    end else if (next_take) begin
      row_valid_q <= 1'b1;
      second_q <= 1'b0;
    end else if (finish) begin
      row_valid_q <= 1'b0;
      second_q <= 1'b0;
    end else if (send) begin
      second_q <= ~line_last;
    end
  end

  logic block_clk;
  logic step_clk;

  blu_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (next_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    jlo_q <= next_jlo_q;
    jhi_q <= next_jhi_q;
    pitch_q <= next_pitch_q;
    row_hi_q <= next_row_hi_q;
    seq_q <= next_seq_q;
  end

  blu_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (next_take | step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (next_take) begin
      address_q <= next_address_q;
      row_q <= next_row_q;
      carry_q <= next_lines[0];
      two_q <= next_lines[1];
      row_last_q <= next_row_q + 6'd1 == next_row_hi_q;
    end else begin
      address_q <= step_address;
      row_q <= row_q + 6'd1;
      carry_q <= step_lines[0];
      two_q <= step_lines[1];
      row_last_q <= row_q + 6'd2 == row_hi_q;
    end
  end

  always_ff @(posedge clk) begin
    if (send & ~second_q) begin
      slot_q <= slot_pick;
    end
  end

  // REQUEST
  assign req_valid = send;
  assign req_address = address_q[39:6] + {33'd0, second_q | carry_q};
  assign req_rot = address_q[5:0];
  assign req_half = second_q | carry_q;
  assign req_two = two_q;
  assign req_seq = seq_q;
  assign req_slot = second_q ? slot_q : slot_pick;

  assign alloc_valid = send & ~second_q;
  assign alloc_row = row_q[4:0];

endmodule

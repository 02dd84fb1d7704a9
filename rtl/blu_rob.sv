// Reorder buffer of row slots in eight two-port macros, with the drain and its two bypasses.
module blu_rob (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         slot_avail,
  output logic [5:0]   slot_pick,
  input  logic         alloc_valid,
  input  logic         alloc_two,
  input  logic [3:0]   alloc_seq,
  input  logic [4:0]   alloc_row,

  input  logic         line_valid,
  input  logic [511:0] line_data,
  input  logic [5:0]   line_slot,
  input  logic [5:0]   line_rot,
  input  logic         line_half,
  input  logic         line_two,
  input  logic [3:0]   line_seq,

  input  logic [15:0]  drain_mask,
  input  logic [1:0]   drain_first,   // buffer of the oldest block with a command
  input  logic         cmd_valid,
  input  logic [3:0]   cmd_seq,

  output logic         out_valid,
  output logic [4:0]   out_row,
  output logic [1:0]   out_buf,
  output logic [511:0] out_data
);

  // SLOT STATE
  logic [63:0] used_q;
  logic [63:0] commanded_q;     // the block has its command
  logic [1:0]  due_q [64];      // lines not yet in
  logic [3:0]  seq_q [64];      // block sequence number
  logic [4:0]  row_q [64];      // row in the block

  // ROTATION
  // Row byte j of a slot is line byte (j + rot) mod 64, so the two lines of a
  // row fill disjoint bytes of one slot.
  logic [511:0] rotate_low;      // by rot[1:0] bytes
  logic [511:0] rotate_middle;   // then by rot[3:2] words
  logic [511:0] rotated;         // then by rot[5:4] segments

  always_comb begin
    case (line_rot[1:0])
      2'd0: rotate_low = line_data;
      2'd1: rotate_low = {line_data[7:0], line_data[511:8]};
      2'd2: rotate_low = {line_data[15:0], line_data[511:16]};
      default: rotate_low = {line_data[23:0], line_data[511:24]};
    endcase
  end

  always_comb begin
    case (line_rot[3:2])
      2'd0: rotate_middle = rotate_low;
      2'd1: rotate_middle = {rotate_low[31:0], rotate_low[511:32]};
      2'd2: rotate_middle = {rotate_low[63:0], rotate_low[511:64]};
      default: rotate_middle = {rotate_low[95:0], rotate_low[511:96]};
    endcase
  end

  always_comb begin
    case (line_rot[5:4])
      2'd0: rotated = rotate_middle;
      2'd1: rotated = {rotate_middle[127:0], rotate_middle[511:128]};
      2'd2: rotated = {rotate_middle[255:0], rotate_middle[511:256]};
      default: rotated = {rotate_middle[383:0], rotate_middle[511:384]};
    endcase
  end

  // BYTE MASK
  logic [63:0]  line_mask;
  logic [511:0] write_mask;

  for (genvar j = 0; j < 64; j++) begin : g_mask
    logic low_half;

    assign low_half = 7'(j) + {1'b0, line_rot} < 7'd64;
    assign line_mask[j] = line_half ? ~low_half : low_half;
    assign write_mask[8*j +: 8] = {8{line_mask[j]}};
  end

  // DRAIN PICK
  // Rows of the oldest block go first, or a backlog of later rows could hold
  // its last row back for as long as they keep coming. The block is chosen a
  // cycle ahead to keep the pick short, and for a cycle in which it has no
  // row left any other waiting row is taken.
  logic [63:0] eligible;
  logic [63:0] eligible_first;
  logic        waiting;
  logic [3:0]  buffer_waiting;
  logic [1:0]  drain_buffer;
  logic [1:0]  drain_buffer_q;
  logic        first_found;
  logic [5:0]  first_index;
  logic [5:0]  any_index;
  logic        pick_found;
  logic [5:0]  pick_index;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      eligible[slot] = used_q[slot] & (due_q[slot] == 2'd0) & commanded_q[slot];
      eligible_first[slot] = eligible[slot] & (seq_q[slot][1:0] == drain_buffer_q);
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      buffer_waiting[buffer] = 1'b0;
      for (int slot = 0; slot < 64; slot++) begin
        buffer_waiting[buffer] = buffer_waiting[buffer] | (eligible[slot] & (seq_q[slot][1:0] == 2'(buffer)));
      end
    end
  end

  always_comb begin
    drain_buffer = drain_first;
    for (int age = 3; age >= 0; age--) begin
      if (buffer_waiting[drain_first + 2'(age)]) begin
        drain_buffer = drain_first + 2'(age);
      end
    end
  end

  always_ff @(posedge clk) begin
    drain_buffer_q <= drain_buffer;
  end

  blu_rob_pick #(
    .WIDTH (64)
  ) u_first_pick (
    .request (eligible_first),
    .found   (first_found),
    .index   (first_index)
  );

  blu_rob_pick #(
    .WIDTH (64)
  ) u_drain_pick (
    .request (eligible),
    .found   (waiting),
    .index   (any_index)
  );

  assign pick_found = waiting;
  assign pick_index = first_found ? first_index : any_index;

  // BYPASS
  // A line that completes a row of a block with a command goes straight to
  // the output register when nothing else is due there. A one-line row is never
  // written. The completing line of a two-line row is held in the output
  // register while its partner is read, and the partner's bytes are merged in
  // at the next edge.
  logic       read_busy_q;
  logic       read_late_q;
  logic [5:0] read_index_q;
  logic [4:0] read_row_q;
  logic [1:0] read_buf_q;
  logic       merge_q;
  logic [1:0] line_due;
  logic [4:0] line_row;
  logic       room;
  logic       capture;
  logic       bypass_one;
  logic       bypass_two;
  logic       write;

  assign line_due = due_q[line_slot];
  assign line_row = row_q[line_slot];
  assign room = drain_mask[line_seq] & ~waiting & ~read_busy_q & ~read_late_q & ~merge_q;
  assign capture = line_valid & room;
  assign bypass_one = capture & ~line_two;
  assign bypass_two = capture & line_two & (line_due == 2'd1);
  assign write = line_valid & ~bypass_one & ~bypass_two;

  // MACROS
  logic         read_enable;
  logic [5:0]   read_address;
  logic [511:0] read_data;

  // A drained slot is read in the cycle after its pick, from a register, so
  // that the pick and the address fan-out to eight macros are not one path.
  assign read_enable = read_busy_q | bypass_two;
  assign read_address = read_busy_q ? read_index_q : line_slot;

  for (genvar column = 0; column < 8; column++) begin : g_ram
    blu_rob_ram u_ram (
      .clk           (clk),
      .write_enable  (write),
      .write_address (line_slot),
      .write_data    (rotated[64*column +: 64]),
      .write_mask    (write_mask[64*column +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*column +: 64])
    );
  end

  // READ AND MERGE TRACKING
  // The row number of a drained slot is looked up in the cycle after the
  // pick, before a new allocation of the slot can rewrite it.
  logic [4:0]  merge_row_q;
  logic [1:0]  merge_buf_q;
  logic [63:0] merge_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy_q <= 1'b0;
      read_late_q <= 1'b0;
      merge_q <= 1'b0;
    end else begin
      read_busy_q <= pick_found;
      read_late_q <= read_busy_q;
      merge_q <= bypass_two;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_found) begin
      read_index_q <= pick_index;
    end
  end

  always_ff @(posedge clk) begin
    if (read_busy_q) begin
      read_row_q <= row_q[read_index_q];
      read_buf_q <= seq_q[read_index_q][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_two) begin
      merge_row_q <= line_row;
      merge_buf_q <= line_seq[1:0];
      merge_mask_q <= ~line_mask;
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= bypass_one | read_late_q | merge_q;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_one) begin
      out_row <= line_row;
      out_buf <= line_seq[1:0];
    end else if (read_late_q) begin
      out_row <= read_row_q;
      out_buf <= read_buf_q;
    end else if (merge_q) begin
      out_row <= merge_row_q;
      out_buf <= merge_buf_q;
    end
  end

  // Each byte has its own gate, so that a merge loads the partner's bytes and
  // leaves the held line's bytes alone without a hold path on every bit.
  for (genvar j = 0; j < 64; j++) begin : g_out
    logic       byte_clk;
    logic [7:0] byte_q;

    blu_clock_gate u_byte_gate (
      .clk         (clk),
      .enable      (capture | read_late_q | (merge_q & merge_mask_q[j]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      byte_q <= capture ? rotated[8*j +: 8] : read_data[8*j +: 8];
    end

    assign out_data[8*j +: 8] = byte_q;
  end

  // SLOT UPDATE
  logic [63:0] alloc_mask;
  logic [63:0] line_hit;
  logic [63:0] free_mask;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      alloc_mask[slot] = alloc_valid & (slot_pick == 6'(slot));
      line_hit[slot] = line_valid & (line_slot == 6'(slot));
      free_mask[slot] = (pick_found & (pick_index == 6'(slot))) | ((bypass_one | bypass_two) & (line_slot == 6'(slot)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= 64'd0;
    end else begin
      used_q <= (used_q | alloc_mask) & ~free_mask;
    end
  end

  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic       slot_clk;
    logic [1:0] lines_q;
    logic [3:0] block_q;
    logic [4:0] number_q;

    always_ff @(posedge clk) begin
      if (alloc_mask[slot]) begin
        lines_q <= alloc_two ? 2'd2 : 2'd1;
      end else if (line_hit[slot]) begin
        lines_q <= lines_q - 2'd1;
      end
    end

    // An allocation in the cycle of the command finds the block in the mask already.
    always_ff @(posedge clk) begin
      if (alloc_mask[slot]) begin
        commanded_q[slot] <= drain_mask[alloc_seq];
      end else if (cmd_valid & (cmd_seq == block_q)) begin
        commanded_q[slot] <= 1'b1;
      end
    end

    blu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (alloc_mask[slot] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      block_q <= alloc_seq;
      number_q <= alloc_row;
    end

    assign due_q[slot] = lines_q;
    assign seq_q[slot] = block_q;
    assign row_q[slot] = number_q;
  end

  // FREE LIST
  logic free_found;
  logic [5:0] free_index;

  blu_rob_pick #(
    .WIDTH (64)
  ) u_free_pick (
    .request (~used_q & ~alloc_mask),
    .found   (free_found),
    .index   (free_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_avail <= 1'b0;
      slot_pick <= 6'd0;
    end else begin
      slot_avail <= free_found;
      slot_pick <= free_index;
    end
  end

endmodule

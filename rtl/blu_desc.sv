// Descriptor intake with packet decode, checks, surface registers and the descriptor queue.
module blu_desc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,
  output logic         desc_err_valid,
  output logic [7:0]   desc_err_id,

  output logic         head_valid,
  input  logic         head_pop,
  output logic [39:0]  head_address,
  output logic [17:0]  head_pitch,
  output logic [19:0]  head_left,
  output logic [20:0]  head_right,
  output logic [6:0]   head_bytes,
  output logic [6:0]   head_width,
  output logic [5:0]   head_height,
  output logic [2:0]   head_blocks,
  output logic [2:0]   head_mode,
  output logic [7:0]   head_reg,
  output logic [5:0]   head_row_lo,
  output logic [5:0]   head_row_hi,
  output logic         head_rows,
  output logic [5:0]   head_regs
);

  localparam logic [2:0] MODE_PLAIN = 3'd0;
  localparam logic [2:0] MODE_T32 = 3'd1;
  localparam logic [2:0] MODE_T64 = 3'd2;
  localparam logic [2:0] MODE_V16 = 3'd3;
  localparam logic [2:0] MODE_V8 = 3'd4;

  typedef struct packed {
    logic [39:0] address;       // first inside row of block 0, without the row offset
    logic [17:0] pitch;
    logic [19:0] left;          // -XB of block 0
    logic [20:0] right;         // surface_width - XB of block 0
    logic [6:0]  bytes;
    logic [6:0]  width;
    logic [5:0]  height;
    logic [2:0]  blocks;
    logic [2:0]  mode;
    logic [7:0]  first_reg;
    logic [5:0]  row_lo;
    logic [5:0]  row_hi;
    logic        rows;
    logic [5:0]  regs;
  } entry_t;

  // PACKET PORT
  logic         ready_q;
  logic         offered_q;
  logic         valid_q;
  logic [127:0] packet_q;
  logic         packet_clk;
  logic         accepted;

  assign desc_ready = ready_q & rst_n;

  blu_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (ready_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_q <= desc_data;
  end

  // The valid bit takes no reset, so that nothing stands between the port and
  // its flip-flop. The offer bit qualifies it.
  always_ff @(posedge clk) begin
    valid_q <= desc_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= ready_q;
    end
  end

  assign accepted = valid_q & offered_q;

  // FIELDS
  logic [1:0]  kind;
  logic [7:0]  id;
  logic [15:0] x;
  logic [15:0] y;
  logic [6:0]  width;
  logic [5:0]  height;
  logic [2:0]  blocks;
  logic [1:0]  esize;
  logic        transpose;
  logic        vnni;

  assign kind = packet_q[127:126];
  assign id = packet_q[125:118];
  assign x = packet_q[59:44];
  assign y = packet_q[43:28];
  assign width = packet_q[27:21];
  assign height = packet_q[20:15];
  assign blocks = packet_q[14:12];
  assign esize = packet_q[11:10];
  assign transpose = packet_q[9];
  assign vnni = packet_q[8];

  // SURFACE REGISTERS
  // A configuration packet is applied one cycle after acceptance, in packet
  // order, so every descriptor still sees exactly the packets accepted before it.
  logic [17:0] surface_width_q;
  logic [15:0] surface_height_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surface_width_q <= 18'h3ffff;
      surface_height_q <= 16'hffff;
    end else if (accepted & (kind == 2'd1)) begin
      surface_width_q <= packet_q[117:100];
      surface_height_q <= packet_q[99:84];
    end
  end

  // CHECKS
  logic [9:0] bytes_wide;
  logic       illegal;
  logic       legal;
  logic       rejected;

  assign bytes_wide = {3'd0, width} << esize;
  assign illegal = (bytes_wide == 10'd0)
                 | (bytes_wide > 10'd64)
                 | (height == 6'd0)
                 | (height > 6'd32)
                 | (blocks == 3'd0)
                 | (blocks > 3'd4)
                 | (transpose & ~esize[1])
                 | (vnni & esize[1])
                 | (transpose & vnni);
  assign legal = accepted & (kind == 2'd0) & ~illegal;
  assign rejected = accepted & (kind[1] | ((kind == 2'd0) & illegal));

  // MODE
  logic [2:0] mode;

  always_comb begin
    if (transpose) begin
      mode = esize[0] ? MODE_T64 : MODE_T32;
    end else if (vnni) begin
      mode = esize[0] ? MODE_V16 : MODE_V8;
    end else begin
      mode = MODE_PLAIN;
    end
  end

  // CHECK STAGE
  logic        check_valid_q;
  logic        error_valid_q;
  logic [7:0]  error_id_q;
  logic        check_clk;
  logic [39:0] check_base_q;
  logic [17:0] check_pitch_q;
  logic [19:0] check_xb_q;      // XB of block 0, signed
  logic [19:0] check_left_q;
  logic [20:0] check_right_q;
  logic [6:0]  check_bytes_q;
  logic [6:0]  check_width_q;
  logic [5:0]  check_height_q;
  logic [2:0]  check_blocks_q;
  logic [2:0]  check_mode_q;
  logic [7:0]  check_reg_q;
  logic [16:0] check_above_q;   // rows above the surface, -y when y is negative
  logic [17:0] check_below_q;   // surface_height - y
  logic [14:0] check_top_q;     // first inside surface row
  logic [19:0] xb;

  assign xb = {{4{x[15]}}, x} << esize;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
      error_valid_q <= 1'b0;
      error_id_q <= 8'd0;
    end else begin
      check_valid_q <= legal;
      error_valid_q <= rejected;
      error_id_q <= rejected ? id : 8'd0;
    end
  end

  blu_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (legal | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_base_q <= packet_q[117:78];
    check_pitch_q <= packet_q[77:60];
    check_xb_q <= xb;
    check_left_q <= 20'd0 - xb;
    check_right_q <= {3'd0, surface_width_q} - {xb[19], xb};
    check_bytes_q <= bytes_wide[6:0];
    check_width_q <= width;
    check_height_q <= height;
    check_blocks_q <= blocks;
    check_mode_q <= mode;
    check_reg_q <= packet_q[7:0];
    check_above_q <= y[15] ? (17'd0 - {y[15], y}) : 17'd0;
    check_below_q <= {2'd0, surface_height_q} - {{2{y[15]}}, y};
    check_top_q <= y[15] ? 15'd0 : y[14:0];
  end

  // ERROR RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_err_valid <= 1'b0;
      desc_err_id <= 8'd0;
    end else begin
      desc_err_valid <= error_valid_q;
      desc_err_id <= error_id_q;
    end
  end

  // ROW RANGE
  logic [5:0] row_lo;
  logic [5:0] row_hi;

  assign row_lo = (check_above_q >= {11'd0, check_height_q}) ? check_height_q : check_above_q[5:0];

  always_comb begin
    if (check_below_q[17] | (check_below_q == 18'd0)) begin
      row_hi = 6'd0;
    end else if (check_below_q >= {12'd0, check_height_q}) begin
      row_hi = check_height_q;
    end else begin
      row_hi = check_below_q[5:0];
    end
  end

  // REGISTERS PER BLOCK
  logic [4:0] half_rows;
  logic [3:0] quarter_rows;
  logic [2:0] eighth_rows;
  logic [2:0] halves;           // 16-element halves of the width
  logic [5:0] regs;

  assign half_rows = 5'((check_height_q + 6'd1) >> 1);
  assign quarter_rows = 4'((check_height_q + 6'd3) >> 2);
  assign eighth_rows = 3'((check_height_q + 6'd7) >> 3);
  assign halves = 3'((check_width_q + 7'd15) >> 4);

  always_comb begin
    case (check_mode_q)
      MODE_T32: regs = (check_height_q > 6'd16) ? {check_width_q[4:0], 1'b0} : check_width_q[5:0];
      MODE_T64: regs = 6'(check_width_q[3:0] * eighth_rows);
      MODE_V16: regs = 6'(half_rows * halves);
      MODE_V8: regs = 6'(quarter_rows * halves);
      default: regs = check_height_q;
    endcase
  end

  // PRODUCT STAGE
  // The row offset (y + ilo) * pitch is formed as four products of a 4-bit
  // digit of the row by the pitch, summed at the queue's input.
  entry_t      product_q;
  logic        product_valid_q;
  logic        product_clk;
  logic [21:0] digit_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= check_valid_q;
    end
  end

  blu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (check_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q.address <= check_base_q + {{20{check_xb_q[19]}}, check_xb_q};
    product_q.pitch <= check_pitch_q;
    product_q.left <= check_left_q;
    product_q.right <= check_right_q;
    product_q.bytes <= check_bytes_q;
    product_q.width <= check_width_q;
    product_q.height <= check_height_q;
    product_q.blocks <= check_blocks_q;
    product_q.mode <= check_mode_q;
    product_q.first_reg <= check_reg_q;
    product_q.row_lo <= row_lo;
    product_q.row_hi <= row_hi;
    product_q.rows <= row_hi > row_lo;
    product_q.regs <= regs;
    digit_q[0] <= check_top_q[3:0] * check_pitch_q;
    digit_q[1] <= check_top_q[7:4] * check_pitch_q;
    digit_q[2] <= check_top_q[11:8] * check_pitch_q;
    digit_q[3] <= {1'b0, check_top_q[14:12]} * check_pitch_q;
  end

  // QUEUE
  entry_t     queue [4];
  entry_t     push_entry;
  logic [1:0] write_q;
  logic [1:0] read_q;
  logic [2:0] count_q;

  always_comb begin
    push_entry = product_q;
    push_entry.address = product_q.address
                       + {18'd0, digit_q[0]}
                       + {14'd0, digit_q[1], 4'd0}
                       + {10'd0, digit_q[2], 8'd0}
                       + {6'd0, digit_q[3], 12'd0};
  end

  for (genvar index = 0; index < 4; index++) begin : g_queue
    logic   entry_clk;
    entry_t entry_q;

    blu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((product_valid_q & (write_q == 2'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign queue[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 2'd0;
      read_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      write_q <= write_q + 2'(product_valid_q);
      read_q <= read_q + 2'(head_pop);
      count_q <= count_q + 3'(product_valid_q) - 3'(head_pop);
    end
  end

  entry_t head;

  assign head = queue[read_q];
  assign head_valid = count_q != 3'd0;
  assign head_address = head.address;
  assign head_pitch = head.pitch;
  assign head_left = head.left;
  assign head_right = head.right;
  assign head_bytes = head.bytes;
  assign head_width = head.width;
  assign head_height = head.height;
  assign head_blocks = head.blocks;
  assign head_mode = head.mode;
  assign head_reg = head.first_reg;
  assign head_row_lo = head.row_lo;
  assign head_row_hi = head.row_hi;
  assign head_rows = head.rows;
  assign head_regs = head.regs;

  // READY
  // The port's valid is not seen until the next cycle, so every cycle in which
  // ready is shown counts as an acceptance. A pop shows up a cycle late, which
  // keeps the pop off this path.
  logic [3:0] occupancy;

  assign occupancy = {1'b0, count_q} + 4'(product_valid_q) + 4'(check_valid_q) + 4'(legal) + 4'(ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= occupancy < 4'd4;
    end
  end

endmodule

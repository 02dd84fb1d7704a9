// Top level of the block load unit, with its own units around the four slices.
module blu #(
  parameter int OUTSTANDING = 48        // line requests in flight, 32 to 64
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,
  output logic         desc_err_valid,
  output logic [7:0]   desc_err_id,

  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [33:0]  l1_req_addr,
  output logic [5:0]   l1_req_tag,
  input  logic         l1_ret_valid,
  input  logic [5:0]   l1_ret_tag,
  input  logic [511:0] l1_ret_data,
  input  logic         l1_idle,

  output logic         rf_wr_valid,
  output logic [7:0]   rf_wr_reg,
  output logic [15:0]  rf_wr_dwen,
  output logic [511:0] rf_wr_data,
  output logic         rf_wr_last,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         test_mode
);

  // RESET
  logic       rst_sync_n;
  logic [3:0] slice_rst_n;

  blu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Each slice takes its own copy of the reset, one cycle after the top's,
  // from a register of its own.
  for (genvar s = 0; s < 4; s++) begin : g_slice_reset
    blu_reset_copy u_reset_copy (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .rst_copy_n (slice_rst_n[s])
    );
  end

  // DESCRIPTORS
  logic        head_valid;
  logic        head_pop;
  logic [39:0] head_address;
  logic [17:0] head_pitch;
  logic [19:0] head_left;
  logic [20:0] head_right;
  logic [6:0]  head_bytes;
  logic [6:0]  head_width;
  logic [5:0]  head_height;
  logic [2:0]  head_blocks;
  logic [2:0]  head_mode;
  logic [7:0]  head_reg;
  logic [5:0]  head_row_lo;
  logic [5:0]  head_row_hi;
  logic        head_rows;
  logic [5:0]  head_regs;

  blu_desc u_desc (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .desc_err_valid     (desc_err_valid),
    .desc_err_id        (desc_err_id),
    .head_valid         (head_valid),
    .head_pop           (head_pop),
    .head_address       (head_address),
    .head_pitch         (head_pitch),
    .head_left          (head_left),
    .head_right         (head_right),
    .head_bytes         (head_bytes),
    .head_width         (head_width),
    .head_height        (head_height),
    .head_blocks        (head_blocks),
    .head_mode          (head_mode),
    .head_reg           (head_reg),
    .head_row_lo        (head_row_lo),
    .head_row_hi        (head_row_hi),
    .head_rows          (head_rows),
    .head_regs          (head_regs)
  );

  // ADDRESS GENERATOR
  logic        req_valid;
  logic        req_ready;
  logic [33:0] req_address;
  logic [5:0]  req_rot;
  logic        req_half;
  logic        req_two;
  logic [3:0]  req_seq;
  logic [5:0]  req_slot;
  logic        slot_avail;
  logic [5:0]  slot_pick;
  logic        alloc_valid;
  logic [4:0]  alloc_row;
  logic [3:0]  block_tail;
  logic [3:0]  block_released;
  logic [3:0]  command_index;
  logic [2:0]  command_mode;
  logic [6:0]  command_bytes;
  logic [6:0]  command_width;
  logic [5:0]  command_height;
  logic [5:0]  command_row_lo;
  logic [5:0]  command_row_hi;
  logic [6:0]  command_jlo;
  logic [6:0]  command_jhi;
  logic [5:0]  command_regs;
  logic [7:0]  command_first_reg;
  logic        command_last;

  blu_agen u_agen (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_pop           (head_pop),
    .head_address       (head_address),
    .head_pitch         (head_pitch),
    .head_left          (head_left),
    .head_right         (head_right),
    .head_bytes         (head_bytes),
    .head_width         (head_width),
    .head_height        (head_height),
    .head_blocks        (head_blocks),
    .head_mode          (head_mode),
    .head_reg           (head_reg),
    .head_row_lo        (head_row_lo),
    .head_row_hi        (head_row_hi),
    .head_rows          (head_rows),
    .head_regs          (head_regs),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_address        (req_address),
    .req_rot            (req_rot),
    .req_half           (req_half),
    .req_two            (req_two),
    .req_seq            (req_seq),
    .req_slot           (req_slot),
    .slot_avail         (slot_avail),
    .slot_pick          (slot_pick),
    .alloc_valid        (alloc_valid),
    .alloc_row          (alloc_row),
    .block_tail         (block_tail),
    .command_index      (command_index),
    .command_mode       (command_mode),
    .command_bytes      (command_bytes),
    .command_width      (command_width),
    .command_height     (command_height),
    .command_row_lo     (command_row_lo),
    .command_row_hi     (command_row_hi),
    .command_jlo        (command_jlo),
    .command_jhi        (command_jhi),
    .command_regs       (command_regs),
    .command_first_reg  (command_first_reg),
    .command_last       (command_last)
  );

  // TRACKER
  logic         line_valid;
  logic [511:0] line_data;
  logic [5:0]   line_slot;
  logic [5:0]   line_rot;
  logic         line_half;
  logic         line_two;
  logic [3:0]   line_seq;

  blu_track #(
    .OUTSTANDING (OUTSTANDING)
  ) u_track (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_address  (req_address),
    .req_rot      (req_rot),
    .req_half     (req_half),
    .req_two      (req_two),
    .req_seq      (req_seq),
    .req_slot     (req_slot),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_addr  (l1_req_addr),
    .l1_req_tag   (l1_req_tag),
    .l1_ret_valid (l1_ret_valid),
    .l1_ret_tag   (l1_ret_tag),
    .l1_ret_data  (l1_ret_data),
    .l1_idle      (l1_idle),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_slot    (line_slot),
    .line_rot     (line_rot),
    .line_half    (line_half),
    .line_two     (line_two),
    .line_seq     (line_seq)
  );

  // REORDER BUFFER
  logic [15:0]  drain_mask;
  logic [1:0]   drain_first;
  logic         cmd_valid;
  logic [3:0]   cmd_seq;
  logic         row_valid;
  logic [4:0]   row_index;
  logic [1:0]   row_buf;
  logic [511:0] row_data;

  blu_rob u_rob (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .slot_avail   (slot_avail),
    .slot_pick    (slot_pick),
    .alloc_valid  (alloc_valid),
    .alloc_two    (req_two),
    .alloc_seq    (req_seq),
    .alloc_row    (alloc_row),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_slot    (line_slot),
    .line_rot     (line_rot),
    .line_half    (line_half),
    .line_two     (line_two),
    .line_seq     (line_seq),
    .drain_mask   (drain_mask),
    .drain_first  (drain_first),
    .cmd_valid    (cmd_valid),
    .cmd_seq      (cmd_seq),
    .out_valid    (row_valid),
    .out_row      (row_index),
    .out_buf      (row_buf),
    .out_data     (row_data)
  );

  // SEQUENCER
  logic [1:0] cmd_buf;
  logic [2:0] cmd_mode;
  logic [6:0] cmd_width;
  logic [5:0] cmd_height;
  logic [5:0] cmd_row_lo;
  logic [5:0] cmd_row_hi;
  logic [6:0] cmd_jlo;
  logic [6:0] cmd_jhi;
  logic [6:0] cmd_elements;
  logic [5:0] cmd_regs;
  logic [7:0] cmd_first_reg;
  logic       cmd_last;

  blu_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .block_tail        (block_tail),
    .block_released    (block_released),
    .command_index     (command_index),
    .command_mode      (command_mode),
    .command_bytes     (command_bytes),
    .command_width     (command_width),
    .command_height    (command_height),
    .command_row_lo    (command_row_lo),
    .command_row_hi    (command_row_hi),
    .command_jlo       (command_jlo),
    .command_jhi       (command_jhi),
    .command_regs      (command_regs),
    .command_first_reg (command_first_reg),
    .command_last      (command_last),
    .drain_mask        (drain_mask),
    .drain_first       (drain_first),
    .cmd_valid         (cmd_valid),
    .cmd_seq           (cmd_seq),
    .cmd_buf           (cmd_buf),
    .cmd_mode          (cmd_mode),
    .cmd_width         (cmd_width),
    .cmd_height        (cmd_height),
    .cmd_row_lo        (cmd_row_lo),
    .cmd_row_hi        (cmd_row_hi),
    .cmd_jlo           (cmd_jlo),
    .cmd_jhi           (cmd_jhi),
    .cmd_elements      (cmd_elements),
    .cmd_regs          (cmd_regs),
    .cmd_first_reg     (cmd_first_reg),
    .cmd_last          (cmd_last)
  );

  // CROSSBAR
  logic [3:0]        seg_valid;
  logic [3:0][1:0]   seg_buf;
  logic [3:0][4:0]   seg_row;
  logic [3:0][127:0] seg_data;
  logic [3:0]        slice_cmd_valid;
  logic [3:0][1:0]   slice_cmd_buf;
  logic [3:0][2:0]   slice_cmd_mode;
  logic [3:0][6:0]   slice_cmd_width;
  logic [3:0][5:0]   slice_cmd_height;
  logic [3:0][5:0]   slice_cmd_row_lo;
  logic [3:0][5:0]   slice_cmd_row_hi;

  blu_xbar u_xbar (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .row_buf          (row_buf),
    .row_data         (row_data),
    .cmd_valid        (cmd_valid),
    .cmd_buf          (cmd_buf),
    .cmd_mode         (cmd_mode),
    .cmd_width        (cmd_width),
    .cmd_height       (cmd_height),
    .cmd_row_lo       (cmd_row_lo),
    .cmd_row_hi       (cmd_row_hi),
    .cmd_jlo          (cmd_jlo),
    .cmd_jhi          (cmd_jhi),
    .seg_valid        (seg_valid),
    .seg_buf          (seg_buf),
    .seg_row          (seg_row),
    .seg_data         (seg_data),
    .slice_cmd_valid  (slice_cmd_valid),
    .slice_cmd_buf    (slice_cmd_buf),
    .slice_cmd_mode   (slice_cmd_mode),
    .slice_cmd_width  (slice_cmd_width),
    .slice_cmd_height (slice_cmd_height),
    .slice_cmd_row_lo (slice_cmd_row_lo),
    .slice_cmd_row_hi (slice_cmd_row_hi)
  );

  // SLICES
  logic              lane_valid;
  logic [3:0][3:0]   lane_dwen;
  logic [3:0][127:0] lane_data;

  blu_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .cmd_valid  (slice_cmd_valid[0]),
    .cmd_buf    (slice_cmd_buf[0]),
    .cmd_mode   (slice_cmd_mode[0]),
    .cmd_width  (slice_cmd_width[0]),
    .cmd_height (slice_cmd_height[0]),
    .cmd_row_lo (slice_cmd_row_lo[0]),
    .cmd_row_hi (slice_cmd_row_hi[0]),
    .cmd_index  (2'd0),
    .seg_valid  (seg_valid[0]),
    .seg_buf    (seg_buf[0]),
    .seg_row    (seg_row[0]),
    .seg_data   (seg_data[0]),
    .lane_valid (lane_valid),
    .lane_dwen  (lane_dwen[0]),
    .lane_data  (lane_data[0]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (),
    .test_mode  (test_mode)
  );

  blu_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .cmd_valid  (slice_cmd_valid[1]),
    .cmd_buf    (slice_cmd_buf[1]),
    .cmd_mode   (slice_cmd_mode[1]),
    .cmd_width  (slice_cmd_width[1]),
    .cmd_height (slice_cmd_height[1]),
    .cmd_row_lo (slice_cmd_row_lo[1]),
    .cmd_row_hi (slice_cmd_row_hi[1]),
    .cmd_index  (2'd1),
    .seg_valid  (seg_valid[1]),
    .seg_buf    (seg_buf[1]),
    .seg_row    (seg_row[1]),
    .seg_data   (seg_data[1]),
    .lane_valid (),
    .lane_dwen  (lane_dwen[1]),
    .lane_data  (lane_data[1]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (),
    .test_mode  (test_mode)
  );

  blu_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .cmd_valid  (slice_cmd_valid[2]),
    .cmd_buf    (slice_cmd_buf[2]),
    .cmd_mode   (slice_cmd_mode[2]),
    .cmd_width  (slice_cmd_width[2]),
    .cmd_height (slice_cmd_height[2]),
    .cmd_row_lo (slice_cmd_row_lo[2]),
    .cmd_row_hi (slice_cmd_row_hi[2]),
    .cmd_index  (2'd2),
    .seg_valid  (seg_valid[2]),
    .seg_buf    (seg_buf[2]),
    .seg_row    (seg_row[2]),
    .seg_data   (seg_data[2]),
    .lane_valid (),
    .lane_dwen  (lane_dwen[2]),
    .lane_data  (lane_data[2]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (),
    .test_mode  (test_mode)
  );

  blu_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .cmd_valid  (slice_cmd_valid[3]),
    .cmd_buf    (slice_cmd_buf[3]),
    .cmd_mode   (slice_cmd_mode[3]),
    .cmd_width  (slice_cmd_width[3]),
    .cmd_height (slice_cmd_height[3]),
    .cmd_row_lo (slice_cmd_row_lo[3]),
    .cmd_row_hi (slice_cmd_row_hi[3]),
    .cmd_index  (2'd3),
    .seg_valid  (seg_valid[3]),
    .seg_buf    (seg_buf[3]),
    .seg_row    (seg_row[3]),
    .seg_data   (seg_data[3]),
    .lane_valid (),
    .lane_dwen  (lane_dwen[3]),
    .lane_data  (lane_data[3]),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (),
    .test_mode  (test_mode)
  );

  // A slice's output register still holds its last register in the first
  // cycle of the slice's reset, which a one-cycle reset leaves after the
  // top's, so the lane station ignores it then.
  logic lane_valid_live;

  assign lane_valid_live = lane_valid & slice_rst_n[0];

  // SHUFFLE
  blu_shuf u_shuf (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid_live),
    .lane_dwen       (lane_dwen),
    .lane_data       (lane_data),
    .block_released  (block_released),
    .info_valid      (cmd_valid),
    .info_buf        (cmd_buf),
    .info_mode       (cmd_mode),
    .info_width      (cmd_elements),
    .info_regs       (cmd_regs),
    .info_reg        (cmd_first_reg),
    .info_last       (cmd_last),
    .rf_wr_valid     (rf_wr_valid),
    .rf_wr_reg       (rf_wr_reg),
    .rf_wr_dwen      (rf_wr_dwen),
    .rf_wr_data      (rf_wr_data),
    .rf_wr_last      (rf_wr_last)
  );

  // SCAN
  // The flow stitches the chains through the slices after placement.
  assign scan_out = 8'd0;

endmodule

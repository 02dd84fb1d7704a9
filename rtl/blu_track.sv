// Line tracker with the free tags, the L1 request port and the return register.
module blu_track #(
  parameter int OUTSTANDING = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [33:0]  req_address,
  input  logic [5:0]   req_rot,
  input  logic         req_half,
  input  logic         req_two,
  input  logic [3:0]   req_seq,
  input  logic [5:0]   req_slot,

  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [33:0]  l1_req_addr,
  output logic [5:0]   l1_req_tag,
  input  logic         l1_ret_valid,
  input  logic [5:0]   l1_ret_tag,
  input  logic [511:0] l1_ret_data,
  input  logic         l1_idle,

  output logic         line_valid,
  output logic [511:0] line_data,
  output logic [5:0]   line_slot,
  output logic [5:0]   line_rot,
  output logic         line_half,
  output logic         line_two,
  output logic [3:0]   line_seq
);

  // IDLE GATE
  logic idle_q;
  logic open_q;

  always_ff @(posedge clk) begin
    idle_q <= l1_idle;
  end

  // Lines of requests made before a reset can still come back, so nothing is
  // sent and every return is dropped until the L1 has reported idle once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (idle_q) begin
      open_q <= 1'b1;
    end
  end

  // RETURN REGISTER
  logic         return_valid_q;
  logic [5:0]   return_tag_q;
  logic [511:0] return_data_q;
  logic         return_clk;

  always_ff @(posedge clk) begin
    return_valid_q <= l1_ret_valid;
  end

  blu_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (l1_ret_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_tag_q <= l1_ret_tag;
    return_data_q <= l1_ret_data;
  end

  assign line_valid = return_valid_q & open_q;
  assign line_data = return_data_q;

  // FREE TAGS
  logic [OUTSTANDING-1:0] free_q;
  logic [OUTSTANDING-1:0] sent_mask;
  logic [OUTSTANDING-1:0] return_mask;
  logic [OUTSTANDING-1:0] candidates;
  logic                   tag_avail_q;
  logic [5:0]             tag_q;
  logic                   next_avail;
  logic [5:0]             next_tag;

  always_comb begin
    for (int tag = 0; tag < OUTSTANDING; tag++) begin
      sent_mask[tag] = req_valid & (tag_q == 6'(tag));
      return_mask[tag] = line_valid & (return_tag_q == 6'(tag));
    end
  end

  assign candidates = free_q & ~sent_mask;

  blu_rob_pick #(
    .WIDTH (OUTSTANDING)
  ) u_tag_pick (
    .request (candidates),
    .found   (next_avail),
    .index   (next_tag)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      tag_avail_q <= 1'b0;
      tag_q <= 6'd0;
    end else begin
      free_q <= candidates | return_mask;
      tag_avail_q <= next_avail;
      tag_q <= next_tag;
    end
  end

  // ENTRIES
  logic [5:0] entry_slot [OUTSTANDING];
  logic [5:0] entry_rot [OUTSTANDING];
  logic       entry_half [OUTSTANDING];
  logic       entry_two [OUTSTANDING];
  logic [3:0] entry_seq [OUTSTANDING];

  for (genvar tag = 0; tag < OUTSTANDING; tag++) begin : g_entry
    logic       entry_clk;
    logic [5:0] slot_q;
    logic [5:0] rot_q;
    logic       half_q;
    logic       two_q;
    logic [3:0] seq_q;

    blu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (sent_mask[tag] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_q <= req_slot;
      rot_q <= req_rot;
      half_q <= req_half;
      two_q <= req_two;
      seq_q <= req_seq;
    end

    assign entry_slot[tag] = slot_q;
    assign entry_rot[tag] = rot_q;
    assign entry_half[tag] = half_q;
    assign entry_two[tag] = two_q;
    assign entry_seq[tag] = seq_q;
  end

  // RETURN LOOKUP
  // The entry is looked up from l1_ret_tag ahead of the return register, so
  // that the rotator and the ROB write get the whole next cycle. This is
  // logic between a port and its flip-flop, timed against the port's budget.
  logic [5:0] line_slot_q;
  logic [5:0] line_rot_q;
  logic       line_half_q;
  logic       line_two_q;
  logic [3:0] line_seq_q;

  always_ff @(posedge return_clk) begin
    line_slot_q <= entry_slot[l1_ret_tag];
    line_rot_q <= entry_rot[l1_ret_tag];
    line_half_q <= entry_half[l1_ret_tag];
    line_two_q <= entry_two[l1_ret_tag];
    line_seq_q <= entry_seq[l1_ret_tag];
  end

  assign line_slot = line_slot_q;
  assign line_rot = line_rot_q;
  assign line_half = line_half_q;
  assign line_two = line_two_q;
  assign line_seq = line_seq_q;

  // REQUEST PORT
  logic        port_valid_q;
  logic [33:0] port_address_q;
  logic [5:0]  port_tag_q;
  logic        skid_valid_q;
  logic [33:0] skid_address_q;
  logic [5:0]  skid_tag_q;
  logic        port_load;

  // The L1's ready is the hold enable of the port register, and the skid
  // register takes the request that was sent in the same cycle.
  assign port_load = l1_req_ready | ~port_valid_q;
  assign req_ready = open_q & tag_avail_q & ~skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_address_q <= 34'd0;
      port_tag_q <= 6'd0;
    end else if (port_load) begin
      if (skid_valid_q) begin
        port_valid_q <= 1'b1;
        port_address_q <= skid_address_q;
        port_tag_q <= skid_tag_q;
      end else if (req_valid) begin
        port_valid_q <= 1'b1;
        port_address_q <= req_address;
        port_tag_q <= tag_q;
      end else begin
        port_valid_q <= 1'b0;
        port_address_q <= 34'd0;
        port_tag_q <= 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= ~port_load & (skid_valid_q | req_valid);
    end
  end

  logic skid_clk;

  blu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((req_valid & ~port_load) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_address_q <= req_address;
    skid_tag_q <= tag_q;
  end

  // Reset withdraws the request at once, ahead of the register's own reset.
  assign l1_req_valid = port_valid_q & rst_n;
  assign l1_req_addr = port_address_q;
  assign l1_req_tag = port_tag_q;

endmodule

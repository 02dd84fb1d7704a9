`timescale 1ns / 1ps

module blu_tb;

  localparam int MAX_PACKETS = 256;
  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_ERRORS = 256;
  localparam int MAX_LINES = 128;
  localparam int TAGS = 48;
  localparam int RUN_LIMIT = 40000;
  localparam int PROGRESS_LIMIT = 3000;
  localparam int DRAIN_CYCLES = 64;
  localparam int MAX_BLOCKS = (MAX_PACKETS + 1) * 8;
  localparam int MAX_SEGMENTS = 16;
  localparam int ROB_SLOTS = 64;
  localparam int LINE_RATE_GBPS = 72;
  localparam int LATENCY_LIMIT = 15;

  localparam int READY_ALWAYS = 0;
  localparam int READY_SHORT = 1;
  localparam int READY_LONG = 2;
  localparam int READY_MIXED = 3;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  wire desc_ready;
  wire desc_err_valid;
  wire [7:0] desc_err_id;
  wire l1_req_valid;
  logic l1_req_ready = 1'b0;
  wire [33:0] l1_req_addr;
  wire [5:0] l1_req_tag;
  logic l1_ret_valid = 1'b0;
  logic [5:0] l1_ret_tag = '0;
  logic [511:0] l1_ret_data = '0;
  logic l1_idle = 1'b1;
  wire rf_wr_valid;
  wire [7:0] rf_wr_reg;
  wire [15:0] rf_wr_dwen;
  wire [511:0] rf_wr_data;
  wire rf_wr_last;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic test_mode = 1'b0;

  blu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .desc_err_valid (desc_err_valid),
    .desc_err_id    (desc_err_id),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (l1_req_ready),
    .l1_req_addr    (l1_req_addr),
    .l1_req_tag     (l1_req_tag),
    .l1_ret_valid   (l1_ret_valid),
    .l1_ret_tag     (l1_ret_tag),
    .l1_ret_data    (l1_ret_data),
    .l1_idle        (l1_idle),
    .rf_wr_valid    (rf_wr_valid),
    .rf_wr_reg      (rf_wr_reg),
    .rf_wr_dwen     (rf_wr_dwen),
    .rf_wr_data     (rf_wr_data),
    .rf_wr_last     (rf_wr_last),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (test_mode)
  );

  // CASE FILES
  logic [167:0] packets [0:MAX_PACKETS];
  logic [91:0] requests [0:MAX_REQUESTS];
  logic [587:0] writes [0:MAX_WRITES];
  logic [31:0] errors [0:MAX_ERRORS];
  int packet_count = 0;
  int request_count = 0;
  int write_count = 0;
  int error_count = 0;
  int last_segment = 0;

  // SETTINGS
  string test = "workload";
  int seed = 1;
  real period_ns = 0.889;
  int ready_mode = READY_ALWAYS;
  bit loaded = 1'b0;

  // RESET STATE
  int cycle = 0;
  bit sync_first = 1'b1;
  bit sync_second = 1'b1;
  bit in_reset = 1'b0;
  bit checking = 1'b0;
  int reset_count = 0;
  int reset_begin = -10;
  int reset_end = -10;
  int segment = -1;
  bit idle_seen = 1'b0;
  bit at_reset_edge = 1'b0;

  // PROGRESS
  int request_next = 1;
  int write_next = 1;
  int error_next = 1;
  int write_held = 1;
  int error_held = 1;
  int requests_seen = 0;
  int segment_requests = 0;
  int segment_writes = 0;
  int writes_seen = 0;
  int errors_seen = 0;
  int packets_taken = 0;
  int last_progress = 0;
  int first_write_at = -1;
  int last_write_at = -1;
  int longest_pause = 0;
  int longest_pause_write = 0;
  int longest_pause_at = -1;
  bit driver_done = 1'b0;
  int drain = -1;
  int desc_entry = 0;
  int taken_request = 0;
  int accepted_at [0:MAX_PACKETS];
  int block_return_at [0:MAX_BLOCKS - 1];
  int block_write_at [0:MAX_BLOCKS - 1];
  int block_last_write_at [0:MAX_BLOCKS - 1];

  // L1 MODEL STATE
  bit line_valid [0:MAX_LINES - 1];
  logic [5:0] line_tag [0:MAX_LINES - 1];
  logic [33:0] line_addr [0:MAX_LINES - 1];
  int line_due [0:MAX_LINES - 1];
  int line_request [0:MAX_LINES - 1];
  bit tag_busy [0:63];
  int tag_returned_at [0:63];
  int lines_held = 0;
  int idle_count = 0;
  bit returning = 1'b0;
  int returning_request = 0;
  logic [5:0] returning_tag = '0;
  int stall_left = 0;
  int stall_run = 0;
  int long_gap = 200;
  bit request_waiting = 1'b0;
  logic [33:0] waiting_addr = '0;
  logic [5:0] waiting_tag = '0;

  // COVERAGE
  int short_stalls = 0;
  int long_stalls = 0;
  int desc_at_reset = 0;
  int request_at_reset = 0;
  int stale_returns = 0;
  int short_resets = 0;
  int late_writes = 0;
  int shortest_reuse = 1 << 30;
  bit writing_at_reset = 1'b0;
  int lines_at_reset = 0;

  // ROB AND TRACKER FILL
  int block_serial [0:MAX_BLOCKS - 1];
  int serial_block_key [0:MAX_WRITES];
  int segment_block [0:MAX_WRITES];
  int block_count = 0;
  int block_lines [0:MAX_WRITES];
  int row_first [0:MAX_REQUESTS];
  int row_lines [0:MAX_REQUESTS];
  int row_due [0:MAX_REQUESTS];
  int complete_rows [0:MAX_WRITES];
  int rows_open = 0;
  int rob_rows_peak = 0;
  int tags_peak [0:MAX_SEGMENTS - 1];
  int tags_at_reset = -1;

  // PORT TIMING
  logic [3:0] settled = '0;
  bit settled_valid = 1'b0;

  // MEMORY CONTENT
  function automatic logic [31:0] memory_word(logic [37:0] word);
    logic [31:0] value;
    value = word[31:0] ^ (32'(word[37:32]) * 32'h9e3779b9);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [511:0] line_data(logic [33:0] line);
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32 * i +: 32] = memory_word({line, 4'(i)});
    end
    return data;
  endfunction

  function automatic logic [511:0] dword_mask(logic [15:0] enables);
    logic [511:0] mask;
    for (int d = 0; d < 16; d++) begin
      mask[32 * d +: 32] = {32{enables[d]}};
    end
    return mask;
  endfunction

  // CASE FIELDS
  function automatic int request_segment(int n);
    return int'(requests[n][91:84]);
  endfunction

  function automatic int request_packet(int n);
    return int'(requests[n][83:68]);
  endfunction

  function automatic int request_block(int n);
    return int'(requests[n][67:60]);
  endfunction

  function automatic int request_delay(int n);
    return int'(requests[n][51:36]);
  endfunction

  function automatic int write_segment(int n);
    return int'(writes[n][587:580]);
  endfunction

  function automatic int write_packet(int n);
    return int'(writes[n][579:564]);
  endfunction

  function automatic int write_block(int n);
    return int'(writes[n][563:556]);
  endfunction

  function automatic int error_segment(int n);
    return int'(errors[n][31:24]);
  endfunction

  function automatic int error_packet(int n);
    return int'(errors[n][23:8]);
  endfunction

  function automatic int block_key(int packet, int block);
    return packet * 8 + block;
  endfunction

  // FAILURE
  task automatic fail(string reason);
    $display("status: cycle %0d segment %0d, requests %0d, writes %0d, errors %0d, packets %0d",
             cycle, segment, requests_seen, writes_seen, errors_seen, packets_taken);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // LOAD
  task automatic load_cases();
    string prefix;
    prefix = {"tests/cases/", test};
    for (int n = 0; n <= MAX_PACKETS; n++) packets[n] = '0;
    for (int n = 0; n <= MAX_REQUESTS; n++) requests[n] = '0;
    for (int n = 0; n <= MAX_WRITES; n++) writes[n] = '0;
    for (int n = 0; n <= MAX_ERRORS; n++) errors[n] = '0;
    $readmemh({prefix, "_packets.hex"}, packets);
    $readmemh({prefix, "_requests.hex"}, requests);
    $readmemh({prefix, "_writes.hex"}, writes);
    $readmemh({prefix, "_errors.hex"}, errors);
    packet_count = int'(packets[0][31:0]);
    request_count = int'(requests[0][31:0]);
    write_count = int'(writes[0][31:0]);
    error_count = int'(errors[0][31:0]);
    if (packet_count == 0 || packet_count > MAX_PACKETS) fail({"no packets in ", prefix, "_packets.hex"});
    if (request_count > MAX_REQUESTS || write_count > MAX_WRITES || error_count > MAX_ERRORS) begin
      fail({"case files of ", test, " are larger than the bench holds"});
    end
    if (write_count == 0) fail({"no expected writes in ", prefix, "_writes.hex"});
    for (int n = 1; n <= packet_count; n++) begin
      if (packets[n][162]) last_segment++;
    end
    if (write_segment(write_count) != last_segment) fail({"last segment of ", test, " writes nothing"});
    if (last_segment >= MAX_SEGMENTS) fail({"too many resets in ", prefix, "_packets.hex"});

    // a short or garbled file shows as labels out of order
    for (int n = 1; n <= request_count; n++) begin
      if (request_packet(n) < 1 || request_packet(n) > packet_count ||
          (n > 1 && request_packet(n) < request_packet(n - 1))) fail({"bad entry in ", prefix, "_requests.hex"});
    end
    for (int n = 1; n <= write_count; n++) begin
      if (write_packet(n) < 1 || write_packet(n) > packet_count ||
          (n > 1 && write_packet(n) < write_packet(n - 1))) fail({"bad entry in ", prefix, "_writes.hex"});
    end
    for (int n = 1; n <= error_count; n++) begin
      if (error_packet(n) < 1 || error_packet(n) > packet_count ||
          (n > 1 && error_packet(n) <= error_packet(n - 1))) fail({"bad entry in ", prefix, "_errors.hex"});
    end

    // Blocks are numbered in write order, from 0 again after each reset, so
    // that block n of a segment has buffer n mod 4.
    for (int k = 0; k < MAX_BLOCKS; k++) block_serial[k] = -1;
    for (int n = 1; n <= write_count; n++) begin
      int key;
      key = block_key(write_packet(n), write_block(n));
      if (block_serial[key] < 0) begin
        block_serial[key] = block_count;
        serial_block_key[block_count] = key;
        if (block_count > 0 && write_segment(n) == write_segment(n - 1)) begin
          segment_block[block_count] = segment_block[block_count - 1] + 1;
        end else begin
          segment_block[block_count] = 0;
        end
        block_count++;
      end
    end
    for (int k = 0; k <= MAX_WRITES; k++) block_lines[k] = 0;
    for (int n = 1; n <= request_count; n++) begin
      if (block_serial[block_key(request_packet(n), request_block(n))] < 0) fail({"a request without writes in ", prefix, "_requests.hex"});
      block_lines[block_serial[block_key(request_packet(n), request_block(n))]]++;
    end

    // the second line of a row follows its first
    for (int n = 1; n <= request_count; n++) begin
      row_lines[n] = 0;
      row_due[n] = 0;
      if (n > 1 && requests[n][91:52] == requests[n - 1][91:52]) row_first[n] = row_first[n - 1];
      else row_first[n] = n;
      row_lines[row_first[n]]++;
    end
  endtask

  // CLOCK
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #((period_ps - high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // DRIVER
  // Inputs change a fifth of a period after the edge, so that the edge
  // samples them without a race against the driver thread.
  task automatic after_edge();
    #(period_ns * 0.2);
  endtask

  task automatic present(int n);
    desc_valid = 1'b1;
    desc_data = packets[n][127:0];
    desc_entry = n;
  endtask

  task automatic withdraw();
    desc_valid = 1'b0;
    desc_data = {$urandom, $urandom, $urandom, $urandom};
    desc_entry = 0;
  endtask

  task automatic wait_taken();
    do @(posedge clk); while (!desc_ready);
    after_edge();
  endtask

  task automatic wait_cycles(int count);
    if (count == 0) return;
    repeat (count) @(posedge clk);
    after_edge();
  endtask

  function automatic bit quiet_before(int n);
    if (request_next <= request_count && request_packet(request_next) < n) return 1'b0;
    if (write_next <= write_count && write_packet(write_next) < n) return 1'b0;
    if (error_next <= error_count && error_packet(error_next) < n) return 1'b0;
    return lines_held == 0 && !returning && cycle - last_progress > 8;
  endfunction

  task automatic wait_writes(int packet, int count);
    int target;
    target = 0;
    for (int k = write_count; k >= 1; k--) begin
      if (write_packet(k) == packet) target = k + count - 1;
    end
    if (target == 0) fail($sformatf("packet %0d has no write for a reset to wait for", packet));
    do begin
      @(posedge clk);
      after_edge();
    end while (write_next <= target);
  endtask

  task automatic reset_in_traffic(inout int n);
    int hold;
    int gap;
    bit taken;
    hold = int'(packets[n][159:144]);
    gap = int'(packets[n][143:128]);
    if (packets[n][163]) wait_writes(n - 1, gap);
    else wait_cycles(gap);
    n++;

    // rst_n falls in mid-cycle while fillers are offered
    if (n <= packet_count && packets[n][161]) present(n);
    if (hold == 1) #(period_ns * 0.55) rst_n = 1'b0;
    else #(period_ns * 0.1) rst_n = 1'b0;
    for (int k = 0; k < 2; k++) begin
      @(posedge clk);
      taken = desc_valid && desc_ready;
      after_edge();

      // A pulse around one edge gives the synchronizer a single low sample,
      // and so one cycle of reset.
      if (hold == 1 && k == 0) rst_n = 1'b1;
      if (taken) begin
        n++;
        if (n <= packet_count && packets[n][161]) present(n);
        else withdraw();
      end
    end

    // reset has begun, so the next segment's first packet waits on the port
    while (n <= packet_count && packets[n][161]) n++;
    if (n <= packet_count) present(n);
    else withdraw();
    if (hold >= 2) begin
      repeat (hold - 2) @(posedge clk);
      #(period_ns * 0.6) rst_n = 1'b1;
    end
  endtask

  initial begin
    int n;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test)
      "edges": ready_mode = READY_SHORT;
      "stalls": ready_mode = READY_MIXED;
      "random": ready_mode = READY_MIXED;
      default: ready_mode = READY_ALWAYS;
    endcase
    for (int k = 0; k <= MAX_PACKETS; k++) accepted_at[k] = -1;
    for (int k = 0; k < MAX_BLOCKS; k++) begin
      block_return_at[k] = -1;
      block_write_at[k] = -1;
      block_last_write_at[k] = -1;
    end
    for (int k = 0; k < MAX_LINES; k++) line_valid[k] = 1'b0;
    for (int k = 0; k <= MAX_WRITES; k++) complete_rows[k] = 0;
    for (int k = 0; k < MAX_SEGMENTS; k++) tags_peak[k] = 0;
    for (int k = 0; k < 64; k++) begin
      tag_busy[k] = 1'b0;
      tag_returned_at[k] = -10;
    end
    load_cases();
    loaded = 1'b1;
    $display("run %s: %0d packets, %0d requests, %0d writes, %0d errors, %0d resets, seed %0d",
             test, packet_count, request_count, write_count, error_count, last_segment, seed);

    // power-up reset, with the first packet offered while it lasts
    n = 1;
    if (packets[n][162]) fail("a case file may not begin with a reset");
    wait_cycles(2);
    present(n);
    repeat (4) @(posedge clk);
    #(period_ns * 0.6) rst_n = 1'b1;
    wait_taken();
    withdraw();
    n++;

    while (n <= packet_count) begin
      if (packets[n][162]) begin
        reset_in_traffic(n);
        if (n > packet_count) break;
      end else begin
        if (packets[n][160] && !quiet_before(n)) begin
          do @(posedge clk); while (!quiet_before(n));
          after_edge();
        end
        wait_cycles(int'(packets[n][143:128]));
        present(n);
      end
      wait_taken();
      withdraw();
      n++;
    end
    driver_done = 1'b1;
  end

  // MONITOR
  always @(posedge clk) begin
    bit was_in_reset;
    bit request_taken;
    was_in_reset = in_reset;
    cycle++;
    request_taken = l1_req_valid && l1_req_ready;
    at_reset_edge = !sync_first && sync_second;

    if (loaded && checking) begin
      check_port_timing();
      if (was_in_reset) check_in_reset();
      else check_running(request_taken);
    end

    if (checking && !was_in_reset && desc_valid && desc_ready) begin
      accepted_at[desc_entry] = cycle;
      packets_taken++;
      last_progress = cycle;
      if (at_reset_edge) desc_at_reset++;
    end

    track_reset();
    l1_model(request_taken && checking && !was_in_reset, was_in_reset);
    track_fill();
    finish_check();
  end

  // Outputs are sampled again a tenth of a period after each edge, before any
  // input moves, and must hold that value up to the next edge. A port that
  // followed rst_n without the synchronizer would change in between.
  always @(posedge clk) begin
    #(period_ns * 0.1);
    settled = {desc_ready, desc_err_valid, l1_req_valid, rf_wr_valid};
    settled_valid = checking;
  end

  task automatic check_port_timing();
    logic [3:0] now;
    now = {desc_ready, desc_err_valid, l1_req_valid, rf_wr_valid};
    if (settled_valid && now !== settled) begin
      fail($sformatf("desc_ready, desc_err_valid, l1_req_valid, rf_wr_valid changed from %b to %b between edges before cycle %0d",
                     settled, now, cycle));
    end
  endtask

  // The reset follows a two-stage synchronizer: it begins at the edge after
  // the first low sample of rst_n and ends at the edge after the first high
  // sample, so a pulse sampled low at one edge gives one cycle of reset.
  task automatic track_reset();
    bit begins;
    bit ends;
    begins = !sync_first && sync_second;
    ends = sync_first && !sync_second;
    sync_second = sync_first;
    sync_first = rst_n;

    if (begins) begin
      in_reset = 1'b1;
      reset_begin = cycle;
      reset_count++;
      segment++;
      checking = 1'b1;
      request_waiting = 1'b0;
      idle_seen = 1'b0;
      writing_at_reset = last_write_at == cycle;
      lines_at_reset = lines_held;
      rows_open = 0;
      write_held = write_next;
      error_held = error_next;
      while (request_next <= request_count && request_segment(request_next) < segment) request_next++;
      while (write_next <= write_count && write_segment(write_next) < segment) write_next++;
      while (error_next <= error_count && error_segment(error_next) < segment) error_next++;
      if (reset_count > 1) begin
        $display("reset %0d begins at cycle %0d, after %0d requests and %0d writes of segment %0d",
                 reset_count - 1, cycle, requests_seen - segment_requests, writes_seen - segment_writes,
                 segment - 1);
      end
      segment_requests = requests_seen;
      segment_writes = writes_seen;
    end

    if (ends && in_reset) begin
      in_reset = 1'b0;
      reset_end = cycle;
      if (l1_idle) idle_seen = 1'b1;
      if (reset_end - reset_begin == 1 && writing_at_reset && lines_at_reset > 0) short_resets++;
    end
  endtask

  // RESET CHECKS
  task automatic check_in_reset();
    bit power_up;
    power_up = reset_count == 1;
    if (desc_ready) fail($sformatf("desc_ready high in reset at cycle %0d", cycle));
    if (l1_req_valid) fail($sformatf("l1_req_valid high in reset at cycle %0d", cycle));
    if (power_up && cycle == reset_begin + 1) return;

    // A write or error response made before reset may still be on the port
    // in the first cycle of reset, and must then be the next one in order.
    if (cycle == reset_begin + 1 && (rf_wr_valid || desc_err_valid)) begin
      int write_now;
      int error_now;
      write_now = write_next;
      error_now = error_next;
      write_next = write_held;
      error_next = error_held;
      segment--;
      if (rf_wr_valid) begin
        late_writes++;
        check_write();
      end
      if (desc_err_valid) check_error();
      segment++;
      write_next = write_now;
      error_next = error_now;
      check_quiet_ports(1'b1);
      return;
    end

    if (rf_wr_valid) fail($sformatf("rf_wr_valid high in reset at cycle %0d", cycle));
    if (desc_err_valid) fail($sformatf("desc_err_valid high in reset at cycle %0d", cycle));
    check_quiet_ports(cycle == reset_begin + 1);
  endtask

  task automatic check_quiet_ports(bit request_exempt);
    if (!desc_err_valid && desc_err_id != 8'd0) begin
      fail($sformatf("desc_err_id %h while desc_err_valid is low at cycle %0d", desc_err_id, cycle));
    end
    if (!l1_req_valid && !request_exempt && (l1_req_addr != '0 || l1_req_tag != '0)) begin
      fail($sformatf("l1_req_addr %h tag %0d while l1_req_valid is low at cycle %0d",
                     l1_req_addr, l1_req_tag, cycle));
    end
    if (!rf_wr_valid && (rf_wr_reg != '0 || rf_wr_dwen != '0 || rf_wr_data != '0 || rf_wr_last)) begin
      fail($sformatf("rf_wr_ ports not zero while rf_wr_valid is low at cycle %0d", cycle));
    end
  endtask

  // RUNNING CHECKS
  task automatic check_running(bit request_taken);
    check_quiet_ports(1'b0);
    if (cycle == reset_end + 1 && !desc_ready) begin
      fail($sformatf("desc_ready low in the first cycle after reset (cycle %0d)", cycle));
    end

    if (request_waiting) begin
      if (!l1_req_valid) fail($sformatf("l1_req_valid fell before the L1 took the request at cycle %0d", cycle));
      if (l1_req_addr != waiting_addr || l1_req_tag != waiting_tag) begin
        fail($sformatf("request changed while stalled at cycle %0d: %h tag %0d became %h tag %0d",
                       cycle, waiting_addr, waiting_tag, l1_req_addr, l1_req_tag));
      end
    end
    request_waiting = l1_req_valid && !l1_req_ready;
    waiting_addr = l1_req_addr;
    waiting_tag = l1_req_tag;

    if (l1_req_valid) check_request_tag();
    if (request_taken) check_request();
    if (rf_wr_valid) check_write();
    if (desc_err_valid) check_error();
    if (l1_idle) idle_seen = 1'b1;
  endtask

  task automatic check_request_tag();
    if (l1_req_tag >= TAGS) fail($sformatf("request tag %0d at cycle %0d is beyond the %0d tags", l1_req_tag, cycle, TAGS));
    if (tag_busy[l1_req_tag]) fail($sformatf("request at cycle %0d reuses tag %0d, which is still in flight", cycle, l1_req_tag));
    if (cycle < tag_returned_at[l1_req_tag] + 3) begin
      fail($sformatf("request at cycle %0d carries tag %0d, which returned at cycle %0d and is free only from cycle %0d",
                     cycle, l1_req_tag, tag_returned_at[l1_req_tag], tag_returned_at[l1_req_tag] + 3));
    end
    if (tag_returned_at[l1_req_tag] >= 0 && cycle - tag_returned_at[l1_req_tag] < shortest_reuse) begin
      shortest_reuse = cycle - tag_returned_at[l1_req_tag];
    end
  endtask

  task automatic check_request();
    logic [33:0] expected;
    if (!idle_seen) fail($sformatf("request at cycle %0d before l1_idle was sampled high after reset", cycle));
    if (request_next > request_count || request_segment(request_next) != segment) begin
      fail($sformatf("unexpected request %h at cycle %0d, all %0d of segment %0d already seen",
                     l1_req_addr, cycle, requests_seen, segment));
    end
    expected = requests[request_next][33:0];
    if (l1_req_addr != expected) begin
      fail($sformatf("request %0d (packet %0d block %0d) at cycle %0d: expected line %h, seen %h",
                     request_next, request_packet(request_next), request_block(request_next),
                     cycle, expected, l1_req_addr));
    end
    if (row_first[request_next] == request_next) begin
      row_due[request_next] = row_lines[request_next];
      rows_open++;
    end
    taken_request = request_next;
    request_next++;
    requests_seen++;
    last_progress = cycle;
  endtask

  // names a write on the port that the segment before the last reset still owed
  function automatic string stale_note();
    logic [511:0] mask;
    if (segment < 1) return "";
    for (int k = write_held; k <= write_count && write_segment(k) < segment; k++) begin
      mask = dword_mask(writes[k][527:512]);
      if (write_segment(k) == segment - 1 && rf_wr_reg == writes[k][551:544] &&
          rf_wr_dwen == writes[k][527:512] && (rf_wr_data & mask) == (writes[k][511:0] & mask)) begin
        return $sformatf(", and it equals write %0d (packet %0d) from before the reset", k, write_packet(k));
      end
    end
    return "";
  endfunction

  task automatic check_write();
    logic [587:0] expected;
    logic [511:0] mask;
    string where;
    int taken;
    if (write_next > write_count || write_segment(write_next) != segment) begin
      fail($sformatf("unexpected write of register %0d at cycle %0d, all %0d of segment %0d already seen%s",
                     rf_wr_reg, cycle, writes_seen, segment, stale_note()));
    end
    taken = accepted_at[write_packet(write_next)];
    if (taken < 0) begin
      fail($sformatf("write of register %0d at cycle %0d before packet %0d, whose write %0d is next, was taken%s",
                     rf_wr_reg, cycle, write_packet(write_next), write_next, stale_note()));
    end
    expected = writes[write_next];
    mask = dword_mask(expected[543:528]);
    where = $sformatf("write %0d (packet %0d block %0d) at cycle %0d%s", write_next,
                      write_packet(write_next), write_block(write_next), cycle, stale_note());
    if (rf_wr_reg != expected[551:544]) begin
      fail($sformatf("%s: expected register %0d, seen %0d", where, expected[551:544], rf_wr_reg));
    end
    if (rf_wr_dwen != expected[527:512]) begin
      fail($sformatf("%s: expected dwen %h, seen %h", where, expected[527:512], rf_wr_dwen));
    end
    if (rf_wr_last != expected[552]) begin
      fail($sformatf("%s: expected last %0d, seen %0d", where, expected[552], rf_wr_last));
    end
    if ((rf_wr_data & mask) != (expected[511:0] & mask)) begin
      for (int d = 15; d >= 0; d--) begin
        if (expected[528 + d] && rf_wr_data[32 * d +: 32] != expected[32 * d +: 32]) begin
          $display("  dword %0d: expected %h, seen %h", d, expected[32 * d +: 32], rf_wr_data[32 * d +: 32]);
        end
      end
      fail($sformatf("%s: data differs", where));
    end
    if (block_write_at[block_key(write_packet(write_next), write_block(write_next))] < 0) begin
      block_write_at[block_key(write_packet(write_next), write_block(write_next))] = cycle;
    end
    block_last_write_at[block_key(write_packet(write_next), write_block(write_next))] = cycle;
    if (last_write_at >= 0 && cycle - last_write_at - 1 > longest_pause) begin
      longest_pause = cycle - last_write_at - 1;
      longest_pause_write = write_next;
      longest_pause_at = cycle;
    end
    if (first_write_at < 0) first_write_at = cycle;
    last_write_at = cycle;
    write_next++;
    writes_seen++;
    last_progress = cycle;
  endtask

  task automatic check_error();
    int taken;
    if (error_next > error_count || error_segment(error_next) != segment) begin
      fail($sformatf("unexpected error response, id %h, at cycle %0d", desc_err_id, cycle));
    end
    if (desc_err_id != errors[error_next][7:0]) begin
      fail($sformatf("error response %0d (packet %0d) at cycle %0d: expected id %h, seen %h",
                     error_next, error_packet(error_next), cycle, errors[error_next][7:0], desc_err_id));
    end
    taken = accepted_at[error_packet(error_next)];
    if (taken < 0 || cycle - taken < 2 || cycle - taken > 8) begin
      fail($sformatf("error response for packet %0d at cycle %0d, accepted at cycle %0d: not 2 to 8 cycles later",
                     error_packet(error_next), cycle, taken));
    end
    error_next++;
    errors_seen++;
    last_progress = cycle;
  endtask

  // L1 MODEL
  task automatic l1_model(bit request_taken, bit was_in_reset);
    int slot;
    int best;
    int delay;

    // The line that was on the port in the cycle just ended is back. A return
    // that the BLU ignores after a reset starts no reuse interval.
    if (returning) begin
      tag_busy[returning_tag] = 1'b0;
      if (!was_in_reset && idle_seen) tag_returned_at[returning_tag] = cycle;
      if (reset_count > 1 && cycle > reset_end && !in_reset && !idle_seen) stale_returns++;
      if (request_segment(returning_request) == segment) row_returned(returning_request);
    end

    if (request_taken) begin
      slot = -1;
      for (int k = 0; k < MAX_LINES; k++) begin
        if (!line_valid[k] && slot < 0) slot = k;
      end
      if (slot < 0) fail("the L1 model holds too many lines");
      delay = request_delay(taken_request);
      if (delay == 0) delay = $urandom_range(40, 32);
      line_valid[slot] = 1'b1;
      line_tag[slot] = l1_req_tag;
      line_addr[slot] = l1_req_addr;
      line_due[slot] = cycle + delay;
      line_request[slot] = taken_request;
      tag_busy[l1_req_tag] = 1'b1;
      lines_held++;
      if (at_reset_edge) request_at_reset++;
    end

    // one line a cycle, the earliest due first
    best = -1;
    for (int k = 0; k < MAX_LINES; k++) begin
      if (line_valid[k] && line_due[k] <= cycle + 1) begin
        if (best < 0 || line_due[k] < line_due[best] ||
            (line_due[k] == line_due[best] && line_request[k] < line_request[best])) begin
          best = k;
        end
      end
    end
    returning = best >= 0;
    if (returning) begin
      line_valid[best] = 1'b0;
      lines_held--;
      returning_tag = line_tag[best];
      returning_request = line_request[best];
      l1_ret_valid <= 1'b1;
      l1_ret_tag <= line_tag[best];
      l1_ret_data <= line_data(line_addr[best]);
      block_return_at[block_key(request_packet(returning_request), request_block(returning_request))] = cycle + 1;
      last_progress = cycle;
    end else begin
      l1_ret_valid <= 1'b0;
      l1_ret_tag <= 6'($urandom);
      // Idle data is a hash of a counter, not a second random draw, so that
      // the round trips drawn with $urandom stay as they were.
      l1_ret_data <= line_data(34'(idle_count)) ^ {16{$urandom}};
      idle_count++;
    end
    l1_idle <= lines_held == 0 && !returning;

    l1_ready_pattern();
  endtask

  // ROB AND TAG COUNTS
  task automatic row_returned(int n);
    int first;
    first = row_first[n];
    row_due[first]--;
    if (row_due[first] == 0) begin
      rows_open--;
      complete_rows[block_serial[block_key(request_packet(n), request_block(n))]]++;
    end
  endtask

  // A row with a line still due holds its ROB slot, and so does a complete
  // row of a block four or more behind the oldest one still writing, which
  // cannot have a buffer yet. The sum is a lower bound on the slots in use.
  // It is taken only after 16 cycles without a write, because a buffer turns
  // a few cycles before the last write of its block is on the port.
  task automatic track_fill();
    int busy;
    int oldest;
    int rows;
    if (!checking) return;
    busy = 0;
    for (int t = 0; t < 64; t++) busy += int'(tag_busy[t]);
    if (in_reset && cycle == reset_begin) tags_at_reset = busy;
    if (!in_reset && idle_seen && busy > tags_peak[segment]) tags_peak[segment] = busy;

    if (in_reset || write_next > write_count || cycle - last_write_at < 16) return;
    oldest = block_serial[block_key(write_packet(write_next), write_block(write_next))];
    rows = rows_open;
    for (int k = oldest + 4; k < block_count; k++) rows += complete_rows[k];
    if (rows > rob_rows_peak) rob_rows_peak = rows;
  endtask

  task automatic l1_ready_pattern();
    bit ready;
    ready = 1'b1;
    if (ready_mode == READY_LONG || ready_mode == READY_MIXED) begin
      if (stall_left > 0) begin
        stall_left--;
        ready = 1'b0;
      end else if (long_gap > 0) begin
        long_gap--;
      end else begin
        stall_left = $urandom_range(90, 40);
        long_gap = $urandom_range(400, 200);
        ready = 1'b0;
      end
    end
    if ((ready_mode == READY_SHORT || ready_mode == READY_MIXED) && l1_req_ready && $urandom_range(3, 0) == 0) begin
      ready = 1'b0;
    end

    // stall statistics, counted only while a request waits
    if (checking && l1_req_valid && !l1_req_ready) stall_run++;
    else if (stall_run > 0) begin
      if (stall_run == 1) short_stalls++;
      if (stall_run >= 30) long_stalls++;
      stall_run = 0;
    end
    l1_req_ready <= ready;
  endtask

  // END OF RUN
  task automatic finish_check();
    bit complete;
    if (cycle > RUN_LIMIT) fail($sformatf("watchdog: run limit of %0d cycles", RUN_LIMIT));
    if (checking && cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles, waiting for request %0d, write %0d, error %0d",
                     PROGRESS_LIMIT, request_next, write_next, error_next));
    end
    complete = driver_done && segment == last_segment && !in_reset && request_next > request_count &&
               write_next > write_count && error_next > error_count;
    if (!complete) return;
    if (drain < 0) drain = DRAIN_CYCLES;
    else if (drain > 0) drain--;
    else begin
      if (lines_held != 0 || returning) fail("lines still held by the L1 model at the end of the run");
      report();
    end
  endtask

  task automatic report();
    int worst;
    int latency;
    int start;
    int earlier;
    int waited;
    real rate;
    int prompt [0:3];
    int leftover [0:3];
    $display("run %s: %0d requests, %0d writes, %0d errors, %0d packets taken in %0d cycles",
             test, requests_seen, writes_seen, errors_seen, packets_taken, cycle);
    if (shortest_reuse < (1 << 30)) begin
      $display("tags: the earliest reuse was %0d cycles after the return", shortest_reuse);
    end
    // sustained streams of aligned 64-byte-wide blocks
    if (test == "workload" || test == "stream" || test == "opening") begin
      rate = real'(LINE_RATE_GBPS) * writes_seen / (last_write_at - first_write_at + 1);
      if (test == "workload") $display("FIGURE write_gbps %0.3f", rate);
      else $display("rate: write_gbps %0.3f", rate);
      if (longest_pause > 0) begin
        $display("rate: the longest pause was %0d cycles, before write %0d (packet %0d block %0d) at cycle %0d",
                 longest_pause, longest_pause_write, write_packet(longest_pause_write),
                 write_block(longest_pause_write), longest_pause_at);
      end
      if (rate < real'(LINE_RATE_GBPS)) begin
        fail($sformatf("write_gbps %0.3f is below %0d, one register a cycle", rate, LINE_RATE_GBPS));
      end
    end
    // A later block of a descriptor counts from the later of its last line
    // and the cycle after the earlier blocks' last write.
    if (test == "latency") begin
      worst = -1;
      waited = 0;
      for (int k = 0; k < MAX_BLOCKS; k++) begin
        if (block_return_at[k] >= 0 && block_write_at[k] >= 0) begin
          start = block_return_at[k];
          earlier = k % 8 > 0 ? block_last_write_at[k - 1] : -1;
          if (earlier >= start) begin
            start = earlier + 1;
            if (block_return_at[k - 1] >= 0 && block_return_at[k] - block_return_at[k - 1] <= 2 &&
                block_return_at[k - 1] - block_return_at[k] <= 2) waited++;
          end
          latency = block_write_at[k] - start;
          if (earlier < 0) begin
            $display("latency: packet %0d block %0d, last line at cycle %0d, first write at cycle %0d, %0d cycles",
                     k / 8, k % 8, block_return_at[k], block_write_at[k], latency);
          end else begin
            $display("latency: packet %0d block %0d, last line at cycle %0d, earlier blocks' last write at cycle %0d, first write at cycle %0d, %0d cycles",
                     k / 8, k % 8, block_return_at[k], earlier, block_write_at[k], latency);
          end
          if (latency > worst) worst = latency;
        end
      end
      if (worst < 0) fail("no latency case was measured");
      $display("latency: %0d later blocks, with last lines within 2 cycles of the earlier block's, counted from its last write", waited);
      if (waited == 0) fail("the latency run had no later block whose last line came close behind the earlier block's");
      $display("FIGURE first_write_cycles %0d", worst);
      if (worst > LATENCY_LIMIT) fail($sformatf("first_write_cycles %0d is above %0d", worst, LATENCY_LIMIT));
    end
    if (test == "stalls") begin
      $display("stalls: %0d of one cycle and %0d of 30 cycles or more with a request waiting", short_stalls, long_stalls);
      if (short_stalls < 20 || long_stalls < 2) fail("the stalls run did not stall the L1 request port enough");
    end
    if (test == "reset") begin
      $display("reset: %0d packets and %0d requests taken at the edge where reset began, %0d stale returns",
               desc_at_reset, request_at_reset, stale_returns);
      $display("reset: %0d one-cycle resets began with a write on the port and lines held by the L1", short_resets);
      $display("reset: %0d writes from before reset came out in the first cycle of reset", late_writes);
      if (desc_at_reset == 0 || request_at_reset == 0 || stale_returns == 0) begin
        fail("the reset run did not reach transfers at reset or returns across it");
      end
      if (short_resets < 2) fail("the reset run did not reach two one-cycle resets during register output");
    end
    if (test == "fill") begin
      $display("fill: at least %0d rows held in the ROB at once", rob_rows_peak);
      $display("fill: %0d tags in flight at most before the reset, %0d as it began, %0d after l1_idle",
               tags_peak[0], tags_at_reset, tags_peak[1]);
      if (rob_rows_peak < ROB_SLOTS) fail($sformatf("the fill run held only %0d rows in the ROB", rob_rows_peak));
      if (tags_peak[0] < TAGS || tags_at_reset < TAGS || tags_peak[1] < TAGS) begin
        fail("the fill run did not have every tag in flight before, at and after the reset");
      end
    end

    // A block is prompt when its last line came at least 8 cycles before the
    // last write of the block four before it, which had its buffer.
    if (test == "turns") begin
      for (int b = 0; b < 4; b++) prompt[b] = 0;
      for (int k = 4; k < block_count; k++) begin
        if (segment_block[k] >= 4 && block_return_at[serial_block_key[k]] >= 0 &&
            block_return_at[serial_block_key[k]] + 8 <= block_last_write_at[serial_block_key[k - 4]]) begin
          prompt[segment_block[k] % 4]++;
        end
      end
      $display("turns: %0d, %0d, %0d and %0d blocks in buffers 0 to 3 had their rows before the buffer was free",
               prompt[0], prompt[1], prompt[2], prompt[3]);
      if (prompt[0] < 8 || prompt[1] < 8 || prompt[2] < 8 || prompt[3] < 8) begin
        fail("the turns run had fewer than 8 blocks in some buffer whose rows were in before the buffer was free");
      end

      // Blocks are commanded in order and rows follow their command, so when
      // the three blocks between have no line, the last row that reached the
      // slices before this block's command was a row of the block four before.
      for (int b = 0; b < 4; b++) leftover[b] = 0;
      for (int k = 4; k < block_count; k++) begin
        if (segment_block[k] >= 4 && block_lines[k - 4] > 0 && block_lines[k - 3] == 0 &&
            block_lines[k - 2] == 0 && block_lines[k - 1] == 0 && block_lines[k] > 0) begin
          leftover[segment_block[k] % 4]++;
        end
      end
      $display("turns: %0d, %0d, %0d and %0d blocks in buffers 0 to 3 followed the block four before with no row between",
               leftover[0], leftover[1], leftover[2], leftover[3]);
      if (leftover[0] < 8 || leftover[1] < 8 || leftover[2] < 8 || leftover[3] < 8) begin
        fail("the turns run had fewer than 8 blocks in some buffer that followed the block four before with no row between");
      end
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule

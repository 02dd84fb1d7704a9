`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD = 10.0;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  wire desc_ready;
  wire desc_err_valid;
  wire [7:0] desc_err_id;
  wire l1_req_valid;
  logic l1_req_ready = 1'b1;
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

  int cycle = 0;
  int checked = 0;
  int writes = 0;
  bit watching = 1'b0;
  int failures = 0;
  logic [5:0] return_tag [$];
  int return_due [$];

  // legal descriptor: 64 bytes by 4 rows, plain, register 3
  localparam logic [127:0] LOAD = (128'h12345 << 78) | (128'd256 << 60) | (128'd64 << 21) |
                                  (128'd4 << 15) | (128'd1 << 12) | 128'd3;

  // four blocks of 64 bytes by 32 rows, so that the output runs long
  localparam logic [127:0] LONG_LOAD = (128'h23456 << 78) | (128'd256 << 60) | (128'd64 << 21) |
                                       (128'd32 << 15) | (128'd4 << 12) | 128'd3;
  int writes_before = 0;

  always #(PERIOD / 2.0) clk = ~clk;

  // CONTROL OUTPUTS
  task automatic check_known(string where);
    if ((^{desc_ready, desc_err_valid, l1_req_valid, rf_wr_valid, rf_wr_last, scan_out}) === 1'bx) begin
      $display("%s at cycle %0d: desc_ready %b desc_err_valid %b l1_req_valid %b rf_wr_valid %b rf_wr_last %b scan_out %b",
               where, cycle, desc_ready, desc_err_valid, l1_req_valid, rf_wr_valid, rf_wr_last, scan_out);
      failures++;
    end
    checked++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (watching) check_known("unknown control output at the rising edge");
  end

  always @(negedge clk) begin
    if (watching) check_known("unknown control output at the falling edge");
  end

  // SMALL L1
  always @(posedge clk) begin
    if (watching && l1_req_valid === 1'b1 && l1_req_ready) begin
      return_tag.push_back(l1_req_tag);
      return_due.push_back(cycle + 6);
    end
    if (return_due.size() > 0 && return_due[0] <= cycle) begin
      void'(return_due.pop_front());
      l1_ret_valid <= 1'b1;
      l1_ret_tag <= return_tag.pop_front();
      l1_ret_data <= {16{32'hA5C3_0F1E}};
    end else begin
      l1_ret_valid <= 1'b0;
      l1_ret_tag <= '0;
      l1_ret_data <= '0;
    end
    l1_idle <= return_due.size() == 0 && !(watching && l1_req_valid === 1'b1);
    if (watching && rf_wr_valid === 1'b1) writes++;
  end

  initial begin
    // first reset, from an unknown start
    repeat (3) @(posedge clk);
    #(PERIOD * 0.2) watching = 1'b1;
    repeat (5) @(posedge clk);
    #(PERIOD * 0.6) rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // one descriptor through the whole path
    #(PERIOD * 0.2);
    desc_valid = 1'b1;
    desc_data = LOAD;
    do @(posedge clk); while (desc_ready !== 1'b1);
    #(PERIOD * 0.2);
    desc_valid = 1'b0;
    desc_data = '0;
    repeat (80) @(posedge clk);

    // second descriptor, with reset asserted in mid-cycle while it is offered
    #(PERIOD * 0.2);
    desc_valid = 1'b1;
    desc_data = LOAD;
    @(posedge clk);
    #(PERIOD * 0.3) rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(PERIOD * 0.2);
    desc_valid = 1'b0;
    repeat (4) @(posedge clk);
    #(PERIOD * 0.6) rst_n = 1'b1;
    repeat (80) @(posedge clk);

    // long descriptor, with rst_n sampled low at one edge while it writes
    #(PERIOD * 0.2);
    desc_valid = 1'b1;
    desc_data = LONG_LOAD;
    do @(posedge clk); while (desc_ready !== 1'b1);
    #(PERIOD * 0.2);
    desc_valid = 1'b0;
    desc_data = '0;
    do @(posedge clk); while (rf_wr_valid !== 1'b1);
    repeat (5) @(posedge clk);
    #(PERIOD * 0.7) rst_n = 1'b0;
    @(posedge clk);
    #(PERIOD * 0.3) rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // only the writes of a new descriptor may follow
    writes_before = writes;
    #(PERIOD * 0.2);
    desc_valid = 1'b1;
    desc_data = LOAD;
    do @(posedge clk); while (desc_ready !== 1'b1);
    #(PERIOD * 0.2);
    desc_valid = 1'b0;
    desc_data = '0;
    repeat (200) @(posedge clk);

    $display("xsim: %0d checks, %0d register writes seen, %0d after the one-cycle reset",
             checked, writes, writes - writes_before);
    if (writes == 0) begin
      $display("XSIM FAIL no register write came out");
    end else if (writes - writes_before != 4) begin
      $display("XSIM FAIL %0d register writes after the one-cycle reset, where the last descriptor makes 4",
               writes - writes_before);
    end else if (failures != 0) begin
      $display("XSIM FAIL %0d unknown control outputs", failures);
    end else begin
      $display("XSIM PASS");
    end
    $finish;
  end

endmodule

// Return-to-lane shuffle that undoes the byte maps and drives the register-file write port.
module blu_shuf (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              lane_valid,
  input  logic [3:0][3:0]   lane_dwen,
  input  logic [3:0][127:0] lane_data,

  output logic [3:0]        block_released,
  input  logic              info_valid,
  input  logic [1:0]        info_buf,
  input  logic [2:0]        info_mode,
  input  logic [6:0]        info_width,
  input  logic [5:0]        info_regs,
  input  logic [7:0]        info_reg,
  input  logic              info_last,

  output logic              rf_wr_valid,
  output logic [7:0]        rf_wr_reg,
  output logic [15:0]       rf_wr_dwen,
  output logic [511:0]      rf_wr_data,
  output logic              rf_wr_last
);

  localparam logic [2:0] MODE_T32 = 3'd1;
  localparam logic [2:0] MODE_T64 = 3'd2;

  // LANE STATION
  // All four slices give the same register in the same cycle, so the valid of
  // slice 0 stands for all of them.
  logic              station_valid_q;
  logic [3:0][3:0]   station_dwen_q;
  logic [3:0][127:0] station_data_q;
  logic              station_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid_q <= 1'b0;
    end else begin
      station_valid_q <= lane_valid;
    end
  end

  blu_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (lane_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    station_dwen_q <= lane_dwen;
    station_data_q <= lane_data;
  end

  // BLOCK INFORMATION
  // A block is commanded only once the last register of the block four before
  // it has reached the lane station, so four blocks at most lie between the
  // command and the shuffle, one in each staging buffer. Their settings are
  // kept per buffer. A buffer's settings are replaced one edge after the
  // shuffle register has taken the last register of its previous block.
  logic [2:0] mode_q [4];
  logic [6:0] width_q [4];
  logic [5:0] regs_q [4];
  logic [7:0] reg_q [4];
  logic       last_q [4];

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_info
    logic       info_clk;
    logic [2:0] buffer_mode_q;
    logic [6:0] buffer_width_q;
    logic [5:0] buffer_regs_q;
    logic [7:0] buffer_reg_q;
    logic       buffer_last_q;

    blu_clock_gate u_info_gate (
      .clk         (clk),
      .enable      ((info_valid & (info_buf == 2'(buffer))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      buffer_mode_q <= info_mode;
      buffer_width_q <= info_width;
      buffer_regs_q <= info_regs;
      buffer_reg_q <= info_reg;
      buffer_last_q <= info_last;
    end

    assign mode_q[buffer] = buffer_mode_q;
    assign width_q[buffer] = buffer_width_q;
    assign regs_q[buffer] = buffer_regs_q;
    assign reg_q[buffer] = buffer_reg_q;
    assign last_q[buffer] = buffer_last_q;
  end

  // ARRIVAL COUNT
  // Registers are counted as they arrive from the slices, so a buffer is
  // released to the sequencer at the edge that loads the block's last
  // register into the station.
  logic [3:0] arrival_block_q;
  logic [5:0] arrival_count_q;    // register of the block
  logic [3:0] arrival_column_q;   // column of a transposed register
  logic [1:0] arrival_buffer;
  logic       arrival_last;
  logic       arrival_column_end;

  assign arrival_buffer = arrival_block_q[1:0];
  assign arrival_last = arrival_count_q == regs_q[arrival_buffer] - 6'd1;
  assign arrival_column_end = {3'd0, arrival_column_q} == width_q[arrival_buffer] - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_block_q <= 4'd0;
      arrival_count_q <= 6'd0;
      arrival_column_q <= 4'd0;
    end else if (lane_valid) begin
      arrival_block_q <= arrival_block_q + 4'(arrival_last);
      arrival_count_q <= arrival_last ? 6'd0 : arrival_count_q + 6'd1;
      arrival_column_q <= (arrival_last | arrival_column_end) ? 4'd0 : arrival_column_q + 4'd1;
    end
  end

  assign block_released = arrival_block_q;

  // STATION COUNT
  logic [1:0] station_buffer_q;
  logic       station_last_q;
  logic [5:0] count_q;
  logic [1:0] segment_q;          // segment of a transposed register's column
  logic [2:0] mode;
  logic [7:0] first_reg;
  logic       last_block;

  always_ff @(posedge station_clk) begin
    station_buffer_q <= arrival_buffer;
    station_last_q <= arrival_last;
    count_q <= arrival_count_q;
    case (mode_q[arrival_buffer])
      MODE_T32: segment_q <= arrival_column_q[3:2];
      MODE_T64: segment_q <= arrival_column_q[2:1];
      default: segment_q <= 2'd0;
    endcase
  end

  assign mode = mode_q[station_buffer_q];
  assign first_reg = reg_q[station_buffer_q];
  assign last_block = last_q[station_buffer_q];

  // PLACEMENT
  // Plain and VNNI registers take dword t of slice s at 4s + t. A transpose
  // rotates the slices by the column's segment q: in T32 slice dword m goes to
  // 4m + (q - s) mod 4, and in T64 slice qword m to qword 4m + (q - s) mod 4.
  // The slices are first turned by q (q is 0 outside the transposes), so that
  // turned[k] is slice (q - k) mod 4, and each mode then takes fixed dwords.
  logic         transpose32;
  logic         transpose64;
  logic [131:0] lane [4];       // dword enables and data of a slice
  logic [131:0] turned [4];
  logic [511:0] placed_data;
  logic [15:0]  placed_dwen;

  assign transpose32 = mode == MODE_T32;
  assign transpose64 = mode == MODE_T64;

  for (genvar s = 0; s < 4; s++) begin : g_turn
    assign lane[s] = {station_dwen_q[s], station_data_q[s]};

    always_comb begin
      case (segment_q)
        2'd0: turned[s] = lane[(4 - s) % 4];
        2'd1: turned[s] = lane[(5 - s) % 4];
        2'd2: turned[s] = lane[(6 - s) % 4];
        default: turned[s] = lane[(7 - s) % 4];
      endcase
    end
  end

  for (genvar d = 0; d < 16; d++) begin : g_dword
    localparam int PLAIN_SLICE = (4 - d / 4) % 4;
    localparam int PLAIN_WORD = d % 4;
    localparam int T32_SLICE = d % 4;
    localparam int T32_WORD = d / 4;
    localparam int T64_SLICE = (d / 2) % 4;
    localparam int T64_WORD = 2 * (d / 8) + d % 2;

    always_comb begin
      if (transpose32) begin
        placed_data[32*d +: 32] = turned[T32_SLICE][32*T32_WORD +: 32];
        placed_dwen[d] = turned[T32_SLICE][128 + T32_WORD];
      end else if (transpose64) begin
        placed_data[32*d +: 32] = turned[T64_SLICE][32*T64_WORD +: 32];
        placed_dwen[d] = turned[T64_SLICE][128 + T64_WORD];
      end else begin
        placed_data[32*d +: 32] = turned[PLAIN_SLICE][32*PLAIN_WORD +: 32];
        placed_dwen[d] = turned[PLAIN_SLICE][128 + PLAIN_WORD];
      end
    end
  end

  // SHUFFLE REGISTER
  logic         shuffle_valid_q;
  logic [7:0]   shuffle_reg_q;
  logic [15:0]  shuffle_dwen_q;
  logic [511:0] shuffle_data_q;
  logic         shuffle_last_q;
  logic         shuffle_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shuffle_valid_q <= 1'b0;
    end else begin
      shuffle_valid_q <= station_valid_q;
    end
  end

  blu_clock_gate u_shuffle_gate (
    .clk         (clk),
    .enable      (station_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shuffle_clk)
  );

  always_ff @(posedge shuffle_clk) begin
    shuffle_reg_q <= first_reg + {2'd0, count_q};
    shuffle_dwen_q <= placed_dwen;
    shuffle_data_q <= placed_data;
    shuffle_last_q <= last_block & station_last_q;
  end

  // REGISTER-FILE PORT
  // Every field is zero while rf_wr_valid is low, so the register loads zeros
  // once after each write and in reset.
  logic port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_wr_valid <= 1'b0;
    end else begin
      rf_wr_valid <= shuffle_valid_q;
    end
  end

  blu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (shuffle_valid_q | rf_wr_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n | ~shuffle_valid_q) begin
      rf_wr_reg <= 8'd0;
      rf_wr_dwen <= 16'd0;
      rf_wr_data <= 512'd0;
      rf_wr_last <= 1'b0;
    end else begin
      rf_wr_reg <= shuffle_reg_q;
      rf_wr_dwen <= shuffle_dwen_q;
      rf_wr_data <= shuffle_data_q;
      rf_wr_last <= shuffle_last_q;
    end
  end

endmodule

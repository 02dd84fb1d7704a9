// Segment crossbar with zero fill, the byte maps of the modes and the stations toward the slices.
module blu_xbar (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  row_valid,
  input  logic [4:0]            row_index,
  input  logic [1:0]            row_buf,
  input  logic [511:0]          row_data,

  input  logic                  cmd_valid,
  input  logic [1:0]            cmd_buf,
  input  logic [2:0]            cmd_mode,
  input  logic [6:0]            cmd_width,
  input  logic [5:0]            cmd_height,
  input  logic [5:0]            cmd_row_lo,
  input  logic [5:0]            cmd_row_hi,
  input  logic [6:0]            cmd_jlo,
  input  logic [6:0]            cmd_jhi,

  output logic [3:0]            seg_valid,
  output logic [3:0][1:0]       seg_buf,
  output logic [3:0][4:0]       seg_row,
  output logic [3:0][127:0]     seg_data,
  output logic [3:0]            slice_cmd_valid,
  output logic [3:0][1:0]       slice_cmd_buf,
  output logic [3:0][2:0]       slice_cmd_mode,
  output logic [3:0][6:0]       slice_cmd_width,
  output logic [3:0][5:0]       slice_cmd_height,
  output logic [3:0][5:0]       slice_cmd_row_lo,
  output logic [3:0][5:0]       slice_cmd_row_hi
);

  localparam logic [2:0] MODE_T32 = 3'd1;
  localparam logic [2:0] MODE_T64 = 3'd2;
  localparam logic [2:0] MODE_V16 = 3'd3;
  localparam logic [2:0] MODE_V8 = 3'd4;

  // BLOCK SETTINGS PER BUFFER
  // Loaded from the command register, a cycle before the block's first row can
  // reach this stage. Blocks use the four buffers in turn, so the settings of
  // earlier blocks stay in place for their last rows.
  logic [63:0] keep_q [4];
  logic [3:0]  transpose_q;
  logic [3:0]  pairs_q;
  logic [3:0]  quads_q;
  logic [63:0] keep;

  for (genvar j = 0; j < 64; j++) begin : g_keep
    assign keep[j] = (7'(j) >= cmd_jlo) & (7'(j) < cmd_jhi);
  end

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_settings
    logic        settings_clk;
    logic [63:0] keep_bits_q;
    logic        transpose_bit_q;
    logic        pairs_bit_q;
    logic        quads_bit_q;

    blu_clock_gate u_settings_gate (
      .clk         (clk),
      .enable      ((cmd_valid & (cmd_buf == 2'(buffer))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
      keep_bits_q <= keep;
      transpose_bit_q <= (cmd_mode == MODE_T32) | (cmd_mode == MODE_T64);
      pairs_bit_q <= cmd_mode == MODE_V16;
      quads_bit_q <= cmd_mode == MODE_V8;
    end

    assign keep_q[buffer] = keep_bits_q;
    assign transpose_q[buffer] = transpose_bit_q;
    assign pairs_q[buffer] = pairs_bit_q;
    assign quads_q[buffer] = quads_bit_q;
  end

  // ZERO FILL
  logic [7:0] row_byte [64];

  for (genvar j = 0; j < 64; j++) begin : g_fill
    assign row_byte[j] = keep_q[row_buf][j] ? row_data[8*j +: 8] : 8'd0;
  end

  // BYTE MAP
  // Byte b of slice s's segment of row r is row byte:
  //   plain      16s + b
  //   transpose  16((s + r) mod 4) + b
  //   V16        8s + b for b < 8, else 32 + 8s + b - 8
  //   V8         16(b div 4) + 4s + b mod 4
  // The plain map is the transpose map with the turn held at 0.
  logic [3:0][127:0] mapped;
  logic              transpose;
  logic              pairs;
  logic              quads;
  logic [1:0]        turn;

  assign transpose = transpose_q[row_buf];
  assign pairs = pairs_q[row_buf];
  assign quads = quads_q[row_buf];
  assign turn = transpose ? row_index[1:0] : 2'd0;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar b = 0; b < 16; b++) begin : g_byte
      localparam int PAIR_BYTE = (b < 8) ? 8 * s + b : 32 + 8 * s + b - 8;
      localparam int QUAD_BYTE = 16 * (b / 4) + 4 * s + b % 4;

      logic [7:0] turned;

      always_comb begin
        case (turn)
          2'd0: turned = row_byte[16 * ((s + 0) % 4) + b];
          2'd1: turned = row_byte[16 * ((s + 1) % 4) + b];
          2'd2: turned = row_byte[16 * ((s + 2) % 4) + b];
          default: turned = row_byte[16 * ((s + 3) % 4) + b];
        endcase
      end

      always_comb begin
        if (pairs) begin
          mapped[s][8*b +: 8] = row_byte[PAIR_BYTE];
        end else if (quads) begin
          mapped[s][8*b +: 8] = row_byte[QUAD_BYTE];
        end else begin
          mapped[s][8*b +: 8] = turned;
        end
      end
    end
  end

  // MAP REGISTER
  logic              map_valid_q;
  logic [4:0]        map_row_q;
  logic [1:0]        map_buf_q;
  logic [3:0][127:0] map_data_q;
  logic              map_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid_q <= 1'b0;
    end else begin
      map_valid_q <= row_valid;
    end
  end

  blu_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (row_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    map_row_q <= row_index;
    map_buf_q <= row_buf;
    map_data_q <= mapped;
  end

  // STATIONS
  // One station per slice gives every slice the same depth, and each takes its
  // own copy of the command.
  for (genvar s = 0; s < 4; s++) begin : g_station
    logic         station_clk;
    logic         valid_q;
    logic [1:0]   buf_q;
    logic [4:0]   row_q;
    logic [127:0] data_q;
    logic         cmd_valid_q;

    blu_clock_gate u_station_gate (
      .clk         (clk),
      .enable      (map_valid_q | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (station_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        cmd_valid_q <= 1'b0;
      end else begin
        valid_q <= map_valid_q;
        cmd_valid_q <= cmd_valid;
      end
    end

    always_ff @(posedge station_clk) begin
      buf_q <= map_buf_q;
      row_q <= map_row_q;
      data_q <= map_data_q[s];
    end

    assign seg_valid[s] = valid_q;
    assign seg_buf[s] = buf_q;
    assign seg_row[s] = row_q;
    assign seg_data[s] = data_q;
    assign slice_cmd_valid[s] = cmd_valid_q;
  end

  // COMMAND STATIONS
  // The command register holds its fields between commands, so these copy it every cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      slice_cmd_buf[s] <= cmd_buf;
      slice_cmd_mode[s] <= cmd_mode;
      slice_cmd_width[s] <= cmd_width;
      slice_cmd_height[s] <= cmd_height;
      slice_cmd_row_lo[s] <= cmd_row_lo;
      slice_cmd_row_hi[s] <= cmd_row_hi;
    end
  end

endmodule

module sru_first_layer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cfg_valid,
  input  logic [11:0] cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        l1col_valid,
  input  logic [29:0] l1col_data,
  input  logic        l1col_last_col,
  input  logic        l1col_last_row,
  output logic        l1col_ready,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last_col,
  output logic        beat_last_row,
  input  logic        beat_credit,
  output logic        busy
);

  // must equal the input FIFO depth of the first depthwise-separable layer
  localparam int BEAT_DEPTH = 4;
  localparam int CREDIT     = $clog2(BEAT_DEPTH + 1);

  logic                    rst_local_n;
  logic                    gated_clk;
  logic                    gate_enable;
  logic [71:0][7:0]        weight;
  logic [7:0][15:0]        bias;
  logic [4:0]              shift;
  logic [CREDIT-1:0]       credit_q;
  logic                    slot_start;
  logic [89:0]             snapshot;
  logic                    snap_last_col;
  logic                    snap_last_row;
  logic                    window_busy;
  logic                    ch_valid;
  logic [2:0]              ch_index;
  logic [7:0]              ch_value;
  logic                    ch_last_col;
  logic                    ch_last_row;
  logic                    conv_busy;
  logic [7:0][7:0]         beat_data_q;
  logic                    beat_valid_q;
  logic                    beat_last_col_q;
  logic                    beat_last_row_q;

  // local reset
  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // layer clock gate
  assign gate_enable = ~rst_local_n | l1col_valid | window_busy | conv_busy | beat_valid_q;

  sru_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  sru_stage_config #(
    .STAGE   (0),
    .WEIGHTS (72),
    .BIASES  (8)
  ) u_config (
    .clk         (clk),
    .rst_n       (rst_local_n),
    .test_enable (test_enable),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .weight      (weight),
    .bias        (bias),
    .shift       (shift)
  );

  // beat credits, spent at the slot start
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_q <= CREDIT'(BEAT_DEPTH);
    end else begin
      credit_q <= credit_q + CREDIT'(beat_credit) - CREDIT'(slot_start);
    end
  end

  sru_window #(
    .PIX (10)
  ) u_window (
    .clk           (gated_clk),
    .rst_n         (rst_local_n),
    .col_valid     (l1col_valid),
    .col_data      (l1col_data),
    .col_last_col  (l1col_last_col),
    .col_last_row  (l1col_last_row),
    .col_ready     (l1col_ready),
    .slot_allow    (credit_q != '0),
    .slot_start    (slot_start),
    .snapshot      (snapshot),
    .snap_last_col (snap_last_col),
    .snap_last_row (snap_last_row),
    .busy          (window_busy)
  );

  sru_conv3x3 #(
    .IN_BITS (10),
    .SHARED  (1'b1)
  ) u_conv (
    .clk           (gated_clk),
    .rst_n         (rst_local_n),
    .slot_start    (slot_start),
    .snapshot      (snapshot),
    .snap_last_col (snap_last_col),
    .snap_last_row (snap_last_row),
    .weight        (weight),
    .bias          (bias),
    .shift         (shift),
    .ch_valid      (ch_valid),
    .ch_index      (ch_index),
    .ch_value      (ch_value),
    .ch_last_col   (ch_last_col),
    .ch_last_row   (ch_last_row),
    .busy          (conv_busy)
  );

  // feature beat
  always_ff @(posedge gated_clk) begin
    if (ch_valid) begin
      beat_data_q[ch_index] <= ch_value;
    end
    if (ch_valid & (ch_index == 3'd7)) begin
      beat_last_col_q <= ch_last_col;
      beat_last_row_q <= ch_last_row;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= ch_valid & (ch_index == 3'd7);
    end
  end

  assign beat_valid    = beat_valid_q;
  assign beat_data     = beat_data_q;
  assign beat_last_col = beat_last_col_q;
  assign beat_last_row = beat_last_row_q;
  assign busy          = window_busy | conv_busy | beat_valid_q;

endmodule

module sru_ds_layer #(
  parameter int LAYER = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cfg_valid,
  input  logic [11:0] cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic [10:0] width,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last_col,
  input  logic        beat_last_row,
  output logic        beat_credit,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last_col,
  output logic        out_last_row,
  input  logic        out_credit,
  output logic        busy
);

  localparam int OUT_DEPTH = 4;

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // coefficients
  logic [71:0][7:0] dw_weight;
  logic [7:0][15:0] dw_bias;
  logic [4:0]       dw_shift;
  logic [63:0][7:0] pw_weight;
  logic [7:0][15:0] pw_bias;
  logic [4:0]       pw_shift;

  sru_stage_config #(
    .STAGE   (2 * LAYER - 1),
    .WEIGHTS (72),
    .BIASES  (8)
  ) u_dw_config (
    .clk         (clk),
    .rst_n       (rst_local_n),
    .test_enable (test_enable),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .weight      (dw_weight),
    .bias        (dw_bias),
    .shift       (dw_shift)
  );

  sru_stage_config #(
    .STAGE   (2 * LAYER),
    .WEIGHTS (64),
    .BIASES  (8)
  ) u_pw_config (
    .clk         (clk),
    .rst_n       (rst_local_n),
    .test_enable (test_enable),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .weight      (pw_weight),
    .bias        (pw_bias),
    .shift       (pw_shift)
  );

  // input rows
  logic         col_valid;
  logic [191:0] col_data;
  logic         col_last_col;
  logic         col_last_row;
  logic         col_ready;
  logic         store_busy;

  sru_feature_store #(
    .DEPTH (4)
  ) u_feature_store (
    .clk           (clk),
    .rst_n         (rst_local_n),
    .test_enable   (test_enable),
    .width         (width),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last_col (beat_last_col),
    .beat_last_row (beat_last_row),
    .beat_credit   (beat_credit),
    .col_valid     (col_valid),
    .col_data      (col_data),
    .col_last_col  (col_last_col),
    .col_last_row  (col_last_row),
    .col_ready     (col_ready),
    .busy          (store_busy)
  );

  // layer clock gate
  logic layer_clk;
  logic window_busy;
  logic depthwise_busy;
  logic pointwise_busy;

  sru_clock_gate u_gate (
    .clk         (clk),
    .enable      (col_valid | window_busy | depthwise_busy | pointwise_busy | ~rst_local_n),
    .test_enable (test_enable),
    .gated_clk   (layer_clk)
  );

  // output credits
  logic [2:0] credit_q;
  logic       slot_allow;
  logic       slot_start;

  assign slot_allow = (credit_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_q <= 3'(OUT_DEPTH);
    end else begin
      credit_q <= credit_q + 3'(out_credit) - 3'(slot_start);
    end
  end

  // window, depthwise and pointwise
  logic [575:0] snapshot;
  logic         snap_last_col;
  logic         snap_last_row;
  logic         ch_valid;
  logic [2:0]   ch_index;
  logic [7:0]   ch_value;
  logic         ch_last_col;
  logic         ch_last_row;

  sru_window #(
    .PIX (64)
  ) u_window (
    .clk           (layer_clk),
    .rst_n         (rst_local_n),
    .col_valid     (col_valid),
    .col_data      (col_data),
    .col_last_col  (col_last_col),
    .col_last_row  (col_last_row),
    .col_ready     (col_ready),
    .slot_allow    (slot_allow),
    .slot_start    (slot_start),
    .snapshot      (snapshot),
    .snap_last_col (snap_last_col),
    .snap_last_row (snap_last_row),
    .busy          (window_busy)
  );

  sru_conv3x3 #(
    .IN_BITS (8),
    .SHARED  (0)
  ) u_depthwise (
    .clk           (layer_clk),
    .rst_n         (rst_local_n),
    .slot_start    (slot_start),
    .snapshot      (snapshot),
    .snap_last_col (snap_last_col),
    .snap_last_row (snap_last_row),
    .weight        (dw_weight),
    .bias          (dw_bias),
    .shift         (dw_shift),
    .ch_valid      (ch_valid),
    .ch_index      (ch_index),
    .ch_value      (ch_value),
    .ch_last_col   (ch_last_col),
    .ch_last_row   (ch_last_row),
    .busy          (depthwise_busy)
  );

  sru_pointwise #(
    .LANES      (8),
    .OUT_BITS   (8),
    .SIGNED_OUT (0)
  ) u_pointwise (
    .clk          (layer_clk),
    .rst_n        (rst_local_n),
    .in_valid     (ch_valid),
    .in_index     (ch_index),
    .in_value     (ch_value),
    .in_last_col  (ch_last_col),
    .in_last_row  (ch_last_row),
    .weight       (pw_weight),
    .bias         (pw_bias),
    .shift        (pw_shift),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last_col (out_last_col),
    .out_last_row (out_last_row),
    .busy         (pointwise_busy)
  );

  assign busy = store_busy | window_busy | depthwise_busy | pointwise_busy | (credit_q != 3'(OUT_DEPTH));

endmodule

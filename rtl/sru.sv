module sru #(
  parameter int LAYERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_data,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // first reset register
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // the chains are stitched after synthesis
  assign scan_out = '0;

  // configuration bus
  logic        cfg_valid;
  logic [11:0] cfg_addr;
  logic [15:0] cfg_data;
  logic [10:0] width;

  // pixels
  logic        pix_valid;
  logic [9:0]  pix_luma;
  logic        pix_last_col;
  logic        pix_end_frame;
  logic        pix_ready;

  // acknowledgments and frame end
  logic        ack_valid;
  logic [29:0] ack_data;
  logic        ack_room;
  logic        frame_done;

  // first-layer and vertical columns
  logic        l1col_valid;
  logic [29:0] l1col_data;
  logic        l1col_last_col;
  logic        l1col_last_row;
  logic        l1col_ready;
  logic        vcol_valid;
  logic [49:0] vcol_rows;
  logic        vcol_last_col;
  logic        vcol_last_row;
  logic        vcol_ready;

  // feature beats, stream k leaves layer k (0 is the first layer)
  logic        beat_valid    [LAYERS+1];
  logic [63:0] beat_data     [LAYERS+1];
  logic        beat_last_col [LAYERS+1];
  logic        beat_last_row [LAYERS+1];
  logic        beat_credit   [LAYERS+1];

  // residuals and blocks
  logic        res_valid;
  logic [39:0] res_data;
  logic        res_last_col;
  logic        res_last_row;
  logic        blk_valid;
  logic [41:0] blk_data;
  logic        blk_last;
  logic        blk_credit;

  sru_input_link #(
    .LAYERS (LAYERS)
  ) u_input_link (
    .clk           (clk),
    .rst_n_port    (rst_n),
    .rst_n         (rst_q),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .pix_valid     (pix_valid),
    .pix_luma      (pix_luma),
    .pix_last_col  (pix_last_col),
    .pix_end_frame (pix_end_frame),
    .pix_ready     (pix_ready),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .width         (width),
    .ack_valid     (ack_valid),
    .ack_data      (ack_data),
    .ack_room      (ack_room),
    .frame_done    (frame_done),
    .busy          ()
  );

  sru_luma_store #(
    .LAYERS (LAYERS)
  ) u_luma_store (
    .clk            (clk),
    .rst_n          (rst_q),
    .test_enable    (scan_en),
    .width          (width),
    .pix_valid      (pix_valid),
    .pix_luma       (pix_luma),
    .pix_last_col   (pix_last_col),
    .pix_end_frame  (pix_end_frame),
    .pix_ready      (pix_ready),
    .l1col_valid    (l1col_valid),
    .l1col_data     (l1col_data),
    .l1col_last_col (l1col_last_col),
    .l1col_last_row (l1col_last_row),
    .l1col_ready    (l1col_ready),
    .vcol_valid     (vcol_valid),
    .vcol_rows      (vcol_rows),
    .vcol_last_col  (vcol_last_col),
    .vcol_last_row  (vcol_last_row),
    .vcol_ready     (vcol_ready),
    .busy           ()
  );

  sru_first_layer u_first_layer (
    .clk            (clk),
    .rst_n          (rst_q),
    .test_enable    (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .l1col_valid    (l1col_valid),
    .l1col_data     (l1col_data),
    .l1col_last_col (l1col_last_col),
    .l1col_last_row (l1col_last_row),
    .l1col_ready    (l1col_ready),
    .beat_valid     (beat_valid[0]),
    .beat_data      (beat_data[0]),
    .beat_last_col  (beat_last_col[0]),
    .beat_last_row  (beat_last_row[0]),
    .beat_credit    (beat_credit[0]),
    .busy           ()
  );

  for (genvar k = 1; k <= LAYERS; k++) begin : gen_layer
    sru_ds_layer #(
      .LAYER (k)
    ) u_layer (
      .clk           (clk),
      .rst_n         (rst_q),
      .test_enable   (scan_en),
      .cfg_valid     (cfg_valid),
      .cfg_addr      (cfg_addr),
      .cfg_data      (cfg_data),
      .width         (width),
      .beat_valid    (beat_valid[k-1]),
      .beat_data     (beat_data[k-1]),
      .beat_last_col (beat_last_col[k-1]),
      .beat_last_row (beat_last_row[k-1]),
      .beat_credit   (beat_credit[k-1]),
      .out_valid     (beat_valid[k]),
      .out_data      (beat_data[k]),
      .out_last_col  (beat_last_col[k]),
      .out_last_row  (beat_last_row[k]),
      .out_credit    (beat_credit[k]),
      .busy          ()
    );
  end

  sru_output_layer #(
    .STAGE (2 * LAYERS + 1)
  ) u_output_layer (
    .clk           (clk),
    .rst_n         (rst_q),
    .test_enable   (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .beat_valid    (beat_valid[LAYERS]),
    .beat_data     (beat_data[LAYERS]),
    .beat_last_col (beat_last_col[LAYERS]),
    .beat_last_row (beat_last_row[LAYERS]),
    .beat_credit   (beat_credit[LAYERS]),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_last_col  (res_last_col),
    .res_last_row  (res_last_row),
    .blk_credit    (blk_credit),
    .busy          ()
  );

  sru_cubic u_cubic (
    .clk           (clk),
    .rst_n         (rst_q),
    .test_enable   (scan_en),
    .vcol_valid    (vcol_valid),
    .vcol_rows     (vcol_rows),
    .vcol_last_col (vcol_last_col),
    .vcol_last_row (vcol_last_row),
    .vcol_ready    (vcol_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_last_col  (res_last_col),
    .res_last_row  (res_last_row),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .blk_last      (blk_last),
    .busy          ()
  );

  sru_output_link u_output_link (
    .clk        (clk),
    .rst_n_port (rst_n),
    .rst_n      (rst_q),
    .blk_valid  (blk_valid),
    .blk_data   (blk_data),
    .blk_last   (blk_last),
    .blk_credit (blk_credit),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_room   (ack_room),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .frame_done (frame_done),
    .busy       ()
  );

endmodule

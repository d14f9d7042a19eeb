module sru_output_link #(
  parameter int BLK_DEPTH = 8,
  parameter int ACK_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n_port,
  input  logic        rst_n,
  input  logic        blk_valid,
  input  logic [41:0] blk_data,
  input  logic        blk_last,
  output logic        blk_credit,
  input  logic        ack_valid,
  input  logic [29:0] ack_data,
  output logic        ack_room,
  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        out_ready,
  output logic        frame_done,
  output logic        busy
);

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // block fifo
  logic [42:0] blk_head;
  logic        blk_empty;
  logic        blk_pop;

  sru_link_fifo #(
    .WIDTH (43),
    .DEPTH (BLK_DEPTH)
  ) u_blk_fifo (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .push      (blk_valid),
    .push_data ({blk_last, blk_data}),
    .pop       (blk_pop),
    .head      (blk_head),
    .empty     (blk_empty),
    .count     ()
  );

  // acknowledgment queue
  logic [29:0] ack_head;
  logic        ack_empty;
  logic        ack_pop;

  logic [$clog2(ACK_DEPTH+1)-1:0] ack_count;

  sru_link_fifo #(
    .WIDTH (30),
    .DEPTH (ACK_DEPTH)
  ) u_ack_fifo (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .push      (ack_valid),
    .push_data (ack_data),
    .pop       (ack_pop),
    .head      (ack_head),
    .empty     (ack_empty),
    .count     (ack_count)
  );

  // room for the acknowledgment in flight and one more, since the input link looks one cycle ahead
  assign ack_room = (int'(ack_count) <= ACK_DEPTH - 2);

  // output register
  logic        load;
  logic        out_valid_q;
  logic        out_last_q;
  logic [42:0] out_data_q;
  logic        frame_done_q;
  logic        blk_credit_q;

  assign load    = out_ready | ~out_valid_q;
  assign ack_pop = load & ~ack_empty;
  assign blk_pop = load & ack_empty & ~blk_empty;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
    end else if (load) begin
      out_valid_q <= ~ack_empty | ~blk_empty;
      out_last_q  <= ack_empty & ~blk_empty & blk_head[42];
    end
  end

  // next beat chosen from registers alone, so that out_ready meets only the enable
  logic [42:0] next_beat;

  always_comb begin
    if (!ack_empty) begin
      next_beat = {1'b1, 12'd0, ack_head};
    end else if (!blk_empty) begin
      next_beat = {1'b0, blk_head[41:0]};
    end else begin
      next_beat = '0;
    end
  end

  // no reset of its own: in reset both queues read empty and out_valid_q is low, so it loads zero
  always_ff @(posedge clk) begin
    if (load) begin
      out_data_q <= next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      frame_done_q <= 1'b0;
      blk_credit_q <= 1'b0;
    end else begin
      frame_done_q <= load & out_valid_q & out_last_q;
      blk_credit_q <= blk_pop;
    end
  end

  assign out_valid  = out_valid_q & rst_n_port;
  assign out_data   = {5'd0, out_data_q};
  assign frame_done = frame_done_q;
  assign blk_credit = blk_credit_q;
  assign busy       = out_valid_q | ~blk_empty | ~ack_empty;

endmodule

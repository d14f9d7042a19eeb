module sru_pointwise #(
  parameter int LANES      = 8,
  parameter int OUT_BITS   = 8,
  parameter bit SIGNED_OUT = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic [2:0]                   in_index,
  input  logic [7:0]                   in_value,
  input  logic                         in_last_col,
  input  logic                         in_last_row,
  input  logic [LANES*8-1:0][7:0]      weight,
  input  logic [LANES-1:0][15:0]       bias,
  input  logic [4:0]                   shift,
  output logic                         out_valid,
  output logic [LANES*OUT_BITS-1:0]    out_data,
  output logic                         out_last_col,
  output logic                         out_last_row,
  output logic                         busy
);

  logic [2:0]                next_index;
  logic signed [7:0]         lane_weight_q [LANES];
  logic [23:0]               lane_partial_q [LANES];
  logic signed [11:0]        lane_high [LANES];
  logic signed [11:0]        lane_low [LANES];
  logic signed [16:0]        lane_product_q [LANES];
  logic signed [23:0]        lane_acc_q [LANES];
  logic [OUT_BITS-1:0]       lane_result_q [LANES];
  logic [OUT_BITS-1:0]       lane_requant [LANES];

  logic                      partial_valid_q;
  logic                      partial_first_q;
  logic                      partial_last_q;
  logic                      partial_last_col_q;
  logic                      partial_last_row_q;
  logic                      product_valid_q;
  logic                      product_first_q;
  logic                      product_last_q;
  logic                      product_last_col_q;
  logic                      product_last_row_q;
  logic                      acc_done_q;
  logic                      acc_last_col_q;
  logic                      acc_last_row_q;
  logic                      out_valid_q;
  logic                      out_last_col_q;
  logic                      out_last_row_q;

  // channels of a position arrive in consecutive cycles, so the weight for the next
  // cycle is that of channel in_index + 1, or of channel 0 after channel 7 or a gap.
  // the enclosing clock gate must be open in the cycle before channel 0, or a weight
  // written while idle is not picked up
  assign next_index = in_valid ? in_index + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    for (int o = 0; o < LANES; o++) begin
      lane_weight_q[o] <= weight[8*o + int'(next_index)];
    end
  end

  // lane multiply, value halves
  always_ff @(posedge clk) begin
    for (int o = 0; o < LANES; o++) begin
      lane_partial_q[o][23:12] <= signed'({1'b0, in_value[7:4]}) * lane_weight_q[o];
      lane_partial_q[o][11:0]  <= signed'({1'b0, in_value[3:0]}) * lane_weight_q[o];
    end
    partial_first_q    <= (in_index == 3'd0);
    partial_last_q     <= (in_index == 3'd7);
    partial_last_col_q <= in_last_col;
    partial_last_row_q <= in_last_row;
  end

  // the bias joins the product of channel 0, so the accumulator only adds
  always_ff @(posedge clk) begin
    for (int o = 0; o < LANES; o++) begin
      lane_product_q[o] <= (17'(lane_high[o]) <<< 4) + 17'(lane_low[o])
                         + (partial_first_q ? 17'(signed'(bias[o])) : 17'sd0);
    end
    product_first_q    <= partial_first_q;
    product_last_q     <= partial_last_q;
    product_last_col_q <= partial_last_col_q;
    product_last_row_q <= partial_last_row_q;
  end

  for (genvar o = 0; o < LANES; o++) begin : gen_half
    assign lane_high[o] = lane_partial_q[o][23:12];
    assign lane_low[o]  = lane_partial_q[o][11:0];
  end

  // accumulate in one cycle
  // the accumulator loads in every cycle to keep the enable mux off the loop. its value
  // between positions is never read, because channel 0 clears it
  always_ff @(posedge clk) begin
    for (int o = 0; o < LANES; o++) begin
      lane_acc_q[o] <= (product_first_q ? 24'sd0 : lane_acc_q[o]) + 24'(lane_product_q[o]);
    end
    acc_last_col_q <= product_last_col_q;
    acc_last_row_q <= product_last_row_q;
  end

  // requantize after channel 7
  for (genvar o = 0; o < LANES; o++) begin : gen_lane
    sru_requant #(
      .OUT_BITS   (OUT_BITS),
      .SIGNED_OUT (SIGNED_OUT)
    ) u_requant (
      .acc    (lane_acc_q[o]),
      .shift  (shift),
      .result (lane_requant[o])
    );

    assign out_data[o*OUT_BITS +: OUT_BITS] = lane_result_q[o];
  end

  always_ff @(posedge clk) begin
    if (acc_done_q) begin
      for (int o = 0; o < LANES; o++) begin
        lane_result_q[o] <= lane_requant[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      acc_done_q      <= 1'b0;
      out_valid_q     <= 1'b0;
      out_last_col_q  <= 1'b0;
      out_last_row_q  <= 1'b0;
    end else begin
      partial_valid_q <= in_valid;
      product_valid_q <= partial_valid_q;
      acc_done_q      <= product_valid_q & product_last_q;
      out_valid_q     <= acc_done_q;
      if (acc_done_q) begin
        out_last_col_q <= acc_last_col_q;
        out_last_row_q <= acc_last_row_q;
      end
    end
  end

  assign out_valid    = out_valid_q;
  assign out_last_col = out_last_col_q;
  assign out_last_row = out_last_row_q;
  assign busy         = partial_valid_q | product_valid_q | acc_done_q | out_valid_q;

endmodule

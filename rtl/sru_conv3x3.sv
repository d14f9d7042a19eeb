module sru_conv3x3 #(
  parameter int IN_BITS = 8,
  parameter bit SHARED  = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 slot_start,
  input  logic [9*(SHARED ? IN_BITS : 64)-1:0] snapshot,
  input  logic                                 snap_last_col,
  input  logic                                 snap_last_row,
  input  logic [71:0][7:0]                     weight,
  input  logic [7:0][15:0]                     bias,
  input  logic [4:0]                           shift,
  output logic                                 ch_valid,
  output logic [2:0]                           ch_index,
  output logic [7:0]                           ch_value,
  output logic                                 ch_last_col,
  output logic                                 ch_last_row,
  output logic                                 busy
);

  localparam int PIX     = SHARED ? IN_BITS : 64;
  localparam int LOW     = IN_BITS / 2;
  localparam int HIGH    = IN_BITS - LOW;
  localparam int PRODUCT = IN_BITS + 8;
  localparam int PARTIAL = PRODUCT + 2;
  localparam int SUM     = PARTIAL + 2;

  logic                      run_q;
  logic [2:0]                run_index_q;
  logic [2:0]                weight_index;
  logic signed [7:0]         tap_weight_q [9];
  logic [IN_BITS-1:0]        tap_value [9];
  logic                      tap_valid;
  logic [2:0]                tap_index;
  logic                      tap_last_col;
  logic                      tap_last_row;
  logic                      select_busy;

  logic signed [LOW+7:0]     tap_low_q [9];
  logic signed [HIGH+7:0]    tap_high_q [9];
  logic                      half_valid_q;
  logic [2:0]                half_index_q;
  logic                      half_last_col_q;
  logic                      half_last_row_q;

  logic signed [PRODUCT-1:0] tap_product_q [9];
  logic signed [15:0]        product_bias_q;
  logic                      product_valid_q;
  logic [2:0]                product_index_q;
  logic                      product_last_col_q;
  logic                      product_last_row_q;

  logic signed [PARTIAL-1:0] partial_q [3];
  logic                      partial_valid_q;
  logic [2:0]                partial_index_q;
  logic                      partial_last_col_q;
  logic                      partial_last_row_q;

  logic signed [SUM-1:0]     acc_q;
  logic                      acc_valid_q;
  logic [2:0]                acc_index_q;
  logic                      acc_last_col_q;
  logic                      acc_last_row_q;

  logic [7:0]                requant_value;
  logic [7:0]                ch_value_q;
  logic                      ch_valid_q;
  logic [2:0]                ch_index_q;
  logic                      ch_last_col_q;
  logic                      ch_last_row_q;

  // channel sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q       <= 1'b0;
      run_index_q <= '0;
    end else if (slot_start) begin
      run_q       <= 1'b1;
      run_index_q <= '0;
    end else if (run_q) begin
      run_q       <= (run_index_q != 3'd7);
      run_index_q <= run_index_q + 3'd1;
    end
  end

  if (SHARED) begin : gen_shared
    // the nine luma values serve every channel and stay stable through the slot, so
    // the multipliers read the snapshot directly and the weights are selected one
    // cycle earlier than on the depthwise path
    assign weight_index = slot_start ? 3'd0 : run_index_q + 3'd1;
    assign tap_valid    = run_q;
    assign tap_index    = run_index_q;
    assign tap_last_col = snap_last_col;
    assign tap_last_row = snap_last_row;
    assign select_busy  = 1'b0;

    for (genvar k = 0; k < 9; k++) begin : gen_tap
      assign tap_value[k] = snapshot[k*PIX +: IN_BITS];
    end
  end else begin : gen_select
    logic [IN_BITS-1:0] select_value_q [9];
    logic               select_valid_q;
    logic [2:0]         select_index_q;
    logic               select_last_col_q;
    logic               select_last_row_q;

    assign weight_index = run_index_q;

    // channel select
    always_ff @(posedge clk) begin
      for (int k = 0; k < 9; k++) begin
        select_value_q[k] <= snapshot[k*PIX + 8*run_index_q +: IN_BITS];
      end
      select_index_q    <= run_index_q;
      select_last_col_q <= snap_last_col;
      select_last_row_q <= snap_last_row;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_valid_q <= 1'b0;
      end else begin
        select_valid_q <= run_q;
      end
    end

    assign tap_valid    = select_valid_q;
    assign tap_index    = select_index_q;
    assign tap_last_col = select_last_col_q;
    assign tap_last_row = select_last_row_q;
    assign select_busy  = select_valid_q;

    for (genvar k = 0; k < 9; k++) begin : gen_tap
      assign tap_value[k] = select_value_q[k];
    end
  end

  // weights of the channel
  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      tap_weight_q[k] <= weight[9*weight_index + k];
    end
  end

  // multiply, value halves
  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      tap_low_q[k]  <= signed'({1'b0, tap_value[k][LOW-1:0]}) * tap_weight_q[k];
      tap_high_q[k] <= signed'({1'b0, tap_value[k][IN_BITS-1:LOW]}) * tap_weight_q[k];
    end
    half_index_q    <= tap_index;
    half_last_col_q <= tap_last_col;
    half_last_row_q <= tap_last_row;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      tap_product_q[k] <= (PRODUCT'(tap_high_q[k]) <<< LOW) + PRODUCT'(tap_low_q[k]);
    end
    product_bias_q     <= bias[half_index_q];
    product_index_q    <= half_index_q;
    product_last_col_q <= half_last_col_q;
    product_last_row_q <= half_last_row_q;
  end

  // adder tree
  // the bias goes into the last group so that the final add has three terms. every
  // group still fits PARTIAL bits with it
  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      partial_q[g] <= PARTIAL'(tap_product_q[3*g]) + PARTIAL'(tap_product_q[3*g+1]) + PARTIAL'(tap_product_q[3*g+2]);
    end
    partial_q[2]       <= PARTIAL'(tap_product_q[6]) + PARTIAL'(tap_product_q[7]) + PARTIAL'(tap_product_q[8]) + PARTIAL'(product_bias_q);
    partial_index_q    <= product_index_q;
    partial_last_col_q <= product_last_col_q;
    partial_last_row_q <= product_last_row_q;
  end

  always_ff @(posedge clk) begin
    acc_q          <= SUM'(partial_q[0]) + SUM'(partial_q[1]) + SUM'(partial_q[2]);
    acc_index_q    <= partial_index_q;
    acc_last_col_q <= partial_last_col_q;
    acc_last_row_q <= partial_last_row_q;
  end

  // requantize
  sru_requant #(
    .OUT_BITS   (8),
    .SIGNED_OUT (1'b0)
  ) u_requant (
    .acc    (24'(acc_q)),
    .shift  (shift),
    .result (requant_value)
  );

  always_ff @(posedge clk) begin
    ch_value_q    <= requant_value;
    ch_index_q    <= acc_index_q;
    ch_last_col_q <= acc_last_col_q;
    ch_last_row_q <= acc_last_row_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid_q    <= 1'b0;
      product_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      acc_valid_q     <= 1'b0;
      ch_valid_q      <= 1'b0;
    end else begin
      half_valid_q    <= tap_valid;
      product_valid_q <= half_valid_q;
      partial_valid_q <= product_valid_q;
      acc_valid_q     <= partial_valid_q;
      ch_valid_q      <= acc_valid_q;
    end
  end

  assign ch_valid    = ch_valid_q;
  assign ch_index    = ch_index_q;
  assign ch_value    = ch_value_q;
  assign ch_last_col = ch_last_col_q;
  assign ch_last_row = ch_last_row_q;
  assign busy        = run_q | select_busy | half_valid_q | product_valid_q | partial_valid_q | acc_valid_q | ch_valid_q;

endmodule

module sru_input_link #(
  parameter int LAYERS = 3
) (
  input  logic        clk,
  input  logic        rst_n_port,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        pix_valid,
  output logic [9:0]  pix_luma,
  output logic        pix_last_col,
  output logic        pix_end_frame,
  input  logic        pix_ready,
  output logic        cfg_valid,
  output logic [11:0] cfg_addr,
  output logic [15:0] cfg_data,
  output logic [10:0] width,
  output logic        ack_valid,
  output logic [29:0] ack_data,
  input  logic        ack_room,
  input  logic        frame_done,
  output logic        busy
);

  localparam int LAST_STAGE = 2 * LAYERS + 1;

  localparam logic [1:0] STATUS_APPLIED  = 2'd0;
  localparam logic [1:0] STATUS_IN_FRAME = 2'd1;
  localparam logic [1:0] STATUS_INVALID  = 2'd2;
  localparam logic [1:0] STATUS_RESERVED = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    PAD,
    DRAIN
  } state_t;

  logic        rst_local_n;
  state_t      state_q;
  state_t      state_next;
  logic        in_ready_q;
  logic        in_ready_next;
  logic        accept;
  logic        word_full_q;
  logic [31:0] word_q;
  logic [2:0]  gap_q;
  logic [10:0] column_q;
  logic [10:0] width_q;
  logic [9:0]  pad_luma_q;
  logic        pix_valid_q;
  logic [9:0]  pix_luma_q;
  logic        pix_last_col_q;
  logic        pix_end_frame_q;
  logic        cfg_valid_q;
  logic [11:0] cfg_addr_q;
  logic [15:0] cfg_data_q;
  logic        ack_valid_q;
  logic [29:0] ack_data_q;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // word fields
  logic [1:0]  header;
  logic        is_pixel;
  logic        is_config;
  logic        first_flag;
  logic        last_flag;
  logic [11:0] word_addr;
  logic [15:0] word_data;

  assign header     = word_q[31:30];
  assign is_pixel   = (header == 2'b00);
  assign is_config  = (header == 2'b01);
  assign first_flag = word_q[28];
  assign last_flag  = word_q[29];
  assign word_addr  = word_q[27:16];
  assign word_data  = word_q[15:0];

  // address and value check
  logic [2:0] stage;
  logic [6:0] offset;
  logic       stage_exists;
  logic       output_stage;
  logic       pointwise_stage;
  logic       weight_ok;
  logic       bias_ok;
  logic       shift_ok;
  logic       width_ok;
  logic       config_ok;

  assign stage           = word_addr[9:7];
  assign offset          = word_addr[6:0];
  assign stage_exists    = (int'(stage) <= LAST_STAGE);
  assign output_stage    = (int'(stage) == LAST_STAGE);
  assign pointwise_stage = (stage != 3'd0) & ~stage[0];

  always_comb begin
    if (output_stage) begin
      weight_ok = (offset < 7'd32);
      bias_ok   = (offset >= 7'd96) & (offset < 7'd100);
    end else if (pointwise_stage) begin
      weight_ok = (offset < 7'd64);
      bias_ok   = (offset >= 7'd96) & (offset < 7'd104);
    end else begin
      weight_ok = (offset < 7'd72);
      bias_ok   = (offset >= 7'd96) & (offset < 7'd104);
    end
  end

  assign shift_ok  = (offset == 7'd112) & (word_data <= 16'd23);
  assign width_ok  = (word_addr == 12'h400) & (word_data >= 16'd64) & (word_data <= 16'd1920);
  assign config_ok = ((word_addr[11:10] == 2'd0) & stage_exists & (weight_ok | bias_ok | shift_ok)) | width_ok;

  // word handling
  logic at_last_col;
  logic pixel_start;
  logic pixel_drop;
  logic pixel_send;
  logic pad_send;
  logic pix_load;
  logic handled;
  logic apply;
  logic [1:0] status;

  assign at_last_col = (column_q == width_q - 11'd1);
  assign pixel_start = word_full_q & is_pixel & (state_q == IDLE) & first_flag;
  assign pixel_drop  = word_full_q & is_pixel & (state_q == IDLE) & ~first_flag;
  assign pixel_send  = (pixel_start | (word_full_q & is_pixel & (state_q == FRAME))) & ~pix_valid_q;
  assign pad_send    = (state_q == PAD) & ~pix_valid_q;
  assign pix_load    = pixel_send | pad_send;
  assign handled     = word_full_q & (~is_pixel | pixel_drop | pixel_send);
  assign apply       = word_full_q & is_config & (state_q == IDLE) & config_ok;

  always_comb begin
    if (!is_config) begin
      status = STATUS_RESERVED;
    end else if (state_q != IDLE) begin
      status = STATUS_IN_FRAME;
    end else if (config_ok) begin
      status = STATUS_APPLIED;
    end else begin
      status = STATUS_INVALID;
    end
  end

  // framing
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (pixel_send) begin
          state_next = last_flag ? PAD : FRAME;
        end
      end
      FRAME: begin
        if (pixel_send & last_flag) begin
          state_next = at_last_col ? DRAIN : PAD;
        end
      end
      PAD: begin
        if (pad_send & at_last_col) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (frame_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      state_q  <= IDLE;
      column_q <= '0;
    end else begin
      state_q <= state_next;
      if (pix_load) begin
        column_q <= at_last_col ? 11'd0 : column_q + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_send) begin
      pad_luma_q <= word_q[9:0];
    end
  end

  // input register
  // the word register loads whenever ready is high, because ready implies it is empty
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (in_ready_q) begin
      word_q <= in_data;
    end
  end

  // pixels of a frame are accepted at least 8 cycles apart
  assign in_ready_next = ~accept
                       & ~(word_full_q & ~handled)
                       & ~(pix_valid_q & ~pix_ready)
                       & ack_room
                       & ((state_next == IDLE) | ((state_next == FRAME) & (gap_q <= 3'd1)));

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      word_full_q <= 1'b0;
      in_ready_q  <= 1'b0;
      gap_q       <= '0;
    end else begin
      word_full_q <= accept | (word_full_q & ~handled);
      in_ready_q  <= in_ready_next;
      if (accept) begin
        gap_q <= 3'd7;
      end else if (gap_q != 3'd0) begin
        gap_q <= gap_q - 3'd1;
      end
    end
  end

  // pixel register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      pix_valid_q     <= 1'b0;
      pix_last_col_q  <= 1'b0;
      pix_end_frame_q <= 1'b0;
    end else if (pix_load) begin
      pix_valid_q     <= 1'b1;
      pix_last_col_q  <= at_last_col;
      pix_end_frame_q <= at_last_col & (pad_send | last_flag);
    end else if (pix_ready) begin
      pix_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_load) begin
      pix_luma_q <= pad_send ? pad_luma_q : word_q[9:0];
    end
  end

  // configuration bus and width
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      cfg_valid_q <= 1'b0;
      width_q     <= 11'd1920;
    end else begin
      cfg_valid_q <= apply;
      if (apply & (word_addr == 12'h400)) begin
        width_q <= word_data[10:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      cfg_addr_q <= word_addr;
      cfg_data_q <= word_data;
    end
  end

  // acknowledgments
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= word_full_q & ~is_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (word_full_q & ~is_pixel) begin
      ack_data_q <= {status, word_addr, word_data};
    end
  end

  assign in_ready      = in_ready_q & rst_n_port;
  assign pix_valid     = pix_valid_q;
  assign pix_luma      = pix_luma_q;
  assign pix_last_col  = pix_last_col_q;
  assign pix_end_frame = pix_end_frame_q;
  assign cfg_valid     = cfg_valid_q;
  assign cfg_addr      = cfg_addr_q;
  assign cfg_data      = cfg_data_q;
  assign width         = width_q;
  assign ack_valid     = ack_valid_q;
  assign ack_data      = ack_data_q;
  assign busy          = (state_q != IDLE) | word_full_q | pix_valid_q | cfg_valid_q | ack_valid_q;

endmodule

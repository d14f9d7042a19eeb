module sru_window #(
  parameter int PIX       = 64,
  parameter int COL_DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             col_valid,
  input  logic [3*PIX-1:0] col_data,
  input  logic             col_last_col,
  input  logic             col_last_row,
  output logic             col_ready,
  input  logic             slot_allow,
  output logic             slot_start,
  output logic [9*PIX-1:0] snapshot,
  output logic             snap_last_col,
  output logic             snap_last_row,
  output logic             busy
);

  localparam int PTR   = (COL_DEPTH > 1) ? $clog2(COL_DEPTH) : 1;
  localparam int COUNT = $clog2(COL_DEPTH + 1);

  typedef enum logic [1:0] {
    POSITION_FIRST,
    POSITION_MIDDLE,
    POSITION_LAST
  } position_t;

  typedef logic [2:0][PIX-1:0] column_t;

  column_t             window_q [COL_DEPTH];
  logic                window_last_col_q [COL_DEPTH];
  logic                window_last_row_q [COL_DEPTH];
  logic [PTR-1:0]      write_ptr_q;
  logic [PTR-1:0]      read_ptr_q;
  logic [COUNT-1:0]    count_q;
  position_t           position_q;
  logic [2:0]          gap_q;
  logic [8:0][PIX-1:0] snapshot_q;
  logic                snap_last_col_q;
  logic                snap_last_row_q;

  logic                push;
  logic [PTR-1:0]      second_ptr;
  column_t             head;
  column_t             second;
  logic                head_last_col;
  logic                head_last_row;
  logic                second_last_col;
  logic                columns_ready;
  logic [1:0]          pops;
  column_t             left;
  column_t             centre;
  column_t             right;
  column_t             snap_centre;
  column_t             snap_right;

  function automatic logic [PTR-1:0] advance(input logic [PTR-1:0] pointer);
    if (pointer == PTR'(COL_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // column queue
  assign col_ready  = rst_n & (count_q != COUNT'(COL_DEPTH));
  assign push       = col_valid & col_ready;
  assign second_ptr = advance(read_ptr_q);

  // entries are selected by compare, because the pointer can also code an entry
  // that the queue does not have
  always_comb begin
    head            = window_q[0];
    second          = window_q[0];
    head_last_col   = window_last_col_q[0];
    head_last_row   = window_last_row_q[0];
    second_last_col = window_last_col_q[0];
    for (int i = 1; i < COL_DEPTH; i++) begin
      if (read_ptr_q == PTR'(i)) begin
        head          = window_q[i];
        head_last_col = window_last_col_q[i];
        head_last_row = window_last_row_q[i];
      end
      if (second_ptr == PTR'(i)) begin
        second          = window_q[i];
        second_last_col = window_last_col_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COL_DEPTH; i++) begin
      if (push && write_ptr_q == PTR'(i)) begin
        window_q[i]          <= col_data;
        window_last_col_q[i] <= col_last_col;
        window_last_row_q[i] <= col_last_row;
      end
    end
  end

  // slot sequencing
  always_comb begin
    case (position_q)
      POSITION_FIRST: begin
        columns_ready = (count_q >= COUNT'(2));
      end
      POSITION_MIDDLE: begin
        columns_ready = (count_q != '0);
      end
      default: begin
        columns_ready = 1'b1;
      end
    endcase
  end

  assign slot_start = columns_ready & (gap_q == '0) & slot_allow;

  always_comb begin
    pops = 2'd0;
    if (slot_start) begin
      case (position_q)
        POSITION_FIRST: begin
          pops = 2'd2;
        end
        POSITION_MIDDLE: begin
          pops = 2'd1;
        end
        default: begin
          pops = 2'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      position_q  <= POSITION_FIRST;
      gap_q       <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= advance(write_ptr_q);
      end
      if (pops == 2'd2) begin
        read_ptr_q <= advance(second_ptr);
      end else if (pops == 2'd1) begin
        read_ptr_q <= second_ptr;
      end
      count_q <= count_q + COUNT'(push) - COUNT'(pops);
      if (slot_start) begin
        gap_q <= 3'd7;
      end else if (gap_q != '0) begin
        gap_q <= gap_q - 3'd1;
      end
      if (slot_start) begin
        case (position_q)
          POSITION_FIRST: begin
            position_q <= second_last_col ? POSITION_LAST : POSITION_MIDDLE;
          end
          POSITION_MIDDLE: begin
            position_q <= head_last_col ? POSITION_LAST : POSITION_MIDDLE;
          end
          default: begin
            position_q <= POSITION_FIRST;
          end
        endcase
      end
    end
  end

  // window columns for the slot
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      snap_centre[i] = snapshot_q[3*i+1];
      snap_right[i]  = snapshot_q[3*i+2];
    end
  end

  always_comb begin
    case (position_q)
      POSITION_FIRST: begin
        left   = head;
        centre = head;
        right  = second;
      end
      POSITION_MIDDLE: begin
        left   = snap_centre;
        centre = snap_right;
        right  = head;
      end
      default: begin
        left   = snap_centre;
        centre = snap_right;
        right  = snap_right;
      end
    endcase
  end

  // snapshot
  always_ff @(posedge clk) begin
    if (slot_start) begin
      for (int i = 0; i < 3; i++) begin
        snapshot_q[3*i]   <= left[i];
        snapshot_q[3*i+1] <= centre[i];
        snapshot_q[3*i+2] <= right[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_last_col_q <= 1'b0;
      snap_last_row_q <= 1'b0;
    end else if (slot_start) begin
      snap_last_col_q <= (position_q == POSITION_LAST);
      if (position_q != POSITION_LAST) begin
        snap_last_row_q <= head_last_row;
      end
    end
  end

  assign snapshot      = snapshot_q;
  assign snap_last_col = snap_last_col_q;
  assign snap_last_row = snap_last_row_q;
  assign busy          = (count_q != '0) | (position_q != POSITION_FIRST) | (gap_q != '0);

endmodule

module sru_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR-1:0]   write_ptr;
  logic [PTR-1:0]   read_ptr;
  logic             do_push;
  logic             do_pop;

  assign empty   = (count == 0);
  assign full    = (count == DEPTH);
  assign do_pop  = pop & ~empty;
  assign do_push = push & (~full | do_pop);
  assign head    = entry[read_ptr];

  // storage
  always_ff @(posedge clk) begin
    if (do_push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= (write_ptr == PTR'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= (read_ptr == PTR'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (do_push ? 1'b1 : 1'b0) - (do_pop ? 1'b1 : 1'b0);
    end
  end

endmodule

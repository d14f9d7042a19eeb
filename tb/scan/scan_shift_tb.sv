`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PEEKS = 16;

  // FLOPS, LONGEST and the observed[] taps on every flop's QN, written from the chain table
  `include "scan_taps.svh"

  localparam int SHIFTS = 2 * LONGEST + PEEKS;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [47:0] out_data;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sru dut (
    .clk,
    .rst_n,
    .in_valid,
    .in_ready,
    .in_data,
    .out_valid,
    .out_ready,
    .out_data,
    .scan_en,
    .scan_in,
    .scan_out
  );

  always #5 clk = ~clk;

  // chain, position and parity of every tapped flop
  logic [31:0] flop_table [FLOPS];
  int          length [CHAINS];
  int          count [CHAINS];
  bit          out_parity [CHAINS];
  bit          pattern [CHAINS][SHIFTS];

  int chain;
  int position;
  int errors;
  int output_errors;
  int flop_errors;
  int seed;
  string table_file;

  initial begin
    if (!$value$plusargs("table=%s", table_file))
      $fatal(1, "scan_shift_tb: +table=FILE is missing");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh(table_file, flop_table);

    // chain lengths and output parity
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      count[c] = 0;
    end
    for (int k = 0; k < FLOPS; k++) begin
      chain = int'(flop_table[k][31:24]);
      position = int'(flop_table[k][23:1]);
      if (chain >= CHAINS)
        $fatal(1, "scan_shift_tb: table entry %0d names chain %0d", k, chain);
      if (position + 1 > length[chain])
        length[chain] = position + 1;
    end
    for (int k = 0; k < FLOPS; k++) begin
      chain = int'(flop_table[k][31:24]);
      count[chain]++;
      if (int'(flop_table[k][23:1]) == length[chain] - 1)
        out_parity[chain] = flop_table[k][0];
    end
    for (int c = 0; c < CHAINS; c++)
      if (length[c] == 0 || count[c] != length[c])
        $fatal(1, "scan_shift_tb: chain %0d has %0d entries for %0d positions", c, count[c], length[c]);

    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < SHIFTS; t++)
        pattern[c][t] = 1'($urandom);

    // shift with scan_en high
    output_errors = 0;
    flop_errors = 0;
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][t];
      @(posedge clk);
      #1;

      for (int c = 0; c < CHAINS; c++) begin
        if (t < length[c] - 1)
          continue;
        if (scan_out[c] !== (pattern[c][t - length[c] + 1] ^ out_parity[c])) begin
          if (output_errors < 10)
            $display("scan_out[%0d] after shift %0d is %b, expected %b", c, t, scan_out[c],
                     pattern[c][t - length[c] + 1] ^ out_parity[c]);
          output_errors++;
        end
      end

      // every flop holds the bit shifted in position + 1 edges ago, through its parity
      if (t >= SHIFTS - PEEKS) begin
        for (int k = 0; k < FLOPS; k++) begin
          chain = int'(flop_table[k][31:24]);
          position = int'(flop_table[k][23:1]);
          if (observed[k] !== (pattern[chain][t - position] ^ flop_table[k][0])) begin
            if (flop_errors < 10)
              $display("chain %0d position %0d (tap %0d) after shift %0d is %b, expected %b", chain, position, k, t,
                       observed[k], pattern[chain][t - position] ^ flop_table[k][0]);
            flop_errors++;
          end
        end
      end
    end

    // scan_out is held low while scan_en is low
    @(negedge clk);
    scan_en = 1'b0;
    #1;
    errors = output_errors + flop_errors;
    if (scan_out !== '0) begin
      $display("scan_out is %h with scan_en low", scan_out);
      errors++;
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: %0d flops, output parity %0d", c, length[c], out_parity[c]);
    $display("%0d output mismatches, %0d flop mismatches over %0d shifts", output_errors, flop_errors, SHIFTS);
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift failed");
    end
  end

endmodule

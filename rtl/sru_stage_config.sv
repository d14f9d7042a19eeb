module sru_stage_config #(
  parameter int STAGE   = 0,
  parameter int WEIGHTS = 72,
  parameter int BIASES  = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    cfg_valid,
  input  logic [11:0]             cfg_addr,
  input  logic [15:0]             cfg_data,
  output logic [WEIGHTS-1:0][7:0] weight,
  output logic [BIASES-1:0][15:0] bias,
  output logic [4:0]              shift
);

  logic       hit;
  logic       gated_clk;
  logic [6:0] offset;

  assign offset = cfg_addr[6:0];
  assign hit    = cfg_valid & (cfg_addr[11:10] == 2'd0) & (cfg_addr[9:7] == 3'(STAGE));

  // registers clocked only on a write to this stage or in reset
  sru_clock_gate u_gate (
    .clk         (clk),
    .enable      (hit | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      weight <= '0;
      bias   <= '0;
      shift  <= '0;
    end else if (hit) begin
      for (int i = 0; i < WEIGHTS; i++) begin
        if (offset == 7'(i)) begin
          weight[i] <= cfg_data[7:0];
        end
      end
      for (int i = 0; i < BIASES; i++) begin
        if (offset == 7'(96 + i)) begin
          bias[i] <= cfg_data;
        end
      end
      if (offset == 7'd112) begin
        shift <= cfg_data[4:0];
      end
    end
  end

endmodule

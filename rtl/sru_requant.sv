module sru_requant #(
  parameter int OUT_BITS   = 8,
  parameter bit SIGNED_OUT = 0
) (
  input  logic signed [23:0]   acc,
  input  logic [4:0]           shift,
  output logic [OUT_BITS-1:0]  result
);

  localparam logic [OUT_BITS-1:0] ALL_ONES = '1;
  localparam logic [OUT_BITS-1:0] MAXIMUM  = SIGNED_OUT ? {1'b0, ALL_ONES[OUT_BITS-2:0]} : ALL_ONES;
  localparam logic [OUT_BITS-1:0] MINIMUM  = SIGNED_OUT ? {1'b1, {(OUT_BITS-1){1'b0}}} : '0;

  logic signed [24:0]   extended;
  logic signed [24:0]   shifted;
  logic [23:0]          quotient;
  logic                 round_bit;
  logic                 negative;
  logic                 in_range;
  logic                 at_maximum;
  logic                 over;
  logic                 under;
  logic [OUT_BITS-1:0]  rounded;

  // the round-half-up add is replaced by adding the bit below the shifted value,
  // because floor((acc + 2^(s-1)) / 2^s) equals floor(acc / 2^s) plus bit s-1 of acc
  assign extended  = {acc, 1'b0};
  assign shifted   = extended >>> shift;
  assign quotient  = shifted[24:1];
  assign round_bit = shifted[0];
  assign negative  = quotient[23];

  // range of the quotient before the round bit is added
  if (SIGNED_OUT) begin : gen_signed
    assign in_range = (&quotient[23:OUT_BITS-1]) | ~(|quotient[23:OUT_BITS-1]);
    assign under    = negative & ~in_range;
    assign at_maximum = ~negative & in_range & (&quotient[OUT_BITS-2:0]) & round_bit;
  end else begin : gen_unsigned
    assign in_range = ~(|quotient[23:OUT_BITS]);
    assign under    = negative;
    assign at_maximum = in_range & (&quotient[OUT_BITS-1:0]) & round_bit;
  end

  assign over    = (~negative & ~in_range) | at_maximum;
  assign rounded = quotient[OUT_BITS-1:0] + OUT_BITS'(round_bit);

  always_comb begin
    if (under) begin
      result = MINIMUM;
    end else if (over) begin
      result = MAXIMUM;
    end else begin
      result = rounded;
    end
  end

endmodule

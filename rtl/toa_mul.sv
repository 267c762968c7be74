// Pipelined signed multiplier

module toa_mul #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int SLICE = B_WIDTH / 3;
  localparam int TOP = B_WIDTH - 2 * SLICE;

  logic signed [A_WIDTH+SLICE:0]  low_product;
  logic signed [A_WIDTH+SLICE:0]  middle_product;
  logic signed [A_WIDTH+TOP-1:0]  high_product;

  // Form three partial products, the top slice of b carrying its sign
  always_ff @(posedge clk) begin
    low_product <= a * $signed({1'b0, b[SLICE-1:0]});
    middle_product <= a * $signed({1'b0, b[2*SLICE-1:SLICE]});
    high_product <= a * $signed(b[B_WIDTH-1:2*SLICE]);
  end

  // Add the partial products
  always_ff @(posedge clk) begin
    product <= (A_WIDTH + B_WIDTH)'(low_product)
             + ((A_WIDTH + B_WIDTH)'(middle_product) <<< SLICE)
             + ((A_WIDTH + B_WIDTH)'(high_product) <<< (2 * SLICE));
  end

endmodule

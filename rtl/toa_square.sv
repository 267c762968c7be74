// Squarer

module toa_square #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] square
);

  logic [2*WIDTH-1:0] rows [WIDTH];

  // Form one row per bit, each cross term taken once at double weight
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      rows[i] = {(2 * WIDTH){value[i]}} & ((2 * WIDTH)'({value >> (i + 1), 2'b01}) << (2 * i));
    end
  end

  // Add the rows
  always_comb begin
    square = '0;
    for (int i = 0; i < WIDTH; i++) begin
      square = square + rows[i];
    end
  end

endmodule

// Restoring divider

module toa_divider #(
  parameter int WIDTH = 42,
  parameter int PAIRS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [WIDTH-1:0]      remainder_start,
  input  logic [2*PAIRS-1:0]   dividend_low,
  input  logic [WIDTH-1:0]      divisor,
  output logic [2*PAIRS-1:0]   quotient,
  output logic                  busy
);

  localparam int COUNT_WIDTH = $clog2(PAIRS + 1);

  logic [WIDTH-1:0]       remainder;
  logic [2*PAIRS-1:0]    dividend_bits;
  logic [COUNT_WIDTH-1:0] digits_left;

  logic [WIDTH:0]   shifted_high;
  logic [WIDTH+1:0] less_high;
  logic             bit_high;
  logic [WIDTH-1:0] remainder_mid;
  logic [WIDTH:0]   shifted_low;
  logic [WIDTH+1:0] less_low;
  logic             bit_low;
  logic [WIDTH-1:0] remainder_next;

  // Shift in a dividend bit and subtract the divisor where it fits, twice
  always_comb begin
    shifted_high = {remainder, dividend_bits[2*PAIRS-1]};
    less_high = {1'b0, shifted_high} - {2'b00, divisor};
    bit_high = !less_high[WIDTH+1];
    remainder_mid = bit_high ? less_high[WIDTH-1:0] : shifted_high[WIDTH-1:0];
    shifted_low = {remainder_mid, dividend_bits[2*PAIRS-2]};
    less_low = {1'b0, shifted_low} - {2'b00, divisor};
    bit_low = !less_low[WIDTH+1];
    remainder_next = bit_low ? less_low[WIDTH-1:0] : shifted_low[WIDTH-1:0];
  end

  // Count the bit pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digits_left <= '0;
    end else if (start) begin
      digits_left <= COUNT_WIDTH'(PAIRS);
    end else if (busy) begin
      digits_left <= digits_left - 1'b1;
    end
  end

  assign busy = (digits_left != '0);

  // Load, then retire two bits a cycle
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= remainder_start;
      dividend_bits <= dividend_low;
      quotient <= '0;
    end else if (busy) begin
      remainder <= remainder_next;
      dividend_bits <= dividend_bits << 2;
      quotient <= {quotient[2*PAIRS-3:0], bit_high, bit_low};
    end
  end

endmodule

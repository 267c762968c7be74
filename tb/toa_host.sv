// Host model
module toa_host
  import toa_tb_pkg::*;
(
  input  logic        clk,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data
);

  // Ready modes
  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int STALLS = 2;

  int mode = ALWAYS;
  int ready_percent = 100;
  int stall_chance = 4000;
  int stall_limit = 3000;
  bit hold_after_beat0 = 0;
  bit holding = 0;
  int stall = 0;
  int unsigned random_state = 1;

  initial res_ready = 1'b1;

  function automatic void seed(int unsigned value);
    random_state = seed_state(value, 2);
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random(random_state) % limit);
  endfunction

  // Stop after the next beat 0 until released
  function automatic void release_hold();
    hold_after_beat0 = 0;
    holding = 0;
  endfunction

  always @(posedge clk) begin
    if (res_valid && res_ready && !res_data[63] && hold_after_beat0)
      holding = 1;

    // Choose ready for the next cycle
    if (stall > 0)
      stall--;
    if (mode == STALLS && stall == 0 && random_below(stall_chance) == 0) begin
      stall = 500 + random_below(stall_limit);
      note($sformatf("host stalls the result link for %0d cycles", stall));
    end
    if (holding || stall > 0)
      res_ready <= 1'b0;
    else if (mode == ALWAYS)
      res_ready <= 1'b1;
    else
      res_ready <= random_below(100) < ready_percent;
  end

endmodule

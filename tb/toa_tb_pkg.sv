// Testbench common
package toa_tb_pkg;

  // Register addresses
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] TMPL_ADDR = 8'h02;
  localparam logic [7:0] TMPL_DATA = 8'h03;
  localparam logic [7:0] WEIGHT_CFG = 8'h04;
  localparam logic [7:0] ENERGY_FLOOR = 8'h05;
  localparam logic [7:0] REPLY_COUNT = 8'h06;
  localparam logic [7:0] MALFORMED_COUNT = 8'h07;
  localparam logic [7:0] ID = 8'h08;

  // Register reset values
  localparam logic [31:0] WEIGHT_CFG_RESET = 32'h0000_0421;
  localparam logic [31:0] ENERGY_FLOOR_RESET = 32'h0004_0000;
  localparam logic [31:0] ID_VALUE = 32'h544F_4101;

  // Ring status bits
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_UNKNOWN = 1;
  localparam int STATUS_OVERRUN = 2;

  // Check counts. The report routines live in a class, because the simulator keeps class methods as
  // functions of their own instead of copying them into every caller.
  class bench_report;
    static int failures = 0;
    static int checks = 0;

    static function void fail(string message);
      failures++;
      if (failures <= 100)
        $display("BENCH FAIL at %0t: %s", $realtime, message);
      else if (failures == 101)
        $display("BENCH FAIL further failures are counted but not printed");
    endfunction

    static function void check(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    static function void note(string message);
      $display("[%0t] %s", $realtime, message);
    endfunction
  endclass

  function automatic void fail(string message);
    bench_report::fail(message);
  endfunction

  function automatic void note(string message);
    bench_report::note(message);
  endfunction

  function automatic void check(bit condition, string message);
    bench_report::check(condition, message);
  endfunction

  // Ring packet fields
  class ring_packet;
    static function logic [7:0] check_byte(logic [63:0] packet);
      logic [7:0] sum;
      sum = '0;
      for (int i = 0; i < 7; i++)
        sum ^= packet[8 * i +: 8];
      return sum;
    endfunction

    static function logic [63:0] make(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] node, bit done);
      logic [63:0] packet;
      packet = '0;
      packet[7:0] = {node, 2'b00, done, write};
      packet[15:8] = address;
      packet[47:16] = data;
      packet[63:56] = check_byte(packet);
      return packet;
    endfunction
  endclass

  // Step a xorshift generator
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned seed_state(int unsigned seed, int unsigned stream);
    int unsigned state;
    state = (seed * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h2545_F491;
    if (state == 0)
      state = 1;
    return state;
  endfunction

  // Tag rules of the detector
  localparam int ROTATE_TAG = 0;
  localparam int PREFER_TAG = 1;
  localparam int FIXED_TAG = 2;

  // One reply of a composed stream
  class bench_reply;
    logic [63:0] descriptor;
    logic [63:0] answer [2];
    logic [32:0] beats [$];
    int tag_rule = ROTATE_TAG;

    // Give the reply another tag, and move its headers with it
    function void retag(logic [3:0] tag);
      logic [3:0] shift;
      shift = tag - descriptor[59:56];
      descriptor[59:56] = tag;
      foreach (beats[i])
        if (beats[i][32])
          beats[i][23:20] += shift;
    endfunction
  endclass

  function automatic logic [32:0] header_beat(logic [15:0] offset, logic [3:0] index, logic [3:0] tag);
    return {1'b1, 8'd0, tag, index, offset};
  endfunction

  // Build the malformed answer of a descriptor
  function automatic logic [63:0] malformed_beat0(logic [63:0] descriptor);
    logic [63:0] beat;
    beat = '0;
    beat[53:0] = {descriptor[47:0], 6'd0};
    beat[57:54] = descriptor[59:56];
    beat[61:58] = descriptor[63:60];
    return beat;
  endfunction

  function automatic logic [63:0] malformed_beat1(logic [63:0] descriptor);
    logic [63:0] beat;
    beat = '0;
    beat[31:16] = 16'hFFFF;
    beat[52:48] = descriptor[52:48];
    beat[54] = 1'b1;
    beat[60:57] = descriptor[59:56];
    beat[63] = 1'b1;
    return beat;
  endfunction

  function automatic bench_reply malformed_reply(logic [63:0] descriptor, int rule);
    bench_reply reply;
    reply = new();
    reply.descriptor = descriptor;
    reply.answer[0] = malformed_beat0(descriptor);
    reply.answer[1] = malformed_beat1(descriptor);
    reply.tag_rule = rule;
    return reply;
  endfunction

  // Report every field in which a result beat differs
  function automatic void compare_beat(string reply, int index, logic [63:0] expected, logic [63:0] got);
    bench_report::checks++;
    if (expected == got)
      return;
    if (index == 0) begin
      compare_field(reply, "beat 0 time", 64'(expected[53:0]), 64'(got[53:0]));
      compare_field(reply, "beat 0 tag", 64'(expected[57:54]), 64'(got[57:54]));
      compare_field(reply, "beat 0 channel", 64'(expected[61:58]), 64'(got[61:58]));
      compare_field(reply, "beat 0 reserved", 64'(expected[62]), 64'(got[62]));
      compare_field(reply, "beat 0 beat index", 64'(expected[63]), 64'(got[63]));
    end else begin
      compare_field(reply, "beat 1 amplitude", 64'(expected[15:0]), 64'(got[15:0]));
      compare_field(reply, "beat 1 quality", 64'(expected[31:16]), 64'(got[31:16]));
      compare_field(reply, "beat 1 flags", 64'(expected[47:32]), 64'(got[47:32]));
      compare_field(reply, "beat 1 count", 64'(expected[52:48]), 64'(got[52:48]));
      compare_field(reply, "beat 1 multipath", 64'(expected[53]), 64'(got[53]));
      compare_field(reply, "beat 1 malformed", 64'(expected[54]), 64'(got[54]));
      compare_field(reply, "beat 1 saturated", 64'(expected[55]), 64'(got[55]));
      compare_field(reply, "beat 1 no information", 64'(expected[56]), 64'(got[56]));
      compare_field(reply, "beat 1 tag", 64'(expected[60:57]), 64'(got[60:57]));
      compare_field(reply, "beat 1 reserved", 64'(expected[62:61]), 64'(got[62:61]));
      compare_field(reply, "beat 1 beat index", 64'(expected[63]), 64'(got[63]));
    end
  endfunction

  function automatic void compare_field(string reply, string field, logic [63:0] expected, logic [63:0] got);
    if (expected != got)
      fail($sformatf("%s %s expected 0x%0h got 0x%0h", reply, field, expected, got));
  endfunction

endpackage

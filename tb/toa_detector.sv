// Pulse detector model
module toa_detector
  import toa_tb_pkg::*;
(
  input  logic        clk,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  output logic        win_valid,
  input  logic        win_ready,
  output logic        win_header,
  output logic [31:0] win_data,
  output int          desc_number,
  output logic [63:0] desc_expect0,
  output logic [63:0] desc_expect1,
  output int          win_number
);

  localparam int MAX_REPLIES = 64;
  localparam int MAX_BEATS = 16384;
  localparam logic [31:0] EMPTY = 32'hFFFF_FFFF;

  // Case set
  logic [63:0] descriptors [MAX_REPLIES];
  logic [32:0] window_beats [MAX_BEATS];
  logic [31:0] reply_beats [MAX_REPLIES];
  logic [63:0] expected [2 * MAX_REPLIES];
  logic [31:0] config_words [2];
  int beat_owner [MAX_BEATS];
  int reply_first_beat [MAX_REPLIES];
  int reply_total = 0;
  int beat_total = 0;
  string set_name = "";

  // Stream controls
  bit streaming = 0;
  bit repeat_set = 0;
  int desc_gap_percent = 0;
  int win_gap_percent = 0;
  int gap_limit = 1;
  int unsigned random_state = 1;

  // Stream positions, counted over repeats of the set
  int desc_next = 0;
  int desc_offered = 0;
  int desc_accepted = 0;
  int beat_next = 0;
  int desc_gap = 0;
  int win_gap = 0;
  logic [32:0] next_window_beat;

  initial begin
    desc_valid = 1'b0;
    desc_data = '0;
    win_valid = 1'b0;
    win_header = 1'b0;
    win_data = '0;
    desc_number = -1;
    desc_expect0 = '0;
    desc_expect1 = '0;
    win_number = 0;
  end

  function automatic void seed(int unsigned value);
    random_state = seed_state(value, 1);
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random(random_state) % limit);
  endfunction

  // Read one case set of the reference model
  function automatic void load(string cases, string name);
    string directory;
    int beat;
    directory = {cases, "/", name};
    for (int i = 0; i < MAX_REPLIES; i++) begin
      descriptors[i] = '1;
      reply_beats[i] = EMPTY;
      expected[2 * i] = '1;
      expected[2 * i + 1] = '1;
    end
    config_words[0] = EMPTY;
    config_words[1] = EMPTY;
    $readmemh({directory, "/desc.hex"}, descriptors);
    $readmemh({directory, "/beats.hex"}, reply_beats);
    $readmemh({directory, "/win.hex"}, window_beats);
    $readmemh({directory, "/expect.hex"}, expected);
    $readmemh({directory, "/config.hex"}, config_words);
    set_name = name;

    // Count replies and beats
    reply_total = 0;
    beat_total = 0;
    while (reply_total < MAX_REPLIES && reply_beats[reply_total] != EMPTY) begin
      reply_first_beat[reply_total] = beat_total;
      beat_total += int'(reply_beats[reply_total]);
      reply_total++;
    end
    if (reply_total == 0)
      fail($sformatf("no replies read from %s/beats.hex", directory));
    if (beat_total > MAX_BEATS)
      fail($sformatf("set %s has %0d window beats, more than %0d", name, beat_total, MAX_BEATS));
    if (reply_total > 0 && expected[2 * reply_total - 1] === '1)
      fail($sformatf("%s/expect.hex holds fewer than %0d replies", directory, reply_total));
    if (reply_total > 0 && reply_total < MAX_REPLIES && expected[2 * reply_total] !== '1)
      fail($sformatf("%s/expect.hex holds more than %0d replies", directory, reply_total));
    if (reply_total > 0 && descriptors[reply_total - 1] === '1)
      fail($sformatf("%s/desc.hex holds fewer than %0d descriptors", directory, reply_total));
    if (config_words[1] == EMPTY)
      fail($sformatf("%s/config.hex holds fewer than two words", directory));

    // Map each beat to its reply
    for (int reply = 0; reply < reply_total; reply++)
      for (int i = 0; i < int'(reply_beats[reply]); i++) begin
        beat = reply_first_beat[reply] + i;
        if (beat < MAX_BEATS)
          beat_owner[beat] = reply;
      end
    note($sformatf("detector loaded set %s: %0d replies, %0d window beats", name, reply_total, beat_total));
    rewind();
  endfunction

  // Make a set of descriptors that need no window beats
  function automatic void load_descriptors(string name, logic [63:0] list [$]);
    reply_total = list.size();
    beat_total = 0;
    for (int i = 0; i < reply_total; i++) begin
      descriptors[i] = list[i];
      reply_beats[i] = 0;
      reply_first_beat[i] = 0;
      expected[2 * i] = malformed_beat0(list[i]);
      expected[2 * i + 1] = malformed_beat1(list[i]);
    end
    set_name = name;
    rewind();
  endfunction

  function automatic void rewind();
    desc_next = 0;
    desc_offered = 0;
    desc_accepted = 0;
    beat_next = 0;
  endfunction

  // Allow a repeat only when the set's tags count up by one
  function automatic bit can_repeat();
    if (reply_total < 2)
      return 0;
    for (int i = 1; i < reply_total; i++)
      if (descriptors[i][59:56] != 4'(descriptors[i - 1][59:56] + 1))
        return 0;
    return 1;
  endfunction

  // Shift the tags of each repeat so that they go on counting across the wrap. After a core reset capture
  // searches the window stream for the tag of the next descriptor, so no tag may recur within the replies
  // that the stream lags behind.
  function automatic logic [3:0] tag_shift(int number);
    return 4'((number / reply_total) * reply_total);
  endfunction

  function automatic logic [63:0] descriptor_of(int number);
    logic [63:0] descriptor;
    descriptor = descriptors[number % reply_total];
    descriptor[59:56] += tag_shift(number);
    return descriptor;
  endfunction

  function automatic logic [63:0] expected_of(int number, int beat);
    logic [63:0] result;
    result = expected[2 * (number % reply_total) + beat];
    if (beat == 0)
      result[57:54] += tag_shift(number);
    else
      result[60:57] += tag_shift(number);
    return result;
  endfunction

  function automatic logic [32:0] window_beat_of(int beat);
    logic [32:0] word;
    word = window_beats[beat % beat_total];
    if (word[32])
      word[23:20] += tag_shift(beat_reply(beat));
    return word;
  endfunction

  function automatic int reply_limit();
    return repeat_set ? 32'h7FFF_FFFF : reply_total;
  endfunction

  function automatic int beat_reply(int beat);
    if (beat_total == 0)
      return 32'h7FFF_FFFF;
    return (beat / beat_total) * reply_total + beat_owner[beat % beat_total];
  endfunction

  function automatic int beat_in_reply(int beat);
    int reply;
    reply = beat_owner[beat % beat_total];
    return beat % beat_total - reply_first_beat[reply];
  endfunction

  function automatic int beat_index(int number, int beat);
    return (number / reply_total) * beat_total + reply_first_beat[number % reply_total] + beat;
  endfunction

  function automatic int beats_of(int number);
    return int'(reply_beats[number % reply_total]);
  endfunction

  // True when every offered descriptor and its window beats have been sent
  function automatic bit drained();
    return !desc_valid && !win_valid && next_beat_reply() >= desc_offered;
  endfunction

  function automatic int next_beat_reply();
    if (beat_total == 0 || (!repeat_set && beat_next >= beat_total))
      return 32'h7FFF_FFFF;
    return beat_reply(beat_next);
  endfunction

  // Drive both links
  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      desc_next++;
      desc_accepted++;
    end
    if (win_valid && win_ready)
      beat_next++;

    // Offer the next descriptor
    if (!desc_valid || desc_ready) begin
      if (desc_gap > 0)
        desc_gap--;
      if (streaming && desc_gap == 0 && desc_next < reply_limit()) begin
        desc_valid <= 1'b1;
        desc_data <= descriptor_of(desc_next);
        desc_number <= desc_next;
        desc_expect0 <= expected_of(desc_next, 0);
        desc_expect1 <= expected_of(desc_next, 1);
        desc_offered = desc_next + 1;
        if (desc_gap_percent > 0 && random_below(100) < desc_gap_percent)
          desc_gap = 1 + random_below(gap_limit);
      end else begin
        desc_valid <= 1'b0;
      end
    end

    // Offer the next window beat of a reply whose descriptor is out
    if (!win_valid || win_ready) begin
      if (win_gap > 0)
        win_gap--;
      win_number <= next_beat_reply();
      if (win_gap == 0 && next_beat_reply() < desc_offered) begin
        win_valid <= 1'b1;
        next_window_beat = window_beat_of(beat_next);
        win_header <= next_window_beat[32];
        win_data <= next_window_beat[31:0];
        if (win_gap_percent > 0 && random_below(100) < win_gap_percent)
          win_gap = 1 + random_below(gap_limit);
      end else begin
        win_valid <= 1'b0;
      end
    end
  end

endmodule

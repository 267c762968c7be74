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
  output int          desc_serial,
  output logic [63:0] desc_expect0,
  output logic [63:0] desc_expect1,
  output int          win_number,
  output int          win_serial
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
  int tag_rule [MAX_REPLIES];
  int reply_total = 0;
  int beat_total = 0;
  string set_name = "";

  // Stream controls
  bit streaming = 0;
  bit repeat_set = 0;
  bit hold_windows = 0;
  int offer_limit = 32'h7FFF_FFFF;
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

  // Serial numbers go on across streams, so that the checker can tell replies of different streams apart
  int serial_base = 0;

  // Tags chosen for the replies of the stream, and the last one offered in any stream
  logic [3:0] reply_tag [int];
  logic [3:0] last_tag = 4'd0;
  logic [3:0] chosen_tag;
  bit tag_offered = 0;
  int tag_waits = 0;

  initial begin
    desc_valid = 1'b0;
    desc_data = '0;
    win_valid = 1'b0;
    win_header = 1'b0;
    win_data = '0;
    desc_number = -1;
    desc_serial = -1;
    desc_expect0 = '0;
    desc_expect1 = '0;
    win_number = 0;
    win_serial = -1;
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
    close_stream();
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

    // Rotate every tag, and map each beat to its reply
    for (int reply = 0; reply < reply_total; reply++) begin
      tag_rule[reply] = ROTATE_TAG;
      for (int i = 0; i < int'(reply_beats[reply]); i++) begin
        beat = reply_first_beat[reply] + i;
        if (beat < MAX_BEATS)
          beat_owner[beat] = reply;
      end
    end
    note($sformatf("detector loaded set %s: %0d replies, %0d window beats", name, reply_total, beat_total));
    rewind();
  endfunction

  // Make a set of descriptors that need no window beats
  function automatic void load_descriptors(string name, logic [63:0] list [$]);
    bench_reply replies [$];
    foreach (list[i])
      replies.push_back(malformed_reply(list[i], ROTATE_TAG));
    load_list(name, replies);
  endfunction

  // Copy one reply of the loaded set, to compose a stream from it
  function automatic bench_reply reply_of_set(int reply);
    bench_reply item;
    item = new();
    item.descriptor = descriptors[reply];
    item.answer[0] = expected[2 * reply];
    item.answer[1] = expected[2 * reply + 1];
    for (int i = 0; i < int'(reply_beats[reply]); i++)
      item.beats.push_back(window_beats[reply_first_beat[reply] + i]);
    return item;
  endfunction

  // Load a composed stream
  function automatic void load_list(string name, bench_reply list [$]);
    close_stream();
    reply_total = 0;
    beat_total = 0;
    foreach (list[reply]) begin
      descriptors[reply] = list[reply].descriptor;
      expected[2 * reply] = list[reply].answer[0];
      expected[2 * reply + 1] = list[reply].answer[1];
      tag_rule[reply] = list[reply].tag_rule;
      reply_beats[reply] = list[reply].beats.size();
      reply_first_beat[reply] = beat_total;
      foreach (list[reply].beats[i]) begin
        window_beats[beat_total] = list[reply].beats[i];
        beat_owner[beat_total] = reply;
        beat_total++;
      end
      reply_total++;
    end
    set_name = name;
    repeat_set = 0;

    // Check that no fixed tag repeats the one before it, because the detector would wait for ever
    for (int reply = 0; reply < reply_total; reply++) begin
      if (tag_rule[reply] != FIXED_TAG)
        continue;
      if (reply == 0 ? tag_offered && last_tag == own_tag(0)
                     : tag_rule[reply - 1] == FIXED_TAG && own_tag(reply - 1) == own_tag(reply))
        fail($sformatf("stream %s: reply %0d has the fixed tag of the reply before it", name, reply));
    end
    note($sformatf("detector composed stream %s: %0d replies, %0d window beats", name, reply_total, beat_total));
    rewind();
  endfunction

  // Close the last stream before its arrays are replaced
  function automatic void close_stream();
    if (desc_offered > 0 && next_beat_reply() < desc_offered)
      fail($sformatf("stream %s replaced while window beats of it are still to be sent", set_name));
    serial_base += desc_offered;
    desc_offered = 0;
  endfunction

  function automatic void rewind();
    desc_next = 0;
    desc_offered = 0;
    desc_accepted = 0;
    beat_next = 0;
    offer_limit = 32'h7FFF_FFFF;
    reply_tag.delete();
  endfunction

  // Drop what is still to be sent. Call it only while the core is in reset, because it withdraws an offered beat.
  function automatic void abandon();
    streaming = 0;
    hold_windows = 0;
    desc_valid <= 1'b0;
    win_valid <= 1'b0;
    desc_next = desc_offered;
    desc_accepted = desc_offered;
    beat_next = repeat_set ? beat_index(desc_offered, 0) : beat_total;
    note($sformatf("detector abandons stream %s after %0d descriptors", set_name, desc_offered));
  endfunction

  // Tags of earlier replies that still have window beats to send, which the next descriptor must not carry
  function automatic logic [15:0] busy_tags(int number);
    logic [15:0] busy;
    busy = '0;
    for (int reply = next_beat_reply(); reply < number; reply++)
      if (beats_of(reply) > 0)
        busy[reply_tag[reply]] = 1'b1;
    return busy;
  endfunction

  // Choose the tag of the next descriptor, or return 0 to wait until one is free. A rotating tag follows the last
  // one offered, a preferred tag is tried first, and a fixed tag waits until it is free. A stream starts from the
  // tag of its first reply, so that a set keeps the tags of its case files unless one is taken.
  function automatic bit choose_tag(int number, output logic [3:0] tag);
    logic [15:0] taken;
    logic [3:0] first;
    int rule;
    rule = tag_rule[number % reply_total];
    taken = busy_tags(number);
    if (tag_offered)
      taken[last_tag] = 1'b1;
    tag = own_tag(number);
    if (rule == FIXED_TAG)
      return !taken[tag];
    first = (rule == PREFER_TAG || number == 0) ? own_tag(number) : last_tag + 4'd1;
    for (int i = 0; i < 16; i++) begin
      tag = first + 4'(i);
      if (!taken[tag])
        return 1;
    end
    return 0;
  endfunction

  function automatic logic [3:0] own_tag(int number);
    return descriptors[number % reply_total][59:56];
  endfunction

  function automatic logic [63:0] descriptor_of(int number);
    logic [63:0] descriptor;
    descriptor = descriptors[number % reply_total];
    descriptor[59:56] = reply_tag[number];
    return descriptor;
  endfunction

  function automatic logic [63:0] expected_of(int number, int beat);
    logic [63:0] result;
    result = expected[2 * (number % reply_total) + beat];
    if (beat == 0)
      result[57:54] = reply_tag[number];
    else
      result[60:57] = reply_tag[number];
    return result;
  endfunction

  // Move every header by the reply's change of tag, so that a header with a deliberately wrong tag stays wrong
  function automatic logic [32:0] window_beat_of(int beat);
    logic [32:0] word;
    int reply;
    word = window_beats[beat % beat_total];
    reply = beat_reply(beat);
    if (word[32])
      word[23:20] += reply_tag[reply] - own_tag(reply);
    return word;
  endfunction

  function automatic int reply_limit();
    int limit;
    limit = repeat_set ? 32'h7FFF_FFFF : reply_total;
    return offer_limit < limit ? offer_limit : limit;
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

    // Offer the next descriptor once a tag is free for it
    if (!desc_valid || desc_ready) begin
      if (desc_gap > 0)
        desc_gap--;
      if (streaming && desc_gap == 0 && desc_next < reply_limit() && choose_tag(desc_next, chosen_tag)) begin
        reply_tag[desc_next] = chosen_tag;
        last_tag = chosen_tag;
        tag_offered = 1;
        desc_valid <= 1'b1;
        desc_data <= descriptor_of(desc_next);
        desc_number <= desc_next;
        desc_serial <= serial_base + desc_next;
        desc_expect0 <= expected_of(desc_next, 0);
        desc_expect1 <= expected_of(desc_next, 1);
        desc_offered = desc_next + 1;
        if (desc_gap_percent > 0 && random_below(100) < desc_gap_percent)
          desc_gap = 1 + random_below(gap_limit);
      end else begin
        if (streaming && desc_gap == 0 && desc_next < reply_limit())
          tag_waits++;
        desc_valid <= 1'b0;
      end
    end

    // Offer the next window beat once the descriptor of its reply has been transferred
    if (!win_valid || win_ready) begin
      if (win_gap > 0)
        win_gap--;
      win_number <= next_beat_reply();
      if (win_gap == 0 && !hold_windows && next_beat_reply() < desc_accepted) begin
        win_valid <= 1'b1;
        win_serial <= serial_base + next_beat_reply();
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

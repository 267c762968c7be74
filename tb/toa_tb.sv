// TOA engine testbench
module toa_tb;
  import toa_tb_pkg::*;

  // Ring clock periods. Template loads run the ring at 25 ns, because 512 TMPL_DATA packets at the
  // specified 100 ns would dominate the run time; register and reset tests run it at 100 ns.
  localparam real RING_FAST_NS = 25.0;
  localparam real RING_SPEC_NS = 100.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  real clk_period = 12.195;
  real ring_period = RING_FAST_NS;
  real clk_edge_time = 0.0;
  real ring_edge_time = 0.0;

  // Detector links
  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic        win_valid;
  logic        win_ready;
  logic        win_header;
  logic [31:0] win_data;
  int          desc_number;
  int          desc_serial;
  logic [63:0] desc_expect0;
  logic [63:0] desc_expect1;
  int          win_number;
  int          win_serial;

  // Result link
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;

  // Ring
  logic       ring_in_valid;
  logic [7:0] ring_in_data;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  // Scan, held off. The ring test raises test_mode around one ring reset.
  logic       test_mode = 1'b0;
  logic [8:0] scan_out;

  toa_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_header     (win_header),
    .win_data       (win_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  toa_detector detector (
    .clk          (clk),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_header   (win_header),
    .win_data     (win_data),
    .desc_number  (desc_number),
    .desc_serial  (desc_serial),
    .desc_expect0 (desc_expect0),
    .desc_expect1 (desc_expect1),
    .win_number   (win_number),
    .win_serial   (win_serial)
  );

  toa_host host (
    .clk       (clk),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  toa_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  toa_checker scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .desc_number    (desc_number),
    .desc_serial    (desc_serial),
    .desc_expect0   (desc_expect0),
    .desc_expect1   (desc_expect1),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_number     (win_number),
    .win_serial     (win_serial),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_out_valid (ring_out_valid)
  );

  string test_name = "";
  string cases = "tests/cases";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  real watchdog_us = 3000.0;
  logic [31:0] template_words [512];

  function automatic int random_below(int limit);
    return int'(next_random(random_state) % limit);
  endfunction

  function automatic real random_fraction(real low, real high);
    return low + (high - low) * real'(random_below(10000)) / 10000.0;
  endfunction

  function automatic real maximum(real a, real b);
    return a > b ? a : b;
  endfunction

  // Minimum reset lengths of the specification
  function automatic real core_reset_minimum();
    return maximum(4.0 * ring_period, 4.0 * clk_period);
  endfunction

  function automatic real ring_reset_minimum();
    return 4.0 * ring_period;
  endfunction

  // Move a reset edge off both clock edges, so that its synchronizer takes it in a known cycle
  task automatic clear_of_edges();
    real now;
    for (int i = 0; i < 200; i++) begin
      now = $realtime;
      if (now - clk_edge_time > 0.4 && clk_edge_time + clk_period / 2.0 - now > 0.4 &&
          now - ring_edge_time > 0.4 && ring_edge_time + ring_period / 2.0 - now > 0.4)
        return;
      #0.1;
    end
  endtask

  task automatic pulse_core_reset(real length);
    clear_of_edges();
    rst_n = 1'b0;
    note($sformatf("rst_n low for %0.1f ns", length));
    #(length);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(real length);
    clear_of_edges();
    ring_rst_n = 1'b0;
    note($sformatf("ring_rst_n low for %0.1f ns", length));
    #(length);
    clear_of_edges();
    ring_rst_n = 1'b1;
  endtask

  // Wait until the ring node has left reset and seen ring_in_valid at 0, so that a packet sent next is served
  task automatic ring_node_ready();
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic power_up();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(2.0 * core_reset_minimum());
    clear_of_edges();
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge clk);
    note("power-up reset released");
  endtask

  // Register helpers
  task automatic start_run();
    scoreboard.run_known_zero = 0;
    ring.write(CTRL, 32'h1);
  endtask

  task automatic stop_run();
    ring.write(CTRL, 32'h0);
    scoreboard.run_known_zero = 1;
  endtask

  task automatic configure();
    note($sformatf("configure WEIGHT_CFG 0x%0h ENERGY_FLOOR 0x%0h", detector.config_words[0], detector.config_words[1]));
    ring.write(WEIGHT_CFG, detector.config_words[0]);
    ring.write(ENERGY_FLOOR, detector.config_words[1]);
    ring.expect_register(WEIGHT_CFG, detector.config_words[0] & 32'hFFF, "WEIGHT_CFG");
    ring.expect_register(ENERGY_FLOOR, detector.config_words[1], "ENERGY_FLOOR");
  endtask

  task automatic load_template(string name);
    real saved_period;
    logic [31:0] status;
    for (int i = 0; i < 512; i++)
      template_words[i] = 32'hFFFF_FFFF;
    $readmemh({cases, "/", name, ".hex"}, template_words);
    if (template_words[511] == 32'hFFFF_FFFF && template_words[510] == 32'hFFFF_FFFF)
      fail($sformatf("%s/%s.hex holds fewer than 512 words", cases, name));
    saved_period = ring_period;
    // Keep the specified ring period with +ring_spec, which the power run sets,
    // so that the ring never runs faster than its SDC period there.
    if (!$test$plusargs("ring_spec"))
      ring_period = RING_FAST_NS;
    note($sformatf("loading %s over the ring", name));
    ring.write(TMPL_ADDR, 32'h0);
    for (int i = 0; i < 512; i++)
      ring.write(TMPL_DATA, template_words[i]);
    ring.expect_register(TMPL_ADDR, 32'h0, "TMPL_ADDR after 512 template writes");
    ring.read(STATUS, status);
    check(status[1] == 1'b0, $sformatf("template write dropped during the load of %s", name));
    ring_period = saved_period;
    note($sformatf("%s loaded", name));
  endtask

  task automatic wait_status_idle(int timeout_packets);
    logic [31:0] status;
    for (int i = 0; i < timeout_packets; i++) begin
      ring.read(STATUS, status);
      if (status[0])
        return;
    end
    fail("STATUS idle did not return to 1");
  endtask

  // Wait until every offered descriptor is accepted and answered
  task automatic wait_answered(int timeout_cycles);
    int idle_cycles;
    idle_cycles = 0;
    while (!(detector.drained() && scoreboard.quiet())) begin
      @(posedge clk);
      idle_cycles++;
      if (idle_cycles > timeout_cycles) begin
        fail($sformatf("%0d replies still outstanding after %0d cycles", scoreboard.pending.size(), timeout_cycles));
        return;
      end
    end
  endtask

  task automatic wait_replies(int count, int timeout_cycles);
    int target;
    target = scoreboard.answered_total + count;
    for (int i = 0; i < timeout_cycles && scoreboard.answered_total < target; i++)
      @(posedge clk);
    check(scoreboard.answered_total >= target, $sformatf("fewer than %0d replies answered in %0d cycles", count, timeout_cycles));
  endtask

  // Stop offering new descriptors and wait until the last offered one is taken
  task automatic stop_stream(int timeout_cycles);
    detector.streaming = 0;
    for (int i = 0; i < timeout_cycles && desc_valid; i++)
      @(posedge clk);
    check(!desc_valid, "descriptor not accepted after the stream stopped");
  endtask

  // Play one case set from start to end
  task automatic play_set(string name);
    detector.load(cases, name);
    scoreboard.set_name = name;
    configure();
    start_run();
    detector.streaming = 1;
    note($sformatf("playing set %s", name));
    for (int i = 0; i < 2000000 && detector.desc_accepted < detector.reply_total; i++)
      @(posedge clk);
    detector.streaming = 0;
    wait_answered(200000);
    check(scoreboard.answered >= detector.reply_total, $sformatf("set %s: %0d of %0d replies answered",
                                                              name, scoreboard.answered, detector.reply_total));
    note($sformatf("set %s done", name));
  endtask

  // Compare the counters and STATUS with what the bench saw since the last core reset
  task automatic end_checks(bit sticky);
    logic [31:0] value;
    ring.read(STATUS, value);
    check(value == {30'd0, sticky, 1'b1}, $sformatf("STATUS reads 0x%0h at the end, expected 0x%0h", value, {sticky, 1'b1}));
    ring.expect_register(REPLY_COUNT, scoreboard.answered, "REPLY_COUNT");
    ring.expect_register(MALFORMED_COUNT, scoreboard.malformed, "MALFORMED_COUNT");
    check(scoreboard.quiet(), "replies outstanding at the end");
  endtask

  task automatic set_traffic(int desc_gap, int win_gap, int host_mode, int ready_percent);
    detector.desc_gap_percent = desc_gap;
    detector.win_gap_percent = win_gap;
    detector.gap_limit = 12;
    host.mode = host_mode;
    host.ready_percent = ready_percent;
  endtask

  // Sustained 16-pulse workload with the host always ready
  task automatic test_workload();
    int figure;
    // Run the ring at its specified period, so that power is judged at it. The
    // template load still runs fast, and the power window starts after it.
    ring_period = RING_SPEC_NS;
    load_template("template_a");
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    set_traffic(0, 0, 0, 100);
    play_set("workload");
    figure = scoreboard.cycles_per_reply(detector.reply_total / 4);
    check(figure > 0, "too few replies to measure the reply spacing");
    $display("FIGURE cycles_per_reply %0d", figure);
    end_checks(0);
  endtask

  task automatic test_mixed();
    load_template("template_a");
    set_traffic(30, 30, 1, 85);
    play_set("mixed");
    end_checks(0);
  endtask

  task automatic test_backpressure();
    load_template("template_a");
    set_traffic(10, 10, 2, 50);
    host.stall_chance = 1500;
    play_set("mixed");
    stop_run();
    wait_status_idle(100);
    play_set("multipath");
    end_checks(0);
  endtask

  // Check that a template write is dropped and sets the sticky bit
  task automatic dropped_template_write(string when);
    logic [31:0] status;
    ring.write(TMPL_ADDR, 32'h103);
    ring.write(TMPL_DATA, 32'h7FFF_8001);
    ring.expect_register(TMPL_ADDR, 32'h103, {"TMPL_ADDR after a template write ", when});
    ring.read(STATUS, status);
    check(status[1] == 1'b1, {"STATUS bit 1 not set by a template write ", when});
    ring.write(STATUS, 32'h2);
    ring.read(STATUS, status);
    check(status[1] == 1'b0, "STATUS bit 1 not cleared by writing 1");
  endtask

  task automatic test_reload();
    logic [31:0] status;
    load_template("template_a");
    set_traffic(20, 20, 1, 90);
    detector.load(cases, "mixed");
    scoreboard.set_name = "mixed";
    configure();
    start_run();
    detector.streaming = 1;
    wait_replies(4, 100000);
    dropped_template_write("while running");

    // Clear run with replies held
    stop_stream(20000);
    stop_run();
    ring.read(STATUS, status);
    if (!status[0])
      dropped_template_write("while replies are held");
    else
      note("engine idle before the held-reply case, skipped");
    wait_status_idle(2000);
    check(detector.drained() && scoreboard.quiet(), "STATUS idle is 1 while replies are outstanding");
    end_checks(0);

    load_template("template_b");
    play_set("reload");
    end_checks(0);

    // Fit on a template too faint to give information
    stop_run();
    wait_status_idle(100);
    load_template("template_c");
    play_set("faint");
    end_checks(0);

    // Fit on an inverted template, where the signal sums lie far below 0
    stop_run();
    wait_status_idle(100);
    load_template("template_d");
    play_set("inverted");
    end_checks(0);
  endtask

  task automatic test_multipath();
    load_template("template_a");
    set_traffic(10, 10, 1, 90);
    play_set("multipath");
    stop_run();
    wait_status_idle(100);
    play_set("fullscale");
    end_checks(0);
  endtask

  task automatic test_malformed();
    load_template("template_a");
    set_traffic(20, 20, 1, 90);
    play_set("malformed");
    stop_run();
    wait_status_idle(100);

    // Play the header chain without gaps, so that the beats behind each breaking header fill the beat buffer
    set_traffic(0, 0, 0, 100);
    play_set("breaks");
    stop_run();
    wait_status_idle(100);

    set_traffic(20, 20, 1, 90);
    play_set("fullscale");
    end_checks(0);

    // Compose streams from the short replies of the fullscale set
    set_traffic(0, 0, 0, 100);
    test_stale_pulse();
    end_checks(0);
    set_traffic(10, 10, 1, 90);
    test_tags_taken();
    end_checks(0);
  endtask

  // Compose streams
  task automatic load_list(string name, bench_reply list [$]);
    detector.load_list(name, list);
    scoreboard.set_name = name;
  endtask

  function automatic logic [63:0] random_descriptor(logic [3:0] tag, logic [4:0] count);
    return {4'(random_below(16)), tag, 3'd0, count, 16'(random_below(65536)), 32'(next_random(random_state))};
  endfunction

  function automatic void add_pulse(bench_reply reply, logic [3:0] tag, int samples);
    reply.beats.push_back(header_beat(16'(random_below(40000)), 4'd0, tag));
    for (int i = 0; i < samples; i++)
      reply.beats.push_back({1'b0, next_random(random_state)});
  endfunction

  // Drop a stream that stalls, and reset the core, so that the phases after it start clean
  task automatic abandon_stream(string what);
    note($sformatf("%s: stream stalled, dropping it under a core reset", what));
    clear_of_edges();
    rst_n = 1'b0;
    detector.abandon();
    #(core_reset_minimum());
    clear_of_edges();
    rst_n = 1'b1;
    recover_core(0, 0);
  endtask

  function automatic bit list_done();
    return detector.desc_accepted == detector.reply_total && detector.drained() && scoreboard.quiet();
  endfunction

  // Wait until every reply of the stream is answered, or drop the stream
  task automatic finish_list(string what, int timeout_cycles);
    int cycles;
    cycles = 0;
    while (!list_done() && cycles < timeout_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (list_done()) begin
      note($sformatf("%s: every reply answered", what));
      return;
    end
    fail($sformatf("%s: stalled with %0d of %0d descriptors and %0d of %0d window beats sent, %0d replies held",
                   what, detector.desc_accepted, detector.reply_total, detector.beat_next, detector.beat_total,
                   scoreboard.pending.size()));
    abandon_stream(what);
  endtask

  // Append a cut reply, a malformed descriptor followed by pulse 0 of its tag and a few sample beats, a malformed
  // descriptor without beats, and a reply that takes the tag of the first malformed one. The one without beats
  // goes between the two, because consecutive replies must differ in tag.
  function automatic void add_tag_reuse(ref bench_reply list [$], input logic [3:0] tag, input int cut_reply,
                                        input int kept_beats, input int samples, input logic [4:0] count,
                                        input int reuse_reply);
    bench_reply reply;

    // Cut reply, answered as malformed
    reply = detector.reply_of_set(cut_reply);
    while (reply.beats.size() > kept_beats)
      void'(reply.beats.pop_back());
    reply.retag(tag);
    reply.answer[0] = malformed_beat0(reply.descriptor);
    reply.answer[1] = malformed_beat1(reply.descriptor);
    reply.tag_rule = FIXED_TAG;
    list.push_back(reply);

    // Malformed descriptor with pulse 0 of its tag
    reply = malformed_reply(random_descriptor(tag + 4'd1, count), FIXED_TAG);
    add_pulse(reply, tag + 4'd1, samples);
    list.push_back(reply);

    // Malformed descriptor without beats
    list.push_back(malformed_reply(random_descriptor(tag + 4'd2, 5'd0), FIXED_TAG));

    // Reply with the tag of the malformed pulse, whose beats must not be taken from it
    reply = detector.reply_of_set(reuse_reply);
    reply.retag(tag + 4'd1);
    reply.tag_rule = FIXED_TAG;
    list.push_back(reply);
  endfunction

  // A reply whose last pulse never comes, then a malformed descriptor with the start of a pulse of its tag, then
  // a descriptor that takes that tag once those beats are sent. Capture must drop the malformed descriptor's
  // beats, because they came before the descriptor that carries their tag.
  task automatic test_stale_pulse();
    bench_reply list [$];
    bench_reply reply;
    logic [3:0] tag;
    logic [4:0] counts [3] = '{5'd0, 5'd17, 5'd31};
    note("cut reply, then a malformed descriptor with the start of a pulse of its tag, then that tag reused");
    detector.load(cases, "fullscale");
    tag = detector.last_tag;
    for (int samples = 1; samples <= 3; samples++) begin
      add_tag_reuse(list, tag + 4'd1, 8 + samples, detector.beats_of(8 + samples) - 9, samples, counts[samples - 1],
                    11 + samples);
      tag += 4'd2;
    end

    list.push_back(detector.reply_of_set(15));
    load_list("stale pulse", list);
    detector.streaming = 1;
    finish_list("stale pulse", 40000);
    detector.streaming = 0;

    // Repeat with a chain of replies cut after their first header, whose descriptors are sent before any beat.
    // Each header then breaks the reply before it and waits a cycle at the head of the beat buffer, so that the
    // malformed pulse is still buffered when the first beat of the reply that reuses its tag is taken. The
    // malformed pulse is a header alone, because with sample beats behind it that reply comes a cycle too late.
    // The first reply of the chain keeps 0 to 3 sample beats, so that the malformed header takes each place of
    // the beat buffer in turn.
    for (int shift = 0; shift < 4; shift++) begin
      note($sformatf("the same behind a chain of replies cut after their first header, shifted by %0d beats", shift));
      detector.load(cases, "fullscale");
      list.delete();
      tag = detector.last_tag;
      for (int i = 0; i < 4; i++) begin
        reply = detector.reply_of_set(9 + i);
        while (reply.beats.size() > (i == 0 ? 1 + shift : 1))
          void'(reply.beats.pop_back());
        reply.retag(tag + 4'd1 + 4'(i));
        reply.answer[0] = malformed_beat0(reply.descriptor);
        reply.answer[1] = malformed_beat1(reply.descriptor);
        reply.tag_rule = FIXED_TAG;
        list.push_back(reply);
      end
      add_tag_reuse(list, tag + 4'd5, 13, 1, 0, 5'd20, 14);
      list.push_back(detector.reply_of_set(15));
      load_list($sformatf("stale pulse behind breaks %0d", shift), list);
      detector.hold_windows = 1;
      detector.streaming = 1;
      for (int i = 0; i < 20000 && detector.desc_accepted < 7; i++)
        @(posedge clk);
      check(detector.desc_accepted == 7, $sformatf("%0d of the 7 descriptors before the reused tag accepted",
                                                   detector.desc_accepted));
      detector.hold_windows = 0;
      finish_list($sformatf("stale pulse behind breaks %0d", shift), 40000);
      detector.streaming = 0;
    end
  endtask

  // Sixteen malformed descriptors, one of each tag, each followed by a pulse of its tag, then well-formed replies
  // that must wait for a free tag. The beats are held back until the malformed descriptors are answered, so
  // capture must take and drop them with no reply held.
  task automatic test_tags_taken();
    bench_reply list [$];
    bench_reply reply;
    logic [3:0] tag;
    logic [4:0] counts [4] = '{5'd0, 5'd17, 5'd24, 5'd31};
    int wells [6] = '{9, 10, 13, 14, 22, 25};
    int waits;
    int target;
    note("sixteen malformed descriptors, each with a pulse of its tag, then replies that wait for a free tag");
    detector.load(cases, "fullscale");
    tag = detector.last_tag;
    for (int i = 0; i < 16; i++) begin
      tag += 4'd1;
      reply = malformed_reply(random_descriptor(tag, counts[i % 4]), FIXED_TAG);
      add_pulse(reply, tag, 8);
      list.push_back(reply);
    end
    foreach (wells[i])
      list.push_back(detector.reply_of_set(wells[i]));
    load_list("tags taken", list);

    // Send the malformed descriptors with the window stream held
    waits = detector.tag_waits;
    target = scoreboard.answered_total + 16;
    detector.hold_windows = 1;
    detector.streaming = 1;
    for (int i = 0; i < 20000 && scoreboard.answered_total < target; i++)
      @(posedge clk);
    repeat (50) @(posedge clk);
    check(scoreboard.answered_total >= target && detector.desc_accepted == 16,
          $sformatf("tags taken: %0d descriptors sent and %0d answered, expected 16 malformed answered first",
                    detector.desc_accepted, scoreboard.answered_total + 16 - target));
    check(detector.tag_waits > waits && !desc_valid, "tags taken: the detector did not wait for a free tag");
    note($sformatf("tags taken: 16 malformed descriptors answered, the detector has waited %0d cycles for a tag",
                   detector.tag_waits - waits));

    // Release the beats
    detector.hold_windows = 0;
    finish_list("tags taken", 60000);
    detector.streaming = 0;
  endtask

  // Read CTRL first, then restore the configuration and the run bit
  task automatic recover_core(bit check_values, bit catch_up = 1);
    logic [31:0] value;
    ring.read(CTRL, value);
    check(value == 32'h0, $sformatf("CTRL reads 0x%0h after a core reset", value));
    if (check_values) begin
      ring.expect_register(STATUS, 32'h1, "STATUS after a core reset");
      ring.expect_register(TMPL_ADDR, 32'h0, "TMPL_ADDR after a core reset");
      ring.expect_register(WEIGHT_CFG, WEIGHT_CFG_RESET, "WEIGHT_CFG after a core reset");
      ring.expect_register(ENERGY_FLOOR, ENERGY_FLOOR_RESET, "ENERGY_FLOOR after a core reset");
      ring.expect_register(REPLY_COUNT, 32'h0, "REPLY_COUNT after a core reset");
      ring.expect_register(MALFORMED_COUNT, 32'h0, "MALFORMED_COUNT after a core reset");
    end
    ring.write(WEIGHT_CFG, detector.config_words[0]);
    ring.write(ENERGY_FLOOR, detector.config_words[1]);
    start_run();
    if (catch_up)
      wait_caught_up(100000);
  endtask

  // Wait until the window stream has reached the first reply accepted after a core reset, so that the next
  // reset cuts a reply that capture stores rather than beats that it drops
  task automatic wait_caught_up(int timeout_cycles);
    for (int i = 0; i < timeout_cycles && detector.streaming && !(scoreboard.first_accepted >= 0 &&
         detector.next_beat_reply() >= scoreboard.first_accepted); i++)
      @(posedge clk);
    check(!detector.streaming || (scoreboard.first_accepted >= 0 && detector.next_beat_reply() >= scoreboard.first_accepted),
          "window stream did not reach the first reply accepted after a core reset");
  endtask

  // Start a set that repeats until the stream is stopped
  task automatic start_endless(string name);
    detector.load(cases, name);
    detector.repeat_set = 1;
    scoreboard.set_name = name;
    configure();
    start_run();
    detector.streaming = 1;
  endtask

  task automatic finish_endless();
    stop_stream(200000);
    wait_answered(200000);
    end_checks(0);
  endtask

  task automatic wait_window_beat(int number, int beat, int timeout_cycles);
    int index;
    index = detector.beat_index(number, beat);
    for (int i = 0; i < timeout_cycles && detector.beat_next <= index; i++)
      @(posedge clk);
    check(detector.beat_next > index, $sformatf("window beat %0d of reply %0d not taken", beat, number));
  endtask

  // Core reset at random beats of a reply and between the two result beats
  task automatic test_core_reset();
    int number;
    int beat;
    load_template("template_a");
    set_traffic(15, 10, 1, 90);
    start_endless("workload");
    wait_replies(2, 100000);

    for (int trial = 0; trial < 4; trial++) begin
      number = detector.next_beat_reply() + 1;
      beat = random_below(detector.beats_of(number));
      wait_window_beat(number, beat, 100000);
      #(random_fraction(0.1, 0.9) * clk_period);
      note($sformatf("core reset after window beat %0d of reply %0d", beat, number));
      pulse_core_reset(core_reset_minimum() * random_fraction(1.0, 3.0));
      recover_core(trial == 0);
      wait_replies(3, 100000);
    end

    host.hold_after_beat0 = 1;
    for (int i = 0; i < 100000 && !host.holding; i++)
      @(posedge clk);
    repeat (1 + random_below(20)) @(posedge clk);
    #(random_fraction(0.1, 0.9) * clk_period);
    check(scoreboard.holding_beat0, "no result beat 0 waiting for its beat 1");
    note("core reset between the two result beats");
    pulse_core_reset(core_reset_minimum());
    host.release_hold();
    recover_core(0);
    check(scoreboard.orphans > 0, "no orphaned beat 0 after the reset between result beats");
    wait_replies(6, 100000);
    test_resets_before_beats();
    finish_endless();
    note($sformatf("%0d replies lost to core resets, %0d orphaned beat 0", scoreboard.lost, scoreboard.orphans));
    test_tag_after_reset();
    end_checks(0);
  endtask

  // Two core resets, each while eight replies are held and none of their beats has been sent. Sixteen replies
  // then have beats to send, every tag is taken, and the detector must wait until capture has dropped some.
  task automatic test_resets_before_beats();
    int waits;
    int target;
    note("two core resets, each with eight replies held and none of their beats sent");
    stop_stream(20000);
    wait_answered(200000);
    detector.hold_windows = 1;
    for (int round = 0; round < 2; round++) begin
      detector.streaming = 1;
      for (int i = 0; i < 20000 && scoreboard.pending.size() < 8; i++)
        @(posedge clk);
      check(scoreboard.pending.size() == 8, $sformatf("%0d replies held before core reset %0d, expected 8",
                                                       scoreboard.pending.size(), round + 1));
      repeat (1 + random_below(20)) @(posedge clk);
      #(random_fraction(0.1, 0.9) * clk_period);
      note($sformatf("core reset %0d with %0d replies held and their beats not sent", round + 1,
                     scoreboard.pending.size()));
      pulse_core_reset(core_reset_minimum());
      recover_core(0, 0);
    end

    // Every tag now has beats to send
    waits = detector.tag_waits;
    repeat (100) @(posedge clk);
    check(detector.tag_waits > waits && scoreboard.accepted == 0,
          "a descriptor was sent while sixteen replies had beats to send");
    note($sformatf("detector waits for a tag with %0d replies' beats to send",
                   detector.desc_offered - detector.next_beat_reply()));

    // Release the beats, which capture drops, and check the replies after them
    target = scoreboard.answered_total + 4;
    detector.hold_windows = 0;
    for (int i = 0; i < 60000 && scoreboard.answered_total < target; i++)
      @(posedge clk);
    if (scoreboard.answered_total < target) begin
      fail($sformatf("%0d replies answered after two core resets with sixteen replies' beats to send, expected 4",
                     scoreboard.answered_total + 4 - target));
      abandon_stream("resets before beats");
    end
  endtask

  // Replies A and B, a core reset, then C, whose tag the detector chooses while the beats of A and B are still
  // to be sent. C prefers the tag of A and must be given another.
  task automatic test_tag_after_reset();
    bench_reply list [$];
    logic [3:0] first_tag;
    note("replies A and B, a core reset, then C preferring the tag of A");
    detector.load(cases, "mixed");
    first_tag = detector.last_tag == 4'd3 ? 4'd5 : 4'd3;
    list.push_back(detector.reply_of_set(19));
    list.push_back(detector.reply_of_set(16));
    list.push_back(detector.reply_of_set(20));
    list.push_back(detector.reply_of_set(11));
    list[0].retag(first_tag);
    list[0].tag_rule = FIXED_TAG;
    list[1].retag(4'd9);
    list[1].tag_rule = FIXED_TAG;
    list[2].retag(first_tag);
    list[2].tag_rule = PREFER_TAG;
    load_list("tag after reset", list);

    // Send A and B with their beats held
    detector.hold_windows = 1;
    detector.offer_limit = 2;
    detector.streaming = 1;
    for (int i = 0; i < 20000 && detector.desc_accepted < 2; i++)
      @(posedge clk);
    check(detector.desc_accepted == 2, "replies A and B not accepted");
    pulse_core_reset(core_reset_minimum());
    recover_core(0, 0);

    // Send C, then the beats of A, B and C
    detector.offer_limit = 3;
    for (int i = 0; i < 20000 && detector.desc_accepted < 3; i++)
      @(posedge clk);
    check(detector.desc_accepted == 3, "reply C not accepted after the core reset");
    note($sformatf("A has tag %0d, B tag %0d, C tag %0d", detector.reply_tag[0], detector.reply_tag[1],
                   detector.reply_tag[2]));
    check(detector.reply_tag[2] != detector.reply_tag[0], "C carries the tag of A while A has beats to send");
    detector.offer_limit = 32'h7FFF_FFFF;
    detector.hold_windows = 0;
    finish_list("tag after reset", 40000);
    detector.streaming = 0;
  endtask

  // Round trip of a packet, from driving byte 0 to taking the last returned byte, in ring cycles
  task automatic measure_round_trip(output int edges);
    logic [63:0] packet;
    packet = ring.make_packet(0, ID, 32'h0);
    ring.discard_returns();
    ring.send(packet);
    for (int i = 0; i < ring.return_timeout && ring.returned.size() == 0; i++)
      @(posedge ring_clk);
    edges = 0;
    if (ring.returned.size() == 0) begin
      fail("round-trip packet not returned");
      return;
    end
    ring.check_served("round-trip read of ID", packet, ring.returned[0].bytes, 1);
    edges = int'((ring.returned[0].time_ns - ring.byte0_time) / ring_period);
    ring.returned.delete();
    note($sformatf("a register read takes %0d ring cycles from byte 0 to the last returned byte", edges));
  endtask

  // Send a TMPL_ADDR access and reset the ring before edge c after the node takes byte 0
  task automatic ring_reset_trial(bit write, int c, logic [31:0] value, output bit whole);
    logic [63:0] packet;
    packet = ring.make_packet(write, TMPL_ADDR, write ? value : 32'h0);
    ring.partial_allowed = 1;
    ring.discard_returns();
    fork
      ring.send(packet);
      begin
        @(ring.byte0_driven);
        repeat (c) @(posedge ring_clk);
        #(random_fraction(0.1, 0.9) * ring_period);
        pulse_ring_reset(ring_reset_minimum());
      end
    join
    ring_node_ready();
    whole = 0;
    foreach (ring.returned[i])
      if (ring.returned[i].length == 8)
        whole = 1;
    ring.returned.delete();
    ring.partial_allowed = 0;
  endtask

  // Ring reset in each ring cycle of a register write and of a read, with traffic running
  task automatic test_ring_reset();
    int edges;
    bit whole;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit write;
    load_template("template_a");
    ring_period = RING_SPEC_NS;
    set_traffic(15, 15, 1, 90);
    start_endless("workload");
    measure_round_trip(edges);
    old_value = 32'h011;
    ring.write(TMPL_ADDR, old_value);

    for (bit [1:0] pass = 0; pass < 2; pass++) begin
      write = !pass[0];
      note($sformatf("ring reset in each cycle of a register %s", write ? "write" : "read"));
      for (int c = 0; c <= edges; c++) begin
        new_value = (old_value + 32'h0A5 + c) & 32'h1FF;
        ring_reset_trial(write, c, new_value, whole);
        check(!whole || c >= edges, $sformatf("packet returned whole although ring reset cut it at cycle %0d", c));
        ring.read(TMPL_ADDR, value);
        if (write && c <= 7)
          check(value == old_value, $sformatf("TMPL_ADDR 0x%0h after a ring reset at byte %0d of a write, expected 0x%0h",
                                              value, c, old_value));
        else if (write)
          check(value == old_value || value == new_value,
                $sformatf("TMPL_ADDR 0x%0h after a ring reset at cycle %0d of a write, expected 0x%0h or 0x%0h",
                          value, c, old_value, new_value));
        else
          check(value == old_value, $sformatf("TMPL_ADDR 0x%0h after a ring reset at cycle %0d of a read, expected 0x%0h",
                                              value, c, old_value));
        old_value = value;
      end
    end

    ring.expect_register(CTRL, 32'h1, "CTRL after ring resets");
    ring.expect_register(WEIGHT_CFG, detector.config_words[0] & 32'hFFF, "WEIGHT_CFG after ring resets");
    ring.expect_register(ENERGY_FLOOR, detector.config_words[1], "ENERGY_FLOOR after ring resets");
    wait_replies(4, 100000);
    finish_endless();
  endtask

  // Core reset, ring reset or both, overlapping, each at its minimum length
  localparam int CORE = 0;
  localparam int RING = 1;
  localparam int BOTH = 2;

  task automatic reset_kind(int kind, output real core_end, output real ring_start);
    real offset;
    core_end = 0.0;
    ring_start = 1.0e12;
    if (kind == CORE) begin
      pulse_core_reset(core_reset_minimum());
      core_end = $realtime;
    end else if (kind == RING) begin
      ring_start = $realtime;
      pulse_ring_reset(ring_reset_minimum());
    end else begin
      offset = random_fraction(0.0, 0.9) * ring_reset_minimum();
      fork
        begin
          if (random_below(2) == 0)
            #(offset);
          pulse_core_reset(core_reset_minimum());
          core_end = $realtime;
        end
        begin
          if (random_below(2) == 0)
            #(offset);
          ring_start = $realtime;
          pulse_ring_reset(ring_reset_minimum());
        end
      join
    end
  endtask

  function automatic string kind_name(int kind);
    return kind == CORE ? "core reset" : kind == RING ? "ring reset" : "core and ring reset";
  endfunction

  // After the resets, the first packet goes out as soon as the node may take it
  task automatic recover_kind(int kind, bit wait_node);
    if (kind != CORE && wait_node)
      ring_node_ready();
    if (kind == RING)
      ring.expect_register(CTRL, 32'h1, "CTRL after a ring reset alone");
    else
      recover_core(0);
  endtask

  // One reset trial on a TMPL_ADDR access, with the reset starting before edge c after byte 0
  task automatic transfer_trial(int kind, bit write, int c);
    logic [63:0] packet;
    logic [63:0] reply;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    real byte7_time;
    real core_end;
    real ring_start;
    bit received;
    bit core_status;
    string what;
    old_value = 1 + random_below(511);
    new_value = (old_value + 1 + random_below(510)) % 512;
    if (new_value == 0)
      new_value = 1;
    ring.write(TMPL_ADDR, old_value);
    what = $sformatf("%s at cycle %0d of a %s", kind_name(kind), c, write ? "write" : "read");
    packet = ring.make_packet(write, TMPL_ADDR, write ? new_value : 32'h0);
    ring.partial_allowed = kind != CORE;
    ring.discard_returns();
    byte7_time = 0.0;
    fork
      ring.send(packet);
      begin
        @(ring.byte0_driven);
        byte7_time = $realtime + 8.0 * ring_period;
        repeat (c) @(posedge ring_clk);
        #(random_fraction(0.1, 0.9) * ring_period);
        reset_kind(kind, core_end, ring_start);
      end
    join

    // Core reset alone: the packet returns, with status bit 0 when the access was cut off
    if (kind == CORE) begin
      ring.await_return(reply, received, ring.return_timeout);
      check(received, {"packet not returned after a ", what});
      if (received)
        ring.check_served(what, packet, reply, !write);
      core_status = reply[48 + STATUS_CORE_RESET];
      if (core_end + 3.0 * ring_period < byte7_time)
        check(!core_status, {"status bit 0 set although the core left reset before the packet ended, ", what});
      if (!write && !core_status && core_end + 3.0 * ring_period < byte7_time)
        check(reply[47:16] == 32'h0, $sformatf("read data 0x%0h after a %s, expected the reset value", reply[47:16], what));
      else if (!write && !core_status)
        check(reply[47:16] == old_value || reply[47:16] == 32'h0,
              $sformatf("read data 0x%0h after a %s, expected 0x%0h or 0", reply[47:16], what, old_value));
      recover_kind(kind, 1);
      ring.read(TMPL_ADDR, value);
      if (write && !core_status && core_end + 3.0 * ring_period < byte7_time)
        check(value == new_value, $sformatf("TMPL_ADDR 0x%0h after a %s, expected 0x%0h", value, what, new_value));
      else if (write && !core_status)
        check(value == new_value || value == 32'h0,
              $sformatf("TMPL_ADDR 0x%0h after a %s, expected 0x%0h or 0", value, what, new_value));
      else
        check(value == 32'h0, $sformatf("TMPL_ADDR 0x%0h after a %s, expected 0", value, what));
    end else begin
      ring_node_ready();
      foreach (ring.returned[i])
        check(ring.returned[i].length < 8 || ring.returned[i].time_ns < ring_start,
              {"packet returned whole after a ", what});
      ring.returned.delete();
      ring.partial_allowed = 0;
      recover_kind(kind, 0);
      ring.read(TMPL_ADDR, value);
      if (kind == RING && write && ring_start < byte7_time)
        check(value == old_value, $sformatf("TMPL_ADDR 0x%0h after a %s, expected 0x%0h", value, what, old_value));
      else if (kind == RING && write)
        check(value == old_value || value == new_value,
              $sformatf("TMPL_ADDR 0x%0h after a %s, expected 0x%0h or 0x%0h", value, what, old_value, new_value));
      else if (kind == RING)
        check(value == old_value, $sformatf("TMPL_ADDR 0x%0h after a %s, expected 0x%0h", value, what, old_value));
      else if (write && ring_start >= byte7_time)
        check(value == new_value || value == 32'h0,
              $sformatf("TMPL_ADDR 0x%0h after a %s, expected 0x%0h or 0", value, what, new_value));
      else
        check(value == 32'h0, $sformatf("TMPL_ADDR 0x%0h after a %s, expected 0", value, what));
    end
  endtask

  // Resets at their minimum length, alone and together, from random traffic and across a register transfer
  task automatic test_resets();
    int edges;
    int kind;
    real core_end;
    real ring_start;
    load_template("template_a");
    ring_period = RING_SPEC_NS;
    set_traffic(25, 25, 1, 80);
    start_endless("mixed");
    wait_replies(2, 100000);

    for (int trial = 0; trial < 6; trial++) begin
      repeat (300 + random_below(2500)) @(posedge clk);
      kind = random_below(3);
      note($sformatf("%s from a random state", kind_name(kind)));
      reset_kind(kind, core_end, ring_start);
      recover_kind(kind, 1);
      wait_replies(1, 100000);
    end

    measure_round_trip(edges);
    for (int c = 0; c <= edges; c++) begin
      note($sformatf("resets at cycle %0d of a register transfer", c));
      for (int k = CORE; k <= BOTH; k++)
        transfer_trial(k, (c + k + seed) % 2 == 0, c);
    end
    wait_replies(2, 100000);
    finish_endless();
  endtask

  // Send a TMPL_ADDR write and a second packet gap cycles after it. The node drops the second packet while it holds
  // the first, and takes it normally from the edge at which the first starts to leave.
  task automatic packet_behind(bit pass_on, int gap, inout int boundary_hits);
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [7:0] status;
    real taken;
    real leaving;
    int lead;
    string kind;
    string what;
    if (pass_on)
      kind = "passed-on";
    else
      kind = "served";
    first_value = 32'h040 + gap;
    second_value = 32'h140 + gap;
    first = ring.make_packet(1, TMPL_ADDR, first_value);
    second = ring.make_packet(1, TMPL_ADDR, second_value, pass_on ? 4'd5 : 4'd0);
    ring.discard_returns();
    ring.send(first);
    repeat (gap) @(posedge ring_clk);
    ring.send(second);
    taken = ring.byte0_time + ring_period;
    for (int i = 0; i < ring.return_timeout && ring.returned.size() < 2; i++)
      @(posedge ring_clk);
    repeat (20) @(posedge ring_clk);
    if (ring.returned.size() == 0) begin
      fail($sformatf("held packet not returned with a second packet %0d cycles behind it", gap));
      return;
    end

    // Place the second byte 0 against the first outgoing byte, which the node drives 8 cycles before the last
    leaving = ring.returned[0].time_ns - 8.0 * ring_period;
    lead = int'((taken - leaving) / ring_period);
    what = $sformatf("%s packet taken %0d cycles after the held packet starts to leave", kind, lead);
    note(what);
    if (lead == 0)
      boundary_hits++;
    ring.check_served({what, ", held packet"}, first, ring.returned[0].bytes, 0);
    status = ring.returned[0].bytes[55:48];
    if (lead >= 0) begin
      check(status == 8'h00, $sformatf("%s: held packet returned status 0x%02h, expected 0", what, status));
      check(ring.returned.size() == 2, $sformatf("%s: %0d packets returned, expected 2", what, ring.returned.size()));
      if (ring.returned.size() == 2 && pass_on)
        check(ring.returned[1].bytes == second, $sformatf("%s: returned as 0x%016h", what, ring.returned[1].bytes));
      else if (ring.returned.size() == 2) begin
        ring.check_served(what, second, ring.returned[1].bytes, 0);
        check(ring.returned[1].bytes[55:48] == 8'h00,
              $sformatf("%s: returned status 0x%02h, expected 0", what, ring.returned[1].bytes[55:48]));
      end
    end else begin
      check(status == 8'h04, $sformatf("%s: held packet returned status 0x%02h, expected 0x04", what, status));
      check(ring.returned.size() == 1, $sformatf("%s: %0d packets returned, expected 1", what, ring.returned.size()));
    end
    ring.returned.delete();
    ring.expect_register(TMPL_ADDR, (lead >= 0 && !pass_on) ? second_value : first_value, {"TMPL_ADDR after a ", what});
  endtask

  // Send a read of ID, then a second packet whose byte 0 the node takes at the edge at which the returned read
  // starts to leave. The node must keep ring_out_valid at 0 for a cycle between the two, so that the next node
  // takes both. The edge moves with the core handshake, so the gap is corrected and the trial repeated.
  task automatic packet_at_launch(bit pass_on);
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] value;
    real leaving;
    real idle;
    int lead;
    int gap;
    bit hit;
    string what;
    value = pass_on ? 32'h0B5 : 32'h0C6;
    what = pass_on ? "packet for node 5" : "write for node 0";
    first = ring.make_packet(0, ID, 32'h0);
    second = ring.make_packet(1, TMPL_ADDR, value, pass_on ? 4'd5 : 4'd0);
    ring.write(TMPL_ADDR, 32'h0);
    gap = 7;
    hit = 0;
    for (int attempt = 0; attempt < 8 && !hit; attempt++) begin
      ring.discard_returns();
      ring.send(first);
      repeat (gap) @(posedge ring_clk);
      ring.send(second);
      for (int i = 0; i < ring.return_timeout && ring.returned.size() < 2; i++)
        @(posedge ring_clk);
      repeat (20) @(posedge ring_clk);
      if (ring.returned.size() == 0) begin
        fail({"read of ID not returned ahead of a ", what});
        return;
      end
      leaving = ring.returned[0].time_ns - 8.0 * ring_period;
      lead = int'((ring.byte0_time + ring_period - leaving) / ring_period);
      note($sformatf("%s taken %0d cycles after the read of ID starts to leave", what, lead));
      ring.check_served({"read of ID ahead of a ", what}, first, ring.returned[0].bytes, 1);
      if (lead == 0) begin
        hit = 1;
        check(ring.returned[0].bytes[47:16] == ID_VALUE && ring.returned[0].bytes[55:48] == 8'h00,
              $sformatf("read of ID ahead of a %s returned 0x%016h", what, ring.returned[0].bytes));
        check(ring.returned.size() == 2,
              $sformatf("%0d packets reached the next node with a %s taken as the read of ID left, expected 2",
                        ring.returned.size(), what));
        if (ring.returned.size() == 2) begin
          idle = ring.returned[1].first_ns - ring.returned[0].time_ns;
          check(idle > 1.5 * ring_period, $sformatf("ring_out_valid stays 1 between the read of ID and a %s", what));
          if (pass_on)
            check(ring.returned[1].bytes == second, $sformatf("%s returned as 0x%016h", what, ring.returned[1].bytes));
          else
            ring.check_served(what, second, ring.returned[1].bytes, 0);
        end
      end else begin
        gap -= lead;
        if (gap < 1)
          gap = 1;
      end
      ring.returned.delete();
    end
    check(hit, {"no ", what, " taken at the edge at which the read of ID starts to leave"});
    ring.expect_register(TMPL_ADDR, pass_on ? 32'h0 : value, {"TMPL_ADDR after a ", what, " behind a read of ID"});
  endtask

  // Register access types, reset values, pass-on and overrun rules, and the reply counters
  task automatic test_ring();
    logic [31:0] value;
    logic [7:0] status;
    logic [63:0] packet;
    logic [63:0] second;
    logic [63:0] reply;
    logic [63:0] descriptors [$];
    bit received;
    int hits;
    logic [7:0] unknown [4] = '{8'h09, 8'h0F, 8'h80, 8'hFF};

    // Reset values
    note("register reset values");
    ring.expect_register(CTRL, 32'h0, "CTRL reset value");
    ring.expect_register(STATUS, 32'h1, "STATUS reset value");
    ring.expect_register(TMPL_ADDR, 32'h0, "TMPL_ADDR reset value");
    ring.expect_register(TMPL_DATA, 32'h0, "TMPL_DATA read");
    ring.expect_register(WEIGHT_CFG, WEIGHT_CFG_RESET, "WEIGHT_CFG reset value");
    ring.expect_register(ENERGY_FLOOR, ENERGY_FLOOR_RESET, "ENERGY_FLOOR reset value");
    ring.expect_register(REPLY_COUNT, 32'h0, "REPLY_COUNT reset value");
    ring.expect_register(MALFORMED_COUNT, 32'h0, "MALFORMED_COUNT reset value");
    ring.expect_register(ID, ID_VALUE, "ID");

    // Access types
    note("register access types");
    scoreboard.run_known_zero = 0;
    ring.write(CTRL, 32'hFFFF_FFFF);
    ring.expect_register(CTRL, 32'h1, "CTRL after writing all ones");
    stop_run();
    ring.expect_register(CTRL, 32'h0, "CTRL after writing 0");
    ring.write(STATUS, 32'hFFFF_FFFF);
    ring.expect_register(STATUS, 32'h1, "STATUS after writing all ones");
    ring.write(TMPL_ADDR, 32'hFFFF_FFFF);
    ring.expect_register(TMPL_ADDR, 32'h1FF, "TMPL_ADDR after writing all ones");
    ring.write(TMPL_DATA, 32'h1234_5678);
    ring.expect_register(TMPL_ADDR, 32'h0, "TMPL_ADDR after a template write at 0x1FF");
    ring.expect_register(TMPL_DATA, 32'h0, "TMPL_DATA read");
    ring.write(TMPL_ADDR, 32'h1FE);
    ring.write(TMPL_DATA, 32'h0);
    ring.write(TMPL_DATA, 32'h0);
    ring.expect_register(TMPL_ADDR, 32'h0, "TMPL_ADDR after two template writes at 0x1FE");
    ring.expect_register(STATUS, 32'h1, "STATUS after accepted template writes");
    ring.write(WEIGHT_CFG, 32'hFFFF_FFFF);
    ring.expect_register(WEIGHT_CFG, 32'hFFF, "WEIGHT_CFG after writing all ones");
    ring.write(WEIGHT_CFG, WEIGHT_CFG_RESET);
    ring.write(ENERGY_FLOOR, 32'hFFFF_FFFF);
    ring.expect_register(ENERGY_FLOOR, 32'hFFFF_FFFF, "ENERGY_FLOOR after writing all ones");
    ring.write(ENERGY_FLOOR, 32'hA5C3_0F69);
    ring.expect_register(ENERGY_FLOOR, 32'hA5C3_0F69, "ENERGY_FLOOR after a write");
    ring.write(ENERGY_FLOOR, ENERGY_FLOOR_RESET);
    ring.write(REPLY_COUNT, 32'hFFFF_FFFF);
    ring.write(MALFORMED_COUNT, 32'hFFFF_FFFF);
    ring.write(ID, 32'hFFFF_FFFF);
    ring.expect_register(REPLY_COUNT, 32'h0, "REPLY_COUNT after a write");
    ring.expect_register(MALFORMED_COUNT, 32'h0, "MALFORMED_COUNT after a write");
    ring.expect_register(ID, ID_VALUE, "ID after a write");

    // Unknown addresses
    note("unknown addresses");
    foreach (unknown[i]) begin
      ring.read_register(unknown[i], value, status);
      check(status == 8'h02 && value == 32'h0,
            $sformatf("read of unknown address 0x%02h returned 0x%0h with status 0x%02h", unknown[i], value, status));
      ring.write_register(unknown[i], 32'hFFFF_FFFF, status);
      check(status == 8'h02, $sformatf("write to unknown address 0x%02h returned status 0x%02h", unknown[i], status));
    end
    ring.expect_register(CTRL, 32'h0, "CTRL after unknown addresses");
    ring.expect_register(STATUS, 32'h1, "STATUS after unknown addresses");
    ring.expect_register(TMPL_ADDR, 32'h0, "TMPL_ADDR after unknown addresses");
    ring.expect_register(WEIGHT_CFG, WEIGHT_CFG_RESET, "WEIGHT_CFG after unknown addresses");
    ring.expect_register(ENERGY_FLOOR, ENERGY_FLOOR_RESET, "ENERGY_FLOOR after unknown addresses");

    // Packets passed on unchanged
    note("packets passed on");
    packet = ring.make_packet(1, CTRL, 32'h1);
    packet[63:56] ^= 8'h5A;
    ring.access(packet, reply, received);
    check(received && reply == packet, $sformatf("packet with a bad check byte returned as 0x%016h", reply));
    packet = ring.make_packet(1, CTRL, 32'h1, 4'd9);
    ring.access(packet, reply, received);
    check(received && reply == packet, $sformatf("packet for node 9 returned as 0x%016h", reply));
    packet = ring.make_packet(1, CTRL, 32'h1, 4'd0, 1);
    ring.access(packet, reply, received);
    check(received && reply == packet, $sformatf("packet with done set returned as 0x%016h", reply));
    ring.expect_register(CTRL, 32'h0, "CTRL after packets passed on");

    // Short packet
    note("short packet");
    ring.discard_returns();
    ring.send(ring.make_packet(1, TMPL_ADDR, 32'h0AB), 5);
    repeat (60) @(posedge ring_clk);
    check(ring.returned.size() == 0, "a packet of five bytes was returned");
    ring.expect_register(TMPL_ADDR, 32'h0, "TMPL_ADDR after a packet of five bytes");

    // Overrun
    note("packet while the node holds one");
    packet = ring.make_packet(1, TMPL_ADDR, 32'h055);
    second = ring.make_packet(1, TMPL_ADDR, 32'h0AA);
    ring.discard_returns();
    ring.send(packet);
    ring.send(second);
    ring.await_return(reply, received, ring.return_timeout);
    check(received, "held packet not returned after an overrun");
    if (received) begin
      ring.check_served("held packet", packet, reply, 0);
      check(reply[55:48] == 8'h04, $sformatf("held packet returned status 0x%02h, expected 0x04", reply[55:48]));
    end
    repeat (60) @(posedge ring_clk);
    check(ring.returned.size() == 0, "the packet that overran was returned");
    ring.returned.delete();
    ring.expect_register(TMPL_ADDR, 32'h055, "TMPL_ADDR after an overrun");

    // Packet behind one that leaves
    note("packet behind a held packet as it starts to leave");
    for (int pass_on = 0; pass_on < 2; pass_on++) begin
      hits = 0;
      for (int gap = 3; gap <= 11; gap++)
        packet_behind(pass_on, gap, hits);
      check(hits > 0, $sformatf("no packet (passed on %0d) taken at the edge at which the held packet starts to leave",
                                pass_on));
    end

    // Packet right behind a returned read
    note("packet taken as a returned read of ID starts to leave");
    packet_at_launch(1);
    packet_at_launch(0);

    // Ring reset while a packet returns
    note("ring reset during a return");
    ring.partial_allowed = 1;
    ring.discard_returns();
    fork
      ring.send(ring.make_packet(0, ID, 32'h0));
      begin
        @(posedge ring_out_valid);
        repeat (3) @(posedge ring_clk);
        #(random_fraction(0.1, 0.9) * ring_period);
        pulse_ring_reset(ring_reset_minimum());
      end
    join
    ring_node_ready();
    check(ring.returned.size() == 0 || ring.returned[0].length < 8, "return not cut by the ring reset");
    ring.returned.delete();
    ring.partial_allowed = 0;
    ring.expect_register(ID, ID_VALUE, "ID after a ring reset");

    // Test mode bypasses the ring reset synchronizer, so the node serves a packet whose byte 0 comes at the second
    // edge after ring_rst_n rises. In functional mode the node is still in reset at that edge and drops the packet.
    for (int mode = 1; mode >= 0; mode--) begin
      note($sformatf("packet at the second edge after a ring reset, test_mode %0d", mode));
      ring.write(TMPL_ADDR, 32'h0);
      test_mode = 1'(mode);
      pulse_ring_reset(ring_reset_minimum());
      packet = ring.make_packet(1, TMPL_ADDR, 32'h0C3);
      ring.access(packet, reply, received);
      test_mode = 1'b0;
      if (mode == 1) begin
        check(received, "packet at the second edge after a ring reset not served in test mode");
        if (received)
          ring.check_served("packet at the second edge after a ring reset in test mode", packet, reply, 0);
      end else begin
        check(!received, "packet at the second edge after a ring reset served in functional mode");
      end
      ring.expect_register(TMPL_ADDR, mode == 1 ? 32'h0C3 : 32'h0,
                           $sformatf("TMPL_ADDR after a packet at the second edge, test_mode %0d", mode));
    end

    // Core in reset
    note("register access while the core is in reset");
    clear_of_edges();
    rst_n = 1'b0;
    #(core_reset_minimum());
    ring.read_register(ID, value, status);
    check(status == 8'h01, $sformatf("read while the core is in reset returned status 0x%02h", status));
    ring.write_register(CTRL, 32'h1, status);
    check(status == 8'h01, $sformatf("write while the core is in reset returned status 0x%02h", status));
    clear_of_edges();
    rst_n = 1'b1;
    ring.expect_register(CTRL, 32'h0, "CTRL after a write during core reset");

    // Replies held, then answered
    note("malformed descriptors with the result link stalled");
    for (int i = 0; i < 12; i++) begin
      packet = {4'(i), 4'(i + 1), 3'd0, 5'(i % 3 == 0 ? 0 : i % 3 == 1 ? 17 : 31),
                16'(random_below(65536)), 32'(next_random(random_state))};
      descriptors.push_back(packet);
    end
    detector.load_descriptors("built-in malformed", descriptors);
    scoreboard.set_name = "built-in malformed";
    host.mode = 1;
    host.ready_percent = 0;
    start_run();
    detector.streaming = 1;
    repeat (2000) @(posedge clk);
    note($sformatf("%0d replies held with the result link stalled", scoreboard.pending.size()));
    check(scoreboard.pending.size() > 0, "no descriptor accepted");
    ring.read(STATUS, value);
    check(value[0] == 1'b0, "STATUS idle is 1 while replies are held");
    dropped_template_write("while running");
    stop_run();
    host.ready_percent = 100;
    wait_status_idle(200);
    check(scoreboard.quiet(), "STATUS idle is 1 while replies are outstanding");
    ring.expect_register(REPLY_COUNT, scoreboard.answered, "REPLY_COUNT after run is cleared");
    start_run();
    wait_answered(50000);
    check(scoreboard.answered == 12, $sformatf("%0d of 12 malformed descriptors answered", scoreboard.answered));
    end_checks(0);
  endtask

  function automatic real watchdog_for(string name);
    case (name)
      "workload", "mixed", "backpressure", "malformed", "core_reset": return 3000.0;
      "ring": return 4000.0;
      default: return 8000.0;
    endcase
  endfunction

  task automatic finish_run();
    note($sformatf("%0d checks, %0d failures, %0d replies answered, %0d cycles waited for a free tag",
                   bench_report::checks, bench_report::failures, scoreboard.answered_total, detector.tag_waits));
    if (bench_report::failures == 0 && bench_report::checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks failed", bench_report::failures, bench_report::checks);
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.195;
    void'($value$plusargs("cases=%s", cases));
    random_state = seed_state(seed, 0);
    detector.seed(seed);
    host.seed(seed);
    if (test_name == "ring")
      ring_period = RING_SPEC_NS;
    watchdog_us = watchdog_for(test_name);
    note($sformatf("test %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns", test_name, seed, clk_period, ring_period));

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
        clk_edge_time = $realtime;
      end
      begin
        #(random_fraction(0.0, 1.0) * ring_period);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
          ring_edge_time = $realtime;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "backpressure": test_backpressure();
      "reload": test_reload();
      "multipath": test_multipath();
      "malformed": test_malformed();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets": test_resets();
      "ring": test_ring();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule

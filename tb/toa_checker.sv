// Port checker
module toa_checker
  import toa_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        desc_valid,
  input logic        desc_ready,
  input logic [63:0] desc_data,
  input int          desc_number,
  input int          desc_serial,
  input logic [63:0] desc_expect0,
  input logic [63:0] desc_expect1,
  input logic        win_valid,
  input logic        win_ready,
  input int          win_number,
  input int          win_serial,
  input logic        res_valid,
  input logic        res_ready,
  input logic [63:0] res_data,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_out_valid
);

  localparam int IN_FLIGHT = 8;
  localparam int QUIET_EDGES = 4;

  typedef struct {
    int          number;
    logic [63:0] beat0;
    logic [63:0] beat1;
  } reply_t;

  // Replies accepted since the last core reset, oldest first
  reply_t pending [$];
  string set_name = "";
  bit holding_beat0 = 0;
  bit armed = 0;
  bit ring_armed = 0;
  bit run_known_zero = 1;
  bit reset_seen = 0;
  int release_edges = 0;
  int accepted = 0;
  int answered = 0;
  int malformed = 0;
  int answered_total = 0;
  int orphans = 0;
  int lost = 0;
  int first_accepted = -1;
  longint cycle = 0;
  longint beat1_cycles [$];
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data = '0;

  // Detector rules, by serial number of reply
  logic [3:0] serial_tag [int];
  int newest_with_tag [16];
  int last_serial = -1;
  logic [3:0] last_tag;
  int quiet_edges = 0;
  bit ready_reported = 0;

  initial
    foreach (newest_with_tag[i])
      newest_with_tag[i] = -1;

  function automatic string reply_name(int number);
    return $sformatf("reply %0d of set %s", number, set_name);
  endfunction

  // Clear the replies that a core reset loses
  always @(negedge rst_n) begin
    armed = 1;
    reset_seen = 1;
    if (holding_beat0)
      orphans++;
    lost += pending.size();
    pending.delete();
    holding_beat0 = 0;
    accepted = 0;
    answered = 0;
    malformed = 0;
    first_accepted = -1;
    run_known_zero = 1;
    #0.5;
    assert (!desc_ready && !win_ready && !res_valid)
    else fail($sformatf("ready or valid is 1 after rst_n falls (desc_ready %b win_ready %b res_valid %b)",
                        desc_ready, win_ready, res_valid));
  end

  always @(negedge ring_rst_n) begin
    ring_armed = 1;
    #0.5;
    assert (!ring_out_valid)
    else fail("ring_out_valid is 1 after ring_rst_n falls");
  end

  always @(posedge ring_clk) begin
    if (ring_armed && !ring_rst_n)
      assert (!ring_out_valid)
      else fail("ring_out_valid is 1 while ring_rst_n is 0");
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < QUIET_EDGES)
      release_edges++;

    // Check that the detector offers a beat only after the edge at which its descriptor was transferred
    if (armed && win_valid && win_serial > last_serial)
      fail($sformatf("detector offers a window beat of reply %0d (serial %0d) before its descriptor is transferred",
                     win_number, win_serial));

    // Check the reset state of the link ports
    if (armed && release_edges <= 2)
      assert (!desc_ready && !win_ready && !res_valid)
      else fail($sformatf("ready or valid is 1 in reset or its release (desc_ready %b win_ready %b res_valid %b)",
                          desc_ready, win_ready, res_valid));

    // Check the descriptor link
    if (armed && desc_ready && pending.size() >= IN_FLIGHT)
      fail($sformatf("desc_ready is 1 while %0d replies are held", pending.size()));
    if (armed && desc_ready && run_known_zero)
      fail("desc_ready is 1 while the run bit is 0");
    if (armed && desc_valid && desc_ready) begin
      check_tag(desc_serial, desc_data[59:56]);
      pending.push_back('{desc_number, desc_expect0, desc_expect1});
      accepted++;
      if (first_accepted < 0)
        first_accepted = desc_number;
    end

    // Check the window link. With no reply held, capture takes every beat and drops it.
    if (rst_n && quiet())
      quiet_edges++;
    else
      quiet_edges = 0;
    if (quiet_edges <= QUIET_EDGES)
      ready_reported = 0;
    if (armed && release_edges >= QUIET_EDGES && quiet_edges > QUIET_EDGES && !win_ready && !ready_reported) begin
      fail($sformatf("win_ready is 0 although no reply has been held for %0d cycles", quiet_edges - 1));
      ready_reported = 1;
    end
    if (armed && win_valid && win_ready)
      check_beat_tag(win_serial, win_number);

    // Check that an offered result beat is held
    if (armed && rst_n && !reset_seen && previous_valid && !previous_ready)
      assert (res_valid && res_data == previous_data)
      else fail($sformatf("result beat 0x%016h withdrawn or changed before its transfer", previous_data));

    if (armed && res_valid && res_ready)
      take_result(res_data);

    previous_valid = res_valid;
    previous_ready = res_ready;
    previous_data = res_data;
    reset_seen = 0;
  end

  // Check that consecutive replies differ in tag, and note the newest reply of each tag
  function automatic void check_tag(int serial, logic [3:0] tag);
    if (last_serial >= 0 && tag == last_tag)
      fail($sformatf("descriptor %0d carries tag %0d, as does the descriptor before it", serial, tag));
    serial_tag[serial] = tag;
    newest_with_tag[tag] = serial;
    last_serial = serial;
    last_tag = tag;
  endfunction

  // Check that no later descriptor with the same tag was transferred at or before this beat's edge
  function automatic void check_beat_tag(int serial, int number);
    logic [3:0] tag;
    if (!serial_tag.exists(serial)) begin
      fail($sformatf("window beat of reply %0d (serial %0d) transferred without its descriptor", number, serial));
      return;
    end
    tag = serial_tag[serial];
    if (newest_with_tag[tag] > serial)
      fail($sformatf("window beat of reply %0d (serial %0d, tag %0d) transferred after descriptor %0d of the same tag",
                     number, serial, tag, newest_with_tag[tag]));
  endfunction

  // Compare a result beat with the model, in descriptor order
  function automatic void take_result(logic [63:0] beat);
    if (!beat[63]) begin
      assert (!holding_beat0)
      else fail($sformatf("beat 0 of %s is not followed by its beat 1", reply_name(pending[0].number)));
      if (holding_beat0)
        void'(pending.pop_front());
      assert (pending.size() > 0)
      else begin
        fail($sformatf("result beat 0 0x%016h without an accepted descriptor", beat));
        return;
      end
      assert (beat[57:54] == pending[0].beat0[57:54])
      else fail($sformatf("result out of order: beat 0 carries tag %0d, %s has tag %0d",
                          beat[57:54], reply_name(pending[0].number), pending[0].beat0[57:54]));
      compare_beat(reply_name(pending[0].number), 0, pending[0].beat0, beat);
      holding_beat0 = 1;
    end else begin
      assert (holding_beat0 && pending.size() > 0)
      else begin
        fail($sformatf("result beat 1 0x%016h without a beat 0 before it", beat));
        return;
      end
      compare_beat(reply_name(pending[0].number), 1, pending[0].beat1, beat);
      void'(pending.pop_front());
      holding_beat0 = 0;
      answered++;
      answered_total++;
      if (beat[54])
        malformed++;
      beat1_cycles.push_back(cycle);
      if (answered_total % 10 == 0)
        note($sformatf("%0d replies answered", answered_total));
    end
  endfunction

  // Mean spacing of beat 1 transfers after the first replies
  function automatic int cycles_per_reply(int skip);
    int count;
    longint span;
    count = beat1_cycles.size() - 1 - skip;
    if (count < 1)
      return -1;
    span = beat1_cycles[beat1_cycles.size() - 1] - beat1_cycles[skip];
    return int'((span + longint'(count / 2)) / longint'(count));
  endfunction

  function automatic bit quiet();
    return pending.size() == 0 && !holding_beat0;
  endfunction

endmodule

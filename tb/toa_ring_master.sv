// Ring master
module toa_ring_master
  import toa_tb_pkg::*;
(
  input  logic       ring_clk,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  typedef struct {
    logic [63:0] bytes;
    int          length;
    real         first_ns;
    real         time_ns;
  } ring_packet_t;

  ring_packet_t returned [$];
  logic [63:0] receive_bytes = '0;
  int receive_count = 0;
  real byte0_time = 0.0;
  real receive_start = 0.0;
  bit next_armed = 0;
  int valid_run = 0;
  int return_timeout = 200;
  bit partial_allowed = 0;
  event byte0_driven;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic logic [7:0] check_byte(logic [63:0] packet);
    return ring_packet::check_byte(packet);
  endfunction

  function automatic logic [63:0] make_packet(bit write, logic [7:0] address, logic [31:0] data,
                                              logic [3:0] node = 4'd0, bit done = 0);
    return ring_packet::make(write, address, data, node, done);
  endfunction

  // Collect returned bytes as the next node takes them. It starts a packet only after a cycle with ring_out_valid
  // at 0, and ignores bytes after the eighth until valid falls.
  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      valid_run++;
      if (valid_run == 9)
        fail("ring_out_valid is 1 for more than eight cycles, so the next node loses the packet behind");
      if (next_armed) begin
        if (receive_count == 0)
          receive_start = $realtime;
        receive_bytes[8 * receive_count +: 8] = ring_out_data;
        receive_count++;
      end
      if (next_armed && receive_count == 8) begin
        returned.push_back('{receive_bytes, 8, receive_start, $realtime});
        receive_count = 0;
        receive_bytes = '0;
        next_armed = 0;
      end
    end else begin
      if (receive_count > 0) begin
        if (!partial_allowed)
          fail($sformatf("ring returned a packet of %0d bytes", receive_count));
        returned.push_back('{receive_bytes, receive_count, receive_start, $realtime});
      end
      receive_count = 0;
      receive_bytes = '0;
      valid_run = 0;
      next_armed = 1;
    end
  end

  // Requests to the packet server
  localparam int SEND = 0;
  localparam int AWAIT = 1;
  localparam int ACCESS = 2;
  localparam int WRITE = 3;
  localparam int READ = 4;

  int request_kind = SEND;
  logic [63:0] request_packet = '0;
  int request_length = 8;
  int request_timeout = 200;
  bit request_checked = 0;
  bit request_compare = 0;
  logic [31:0] request_value = '0;
  string request_name = "";
  int requests = 0;
  int served = 0;
  logic [63:0] answer_packet = '0;
  bit answer_received = 0;
  logic [7:0] answer_status = '0;

  // Hand a request to the server and wait for it. Every access runs in the one server process below,
  // so that the simulator builds the byte sequencing and its checks once rather than at each call site.
  task automatic request(int kind, logic [63:0] packet, int length, int timeout);
    request_kind = kind;
    request_packet = packet;
    request_length = length;
    request_timeout = timeout;
    requests++;
    wait (served == requests);
  endtask

  task automatic register_request(bit write, logic [7:0] address, logic [31:0] data, bit checked, bit compare,
                                  string name);
    request_kind = write ? WRITE : READ;
    request_packet = {40'd0, address, 7'd0, write};
    request_value = data;
    request_checked = checked;
    request_compare = compare;
    request_name = name;
    request_timeout = return_timeout;
    request_length = 8;
    requests++;
    wait (served == requests);
  endtask

  task automatic send(logic [63:0] packet, int length = 8);
    request(SEND, packet, length, 0);
  endtask

  task automatic await_return(output logic [63:0] packet, output bit received, input int timeout);
    request(AWAIT, '0, 0, timeout);
    packet = answer_packet;
    received = answer_received;
  endtask

  task automatic access(input logic [63:0] packet, output logic [63:0] reply, output bit received);
    request(ACCESS, packet, 8, return_timeout);
    reply = answer_packet;
    received = answer_received;
  endtask

  // Register access that returns the status byte
  task automatic write_register(input logic [7:0] address, input logic [31:0] data, output logic [7:0] status);
    register_request(1, address, data, 0, 0, "");
    status = answer_status;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output logic [7:0] status);
    register_request(0, address, '0, 0, 0, "");
    status = answer_status;
    data = answer_packet[47:16];
  endtask

  // Register access that must succeed
  task automatic write(logic [7:0] address, logic [31:0] data);
    register_request(1, address, data, 1, 0, "");
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    register_request(0, address, '0, 1, 0, "");
    data = answer_packet[47:16];
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string name);
    register_request(0, address, value, 1, 1, name);
  endtask

  // Drop what has come back, failing on any whole packet that nobody waited for
  function automatic void discard_returns();
    foreach (returned[i])
      if (returned[i].length == 8)
        fail($sformatf("ring returned an unexpected packet 0x%016h", returned[i].bytes));
    returned.delete();
  endfunction

  // Check a packet that node 0 served
  function automatic void check_served(string what, logic [63:0] sent, logic [63:0] reply, bit read);
    logic [63:0] expected;
    expected = sent;
    expected[1] = 1'b1;
    if (read)
      expected[47:16] = reply[47:16];
    expected[55:48] = reply[55:48];
    expected[63:56] = check_byte(expected);
    check(reply == expected, $sformatf("%s: returned packet 0x%016h, expected 0x%016h with done set", what, reply, expected));
    check(reply[55:51] == 0, $sformatf("%s: status 0x%02h has bits 7:3 set", what, reply[55:48]));
  endfunction

  // Send a packet, byte 0 first, and idle for one cycle after it
  task automatic drive_packet(logic [63:0] packet, int length);
    for (int i = 0; i < length; i++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= packet[8 * i +: 8];
      if (i == 0) begin
        byte0_time = $realtime;
        ->byte0_driven;
      end
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // Wait for the next whole returned packet
  task automatic take_return(int timeout);
    answer_received = 0;
    answer_packet = '0;
    for (int i = 0; i < timeout && !answer_received; i++) begin
      @(posedge ring_clk);
      while (returned.size() > 0 && !answer_received) begin
        if (returned[0].length == 8) begin
          answer_packet = returned[0].bytes;
          answer_received = 1;
        end
        void'(returned.pop_front());
      end
    end
  endtask

  // Check a register access that the server has made
  function automatic void check_register();
    logic [7:0] address;
    bit write;
    string what;
    write = request_kind == WRITE;
    address = request_packet[15:8];
    what = write ? $sformatf("ring write of 0x%08h to 0x%02h", request_value, address)
                 : $sformatf("ring read of 0x%02h", address);
    answer_status = 8'hFF;
    if (!answer_received) begin
      fail({what, " was not returned"});
      return;
    end
    check_served(what, request_packet, answer_packet, !write);
    answer_status = answer_packet[55:48];
    if (request_checked)
      check(answer_status == 8'h00, $sformatf("%s returned status 0x%02h", what, answer_status));
    if (request_compare)
      check(answer_packet[47:16] == request_value, $sformatf("%s reads 0x%08h, expected 0x%08h", request_name,
                                                             answer_packet[47:16], request_value));
  endfunction

  // Serve one request at a time
  always begin
    wait (requests != served);
    if (request_kind == WRITE || request_kind == READ)
      request_packet = make_packet(request_kind == WRITE, request_packet[15:8],
                                   request_kind == WRITE ? request_value : 32'h0);
    if (request_kind != SEND && request_kind != AWAIT)
      discard_returns();
    if (request_kind != AWAIT)
      drive_packet(request_packet, request_length);
    if (request_kind != SEND)
      take_return(request_timeout);
    if (request_kind == WRITE || request_kind == READ)
      check_register();
    served++;
  end

endmodule

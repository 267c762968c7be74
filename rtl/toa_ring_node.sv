// Register ring node

module toa_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,
    output logic        req,
    output logic        write,
    output logic [7:0]  addr,
    output logic [31:0] wdata,
    input  logic        core_ack,
    input  logic        core_active,
    input  logic [31:0] core_rdata,
    input  logic        core_status
);

    typedef enum logic [2:0] {
        IDLE,
        HOLD,
        REQUEST,
        RELEASE,
        CONFIRM,
        SEND,
        PAUSE
    } state_t;

    state_t      state;
    state_t      next_state;
    logic        ack;
    logic        active;
    logic        armed;
    logic [2:0]  byte_count;
    logic [7:0]  check;
    logic [7:0]  packet [8];
    logic        holding;
    logic        packet_start;
    logic        byte_store;
    logic        packet_done;
    logic        serve_packet;
    logic        served;
    logic        overrun;
    logic        core_reset;
    logic        unknown_address;
    logic        read_returned;
    logic [31:0] read_data;
    logic [2:0]  send_index;
    logic [7:0]  send_check;
    logic [7:0]  send_byte;

    // Synchronize the core's handshake
    toa_sync u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_ack),
        .q     (ack)
    );

    toa_sync u_active_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_active),
        .q     (active)
    );

    // Frame the input bytes
    assign holding = state == HOLD || state == REQUEST || state == RELEASE || state == CONFIRM;
    assign packet_start = ring_in_valid && armed && byte_count == 3'd0;
    assign byte_store = ring_in_valid && armed && !(packet_start && holding);
    assign packet_done = byte_store && byte_count == 3'd7;
    assign serve_packet = (check ^ ring_in_data) == 8'h00 && packet[0][7:4] == 4'd0 && !packet[0][1];

    // Rearm on a low valid. A packet that starts while one is held is dropped whole, and bytes past the eighth
    // are ignored until valid falls.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            armed <= 1'b0;
            byte_count <= 3'd0;
        end else if (!ring_in_valid) begin
            armed <= 1'b1;
            byte_count <= 3'd0;
        end else if (packet_done || (packet_start && holding)) begin
            armed <= 1'b0;
        end else if (byte_store) begin
            byte_count <= byte_count + 3'd1;
        end
    end

    // Store the packet and its running check
    always_ff @(posedge ring_clk) begin
        if (byte_store) begin
            packet[byte_count] <= ring_in_data;
            check <= packet_start ? ring_in_data : check ^ ring_in_data;
        end
    end

    // Step the access
    always_comb begin
        next_state = state;
        case (state)
            IDLE: begin
                if (packet_done && serve_packet) begin
                    next_state = HOLD;
                end else if (packet_done) begin
                    next_state = SEND;
                end
            end
            HOLD: begin
                if (!active) begin
                    next_state = SEND;
                end else if (!ack) begin
                    next_state = REQUEST;
                end
            end
            REQUEST: begin
                if (!active) begin
                    next_state = SEND;
                end else if (ack) begin
                    next_state = RELEASE;
                end
            end
            RELEASE: begin
                if (!active) begin
                    next_state = SEND;
                end else if (!ack) begin
                    next_state = CONFIRM;
                end
            end
            // Look at the core once more after the acknowledge falls. A core reset clears the acknowledge and
            // active together, and their synchronizers can resolve a cycle apart.
            CONFIRM: begin
                next_state = SEND;
            end
            SEND: begin
                if (packet_done && serve_packet) begin
                    next_state = HOLD;
                end else if (packet_done) begin
                    next_state = PAUSE;
                end else if (send_index == 3'd7) begin
                    next_state = IDLE;
                end
            end

            // Keep ring_out_valid low for a cycle between two packets that are passed on back to back
            PAUSE: begin
                next_state = SEND;
            end
            default: begin
                next_state = IDLE;
            end
        endcase
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            state <= IDLE;
            req <= 1'b0;
        end else begin
            state <= next_state;
            req <= next_state == REQUEST;
        end
    end

    // Record the outcome of the held packet
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            served <= 1'b0;
            overrun <= 1'b0;
            core_reset <= 1'b0;
            unknown_address <= 1'b0;
            read_returned <= 1'b0;
        end else if (packet_done) begin
            served <= serve_packet;
            overrun <= 1'b0;
            core_reset <= 1'b0;
            unknown_address <= 1'b0;
            read_returned <= 1'b0;
        end else begin
            if (packet_start && holding) begin
                overrun <= 1'b1;
            end
            if (holding && !active) begin
                core_reset <= 1'b1;
            end
            if (state == REQUEST && active && ack) begin
                unknown_address <= core_status;
                read_returned <= !write;
            end
        end
    end

    // Take the read data while the core holds it under its acknowledge
    always_ff @(posedge ring_clk) begin
        if (state == REQUEST && active && ack) begin
            read_data <= core_rdata;
        end
    end

    // Hand the access to the core from the held packet
    assign write = packet[0][0];
    assign addr = packet[1];
    assign wdata = {packet[5], packet[4], packet[3], packet[2]};

    // Select the outgoing byte
    always_comb begin
        send_byte = packet[send_index];
        if (served) begin
            case (send_index)
                3'd0: send_byte = packet[0] | 8'h02;
                3'd2: send_byte = read_returned ? read_data[7:0] : packet[2];
                3'd3: send_byte = read_returned ? read_data[15:8] : packet[3];
                3'd4: send_byte = read_returned ? read_data[23:16] : packet[4];
                3'd5: send_byte = read_returned ? read_data[31:24] : packet[5];
                3'd6: send_byte = {5'd0, overrun, unknown_address, core_reset};
                3'd7: send_byte = send_check;
                default: send_byte = packet[send_index];
            endcase
        end
    end

    // Send the packet. A new packet may fill the buffer behind the outgoing bytes, because byte k is stored
    // no earlier than byte k is sent.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            send_index <= 3'd0;
            send_check <= 8'h00;
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'h00;
        end else begin
            ring_out_valid <= state == SEND;
            if (state == SEND) begin
                send_index <= send_index + 3'd1;
                send_check <= send_index == 3'd0 ? send_byte : send_check ^ send_byte;
                ring_out_data <= send_byte;
            end
        end
    end

    // Check the overlap of receive and send
    always @(posedge ring_clk) begin
        if (state == SEND && packet_done) begin
            assert (send_index == 3'd7);
        end
    end

endmodule

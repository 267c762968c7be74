// Descriptor and window capture

module toa_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,

    input  logic        desc_valid,
    output logic        desc_ready,
    input  logic [63:0] desc_data,

    input  logic        win_valid,
    output logic        win_ready,
    input  logic        win_header,
    input  logic [31:0] win_data,

    output logic        desc_write,
    output logic [2:0]  desc_seq,
    output logic [47:0] desc_timestamp,
    output logic [3:0]  desc_tag,
    output logic [3:0]  desc_channel,
    output logic [4:0]  desc_count,
    output logic        desc_malformed,
    input  logic        reply_done,
    output logic        idle,

    output logic        break_valid,
    output logic [2:0]  break_seq,

    output logic        raw_csb,
    output logic [8:0]  raw_addr,
    output logic [31:0] raw_din,

    output logic        stored_valid,
    output logic [1:0]  stored_slot,
    output logic [2:0]  stored_seq,
    output logic [4:0]  stored_count,
    input  logic        stored_take,
    input  logic        slot_release
);

    localparam int BEAT_DEPTH = 4;

    // Port registers
    logic        desc_valid_port;
    logic [63:0] desc_data_port;
    logic        win_valid_port;
    logic        win_header_port;
    logic [31:0] win_data_port;
    logic        desc_ready_last;
    logic        win_ready_last;

    always_ff @(posedge clk) begin
        desc_valid_port <= desc_valid;
        desc_data_port  <= desc_data;
        win_valid_port  <= win_valid;
        win_header_port <= win_header;
        win_data_port   <= win_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_ready_last <= 1'b0;
            win_ready_last  <= 1'b0;
        end else begin
            desc_ready_last <= desc_ready;
            win_ready_last  <= win_ready;
        end
    end

    // Accept descriptors in order
    logic       desc_accept;
    logic [2:0] accept_seq;
    logic [3:0] held;
    logic [3:0] held_next;

    assign desc_accept    = desc_valid_port && desc_ready_last;
    assign desc_write     = desc_accept;
    assign desc_seq       = accept_seq;
    assign desc_timestamp = desc_data_port[47:0];
    assign desc_count     = desc_data_port[52:48];
    assign desc_tag       = desc_data_port[59:56];
    assign desc_channel   = desc_data_port[63:60];
    assign desc_malformed = desc_count == 5'd0 || desc_count > 5'd16;

    assign held_next = held + 4'(desc_accept) - 4'(reply_done);

    // A beat offered now is counted as accepted, because the port register
    // shows it only in the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_seq <= 3'd0;
            held       <= 4'd0;
            desc_ready <= 1'b0;
        end else begin
            if (desc_accept) begin
                accept_seq <= accept_seq + 3'd1;
            end
            held       <= held_next;
            desc_ready <= run && held_next + 4'(desc_ready) < 4'd8;
        end
    end

    // Idle: no reply held
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= held_next == 4'd0;
        end
    end

    // Queue of well-formed descriptors whose windows are not stored
    logic [2:0] queue_seq   [8];
    logic [3:0] queue_tag   [8];
    logic [4:0] queue_count [8];
    logic [2:0] queue_write;
    logic [2:0] queue_read;
    logic [3:0] queue_used;
    logic [3:0] queue_used_next;
    logic       queue_push;
    logic       queue_pop;

    assign queue_push      = desc_accept && !desc_malformed;
    assign queue_used_next = queue_used + 4'(queue_push) - 4'(queue_pop);

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_seq[queue_write]   <= accept_seq;
            queue_tag[queue_write]   <= desc_tag;
            queue_count[queue_write] <= desc_count;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
            queue_used  <= 4'd0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 3'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 3'd1;
            end
            queue_used <= queue_used_next;
        end
    end

    logic       target_valid;
    logic [2:0] target_seq;
    logic [3:0] target_tag;
    logic [4:0] target_count;

    assign target_valid = queue_used != 4'd0;
    assign target_seq   = queue_seq[queue_read];
    assign target_tag   = queue_tag[queue_read];
    assign target_count = queue_count[queue_read];

    // Window beat buffer. Each beat keeps the number of queued descriptors that were transferred before it
    // (or with it), so that it is matched only against those, and a beat that none of them can use is
    // dropped.
    logic        beat_header [BEAT_DEPTH];
    logic [31:0] beat_data   [BEAT_DEPTH];
    logic [3:0]  beat_owners [BEAT_DEPTH];
    logic [1:0]  beat_write;
    logic [1:0]  beat_read;
    logic [2:0]  beat_used;
    logic [2:0]  beat_used_next;
    logic        beat_push;
    logic        beat_pop;

    assign beat_push      = win_valid_port && win_ready_last;
    assign beat_used_next = beat_used + 3'(beat_push) - 3'(beat_pop);

    always_ff @(posedge clk) begin
        if (beat_push) begin
            beat_header[beat_write] <= win_header_port;
            beat_data[beat_write]   <= win_data_port;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < BEAT_DEPTH; i++) begin
                beat_owners[i] <= 4'd0;
            end
        end else begin
            for (int i = 0; i < BEAT_DEPTH; i++) begin
                if (beat_push && beat_write == 2'(i)) begin
                    beat_owners[i] <= queue_used_next;
                end else if (queue_pop && beat_owners[i] != 4'd0) begin
                    beat_owners[i] <= beat_owners[i] - 4'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_write <= 2'd0;
            beat_read  <= 2'd0;
            beat_used  <= 3'd0;
        end else begin
            if (beat_push) begin
                beat_write <= beat_write + 2'd1;
            end
            if (beat_pop) begin
                beat_read <= beat_read + 2'd1;
            end
            beat_used <= beat_used_next;
        end
    end

    // Raw slots in use, from completion to release by the interpolator
    logic [1:0] slot_write;
    logic [1:0] slot_take;
    logic [1:0] slots_filled;
    logic [1:0] slots_filled_next;
    logic [1:0] slots_untaken;
    logic [2:0] slot_seq   [3];
    logic [4:0] slot_count [3];
    logic       reply_complete;

    assign slots_filled_next = slots_filled + 2'(reply_complete) - 2'(slot_release);

    // Framing of the beat at the head of the buffer
    logic        head_header;
    logic [31:0] head_data;
    logic        head_stale;
    logic        head_ready;
    logic        found;
    logic [3:0]  expect_pulse;
    logic [3:0]  expect_beat;
    logic [7:0]  remaining;
    logic        header_ok;
    logic        beat_ok;
    logic        start_match;
    logic        beat_store;
    logic        framing_break;

    assign head_header = beat_header[beat_read];
    assign head_data   = beat_data[beat_read];
    assign head_stale  = beat_used != 3'd0 && beat_owners[beat_read] == 4'd0;
    assign head_ready  = beat_used != 3'd0 && !head_stale && slots_filled != 2'd3;

    assign header_ok   = head_header && head_data[23:20] == target_tag;
    // Qualify with head_ready, so that an empty beat buffer never reaches the ready logic
    assign start_match = head_ready && !found && header_ok && head_data[19:16] == 4'd0;
    assign beat_ok     = expect_beat == 4'd0 ? header_ok && head_data[19:16] == expect_pulse : !head_header;

    assign beat_store     = head_ready && (start_match || (found && beat_ok));
    assign framing_break  = head_ready && found && !beat_ok;
    assign reply_complete = beat_store && found && remaining == 8'd1;

    // A breaking beat stays at the head and starts the search for the next reply
    assign beat_pop  = head_stale || (head_ready && !framing_break);
    assign queue_pop = reply_complete || framing_break;

    assign break_valid = framing_break;
    assign break_seq   = target_seq;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found        <= 1'b0;
            expect_pulse <= 4'd0;
            expect_beat  <= 4'd0;
            remaining    <= 8'd0;
        end else if (framing_break || reply_complete) begin
            found <= 1'b0;
        end else if (beat_store) begin
            found <= 1'b1;
            if (start_match) begin
                expect_pulse <= 4'd0;
                expect_beat  <= 4'd1;
                remaining    <= 8'(target_count) * 8'd9 - 8'd1;
            end else begin
                remaining <= remaining - 8'd1;
                if (expect_beat == 4'd8) begin
                    expect_beat  <= 4'd0;
                    expect_pulse <= expect_pulse + 4'd1;
                end else begin
                    expect_beat <= expect_beat + 4'd1;
                end
            end
        end
    end

    // Write each stored beat to the next word of the slot
    logic [8:0] slot_base;

    always_comb begin
        case (slot_write)
            2'd1:    slot_base = 9'd144;
            2'd2:    slot_base = 9'd288;
            default: slot_base = 9'd0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_csb <= 1'b1;
        end else begin
            raw_csb <= !beat_store;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_store) begin
            raw_addr <= start_match ? slot_base : raw_addr + 9'd1;
            raw_din  <= head_data;
        end
    end

    // Hand stored replies to the interpolator in order
    always_ff @(posedge clk) begin
        if (reply_complete) begin
            slot_seq[slot_write]   <= target_seq;
            slot_count[slot_write] <= target_count;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_write    <= 2'd0;
            slot_take     <= 2'd0;
            slots_filled  <= 2'd0;
            slots_untaken <= 2'd0;
        end else begin
            if (reply_complete) begin
                slot_write <= slot_write == 2'd2 ? 2'd0 : slot_write + 2'd1;
            end
            if (stored_take) begin
                slot_take <= slot_take == 2'd2 ? 2'd0 : slot_take + 2'd1;
            end
            slots_filled  <= slots_filled_next;
            slots_untaken <= slots_untaken + 2'(reply_complete) - 2'(stored_take);
        end
    end

    assign stored_valid = slots_untaken != 2'd0;
    assign stored_slot  = slot_take;
    assign stored_seq   = slot_seq[slot_take];
    assign stored_count = slot_count[slot_take];

    // Window ready. The next beat belongs to the reply being captured unless
    // the beats already accepted can complete it, in which case it needs the
    // next descriptor and a second free slot.
    logic       found_next;
    logic [7:0] remaining_next;
    logic [2:0] beats_ahead;
    logic       next_in_target;
    logic       win_ready_next;

    assign found_next     = (found && !framing_break && !reply_complete) || start_match;
    assign remaining_next = start_match ? 8'(target_count) * 8'd9 - 8'd1 : remaining - 8'(beat_store);
    assign beats_ahead    = beat_used_next + 3'(win_ready);
    assign next_in_target = !found_next || remaining_next > 8'(beats_ahead);

    // With no descriptor queued every beat is dropped, so take them
    always_comb begin
        if (beats_ahead > 3'(BEAT_DEPTH - 1)) begin
            win_ready_next = 1'b0;
        end else if (queue_used_next == 4'd0) begin
            win_ready_next = 1'b1;
        end else if (next_in_target) begin
            win_ready_next = slots_filled_next != 2'd3;
        end else begin
            win_ready_next = queue_used_next > 4'd1 && slots_filled_next < 2'd2;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_ready <= 1'b0;
        end else begin
            win_ready <= win_ready_next;
        end
    end

    // Descriptors stay within the table and slots within the raw memory
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (held <= 4'd8)
            else $error("toa_capture: more than eight replies held");
            assert (!(reply_complete && slots_filled == 2'd3))
            else $error("toa_capture: reply stored without a free slot");
            assert (beat_used == 3'd0 || beat_owners[beat_read] <= queue_used)
            else $error("toa_capture: beat owned by more descriptors than are queued");
        end
    end

endmodule

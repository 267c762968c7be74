// Reply table and lane scheduler

module toa_sched #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                desc_write,
    input  logic [2:0]          desc_seq,
    input  logic [47:0]         desc_timestamp,
    input  logic [3:0]          desc_tag,
    input  logic [3:0]          desc_channel,
    input  logic [4:0]          desc_count,
    input  logic                desc_malformed,
    input  logic                break_valid,
    input  logic [2:0]          break_seq,

    output logic                lane_ready,
    output logic [1:0]          lane_next,
    output logic                lane_buffer,
    input  logic                fill_start,
    input  logic [2:0]          fill_seq,
    input  logic [4:0]          fill_count,
    input  logic                frac_valid,
    input  logic [1:0]          frac_lane,
    input  logic [3:0]          frac_pulse,
    input  logic [5:0]          frac_value,
    input  logic                fill_done,
    input  logic [1:0]          fill_lane,

    output logic [LANES-1:0]    start_valid,
    input  logic [LANES-1:0]    start_ready,
    output logic [LANES-1:0]    start_buffer,
    output logic [LANES*5-1:0]  start_count,
    output logic [LANES*96-1:0] start_frac,
    output logic [LANES*3-1:0]  start_seq,
    input  logic [LANES-1:0]    release_valid,
    input  logic [LANES-1:0]    release_buffer,

    output logic                head_valid,
    output logic [2:0]          head_seq,
    output logic                head_malformed,
    output logic [47:0]         head_timestamp,
    output logic [3:0]          head_tag,
    output logic [3:0]          head_channel,
    output logic [4:0]          head_count,
    input  logic                head_done
);

    // Reply table
    logic [7:0]  entry_valid;
    logic [7:0]  entry_malformed;
    logic [47:0] entry_timestamp [8];
    logic [3:0]  entry_tag       [8];
    logic [3:0]  entry_channel   [8];
    logic [4:0]  entry_count     [8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid     <= '0;
            entry_malformed <= '0;
            head_seq        <= 3'd0;
        end else begin
            if (head_done) begin
                entry_valid[head_seq] <= 1'b0;
                head_seq              <= head_seq + 3'd1;
            end
            if (desc_write) begin
                entry_valid[desc_seq]     <= 1'b1;
                entry_malformed[desc_seq] <= desc_malformed;
            end
            if (break_valid) begin
                entry_malformed[break_seq] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (desc_write) begin
            entry_timestamp[desc_seq] <= desc_timestamp;
            entry_tag[desc_seq]       <= desc_tag;
            entry_channel[desc_seq]   <= desc_channel;
            entry_count[desc_seq]     <= desc_count;
        end
    end

    // Oldest reply, answered next
    assign head_valid     = entry_valid[head_seq];
    assign head_malformed = entry_malformed[head_seq];
    assign head_timestamp = entry_timestamp[head_seq];
    assign head_tag       = entry_tag[head_seq];
    assign head_channel   = entry_channel[head_seq];
    assign head_count     = entry_count[head_seq];

    // Window buffers of every lane
    logic [1:0]       turn;
    logic [LANES-1:0] buffer_busy [2];
    logic [LANES-1:0] fill_buffer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn           <= 2'd0;
            buffer_busy[0] <= '0;
            buffer_busy[1] <= '0;
            fill_buffer    <= '0;
        end else begin
            if (fill_start) begin
                turn <= (turn == 2'(LANES - 1)) ? 2'd0 : turn + 2'd1;
                fill_buffer[turn] <= !fill_buffer[turn];
            end
            for (int lane = 0; lane < LANES; lane++) begin
                for (int buffer = 0; buffer < 2; buffer++) begin
                    if (fill_start && turn == 2'(lane) && fill_buffer[lane] == 1'(buffer)) begin
                        buffer_busy[buffer][lane] <= 1'b1;
                    end else if (release_valid[lane] && release_buffer[lane] == 1'(buffer)) begin
                        buffer_busy[buffer][lane] <= 1'b0;
                    end
                end
            end
        end
    end

    // Give the next well-formed reply to the lane in turn. A lane whose
    // previous reply still waits for its start is not filled, because the
    // fractions of that reply are held in the same registers.
    assign lane_next   = turn;
    assign lane_buffer = fill_buffer[turn];
    assign lane_ready  = !buffer_busy[fill_buffer[turn]][turn] && !start_valid[turn];

    // Start handshake with each lane
    for (genvar lane = 0; lane < LANES; lane++) begin : g_start
        logic [5:0] frac [16];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                start_valid[lane] <= 1'b0;
            end else if (fill_done && fill_lane == 2'(lane)) begin
                start_valid[lane] <= 1'b1;
            end else if (start_ready[lane]) begin
                start_valid[lane] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (fill_start && turn == 2'(lane)) begin
                start_buffer[lane]          <= fill_buffer[lane];
                start_count[lane*5 +: 5]    <= fill_count;
                start_seq[lane*3 +: 3]      <= fill_seq;
            end
            if (frac_valid && frac_lane == 2'(lane)) begin
                frac[frac_pulse] <= frac_value;
            end
        end

        for (genvar pulse = 0; pulse < 16; pulse++) begin : g_frac
            assign start_frac[lane*96 + pulse*6 +: 6] = frac[pulse];
        end
    end

endmodule

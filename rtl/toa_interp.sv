// Polyphase interpolator

module toa_interp #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 stored_valid,
    input  logic [1:0]           stored_slot,
    input  logic [2:0]           stored_seq,
    input  logic [4:0]           stored_count,
    output logic                 stored_take,
    output logic                 slot_release,

    output logic                 raw_csb,
    output logic [8:0]           raw_addr,
    input  logic [31:0]          raw_dout,

    input  logic                 lane_ready,
    input  logic [1:0]           lane_next,
    input  logic                 lane_buffer,
    output logic                 fill_start,
    output logic [2:0]           fill_seq,
    output logic [4:0]           fill_count,
    output logic                 frac_valid,
    output logic [1:0]           frac_lane,
    output logic [3:0]           frac_pulse,
    output logic [5:0]           frac_value,
    output logic                 fill_done,
    output logic [1:0]           fill_lane,

    output logic [LANES-1:0]     win_csb,
    output logic [LANES*9-1:0]   win_addr,
    output logic [LANES*32-1:0]  win_din,
    output logic [LANES*4-1:0]   win_wmask
);

    // Filter coefficients h[f][j], each row sums to 16384. The rows are
    // packed vectors with tap 0 first, because Icarus takes no unpacked
    // array parameter.
    function automatic logic signed [15:0] coefficient(input logic [2:0] phase, input logic [2:0] tap);
        logic [127:0] row;
        case (phase)
            3'd0:    row = {16'sd0,    16'sd0,    16'sd0,     16'sd16384, 16'sd0,     16'sd0,     16'sd0,    16'sd0};
            3'd1:    row = {-16'sd165, 16'sd560,  -16'sd1551, 16'sd15933, 16'sd2105,  -16'sd719,  16'sd238,  -16'sd17};
            3'd2:    row = {-16'sd247, 16'sd908,  -16'sd2495, 16'sd14638, 16'sd4631,  -16'sd1502, 16'sd516,  -16'sd65};
            3'd3:    row = {-16'sd253, 16'sd1039, -16'sd2856, 16'sd12635, 16'sd7388,  -16'sd2218, 16'sd784,  -16'sd135};
            3'd4:    row = {-16'sd207, 16'sd979,  -16'sd2720, 16'sd10140, 16'sd10140, -16'sd2720, 16'sd979,  -16'sd207};
            3'd5:    row = {-16'sd135, 16'sd784,  -16'sd2218, 16'sd7388,  16'sd12635, -16'sd2856, 16'sd1039, -16'sd253};
            3'd6:    row = {-16'sd65,  16'sd516,  -16'sd1502, 16'sd4631,  16'sd14638, -16'sd2495, 16'sd908,  -16'sd247};
            default: row = {-16'sd17,  16'sd238,  -16'sd719,  16'sd2105,  16'sd15933, -16'sd1551, 16'sd560,  -16'sd165};
        endcase
        return row[{3'd7 - tap, 4'd0} +: 16];
    endfunction

    // Taps 0, 2, 5 and 7 are never positive and taps 1, 3, 4 and 6 never
    // negative. The multipliers take magnitudes, and the sum subtracts the
    // products of the negative taps, so every product is unsigned.
    localparam logic [7:0] TAP_NEGATIVE = 8'b1010_0101;

    function automatic logic [14:0] coef_magnitude(input logic [2:0] phase, input logic [2:0] tap);
        logic signed [15:0] value;
        value = coefficient(phase, tap);
        if (TAP_NEGATIVE[tap]) begin
            value = -value;
        end
        return value[14:0];
    endfunction

    // Datapath clock
    logic gated_clk;
    logic clock_enable;

    toa_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Fetch control
    logic       fetch_open;
    logic       fetch_busy;
    logic [2:0] fetch_seq;
    logic [4:0] fetch_count;
    logic [3:0] fetch_pulse;
    logic       fetch_start;
    logic       fetch_issue;
    logic [2:0] fetch_index;
    logic [8:0] fetch_addr;
    logic [2:0] read_index_sram;
    logic       read_valid_sram;
    logic [2:0] read_index_data;
    logic       read_valid_data;

    // Next pulse buffer
    logic        next_valid;
    logic [15:0] next_sample [10];
    logic [5:0]  next_frac;
    logic [3:0]  next_pulse;
    logic        next_first;
    logic        next_last;
    logic [2:0]  next_seq;
    logic [4:0]  next_count;

    // Current pulse
    logic        cur_valid;
    logic [15:0] cur_sample [10];
    logic [4:0]  cur_k;
    logic [8:0]  cur_point;
    logic [1:0]  cur_lane;
    logic        cur_buffer;
    logic        cur_last;
    logic        cur_transfer;
    logic        cur_end;

    logic [31:0] raw_data;

    assign fetch_start = !fetch_busy && !next_valid && (fetch_open || stored_valid);
    assign stored_take = fetch_start && !fetch_open;

    // Issue the header read and the six sample words that the filter uses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_open  <= 1'b0;
            fetch_busy  <= 1'b0;
            fetch_issue <= 1'b0;
            fetch_index <= 3'd0;
            fetch_pulse <= 4'd0;
        end else begin
            if (fetch_start) begin
                fetch_busy  <= 1'b1;
                fetch_issue <= 1'b1;
                fetch_index <= 3'd0;
            end else if (fetch_issue) begin
                fetch_index <= fetch_index + 3'd1;
                if (fetch_index == 3'd6) begin
                    fetch_issue <= 1'b0;
                end
            end

            if (read_valid_data && read_index_data == 3'd6) begin
                fetch_busy <= 1'b0;
            end

            if (stored_take) begin
                fetch_open  <= 1'b1;
                fetch_pulse <= 4'd0;
            end

            // Close the reply once its last pulse is issued
            if (fetch_issue && fetch_index == 3'd6) begin
                fetch_pulse <= fetch_pulse + 4'd1;
                if ({1'b0, fetch_pulse} == fetch_count - 5'd1) begin
                    fetch_open <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stored_take) begin
            fetch_seq   <= stored_seq;
            fetch_count <= stored_count;
        end
    end

    // Step the read address: +2 past the header and past the last sample word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_addr <= 9'd0;
        end else if (stored_take) begin
            case (stored_slot)
                2'd1:    fetch_addr <= 9'd144;
                2'd2:    fetch_addr <= 9'd288;
                default: fetch_addr <= 9'd0;
            endcase
        end else if (fetch_issue) begin
            if (fetch_index == 3'd0 || fetch_index == 3'd6) begin
                fetch_addr <= fetch_addr + 9'd2;
            end else begin
                fetch_addr <= fetch_addr + 9'd1;
            end
        end
    end

    assign raw_csb  = !fetch_issue;
    assign raw_addr = fetch_addr;

    // Track each read to its data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_sram <= 1'b0;
            read_valid_data <= 1'b0;
            read_index_sram <= 3'd0;
            read_index_data <= 3'd0;
        end else begin
            read_valid_sram <= fetch_issue;
            read_index_sram <= fetch_index;
            read_valid_data <= read_valid_sram;
            read_index_data <= read_index_sram;
        end
    end

    // Capture read data
    always_ff @(posedge gated_clk) begin
        raw_data <= raw_dout;
    end

    // Fill the next pulse buffer
    always_ff @(posedge gated_clk) begin
        if (read_valid_data) begin
            case (read_index_data)
                3'd0: next_frac <= raw_data[5:0];
                3'd1: next_sample[0] <= raw_data[31:16];
                3'd2: {next_sample[2], next_sample[1]} <= raw_data;
                3'd3: {next_sample[4], next_sample[3]} <= raw_data;
                3'd4: {next_sample[6], next_sample[5]} <= raw_data;
                3'd5: {next_sample[8], next_sample[7]} <= raw_data;
                default: next_sample[9] <= raw_data[15:0];
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_start) begin
            next_pulse <= fetch_open ? fetch_pulse : 4'd0;
            next_first <= !fetch_open;
            next_seq   <= fetch_open ? fetch_seq : stored_seq;
            next_count <= fetch_open ? fetch_count : stored_count;
            next_last  <= fetch_open ? ({1'b0, fetch_pulse} == fetch_count - 5'd1) : (stored_count == 5'd1);
        end
    end

    // A reply starts only when its lane has a free buffer
    assign cur_end      = cur_valid && cur_k == 5'd23;
    assign cur_transfer = next_valid && (!cur_valid || cur_end) && (!next_first || lane_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
        end else if (read_valid_data && read_index_data == 3'd6) begin
            next_valid <= 1'b1;
        end else if (cur_transfer) begin
            next_valid <= 1'b0;
        end
    end

    assign fill_start   = cur_transfer && next_first;
    assign fill_seq     = next_seq;
    assign fill_count   = next_count;
    assign frac_valid   = cur_transfer;
    assign frac_lane    = next_first ? lane_next : cur_lane;
    assign frac_pulse   = next_pulse;
    assign frac_value   = next_frac;
    assign slot_release = cur_transfer && next_last;

    // Step through the 24 points of the current pulse
    logic [4:0] cur_k_next;

    always_comb begin
        if (cur_transfer) begin
            cur_k_next = 5'd0;
        end else if (cur_valid) begin
            cur_k_next = cur_k + 5'd1;
        end else begin
            cur_k_next = cur_k;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_valid  <= 1'b0;
            cur_k      <= 5'd0;
            cur_point  <= 9'd0;
            cur_lane   <= 2'd0;
            cur_buffer <= 1'b0;
            cur_last   <= 1'b0;
        end else begin
            cur_k <= cur_k_next;
            if (cur_transfer) begin
                cur_valid <= 1'b1;
                cur_last  <= next_last;
            end else if (cur_end) begin
                cur_valid <= 1'b0;
            end

            if (fill_start) begin
                cur_point  <= 9'd0;
                cur_lane   <= lane_next;
                cur_buffer <= lane_buffer;
            end else if (cur_valid) begin
                cur_point <= cur_point + 9'd1;
            end
        end
    end

    // Load the window, then slide it one sample after points 7 and 15
    always_ff @(posedge gated_clk) begin
        if (cur_transfer) begin
            for (int i = 0; i < 10; i++) begin
                cur_sample[i] <= next_sample[i];
            end
        end else if (cur_valid && (cur_k == 5'd7 || cur_k == 5'd15)) begin
            for (int i = 0; i < 9; i++) begin
                cur_sample[i] <= cur_sample[i + 1];
            end
        end
    end

    // Look the coefficients up a cycle ahead of their products
    logic [14:0] cur_coef [8];

    always_ff @(posedge gated_clk) begin
        for (int tap = 0; tap < 8; tap++) begin
            cur_coef[tap] <= coef_magnitude(cur_k_next[2:0], 3'(tap));
        end
    end

    // Products by sample byte (stage 1)
    logic [22:0] product_low  [8];
    logic [22:0] product_high [8];
    logic        product_valid;
    logic [8:0]  product_point;
    logic [1:0]  product_lane;
    logic        product_buffer;
    logic        product_last;

    always_ff @(posedge gated_clk) begin
        for (int tap = 0; tap < 8; tap++) begin
            product_low[tap]  <= cur_sample[tap][7:0] * cur_coef[tap];
            product_high[tap] <= cur_sample[tap][15:8] * cur_coef[tap];
        end
        product_point  <= cur_point;
        product_lane   <= cur_lane;
        product_buffer <= cur_buffer;
        product_last   <= cur_last && cur_k == 5'd23;
    end

    // Sums of the positive and of the negative taps (stage 2)
    logic [24:0] sum_low_positive;
    logic [24:0] sum_low_negative;
    logic [24:0] sum_high_positive;
    logic [24:0] sum_high_negative;
    logic        sum_valid;
    logic [8:0]  sum_point;
    logic [1:0]  sum_lane;
    logic        sum_buffer;
    logic        sum_last;

    always_ff @(posedge gated_clk) begin
        sum_low_positive  <= 25'(product_low[1]) + 25'(product_low[3]) + 25'(product_low[4]) + 25'(product_low[6]);
        sum_low_negative  <= 25'(product_low[0]) + 25'(product_low[2]) + 25'(product_low[5]) + 25'(product_low[7]);
        sum_high_positive <= 25'(product_high[1]) + 25'(product_high[3]) + 25'(product_high[4]) + 25'(product_high[6]);
        sum_high_negative <= 25'(product_high[0]) + 25'(product_high[2]) + 25'(product_high[5]) + 25'(product_high[7]);
        sum_point  <= product_point;
        sum_lane   <= product_lane;
        sum_buffer <= product_buffer;
        sum_last   <= product_last;
    end

    // Combine, scale and saturate (stage 3). The sum never falls below
    // -11,708 after the shift, so only the upper limit is applied.
    logic signed [33:0] filter_sum;
    logic signed [18:0] filter_scaled;

    assign filter_sum = $signed({1'b0, sum_high_positive, 8'd0}) - $signed({1'b0, sum_high_negative, 8'd0})
                      + $signed({9'd0, sum_low_positive}) - $signed({9'd0, sum_low_negative});
    assign filter_scaled = filter_sum[33:15];

    logic [15:0] bus_point;
    logic [8:0]  bus_addr;
    logic        bus_high;
    logic        bus_valid;
    logic [1:0]  bus_lane;
    logic        bus_last;

    always_ff @(posedge gated_clk) begin
        if (filter_scaled > 19'sd32767) begin
            bus_point <= 16'h7fff;
        end else begin
            bus_point <= filter_scaled[15:0];
        end
        bus_addr <= {sum_buffer, sum_point[8:1]};
        bus_high <= sum_point[0];
        bus_lane <= sum_lane;
    end

    // Point valid and reply end through the pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            sum_valid     <= 1'b0;
            bus_valid     <= 1'b0;
            bus_last      <= 1'b0;
        end else begin
            product_valid <= cur_valid;
            sum_valid     <= product_valid;
            bus_valid     <= sum_valid;
            bus_last      <= sum_valid && sum_last;
        end
    end

    // Register the write bus again at each window memory
    logic [LANES-1:0] column_valid;
    logic             column_last;
    logic [1:0]       column_lane;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_valid <= '0;
            column_last  <= 1'b0;
            column_lane  <= 2'd0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                column_valid[lane] <= bus_valid && bus_lane == 2'(lane);
            end
            column_last <= bus_last;
            column_lane <= bus_lane;
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_column
        logic [15:0] column_point;
        logic [8:0]  column_addr;
        logic        column_high;

        always_ff @(posedge gated_clk) begin
            column_point <= bus_point;
            column_addr  <= bus_addr;
            column_high  <= bus_high;
        end

        assign win_csb[lane]              = !column_valid[lane];
        assign win_addr[lane*9 +: 9]      = column_addr;
        assign win_din[lane*32 +: 32]     = {column_point, column_point};
        assign win_wmask[lane*4 +: 4]     = column_high ? 4'b1100 : 4'b0011;
    end

    // The lane gets the buffer with the last write of the reply
    assign fill_done = column_last;
    assign fill_lane = column_lane;

    assign clock_enable = fetch_busy || cur_valid || cur_transfer || product_valid || sum_valid || bus_valid;

    // Points of a reply leave in consecutive cycles
    logic reply_writing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_writing <= 1'b0;
        end else if (|column_valid) begin
            reply_writing <= !column_last;
        end
    end

    always_ff @(posedge clk) begin
        if (reply_writing) begin
            assert (|column_valid)
            else $error("toa_interp: gap in the points of a reply");
        end
    end

    // Count the points of each reply against its pulse count
    logic [8:0] fill_points;
    logic [8:0] reply_points;
    logic [8:0] points_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            points_written <= 9'd0;
        end else if (|column_valid) begin
            points_written <= column_last ? 9'd0 : points_written + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_start) begin
            fill_points <= 9'd24 * {4'd0, fill_count};
        end
        if (|column_valid && !reply_writing) begin
            reply_points <= fill_points;
        end
    end

    always_ff @(posedge clk) begin
        if (|column_valid && column_last) begin
            assert (points_written + 9'd1 == reply_points)
            else $error("toa_interp: %0d points written for a reply of %0d", points_written + 9'd1, reply_points);
        end
    end

endmodule

// TOA refinement engine

module toa_engine #(
    parameter int FIT_LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        desc_valid,
    output logic        desc_ready,
    input  logic [63:0] desc_data,

    input  logic        win_valid,
    output logic        win_ready,
    input  logic        win_header,
    input  logic [31:0] win_data,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    localparam int LANES = FIT_LANES;

    // Scan chains are stitched in layout
    assign scan_out = 9'd0;

    // Resets
    logic core_rst_n;
    logic ring_core_rst_n;

    toa_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    toa_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_core_rst_n)
    );

    // Register ring and configuration
    logic        ring_req;
    logic        ring_write;
    logic [7:0]  ring_addr;
    logic [31:0] ring_wdata;
    logic        core_ack;
    logic        core_active;
    logic [31:0] core_rdata;
    logic        core_status;
    logic        run;
    logic [11:0] weight_cfg;
    logic [31:0] energy_floor;
    logic        idle;
    logic        reply_done;
    logic        malformed_done;
    logic        tmpl_write;
    logic [8:0]  tmpl_waddr;
    logic [31:0] tmpl_wdata;

    toa_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_core_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .req            (ring_req),
        .write          (ring_write),
        .addr           (ring_addr),
        .wdata          (ring_wdata),
        .core_ack       (core_ack),
        .core_active    (core_active),
        .core_rdata     (core_rdata),
        .core_status    (core_status)
    );

    toa_regs u_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .ring_req       (ring_req),
        .ring_write     (ring_write),
        .ring_addr      (ring_addr),
        .ring_wdata     (ring_wdata),
        .core_ack       (core_ack),
        .core_active    (core_active),
        .core_rdata     (core_rdata),
        .core_status    (core_status),
        .run            (run),
        .weight_cfg     (weight_cfg),
        .energy_floor   (energy_floor),
        .idle           (idle),
        .reply_done     (reply_done),
        .malformed_done (malformed_done),
        .tmpl_write     (tmpl_write),
        .tmpl_waddr     (tmpl_waddr),
        .tmpl_wdata     (tmpl_wdata)
    );

    // Capture
    logic        desc_write;
    logic [2:0]  desc_seq;
    logic [47:0] desc_timestamp;
    logic [3:0]  desc_tag;
    logic [3:0]  desc_channel;
    logic [4:0]  desc_count;
    logic        desc_malformed;
    logic        break_valid;
    logic [2:0]  break_seq;
    logic        raw_write_csb;
    logic [8:0]  raw_write_addr;
    logic [31:0] raw_write_data;
    logic        stored_valid;
    logic [1:0]  stored_slot;
    logic [2:0]  stored_seq;
    logic [4:0]  stored_count;
    logic        stored_take;
    logic        slot_release;

    toa_capture u_capture (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .run            (run),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc_data      (desc_data),
        .win_valid      (win_valid),
        .win_ready      (win_ready),
        .win_header     (win_header),
        .win_data       (win_data),
        .desc_write     (desc_write),
        .desc_seq       (desc_seq),
        .desc_timestamp (desc_timestamp),
        .desc_tag       (desc_tag),
        .desc_channel   (desc_channel),
        .desc_count     (desc_count),
        .desc_malformed (desc_malformed),
        .reply_done     (reply_done),
        .idle           (idle),
        .break_valid    (break_valid),
        .break_seq      (break_seq),
        .raw_csb        (raw_write_csb),
        .raw_addr       (raw_write_addr),
        .raw_din        (raw_write_data),
        .stored_valid   (stored_valid),
        .stored_slot    (stored_slot),
        .stored_seq     (stored_seq),
        .stored_count   (stored_count),
        .stored_take    (stored_take),
        .slot_release   (slot_release)
    );

    // Raw sample memory
    logic        raw_read_csb;
    logic [8:0]  raw_read_addr;
    logic [31:0] raw_read_data;
    logic [31:0] raw_port0_dout;

    toa_sram_512x32 u_raw_mem (
        .clk0   (clk),
        .csb0   (raw_write_csb),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (raw_write_addr),
        .din0   (raw_write_data),
        .dout0  (raw_port0_dout),
        .clk1   (clk),
        .csb1   (raw_read_csb),
        .addr1  (raw_read_addr),
        .dout1  (raw_read_data)
    );

    // Interpolator
    logic                 lane_ready;
    logic [1:0]           lane_next;
    logic                 lane_buffer;
    logic                 fill_start;
    logic [2:0]           fill_seq;
    logic [4:0]           fill_count;
    logic                 frac_valid;
    logic [1:0]           frac_lane;
    logic [3:0]           frac_pulse;
    logic [5:0]           frac_value;
    logic                 fill_done;
    logic [1:0]           fill_lane;
    logic [LANES-1:0]     win_write_csb;
    logic [LANES*9-1:0]   win_write_addr;
    logic [LANES*32-1:0]  win_write_data;
    logic [LANES*4-1:0]   win_write_mask;

    toa_interp #(
        .LANES (LANES)
    ) u_interp (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .stored_valid (stored_valid),
        .stored_slot  (stored_slot),
        .stored_seq   (stored_seq),
        .stored_count (stored_count),
        .stored_take  (stored_take),
        .slot_release (slot_release),
        .raw_csb      (raw_read_csb),
        .raw_addr     (raw_read_addr),
        .raw_dout     (raw_read_data),
        .lane_ready   (lane_ready),
        .lane_next    (lane_next),
        .lane_buffer  (lane_buffer),
        .fill_start   (fill_start),
        .fill_seq     (fill_seq),
        .fill_count   (fill_count),
        .frac_valid   (frac_valid),
        .frac_lane    (frac_lane),
        .frac_pulse   (frac_pulse),
        .frac_value   (frac_value),
        .fill_done    (fill_done),
        .fill_lane    (fill_lane),
        .win_csb      (win_write_csb),
        .win_addr     (win_write_addr),
        .win_din      (win_write_data),
        .win_wmask    (win_write_mask)
    );

    // Scheduler and reply table
    logic [LANES-1:0]    start_valid;
    logic [LANES-1:0]    start_ready;
    logic [LANES-1:0]    start_buffer;
    logic [LANES*5-1:0]  start_count;
    logic [LANES*96-1:0] start_frac;
    logic [LANES*3-1:0]  start_seq;
    logic [LANES-1:0]    release_valid;
    logic [LANES-1:0]    release_buffer;
    logic                head_valid;
    logic [2:0]          head_seq;
    logic                head_malformed;
    logic [47:0]         head_timestamp;
    logic [3:0]          head_tag;
    logic [3:0]          head_channel;
    logic [4:0]          head_count;
    logic                head_done;

    toa_sched #(
        .LANES (LANES)
    ) u_sched (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .desc_write     (desc_write),
        .desc_seq       (desc_seq),
        .desc_timestamp (desc_timestamp),
        .desc_tag       (desc_tag),
        .desc_channel   (desc_channel),
        .desc_count     (desc_count),
        .desc_malformed (desc_malformed),
        .break_valid    (break_valid),
        .break_seq      (break_seq),
        .lane_ready     (lane_ready),
        .lane_next      (lane_next),
        .lane_buffer    (lane_buffer),
        .fill_start     (fill_start),
        .fill_seq       (fill_seq),
        .fill_count     (fill_count),
        .frac_valid     (frac_valid),
        .frac_lane      (frac_lane),
        .frac_pulse     (frac_pulse),
        .frac_value     (frac_value),
        .fill_done      (fill_done),
        .fill_lane      (fill_lane),
        .start_valid    (start_valid),
        .start_ready    (start_ready),
        .start_buffer   (start_buffer),
        .start_count    (start_count),
        .start_frac     (start_frac),
        .start_seq      (start_seq),
        .release_valid  (release_valid),
        .release_buffer (release_buffer),
        .head_valid     (head_valid),
        .head_seq       (head_seq),
        .head_malformed (head_malformed),
        .head_timestamp (head_timestamp),
        .head_tag       (head_tag),
        .head_channel   (head_channel),
        .head_count     (head_count),
        .head_done      (head_done)
    );

    // Window memories, written by the interpolator and read by their lanes
    logic [LANES-1:0]    win_read_csb;
    logic [LANES*9-1:0]  win_read_addr;
    logic [LANES*32-1:0] win_read_data;
    logic [LANES*32-1:0] win_port0_dout;

    toa_sram_512x32 u_win_mem_0 (
        .clk0   (clk),
        .csb0   (win_write_csb[0]),
        .web0   (1'b0),
        .wmask0 (win_write_mask[3:0]),
        .addr0  (win_write_addr[8:0]),
        .din0   (win_write_data[31:0]),
        .dout0  (win_port0_dout[31:0]),
        .clk1   (clk),
        .csb1   (win_read_csb[0]),
        .addr1  (win_read_addr[8:0]),
        .dout1  (win_read_data[31:0])
    );

    toa_sram_512x32 u_win_mem_1 (
        .clk0   (clk),
        .csb0   (win_write_csb[1]),
        .web0   (1'b0),
        .wmask0 (win_write_mask[7:4]),
        .addr0  (win_write_addr[17:9]),
        .din0   (win_write_data[63:32]),
        .dout0  (win_port0_dout[63:32]),
        .clk1   (clk),
        .csb1   (win_read_csb[1]),
        .addr1  (win_read_addr[17:9]),
        .dout1  (win_read_data[63:32])
    );

    toa_sram_512x32 u_win_mem_2 (
        .clk0   (clk),
        .csb0   (win_write_csb[2]),
        .web0   (1'b0),
        .wmask0 (win_write_mask[11:8]),
        .addr0  (win_write_addr[26:18]),
        .din0   (win_write_data[95:64]),
        .dout0  (win_port0_dout[95:64]),
        .clk1   (clk),
        .csb1   (win_read_csb[2]),
        .addr1  (win_read_addr[26:18]),
        .dout1  (win_read_data[95:64])
    );

    toa_sram_512x32 u_win_mem_3 (
        .clk0   (clk),
        .csb0   (win_write_csb[3]),
        .web0   (1'b0),
        .wmask0 (win_write_mask[15:12]),
        .addr0  (win_write_addr[35:27]),
        .din0   (win_write_data[127:96]),
        .dout0  (win_port0_dout[127:96]),
        .clk1   (clk),
        .csb1   (win_read_csb[3]),
        .addr1  (win_read_addr[35:27]),
        .dout1  (win_read_data[127:96])
    );

    // Template memories, one for each lane pair
    logic [LANES-1:0]    tmpl_read_csb;
    logic [LANES*9-1:0]  tmpl_read_addr;
    logic [LANES*32-1:0] tmpl_read_data;

    // Template writes take port 0 of both memories. They are accepted only
    // while the engine is idle, so they never meet a lane read.
    logic       tmpl_port0_csb_0;
    logic       tmpl_port0_csb_1;
    logic [8:0] tmpl_port0_addr_0;
    logic [8:0] tmpl_port0_addr_1;

    assign tmpl_port0_csb_0  = tmpl_read_csb[0] & ~tmpl_write;
    assign tmpl_port0_csb_1  = tmpl_read_csb[2] & ~tmpl_write;
    assign tmpl_port0_addr_0 = tmpl_write ? tmpl_waddr : tmpl_read_addr[8:0];
    assign tmpl_port0_addr_1 = tmpl_write ? tmpl_waddr : tmpl_read_addr[26:18];

    toa_sram_512x32 u_tmpl_mem_0 (
        .clk0   (clk),
        .csb0   (tmpl_port0_csb_0),
        .web0   (~tmpl_write),
        .wmask0 (4'hf),
        .addr0  (tmpl_port0_addr_0),
        .din0   (tmpl_wdata),
        .dout0  (tmpl_read_data[31:0]),
        .clk1   (clk),
        .csb1   (tmpl_read_csb[1]),
        .addr1  (tmpl_read_addr[17:9]),
        .dout1  (tmpl_read_data[63:32])
    );

    toa_sram_512x32 u_tmpl_mem_1 (
        .clk0   (clk),
        .csb0   (tmpl_port0_csb_1),
        .web0   (~tmpl_write),
        .wmask0 (4'hf),
        .addr0  (tmpl_port0_addr_1),
        .din0   (tmpl_wdata),
        .dout0  (tmpl_read_data[95:64]),
        .clk1   (clk),
        .csb1   (tmpl_read_csb[3]),
        .addr1  (tmpl_read_addr[35:27]),
        .dout1  (tmpl_read_data[127:96])
    );

    // Fit lanes
    logic [LANES-1:0]    energy_valid;
    logic [LANES*40-1:0] energy_early;
    logic [LANES*40-1:0] energy_late;
    logic [LANES*4-1:0]  energy_pulse;
    logic [LANES-1:0]    energy_last_pass;
    logic [LANES-1:0]    weight_valid;
    logic [LANES*4-1:0]  weight_pulse;
    logic [LANES*3-1:0]  weight_code;
    logic [LANES-1:0]    final_valid;
    logic [LANES-1:0]    final_ready;
    logic [LANES*48-1:0] final_a;
    logic [LANES*48-1:0] final_c;
    logic [LANES*48-1:0] final_e;
    logic [LANES*48-1:0] final_u;
    logic [LANES*48-1:0] final_v;
    logic [LANES*48-1:0] final_g;
    logic [LANES*16-1:0] final_amp;
    logic [LANES*10-1:0] final_step;
    logic [LANES*9-1:0]  final_tau;
    logic [LANES-1:0]    final_solved;
    logic [LANES-1:0]    final_saturated;
    logic [LANES-1:0]    final_no_info;
    logic [LANES*3-1:0]  final_seq;
    logic [LANES*5-1:0]  final_count;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        toa_fit_lane u_lane (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .scan_en          (scan_en),
            .start_valid      (start_valid[lane]),
            .start_ready      (start_ready[lane]),
            .start_buffer     (start_buffer[lane]),
            .start_count      (start_count[lane*5 +: 5]),
            .start_frac       (start_frac[lane*96 +: 96]),
            .start_seq        (start_seq[lane*3 +: 3]),
            .release_valid    (release_valid[lane]),
            .release_buffer   (release_buffer[lane]),
            .win_csb          (win_read_csb[lane]),
            .win_addr         (win_read_addr[lane*9 +: 9]),
            .win_dout         (win_read_data[lane*32 +: 32]),
            .tmpl_csb         (tmpl_read_csb[lane]),
            .tmpl_addr        (tmpl_read_addr[lane*9 +: 9]),
            .tmpl_dout        (tmpl_read_data[lane*32 +: 32]),
            .energy_valid     (energy_valid[lane]),
            .energy_early     (energy_early[lane*40 +: 40]),
            .energy_late      (energy_late[lane*40 +: 40]),
            .energy_pulse     (energy_pulse[lane*4 +: 4]),
            .energy_last_pass (energy_last_pass[lane]),
            .weight_valid     (weight_valid[lane]),
            .weight_pulse     (weight_pulse[lane*4 +: 4]),
            .weight_code      (weight_code[lane*3 +: 3]),
            .final_valid      (final_valid[lane]),
            .final_ready      (final_ready[lane]),
            .final_a          (final_a[lane*48 +: 48]),
            .final_c          (final_c[lane*48 +: 48]),
            .final_e          (final_e[lane*48 +: 48]),
            .final_u          (final_u[lane*48 +: 48]),
            .final_v          (final_v[lane*48 +: 48]),
            .final_g          (final_g[lane*48 +: 48]),
            .final_amp        (final_amp[lane*16 +: 16]),
            .final_step       (final_step[lane*10 +: 10]),
            .final_tau        (final_tau[lane*9 +: 9]),
            .final_solved     (final_solved[lane]),
            .final_saturated  (final_saturated[lane]),
            .final_no_info    (final_no_info[lane]),
            .final_seq        (final_seq[lane*3 +: 3]),
            .final_count      (final_count[lane*5 +: 5])
        );
    end

    // Residual unit
    logic [LANES-1:0]    result_valid;
    logic [LANES-1:0]    result_ready;
    logic [LANES*9-1:0]  result_tau;
    logic [LANES*16-1:0] result_amp;
    logic [LANES*16-1:0] result_quality;
    logic [LANES*16-1:0] result_flags;
    logic [LANES-1:0]    result_saturated;
    logic [LANES-1:0]    result_no_info;
    logic [LANES*3-1:0]  result_seq;

    toa_residual #(
        .LANES (LANES)
    ) u_residual (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .weight_cfg       (weight_cfg),
        .energy_floor     (energy_floor),
        .energy_valid     (energy_valid),
        .energy_last_pass (energy_last_pass),
        .energy_early     (energy_early),
        .energy_late      (energy_late),
        .energy_pulse     (energy_pulse),
        .weight_valid     (weight_valid),
        .weight_pulse     (weight_pulse),
        .weight_code      (weight_code),
        .final_valid      (final_valid),
        .final_ready      (final_ready),
        .final_a          (final_a),
        .final_c          (final_c),
        .final_e          (final_e),
        .final_u          (final_u),
        .final_v          (final_v),
        .final_g          (final_g),
        .final_amp        (final_amp),
        .final_step       (final_step),
        .final_tau        (final_tau),
        .final_solved     (final_solved),
        .final_saturated  (final_saturated),
        .final_no_info    (final_no_info),
        .final_seq        (final_seq),
        .final_count      (final_count),
        .result_valid     (result_valid),
        .result_ready     (result_ready),
        .result_tau       (result_tau),
        .result_amp       (result_amp),
        .result_quality   (result_quality),
        .result_flags     (result_flags),
        .result_saturated (result_saturated),
        .result_no_info   (result_no_info),
        .result_seq       (result_seq)
    );

    // Result link
    toa_result #(
        .LANES (LANES)
    ) u_result (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_data         (res_data),
        .head_valid       (head_valid),
        .head_seq         (head_seq),
        .head_malformed   (head_malformed),
        .head_timestamp   (head_timestamp),
        .head_tag         (head_tag),
        .head_channel     (head_channel),
        .head_count       (head_count),
        .head_done        (head_done),
        .result_valid     (result_valid),
        .result_ready     (result_ready),
        .result_tau       (result_tau),
        .result_amp       (result_amp),
        .result_quality   (result_quality),
        .result_flags     (result_flags),
        .result_saturated (result_saturated),
        .result_no_info   (result_no_info),
        .result_seq       (result_seq),
        .reply_done       (reply_done),
        .malformed_done   (malformed_done)
    );

endmodule

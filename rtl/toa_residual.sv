// Residual unit

module toa_residual #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [11:0]         weight_cfg,
  input  logic [31:0]         energy_floor,
  input  logic [LANES-1:0]    energy_valid,
  input  logic [LANES-1:0]    energy_last_pass,
  input  logic [LANES*40-1:0] energy_early,
  input  logic [LANES*40-1:0] energy_late,
  input  logic [LANES*4-1:0]  energy_pulse,
  output logic [LANES-1:0]    weight_valid,
  output logic [LANES*4-1:0]  weight_pulse,
  output logic [LANES*3-1:0]  weight_code,
  input  logic [LANES-1:0]    final_valid,
  output logic [LANES-1:0]    final_ready,
  input  logic [LANES*48-1:0] final_a,
  input  logic [LANES*48-1:0] final_c,
  input  logic [LANES*48-1:0] final_e,
  input  logic [LANES*48-1:0] final_u,
  input  logic [LANES*48-1:0] final_v,
  input  logic [LANES*48-1:0] final_g,
  input  logic [LANES*16-1:0] final_amp,
  input  logic [LANES*10-1:0] final_step,
  input  logic [LANES*9-1:0]  final_tau,
  input  logic [LANES-1:0]    final_solved,
  input  logic [LANES-1:0]    final_saturated,
  input  logic [LANES-1:0]    final_no_info,
  input  logic [LANES*3-1:0]  final_seq,
  input  logic [LANES*5-1:0]  final_count,
  output logic [LANES-1:0]    result_valid,
  input  logic [LANES-1:0]    result_ready,
  output logic [LANES*9-1:0]  result_tau,
  output logic [LANES*16-1:0] result_amp,
  output logic [LANES*16-1:0] result_quality,
  output logic [LANES*16-1:0] result_flags,
  output logic [LANES-1:0]    result_saturated,
  output logic [LANES-1:0]    result_no_info,
  output logic [LANES*3-1:0]  result_seq
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int WIDE = 104;

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    DIVIDE,
    WRITE
  } state_t;

  logic datapath_enable;
  logic datapath_clk;

  logic [LANES-1:0]       energy_pending;
  logic [LANES-1:0][39:0] pending_early;
  logic [LANES-1:0][39:0] pending_late;
  logic [LANES-1:0][3:0]  pending_pulse;
  logic [LANES-1:0]       pending_last;

  logic                 pick_valid;
  logic [LANE_BITS-1:0] pick_lane;

  logic                 check_valid;
  logic [LANE_BITS-1:0] check_lane;
  logic [3:0]           check_pulse;
  logic                 check_last;
  logic [39:0]          check_early;
  logic signed [40:0]   check_excess;
  logic [2:0]           check_code;

  logic [LANES-1:0][15:0] pulse_flags;

  logic [LANES-1:0]     eligible;
  logic                 final_pick_valid;
  logic [LANE_BITS-1:0] final_pick_lane;

  state_t                 state;
  logic [2:0]             step_id;
  logic [4:0]             bits_left;
  logic [LANE_BITS-1:0]   sel;
  logic signed [WIDE-1:0] accumulator;
  logic signed [WIDE-1:0] operand;
  logic [15:0]            multiplier;
  logic                   multiplier_signed;
  logic                   multiplier_subtract;
  logic                   subtract;
  logic signed [59:0]     partial;
  logic [16:0]            quotient;

  logic signed [47:0] sel_a;
  logic signed [47:0] sel_c;
  logic signed [47:0] sel_e;
  logic signed [47:0] sel_u;
  logic signed [47:0] sel_v;
  logic signed [47:0] sel_g;
  logic [15:0]        sel_amp;
  logic signed [9:0]  sel_step;

  logic signed [WIDE-1:0] addend;
  logic signed [WIDE-1:0] dividend;
  logic signed [WIDE-1:0] trial;

  logic [LANES-1:0][8:0]  hold_tau;
  logic [LANES-1:0][15:0] hold_amp;
  logic [LANES-1:0][15:0] hold_quality;
  logic [LANES-1:0][15:0] hold_flags;
  logic [LANES-1:0]       hold_saturated;
  logic [LANES-1:0]       hold_no_info;
  logic [LANES-1:0][2:0]  hold_seq;
  logic [LANES-1:0][3:0]  hold_pulse;
  logic [LANES-1:0][2:0]  hold_code;

  // Gate the datapath while energies or a final snapshot are being handled
  assign datapath_enable = (|energy_valid) || (|energy_pending) || check_valid || (state != IDLE) || (|eligible);

  toa_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Take each lane's energy pair
  always_ff @(posedge datapath_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (energy_valid[lane]) begin
        pending_early[lane] <= energy_early[lane*40 +: 40];
        pending_late[lane] <= energy_late[lane*40 +: 40];
        pending_pulse[lane] <= energy_pulse[lane*4 +: 4];
        pending_last[lane] <= energy_last_pass[lane];
      end
    end
  end

  // Pick the lowest waiting lane, since each lane sends at most one pair in 24 cycles
  always_comb begin
    pick_valid = 1'b0;
    pick_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (energy_pending[lane]) begin
        pick_valid = 1'b1;
        pick_lane = LANE_BITS'(lane);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_pending <= '0;
      check_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (energy_valid[lane]) begin
          energy_pending[lane] <= 1'b1;
        end else if (pick_valid && int'(pick_lane) == lane) begin
          energy_pending[lane] <= 1'b0;
        end
      end
      check_valid <= pick_valid;
    end
  end

  // Subtract the floor from the late energy
  always_ff @(posedge datapath_clk) begin
    if (pick_valid) begin
      check_lane <= pick_lane;
      check_pulse <= pending_pulse[pick_lane];
      check_last <= pending_last[pick_lane];
      check_early <= pending_early[pick_lane];
      check_excess <= $signed({1'b0, pending_late[pick_lane]}) - $signed({9'd0, energy_floor});
    end
  end

  // Compare with the early energy at the three shifts
  function automatic logic below_bound(input logic signed [40:0] excess, input logic [39:0] early, input logic [3:0] shift);
    below_bound = excess[40] || ({15'd0, excess[39:0]} <= ({15'd0, early} << shift));
  endfunction

  always_comb begin
    if (below_bound(check_excess, check_early, weight_cfg[3:0])) begin
      check_code = 3'd4;
    end else if (below_bound(check_excess, check_early, weight_cfg[7:4])) begin
      check_code = 3'd2;
    end else if (below_bound(check_excess, check_early, weight_cfg[11:8])) begin
      check_code = 3'd1;
    end else begin
      check_code = 3'd0;
    end
  end

  // Return the weight code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= '0;
      hold_pulse <= '0;
      hold_code <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        weight_valid[lane] <= check_valid && int'(check_lane) == lane;
        if (check_valid && int'(check_lane) == lane) begin
          hold_pulse[lane] <= check_pulse;
          hold_code[lane] <= check_code;
        end
      end
    end
  end

  assign weight_pulse = hold_pulse;
  assign weight_code = hold_code;

  // Flag the pulses that the last pass weights below 1
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_flags <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (state == WRITE && int'(sel) == lane) begin
          pulse_flags[lane] <= 16'd0;
        end else if (check_valid && check_last && check_code != 3'd4 && int'(check_lane) == lane) begin
          pulse_flags[lane] <= pulse_flags[lane] | (16'd1 << check_pulse);
        end
      end
    end
  end

  // Take a final snapshot once its lane has no energy in flight and a free result register
  always_comb begin
    final_pick_valid = 1'b0;
    final_pick_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      eligible[lane] = final_valid[lane] && !result_valid[lane] && !energy_pending[lane] && !(check_valid && int'(check_lane) == lane);
      if (eligible[lane]) begin
        final_pick_valid = 1'b1;
        final_pick_lane = LANE_BITS'(lane);
      end
    end
  end

  // Select the snapshot of the lane being served
  always_comb begin
    sel_a = final_a[sel*48 +: 48];
    sel_c = final_c[sel*48 +: 48];
    sel_e = final_e[sel*48 +: 48];
    sel_u = final_u[sel*48 +: 48];
    sel_v = final_v[sel*48 +: 48];
    sel_g = final_g[sel*48 +: 48];
    sel_amp = final_amp[sel*16 +: 16];
    sel_step = final_step[sel*10 +: 10];
  end

  // Add or subtract the operand for one multiplier bit. The top bit of a signed multiplier weighs negative, and
  // a subtracting step takes every bit negative. The division shares the adder to subtract the divisor.
  always_comb begin
    dividend = (bits_left == 5'd17) ? accumulator : (accumulator <<< 1);
    if (state == DIVIDE) begin
      subtract = 1'b1;
    end else begin
      subtract = multiplier_subtract ^ (multiplier_signed && bits_left == 5'd1);
    end
    if (state == MULTIPLY && !multiplier[0]) begin
      addend = '0;
    end else begin
      addend = subtract ? ~operand : operand;
    end
    trial = ((state == DIVIDE) ? dividend : accumulator) + addend + WIDE'(subtract && (state == DIVIDE || multiplier[0]));
  end

  // Sequence the quality figure as R = 2^34 g - A (2^18 (8 u - d v) - A (64 a - d (16 c - d e))), then R / (2^18 g)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step_id <= 3'd0;
      bits_left <= 5'd0;
    end else begin
      unique case (state)
        IDLE: begin
          if (final_pick_valid) begin
            step_id <= 3'd0;
            bits_left <= 5'd0;
            if (final_solved[final_pick_lane]) begin
              state <= MULTIPLY;
            end else begin
              state <= WRITE;
            end
          end
        end
        MULTIPLY: begin
          if (bits_left == 5'd0) begin
            unique case (step_id)
              3'd0, 3'd1, 3'd2: bits_left <= 5'd10;
              3'd3, 3'd4: bits_left <= 5'd16;
              default: begin
                bits_left <= 5'd17;
                state <= DIVIDE;
              end
            endcase
          end else begin
            bits_left <= bits_left - 5'd1;
            if (bits_left == 5'd1) begin
              step_id <= step_id + 3'd1;
            end
          end
        end
        DIVIDE: begin
          bits_left <= bits_left - 5'd1;
          if (bits_left == 5'd1) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge datapath_clk) begin
    unique case (state)
      IDLE: begin
        sel <= final_pick_lane;
        quotient <= 17'h10000;
      end
      MULTIPLY: begin
        if (bits_left == 5'd0) begin
          unique case (step_id)
            3'd0: begin
              accumulator <= WIDE'(sel_u) <<< 3;
              operand <= WIDE'(sel_v);
              multiplier <= 16'(-sel_step);
              multiplier_signed <= 1'b1;
              multiplier_subtract <= 1'b0;
            end
            3'd1: begin
              partial <= accumulator[59:0];
              accumulator <= WIDE'(sel_c) <<< 4;
              operand <= WIDE'(sel_e);
              multiplier <= 16'(-sel_step);
              multiplier_signed <= 1'b1;
              multiplier_subtract <= 1'b0;
            end
            3'd2: begin
              accumulator <= WIDE'(sel_a) <<< 6;
              operand <= accumulator;
              multiplier <= 16'(sel_step);
              multiplier_signed <= 1'b1;
              multiplier_subtract <= 1'b1;
            end
            3'd3: begin
              accumulator <= WIDE'(partial) <<< 18;
              operand <= accumulator;
              multiplier <= sel_amp;
              multiplier_signed <= 1'b0;
              multiplier_subtract <= 1'b1;
            end
            3'd4: begin
              accumulator <= WIDE'(sel_g) <<< 34;
              operand <= accumulator;
              multiplier <= sel_amp;
              multiplier_signed <= 1'b0;
              multiplier_subtract <= 1'b1;
            end
            default: begin
              operand <= WIDE'(sel_g) <<< 34;
              quotient <= '0;
            end
          endcase
        end else begin
          accumulator <= trial;
          operand <= operand <<< 1;
          multiplier <= multiplier >> 1;
        end
      end
      DIVIDE: begin
        if (!trial[WIDE-1]) begin
          accumulator <= trial;
          quotient <= {quotient[15:0], 1'b1};
        end else begin
          accumulator <= dividend;
          quotient <= {quotient[15:0], 1'b0};
        end
      end
      WRITE: begin
        hold_tau[sel] <= final_tau[sel*9 +: 9];
        hold_amp[sel] <= sel_amp;
        hold_quality[sel] <= quotient[16] ? 16'hFFFF : quotient[15:0];
        hold_flags[sel] <= pulse_flags[sel];
        hold_saturated[sel] <= final_saturated[sel];
        hold_no_info[sel] <= final_no_info[sel];
        hold_seq[sel] <= final_seq[sel*3 +: 3];
      end
    endcase
  end

  // Hand the result to the result link and release the lane's snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
      final_ready <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        final_ready[lane] <= state == WRITE && int'(sel) == lane;
        if (state == WRITE && int'(sel) == lane) begin
          result_valid[lane] <= 1'b1;
        end else if (result_ready[lane]) begin
          result_valid[lane] <= 1'b0;
        end
      end
    end
  end

  assign result_tau = hold_tau;
  assign result_amp = hold_amp;
  assign result_quality = hold_quality;
  assign result_flags = hold_flags;
  assign result_saturated = hold_saturated;
  assign result_no_info = hold_no_info;
  assign result_seq = hold_seq;

  // A lane sends its next energy pair only after the last one was taken, and flags only its own pulses
  always_ff @(posedge clk) begin
    if (rst_n && state == WRITE) begin
      assert ((32'(pulse_flags[sel]) >> final_count[sel*5 +: 5]) == 32'd0) else $error("pulse flag beyond the pulse count");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && energy_valid[lane]) begin
        assert (!energy_pending[lane]) else $error("lane %0d energy pair overwritten before it was weighed", lane);
      end
    end
  end

endmodule

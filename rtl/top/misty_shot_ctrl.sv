// ===========================================================================
// misty_shot_ctrl.sv  Shot sequencing, slice broadcast and latency counter
// ===========================================================================

module misty_shot_ctrl
  import misty_pkg::*;
#(
  parameter int ROW_BITS = 256
) (
  input  logic                           clk,
  input  logic                           reset_n,

  // Registers
  input  logic                           run,
  input  logic [31:0]                    grid_base,
  input  logic [31:0]                    grid_step,
  input  logic [10:0]                    visibility,
  output logic                           running,
  output logic                           pass_active,
  output logic                           building,
  output logic [5:0]                     span,
  output logic [31:0]                    span_base,
  output logic [31:0]                    span_step,
  output logic [31:0]                    shot_count,
  output logic [DELAY_W-1:0]             command_delay,
  output logic [3:0]                     command_index,
  output logic                           decision_event,
  output logic [15:0]                    decision_time,

  // Shot interface
  input  logic                           outcome_event,
  input  logic                           outcome_value,
  output logic                           offer,

  // Delay table
  output logic                           capture_request,
  input  logic                           capture_done,
  input  logic [ROW_BITS-1:0]            delay_row,

  // Reduction
  input  logic [CANDIDATES*EXP_W-1:0]    exp0_total,
  input  logic [CANDIDATES*EXP_W-1:0]    exp1_total,
  output logic                           total_load,

  // Decision and grid
  output logic                           decide_start,
  input  logic                           decide_done,
  input  logic [3:0]                     best_index,
  output logic                           grid_start,
  input  logic                           narrow_done,
  input  logic                           narrowed,
  input  logic                           params_done,
  input  logic [31:0]                    new_base,
  input  logic [31:0]                    new_step,
  input  logic [23:0]                    gauss_g,

  // Slices
  input  logic [3:0]                     sts_busy,
  input  logic [3:0]                     sts_done,
  output logic [3:0]                     ctl_pass,
  output logic [3:0]                     ctl_update,
  output logic [3:0]                     ctl_outcome,
  output logic [3:0][3:0]                ctl_index,
  output logic [3:0][3:0]                ctl_shift,
  output logic [3:0]                     ctl_build,
  output logic [3:0]                     ctl_param_we,
  output logic [3:0][4:0]                ctl_param_addr,
  output logic [3:0][31:0]               ctl_param_data,

  // Shot log
  output logic                           record_write,
  output logic [127:0]                   record_data
);

  // Parameter addresses and limits
  localparam logic [4:0] PARAM_BASE     = 5'd16;
  localparam logic [4:0] PARAM_STEP     = 5'd17;
  localparam logic [4:0] PARAM_CONTRAST = 5'd18;
  localparam logic [4:0] PARAM_GAUSS    = 5'd19;
  localparam logic [4:0] PARAM_END      = 5'd20;
  localparam logic [4:0] LAST_DELAY     = 5'(CANDIDATES - 1);
  localparam logic [5:0] LAST_SPAN      = 6'd63;
  localparam int         SHIFT_FLOOR    = 13;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CAPTURE,
    STATE_PARAMS,
    STATE_BUILD,
    STATE_PASS,
    STATE_DECIDE,
    STATE_NARROW,
    STATE_SHOT
  } state_t;

  state_t        state;
  logic          unit_reset_n;
  logic [4:0]    param_index;
  logic          pass_update;
  logic          after_build;
  logic [23:0]   span_gauss;
  logic [3:0]    done_q;
  logic [3:0]    done_seen;
  logic [3:0]    busy_q;
  logic          all_done;
  logic          decide_seen;
  logic [3:0]    best_q;
  logic          narrow_seen;
  logic          narrowed_q;
  logic          params_seen;
  logic [3:0]    shift_zero;
  logic [3:0]    shift_one;
  logic [15:0]   decision_counter;
  logic [31:0]   run_cycles;

  // Broadcast stage one
  logic          stage_pass;
  logic          stage_update;
  logic          stage_outcome;
  logic [3:0]    stage_index;
  logic [3:0]    stage_shift;
  logic          stage_build;
  logic          stage_param_we;
  logic [4:0]    stage_param_addr;
  logic [31:0]   stage_param_data;

  // Decision results
  logic          decide_ready;
  logic          narrow_ready;
  logic          narrowed_now;
  logic [3:0]    best_now;
  logic          rebuild;
  logic [31:0]   param_value;
  logic [EXP_W-1:0] exp_zero_sel;
  logic [EXP_W-1:0] exp_one_sel;

  // The leading one of a 28-bit product is at most bit 27, and the shift
  // therefore fits four bits.
  function automatic logic [3:0] shift_for(input logic [EXP_W-1:0] exponent);
    return (exponent > EXP_W'(SHIFT_FLOOR)) ? 4'(exponent - EXP_W'(SHIFT_FLOOR)) : 4'd0;
  endfunction

  // Unit reset
  always_ff @(posedge clk) begin
    unit_reset_n <= reset_n;
  end

  // Slice status
  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      done_q <= '0;
      busy_q <= '0;
    end else begin
      done_q <= sts_done;
      busy_q <= sts_busy;
    end
  end

  assign all_done = &(done_seen | done_q);

  // Decision results are taken from their own registers here, a cycle
  // after the units report them, so that the command and shift selects
  // start beside this unit rather than at the decision unit.
  assign decide_ready = decide_seen;
  assign narrow_ready = ~pass_update | narrow_seen;
  assign narrowed_now = narrowed_q;
  assign best_now     = best_q;
  assign rebuild      = pass_update & narrowed_now & (span != LAST_SPAN);

  assign exp_zero_sel = exp0_total[best_now*EXP_W +: EXP_W];
  assign exp_one_sel  = exp1_total[best_now*EXP_W +: EXP_W];

  // Parameter words
  always_comb begin
    case (param_index)
      PARAM_BASE:     param_value = span_base;
      PARAM_STEP:     param_value = span_step;
      PARAM_CONTRAST: param_value = {21'd0, visibility};
      PARAM_GAUSS:    param_value = {8'd0, span_gauss};
      default:        param_value = {16'd0, delay_row[param_index[3:0]*DELAY_W +: DELAY_W]};
    endcase
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      state            <= STATE_IDLE;
      param_index      <= '0;
      pass_update      <= 1'b0;
      after_build      <= 1'b0;
      span             <= '0;
      span_base        <= '0;
      span_step        <= '0;
      span_gauss       <= '0;
      done_seen        <= '0;
      decide_seen      <= 1'b0;
      best_q           <= '0;
      narrow_seen      <= 1'b0;
      narrowed_q       <= 1'b0;
      params_seen      <= 1'b0;
      shift_zero       <= '0;
      shift_one        <= '0;
      command_delay    <= '0;
      command_index    <= '0;
      offer            <= 1'b0;
      capture_request  <= 1'b0;
      decide_start     <= 1'b0;
      grid_start       <= 1'b0;
      decision_event   <= 1'b0;
      decision_time    <= '0;
      record_write     <= 1'b0;
      stage_pass       <= 1'b0;
      stage_update     <= 1'b0;
      stage_outcome    <= 1'b0;
      stage_index      <= '0;
      stage_shift      <= '0;
      stage_build      <= 1'b0;
      stage_param_we   <= 1'b0;
      stage_param_addr <= '0;
      stage_param_data <= '0;
    end else begin
      offer           <= 1'b0;
      capture_request <= 1'b0;
      decide_start    <= 1'b0;
      grid_start      <= 1'b0;
      decision_event  <= 1'b0;
      record_write    <= 1'b0;
      stage_pass      <= 1'b0;
      stage_build     <= 1'b0;
      stage_param_we  <= 1'b0;

      done_seen <= done_seen | done_q;

      if (decide_done) begin
        decide_seen <= 1'b1;
        best_q      <= best_index;
      end

      if (narrow_done) begin
        narrow_seen <= 1'b1;
        narrowed_q  <= narrowed;
      end

      // Parameters that follow a narrowing at the last span are ignored.
      if (params_done && span != LAST_SPAN && (state == STATE_DECIDE || state == STATE_NARROW)) begin
        params_seen <= 1'b1;
        span_base   <= new_base;
        span_step   <= new_step;
        span_gauss  <= gauss_g;
      end

      case (state)
        STATE_IDLE: begin
          if (run) begin
            span            <= '0;
            span_base       <= grid_base;
            span_step       <= grid_step;
            span_gauss      <= '0;
            after_build     <= 1'b1;
            capture_request <= 1'b1;
            state           <= STATE_CAPTURE;
          end
        end

        STATE_CAPTURE: begin
          if (capture_done) begin
            param_index <= '0;
            state       <= STATE_PARAMS;
          end
        end

        STATE_PARAMS: begin
          if (param_index == PARAM_END) begin
            stage_build <= 1'b1;
            done_seen   <= '0;
            state       <= STATE_BUILD;
          end else begin
            stage_param_we   <= 1'b1;
            stage_param_addr <= param_index;
            stage_param_data <= param_value;
            param_index      <= (param_index == LAST_DELAY) ? PARAM_BASE : param_index + 5'd1;
          end
        end

        STATE_BUILD: begin
          if (all_done) begin
            stage_pass    <= 1'b1;
            stage_update  <= 1'b0;
            stage_outcome <= 1'b0;
            stage_index   <= '0;
            stage_shift   <= '0;
            pass_update   <= 1'b0;
            done_seen     <= '0;
            state         <= STATE_PASS;
          end
        end

        STATE_PASS: begin
          if (all_done) begin
            decide_start <= 1'b1;
            grid_start   <= pass_update;
            decide_seen  <= 1'b0;
            narrow_seen  <= 1'b0;
            params_seen  <= 1'b0;
            state        <= STATE_DECIDE;
          end
        end

        STATE_DECIDE: begin
          if (decide_ready && narrow_ready) begin
            if (rebuild) begin
              state <= STATE_NARROW;
            end else if (run) begin
              offer          <= 1'b1;
              command_index  <= best_now;
              command_delay  <= delay_row[best_now*DELAY_W +: DELAY_W];
              shift_zero     <= shift_for(exp_zero_sel);
              shift_one      <= shift_for(exp_one_sel);
              decision_event <= ~after_build;
              decision_time  <= decision_counter;
              after_build    <= 1'b0;
              state          <= STATE_SHOT;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end

        STATE_NARROW: begin
          if (params_seen) begin
            span            <= span + 6'd1;
            after_build     <= 1'b1;
            capture_request <= 1'b1;
            state           <= STATE_CAPTURE;
          end
        end

        STATE_SHOT: begin
          if (outcome_event) begin
            stage_pass    <= 1'b1;
            stage_update  <= 1'b1;
            stage_outcome <= outcome_value;
            stage_index   <= command_index;
            stage_shift   <= outcome_value ? shift_one : shift_zero;
            pass_update   <= 1'b1;
            done_seen     <= '0;
            record_write  <= 1'b1;
            state         <= STATE_PASS;
          end
        end
      endcase
    end
  end

  // Totals load on the last done
  assign total_load = (state == STATE_PASS) & all_done;

  // Decision time, counted from the capture of the outcome
  // The outcome reaches this unit two cycles after its capture and the
  // command register follows the offer by one cycle, so the count starts at
  // four and is read as it stands at the offer.
  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      decision_counter <= 16'd2;
    end else if (state == STATE_IDLE) begin
      decision_counter <= 16'd2;
    end else if (state == STATE_SHOT && outcome_event) begin
      decision_counter <= 16'd4;
    end else if (decision_counter != 16'hFFFF) begin
      decision_counter <= decision_counter + 16'd1;
    end
  end

  // Run counters
  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      run_cycles <= '0;
      shot_count <= '0;
    end else if (state == STATE_IDLE && run) begin
      run_cycles <= '0;
      shot_count <= '0;
    end else if (state != STATE_IDLE) begin
      run_cycles <= run_cycles + 32'd1;
      if (record_write)
        shot_count <= shot_count + 32'd1;
    end
  end

  // Log record
  assign record_data = {
    16'd0,
    decision_time,
    run_cycles,
    5'd0,
    span,
    stage_outcome,
    command_index,
    command_delay,
    shot_count
  };

  // Broadcast stage two per slice
  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      ctl_pass       <= '0;
      ctl_update     <= '0;
      ctl_outcome    <= '0;
      ctl_index      <= '0;
      ctl_shift      <= '0;
      ctl_build      <= '0;
      ctl_param_we   <= '0;
      ctl_param_addr <= '0;
      ctl_param_data <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        ctl_pass[s]       <= stage_pass;
        ctl_update[s]     <= stage_update;
        ctl_outcome[s]    <= stage_outcome;
        ctl_index[s]      <= stage_index;
        ctl_shift[s]      <= stage_shift;
        ctl_build[s]      <= stage_build;
        ctl_param_we[s]   <= stage_param_we;
        ctl_param_addr[s] <= stage_param_addr;
        ctl_param_data[s] <= stage_param_data;
      end
    end
  end

  // Status
  assign running     = (state != STATE_IDLE);
  assign building    = (state == STATE_CAPTURE) | (state == STATE_PARAMS) | (state == STATE_BUILD);
  assign pass_active = |busy_q & ~building;

endmodule

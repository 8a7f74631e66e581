// ===========================================================================
// misty_axi_regs.sv  AXI4-Lite slave and core register file
// ===========================================================================

module misty_axi_regs
  import misty_pkg::*;
#(
  parameter int ROW_BITS = 256
) (
  input  logic                   clk,
  input  logic                   ctrl_clk,
  input  logic                   core_reset_n,
  input  logic                   ctrl_reset_n,
  input  logic                   ctrl_gate_n,

  // AXI4-Lite slave, whose address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // Control registers
  output logic                   run,
  output logic                   log_enable,
  output logic [31:0]            grid_base,
  output logic [31:0]            grid_step,
  output logic [10:0]            visibility,
  output logic [15:0]            narrow_threshold,

  // Delay table
  output logic [5:0]             row_select,
  output logic                   row_commit,
  output logic                   row_readback,
  output logic [ROW_BITS/32-1:0] stage_write,
  output logic [3:0]             stage_strobe,
  output logic [31:0]            stage_data,
  input  logic                   row_busy,
  input  logic [ROW_BITS-1:0]    stage_row,
  input  logic [ROW_BITS-1:0]    readback_row,

  // Status and events
  input  logic                   running,
  input  logic                   pass_active,
  input  logic                   building,
  input  logic                   command_offered,
  input  logic [5:0]             span,
  input  logic [31:0]            shot_count,
  input  logic [31:0]            span_base,
  input  logic [31:0]            span_step,
  input  logic [DELAY_W-1:0]     last_delay,
  input  logic [3:0]             last_index,
  input  logic                   decision_event,
  input  logic [15:0]            decision_time,
  input  logic                   log_dropped,
  input  logic                   log_xfer_dropped
);

  // Word addresses
  localparam logic [9:0] ADDR_ID               = 10'h000;
  localparam logic [9:0] ADDR_CONTROL          = 10'h001;
  localparam logic [9:0] ADDR_STATUS           = 10'h002;
  localparam logic [9:0] ADDR_SHOT_COUNT       = 10'h003;
  localparam logic [9:0] ADDR_GRID_BASE        = 10'h004;
  localparam logic [9:0] ADDR_GRID_STEP        = 10'h005;
  localparam logic [9:0] ADDR_VISIBILITY       = 10'h006;
  localparam logic [9:0] ADDR_NARROW_THRESHOLD = 10'h007;
  localparam logic [9:0] ADDR_SPAN_BASE        = 10'h008;
  localparam logic [9:0] ADDR_SPAN_STEP        = 10'h009;
  localparam logic [9:0] ADDR_LAST_COMMAND     = 10'h00A;
  localparam logic [9:0] ADDR_DECISION_MAX     = 10'h00B;
  localparam logic [9:0] ADDR_XFER_DROPPED     = 10'h00C;
  localparam logic [9:0] ADDR_LOG_DROPPED      = 10'h00D;
  localparam logic [9:0] ADDR_ROW_SELECT       = 10'h010;
  localparam logic [9:0] ADDR_ROW_COMMAND      = 10'h011;
  localparam logic [9:0] ADDR_STAGE            = 10'h020;
  localparam logic [9:0] ADDR_READBACK         = 10'h030;

  localparam logic [31:0] DESIGN_ID = 32'h4D42_0000 + 32'(CANDIDATES);

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[b*8 +: 8] = strobe[b] ? data[b*8 +: 8] : old_value[b*8 +: 8];
    return merged;
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++)
      mask[b*8 +: 8] = {8{strobe[b]}};
    return mask;
  endfunction

  // =========================================================================
  // Control clock side
  // =========================================================================

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_WAIT,
    SERVE_RESPOND
  } serve_t;

  serve_t      serve_state;
  logic        ctrl_unit_reset_n;
  logic        core_down;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_done;
  logic        read_done;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic [9:0]  aw_address;
  logic [9:0]  ar_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        write_held;
  logic        access_held;
  logic        serving;
  logic        access_waiting;
  logic        write_refused;
  logic        read_refused;
  logic        read_first;
  logic        choose_write;
  logic        refuse;
  logic        serve_write;
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        drop_notice;
  logic        response_error;
  logic [31:0] response_data;

  // Core side, read by the control side
  logic        done_toggle;
  logic        core_error;
  logic [31:0] core_data;
  logic        notice_seen;

  always_ff @(posedge ctrl_clk) begin
    ctrl_unit_reset_n <= ctrl_reset_n;
  end

  assign core_down = ~core_reset_n;

  // Port handshakes
  assign s_axi_awready = awready_q & ctrl_gate_n;
  assign s_axi_wready  = wready_q & ctrl_gate_n;
  assign s_axi_arready = arready_q & ctrl_gate_n;
  assign s_axi_bvalid  = bvalid_q & ctrl_gate_n;
  assign s_axi_rvalid  = rvalid_q & ctrl_gate_n;

  assign aw_take    = s_axi_awvalid & s_axi_awready;
  assign w_take     = s_axi_wvalid & s_axi_wready;
  assign ar_take    = s_axi_arvalid & s_axi_arready;
  assign write_done = s_axi_bvalid & s_axi_bready;
  assign read_done  = s_axi_rvalid & s_axi_rready;

  assign aw_full_next = aw_take | (aw_full & ~write_done);
  assign w_full_next  = w_take | (w_full & ~write_done);
  assign ar_full_next = ar_take | (ar_full & ~read_done);

  // Held accesses are served in order of acceptance. A read held in a cycle
  // without a complete write is older than any write held later, so it goes
  // first; a read and a write accepted in the same cycle go write first.
  assign write_held   = aw_full & w_full;
  assign access_held  = write_held | ar_full;
  assign choose_write = write_held & ~read_first;

  // An access held while the core is in reset is refused whenever it is
  // served, also after the reset ends, until its response is taken.
  assign refuse = core_down | (choose_write ? write_refused : read_refused);

  // An accepted access not yet sent is counted by the core if a control
  // reset discards it.
  assign serving        = (serve_state != SERVE_IDLE);
  assign access_waiting = (write_held & ~(serving & serve_write)) | (ar_full & ~(serving & ~serve_write));

  // Accepted channels
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_unit_reset_n) begin
      aw_full   <= 1'b0;
      w_full    <= 1'b0;
      ar_full   <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_full   <= aw_full_next;
      w_full    <= w_full_next;
      ar_full   <= ar_full_next;
      awready_q <= ~aw_full_next;
      wready_q  <= ~w_full_next;
      arready_q <= ~ar_full_next;
    end
  end

  // Accesses held in the core's reset, and order of the held accesses
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_unit_reset_n) begin
      write_refused <= 1'b0;
      read_refused  <= 1'b0;
      read_first    <= 1'b0;
    end else begin
      write_refused <= (write_refused | (core_down & write_held)) & ~write_done;
      read_refused  <= (read_refused | (core_down & ar_full)) & ~read_done;
      read_first    <= (read_first | (ar_full & ~write_held)) & ~read_done;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_take)
      aw_address <= s_axi_awaddr[11:2];
    if (w_take) begin
      w_data   <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
    if (ar_take)
      ar_address <= s_axi_araddr[11:2];
  end

  // Access server
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_unit_reset_n) begin
      serve_state     <= SERVE_IDLE;
      serve_write     <= 1'b0;
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      request_strobe  <= '0;
      drop_notice     <= 1'b0;
      response_error  <= 1'b0;
      response_data   <= '0;
      bvalid_q        <= 1'b0;
      rvalid_q        <= 1'b0;
    end else begin
      if (notice_seen)
        drop_notice <= 1'b0;

      if (core_down)
        request_toggle <= 1'b0;

      case (serve_state)
        SERVE_IDLE: begin
          if (access_held) begin
            if (refuse) begin
              serve_write    <= choose_write;
              response_error <= 1'b1;
              response_data  <= '0;
              bvalid_q       <= choose_write;
              rvalid_q       <= ~choose_write;
              serve_state    <= SERVE_RESPOND;
            end else if (!drop_notice && ctrl_reset_n) begin
              serve_write     <= choose_write;
              request_toggle  <= ~request_toggle;
              request_write   <= choose_write;
              request_address <= choose_write ? aw_address : ar_address;
              request_data    <= w_data;
              request_strobe  <= choose_write ? w_strobe : 4'd0;
              serve_state     <= SERVE_WAIT;
            end
          end
        end

        SERVE_WAIT: begin
          if (done_toggle == request_toggle) begin
            response_error <= core_error;
            response_data  <= core_data;
            bvalid_q       <= serve_write;
            rvalid_q       <= ~serve_write;
            serve_state    <= SERVE_RESPOND;
          end else if (core_down) begin
            response_error <= 1'b1;
            response_data  <= '0;
            drop_notice    <= 1'b1;
            bvalid_q       <= serve_write;
            rvalid_q       <= ~serve_write;
            serve_state    <= SERVE_RESPOND;
          end
        end

        SERVE_RESPOND: begin
          if (write_done || read_done) begin
            bvalid_q    <= 1'b0;
            rvalid_q    <= 1'b0;
            serve_state <= SERVE_IDLE;
          end
        end

        default: begin
          serve_state <= SERVE_IDLE;
        end
      endcase
    end
  end

  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};
  assign s_axi_rdata = response_data;

  // =========================================================================
  // Core clock side
  // =========================================================================

  logic        core_unit_reset_n;
  logic        ctrl_down;
  logic        ctrl_down_q;
  logic        pending;
  logic        capture;
  logic        captured;
  logic        selected;
  logic [31:0] stage_word;
  logic [31:0] readback_word;
  logic [2:0]  row_word;
  logic        execute;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic [1:0]  access_dropped;
  logic        notice_event;
  logic        write_access;
  logic [31:0] write_mask;
  logic [31:0] clear_mask;
  logic [31:0] read_value;
  logic [31:0] register_word;
  logic        register_listed;
  logic [31:0] register_value;
  logic        register_hit;
  logic        stage_selected;
  logic        readback_selected;
  logic [31:0] grid_base_write;
  logic [31:0] grid_step_write;
  logic [10:0] visibility_write;
  logic [15:0] narrow_threshold_write;
  logic [5:0]  row_select_write;
  logic        address_listed;
  logic [15:0] decision_max;
  logic [31:0] xfer_dropped_count;
  logic [31:0] log_dropped_count;
  logic [2:0]  xfer_increment;
  logic [32:0] xfer_sum;
  logic [32:0] log_sum;
  logic [15:0] decision_kept;
  logic        clear_decision;
  logic        clear_xfer;
  logic        clear_log;
  logic [2:0]  xfer_events;
  logic        log_event;
  logic        decision_seen;
  logic [15:0] decision_value;
  logic [31:0] clear_bits;
  logic        xfer_clear;
  logic        log_clear;
  logic        decision_clear;

  always_ff @(posedge clk) begin
    core_unit_reset_n <= core_reset_n;
    ctrl_down_q       <= ctrl_down;
  end

  assign ctrl_down = ~ctrl_reset_n;
  assign pending   = request_toggle ^ done_toggle;

  // A request is copied in one cycle and carried out in the next, and only
  // while both domains are up. When the control reset is first seen, a
  // pending request and an accepted access still waiting on the control side
  // were never carried out, and both are counted.
  assign capture        = pending & ~captured & core_reset_n & core_unit_reset_n & ~ctrl_down & ~row_busy;
  assign execute        = selected & core_reset_n & ~ctrl_down;
  assign access_dropped = (ctrl_down & ~ctrl_down_q & core_reset_n) ? {1'b0, pending} + {1'b0, access_waiting} : 2'd0;
  assign notice_event   = drop_notice & ~notice_seen & core_reset_n;

  assign write_access = execute & access_write;
  assign write_mask   = strobe_mask(access_strobe);
  assign clear_mask   = access_data & write_mask;

  // Register map
  always_comb begin
    register_listed = 1'b1;
    register_word   = '0;
    case (access_address)
      ADDR_ID:               register_word = DESIGN_ID;
      ADDR_CONTROL:          register_word = {30'd0, log_enable, run};
      ADDR_STATUS:           register_word = {18'd0, span, 4'd0, command_offered, building, pass_active, running};
      ADDR_SHOT_COUNT:       register_word = shot_count;
      ADDR_GRID_BASE:        register_word = grid_base;
      ADDR_GRID_STEP:        register_word = grid_step;
      ADDR_VISIBILITY:       register_word = {21'd0, visibility};
      ADDR_NARROW_THRESHOLD: register_word = {16'd0, narrow_threshold};
      ADDR_SPAN_BASE:        register_word = span_base;
      ADDR_SPAN_STEP:        register_word = span_step;
      ADDR_LAST_COMMAND:     register_word = {12'd0, last_index, last_delay};
      ADDR_DECISION_MAX:     register_word = {16'd0, decision_max};
      ADDR_XFER_DROPPED:     register_word = xfer_dropped_count;
      ADDR_LOG_DROPPED:      register_word = log_dropped_count;
      ADDR_ROW_SELECT:       register_word = {26'd0, row_select};
      ADDR_ROW_COMMAND:      register_word = '0;
      default:               register_listed = 1'b0;
    endcase
  end

  // The register word and the kind of address are decoded in the cycle
  // before the access is carried out, beside the registers, while the row
  // word is selected beside the delay table. A read thus returns the
  // registers as they stood one cycle before the access.
  always_ff @(posedge clk) begin
    register_value    <= register_word;
    register_hit      <= register_listed;
    stage_selected    <= access_address[9:3] == ADDR_STAGE[9:3];
    readback_selected <= access_address[9:3] == ADDR_READBACK[9:3];
  end

  assign address_listed = register_hit | stage_selected | readback_selected;
  assign read_value     = stage_selected ? stage_word : readback_selected ? readback_word : register_value;

  // Each register merges a partial write with its own value rather than
  // with the read multiplexer, which also selects words of the delay table
  // rows at the far end of the arm.
  assign grid_base_write        = merge_bytes(grid_base, access_data, access_strobe);
  assign grid_step_write        = merge_bytes(grid_step, access_data, access_strobe);
  assign visibility_write       = 11'(merge_bytes({21'd0, visibility}, access_data, access_strobe));
  assign narrow_threshold_write = 16'(merge_bytes({16'd0, narrow_threshold}, access_data, access_strobe));
  assign row_select_write       = 6'(merge_bytes({26'd0, row_select}, access_data, access_strobe));

  assign clear_decision = write_access & (access_address == ADDR_DECISION_MAX);
  assign clear_xfer     = write_access & (access_address == ADDR_XFER_DROPPED);
  assign clear_log      = write_access & (access_address == ADDR_LOG_DROPPED);

  // Request copy
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
      access_strobe  <= request_strobe;
    end
  end

  // The word of a staged or read-back row is selected in a cycle of its
  // own, beside the delay table, which stands at the far end of the arm.
  // The rows cannot change between capture and execute, because a request
  // is captured only while the rows are idle.
  //
  // The select has its own copy of the word address, so that it can stand
  // at the table while the access address stays beside the registers. The
  // copy is loaded in every cycle, because the request address holds from
  // before the capture until the access is carried out. Loaded on the
  // capture, synthesis would merge it with the access address, and loaded
  // while the request is pending, it drew the request toggle to the table.
  always_ff @(posedge clk) begin
    row_word <= request_address[2:0];
  end

  always_ff @(posedge clk) begin
    stage_word    <= stage_row[row_word*32 +: 32];
    readback_word <= readback_row[row_word*32 +: 32];
  end

  // Transfer end and response
  always_ff @(posedge clk) begin
    if (!core_unit_reset_n) begin
      captured    <= 1'b0;
      selected    <= 1'b0;
      done_toggle <= 1'b0;
      core_error  <= 1'b0;
      core_data   <= '0;
      notice_seen <= 1'b0;
    end else begin
      notice_seen <= drop_notice;
      if (ctrl_down) begin
        captured    <= 1'b0;
        selected    <= 1'b0;
        done_toggle <= 1'b0;
      end else if (execute) begin
        captured    <= 1'b0;
        selected    <= 1'b0;
        done_toggle <= ~done_toggle;
        core_error  <= ~address_listed;
        core_data   <= access_write ? 32'd0 : read_value;
      end else if (capture) begin
        captured    <= 1'b1;
      end else if (captured) begin
        selected    <= 1'b1;
      end
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!core_unit_reset_n) begin
      run              <= 1'b0;
      log_enable       <= 1'b0;
      grid_base        <= '0;
      grid_step        <= '0;
      visibility       <= '0;
      narrow_threshold <= '0;
      row_select       <= '0;
      row_commit       <= 1'b0;
      row_readback     <= 1'b0;
      stage_write      <= '0;
      stage_strobe     <= '0;
      stage_data       <= '0;
    end else begin
      row_commit   <= 1'b0;
      row_readback <= 1'b0;
      stage_write  <= '0;

      if (write_access) begin
        case (access_address)
          ADDR_CONTROL: begin
            if (access_strobe[0]) begin
              run        <= access_data[0];
              log_enable <= access_data[1];
            end
          end
          ADDR_GRID_BASE:        grid_base        <= grid_base_write;
          ADDR_GRID_STEP:        grid_step        <= grid_step_write;
          ADDR_VISIBILITY:       visibility       <= visibility_write;
          ADDR_NARROW_THRESHOLD: narrow_threshold <= narrow_threshold_write;
          ADDR_ROW_SELECT:       row_select       <= row_select_write;
          ADDR_ROW_COMMAND: begin
            row_commit   <= access_strobe[0] & access_data[0];
            row_readback <= access_strobe[0] & access_data[1];
          end
          default: begin
            if (access_address[9:3] == ADDR_STAGE[9:3]) begin
              stage_write[access_address[2:0]] <= 1'b1;
              stage_strobe                      <= access_strobe;
              stage_data                        <= access_data;
            end
          end
        endcase
      end
    end
  end

  // Events and clearing writes are registered once, so that the counters
  // add from local flops only. A clear applies before an event it meets.
  always_ff @(posedge clk) begin
    if (!core_unit_reset_n) begin
      xfer_events    <= '0;
      log_event      <= 1'b0;
      decision_seen  <= 1'b0;
      decision_value <= '0;
      clear_bits     <= '0;
      xfer_clear     <= '0;
      log_clear      <= '0;
      decision_clear <= '0;
    end else begin
      xfer_events    <= xfer_increment;
      log_event      <= log_dropped;
      decision_seen  <= decision_event;
      decision_value <= decision_time;
      clear_bits     <= clear_mask;
      xfer_clear     <= clear_xfer;
      log_clear      <= clear_log;
      decision_clear <= clear_decision;
    end
  end

  assign xfer_increment = {1'b0, access_dropped} + {2'b0, notice_event} + {2'b0, log_xfer_dropped};
  assign xfer_sum       = {1'b0, xfer_dropped_count & ~(xfer_clear ? clear_bits : 32'd0)} + 33'(xfer_events);
  assign log_sum        = {1'b0, log_dropped_count & ~(log_clear ? clear_bits : 32'd0)} + 33'(log_event);
  assign decision_kept  = decision_max & ~(decision_clear ? clear_bits[15:0] : 16'd0);

  always_ff @(posedge clk) begin
    if (!core_unit_reset_n) begin
      decision_max       <= '0;
      xfer_dropped_count <= '0;
      log_dropped_count  <= '0;
    end else begin
      xfer_dropped_count <= xfer_sum[32] ? 32'hFFFF_FFFF : xfer_sum[31:0];
      log_dropped_count  <= log_sum[32] ? 32'hFFFF_FFFF : log_sum[31:0];
      if (decision_seen && decision_value > decision_kept)
        decision_max <= decision_value;
      else
        decision_max <= decision_kept;
    end
  end

endmodule

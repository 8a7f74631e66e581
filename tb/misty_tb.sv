// ===========================================================================
// misty_tb.sv  Self-checking top-level testbench of misty_top
// ===========================================================================

`timescale 1ns/1ps

module misty_tb;

  import misty_pkg::*;

  // Register offsets
  localparam logic [11:0] ID               = 12'h000;
  localparam logic [11:0] CONTROL          = 12'h004;
  localparam logic [11:0] STATUS           = 12'h008;
  localparam logic [11:0] SHOT_COUNT       = 12'h00C;
  localparam logic [11:0] GRID_BASE        = 12'h010;
  localparam logic [11:0] GRID_STEP        = 12'h014;
  localparam logic [11:0] VISIBILITY       = 12'h018;
  localparam logic [11:0] NARROW_THRESHOLD = 12'h01C;
  localparam logic [11:0] SPAN_BASE        = 12'h020;
  localparam logic [11:0] SPAN_STEP        = 12'h024;
  localparam logic [11:0] LAST_COMMAND     = 12'h028;
  localparam logic [11:0] DECISION_MAX     = 12'h02C;
  localparam logic [11:0] XFER_DROPPED     = 12'h030;
  localparam logic [11:0] LOG_DROPPED      = 12'h034;
  localparam logic [11:0] ROW_SELECT       = 12'h040;
  localparam logic [11:0] ROW_COMMAND      = 12'h044;
  localparam logic [11:0] STAGE            = 12'h080;
  localparam logic [11:0] READBACK         = 12'h0C0;

  localparam logic [31:0] ID_VALUE    = 32'h4D42_0000 + CANDIDATES;
  localparam logic [31:0] RUN         = 32'h1;
  localparam logic [31:0] LOG_ENABLE  = 32'h2;
  localparam logic [31:0] COMMIT      = 32'h1;
  localparam logic [31:0] FETCH       = 32'h2;

  localparam logic [1:0]  OKAY        = 2'd0;
  localparam logic [1:0]  SLVERR      = 2'd2;

  // Case file layout
  localparam int HEADER_AT   = 'h000;
  localparam int REWRITE_AT  = 'h010;
  localparam int TABLE_AT    = 'h040;
  localparam int SPAN_AT     = 'h240;
  localparam int COMMAND_AT  = 'h300;
  localparam int CASE_WORDS  = 'h1000;

  localparam int RESET_CYCLES    = 16;
  localparam int DECISION_BOUND  = 300;
  localparam int FIRST_DECISION  = 4454;
  localparam int SWEEP_POINTS    = 32;
  localparam int SWEEP_ROW       = 5;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  period_ns = 0.7407407;
  logic clk        = 1'b0;
  logic ctrl_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ctrl_rst_n = 1'b0;

  // ctrl_clk toggles on every clk rise, so both rise together every second edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  // ===========================================================================
  // Design and bench units
  // ===========================================================================

  logic        shot_valid;
  logic        shot_outcome;
  logic        shot_ready;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [15:0] cmd_delay;
  logic [3:0]  cmd_index;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [63:0] m_axis_log_tdata;
  logic        m_axis_log_tvalid;
  logic        m_axis_log_tready;
  logic        m_axis_log_tlast;
  logic [17:0] scan_out;

  misty_top dut (
    .clk               (clk),
    .ctrl_clk          (ctrl_clk),
    .rst_n             (rst_n),
    .ctrl_rst_n        (ctrl_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (18'd0),
    .scan_out          (scan_out),
    .shot_valid        (shot_valid),
    .shot_outcome      (shot_outcome),
    .shot_ready        (shot_ready),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_delay         (cmd_delay),
    .cmd_index         (cmd_index),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .m_axis_log_tdata  (m_axis_log_tdata),
    .m_axis_log_tvalid (m_axis_log_tvalid),
    .m_axis_log_tready (m_axis_log_tready),
    .m_axis_log_tlast  (m_axis_log_tlast)
  );

  misty_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .shot_valid   (shot_valid),
    .shot_outcome (shot_outcome),
    .shot_ready   (shot_ready),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_delay    (cmd_delay),
    .cmd_index    (cmd_index)
  );

  misty_axi_host u_host (
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .awaddr     (s_axi_awaddr),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .bresp      (s_axi_bresp),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .araddr     (s_axi_araddr),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready)
  );

  misty_log_sink u_sink (
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .tdata      (m_axis_log_tdata),
    .tvalid     (m_axis_log_tvalid),
    .tready     (m_axis_log_tready),
    .tlast      (m_axis_log_tlast)
  );

  // ===========================================================================
  // Failure and watchdog
  // ===========================================================================

  string test_name = "workload";
  string phase     = "start";
  int    watchdog  = 200000;
  int    failures  = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL: %s, cycle %0d, %s: %s", test_name, u_sequencer.cycle, phase, message);
    $finish;
  endfunction

  always @(posedge clk) begin
    if (u_sequencer.cycle > watchdog)
      fail("watchdog expired");
  end

  // ===========================================================================
  // Case vectors
  // ===========================================================================

  string       case_dir = "tests/cases";
  logic [31:0] case_words [CASE_WORDS];
  int          case_shots;
  int          case_spans;
  logic [31:0] span_base [64];
  logic [31:0] span_step [64];
  logic [31:0] stage_shadow [8];
  bit          stage_known = 1'b0;

  task automatic load_case(input string name);
    int flags;
    phase = {"loading ", name};
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    $readmemh({case_dir, "/", name, ".hex"}, case_words);
    if (case_words[HEADER_AT] != CANDIDATES)
      fail($sformatf("case %s was made for %0d candidates", name, case_words[HEADER_AT]));
    case_shots = case_words[HEADER_AT + 1];
    case_spans = case_words[HEADER_AT + 8];
    for (int span = 0; span < 64; span++) begin
      span_base[span] = case_words[SPAN_AT + 2 * span];
      span_step[span] = case_words[SPAN_AT + 2 * span + 1];
    end
    for (int n = 0; n <= case_shots; n++) begin
      flags = case_words[COMMAND_AT + 4 * n + 3];
      u_sequencer.expected_index[n]   = case_words[COMMAND_AT + 4 * n][3:0];
      u_sequencer.expected_delay[n]   = case_words[COMMAND_AT + 4 * n + 1][15:0];
      u_sequencer.expected_outcome[n] = case_words[COMMAND_AT + 4 * n + 2][0];
      u_sequencer.expected_rebuilt[n] = flags[0];
      u_sequencer.expected_span[n]    = flags[13:8];
    end
    u_sequencer.expected_count = case_shots + 1;
  endtask

  function automatic logic [31:0] table_word(input int row, input int word);
    return case_words[TABLE_AT + 8 * row + word];
  endfunction

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    u_host.write(address, data, response, strobe);
    if (response != OKAY)
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_host.read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_okay(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_slverr_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_host.write(address, data, response);
    if (response != SLVERR)
      fail($sformatf("write to %h answered %0d, expected SLVERR", address, response));
  endtask

  task automatic expect_slverr_read(input logic [11:0] address);
    logic [1:0]  response;
    logic [31:0] value;
    u_host.read(address, value, response);
    if (response != SLVERR)
      fail($sformatf("read of %h answered %0d, expected SLVERR", address, response));
  endtask

  task automatic expect_reset_values(input bit with_counters);
    phase = "reset values";
    expect_register(ID,               ID_VALUE, "ID");
    expect_register(CONTROL,          '0, "CONTROL after reset");
    expect_register(STATUS,           '0, "STATUS after reset");
    expect_register(SHOT_COUNT,       '0, "SHOT_COUNT after reset");
    expect_register(GRID_STEP,        '0, "GRID_STEP after reset");
    expect_register(VISIBILITY,       '0, "VISIBILITY after reset");
    expect_register(NARROW_THRESHOLD, '0, "NARROW_THRESHOLD after reset");
    expect_register(SPAN_BASE,        '0, "SPAN_BASE after reset");
    expect_register(SPAN_STEP,        '0, "SPAN_STEP after reset");
    expect_register(LAST_COMMAND,     '0, "LAST_COMMAND after reset");
    expect_register(DECISION_MAX,     '0, "DECISION_MAX after reset");
    expect_register(LOG_DROPPED,      '0, "LOG_DROPPED after reset");
    expect_register(ROW_SELECT,       '0, "ROW_SELECT after reset");
    if (with_counters)
      expect_register(XFER_DROPPED,   '0, "XFER_DROPPED after reset");
    for (int i = 0; i < 8; i++) begin
      expect_register(STAGE + 4 * i,    '0, "STAGE after reset");
      expect_register(READBACK + 4 * i, '0, "READBACK after reset");
    end
  endtask

  // ===========================================================================
  // Programming and running
  // ===========================================================================

  task automatic stage_row(input logic [31:0] words [8]);
    for (int i = 0; i < 8; i++) begin
      if (!stage_known || stage_shadow[i] !== words[i]) begin
        write_okay(STAGE + 4 * i, words[i]);
        stage_shadow[i] = words[i];
      end
    end
    stage_known = 1'b1;
  endtask

  task automatic commit_row(input int row, input logic [31:0] words [8]);
    stage_row(words);
    write_okay(ROW_SELECT, row);
    write_okay(ROW_COMMAND, COMMIT);
  endtask

  task automatic fetch_row(input int row, output logic [31:0] words [8]);
    write_okay(ROW_SELECT, row);
    write_okay(ROW_COMMAND, FETCH);
    for (int i = 0; i < 8; i++)
      read_okay(READBACK + 4 * i, words[i]);
  endtask

  task automatic program_case(input bit with_table);
    logic [31:0] words [8];
    phase = "programming";
    write_okay(GRID_BASE,        case_words[HEADER_AT + 2]);
    write_okay(GRID_STEP,        case_words[HEADER_AT + 3]);
    write_okay(VISIBILITY,       case_words[HEADER_AT + 4]);
    write_okay(NARROW_THRESHOLD, case_words[HEADER_AT + 5]);
    if (with_table) begin
      for (int row = 0; row < case_spans; row++) begin
        for (int i = 0; i < 8; i++)
          words[i] = table_word(row, i);
        commit_row(row, words);
      end
    end
  endtask

  task automatic rewrite_rows();
    logic [31:0] words [8];
    int          row;
    for (int k = 0; k < case_words[HEADER_AT + 7]; k++) begin
      row = case_words[REWRITE_AT + 9 * k];
      for (int i = 0; i < 8; i++)
        words[i] = case_words[REWRITE_AT + 9 * k + 1 + i];
      commit_row(row, words);
    end
  endtask

  bit log_on = 1'b0;

  task automatic start_run(input bit log);
    log_on = log;
    u_sequencer.start_epoch();
    u_sequencer.release_limit  = 0;
    u_sequencer.expect_silence = 1'b0;
    write_okay(CONTROL, log ? (RUN | LOG_ENABLE) : RUN);
  endtask

  task automatic wait_taken(input int count);
    phase = $sformatf("waiting for command %0d", count - 1);
    while (u_sequencer.taken < count)
      @(posedge clk);
  endtask

  task automatic wait_shots(input int count);
    while (u_sequencer.shots < count)
      @(posedge clk);
  endtask

  // Register view while command n waits for its outcome
  int decision_cleared_after = -1;

  task automatic check_waiting(input int n);
    int          span;
    int          longest;
    span = u_sequencer.expected_span[n];
    expect_register(STATUS,       32'h1 | (span << 8), $sformatf("STATUS while command %0d waits", n));
    expect_register(SHOT_COUNT,   n, "SHOT_COUNT");
    expect_register(LAST_COMMAND, {12'd0, u_sequencer.expected_index[n], u_sequencer.expected_delay[n]}, "LAST_COMMAND");
    expect_register(SPAN_BASE,    span_base[span], "SPAN_BASE");
    expect_register(SPAN_STEP,    span_step[span], "SPAN_STEP");
    if (decision_cleared_after >= 0) begin
      longest = 0;
      for (int k = decision_cleared_after + 1; k <= n; k++)
        if (!u_sequencer.expected_rebuilt[k] && u_sequencer.decision[u_sequencer.epoch][k] > longest)
          longest = u_sequencer.decision[u_sequencer.epoch][k];
      expect_register(DECISION_MAX, longest, "DECISION_MAX");
    end
  endtask

  // STATUS while the pass of outcome n runs, and while the build after it runs
  // The waits place each read well inside the 263 cycles of a pass and the 4,137 of a build.
  localparam int PASS_SETTLE  = 24;
  localparam int BUILD_SETTLE = 1500;

  int busy_check_every = 0;

  task automatic check_busy(input int n);
    phase = $sformatf("pass of outcome %0d", n);
    wait_shots(n + 1);
    repeat (PASS_SETTLE) @(posedge clk);
    expect_register(STATUS, 32'h3 | (u_sequencer.expected_span[n] << 8), "STATUS during a pass");
    if (u_sequencer.expected_rebuilt[n + 1]) begin
      phase = $sformatf("build after outcome %0d", n);
      repeat (BUILD_SETTLE) @(posedge clk);
      expect_register(STATUS, 32'h5 | (u_sequencer.expected_span[n + 1] << 8), "STATUS during a build");
    end
  endtask

  // Answers commands first..last-1, checking registers every few shots
  task automatic play(input int first, input int last, input int check_every);
    for (int n = first; n < last; n++) begin
      phase = $sformatf("waiting for command %0d", n);
      wait_taken(n + 1);
      if (check_every > 0 && n % check_every == 0)
        check_waiting(n);
      u_sequencer.release_limit = n + 1;
      if (busy_check_every > 0 && (n % busy_check_every == 0 || u_sequencer.expected_rebuilt[n + 1]))
        check_busy(n);
    end
    phase = $sformatf("waiting for command %0d", last);
    wait_taken(last + 1);
  endtask

  // Clears RUN while command n waits, answers it and waits for idle
  task automatic stop_run(input int n);
    logic [31:0] value;
    int          polls;
    phase = "stopping";
    wait_taken(n + 1);
    write_okay(CONTROL, log_on ? LOG_ENABLE : 32'h0);
    u_sequencer.expect_silence = 1'b1;
    u_sequencer.release_limit  = n + 1;
    wait_shots(n + 1);
    polls = 0;
    do begin
      read_okay(STATUS, value);
      polls++;
      if (polls > 200)
        fail("estimator still running after RUN was cleared");
    end while (value[2:0] != 3'b000);
    repeat (200) @(posedge clk);
    expect_register(SHOT_COUNT, n + 1, "SHOT_COUNT after stop");
    u_sequencer.expect_silence = 1'b0;
  endtask

  // Edge alignment: setup in the cycle before the edge that is wanted
  task automatic before_ctrl_edge();
    @(negedge ctrl_clk);
    @(negedge clk);
  endtask

  // ===========================================================================
  // Shot log records
  // ===========================================================================

  int record_epoch   = 0;
  int record_next    = 0;
  int record_count   = 0;
  int record_stamp;
  int record_shot;
  int gap_budget     = 0;
  int gap_used       = 0;
  bit tail_watch     = 1'b0;
  int tail_epoch     = 0;
  int tail_count     = 0;

  function automatic bit record_matches(input logic [127:0] record, input int epoch, input int shot,
                                        input bit report);
    int    expected_decision;
    string problem;
    problem = "";
    if (shot >= 512 || (epoch == u_sequencer.epoch && shot >= u_sequencer.shots))
      problem = "record for an outcome not accepted";
    else if (record[47:32] !== u_sequencer.taken_delay[epoch][shot] ||
             record[51:48] !== u_sequencer.taken_index[epoch][shot])
      problem = $sformatf("command fields %0d/%0d, expected %0d/%0d", record[51:48], record[47:32],
                          u_sequencer.taken_index[epoch][shot], u_sequencer.taken_delay[epoch][shot]);
    else if (record[52] !== u_sequencer.taken_outcome[epoch][shot])
      problem = "outcome field";
    else if (record[58:53] !== u_sequencer.taken_span[epoch][shot])
      problem = $sformatf("span field %0d, expected %0d", record[58:53], u_sequencer.taken_span[epoch][shot]);
    else if (record[63:59] !== '0 || record[127:112] !== '0)
      problem = "reserved bits set";
    else if (shot > 0) begin
      expected_decision = u_sequencer.decision[epoch][shot];
      if (expected_decision > 65535)
        expected_decision = 65535;
      if (record[111:96] !== expected_decision[15:0])
        problem = $sformatf("decision field %0d, measured %0d", record[111:96], expected_decision);
    end else if (record[111:96] !== FIRST_DECISION)
      problem = $sformatf("decision field of the first command %0d, expected %0d", record[111:96], FIRST_DECISION);
    if (problem == "" && epoch == record_epoch && record_count > 0 &&
        int'(record[95:64]) - record_stamp != u_sequencer.shot_cycle[epoch][shot] - u_sequencer.shot_cycle[epoch][record_shot])
      problem = $sformatf("time stamp advanced %0d cycles, outcomes %0d apart", int'(record[95:64]) - record_stamp,
                          u_sequencer.shot_cycle[epoch][shot] - u_sequencer.shot_cycle[epoch][record_shot]);
    if (report && problem != "")
      fail($sformatf("log record %0d of epoch %0d: %s", shot, epoch, problem));
    return problem == "";
  endfunction

  task automatic check_record(input logic [127:0] record);
    int shot;
    int epoch;
    shot  = record[31:0];
    epoch = -1;

    if (record_count > 0 && shot == record_next)
      epoch = record_epoch;
    else if (record_count > 0 && shot > record_next && shot - record_next <= gap_budget) begin
      gap_budget = gap_budget - (shot - record_next);
      gap_used   = gap_used + (shot - record_next);
      epoch      = record_epoch;
    end else if (shot == 0) begin
      for (int e = record_epoch + 1; e <= u_sequencer.epoch && epoch < 0; e++)
        if (u_sequencer.shots > 0 || e < u_sequencer.epoch)
          if (record_matches(record, e, 0, 1'b0))
            epoch = e;
      if (epoch >= 0)
        record_count = 0;
    end
    if (epoch < 0 && shot == 0 && u_sequencer.epoch > record_epoch)
      void'(record_matches(record, u_sequencer.epoch, 0, 1'b1));
    if (epoch < 0) begin
      fail($sformatf("log record %0d neither follows record %0d of epoch %0d nor starts a later run",
                     shot, record_next - 1, record_epoch));
      return;
    end

    void'(record_matches(record, epoch, shot, 1'b1));

    // Old records after a core reset
    if (tail_watch && epoch <= tail_epoch) begin
      tail_count++;
      if (tail_count > 2)
        fail("shot log not emptied by the core reset");
    end else if (epoch > tail_epoch)
      tail_watch = 1'b0;

    record_epoch = epoch;
    record_next  = shot + 1;
    record_shot  = shot;
    record_stamp = record[95:64];
    record_count++;
  endtask

  initial begin
    forever begin
      @(posedge ctrl_clk);
      while (u_sink.records.size() > 0)
        check_record(u_sink.records.pop_front());
    end
  end

  task automatic wait_records(input int count);
    phase = $sformatf("waiting for log record %0d", count - 1);
    while (!(record_epoch == u_sequencer.epoch && record_next >= count && record_count > 0))
      @(posedge ctrl_clk);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic mark_core_reset();
    tail_watch  = 1'b1;
    tail_epoch  = u_sequencer.epoch;
    tail_count  = 0;
    stage_known = 1'b0;
  endtask

  // Resets change a quarter period after a clk edge, away from every sampling edge
  task automatic drive_resets(input logic core, input logic control);
    #(period_ns / 4.0);
    rst_n      = core;
    ctrl_rst_n = control;
  endtask

  // Both resets from time zero at the minimum length
  task automatic bring_up();
    phase = "bring-up";
    repeat (RESET_CYCLES) @(posedge clk);
    drive_resets(1'b1, 1'b1);
  endtask

  // ===========================================================================
  // Workload
  // ===========================================================================

  task automatic test_workload();
    int longest;
    int n;
    bring_up();
    load_case("workload");
    program_case(1'b1);
    u_sink.ready_mode    = u_sink.READY_RANDOM;
    u_sink.ready_percent = 70;
    start_run(1'b1);

    // Decision maximum counted from command 1
    phase = "waiting for command 0";
    wait_taken(1);
    check_waiting(0);
    write_okay(DECISION_MAX, 32'hFFFF_FFFF);
    expect_register(DECISION_MAX, '0, "DECISION_MAX cleared");
    decision_cleared_after = 0;
    u_sequencer.release_limit = 1;
    busy_check_every = 5;
    play(1, case_shots, 6);
    check_waiting(case_shots);
    stop_run(case_shots);
    wait_records(case_shots + 1);

    // Longest decision outside rebuilds
    phase   = "decision figure";
    longest = 0;
    for (n = 1; n <= case_shots; n++)
      if (!u_sequencer.expected_rebuilt[n] && u_sequencer.decision[u_sequencer.epoch][n] > longest)
        longest = u_sequencer.decision[u_sequencer.epoch][n];
    $display("FIGURE decision_cycles %0d", longest);
    if (longest > DECISION_BOUND)
      fail($sformatf("decision took %0d cycles, bound %0d", longest, DECISION_BOUND));
  endtask

  // ===========================================================================
  // Core reset alone in mid-traffic
  // ===========================================================================

  // Reset asserted in the cycle after which a transfer would happen
  task automatic core_reset_in_traffic(input int command);
    int          write_id;
    int          during_id;
    int          after_id;
    logic [31:0] value;

    // Accesses on every port at the assertion edge
    before_ctrl_edge();
    u_sequencer.ready_mode = u_sequencer.READY_HIGH;
    u_sequencer.offer_stray(u_sequencer.expected_outcome[command], 40);
    u_sink.ready_mode = u_sink.READY_ALWAYS;
    write_id = u_host.post(3, GRID_STEP, 32'h0BAD_0001, 4'hF, STATUS, u_host.cycle + 1);
    @(posedge ctrl_clk);
    drive_resets(1'b0, 1'b1);
    mark_core_reset();
    phase = "core reset held";

    // Accesses while the core is in reset
    repeat (4) @(posedge ctrl_clk);
    during_id = u_host.post_write(VISIBILITY, 32'h155);
    repeat (4) @(posedge ctrl_clk);

    // Access in the first cycle after the reset
    drive_resets(1'b1, 1'b1);
    after_id = u_host.post_write(GRID_BASE, 32'h1357_2468, 4'hF, u_host.cycle + 1);
    u_sequencer.offer_stray(!u_sequencer.expected_outcome[0], 6000);
    u_sequencer.stale_hold = 30;
    phase = "after core reset";

    u_host.wait_done(write_id);
    u_host.wait_done(during_id);
    u_host.wait_done(after_id);
    if (u_host.write_response[write_id] != SLVERR || u_host.read_response[write_id] != SLVERR)
      fail("access offered as rst_n was asserted did not end with SLVERR");
    if (u_host.write_response[during_id] != SLVERR)
      fail("write during the core reset did not end with SLVERR");
    if (u_host.write_response[after_id] != OKAY)
      fail("write in the first cycle after the core reset did not end with OKAY");

    // Registers back at reset values
    expect_register(GRID_BASE, 32'h1357_2468, "GRID_BASE written after the reset");
    expect_reset_values(1'b0);
    read_okay(XFER_DROPPED, value);
    if (value > 2)
      fail($sformatf("XFER_DROPPED %0d after one core reset", value));
    write_okay(XFER_DROPPED, 32'hFFFF_FFFF);
    expect_register(XFER_DROPPED, '0, "XFER_DROPPED cleared");
  endtask

  task automatic test_reset_core();
    bring_up();
    load_case("workload");
    program_case(1'b1);
    u_sink.ready_mode    = u_sink.READY_RANDOM;
    u_sink.ready_percent = 60;
    start_run(1'b1);

    // Reset while shot_ready is high
    phase = "running";
    u_sequencer.release_limit = 6;
    wait_taken(7);
    phase = "waiting for shot_ready";
    while (!shot_ready)
      @(posedge clk);
    core_reset_in_traffic(6);

    // Restart with a stale outcome held across the first command
    u_sequencer.ready_mode = u_sequencer.READY_REALISTIC;
    program_case(1'b0);
    start_run(1'b1);
    u_sequencer.release_limit = 1;
    wait_taken(2);
    u_sequencer.stale_hold = 0;
    play(1, 6, 2);

    // Reset while cmd_valid is high
    phase = "waiting for cmd_valid";
    u_sequencer.ready_mode    = u_sequencer.READY_LOW;
    u_sequencer.release_limit = 7;
    while (!cmd_valid)
      @(posedge clk);
    core_reset_in_traffic(7);

    u_sequencer.ready_mode = u_sequencer.READY_REALISTIC;
    program_case(1'b0);
    start_run(1'b1);
    u_sequencer.release_limit = 1;
    wait_taken(2);
    u_sequencer.stale_hold = 0;
    play(1, 10, 3);
    stop_run(10);
    wait_records(11);
  endtask

  // ===========================================================================
  // Control reset alone in mid-traffic
  // ===========================================================================

  task automatic ctrl_reset_in_traffic(input bit with_write, input logic [31:0] data);
    int          access_id;
    int          after_id;
    logic [31:0] old_value;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] value;
    int          records_before;

    read_okay(XFER_DROPPED, dropped_before);
    read_okay(STAGE + 12, old_value);
    records_before = record_count;

    // A beat waiting while the stream is stalled
    phase = "waiting for a log beat";
    u_sink.ready_mode = u_sink.READY_OFF;
    while (!m_axis_log_tvalid)
      @(posedge ctrl_clk);

    // Access in flight and a beat offered as ctrl_rst_n is asserted
    before_ctrl_edge();
    if (with_write)
      access_id = u_host.post_write(STAGE + 12, data, 4'hF, u_host.cycle + 1);
    else
      access_id = u_host.post_read(STATUS, u_host.cycle + 1);
    @(posedge ctrl_clk);
    before_ctrl_edge();
    u_sink.ready_mode = u_sink.READY_ALWAYS;
    gap_budget        = 2;
    @(posedge ctrl_clk);
    drive_resets(1'b1, 1'b0);
    phase = "control reset held";
    repeat (RESET_CYCLES / 2) @(posedge ctrl_clk);

    // Access in the first cycle after the reset
    drive_resets(1'b1, 1'b1);
    after_id = u_host.post_read(STAGE + 12, u_host.cycle + 1);
    phase = "after control reset";
    u_host.wait_done(after_id);
    if (u_host.read_response[after_id] != OKAY)
      fail("read in the first cycle after the control reset did not end with OKAY");
    value = u_host.read_data[after_id];

    // Outcome of the access cut by the reset
    read_okay(XFER_DROPPED, dropped_after);
    if (dropped_after - dropped_before > 2)
      fail("XFER_DROPPED rose by more than the transfers in flight");
    if (with_write) begin
      if (value !== old_value && value !== data)
        fail("staging word neither old nor new after the control reset");
      if (u_host.write_answered[access_id] && (u_host.write_response[access_id] != OKAY || value !== data))
        fail("write answered before the reset did not take effect");
      if (u_host.write_accepted[access_id] && !u_host.write_answered[access_id] && value !== data &&
          dropped_after == dropped_before)
        fail("write lost by the control reset without a count in XFER_DROPPED");
      if (!u_host.write_accepted[access_id] && value !== old_value)
        fail("write not accepted before the reset took effect");
    end else if (value !== old_value)
      fail("staging word changed by a control reset during a read");
    expect_register(LOG_DROPPED, '0, "LOG_DROPPED after a control reset");
    u_sink.ready_mode    = u_sink.READY_RANDOM;
    u_sink.ready_percent = 60;

    // Gaps allowed only for records cut by this reset
    phase = "first log record after control reset";
    while (record_count <= records_before)
      @(posedge ctrl_clk);
    gap_budget = 0;
  endtask

  task automatic test_reset_ctrl();
    bring_up();
    load_case("workload");
    program_case(1'b1);
    u_sink.ready_mode    = u_sink.READY_RANDOM;
    u_sink.ready_percent = 60;
    start_run(1'b1);
    u_sequencer.release_limit = case_shots;

    phase = "running";
    wait_taken(5);
    ctrl_reset_in_traffic(1'b1, 32'hC0DE_0001);
    wait_taken(12);
    ctrl_reset_in_traffic(1'b0, '0);
    wait_taken(20);
    ctrl_reset_in_traffic(1'b1, 32'hC0DE_0002);

    // The core ran on through every control reset
    phase = "running on";
    wait_taken(case_shots + 1);
    check_waiting(case_shots);
    stop_run(case_shots);
    wait_records(case_shots + 1);
  endtask

  // ===========================================================================
  // Resets in each cycle of a transfer between the clocks
  // ===========================================================================

  localparam int SWEEP_CORE  = 0;
  localparam int SWEEP_CTRL  = 1;
  localparam int SWEEP_BOTH  = 2;
  localparam int SWEEP_CHAIN = 3;

  logic [31:0] sweep_row_zero [8];
  logic [31:0] sweep_row_old  [8];

  function automatic logic [31:0] sweep_word(input int kind, input int point, input int word);
    return 32'hA500_0000 | (kind << 16) | (point << 8) | word;
  endfunction

  task automatic sweep_point(input int kind, input int point, output bit completed);
    int          access_id;
    int          assertion_cycle;
    logic [31:0] dropped;
    logic [31:0] words [8];
    logic [31:0] staged [8];
    logic [31:0] value;
    logic [31:0] old_word;
    bit          applied;
    bit          accepted_before;

    phase = $sformatf("sweep %0d point %0d", kind, point);
    for (int i = 0; i < 8; i++)
      staged[i] = (i == 0 || i == 7) ? sweep_word(kind, point, i) : 32'h0;

    // Access whose transfer the reset cuts
    if (kind == SWEEP_CTRL) begin
      read_okay(STAGE + 20, old_word);
      before_ctrl_edge();
      access_id = u_host.post_write(STAGE + 20, sweep_word(kind, point, 5), 4'hF, u_host.cycle + 1);
    end else begin
      write_okay(STAGE,      staged[0]);
      write_okay(STAGE + 28, staged[7]);
      write_okay(ROW_SELECT, SWEEP_ROW);
      before_ctrl_edge();
      access_id = u_host.post_write(ROW_COMMAND, COMMIT, 4'hF, u_host.cycle + 1);
    end
    @(posedge ctrl_clk);
    repeat (point) @(posedge clk);
    drive_resets(kind == SWEEP_CTRL, kind == SWEEP_CORE);
    assertion_cycle = u_host.cycle;
    repeat (RESET_CYCLES) @(posedge clk);
    drive_resets(1'b1, 1'b1);
    stage_known = 1'b0;

    u_host.wait_done(access_id);
    completed       = u_host.write_answered[access_id] && u_host.answer_cycle[access_id] <= assertion_cycle &&
                      u_host.write_response[access_id] == OKAY;
    accepted_before = u_host.write_accepted[access_id] && u_host.accept_cycle[access_id] <= assertion_cycle;
    read_okay(XFER_DROPPED, dropped);

    if (kind == SWEEP_CTRL) begin
      read_okay(STAGE + 20, value);
      applied = (value === sweep_word(kind, point, 5));
      if (!applied && value !== old_word)
        fail("staging word neither old nor new after the reset");
      if (u_host.write_answered[access_id] && !applied)
        fail("write answered before the reset did not take effect");
      if (u_host.write_accepted[access_id] && !u_host.write_answered[access_id] && !applied && dropped != 1)
        fail($sformatf("write lost by the reset, XFER_DROPPED %0d", dropped));
      if (!u_host.write_accepted[access_id] && (applied || dropped != 0))
        fail("write not accepted before the reset took effect or was counted");
      if (dropped > 1)
        fail($sformatf("XFER_DROPPED %0d after one reset", dropped));
    end else begin

      // Row of the sweep holds the old or the new words, row 0 is untouched
      fetch_row(SWEEP_ROW, words);
      applied = (words[0] === staged[0] && words[7] === staged[7]);
      if (!applied && (words[0] !== sweep_row_old[0] || words[7] !== sweep_row_old[7]))
        fail("delay row neither old nor new after the reset");
      fetch_row(0, words);
      for (int i = 0; i < 8; i++)
        if (words[i] !== sweep_row_zero[i])
          fail("row 0 overwritten after the reset, an access was repeated");
      if (u_host.write_answered[access_id] && u_host.write_response[access_id] == OKAY && !applied)
        fail("commit answered OKAY without taking effect");
      if (kind == SWEEP_CORE) begin
        if (u_host.write_response[access_id] == OKAY && dropped != 0)
          fail("commit answered OKAY but counted as dropped");
        if (accepted_before && u_host.write_response[access_id] == SLVERR && dropped != 1)
          fail($sformatf("commit in flight ended with SLVERR, XFER_DROPPED %0d", dropped));
      end
      if (dropped > 1)
        fail($sformatf("XFER_DROPPED %0d after one reset", dropped));
      if (applied)
        sweep_row_old = staged;
    end

    // Count cleared for the next point
    if (dropped != 0) begin
      write_okay(XFER_DROPPED, 32'h0);
      expect_register(XFER_DROPPED, dropped, "XFER_DROPPED after writing zero");
      write_okay(XFER_DROPPED, 32'h1);
      expect_register(XFER_DROPPED, '0, "XFER_DROPPED after writing one");
    end
  endtask

  task automatic sweep(input int kind);
    bit completed;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      sweep_point(kind, point, completed);
      if (point == 0 && completed)
        fail("access completed although the reset came with it");
      if (point == SWEEP_POINTS - 1 && !completed)
        fail("sweep ended before the access completed");
    end
  endtask

  // Control reset shortly after a core reset that dropped a commit in flight
  localparam int CHAIN_COMMIT_POINT = 2;
  localparam int CHAIN_POINTS       = 16;

  task automatic chain_point(input int point);
    int          commit_id;
    int          write_id;
    int          assertion_cycle;
    int          expected;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    logic [31:0] dropped;
    bit          applied;

    phase    = $sformatf("chained resets point %0d", point);
    new_word = sweep_word(SWEEP_CHAIN, point, 5);
    old_word = '0;
    write_okay(ROW_SELECT, SWEEP_ROW);

    // Commit cut by the core reset
    before_ctrl_edge();
    commit_id = u_host.post_write(ROW_COMMAND, COMMIT, 4'hF, u_host.cycle + 1);
    @(posedge ctrl_clk);
    repeat (CHAIN_COMMIT_POINT) @(posedge clk);
    drive_resets(1'b0, 1'b1);
    assertion_cycle = u_host.cycle;
    mark_core_reset();
    repeat (RESET_CYCLES) @(posedge clk);

    // Write offered in the last control cycle of the core reset, which clears the staging row
    before_ctrl_edge();
    write_id = u_host.post_write(STAGE + 20, new_word, 4'hF, u_host.cycle + 1);
    @(posedge ctrl_clk);
    drive_resets(1'b1, 1'b1);

    // Control reset some cycles after the core reset ends
    repeat (point) @(posedge clk);
    drive_resets(1'b1, 1'b0);
    repeat (RESET_CYCLES) @(posedge clk);
    drive_resets(1'b1, 1'b1);
    u_host.wait_done(commit_id);
    u_host.wait_done(write_id);

    // Commit dropped in flight, write carried out or counted
    if (!u_host.write_accepted[commit_id] || u_host.accept_cycle[commit_id] > assertion_cycle ||
        u_host.write_response[commit_id] != SLVERR)
      fail("commit not in flight when the core reset came");
    read_okay(STAGE + 20, value);
    applied = (value === new_word);
    if (!applied && value !== old_word)
      fail("staging word neither old nor new after the resets");
    if (u_host.write_answered[write_id] && !applied)
      fail("write answered before the control reset did not take effect");
    if (!u_host.write_accepted[write_id] && applied)
      fail("write not accepted before the control reset took effect");
    expected = 1 + int'(u_host.write_accepted[write_id] && !u_host.write_answered[write_id] && !applied);
    read_okay(XFER_DROPPED, dropped);
    if (dropped != expected)
      fail($sformatf("XFER_DROPPED %0d after a dropped commit and a write %s, expected %0d", dropped,
                     applied ? "carried out" : "not carried out", expected));
    write_okay(XFER_DROPPED, 32'hFFFF_FFFF);
    stage_known = 1'b0;
  endtask

  task automatic test_reset_xfer();
    int          read_id;
    int          write_id;

    // Both resets together from a random start at the minimum length
    bring_up();
    @(negedge clk);
    read_id  = u_host.post_read(ID, u_host.cycle + 1);
    write_id = u_host.post_write(GRID_STEP, 32'h0000_0040);
    u_host.wait_done(write_id);
    if (u_host.read_response[read_id] != OKAY || u_host.read_data[read_id] !== ID_VALUE)
      fail("read of ID in the first cycle after both resets");
    if (u_host.write_response[write_id] != OKAY)
      fail("write after both resets did not end with OKAY");
    expect_register(GRID_STEP, 32'h40, "GRID_STEP written after both resets");
    write_okay(GRID_STEP, 32'h0);
    expect_register(GRID_BASE, '0, "GRID_BASE after reset");
    expect_reset_values(1'b1);

    // Short closed loop after the minimum reset
    load_case("workload");
    program_case(1'b1);
    start_run(1'b0);
    play(0, 3, 1);
    stop_run(3);

    // Rows known before the sweeps
    for (int i = 0; i < 8; i++) begin
      sweep_row_zero[i] = table_word(0, i);
      sweep_row_old[i]  = 32'h0;
    end
    commit_row(SWEEP_ROW, sweep_row_old);

    sweep(SWEEP_CORE);
    sweep(SWEEP_CTRL);
    sweep(SWEEP_BOTH);
    for (int point = 0; point < CHAIN_POINTS; point++)
      chain_point(point);
  endtask

  // ===========================================================================
  // Accesses taken in the last cycles of a core reset
  // ===========================================================================

  localparam int LATE_RESET_CYCLES = 20;
  localparam int LATE_FIRST_POINT  = -2;
  localparam int LATE_LAST_POINT   = 7;
  localparam int LATE_WRITE_LAG    = 1;
  localparam int LATE_SHORT_WAIT   = 2;
  localparam int LATE_LONG_WAIT    = 6;

  localparam logic [31:0] LATE_WRITE_DATA = 32'hE26D_95E6;
  localparam logic [31:0] LATE_PAIR_DATA  = 32'h6A3C_D21B;
  localparam logic [31:0] LATE_CHECK_DATA = 32'h1F2E_3D4C;
  localparam logic [31:0] LATE_SPLIT_DATA = 32'h93B7_0C58;

  localparam logic [11:0] LATE_SPLIT_ADDRESS = STAGE + 20;
  localparam int          LATE_SPLIT_GAP_MAX = 3;

  // Control edges of the last transfers and of the last rst_n low
  int ctrl_edge           = 0;
  int last_low_edge       = 0;
  int read_edge           = 0;
  int address_edge        = 0;
  int data_edge           = 0;
  int read_response_edge  = 0;
  int write_response_edge = 0;

  always @(posedge ctrl_clk) begin
    ctrl_edge++;
    if (!rst_n)
      last_low_edge = ctrl_edge;
    if (s_axi_arvalid && s_axi_arready)
      read_edge = ctrl_edge;
    if (s_axi_awvalid && s_axi_awready)
      address_edge = ctrl_edge;
    if (s_axi_wvalid && s_axi_wready)
      data_edge = ctrl_edge;
    if (s_axi_rvalid && s_axi_rready)
      read_response_edge = ctrl_edge;
    if (s_axi_bvalid && s_axi_bready)
      write_response_edge = ctrl_edge;
  end

  // A point is the number of clk edges from the write's transfer to the last
  // edge that samples rst_n low, and below zero puts the transfer at the first
  // control edge after the reset. Odd points start the reset one clk edge later.
  function automatic int late_transfer(input int point);
    return (LATE_RESET_CYCLES - point + (point & 1)) / 2;
  endfunction

  // Started just before a control edge, the reset is last sampled low
  // LATE_RESET_CYCLES / 2 control edges after that edge. late_start delays
  // both reset edges by one clk edge, so rst_n rises in the other ctrl_clk phase.
  task automatic late_reset(input bit late_start);
    @(posedge ctrl_clk);
    if (late_start)
      @(posedge clk);
    drive_resets(1'b0, 1'b1);
    mark_core_reset();
    repeat (LATE_RESET_CYCLES) @(posedge clk);
    drive_resets(1'b1, 1'b1);
  endtask

  task automatic late_point(input bit write_behind_read, input int point, input int response_wait);
    int          access_id;
    int          base;
    int          transfer;
    bit          in_reset;
    logic [1:0]  expected;
    logic [11:0] write_address;
    logic [11:0] read_address;
    logic [31:0] data;

    phase = $sformatf("%s, point %0d, response wait %0d", write_behind_read ? "write behind a read" :
                      "read behind a write", point, response_wait);
    in_reset      = (point >= 0);
    expected      = in_reset ? SLVERR : OKAY;
    write_address = write_behind_read ? STAGE + 8 : STAGE + 12;
    read_address  = write_behind_read ? STAGE + 12 : SPAN_STEP;
    data          = write_behind_read ? LATE_WRITE_DATA : LATE_PAIR_DATA;

    // Accesses timed against the reset release
    before_ctrl_edge();
    base     = u_host.cycle + 1;
    transfer = late_transfer(point);
    if (write_behind_read)
      access_id = u_host.post_read_write(read_address, write_address, data, base + transfer - LATE_WRITE_LAG - 2,
                                         LATE_WRITE_LAG, response_wait);
    else
      access_id = u_host.post_together(write_address, data, read_address, base + transfer - 1, response_wait);
    late_reset((point & 1) == 1);
    u_host.wait_done(access_id);

    // Transfers at the planned edges
    if (address_edge != data_edge)
      fail("write address and data taken apart");
    if (in_reset && last_low_edge - address_edge != point / 2)
      fail($sformatf("write taken %0d control edges before the release", last_low_edge - address_edge));
    if (!in_reset && address_edge != last_low_edge + 1)
      fail("write not taken at the first control edge after the reset");
    if (write_behind_read && read_edge != address_edge - LATE_WRITE_LAG - 1)
      fail("read not taken ahead of the write");
    if (!write_behind_read && read_edge != address_edge)
      fail("read and write not taken together");

    // Responses
    if (u_host.write_response[access_id] != expected)
      fail($sformatf("write answered %0d, expected %0d", u_host.write_response[access_id], expected));
    if (u_host.read_response[access_id] != (write_behind_read ? SLVERR : expected))
      fail($sformatf("read answered %0d", u_host.read_response[access_id]));
    if (u_host.read_data[access_id] !== '0)
      fail($sformatf("read returned %h", u_host.read_data[access_id]));

    // Registers after the reset
    for (int i = 0; i < 8; i++)
      expect_register(STAGE + 4 * i, (!in_reset && STAGE + 4 * i == write_address) ? data : 32'h0,
                      "staging word after the reset");
    expect_register(SPAN_STEP,    '0, "SPAN_STEP after the reset");
    expect_register(XFER_DROPPED, '0, "XFER_DROPPED after accesses refused in the reset");

    // Write and read offered in the first control cycle after a reset of the same phase
    phase = $sformatf("first cycle after the reset, phase %0d", point & 1);
    before_ctrl_edge();
    base      = u_host.cycle + 1;
    access_id = u_host.post_together(STAGE + 16, LATE_CHECK_DATA, STAGE + 16,
                                     base + late_transfer((point & 1) - 2) - 1, 0);
    late_reset((point & 1) == 1);
    u_host.wait_done(access_id);
    if (address_edge != last_low_edge + 1 || read_edge != last_low_edge + 1)
      fail("access not taken at the first control edge after the reset");
    if (u_host.write_response[access_id] != OKAY || u_host.read_response[access_id] != OKAY)
      fail("access in the first cycle after the reset did not end with OKAY");
    if (u_host.read_data[access_id] !== LATE_CHECK_DATA)
      fail($sformatf("read with the write returned %h", u_host.read_data[access_id]));
    expect_register(STAGE + 16, LATE_CHECK_DATA, "STAGE4 written in the first cycle after the reset");
  endtask

  // The first channel of the write is taken early control edges before the
  // last edge with rst_n low, and the other one gap edges later. Unless both
  // are taken in the reset, the write is accepted after it and ends with OKAY.
  task automatic split_point(input bit data_first, input bit late_start, input int gap, input int early);
    int          access_id;
    int          base;
    int          first_edge;
    int          second_edge;
    bit          in_reset;
    logic [1:0]  expected;
    logic [31:0] data;

    phase = $sformatf("%s first at last low edge - %0d, gap %0d, phase %0d",
                      data_first ? "data" : "address", early, gap, late_start);
    in_reset = (early >= gap);
    expected = in_reset ? SLVERR : OKAY;
    data     = LATE_SPLIT_DATA + 32'(16 * gap + 4 * early + 2 * data_first + late_start);

    // Write timed against the reset release
    before_ctrl_edge();
    base      = u_host.cycle + 1;
    access_id = u_host.post_split(LATE_SPLIT_ADDRESS, data, base + LATE_RESET_CYCLES / 2 - early - 1,
                                  data_first ? -gap : gap, LATE_SHORT_WAIT);
    late_reset(late_start);
    u_host.wait_done(access_id);

    // Transfers at the planned edges
    first_edge  = data_first ? data_edge : address_edge;
    second_edge = data_first ? address_edge : data_edge;
    if (first_edge != last_low_edge - early || second_edge != first_edge + gap)
      fail($sformatf("write channels taken at control edges %0d and %0d from the last one with rst_n low",
                     first_edge - last_low_edge, second_edge - last_low_edge));

    // Response and registers
    if (u_host.write_response[access_id] != expected)
      fail($sformatf("write answered %0d, expected %0d", u_host.write_response[access_id], expected));
    for (int i = 0; i < 8; i++)
      expect_register(STAGE + 4 * i, (!in_reset && STAGE + 4 * i == LATE_SPLIT_ADDRESS) ? data : 32'h0,
                      "staging word after the reset");
    expect_register(XFER_DROPPED, '0, "XFER_DROPPED after the write at the release");
  endtask

  task automatic test_reset_axi();
    bring_up();
    expect_reset_values(1'b1);
    for (int point = LATE_LAST_POINT; point >= LATE_FIRST_POINT; point--) begin
      late_point(1'b1, point, LATE_LONG_WAIT);
      late_point(1'b0, point, LATE_LONG_WAIT);
      late_point(1'b1, point, LATE_SHORT_WAIT);
      late_point(1'b0, point, LATE_SHORT_WAIT);
    end

    // Write address and data taken on either side of the release
    for (int gap = 1; gap <= LATE_SPLIT_GAP_MAX; gap++)
      for (int early = 0; early <= gap; early++)
        for (int late_start = 0; late_start < 2; late_start++) begin
          split_point(1'b0, late_start == 1, gap, early);
          split_point(1'b1, late_start == 1, gap, early);
        end
  endtask

  // ===========================================================================
  // Order of a read and a write after a core reset that dropped a read
  // ===========================================================================

  localparam int ORDER_READ_FIRST  = 0;
  localparam int ORDER_TOGETHER    = 1;
  localparam int ORDER_WRITE_FIRST = 2;

  localparam int ORDER_LAST_POINT  = 6;
  localparam int ORDER_LAG_MAX     = 2;
  localparam int ORDER_DROP_EDGES  = 2;

  localparam logic [11:0] ORDER_ADDRESS = STAGE + 4;
  localparam logic [31:0] ORDER_DATA    = 32'h1234_5678;

  int order_count = 0;

  // rst_n is asserted two clk edges after a read of GRID_STEP is taken, while
  // the read is on its way to the core, and held one clk cycle longer when
  // late_release is set, so that it ends in the other ctrl_clk phase. The
  // first access of the pair is taken point control edges after the last one
  // that samples rst_n low, and the second lag edges after the first.
  task automatic order_point(input int order, input int point, input int lag, input bit late_release);
    int          dropped_id;
    int          pair_id;
    int          base;
    int          last_low;
    int          read_taken;
    int          write_taken;
    int          read_answered;
    int          write_answered;
    int          first_taken;
    int          second_taken;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] dropped;

    case (order)
      ORDER_READ_FIRST:
        phase = $sformatf("read taken at control edge %0d after the release, write at %0d, phase %0d",
                          point, point + lag, late_release);
      ORDER_TOGETHER:
        phase = $sformatf("read and write taken together at control edge %0d after the release, phase %0d",
                          point, late_release);
      default:
        phase = $sformatf("write taken at control edge %0d after the release, read at %0d, phase %0d",
                          point, point + lag, late_release);
    endcase
    data = ORDER_DATA + 32'(order_count << 8);
    order_count++;

    // Read dropped in flight, the pair queued behind it
    before_ctrl_edge();
    base       = u_host.cycle + 1;
    dropped_id = u_host.post_read(GRID_STEP, base);
    last_low   = base + 1 + (ORDER_DROP_EDGES + RESET_CYCLES) / 2;
    case (order)
      ORDER_READ_FIRST:
        pair_id = u_host.post_read_write(ORDER_ADDRESS, ORDER_ADDRESS, data, last_low + point - 1, lag - 1, 0);
      ORDER_TOGETHER:
        pair_id = u_host.post_together(ORDER_ADDRESS, data, ORDER_ADDRESS, last_low + point - 1, 0);
      default:
        pair_id = u_host.post_write_read(ORDER_ADDRESS, data, ORDER_ADDRESS, last_low + point - 1, lag - 1, 0);
    endcase
    @(posedge ctrl_clk);
    @(posedge ctrl_clk);
    repeat (ORDER_DROP_EDGES) @(posedge clk);
    drive_resets(1'b0, 1'b1);
    mark_core_reset();
    repeat (RESET_CYCLES + late_release) @(posedge clk);
    drive_resets(1'b1, 1'b1);
    u_host.wait_done(pair_id);

    // Edges of the pair, counted from the last one that samples rst_n low
    if (address_edge != data_edge)
      fail("write address and data taken apart");
    read_taken     = read_edge - last_low_edge;
    write_taken    = address_edge - last_low_edge;
    read_answered  = read_response_edge - last_low_edge;
    write_answered = write_response_edge - last_low_edge;
    first_taken    = (order == ORDER_WRITE_FIRST) ? write_taken : read_taken;
    second_taken   = (order == ORDER_WRITE_FIRST) ? read_taken : write_taken;

    // Read cut in flight
    read_okay(XFER_DROPPED, dropped);
    if (u_host.accept_cycle[dropped_id] != base + 1 || u_host.read_response[dropped_id] != SLVERR || dropped != 1)
      fail($sformatf("read of GRID_STEP not dropped in flight: taken at edge %0d, answered %0d, XFER_DROPPED %0d",
                     u_host.accept_cycle[dropped_id] - base, u_host.read_response[dropped_id], dropped));

    // Pair at the planned edges
    if (first_taken != point || second_taken != point + (order == ORDER_TOGETHER ? 0 : lag))
      fail($sformatf("read and write taken at control edges %0d and %0d after the release", read_taken, write_taken));

    // Responses and their order
    if (u_host.read_response[pair_id] != OKAY || u_host.write_response[pair_id] != OKAY)
      fail($sformatf("read answered %0d and write %0d", u_host.read_response[pair_id],
                     u_host.write_response[pair_id]));
    if (order == ORDER_READ_FIRST && write_answered < read_answered)
      fail($sformatf("write answered at control edge %0d, ahead of the read taken before it, answered at %0d",
                     write_answered, read_answered));
    if (order != ORDER_READ_FIRST && read_answered < write_answered)
      fail($sformatf("read answered at control edge %0d, ahead of the write taken %s, answered at %0d",
                     read_answered, order == ORDER_TOGETHER ? "with it" : "before it", write_answered));
    expected = (order == ORDER_READ_FIRST) ? 32'h0 : data;
    if (u_host.read_data[pair_id] !== expected)
      fail($sformatf("read returned %h, expected %h", u_host.read_data[pair_id], expected));
    expect_register(ORDER_ADDRESS, data, "STAGE1 after the pair");
  endtask

  task automatic test_reset_order();
    bring_up();
    expect_register(ORDER_ADDRESS, '0, "STAGE1 after reset");
    for (int late_release = 0; late_release < 2; late_release++)
      for (int point = 1; point <= ORDER_LAST_POINT; point++) begin
        for (int lag = 1; lag <= ORDER_LAG_MAX; lag++)
          order_point(ORDER_READ_FIRST, point, lag, late_release == 1);
        order_point(ORDER_TOGETHER, point, 0, late_release == 1);
        for (int lag = 1; lag <= ORDER_LAG_MAX; lag++)
          order_point(ORDER_WRITE_FIRST, point, lag, late_release == 1);
      end
  endtask

  // ===========================================================================
  // Registers and delay table over AXI4-Lite
  // ===========================================================================

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] words [8];
    logic [31:0] wanted [8];
    logic [1:0]  write_result;
    logic [1:0]  read_result;
    logic [11:0] unlisted [14];

    bring_up();
    u_host.skew_random    = 1'b1;
    u_host.ready_wait_max = 3;
    expect_reset_values(1'b1);

    // Read and write fields
    phase = "access types";
    write_okay(CONTROL,          32'hFFFF_FFFE);
    expect_register(CONTROL,     LOG_ENABLE, "CONTROL bits");
    write_okay(CONTROL,          32'h0);
    write_okay(GRID_BASE,        32'hFFFF_FFFF);
    expect_register(GRID_BASE,   32'hFFFF_FFFF, "GRID_BASE bits");
    write_okay(GRID_STEP,        32'hFFFF_FFFF);
    expect_register(GRID_STEP,   32'hFFFF_FFFF, "GRID_STEP bits");
    write_okay(VISIBILITY,       32'hFFFF_FFFF);
    expect_register(VISIBILITY,  32'h7FF, "VISIBILITY bits");
    write_okay(NARROW_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(NARROW_THRESHOLD, 32'hFFFF, "NARROW_THRESHOLD bits");
    write_okay(ROW_SELECT,       32'hFFFF_FFFF);
    expect_register(ROW_SELECT,  32'h3F, "ROW_SELECT bits");
    for (int i = 0; i < 8; i++) begin
      write_okay(STAGE + 4 * i, 32'h0101_0101 * (i + 1));
      expect_register(STAGE + 4 * i, 32'h0101_0101 * (i + 1), "STAGE word");
    end

    // Read-only registers ignore writes
    phase = "read-only registers";
    for (int offset = 'h000; offset <= 'h034; offset += 4) begin
      if (offset inside {'h004, 'h010, 'h014, 'h018, 'h01C})
        continue;
      u_host.write(offset[11:0], 32'h5A5A_5A5A, write_result);
    end
    for (int i = 0; i < 8; i++)
      u_host.write(READBACK + 4 * i, 32'h5A5A_5A5A, write_result);
    expect_register(ID,           ID_VALUE, "ID after a write");
    expect_register(STATUS,       '0, "STATUS after a write");
    expect_register(SHOT_COUNT,   '0, "SHOT_COUNT after a write");
    expect_register(SPAN_BASE,    '0, "SPAN_BASE after a write");
    expect_register(SPAN_STEP,    '0, "SPAN_STEP after a write");
    expect_register(LAST_COMMAND, '0, "LAST_COMMAND after a write");
    expect_register(DECISION_MAX, '0, "DECISION_MAX after a write");
    expect_register(XFER_DROPPED, '0, "XFER_DROPPED after a write");
    expect_register(LOG_DROPPED,  '0, "LOG_DROPPED after a write");
    for (int i = 0; i < 8; i++)
      expect_register(READBACK + 4 * i, '0, "READBACK after a write");

    // Byte strobes
    phase = "byte strobes";
    write_okay(GRID_BASE, 32'h1122_3344);
    write_okay(GRID_BASE, 32'hAABB_CCDD, 4'b0101);
    expect_register(GRID_BASE, 32'h11BB_33DD, "GRID_BASE after strobes 0101");
    write_okay(GRID_BASE, 32'hEEFF_0099, 4'b1010);
    expect_register(GRID_BASE, 32'hEEBB_00DD, "GRID_BASE after strobes 1010");
    write_okay(GRID_BASE, 32'h0000_0000, 4'b0000);
    expect_register(GRID_BASE, 32'hEEBB_00DD, "GRID_BASE after no strobe");
    write_okay(STAGE + 8, 32'h7777_7777, 4'b1000);
    expect_register(STAGE + 8, 32'h7703_0303, "STAGE2 after strobe 1000");
    write_okay(NARROW_THRESHOLD, 32'h0000_12FF, 4'b0010);
    expect_register(NARROW_THRESHOLD, 32'h12FF, "NARROW_THRESHOLD after strobe 0010");

    // Address bits 1:0 are ignored
    write_okay(GRID_STEP | 12'h3, 32'h0246_8ACE);
    expect_register(GRID_STEP | 12'h2, 32'h0246_8ACE, "GRID_STEP through an unaligned address");

    // Unlisted addresses
    phase = "unlisted addresses";
    unlisted = '{12'h038, 12'h03C, 12'h048, 12'h04C, 12'h060, 12'h07C, 12'h0A0,
                 12'h0BC, 12'h0E0, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      expect_slverr_write(unlisted[i], 32'hFFFF_FFFF);
      expect_slverr_read(unlisted[i]);
    end
    expect_register(GRID_BASE,  32'hEEBB_00DD, "GRID_BASE after unlisted writes");
    expect_register(GRID_STEP,  32'h0246_8ACE, "GRID_STEP after unlisted writes");
    expect_register(ROW_SELECT, 32'h3F, "ROW_SELECT after unlisted writes");
    expect_register(STAGE + 8,  32'h7703_0303, "STAGE2 after unlisted writes");

    // Read and write in the same cycle
    phase = "read with write";
    u_host.write_read(GRID_STEP, 32'h1357_9BDF, GRID_STEP, write_result, value, read_result);
    if (write_result != OKAY || read_result != OKAY || value !== 32'h1357_9BDF)
      fail($sformatf("read with a write to the same register returned %h", value));
    u_host.write_read(GRID_BASE, 32'h0FED_CBA9, GRID_STEP, write_result, value, read_result);
    if (write_result != OKAY || read_result != OKAY || value !== 32'h1357_9BDF)
      fail("read with a write to another register");
    expect_register(GRID_BASE, 32'h0FED_CBA9, "GRID_BASE after a write beside a read");

    // Row staging, commit and readback
    phase = "delay rows";
    for (int i = 0; i < 8; i++)
      wanted[i] = 32'h9000_0000 | (i << 20) | (i * 3 + 1);
    commit_row(9, wanted);
    for (int i = 0; i < 8; i++)
      words[i] = ~wanted[i];
    commit_row(10, words);
    for (int i = 0; i < 8; i++)
      words[i] = 32'h0;
    stage_row(words);
    fetch_row(9, words);
    for (int i = 0; i < 8; i++)
      if (words[i] !== wanted[i])
        fail($sformatf("row 9 word %0d reads %h, committed %h", i, words[i], wanted[i]));
    expect_register(STAGE, 32'h0, "staging kept after a fetch");
    fetch_row(10, words);
    for (int i = 0; i < 8; i++)
      if (words[i] !== ~wanted[i])
        fail($sformatf("row 10 word %0d reads %h", i, words[i]));

    // Every access fails while the core is in reset
    phase = "core in reset";
    @(posedge ctrl_clk);
    drive_resets(1'b0, 1'b1);
    mark_core_reset();
    repeat (8) @(posedge ctrl_clk);
    expect_slverr_read(ID);
    expect_slverr_read(GRID_BASE);
    expect_slverr_write(GRID_BASE, 32'h4444_4444);
    expect_slverr_write(ROW_COMMAND, COMMIT);
    u_host.write_read(GRID_STEP, 32'h5555_5555, GRID_STEP, write_result, value, read_result);
    if (write_result != SLVERR || read_result != SLVERR)
      fail("read and write during the core reset did not end with SLVERR");
    @(posedge ctrl_clk);
    drive_resets(1'b1, 1'b1);
    expect_reset_values(1'b1);
    fetch_row(9, words);
    for (int i = 0; i < 8; i++)
      if (words[i] !== wanted[i])
        fail("row 9 changed by accesses during the core reset");
    u_host.skew_random    = 1'b0;
    u_host.ready_wait_max = 0;

    // Host rewrites rows during a run
    phase = "rows rewritten in a run";
    load_case("rowwrite");
    program_case(1'b1);
    u_sink.ready_mode = u_sink.READY_ALWAYS;
    start_run(1'b1);
    wait_taken(1);
    check_waiting(0);
    rewrite_rows();

    // Command held while the sequencer is not ready
    u_sequencer.ready_mode    = u_sequencer.READY_LOW;
    u_sequencer.release_limit = 1;
    while (!cmd_valid)
      @(posedge clk);
    expect_register(STATUS, 32'h9 | (u_sequencer.expected_span[1] << 8), "STATUS with a command offered");
    expect_register(LAST_COMMAND, {12'd0, u_sequencer.expected_index[1], u_sequencer.expected_delay[1]},
                    "LAST_COMMAND while offered");
    u_sequencer.ready_mode = u_sequencer.READY_REALISTIC;
    play(1, case_shots, 3);

    // Decision maximum clears on writing ones
    read_okay(DECISION_MAX, value);
    if (value == 0)
      fail("DECISION_MAX is zero after a run");
    write_okay(DECISION_MAX, 32'h0);
    expect_register(DECISION_MAX, value, "DECISION_MAX after writing zero");
    write_okay(DECISION_MAX, 32'hFFFF_FFFF);
    expect_register(DECISION_MAX, '0, "DECISION_MAX after writing ones");

    // Stop and restart from span 0 with the original rows
    stop_run(case_shots);
    expect_register(CONTROL, LOG_ENABLE, "CONTROL after stop");
    wait_records(case_shots + 1);
    // RUN cleared while the first command is offered and not yet taken
    u_sequencer.ready_mode = u_sequencer.READY_LOW;
    program_case(1'b1);
    start_run(1'b1);
    phase = "waiting for the first command";
    while (!cmd_valid)
      @(posedge clk);
    write_okay(CONTROL, LOG_ENABLE);
    repeat (100) @(posedge clk);
    u_sequencer.ready_mode = u_sequencer.READY_REALISTIC;
    stop_run(0);
    wait_records(1);
  endtask

  // ===========================================================================
  // Shot log stream
  // ===========================================================================

  task automatic test_stream();
    logic [31:0] dropped;
    int          held;

    bring_up();
    load_case("stream");
    program_case(1'b1);
    u_sequencer.answer_min    = 2;
    u_sequencer.answer_spread = 4;
    u_sequencer.answer_shift  = 16;

    // Back-pressure first
    u_sink.ready_mode    = u_sink.READY_RANDOM;
    u_sink.ready_percent = 30;
    start_run(1'b1);
    u_sequencer.release_limit = 8;
    wait_taken(9);
    wait_records(8);

    // Stalled until the log overflows
    phase = "stream stalled";
    u_sink.ready_mode = u_sink.READY_OFF;
    u_sequencer.release_limit = case_shots - 4;
    wait_taken(case_shots - 3);
    read_okay(LOG_DROPPED, dropped);
    held = case_shots - 4 - 8 - dropped;
    if (held < 256 || held > 258)
      fail($sformatf("log held %0d records before dropping, LOG_DROPPED %0d", held, dropped));
    gap_budget = dropped;

    // Drained with back-pressure before the rest
    u_sink.ready_mode    = u_sink.READY_RANDOM;
    u_sink.ready_percent = 50;
    wait_records(case_shots - 4);
    u_sequencer.release_limit = case_shots;
    wait_taken(case_shots + 1);
    stop_run(case_shots);
    wait_records(case_shots + 1);
    if (gap_used != dropped)
      fail($sformatf("records missing from the stream %0d, LOG_DROPPED %0d", gap_used, dropped));
    expect_register(LOG_DROPPED, dropped, "LOG_DROPPED after the drain");
    write_okay(LOG_DROPPED, 32'h0);
    expect_register(LOG_DROPPED, dropped, "LOG_DROPPED after writing zero");
    write_okay(LOG_DROPPED, 32'hFFFF_FFFF);
    expect_register(LOG_DROPPED, '0, "LOG_DROPPED after writing ones");
  endtask

  // ===========================================================================
  // Review findings
  // ===========================================================================

  task automatic run_case(input string name, input int check_every);
    load_case(name);
    program_case(1'b1);
    start_run(1'b1);
    play(0, case_shots, check_every);
    check_waiting(case_shots);
    stop_run(case_shots);
    wait_records(case_shots + 1);
  endtask

  task automatic test_review();
    int n;
    bring_up();
    u_sink.ready_mode    = u_sink.READY_RANDOM;
    u_sink.ready_percent = 80;

    // Clamp outcomes, tied gains, cmd_ready held high
    phase = "clamp";
    u_sequencer.ready_mode    = u_sequencer.READY_HIGH;
    u_sequencer.answer_min    = 4;
    u_sequencer.answer_spread = 8;
    run_case("clamp", 1);

    // Unlikely outcomes, cmd_ready toggling, stray and stale outcomes
    phase = "unlikely";
    u_sequencer.ready_mode   = u_sequencer.READY_TOGGLE;
    u_sequencer.stray_offers = 1'b1;
    u_sequencer.stale_hold   = 12;
    run_case("unlikely", 4);
    u_sequencer.stray_offers = 1'b0;
    u_sequencer.stale_hold   = 0;

    // Narrowing through span 63, cmd_ready low for long stretches at first
    phase = "span63";
    u_sequencer.ready_mode = u_sequencer.READY_STRETCH;
    load_case("span63");
    program_case(1'b1);
    start_run(1'b1);
    play(0, 12, 4);
    u_sequencer.ready_mode = u_sequencer.READY_REALISTIC;
    play(12, case_shots, 0);
    check_waiting(case_shots);

    // Span 63 holds without a rebuild
    for (n = 1; n <= case_shots; n++)
      if (u_sequencer.expected_span[n] == 63 && !u_sequencer.expected_rebuilt[n] &&
          u_sequencer.decision[u_sequencer.epoch][n] > DECISION_BOUND)
        fail($sformatf("command %0d at span 63 took %0d cycles", n, u_sequencer.decision[u_sequencer.epoch][n]));
    stop_run(case_shots);
    wait_records(case_shots + 1);
  endtask

  // ===========================================================================
  // Exponents of arms and slices, the narrowing threshold, two detunings
  // ===========================================================================

  task automatic test_edges();
    bring_up();
    u_sink.ready_mode    = u_sink.READY_RANDOM;
    u_sink.ready_percent = 80;

    // Exponents of the two arms far apart
    phase = "arms";
    run_case("arms", 1);

    // Variance just above and just below the threshold
    phase = "over_threshold";
    run_case("over_threshold", 1);
    phase = "under_threshold";
    run_case("under_threshold", 1);

    // Two detunings, slice weight past 2^22 within a pass
    phase = "two_point";
    run_case("two_point", 1);

    // Update shift from an exponent that one slice holds alone, in each group
    phase = "lone_exponent";
    run_case("lone_exponent", 1);
    phase = "lone_exponent_a";
    run_case("lone_exponent_a", 1);

    // Update shift of 2, from an exponent of 15 just above the shift floor
    phase = "floor_exponent";
    run_case("floor_exponent", 1);
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));

    case (test_name)
      // Sustained closed loop, decision time figure and activity
      "workload": begin
        watchdog = 120000;
        test_workload();
      end
      // rst_n alone with traffic on every port
      "reset_core": begin
        watchdog = 60000;
        test_reset_core();
      end
      // ctrl_rst_n alone with traffic on every port
      "reset_ctrl": begin
        watchdog = 90000;
        test_reset_ctrl();
      end
      // Minimum resets from a random start and swept across a transfer
      "reset_xfer": begin
        watchdog = 150000;
        test_reset_xfer();
      end
      // Accesses taken in the last cycles of a core reset, in the first cycle after it and across its release
      "reset_axi": begin
        watchdog = 30000;
        test_reset_axi();
      end
      // Read and write taken after a core reset that dropped a read in flight
      "reset_order": begin
        watchdog = 10000;
        test_reset_order();
      end
      // Registers, strobes, errors and delay rows
      "axi": begin
        watchdog = 60000;
        test_axi();
      end
      // Back-pressure and log overflow
      "stream": begin
        watchdog = 150000;
        test_stream();
      end
      // Clamp, unlikely outcomes, handshakes and span 63
      "review": begin
        watchdog = 500000;
        test_review();
      end
      // Split, lone and floor exponents, variance at the narrowing threshold, two detunings
      "edges": begin
        watchdog = 200000;
        test_edges();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d commands in the last run, %0d log records checked, %0d clk cycles", test_name,
             u_sequencer.taken, record_count, u_sequencer.cycle);
    if (failures + u_sequencer.failures + u_host.failures + u_sink.failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule

// ===========================================================================
// misty_shot_log.sv  Shot record FIFO and log stream reader
// ===========================================================================

module misty_shot_log #(
  parameter int DEPTH = 256
) (
  input  logic        clk,
  input  logic        ctrl_clk,
  input  logic        core_reset_n,
  input  logic        ctrl_reset_n,
  input  logic        ctrl_gate_n,
  input  logic        test_enable,

  // Records from the shot controller
  input  logic        log_enable,
  input  logic        record_write,
  input  logic [127:0] record_data,
  output logic        log_dropped,
  output logic        xfer_dropped,

  // Log stream
  output logic [63:0] m_axis_log_tdata,
  output logic        m_axis_log_tvalid,
  input  logic        m_axis_log_tready,
  output logic        m_axis_log_tlast
);

  localparam int ADDR_W = $clog2(DEPTH);

  // Core side
  logic               unit_reset_n;
  logic               core_up;
  logic               ctrl_down;
  logic               ctrl_down_q;
  logic               ctrl_first_down;
  logic               link_up;
  logic [ADDR_W:0]    write_pointer;
  logic [ADDR_W:0]    read_pointer;
  logic               log_full;
  logic               log_empty;
  logic               accept;
  logic               write_pending;
  logic [127:0]       record_q;
  logic               read_issue;
  logic               read_launched;
  logic               slot_reading;
  logic               slot_full;
  logic               slot_sent;
  logic               send;
  logic               send_toggle;
  logic [127:0]       send_data;
  logic               channel_idle;
  logic               ram_enable;
  logic               ram_write;
  logic [ADDR_W-1:0]  ram_address;
  logic [63:0]        ram_low;
  logic [63:0]        ram_high;
  logic               record_clk;
  logic               send_clk;

  // Control side
  logic               ctrl_unit_reset_n;
  logic               core_down;
  logic               core_down_q;
  logic               take;
  logic               take_toggle;
  logic               stream_free;
  logic               beat;
  logic               out_valid;
  logic               out_valid_next;
  logic               upper_valid;
  logic [63:0]        upper;
  logic               out_clk;
  logic               upper_clk;

  // Core side resets
  always_ff @(posedge clk) begin
    unit_reset_n <= core_reset_n;
    ctrl_down_q  <= ctrl_down;
  end

  assign core_up         = core_reset_n & unit_reset_n;
  assign ctrl_down       = ~ctrl_reset_n;
  assign ctrl_first_down = ctrl_down & ~ctrl_down_q;
  assign link_up         = core_up & ~ctrl_down;
  assign channel_idle    = (send_toggle == take_toggle);

  // FIFO state
  assign log_empty = (write_pointer == read_pointer);
  assign log_full  = (write_pointer[ADDR_W] != read_pointer[ADDR_W]) &&
                     (write_pointer[ADDR_W-1:0] == read_pointer[ADDR_W-1:0]);
  assign accept    = record_write & log_enable & ~log_full;

  // Record register ahead of the SRAM write
  misty_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q <= record_data;
  end

  // Writes take the SRAM first, reads fill the send slot. The SRAM pins are
  // driven from flops, so a read returns data two cycles after its issue.
  assign read_issue = unit_reset_n & ~write_pending & ~log_empty & ~read_launched & ~slot_reading & ~slot_full & ~slot_sent;

  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      ram_enable  <= 1'b0;
      ram_write   <= 1'b0;
      ram_address <= '0;
    end else begin
      ram_enable  <= write_pending | read_issue;
      ram_write   <= write_pending;
      ram_address <= write_pending ? write_pointer[ADDR_W-1:0] : read_pointer[ADDR_W-1:0];
    end
  end

  misty_sram #(
    .DEPTH (DEPTH),
    .WIDTH (64)
  ) u_bank_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (record_q[63:0]),
    .read_data  (ram_low)
  );

  misty_sram #(
    .DEPTH (DEPTH),
    .WIDTH (64)
  ) u_bank_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (record_q[127:64]),
    .read_data  (ram_high)
  );

  // Pointers and send slot
  assign send = slot_full & link_up & stream_free & channel_idle;

  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      write_pending <= 1'b0;
      log_dropped   <= 1'b0;
      xfer_dropped  <= 1'b0;
      read_launched <= 1'b0;
      slot_reading  <= 1'b0;
      slot_full     <= 1'b0;
      slot_sent     <= 1'b0;
      send_toggle   <= 1'b0;
    end else begin
      write_pending <= accept;
      log_dropped   <= record_write & log_enable & log_full;
      xfer_dropped  <= ctrl_first_down & core_reset_n & ((slot_sent & ~channel_idle) | ~stream_free);
      read_launched <= read_issue;
      slot_reading  <= read_launched;

      if (write_pending)
        write_pointer <= write_pointer + 1'b1;

      if (read_issue)
        read_pointer <= read_pointer + 1'b1;

      if (slot_reading)
        slot_full <= 1'b1;
      else if (send)
        slot_full <= 1'b0;

      if (ctrl_down) begin
        slot_sent   <= 1'b0;
        send_toggle <= 1'b0;
      end else if (send) begin
        slot_sent   <= 1'b1;
        send_toggle <= ~send_toggle;
      end else if (channel_idle) begin
        slot_sent   <= 1'b0;
      end
    end
  end

  // Send data held for the control side
  misty_clock_gate u_gate_send (
    .clk         (clk),
    .enable      (slot_reading),
    .test_enable (test_enable),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_data <= {ram_high, ram_low};
  end

  // Control side resets
  always_ff @(posedge ctrl_clk) begin
    ctrl_unit_reset_n <= ctrl_reset_n;
    core_down_q       <= core_down;
  end

  assign core_down = ~core_reset_n;

  // A record sent before a core reset is still taken when that reset is
  // first seen, because the core holds the send data until a cycle later.
  assign take = (send_toggle != take_toggle) & ~core_down_q & ctrl_unit_reset_n;
  assign beat = m_axis_log_tvalid & m_axis_log_tready;

  always_comb begin
    out_valid_next = out_valid;
    if (take)
      out_valid_next = 1'b1;
    else if (beat && !upper_valid)
      out_valid_next = 1'b0;
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_unit_reset_n) begin
      take_toggle      <= 1'b0;
      stream_free      <= 1'b0;
      out_valid        <= 1'b0;
      upper_valid      <= 1'b0;
      m_axis_log_tlast <= 1'b0;
    end else begin
      stream_free <= ~out_valid_next;
      out_valid   <= out_valid_next;

      if (core_down)
        take_toggle <= 1'b0;
      else if (take)
        take_toggle <= ~take_toggle;

      if (take) begin
        upper_valid      <= 1'b1;
        m_axis_log_tlast <= 1'b0;
      end else if (beat && upper_valid) begin
        upper_valid      <= 1'b0;
        m_axis_log_tlast <= 1'b1;
      end
    end
  end

  // Beat registers
  misty_clock_gate u_gate_out (
    .clk         (ctrl_clk),
    .enable      (take | (beat & upper_valid)),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  misty_clock_gate u_gate_upper (
    .clk         (ctrl_clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_log_tdata <= take ? send_data[63:0] : upper;
  end

  always_ff @(posedge upper_clk) begin
    upper <= send_data[127:64];
  end

  assign m_axis_log_tvalid = out_valid & ctrl_gate_n;

endmodule

// ===========================================================================
// misty_shot_if.sv  West-edge shot and command handshakes
// ===========================================================================

module misty_shot_if
  import misty_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               gate_n,

  // West edge
  input  logic               shot_valid,
  input  logic               shot_outcome,
  output logic               shot_ready,
  output logic               cmd_valid,
  input  logic               cmd_ready,
  output logic [DELAY_W-1:0] cmd_delay,
  output logic [3:0]         cmd_index,

  // Shot controller
  input  logic               offer,
  input  logic [DELAY_W-1:0] offer_delay,
  input  logic [3:0]         offer_index,
  output logic               outcome_event,
  output logic               outcome_value,
  output logic               command_offered
);

  logic unit_reset_n;
  logic cmd_valid_q;
  logic shot_ready_q;
  logic waiting_q;
  logic capture_q;
  logic outcome_q;
  logic cmd_port;
  logic ready_port;
  logic cmd_live;
  logic waiting_live;
  logic waiting_open;
  logic waiting_armed;
  logic capture_live;
  logic offer_live;

  // Unit reset
  always_ff @(posedge clk) begin
    unit_reset_n <= reset_n;
  end

  // Port values
  assign cmd_port   = cmd_valid_q & gate_n;
  assign ready_port = shot_ready_q & gate_n;
  assign cmd_valid  = cmd_port;
  assign shot_ready = ready_port;

  // Terms ahead of the port inputs
  assign cmd_live      = unit_reset_n & cmd_port;
  assign waiting_live  = unit_reset_n & waiting_q;
  assign waiting_open  = waiting_live & ~ready_port;
  assign waiting_armed = waiting_live & ready_port;
  assign capture_live  = unit_reset_n & ready_port;
  assign offer_live    = unit_reset_n & offer;

  // First flops behind the port inputs
  always_ff @(posedge clk) begin
    cmd_valid_q   <= (cmd_live & ~cmd_ready) | offer_live;
    waiting_q     <= waiting_open | (waiting_armed & ~shot_valid) | (cmd_live & cmd_ready);
    shot_ready_q  <= ~shot_valid & (waiting_live | (cmd_live & cmd_ready));
    capture_q     <= capture_live & shot_valid;
    outcome_q     <= shot_outcome;
  end

  // Outcome to the shot controller
  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      outcome_event <= 1'b0;
      outcome_value <= 1'b0;
    end else begin
      outcome_event <= capture_q;
      outcome_value <= outcome_q;
    end
  end

  // Command register
  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      cmd_delay <= '0;
      cmd_index <= '0;
    end else if (offer) begin
      cmd_delay <= offer_delay;
      cmd_index <= offer_index;
    end
  end

  assign command_offered = cmd_valid_q;

endmodule

// ===========================================================================
// misty_axi_host.sv  AXI4-Lite host with protocol checks
// ===========================================================================

`timescale 1ns/1ps

module misty_axi_host (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int SLOTS   = 65536;
  localparam int TIMEOUT = 4000;

  localparam int KIND_WRITE      = 1;
  localparam int KIND_READ       = 2;
  localparam int KIND_BOTH       = 3;
  localparam int KIND_READ_WRITE = 4;
  localparam int KIND_WRITE_READ = 5;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  typedef struct {
    int          kind;
    logic [11:0] write_address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [11:0] read_address;
    int          start;
    int          data_lag;
    int          write_lag;
    int          read_lag;
    int          response_wait;
  } request_t;

  // Request queue and results
  request_t    queue[$];
  int          next_id = 0;
  int          popped  = 0;
  bit          done           [SLOTS];
  bit          write_accepted [SLOTS];
  bit          write_answered [SLOTS];
  bit          read_answered  [SLOTS];
  logic [1:0]  write_response [SLOTS];
  logic [1:0]  read_response  [SLOTS];
  logic [31:0] read_data      [SLOTS];
  int          accept_cycle   [SLOTS];
  int          answer_cycle   [SLOTS];

  // Traffic shape
  bit skew_random     = 1'b0;
  int ready_wait_max  = 0;

  int cycle = 0;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL: axi host, control cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  // ===========================================================================
  // Requests
  // ===========================================================================

  // A response wait below zero is drawn from ready_wait_max, and a write's
  // data lag of zero is drawn when skew_random is set
  function automatic int post(input int kind, input logic [11:0] write_address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [11:0] read_address, input int start,
                              input int response_wait = -1, input int write_lag = 0, input int data_lag = 0,
                              input int read_lag = 0);
    request_t request;
    int       id;
    id                    = next_id;
    next_id               = next_id + 1;
    request.kind          = kind;
    request.write_address = write_address;
    request.data          = data;
    request.strobe        = strobe;
    request.read_address  = read_address;
    request.start         = start;
    request.data_lag      = data_lag != 0 ? data_lag : (skew_random && kind == KIND_WRITE) ? $urandom_range(6) - 3 : 0;
    request.write_lag     = write_lag;
    request.read_lag      = read_lag;
    request.response_wait = response_wait >= 0 ? response_wait : ready_wait_max > 0 ? $urandom_range(ready_wait_max) : 0;
    done[id % SLOTS]           = 1'b0;
    write_accepted[id % SLOTS] = 1'b0;
    write_answered[id % SLOTS] = 1'b0;
    read_answered[id % SLOTS]  = 1'b0;
    queue.push_back(request);
    return id;
  endfunction

  function automatic int post_write(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe = 4'hF, input int start = 0);
    return post(KIND_WRITE, address, data, strobe, '0, start);
  endfunction

  function automatic int post_read(input logic [11:0] address, input int start = 0);
    return post(KIND_READ, '0, '0, '0, address, start);
  endfunction

  // Write and read offered in one cycle, write served first
  function automatic int post_together(input logic [11:0] write_address, input logic [31:0] data,
                                       input logic [11:0] read_address, input int start, input int response_wait);
    return post(KIND_BOTH, write_address, data, 4'hF, read_address, start, response_wait);
  endfunction

  // Read, then a write offered write_lag cycles after the read is taken
  function automatic int post_read_write(input logic [11:0] read_address, input logic [11:0] write_address,
                                         input logic [31:0] data, input int start, input int write_lag,
                                         input int response_wait);
    return post(KIND_READ_WRITE, write_address, data, 4'hF, read_address, start, response_wait, write_lag);
  endfunction

  // Write, then a read offered read_lag cycles after the write is taken
  function automatic int post_write_read(input logic [11:0] write_address, input logic [31:0] data,
                                         input logic [11:0] read_address, input int start, input int read_lag,
                                         input int response_wait);
    return post(KIND_WRITE_READ, write_address, data, 4'hF, read_address, start, response_wait, 0, 0, read_lag);
  endfunction

  // Write whose data is offered data_lag cycles after its address, or ahead of it when negative
  function automatic int post_split(input logic [11:0] address, input logic [31:0] data, input int start,
                                    input int data_lag, input int response_wait);
    return post(KIND_WRITE, address, data, 4'hF, '0, start, response_wait, 0, data_lag);
  endfunction

  task automatic wait_done(input int id);
    int waited = 0;
    while (!done[id % SLOTS]) begin
      @(posedge ctrl_clk);
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("access %0d got no response", id));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                       input logic [3:0] strobe = 4'hF);
    int id;
    id = post_write(address, data, strobe);
    wait_done(id);
    response = write_response[id % SLOTS];
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int id;
    id = post_read(address);
    wait_done(id);
    data     = read_data[id % SLOTS];
    response = read_response[id % SLOTS];
  endtask

  task automatic write_read(input logic [11:0] write_address, input logic [31:0] data,
                            input logic [11:0] read_address, output logic [1:0] write_result,
                            output logic [31:0] read_value, output logic [1:0] read_result);
    int id;
    id = post(KIND_BOTH, write_address, data, 4'hF, read_address, 0);
    wait_done(id);
    write_result = write_response[id % SLOTS];
    read_value   = read_data[id % SLOTS];
    read_result  = read_response[id % SLOTS];
  endtask

  // ===========================================================================
  // Driver
  // ===========================================================================

  bit       busy = 1'b0;
  request_t active;
  int       active_id;
  int       age;
  int       read_age;
  bit       address_done;
  bit       data_done;
  bit       read_done;
  int       answer_age;

  always @(posedge ctrl_clk) begin
    cycle = cycle + 1;

    if (!ctrl_rst_n) begin
      // The host drops every valid while its port is in reset
      if (busy) begin
        done[active_id % SLOTS] = 1'b1;
        busy                    = 1'b0;
      end
      awvalid <= 1'b0;
      wvalid  <= 1'b0;
      arvalid <= 1'b0;
      bready  <= 1'b0;
      rready  <= 1'b0;
    end else begin

      // Handshakes seen at this edge
      if (busy) begin
        age = age + 1;
        // Payload inverted after each handshake, as the slave may no longer look at it
        if (awvalid && awready) begin
          address_done = 1'b1;
          awvalid     <= 1'b0;
          awaddr      <= ~awaddr;
        end
        if (wvalid && wready) begin
          data_done = 1'b1;
          wvalid   <= 1'b0;
          wdata    <= ~wdata;
          wstrb    <= ~wstrb;
        end
        if (arvalid && arready) begin
          read_done = 1'b1;
          read_age  = age;
          arvalid  <= 1'b0;
          araddr   <= ~araddr;
        end
        if (address_done && data_done && !write_accepted[active_id % SLOTS]) begin
          write_accepted[active_id % SLOTS] = 1'b1;
          accept_cycle[active_id % SLOTS]   = cycle;
        end
        if (active.kind == KIND_READ && read_done && accept_cycle[active_id % SLOTS] == 0)
          accept_cycle[active_id % SLOTS] = cycle;

        if (bvalid && bready) begin
          write_answered[active_id % SLOTS] = 1'b1;
          write_response[active_id % SLOTS] = bresp;
          answer_cycle[active_id % SLOTS]   = cycle;
          bready <= 1'b0;
        end
        if (rvalid && rready) begin
          read_answered[active_id % SLOTS] = 1'b1;
          read_response[active_id % SLOTS] = rresp;
          read_data[active_id % SLOTS]     = rdata;
          rready <= 1'b0;
        end

        // Valids that start late
        if (active.kind == KIND_READ_WRITE) begin
          if (read_done && !address_done && !awvalid && !wvalid && age >= read_age + active.write_lag) begin
            awvalid <= 1'b1;
            wvalid  <= 1'b1;
          end
        end else if (active.kind == KIND_WRITE_READ) begin
          if (write_accepted[active_id % SLOTS] && !read_done && !arvalid &&
              cycle >= accept_cycle[active_id % SLOTS] + active.read_lag)
            arvalid <= 1'b1;
        end else if (active.kind != KIND_READ) begin
          if (!address_done && !awvalid && age >= -active.data_lag && active.data_lag < 0)
            awvalid <= 1'b1;
          if (!data_done && !wvalid && age >= active.data_lag && active.data_lag > 0)
            wvalid <= 1'b1;
        end

        // Response ready some cycles after the response is offered
        if (bvalid || rvalid)
          answer_age = answer_age + 1;
        if (answer_age >= active.response_wait) begin
          if (active.kind != KIND_READ && !write_answered[active_id % SLOTS])
            bready <= 1'b1;
          if (active.kind != KIND_WRITE && !read_answered[active_id % SLOTS])
            rready <= 1'b1;
        end

        if ((active.kind == KIND_READ  || write_answered[active_id % SLOTS]) &&
            (active.kind == KIND_WRITE || read_answered[active_id % SLOTS])) begin
          done[active_id % SLOTS] = 1'b1;
          busy                    = 1'b0;
        end
      end

      // Next request
      if (!busy && queue.size() > 0 && queue[0].start <= cycle) begin
        active       = queue.pop_front();
        active_id    = popped;
        popped       = popped + 1;
        busy         = 1'b1;
        age          = 0;
        answer_age   = 0;
        address_done = (active.kind == KIND_READ);
        data_done    = (active.kind == KIND_READ);
        read_done    = (active.kind == KIND_WRITE);
        accept_cycle[active_id % SLOTS] = 0;
        if (active.kind != KIND_READ) begin
          awaddr  <= active.write_address;
          wdata   <= active.data;
          wstrb   <= active.strobe;
          awvalid <= (active.kind != KIND_READ_WRITE && active.data_lag >= 0);
          wvalid  <= (active.kind != KIND_READ_WRITE && active.data_lag <= 0);
        end
        if (active.kind != KIND_WRITE) begin
          araddr  <= active.read_address;
          arvalid <= (active.kind != KIND_WRITE_READ);
        end
        if (active.response_wait == 0) begin
          bready <= (active.kind != KIND_READ);
          rready <= (active.kind != KIND_WRITE);
        end
      end
    end
  end

  // ===========================================================================
  // Slave protocol checks
  // ===========================================================================

  int         address_count  = 0;
  int         data_count     = 0;
  int         response_count = 0;
  int         read_count     = 0;
  int         answer_count   = 0;
  bit         b_held         = 1'b0;
  bit         r_held         = 1'b0;
  logic [1:0] b_last;
  logic [1:0] r_last;
  logic [31:0] r_data_last;
  int          writes_open;

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      if (cycle > 2 && (awready || wready || arready || bvalid || rvalid))
        fail("AXI ready or valid high while ctrl_rst_n is asserted");
      address_count  = 0;
      data_count     = 0;
      response_count = 0;
      read_count     = 0;
      answer_count   = 0;
      b_held         = 1'b0;
      r_held         = 1'b0;
    end else begin

      // Held responses
      if (b_held && (!bvalid || bresp !== b_last))
        fail("bvalid or bresp changed before bready");
      if (r_held && (!rvalid || rresp !== r_last || rdata !== r_data_last))
        fail("rvalid, rresp or rdata changed before rready");

      // Responses only for accepted accesses
      writes_open = (address_count < data_count ? address_count : data_count) - response_count;
      if (bvalid && writes_open <= 0)
        fail("bvalid without an accepted write");
      if (rvalid && read_count - answer_count <= 0)
        fail("rvalid without an accepted read");
      if (bvalid && bresp != OKAY && bresp != SLVERR)
        fail($sformatf("write response %0d", bresp));
      if (rvalid && rresp != OKAY && rresp != SLVERR)
        fail($sformatf("read response %0d", rresp));

      // One access at a time
      if (writes_open > 1 || read_count - answer_count > 1)
        fail("more than one access of a kind accepted at once");

      address_count  += (awvalid && awready);
      data_count     += (wvalid && wready);
      read_count     += (arvalid && arready);
      response_count += (bvalid && bready);
      answer_count   += (rvalid && rready);

      b_held      = bvalid && !bready;
      r_held      = rvalid && !rready;
      b_last      = bresp;
      r_last      = rresp;
      r_data_last = rdata;
    end
  end

endmodule

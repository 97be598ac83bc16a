// ==========================================================================
// stcd_ring_reset_tb.sv : request handshake across a single-domain reset
// ==========================================================================

// Cases A and B: a short ring or core reset after one answered write must
// make no further access or response. Case C (OVERRUN_CASE = 1): a dropped
// request sets the overrun flag, and a read of STATUS that a core reset
// cuts, with rst_n falling at each offset of a sweep around the edge that
// takes the read's last byte, must leave the flag for the next read of
// STATUS unless its own answer carried it.

`timescale 1ns/1ps

module stcd_ring_reset_tb;

  // Core cycles by which the request toggle reaches the link after the
  // clearing flag, and ring cycles likewise for the acknowledge toggle.
  parameter int LAG          = 0;
  parameter int ACK_LAG      = 0;
  parameter bit OVERRUN_CASE = 1'b1;

  localparam realtime CLK_HALF   = 0.588;
  localparam realtime RING_HALF  = 10.0;
  localparam realtime WATCH_TIME = 2000.0;

  // An odd picosecond count keeps every ring_clk edge off the clk edges,
  // which all fall on even picoseconds.
  localparam realtime RING_PHASE = 7.301;

  localparam logic [7:0]  READ_DATA      = 8'h5c;
  localparam logic [31:0] WRITE_REQUEST  = 32'h0001_03a7;
  localparam logic [31:0] WRITE_RESPONSE = 32'h0081_03a7;
  localparam logic [31:0] READ_REQUEST   = 32'h0000_0500;
  localparam logic [31:0] READ_RESPONSE  = {24'h0080_05, READ_DATA};

  // Case C: two reads sent back to back, of which the second is dropped,
  // and reads of STATUS, whose bit 7 is the overrun flag that the request
  // carries, as the register file builds it
  localparam logic [7:0]  STATUS_ADDRESS  = 8'h09;
  localparam logic [31:0] FIRST_READ      = 32'h0000_0000;
  localparam logic [31:0] DROPPED_READ    = 32'h0000_0100;
  localparam logic [31:0] STATUS_REQUEST  = 32'h0000_0900;

  // rst_n falls at OFFSET_FIRST + k OFFSET_STEP ring cycles from the edge
  // that takes the last byte of the read of STATUS, k = 0 .. OFFSETS - 1,
  // and stays low for RESET_CYCLES ring cycles.
  localparam real OFFSET_FIRST = -3.5;
  localparam real OFFSET_STEP  = 0.125;
  localparam int  OFFSETS      = 81;
  localparam int  RESET_CYCLES = 8;

  // ------------------------------------------------------------------
  // Clocks and reset pins
  // ------------------------------------------------------------------

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic       rst;
  logic       ring_rst;

  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data  = 8'h00;
  logic       station_out_valid;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  logic       request_toggle;
  logic       request_toggle_late;
  logic       request_write;
  logic [7:0] request_address;
  logic [7:0] request_data;
  logic       request_overrun;
  logic       acknowledge_toggle;
  logic       acknowledge_toggle_late;
  logic [7:0] response_data;
  logic [1:0] response_status;
  logic       ring_clearing;
  logic       ring_cleared;
  logic       core_clearing;
  logic       core_cleared;

  logic       acc_valid;
  logic       acc_write;
  logic [7:0] acc_addr;
  logic [7:0] acc_wdata;
  logic       acc_overrun;
  logic       acc_done;
  logic [7:0] acc_rdata;
  logic [1:0] acc_status;

  stcd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .scan_mode   (1'b0),
    .rst_async_q (),
    .rst         (rst)
  );

  stcd_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .scan_mode   (1'b0),
    .rst_async_q (),
    .rst         (ring_rst)
  );

  stcd_ring_station u_ring_station (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .scan_en            (1'b0),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (station_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_overrun    (request_overrun),
    .acknowledge_toggle (acknowledge_toggle_late),
    .response_data      (response_data),
    .response_status    (response_status),
    .ring_clearing      (ring_clearing),
    .ring_cleared       (ring_cleared),
    .core_clearing      (core_clearing),
    .core_cleared       (core_cleared)
  );

  stcd_ring_link u_ring_link (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .request_toggle     (request_toggle_late),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_overrun    (request_overrun),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_status    (response_status),
    .ring_clearing      (ring_clearing),
    .ring_cleared       (ring_cleared),
    .core_clearing      (core_clearing),
    .core_cleared       (core_cleared),
    .acc_valid          (acc_valid),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_overrun        (acc_overrun),
    .acc_done           (acc_done),
    .acc_rdata          (acc_rdata),
    .acc_status         (acc_status)
  );

  // gated as at the top level
  assign ring_out_valid = station_out_valid & ~ring_rst;

  // ------------------------------------------------------------------
  // Crossing lags
  // ------------------------------------------------------------------

  // A toggle net that lands late against the clearing flag's net is
  // modelled as a shift register in the receiving domain, so that its
  // synchroniser output follows the flag's by exactly the lag.
  if (LAG == 0) begin : g_request_direct
    assign request_toggle_late = request_toggle;
  end else begin : g_request_lag
    logic [LAG-1:0] request_line_q;

    always_ff @(posedge clk)
      request_line_q <= LAG'({request_line_q, request_toggle});

    assign request_toggle_late = request_line_q[LAG-1];
  end

  if (ACK_LAG == 0) begin : g_acknowledge_direct
    assign acknowledge_toggle_late = acknowledge_toggle;
  end else begin : g_acknowledge_lag
    logic [ACK_LAG-1:0] acknowledge_line_q;

    always_ff @(posedge ring_clk)
      acknowledge_line_q <= ACK_LAG'({acknowledge_line_q, acknowledge_toggle});

    assign acknowledge_toggle_late = acknowledge_line_q[ACK_LAG-1];
  end

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  int    failures     = 0;
  string first_reason = "";

  function automatic void fail(input string reason);
    failures++;
    if (first_reason == "")
      first_reason = reason;
    $error("%s", reason);
  endfunction

  // ------------------------------------------------------------------
  // Register file stub
  // ------------------------------------------------------------------

  bit    started      = 1'b0;
  bit    requested    = 1'b0;
  int    access_count = 0;
  string last_access  = "";

  always_ff @(posedge clk) begin
    if (rst)
      acc_done <= 1'b0;
    else
      acc_done <= acc_valid;
  end

  assign acc_rdata  = (acc_addr == STATUS_ADDRESS) ? {acc_overrun, 7'b0000000} : READ_DATA;
  assign acc_status = 2'd0;

  always @(posedge clk) begin
    if (started && acc_valid !== 1'b0) begin
      access_count++;
      last_access = $sformatf("write %0d addr %02h data %02h", acc_write, acc_addr, acc_wdata);
      if (acc_valid !== 1'b1)
        fail($sformatf("acc_valid unknown at %0t", $realtime));
      else if (!requested)
        fail($sformatf("access without a request at %0t: %s", $realtime, last_access));
    end
  end

  // ------------------------------------------------------------------
  // Ring monitor
  // ------------------------------------------------------------------

  logic [31:0] responses [$];
  logic [31:0] out_packet = '0;
  int          out_count  = 0;

  always @(posedge ring_clk) begin
    if (started) begin
      if (ring_out_valid === 1'b1) begin
        out_packet = {out_packet[23:0], ring_out_data};
        out_count++;
        if (out_count == 4) begin
          responses.push_back(out_packet);
          out_count = 0;
          if (!requested)
            fail($sformatf("response without a request at %0t: %08h", $realtime, out_packet));
        end
      end else begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid unknown at %0t", $realtime));
        else if (out_count != 0)
          fail($sformatf("packet of %0d bytes on ring_out at %0t", out_count, $realtime));
        out_count = 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Ring driver
  // ------------------------------------------------------------------

  task automatic send_packet(input logic [31:0] packet);
    for (int index = 3; index >= 0; index--) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = packet[8*index +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  // One request, which must make exactly the given access and get
  // exactly the given response.
  task automatic transfer(input string name, input logic [31:0] request,
                          input string access, input logic [31:0] response);
    int first_count;

    first_count = access_count;
    responses.delete();
    requested = 1'b1;
    send_packet(request);
    for (int cycle = 0; cycle < 100 && responses.size() == 0; cycle++)
      @(posedge ring_clk);

    // room for a late second access or response
    repeat (10)
      @(posedge ring_clk);
    requested = 1'b0;

    if (responses.size() == 0)
      fail($sformatf("%s: no response within 2 us", name));
    else if (responses.size() > 1)
      fail($sformatf("%s: %0d responses", name, responses.size()));
    else if (responses[0] !== response)
      fail($sformatf("%s: response %08h, expected %08h", name, responses[0], response));

    if (access_count - first_count != 1)
      fail($sformatf("%s: %0d accesses, expected 1", name, access_count - first_count));
    else if (last_access != access)
      fail($sformatf("%s: access %s, expected %s", name, last_access, access));
  endtask

  // ------------------------------------------------------------------
  // Case steps
  // ------------------------------------------------------------------

  // Both resets together, as at power-up, so that each case starts with
  // both toggles at 0 and its one write leaves them at 1.
  task automatic reset_both();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #100;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #1000;
  endtask

  // From 2.5 ns after an edge, a pulse of up to 35 ns spans at most one
  // ring_clk edge. A longer ring reset clears the toggle a ring cycle
  // before the flag falls, which hides the case.
  task automatic pulse_ring_reset(input realtime width);
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b0;
    #(width);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input realtime width);
    @(posedge clk);
    #0.4;
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic run_case(input string name, input bit ring_side, input realtime width);
    int first_count;
    int first_failures;

    first_failures = failures;
    reset_both();
    started = 1'b1;

    transfer({name, " write"}, WRITE_REQUEST, "write 1 addr 03 data a7", WRITE_RESPONSE);
    if (request_toggle !== 1'b1 || acknowledge_toggle !== 1'b1)
      fail($sformatf("%s: toggles %b %b after the write, expected 1 1",
                     name, request_toggle, acknowledge_toggle));

    first_count = access_count;
    responses.delete();
    if (ring_side)
      pulse_ring_reset(width);
    else
      pulse_core_reset(width);
    #(WATCH_TIME);
    $display("%s: accesses %0d, responses %0d in the %0.0f ns after the reset",
             name, access_count - first_count, responses.size(), WATCH_TIME);

    transfer({name, " read after reset"}, READ_REQUEST, "write 0 addr 05 data 00", READ_RESPONSE);
    $display("%s: %s", name, failures == first_failures ? "pass" : "fail");
  endtask

  // ------------------------------------------------------------------
  // Case C: overrun flag across a read of STATUS cut by a core reset
  // ------------------------------------------------------------------

  int answers_by_status [4] = '{0, 0, 0, 0};

  // Waits up to 100 ring cycles for a response, then 10 more for any
  // further one, and returns the one response, or fails.
  task automatic take_response(input string name, output logic [31:0] response, output bit taken);
    for (int cycle = 0; cycle < 100 && responses.size() == 0; cycle++)
      @(posedge ring_clk);
    repeat (10)
      @(posedge ring_clk);
    taken    = responses.size() == 1;
    response = taken ? responses[0] : 32'h0;
    if (responses.size() == 0)
      fail($sformatf("%s: no response within 2 us", name));
    else if (responses.size() > 1)
      fail($sformatf("%s: %0d responses", name, responses.size()));
  endtask

  task automatic run_overrun_case(input int offset_index);
    real         offset;
    string       name;
    int          first_failures;
    logic [31:0] response;
    logic [31:0] cut_response;
    logic [31:0] expected;
    bit          taken;
    bit          flag_reported;
    int          status;

    offset = OFFSET_FIRST + offset_index * OFFSET_STEP;
    name   = $sformatf("case C, rst_n falls %0.3f ring cycles from the last byte", offset);
    first_failures = failures;
    reset_both();
    started   = 1'b1;
    requested = 1'b1;

    // The second read arrives while the first has no response: dropped,
    // and the flag is set.
    responses.delete();
    for (int index = 3; index >= 0; index--) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = FIRST_READ[8*index +: 8];
    end
    for (int index = 3; index >= 0; index--) begin
      @(negedge ring_clk);
      ring_in_data  = DROPPED_READ[8*index +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    take_response({name, ", first read"}, response, taken);
    if (taken && response !== {24'h0080_00, READ_DATA})
      fail($sformatf("%s, first read: response %08h, expected %08h",
                     name, response, {24'h0080_00, READ_DATA}));

    // The read of STATUS, with the reset pulse placed against the edge
    // after the negative edge that presents the last byte
    responses.delete();
    @(negedge ring_clk);
    fork
      begin
        for (int index = 3; index >= 0; index--) begin
          ring_in_valid = 1'b1;
          ring_in_data  = STATUS_REQUEST[8*index +: 8];
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data  = 8'h00;
      end
      begin
        #((3.0 + 0.5 + offset) * 2.0 * RING_HALF);
        rst_n = 1'b0;
        #(RESET_CYCLES * 2.0 * RING_HALF);
        rst_n = 1'b1;
      end
    join
    take_response({name, ", cut read of STATUS"}, response, taken);
    status = response[21:20];
    if (taken) begin
      answers_by_status[status]++;
      if (response[31:24] !== 8'h00 || response[23] !== 1'b1 || response[19:16] !== 4'h0 ||
          response[15:8] !== STATUS_ADDRESS)
        fail($sformatf("%s, cut read of STATUS: response %08h", name, response));
      else if (status == 3)
        fail($sformatf("%s, cut read of STATUS: refused, response %08h", name, response));
      else if (status != 0 && response[7:0] !== 8'h00)
        fail($sformatf("%s, cut read of STATUS: status %0d with data %02h", name, status, response[7:0]));
      else if (status == 0 && response[7:0] !== 8'h80)
        fail($sformatf("%s, cut read of STATUS: status 0 with data %02h, expected 80", name, response[7:0]));
    end
    flag_reported = taken && status == 0;
    cut_response  = response;

    // After the core reset has ended and the station has seen it
    #(WATCH_TIME);
    responses.delete();
    send_packet(STATUS_REQUEST);
    take_response({name, ", next read of STATUS"}, response, taken);
    expected = {24'h0080_09, flag_reported ? 8'h00 : 8'h80};
    if (taken && response !== expected)
      fail($sformatf("overrun flag: %s, cut read answered %08h, next read of STATUS %08h, expected %08h",
                     name, cut_response, response, expected));
    requested = 1'b0;
    $display("%s: cut read status %0d, %s", name, status, failures == first_failures ? "pass" : "fail");
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("lag %0d core cycles on the request toggle, %0d ring cycles on the acknowledge toggle",
             LAG, ACK_LAG);

    run_case("case A, ring reset 3 ns",  1'b1, 3.0);
    run_case("case A, ring reset 20 ns", 1'b1, 20.0);
    run_case("case A, ring reset 35 ns", 1'b1, 35.0);
    run_case("case B, core reset 3 ns",  1'b0, 3.0);
    run_case("case B, core reset 35 ns", 1'b0, 35.0);

    // Every kind of answer must occur in the sweep, or the case did not
    // reach what it tests.
    if (OVERRUN_CASE) begin
      for (int offset_index = 0; offset_index < OFFSETS; offset_index++)
        run_overrun_case(offset_index);
      $display("case C: cut reads of STATUS answered with status 0, 1, 2, 3: %0d, %0d, %0d, %0d",
               answers_by_status[0], answers_by_status[1], answers_by_status[2], answers_by_status[3]);
      for (int status = 0; status < 3; status++)
        if (answers_by_status[status] == 0)
          fail($sformatf("case C: no cut read of STATUS answered with status %0d", status));
    end

    // A simulator may count errors without changing its exit status, so
    // a failed run ends with $fatal.
    if (failures == 0) begin
      $display("RING RESET CHECK PASS");
      $finish;
    end else begin
      $display("RING RESET CHECK FAIL: %s", first_reason);
      $fatal(1, "%0d failures", failures);
    end
  end

  // watchdog
  initial begin
    #1000000;
    fail("time limit of 1 ms reached");
    $display("RING RESET CHECK FAIL: %s", first_reason);
    $fatal(1, "time limit");
  end

endmodule

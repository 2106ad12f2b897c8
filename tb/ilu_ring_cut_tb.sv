`timescale 1ns/1ps
// Unit testbench of the register ring and core registers across short losses of PLL lock.
module ilu_ring_cut_tb;

  // REGISTERS
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CONTROL = 8'h01;
  localparam logic [7:0] A_PLL = 8'h02;
  localparam logic [7:0] A_LOCK = 8'h03;
  localparam logic [7:0] A_CYCLES = 8'h05;
  localparam logic [7:0] A_ROWS = 8'h07;
  localparam logic [7:0] A_PERF = 8'h09;

  localparam logic [31:0] ID_VALUE = 32'h494c5530;
  localparam logic [31:0] PLL_RESET_VALUE = 32'h00000108;
  localparam logic [31:0] PERF_CLEAR = 32'h00000001;

  // LOCK LOSS SWEEP
  // The loss starts DELAY_OFFSET plus a whole number of ns after the ring edge that takes
  // the request's last word. The offset keeps both lock edges off every ring edge, and off
  // every core edge at core phases that are not a multiple of 0.25 ns.
  localparam real DELAY_OFFSET = 0.25;
  localparam int DELAY_STEPS = 81;
  localparam int TIMEOUT_CYCLES = 100;
  localparam int LIMIT_US = 3000;

  // A status-0 response may begin up to three ring cycles after the first ring edge after
  // the loss, so at edge 4. An acknowledge that the core sent just before the loss is first
  // sampled at edge 1, and its response then leaves at edge 4.
  localparam int LATE_EDGE = 4;

  // CLOCKS AND PINS
  logic        ring_clk = 1'b0;
  logic        ref_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        pll_lock = 1'b0;
  logic        scan_mode = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'h0000;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // Slightly faster than ring_clk, so that the two drift through every phase.
  initial begin
    #1.3;
    forever #4.995 ref_clk = ~ref_clk;
  end

  // Between sweeps one low phase is stretched, which moves the core edges against the ring
  // edges (core_phase after each, modulo the core period) while no access is pending.
  real core_phase = 0.3;
  real core_stretch = 0.0;

  initial begin
    real stretch;
    #0.3;
    forever begin
      core_clk = 1'b1;
      #0.625;
      core_clk = 1'b0;
      stretch = core_stretch;
      core_stretch = 0.0;
      #(0.625 + stretch);
    end
  end

  task automatic set_core_phase(real phase);
    real shift;
    shift = phase - core_phase;
    if (shift < 0.0)
      shift += 1.25;
    core_stretch = shift;
    core_phase = phase;
    repeat (2) @(negedge ring_clk);
  endtask

  // RESETS
  logic control_core_reset;
  logic core_rst_n;
  logic core_rst_sync_n;
  logic core_regs_rst_n;
  logic ring_rst_sync_n;
  logic ring_pll_rst_n;
  logic ref_rst_sync_n;

  assign core_rst_n = rst_n && (scan_mode || (pll_lock && !control_core_reset));

  ilu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  ilu_reset_sync u_core_regs_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(core_regs_rst_n)
  );

  ilu_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ring_rst_sync_n)
  );

  ilu_reset_sync u_ring_pll_reset_sync (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ring_pll_rst_n)
  );

  ilu_reset_sync u_ref_reset_sync (
    .clk       (ref_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ref_rst_sync_n)
  );

  // REGISTER RING
  logic        pll_req;
  logic        pll_write;
  logic [6:0]  pll_wdata;
  logic        pll_ack;
  logic        pll_aborted;
  logic [6:0]  pll_rdata;
  logic        pll_enable;
  logic [5:0]  pll_div;
  logic        core_req;
  logic        core_write;
  logic [7:0]  core_address;
  logic [1:0]  core_wdata;
  logic        core_ack;
  logic        core_aborted;
  logic        core_seen_active;
  logic [31:0] core_rdata;

  ilu_ring u_ring (
    .clk               (ring_clk),
    .rst_n             (ring_rst_sync_n),
    .pll_rst_n         (ring_pll_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .control_core_reset(control_core_reset),
    .pll_lock          (pll_lock),
    .core_active       (core_rst_sync_n),
    .core_seen_active  (core_seen_active),
    .pll_req           (pll_req),
    .pll_write         (pll_write),
    .pll_wdata         (pll_wdata),
    .pll_ack           (pll_ack),
    .pll_aborted       (pll_aborted),
    .pll_rdata         (pll_rdata),
    .core_req          (core_req),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_wdata        (core_wdata),
    .core_ack          (core_ack),
    .core_aborted      (core_aborted),
    .core_rdata        (core_rdata)
  );

  ilu_pll_regs u_pll_regs (
    .clk       (ref_clk),
    .rst_n     (ref_rst_sync_n),
    .req       (pll_req),
    .write     (pll_write),
    .wdata     (pll_wdata),
    .ack       (pll_ack),
    .aborted   (pll_aborted),
    .rdata     (pll_rdata),
    .pll_enable(pll_enable),
    .pll_div   (pll_div)
  );

  ilu_core_regs u_core_regs (
    .clk              (core_clk),
    .rst_n            (core_regs_rst_n),
    .pin_rst_n        (rst_n),
    .core_active      (core_rst_sync_n),
    .ring_seen_active (core_seen_active),
    .req              (core_req),
    .write            (core_write),
    .address          (core_address),
    .wdata            (core_wdata),
    .ack              (core_ack),
    .aborted          (core_aborted),
    .rdata            (core_rdata),
    .stat_update      (4'd0),
    .stat_fetch_valid (4'd0),
    .stat_fetch_bank  (8'd0),
    .stat_fetch_cycles(32'd0),
    .stat_in_beat     (1'b0),
    .stat_out_beat    (1'b0),
    .stat_out_row     (1'b0),
    .stat_dropped     (1'b0),
    .stat_error_valid (1'b0),
    .stat_error_code  (4'd0),
    .stat_error_row   (10'd0)
  );

  // CHECK STATE
  int errors = 0;
  int progress = 0;
  bit finished = 1'b0;
  int ring_edges = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
  endtask

  function automatic string register_name(logic [7:0] address);
    case (address)
      A_ID:     return "ID";
      A_LOCK:   return "LOCK";
      A_CYCLES: return "CYCLES";
      A_ROWS:   return "ROWS";
      A_PERF:   return "PERF";
      default:  return $sformatf("0x%02x", address);
    endcase
  endfunction

  function automatic string access_name(bit write, logic [7:0] address);
    string kind;
    kind = write ? "write" : "read";
    return {register_name(address), " ", kind};
  endfunction

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  // CORE REGISTER ACCESSES CARRIED OUT
  // The core registers' fire strobe, read at the core edge that acts on it. With the status
  // inputs at 0, a PERF clear changes no register, so this is the only sign of a write.
  int fire_count = 0;

  always @(posedge core_clk)
    if (u_core_regs.fire === 1'b1)
      fire_count++;

  // RING RESPONSES
  // Each entry holds the ring edge that sent the response's first word.
  int response_status [$];
  int response_address [$];
  logic [31:0] response_data [$];
  int response_edge [$];
  int response_word = 0;
  logic [15:0] response_words [0:2];
  int response_first_edge = 0;

  initial begin
    forever begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        response_word = 0;
      end else if (ring_out_valid === 1'b1) begin
        progress++;
        response_words[response_word] = ring_out_data;
        if (response_word == 0)
          response_first_edge = ring_edges;
        if (response_word == 2) begin
          response_status.push_back(int'(response_words[0][15:14]));
          response_address.push_back(int'(response_words[0][7:0]));
          response_data.push_back({response_words[1], ring_out_data});
          response_edge.push_back(response_first_edge);
          if (response_words[0][13:8] != 6'h00)
            fail($sformatf("ring response word 0 is 0x%04x, bits 13:8 not zero", response_words[0]));
          response_word = 0;
        end else begin
          response_word++;
        end
      end else if (response_word != 0) begin
        fail($sformatf("ring_out_valid low after word %0d of a response", response_word - 1));
        response_word = 0;
      end
    end
  end

  task automatic clear_responses();
    response_status.delete();
    response_address.delete();
    response_data.delete();
    response_edge.delete();
  endtask

  task automatic expect_idle();
    if (response_status.size() != 0)
      fail($sformatf("%0d ring responses arrived with no request", response_status.size()));
    clear_responses();
  endtask

  // Words change on the falling edge. The task returns with the last word on the port, and
  // last_edge is the number of the ring edge that will take it.
  task automatic drive_request(bit write, logic [7:0] address, logic [31:0] data, output int last_edge);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 7'h00, address};
    @(negedge ring_clk);
    ring_in_data = data[31:16];
    @(negedge ring_clk);
    ring_in_data = data[15:0];
    last_edge = ring_edges + 1;
  endtask

  task automatic end_request();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
  endtask

  // Takes the oldest response, checks its address and its latency in ring cycles from the
  // edge that took the last word, and returns its status, or -1 when none came in time.
  task automatic take_response(logic [7:0] address, int last_edge, output int status,
                               output logic [31:0] data, output int first_edge);
    int waited;
    int limit;
    int answered;
    waited = 0;
    while (response_status.size() == 0 && waited < TIMEOUT_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    status = -1;
    data = 32'h0;
    first_edge = 0;
    if (response_status.size() == 0)
      return;
    status = response_status.pop_front();
    data = response_data.pop_front();
    first_edge = response_edge.pop_front();
    answered = response_address.pop_front();
    limit = address == A_ID || address == A_CONTROL || address == A_LOCK ? 8 : 40;
    if (answered != int'(address))
      fail($sformatf("ring response names address 0x%02x, not 0x%02x", answered, address));
    if (first_edge - last_edge > limit)
      fail($sformatf("%s answered after %0d ring cycles, limit %0d", register_name(address),
                     first_edge - last_edge, limit));
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] wdata,
                             output int status, output logic [31:0] rdata);
    int last_edge;
    int first_edge;
    expect_idle();
    drive_request(write, address, wdata, last_edge);
    end_request();
    take_response(address, last_edge, status, rdata, first_edge);
    if (status < 0)
      fail($sformatf("%s: no ring response in %0d ring cycles", access_name(write, address), TIMEOUT_CYCLES));
  endtask

  task automatic check_access(bit write, logic [7:0] address, logic [31:0] wdata,
                              logic [31:0] expected, string what);
    int status;
    logic [31:0] value;
    ring_access(write, address, wdata, status, value);
    if (status >= 0 && (status != 0 || value != expected))
      fail($sformatf("%s: %s answers status %0d data 0x%08x, expected status 0 data 0x%08x",
                     what, access_name(write, address), status, value, expected));
  endtask

  task automatic wait_lock(string what);
    int status;
    logic [31:0] value;
    for (int tries = 0; tries < 20; tries++) begin
      ring_access(1'b0, A_LOCK, 32'h0, status, value);
      if (status != 0) begin
        fail($sformatf("%s: LOCK read answers status %0d", what, status));
        return;
      end
      if (value == 32'h3)
        return;
    end
    fail($sformatf("%s: LOCK reads 0x%08x, never 0x00000003", what, value));
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    clear_responses();
  endtask

  // ONE ACCESS CUT BY A LOSS OF LOCK
  // The access must end with status 2, not carried out, or with status 0 if it was carried
  // out before the lock fell and its response begins by ring edge LATE_EDGE after the fall.
  // The same access and an ID read must then answer as usual. A ring reset clears a hung
  // ring so that the following cases are still judged.
  localparam int CUT_ABORTED = 0;
  localparam int CUT_BEFORE = 1;         // response already begun when the lock fell
  localparam int CUT_DONE = 2;           // status 0, begun after the fall
  localparam int CUT_FAILED = 3;

  task automatic cut_access(bit write, logic [7:0] address, real width, real delay,
                            output int outcome, output int start_edge);
    int errors_before;
    int fires_before;
    int fires_at_loss;
    int loss_edge;
    int last_edge;
    int first_edge;
    int status;
    logic [31:0] wdata;
    logic [31:0] value;
    string what;

    wdata = write ? PERF_CLEAR : 32'h0;
    what = $sformatf("%s, lock low %0.1f ns from %0.2f ns after its last word", access_name(write, address),
                     width, delay);
    errors_before = errors;
    outcome = CUT_FAILED;
    start_edge = 0;
    expect_idle();
    fires_before = fire_count;

    // request, then the lock loss
    drive_request(write, address, wdata, last_edge);
    fork
      end_request();
      begin
        @(posedge ring_clk);
        #(delay);
        pll_lock = 1'b0;
        loss_edge = ring_edges;
        fires_at_loss = fire_count;
        #(width);
        pll_lock = 1'b1;
      end
    join

    // the response to the cut access
    take_response(address, last_edge, status, value, first_edge);
    start_edge = first_edge - loss_edge;
    if (status < 0) begin
      fail($sformatf("%s: no ring response in %0d ring cycles", what, TIMEOUT_CYCLES));
    end else if (status == 2) begin
      if (value != wdata)
        fail($sformatf("%s: status 2 with data 0x%08x, expected 0x%08x", what, value, wdata));
      if (start_edge <= 0)
        fail($sformatf("%s: status 2 on a response begun %0d ring edges before the lock fell", what, -start_edge));
      if (fire_count != fires_before)
        fail($sformatf("%s: status 2, yet carried out", what));
      outcome = CUT_ABORTED;
    end else if (status == 0) begin
      if (value != wdata)
        fail($sformatf("%s: status 0 with data 0x%08x, expected 0x%08x", what, value, wdata));
      if (start_edge > LATE_EDGE)
        fail($sformatf("%s: status 0 on a response begun at ring edge %0d after the lock fell, limit %0d",
                       what, start_edge, LATE_EDGE));
      if (fires_at_loss - fires_before != 1 || fire_count != fires_at_loss)
        fail($sformatf("%s: status 0, carried out %0d times before the lock fell and %0d after",
                       what, fires_at_loss - fires_before, fire_count - fires_at_loss));
      outcome = start_edge <= 0 ? CUT_BEFORE : CUT_DONE;
    end else begin
      fail($sformatf("%s: status %0d with data 0x%08x", what, status, value));
    end

    // nothing carried out once the lock has returned
    if (errors == errors_before) begin
      repeat (20) @(negedge ring_clk);
      if (fire_count != fires_at_loss)
        fail($sformatf("%s: carried out %0d times after the lock fell", what, fire_count - fires_at_loss));
    end

    // the ring answers as usual afterwards
    if (errors == errors_before)
      wait_lock(what);
    if (errors == errors_before) begin
      fires_before = fire_count;
      check_access(write, address, wdata, wdata, {what, ", then"});
      if (errors == errors_before && fire_count - fires_before != 1)
        fail($sformatf("%s, then: the next %s carried out %0d times", what, register_name(address),
                       fire_count - fires_before));
    end
    if (errors == errors_before)
      check_access(1'b0, A_ID, 32'h0, ID_VALUE, {what, ", then"});

    if (errors == errors_before) begin
      $display("bench: %s: %s", what,
               outcome == CUT_ABORTED ? "status 2" :
               outcome == CUT_BEFORE ? "status 0, begun before the lock fell" :
               $sformatf("status 0 from ring edge %0d after the lock fell", start_edge));
    end else begin
      outcome = CUT_FAILED;
      $display("bench: ring reset after the %s", what);
      pulse_ring_reset();
      wait_lock("after a ring reset");
    end
  endtask

  // A sweep of the loss across one access must see both outcomes, or it missed the window.
  task automatic sweep(bit write, logic [7:0] address, real width, real phase);
    int counts [4];
    int outcome;
    int start_edge;
    int latest;
    counts = '{0, 0, 0, 0};
    latest = 0;
    set_core_phase(phase);
    for (int step = 0; step < DELAY_STEPS; step++) begin
      cut_access(write, address, width, DELAY_OFFSET + step, outcome, start_edge);
      counts[outcome]++;
      if (outcome == CUT_DONE && start_edge > latest)
        latest = start_edge;
    end
    $display("SWEEP %s, lock low %0.1f ns, core edges %0.2f ns after ring edges: %0d status 2, %0d status 0 begun after the fall (latest at ring edge %0d), %0d begun before, %0d failed",
             access_name(write, address), width, phase, counts[CUT_ABORTED], counts[CUT_DONE], latest,
             counts[CUT_BEFORE], counts[CUT_FAILED]);
    if (counts[CUT_FAILED] == 0 && (counts[CUT_ABORTED] == 0 || counts[CUT_DONE] == 0))
      fail($sformatf("%s sweep with lock low %0.1f ns: %0d status 2 and %0d status 0 after the fall, expected some of each",
                     access_name(write, address), width, counts[CUT_ABORTED], counts[CUT_DONE]));
  endtask

  // WATCHDOG
  initial begin
    int seen;
    int quiet;
    seen = 0;
    quiet = 0;
    forever begin
      #1000;
      if (finished)
        break;
      if (progress == seen) begin
        quiet++;
      end else begin
        quiet = 0;
        seen = progress;
      end
      if (quiet >= 20 || $realtime > LIMIT_US * 1000.0) begin
        fail(quiet >= 20 ? "watchdog: no ring word for 20 us" : "watchdog: time limit");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // MAIN
  initial begin
    real widths [3];
    real phases [3];
    widths = '{3.0, 10.0, 20.0};
    phases = '{0.3, 0.7, 1.1};
    $timeformat(-9, 2, " ns", 10);

    #100;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #100;
    rst_n = 1'b1;
    #50;
    pll_lock = 1'b1;
    wait_lock("after reset");
    check_access(1'b0, A_ID, 32'h0, ID_VALUE, "after reset");
    check_access(1'b0, A_CONTROL, 32'h0, 32'h0, "after reset");
    check_access(1'b0, A_PLL, 32'h0, PLL_RESET_VALUE, "after reset");
    check_access(1'b0, A_ROWS, 32'h0, 32'h0, "after reset");
    check_access(1'b0, A_CYCLES, 32'h0, 32'h0, "after reset");

    if (errors == 0) begin
      foreach (widths[w]) begin
        sweep(1'b0, A_ROWS, widths[w], phases[w]);
        sweep(1'b0, A_CYCLES, widths[w], phases[(w + 1) % 3]);
        sweep(1'b1, A_PERF, widths[w], phases[(w + 2) % 3]);
      end
    end

    repeat (50) @(negedge ring_clk);
    expect_idle();
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

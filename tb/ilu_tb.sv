`timescale 1ns/1ps
// Self-checking top-level testbench of ilu_top, driven by the reference model's case files.
module ilu_tb;

  // STREAM OPERATIONS OF THE CASE FILES
  localparam int OP_BEAT = 0;
  localparam int OP_IDLE = 1;
  localparam int OP_DRAIN = 2;
  localparam int OP_READ = 3;
  localparam int OP_WRITE = 4;
  localparam int OP_RESET = 5;
  localparam int OP_COUNTERS = 6;
  localparam int OP_RATE = 7;
  localparam int OP_LATENCY = 8;
  localparam int OP_HOLD = 9;
  localparam int OP_CYCLES = 10;
  localparam int OP_END = 15;

  localparam int RESET_CORE = 1;
  localparam int RESET_ALL = 2;
  localparam int RESET_RING = 3;
  localparam int RESET_RING_RELEASE = 4;
  localparam int RESET_CORE_IDLE = 5;
  localparam int RESET_LOCK = 6;
  localparam int RESET_PULSE = 7;
  localparam int RESET_CUT = 8;
  localparam int RESET_CUT_TWICE = 9;
  localparam int RESET_CUT_CLEAR = 10;
  localparam int RESET_PULSE_BEAT = 11;

  // REGISTERS
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CONTROL = 8'h01;
  localparam logic [7:0] A_PLL = 8'h02;
  localparam logic [7:0] A_LOCK = 8'h03;
  localparam logic [7:0] A_STATUS = 8'h04;
  localparam logic [7:0] A_CYCLES = 8'h05;
  localparam logic [7:0] A_UPDATES = 8'h06;
  localparam logic [7:0] A_ROWS = 8'h07;
  localparam logic [7:0] A_DROPPED = 8'h08;
  localparam logic [7:0] A_PERF = 8'h09;
  localparam logic [7:0] A_FETCH = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h494c5530;
  localparam logic [31:0] PLL_RESET_VALUE = 32'h00000108;

  // Throughput bar of the workload with MERGE_WIDTH 1, in updates a cycle
  localparam real WORKLOAD_BAR = 1.5;
  localparam int FETCH_BOUND = 9;

  localparam int IN_DEPTH = 32768;
  localparam int OUT_DEPTH = 32768;
  localparam int ROW_KEY = 2048;

  // DUT PORTS
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [15:0]  m_axis_tuser;
  logic         core_clk_north;
  logic         core_clk_south;
  logic         ref_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ilu_top dut (
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .core_clk_north(core_clk_north),
    .core_clk_south(core_clk_south),
    .ref_clk       (ref_clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #5 ref_clk = ~ref_clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    #1.7;
    forever #5 scan_clk = ~scan_clk;
  end

  // RUN SETTINGS
  string test_name = "";
  string case_dir = "tests/cases";
  string case_name = "";
  int seed = 1;
  int gap_percent = 0;       // chance of an idle cycle before an input beat
  int stall_percent = 0;     // chance of m_axis_tready low
  int ring_gap_percent = 0;  // chance of an idle cycle inside a ring packet
  int hold_cycles = 0;       // output cycles still to be refused
  int limit_us = 4000;

  // CASE FILES
  logic [191:0] in_mem [0:IN_DEPTH-1];
  logic [79:0]  out_mem [0:OUT_DEPTH-1];
  int block_rows [int];
  int row_line [int];
  int block_count = 0;

  // CHECK STATE
  int errors = 0;
  int progress = 0;
  bit finished = 1'b0;
  bit started = 1'b0;       // set once the first LOCK read shows the core out of reset
  string waiting = "";
  int random_state = 1;

  // BLOCK COPIES, ONE FOR EACH TIME A BLOCK IS SENT
  int copy_block [$];
  int copy_received [$];
  bit copy_abandoned [$];
  bit copy_seen [int];
  int output_copy = 0;

  // INPUT DRIVER STATE
  bit in_block = 1'b0;
  int file_block = 0;
  int open_copy = -1;
  int block_start_line = 0;
  bit drop_mode = 1'b0;
  bit rewind_request = 1'b0;
  bit core_synced = 1'b0;
  int last_reset_line = -1;

  // INPUT RATE OVER A BURST
  int rate_beats = 0;       // beats of the burst still to be taken
  int rate_limit = 0;
  int rate_refused = 0;

  // COUNTS SINCE THE COUNTERS WERE CLEARED
  int rows_count = 0;
  int dropped_count = 0;
  int first_input_edge = -1;
  int last_output_edge = -1;

  // RESET TRACKING
  bit expect_restart = 1'b1;
  bit reset_active = 1'b0;
  bit ring_reset_active = 1'b0;
  bit check_in_reset = 1'b0;
  int flush_epoch = 0;
  int core_edges = 0;
  realtime core_rise = 0;
  realtime core_period = 0;
  bit output_idle = 1'b0;    // no output beat may be offered

  // OUTPUT PACKET BEING COLLECTED
  logic [127:0] packet_data [$];
  logic [15:0]  packet_keep [$];
  logic [15:0]  packet_user [$];
  int packet_epoch = 0;

  // CORE RESETS PINNED TO AN INPUT BEAT
  bit cut_armed = 1'b0;      // a CONTROL core reset is on its way
  bit cut_twice = 1'b0;
  bit cut_clear = 1'b0;
  bit cut_hold = 1'b0;       // no new beat offered
  bit cut_open = 1'b0;       // s_axis_tready high again after the last reset
  bit cut_done = 1'b0;       // tlast of the cut block taken
  int cut_spacing = 1;       // idle cycles between offered beats
  int cut_resets = 0;        // core resets seen at the input
  int cut_taken = 0;         // beats of the cut block taken
  int cut_base = 0;          // beats taken before the first edge of the first reset
  logic [31:0] cut_dropped_before;
  bit edge_taken = 1'b0;     // beat taken at the first edge of the last reset
  bit edge_before_taken = 1'b0;
  int cut_cases = 0;
  int edge_beats = 0;        // cut cases whose first reset took a beat at its first edge

  // RING RESPONSES
  bit ring_busy = 1'b0;
  int response_status [$];
  int response_address [$];
  logic [31:0] response_data [$];
  realtime response_time [$];
  int response_word = 0;
  logic [15:0] response_words [0:2];
  realtime response_first_time = 0;
  int worst_ring_latency = 0;
  int worst_other_latency = 0;

  // RANDOM NUMBERS AND FAILURES

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17) & 32'h00007fff;
    random_state = random_state ^ (random_state << 5);
    return random_state & 32'h7fffffff;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
    $error("%s", message);
  endtask

  // CASE LOADING

  task automatic load_cases();
    int line;
    int block;
    int row;
    string in_path;
    string out_path;
    in_path = {case_dir, "/", case_name, ".in.hex"};
    out_path = {case_dir, "/", case_name, ".out.hex"};
    for (int i = 0; i < IN_DEPTH; i++)
      in_mem[i] = {32'h0, 8'(OP_END), 152'h0};
    for (int i = 0; i < OUT_DEPTH; i++)
      out_mem[i] = {8'h04, 72'h0};
    $readmemh(in_path, in_mem);
    $readmemh(out_path, out_mem);

    line = 0;
    block = -1;
    while (line < OUT_DEPTH && out_mem[line][79:72] != 8'h04) begin
      case (out_mem[line][79:72])
        8'h03: begin
          block = int'(out_mem[line][71:56]);
          block_rows[block] = int'(out_mem[line][55:40]);
          block_count = block + 1;
        end
        8'h01: begin
          row = int'(out_mem[line][55:40]);
          row_line[int'(out_mem[line][71:56]) * ROW_KEY + row] = line;
        end
        8'h02: ;
        default: begin
          fail($sformatf("case file %s: unreadable line %0d", out_path, line + 1));
          line = OUT_DEPTH;
        end
      endcase
      line++;
    end
    if (block_count == 0)
      fail($sformatf("case file %s holds no block", out_path));
    if (in_mem[0][159:152] == 8'(OP_END))
      fail($sformatf("case file %s holds no stream", in_path));
    $display("bench: case %s, %0d blocks", case_name, block_count);
  endtask

  // CORE RESET BOOKKEEPING

  task automatic core_reset_event(bit resend);
    for (int i = 0; i < copy_block.size(); i++)
      if (copy_received[i] != block_rows[copy_block[i]])
        copy_abandoned[i] = 1'b1;
    flush_epoch++;
    expect_restart = 1'b1;
    if (in_block) begin
      if (resend) begin
        rewind_request = 1'b1;
      end else begin
        drop_mode = 1'b1;
      end
    end
  endtask

  function automatic bit copies_done(bit include_open);
    for (int i = 0; i < copy_block.size(); i++) begin
      if (!include_open && in_block && i == open_copy)
        continue;
      if (!copy_abandoned[i] && copy_received[i] != block_rows[copy_block[i]])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // INPUT STREAM

  task automatic send_beat(logic [191:0] word);
    bit sent;
    if (!core_synced)
      @(negedge core_clk_north);
    core_synced = 1'b1;
    while (gap_percent > 0 && chance(gap_percent)) begin
      s_axis_tvalid = 1'b0;
      @(negedge core_clk_north);
    end
    s_axis_tdata = word[127:0];
    s_axis_tkeep = word[143:128];
    s_axis_tlast = word[144];
    s_axis_tvalid = 1'b1;
    sent = 1'b0;
    while (!sent) begin
      #0.05;
      if (rewind_request)
        return;
      if (s_axis_tready === 1'b1) begin
        sent = 1'b1;
        progress++;
        note_input_beat();
        accept_beat(word[144]);
        count_rate(1'b1);
      end else begin
        count_rate(1'b0);
      end
      @(negedge core_clk_north);
    end
    s_axis_tvalid = 1'b0;
  endtask

  // Notes whether a beat was taken at the edge where s_axis_tready last fell
  bit taken_at_fall = 1'b0;

  initial begin
    bit ready_before;
    bit taken_before;
    ready_before = 1'b0;
    taken_before = 1'b0;
    forever begin
      @(negedge core_clk_north);
      #0.06;
      if (ready_before && s_axis_tready !== 1'b1)
        taken_at_fall = taken_before;
      taken_before = s_axis_tvalid && s_axis_tready === 1'b1;
      ready_before = s_axis_tready === 1'b1;
    end
  end

  task automatic count_rate(bit taken);
    if (rate_beats == 0)
      return;
    if (!taken) begin
      rate_refused++;
      return;
    end
    rate_beats--;
    if (rate_beats > 0)
      return;
    if (rate_refused > rate_limit)
      fail($sformatf("input burst refused for %0d cycles, limit %0d", rate_refused, rate_limit));
    else
      $display("bench: input burst refused for %0d cycles, limit %0d", rate_refused, rate_limit);
  endtask

  task automatic note_input_beat();
    if (first_input_edge < 0)
      first_input_edge = core_edges;
  endtask

  task automatic accept_beat(bit last);
    if (drop_mode) begin
      dropped_count++;
      if (last) begin
        drop_mode = 1'b0;
        in_block = 1'b0;
        file_block++;
      end
      return;
    end
    if (!in_block) begin
      copy_block.push_back(file_block);
      copy_received.push_back(0);
      copy_abandoned.push_back(1'b0);
      open_copy = copy_block.size() - 1;
      in_block = 1'b1;
    end
    if (last) begin
      in_block = 1'b0;
      file_block++;
    end
  endtask

  task automatic run_stream();
    int line;
    int op;
    logic [191:0] word;
    int status;
    int worst;
    logic [31:0] data;
    line = 0;
    @(negedge core_clk_north);
    while (line < IN_DEPTH) begin
      if (rewind_request) begin
        rewind_request = 1'b0;
        in_block = 1'b0;
        line = block_start_line;
      end
      word = in_mem[line];
      op = int'(word[159:152]);
      if (op != OP_BEAT && op != OP_IDLE && op != OP_RATE && op != OP_HOLD)
        core_synced = 1'b0;
      case (op)
        OP_BEAT: begin
          if (!in_block && !drop_mode)
            block_start_line = line;
          send_beat(word);
          if (rewind_request)
            continue;
        end
        OP_IDLE: begin
          s_axis_tvalid = 1'b0;
          repeat (int'(word[191:160])) @(negedge core_clk_north);
        end
        OP_DRAIN: drain(int'(word[191:160]));
        OP_READ: begin
          ring_access(1'b0, word[7:0], 32'h0, status, data);
          if (status != int'(word[73:72]))
            fail($sformatf("register 0x%02x: status %0d, expected %0d", word[7:0], status, word[73:72]));
          else if ((data & word[191:160]) != (word[63:32] & word[191:160]))
            fail($sformatf("register 0x%02x reads 0x%08x, expected 0x%08x", word[7:0], data, word[63:32]));
          else
            $display("bench: register 0x%02x = 0x%08x as expected", word[7:0], data);
        end
        OP_WRITE: begin
          ring_access(1'b1, word[7:0], word[63:32], status, data);
          if (status != 0)
            fail($sformatf("write of register 0x%02x: status %0d", word[7:0], status));
          if (word[7:0] == A_PERF && word[32])
            clear_counts();
        end
        OP_RESET: begin
          if (line > last_reset_line) begin
            last_reset_line = line;
            if (int'(word[191:160]) inside {RESET_CUT, RESET_CUT_TWICE, RESET_CUT_CLEAR})
              cut_block(line + 1, int'(word[191:160]), int'(word[31:0]), line);
            else if (int'(word[191:160]) == RESET_PULSE_BEAT)
              pulse_beat(line + 1, int'(word[31:0]), int'(word[63:32]), line);
            else
              start_reset(int'(word[191:160]), int'(word[31:0]), int'(word[63:32]), word[71:64]);
          end
        end
        OP_RATE: begin
          rate_beats = int'(word[191:160]);
          rate_limit = int'(word[31:0]);
          rate_refused = 0;
        end
        OP_HOLD: hold_cycles = int'(word[191:160]);
        OP_LATENCY: begin
          wait_resets();
          fetch_table(1'b1, worst);
        end
        OP_COUNTERS: begin
          wait_resets();
          check_register(A_ROWS, rows_count, "ROWS against rows received");
          check_register(A_DROPPED, dropped_count, "DROPPED against beats dropped");
        end
        OP_CYCLES: begin
          wait_resets();
          check_cycles();
        end
        OP_END: break;
        default: begin
          fail($sformatf("case file: unknown operation %0d at line %0d", op, line));
          break;
        end
      endcase
      line++;
    end
    s_axis_tvalid = 1'b0;
    drain(0);
  endtask

  task automatic clear_counts();
    rows_count = 0;
    dropped_count = 0;
    first_input_edge = -1;
    last_output_edge = -1;
  endtask

  task automatic wait_resets();
    while (reset_active || ring_reset_active)
      @(negedge ring_clk);
  endtask

  task automatic drain(int open_rows);
    wait_resets();
    waiting = $sformatf("while waiting for every block sent and %0d rows of open block %0d (%0d out)",
                        open_rows, file_block, open_copy >= 0 && in_block ? copy_received[open_copy] : 0);
    while (!copies_done(open_rows == 0 && !in_block) ||
           (open_rows > 0 && open_copy >= 0 && copy_received[open_copy] < open_rows))
      @(negedge core_clk_south);
    repeat (4) @(negedge core_clk_south);
    waiting = "";
  endtask

  // OUTPUT STREAM

  initial begin
    forever begin
      @(negedge core_clk_south);
      m_axis_tready = !chance(stall_percent) && hold_cycles == 0;
      if (hold_cycles > 0)
        hold_cycles--;
      #0.05;
      if (check_in_reset && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        fail($sformatf("in core reset: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      if (output_idle && m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid %b after rst_n with the input stopped and no row in the engine", m_axis_tvalid));
      if (packet_epoch != flush_epoch) begin
        if (packet_data.size() > 0)
          $display("bench: %0d beats of a row cut by a core reset discarded", packet_data.size());
        packet_data.delete();
        packet_keep.delete();
        packet_user.delete();
        packet_epoch = flush_epoch;
      end
      if (started && m_axis_tvalid === 1'b1 && m_axis_tready) begin
        progress++;
        last_output_edge = core_edges;
        packet_data.push_back(m_axis_tdata);
        packet_keep.push_back(m_axis_tkeep);
        packet_user.push_back(m_axis_tuser);
        if (m_axis_tlast === 1'b1)
          take_packet();
      end
    end
  end

  // A valid output beat must hold until it is taken, except in a reset
  logic [160:0] held_beat;
  bit held_valid = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk_south);
      #0.06;
      if (started && held_valid && !reset_active && !check_in_reset && rst_n) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before its beat was taken");
        else if ({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} != held_beat)
          fail("m_axis beat changed before it was taken");
      end
      held_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_beat = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
    end
  end

  task automatic take_packet();
    int row;
    int block;
    int line;
    int count;
    int beats;
    logic [15:0] user;
    logic [63:0] low;
    logic [63:0] high;
    logic [15:0] keep;
    user = packet_user[0];
    row = int'(user[9:0]);
    beats = packet_data.size();
    for (int b = 1; b < beats; b++)
      if (packet_user[b] != user)
        fail($sformatf("row %0d: tuser changes inside the packet (0x%04x, then 0x%04x)", row, user, packet_user[b]));

    while (output_copy < copy_block.size() &&
           (copy_abandoned[output_copy] || copy_received[output_copy] == block_rows[copy_block[output_copy]]))
      output_copy++;
    if (output_copy >= copy_block.size()) begin
      fail($sformatf("row %0d leaves with no block outstanding", row));
      clear_packet();
      return;
    end
    block = copy_block[output_copy];
    if (!row_line.exists(block * ROW_KEY + row)) begin
      fail($sformatf("block %0d: row %0d is not expected at the output", block, row));
      clear_packet();
      return;
    end
    if (copy_seen.exists(output_copy * ROW_KEY + row)) begin
      fail($sformatf("block %0d: row %0d leaves twice", block, row));
      clear_packet();
      return;
    end
    copy_seen[output_copy * ROW_KEY + row] = 1'b1;
    line = row_line[block * ROW_KEY + row];
    count = int'(out_mem[line][15:0]);

    if (beats != (count + 1) / 2)
      fail($sformatf("block %0d row %0d: %0d beats, expected %0d entries in %0d beats",
                     block, row, beats, count, (count + 1) / 2));
    for (int b = 0; b < beats && b < (count + 1) / 2; b++) begin
      low = out_mem[line + 1 + 2 * b][63:0];
      high = (2 * b + 1 < count) ? out_mem[line + 2 + 2 * b][63:0] : 64'h0;
      keep = (2 * b + 1 < count) ? 16'hffff : 16'h00ff;
      if (packet_keep[b] != keep)
        fail($sformatf("block %0d row %0d beat %0d: tkeep 0x%04x, expected 0x%04x", block, row, b, packet_keep[b], keep));
      if (packet_data[b][63:0] != low)
        fail($sformatf("block %0d row %0d entry %0d: 0x%016x, expected 0x%016x", block, row, 2 * b, packet_data[b][63:0], low));
      if (packet_data[b][127:64] != high)
        fail($sformatf("block %0d row %0d entry %0d: 0x%016x, expected 0x%016x", block, row, 2 * b + 1, packet_data[b][127:64], high));
    end

    if (user[10] != out_mem[line][32])
      fail($sformatf("block %0d row %0d: error flag %b, expected %b", block, row, user[10], out_mem[line][32]));
    if (user[11] != expect_restart)
      fail($sformatf("block %0d row %0d: restart flag %b, expected %b", block, row, user[11], expect_restart));
    expect_restart = 1'b0;
    if (user[15:12] != out_mem[line][36:33])
      fail($sformatf("block %0d row %0d: error code %0d, expected %0d", block, row, user[15:12], out_mem[line][36:33]));

    copy_received[output_copy]++;
    rows_count++;
    clear_packet();
  endtask

  task automatic clear_packet();
    packet_data.delete();
    packet_keep.delete();
    packet_user.delete();
  endtask

  // RING

  initial begin
    forever begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        response_word = 0;
      end else if (ring_out_valid === 1'b1) begin
        progress++;
        response_words[response_word] = ring_out_data;
        if (response_word == 0)
          response_first_time = $realtime;
        if (response_word == 2) begin
          response_status.push_back(int'(response_words[0][15:14]));
          response_address.push_back(int'(response_words[0][7:0]));
          response_data.push_back({response_words[1], ring_out_data});
          response_time.push_back(response_first_time);
          if (response_words[0][13:8] != 6'h00)
            fail($sformatf("ring response word 0 is 0x%04x, bits 13:8 not zero", response_words[0]));
          response_word = 0;
        end else begin
          response_word++;
        end
      end
    end
  end

  // Words change on the falling edge. The first waits for the next one, so that a reset
  // released just before it is followed by a request word in the first cycle.
  task automatic ring_send(bit write, logic [7:0] address, logic [31:0] data, output realtime last_time);
    logic [15:0] words [0:2];
    words[0] = {write, 7'h00, address};
    words[1] = data[31:16];
    words[2] = data[15:0];
    @(negedge ring_clk);
    for (int w = 0; w < 3; w++) begin
      while (w > 0 && ring_gap_percent > 0 && chance(ring_gap_percent)) begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'(next_random());
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_data = words[w];
      last_time = $realtime;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
  endtask

  task automatic ring_receive(logic [7:0] address, realtime last_time, output int status, output logic [31:0] data);
    int limit;
    int waited;
    int latency;
    int answered;
    limit = address == A_ID || address == A_CONTROL || address == A_LOCK ? 8 : 40;
    waited = 0;
    while (response_status.size() == 0 && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (response_status.size() == 0) begin
      fail($sformatf("register 0x%02x: no ring response", address));
      status = -1;
      data = 32'h0;
      return;
    end
    status = response_status.pop_front();
    data = response_data.pop_front();
    latency = int'((response_time.pop_front() - last_time) / 10.0) - 1;
    answered = response_address.pop_front();
    if (answered != int'(address))
      fail($sformatf("ring response names address 0x%02x, not 0x%02x", answered, address));
    if (latency > limit)
      fail($sformatf("register 0x%02x answered after %0d ring cycles, limit %0d", address, latency, limit));
    if (limit == 8 && latency > worst_ring_latency)
      worst_ring_latency = latency;
    if (limit == 40 && latency > worst_other_latency)
      worst_other_latency = latency;
  endtask

  task automatic ring_lock();
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] wdata,
                             output int status, output logic [31:0] rdata);
    realtime last_time;
    ring_lock();
    if (response_status.size() != 0)
      fail($sformatf("%0d ring responses arrived with no request", response_status.size()));
    response_status.delete();
    response_address.delete();
    response_data.delete();
    response_time.delete();
    ring_send(write, address, wdata, last_time);
    ring_receive(address, last_time, status, rdata);
    if (write && status == 0 && rdata != wdata)
      fail($sformatf("write of register 0x%02x echoes 0x%08x, not 0x%08x", address, rdata, wdata));
    ring_busy = 1'b0;
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    int status;
    ring_access(1'b0, address, 32'h0, status, value);
    if (status != 0)
      fail($sformatf("read of register 0x%02x: status %0d", address, status));
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("%s: register 0x%02x reads %0d (0x%08x), expected %0d", what, address, value, value, expected));
    else
      $display("bench: %s, %0d", what, value);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value, int expected_status);
    int status;
    logic [31:0] echo;
    ring_access(1'b1, address, value, status, echo);
    if (status != expected_status)
      fail($sformatf("write of register 0x%02x: status %0d, expected %0d", address, status, expected_status));
  endtask

  task automatic wait_lock(logic [31:0] expected);
    logic [31:0] value;
    int tries;
    tries = 0;
    value = 32'h0;
    while (tries < 100) begin
      read_register(A_LOCK, value);
      if (value == expected)
        return;
      tries++;
    end
    fail($sformatf("LOCK reads 0x%08x, never 0x%08x", value, expected));
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
    repeat (4) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high during ring reset");
      @(negedge ring_clk);
    end
    @(posedge ring_clk);
    #4;
    ring_rst_n = 1'b1;
  endtask

  // RESET SEQUENCES

  task automatic start_reset(int kind, int delay, int width, logic [7:0] address);
    case (kind)
      RESET_CORE: begin
        reset_active = 1'b1;
        fork
          control_reset();
        join_none
      end
      RESET_CORE_IDLE: begin
        reset_active = 1'b1;
        control_reset();
      end
      RESET_ALL: begin
        reset_active = 1'b1;
        fork
          pin_reset(delay);
        join_none
      end
      RESET_RING: begin
        ring_reset_active = 1'b1;
        fork
          ring_reset();
        join_none
      end
      RESET_RING_RELEASE: begin
        reset_active = 1'b1;
        ring_release();
      end
      RESET_LOCK: begin
        reset_active = 1'b1;
        lock_reset();
      end
      RESET_PULSE: begin
        reset_active = 1'b1;
        pin_pulse(address, delay, width);
      end
      default: fail($sformatf("case file: unknown reset kind %0d", kind));
    endcase
  endtask

  // CORE RESET BY CONTROL
  task automatic control_reset();
    logic [31:0] status_before;
    logic [31:0] rows_before;
    logic [31:0] updates_before;
    logic [31:0] value;
    int status;
    read_register(A_STATUS, status_before);
    read_register(A_ROWS, rows_before);
    read_register(A_UPDATES, updates_before);
    write_register(A_CONTROL, 32'h1, 0);
    $display("bench: core reset by CONTROL, %s", in_block ? "inside a block" : "between blocks");
    core_reset_event(1'b0);
    repeat (4) @(negedge core_clk_south);
    check_in_reset = 1'b1;
    check_register(A_LOCK, 32'h1, "LOCK in core reset");

    // A beat taken as s_axis_tready fell for the reset was taken at its first edge, so it is dropped
    if (taken_at_fall) begin
      dropped_count++;
      $display("bench: beat taken at the first edge of the core reset counted as dropped");
    end
    ring_access(1'b0, A_STATUS, 32'h0, status, value);
    if (status != 2 || value != 32'h0)
      fail($sformatf("STATUS read in core reset: status %0d data 0x%08x, expected status 2, data 0", status, value));
    else
      $display("bench: STATUS read in core reset aborted with status 2");
    write_register(A_PERF, 32'h1, 2);
    #400;
    check_in_reset = 1'b0;
    write_register(A_CONTROL, 32'h0, 0);
    wait_lock(32'h3);
    read_register(A_ROWS, value);
    if (value < rows_before)
      fail($sformatf("ROWS fell from %0d to %0d over a core reset", rows_before, value));
    read_register(A_UPDATES, value);
    if (value < updates_before)
      fail($sformatf("UPDATES fell from %0d to %0d over a core reset", updates_before, value));
    check_register(A_STATUS, status_before, "STATUS kept over a core reset");
    reset_active = 1'b0;
  endtask

  // CONTROL CORE RESETS PINNED TO AN INPUT BEAT
  // The block's beats carry one entry each and are offered every other cycle, so that
  // s_axis_tready stays high and its fall marks the first edge of the core reset. The
  // phase shifts the offers by one cycle against the CONTROL write, so that one of two
  // cases offers a beat at that edge. RESET_CUT_TWICE offers the beats of the drop every
  // cycle and lands a second core reset in the drop. RESET_CUT_CLEAR holds the stream
  // while the counters are cleared and until the reset ends, so that the first input
  // beat after the clear is a dropped one.
  task automatic cut_block(int first_line, int kind, int phase, output int last_line);
    logic [31:0] dropped_after;
    int expected;
    wait_resets();
    reset_active = 1'b1;
    cut_twice = kind == RESET_CUT_TWICE;
    cut_clear = kind == RESET_CUT_CLEAR;
    cut_hold = 1'b0;
    cut_armed = 1'b0;
    cut_open = 1'b0;
    cut_done = 1'b0;
    cut_spacing = 1;
    cut_resets = 0;
    cut_taken = 0;
    cut_base = 0;
    read_register(A_DROPPED, cut_dropped_before);
    fork
      cut_stream(first_line, phase, last_line);
      cut_control();
    join
    read_register(A_DROPPED, dropped_after);
    cut_cases++;
    if (cut_resets > 0) begin
      expected = cut_taken - cut_base;
      if (dropped_after - cut_dropped_before != expected)
        fail($sformatf("DROPPED rose by %0d over a block cut by %0d CONTROL core resets, expected %0d beats taken from the first edge of the first reset to tlast",
                       dropped_after - cut_dropped_before, cut_resets, expected));
      else
        $display("bench: DROPPED rose by %0d, the beats taken from the first edge of the core reset to tlast",
                 expected);
    end
    reset_active = 1'b0;
  endtask

  task automatic cut_stream(int first_line, int phase, output int last_line);
    logic [191:0] word;
    int line;
    int idle;
    int low;            // samples with s_axis_tready low in a row
    bit offered;        // beat offered and not yet taken
    bit ready;
    bit ready_before;   // sampled just before the previous edge
    bit taken;
    bit taken_before;
    bit taken_earlier;
    bit fall_seen;      // s_axis_tready high before the edge at which it fell
    int fall_base;
    bit fall_taken;
    bit fall_taken_before;
    line = first_line;
    word = in_mem[line];
    offered = 1'b0;
    low = 0;
    ready_before = 1'b0;
    taken_before = 1'b0;
    taken_earlier = 1'b0;
    fall_seen = 1'b0;
    fall_base = 0;
    fall_taken = 1'b0;
    fall_taken_before = 1'b0;
    @(negedge ring_clk);
    @(negedge core_clk_north);
    idle = phase;
    while (!cut_done) begin
      if (!offered && (idle > 0 || cut_hold)) begin
        s_axis_tvalid = 1'b0;
        if (idle > 0)
          idle--;
      end else begin
        if (int'(word[159:152]) != OP_BEAT) begin
          fail($sformatf("case file: operation %0d inside a cut block at line %0d", word[159:152], line));
          break;
        end
        s_axis_tdata = word[127:0];
        s_axis_tkeep = word[143:128];
        s_axis_tlast = word[144];
        s_axis_tvalid = 1'b1;
        offered = 1'b1;
      end
      #0.05;
      ready = s_axis_tready === 1'b1;
      taken = s_axis_tvalid && ready;

      // first edge of a core reset
      if (ready) begin
        low = 0;
        if (cut_resets > 0)
          cut_open = 1'b1;
      end else begin
        low++;
        if (low == 1) begin
          fall_seen = ready_before;
          fall_base = cut_taken - int'(taken_before);
          fall_taken = taken_before;
          fall_taken_before = taken_earlier;
        end
      end
      if (cut_armed && low == 16) begin
        if (!fall_seen)
          fail("s_axis_tready was already low when the CONTROL core reset began");
        cut_armed = 1'b0;
        cut_open = 1'b0;
        cut_resets++;
        edge_taken = fall_taken;
        edge_before_taken = fall_taken_before;
        if (cut_resets == 1) begin
          // the beat at the first edge went in as an ordinary beat
          cut_base = fall_base;
          core_reset_event(1'b0);
          dropped_count += int'(fall_taken);
          if (fall_taken)
            edge_beats++;
          if (cut_twice)
            cut_spacing = 0;
        end else begin
          core_reset_event(1'b0);
        end
        check_in_reset = 1'b1;
      end

      if (taken) begin
        offered = 1'b0;
        cut_taken++;
        progress++;
        note_input_beat();
        accept_beat(word[144]);
        if (word[144]) begin
          cut_done = 1'b1;
          if (cut_resets == 0)
            fail("the cut block ended before its CONTROL core reset");
        end
        line++;
        word = in_mem[line];
        idle = cut_spacing;
      end
      taken_earlier = taken_before;
      taken_before = taken;
      ready_before = ready;
      @(negedge core_clk_north);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    cut_done = 1'b1;
    last_line = line - 1;
  endtask

  task automatic cut_control();
    int waited;
    string edge_beat;
    while (cut_taken < 8 && !cut_done)
      @(negedge ring_clk);

    // counters cleared with the stream held and every row of the block out
    if (cut_clear) begin
      cut_hold = 1'b1;
      waited = 0;
      while (copy_received[open_copy] < cut_taken && waited < 400) begin
        @(negedge ring_clk);
        waited++;
      end
      if (copy_received[open_copy] < cut_taken)
        fail($sformatf("%0d of %0d rows of the cut block out after 400 ring cycles", copy_received[open_copy], cut_taken));
      write_register(A_PERF, 32'h1, 0);
      clear_counts();
      read_register(A_DROPPED, cut_dropped_before);
    end

    // core reset in the block
    cut_armed = 1'b1;
    write_register(A_CONTROL, 32'h1, 0);
    while (cut_resets < 1 && !cut_done)
      @(negedge ring_clk);
    cut_armed = 1'b0;
    if (cut_resets == 1) begin
      edge_beat = edge_taken ? "a beat" : "no beat";
      $display("bench: CONTROL core reset in a block, %s taken at its first edge", edge_beat);
      check_register(A_LOCK, 32'h1, "LOCK in a CONTROL core reset");
    end
    check_in_reset = 1'b0;
    write_register(A_CONTROL, 32'h0, 0);
    cut_hold = 1'b0;

    // second core reset while the rest of the block is dropped
    if (cut_twice && cut_resets == 1) begin
      waited = 0;
      while (!cut_open && !cut_done && waited < 400) begin
        @(negedge ring_clk);
        waited++;
      end
      if (!cut_open)
        fail("s_axis_tready still low 400 ring cycles after CONTROL returned to 0");
      waited = cut_taken;
      while (cut_taken < waited + 8 && !cut_done)
        @(negedge ring_clk);
      cut_armed = 1'b1;
      write_register(A_CONTROL, 32'h1, 0);
      while (cut_resets < 2 && !cut_done)
        @(negedge ring_clk);
      cut_armed = 1'b0;
      if (cut_resets < 2)
        fail("the cut block ended before the second CONTROL core reset");
      else if (!edge_before_taken && !edge_taken)
        fail("second CONTROL core reset in the drop took no beat at its first edge or the edge before");
      else
        $display("bench: second CONTROL core reset in the drop, beats taken at the edge before its first edge %0d, at its first edge %0d",
                 edge_before_taken, edge_taken);
      check_in_reset = 1'b0;
      write_register(A_CONTROL, 32'h0, 0);
    end
    while (!cut_done)
      @(negedge ring_clk);
  endtask

  // RST_N WITH A CORE REGISTER READ PENDING
  // rst_n falls a given number of ring cycles after the read's last word. The ring sees the
  // core reset only through a synchronizer, so a response that starts within three ring
  // cycles of rst_n may still carry the read with status 0.
  task automatic pin_reset(int delay);
    realtime last_time;
    realtime reset_time;
    int status;
    bit answered;
    real late;
    logic [31:0] value;
    string when;
    ring_lock();
    ring_send(1'b0, A_STATUS, 32'h0, last_time);
    if (delay > 0) begin
      repeat (delay) @(negedge ring_clk);
      #1;
    end
    answered = response_word != 0 || response_status.size() != 0;
    rst_n = 1'b0;
    reset_time = $realtime;

    // Core registers reset synchronously, so a beat can still be taken at the first edge.
    @(posedge core_clk_south);
    #0.1;
    when = answered ? "answered" : "pending";
    $display("bench: rst_n asserted %0d ring cycles after a STATUS read, %s, %s", delay, when,
             in_block ? "inside a block" : "between blocks");
    core_reset_event(1'b1);
    clear_counts();
    ring_receive(A_STATUS, last_time, status, value);
    ring_busy = 1'b0;
    late = (response_first_time - reset_time) / 10.0;
    if (answered) begin
      if (status != 0)
        fail($sformatf("STATUS read answered before rst_n: status %0d, expected 0", status));
    end else if (status == 2 && value == 32'h0) begin
      $display("bench: STATUS read pending at rst_n aborted with status 2");
    end else if (status == 0 && late < 3.5) begin
      $display("bench: STATUS read answered with status 0, %0.1f ring cycles after rst_n", late);
    end else begin
      fail($sformatf("STATUS read pending at rst_n: status %0d data 0x%08x %0.1f ring cycles later, expected status 2, data 0",
                     status, value, late));
    end
    repeat (4) @(negedge core_clk_south);
    check_in_reset = 1'b1;
    #300;
    check_in_reset = 1'b0;
    @(posedge ring_clk);
    #4;
    rst_n = 1'b1;
    check_register(A_PLL, PLL_RESET_VALUE, "PLL in the first ring cycle after rst_n");
    check_register(A_CONTROL, 32'h0, "CONTROL after rst_n");
    wait_lock(32'h3);
    reset_active = 1'b0;
  endtask

  // SHORT RST_N PULSE ACROSS A CORE REGISTER READ
  // The pulse starts a given time after the edge that takes the read's last word. The read
  // may end with status 2, or with status 0 if it was carried out before the reset, and
  // the ring must answer as usual afterwards. A ring reset clears a hung ring so that the
  // following pulses are still judged.
  task automatic pin_pulse(logic [7:0] address, int delay_ps, int width_ps);
    realtime last_time;
    realtime reset_time;
    realtime release_time;
    int errors_before;
    int status;
    bit answered;
    real late;
    logic [31:0] value;
    logic [31:0] rows_before;
    string name;
    string outcome;
    name = address == A_ROWS ? "ROWS" : address == A_CYCLES ? "CYCLES" : $sformatf("0x%02x", address);
    errors_before = errors;
    rows_before = rows_count;
    ring_lock();
    if (response_status.size() != 0)
      fail($sformatf("%0d ring responses arrived with no request", response_status.size()));
    response_status.delete();
    response_address.delete();
    response_data.delete();
    response_time.delete();

    // read with no gap, then the pulse
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 7'h00, address};
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    last_time = $realtime;
    answered = 1'b0;
    fork
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      begin
        #(5.0 + delay_ps / 1000.0);
        answered = response_word != 0 || response_status.size() != 0;
        rst_n = 1'b0;
        reset_time = $realtime;
        #(width_ps / 1000.0);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    core_reset_event(1'b1);
    clear_counts();

    // the read cut by the pulse, where status 0 must begin by the fourth ring edge after
    // rst_n, the first edge after it and three cycles more
    ring_receive(address, last_time, status, value);
    late = (response_first_time - 5.0 - reset_time) / 10.0;
    if (status == 2 && value == 32'h0 && !answered) begin
      outcome = "aborted with status 2";
    end else if (status == 0 && (answered || late < 4.001)) begin
      outcome = "answered with status 0";
      if (address == A_ROWS && value != rows_before)
        fail($sformatf("ROWS read before rst_n reads %0d, expected %0d", value, rows_before));
    end else if (status >= 0) begin
      fail($sformatf("%s read with rst_n low for %0.1f ns, %0.1f ns after its last word: status %0d data 0x%08x %0.1f ring cycles after rst_n",
                     name, width_ps / 1000.0, delay_ps / 1000.0, status, value, late));
    end

    // the ring answers as usual afterwards
    while ($realtime < release_time + 600.0)
      @(negedge ring_clk);
    ring_busy = 1'b0;
    if (errors == errors_before) begin
      ring_access(1'b0, A_ID, 32'h0, status, value);
      if (status != 0 || value != ID_VALUE)
        fail($sformatf("ID read 60 ring cycles after a %0.1f ns rst_n pulse %0.1f ns after a %s read: status %0d data 0x%08x",
                       width_ps / 1000.0, delay_ps / 1000.0, name, status, value));
    end
    if (errors == errors_before) begin
      wait_lock(32'h3);
      ring_access(1'b0, address, 32'h0, status, value);
      if (status != 0 || value != 32'h0)
        fail($sformatf("%s read after a %0.1f ns rst_n pulse: status %0d data 0x%08x, expected status 0, data 0",
                       name, width_ps / 1000.0, status, value));
    end
    if (errors == errors_before) begin
      $display("bench: rst_n low for %0.1f ns, %0.1f ns after a %s read: %s, ID and %s read as usual",
               width_ps / 1000.0, delay_ps / 1000.0, name, outcome, name);
    end else begin
      $display("bench: ring reset after the rst_n pulse of %0.1f ns, %0.1f ns after a %s read",
               width_ps / 1000.0, delay_ps / 1000.0, name);
      ring_lock();
      pulse_ring_reset();
      ring_busy = 1'b0;
      wait_lock(32'h3);
    end
    reset_active = 1'b0;
  endtask

  // SHORT RST_N PULSE WHOSE FIRST EDGE TAKES AN INPUT BEAT
  // The block goes on one entry a beat in every cycle. After eight beats, rst_n falls a given
  // time before the edge that takes the next one, and the stream stops. rst_n clears DROPPED
  // and loses the engine's rows, so DROPPED, ROWS and CYCLES must read 0 once the reset ends,
  // and the block is sent again from its first row.
  task automatic pulse_beat(int first_line, int lead_ps, int width_ps, output int last_line);
    logic [191:0] word;
    int line;
    int errors_before;
    int taken;
    int refused;
    bit armed;
    bit edge_offered;     // a beat offered with s_axis_tready high just before the edge
    bit output_valid;
    bit ready_after;
    real lead;
    real width;
    realtime fall_time;
    realtime edge_time;
    errors_before = errors;
    lead = lead_ps / 1000.0;
    width = width_ps / 1000.0;
    reset_active = 1'b1;
    line = first_line;
    taken = 0;
    refused = 0;
    armed = 1'b0;

    // beats up to the pulse
    while (!armed) begin
      word = in_mem[line];
      if (int'(word[159:152]) != OP_BEAT || word[144]) begin
        fail($sformatf("case file: block of the rst_n pulse at line %0d ends or stops before its ninth beat", line));
        break;
      end
      s_axis_tdata = word[127:0];
      s_axis_tkeep = word[143:128];
      s_axis_tlast = word[144];
      s_axis_tvalid = 1'b1;
      #0.05;
      if (s_axis_tready === 1'b1 && taken == 8) begin
        armed = 1'b1;
      end else begin
        if (s_axis_tready === 1'b1) begin
          taken++;
          progress++;
          note_input_beat();
          accept_beat(1'b0);
          line++;
        end else begin
          refused++;
        end
        @(negedge core_clk_north);
      end
    end

    // the pulse, with its first edge taking the beat on offer
    if (armed) begin
      #(core_rise + core_period - lead - $realtime);
      edge_offered = s_axis_tvalid && s_axis_tready === 1'b1;
      output_valid = m_axis_tvalid === 1'b1;
      rst_n = 1'b0;
      fall_time = $realtime;
      fork
        #(width) rst_n = 1'b1;
        begin
          @(posedge core_clk_north);
          edge_time = $realtime;
          #0.05;
          ready_after = s_axis_tready === 1'b1;
          s_axis_tvalid = 1'b0;
          output_idle = 1'b1;
        end
      join
      if (edge_offered) begin
        progress++;
        accept_beat(1'b0);
      end
      core_reset_event(1'b1);
      clear_counts();
      if (edge_time - fall_time < lead - 0.001 || edge_time - fall_time > lead + 0.001)
        fail($sformatf("rst_n fell %0.3f ns before a core clock edge, expected %0.3f ns", edge_time - fall_time, lead));
      if (!edge_offered || ready_after)
        fail($sformatf("first edge of a %0.1f ns rst_n pulse: beat offered with s_axis_tready high before it %b, s_axis_tready after it %b, expected 1 and 0",
                       width, edge_offered, ready_after));

      // counters once the reset has ended
      wait_lock(32'h3);
      check_register(A_DROPPED, 32'h0, $sformatf("DROPPED after a %0.1f ns rst_n pulse whose first edge took a beat", width));
      check_register(A_ROWS, 32'h0, $sformatf("ROWS after a %0.1f ns rst_n pulse", width));
      check_register(A_CYCLES, 32'h0, $sformatf("CYCLES after a %0.1f ns rst_n pulse", width));
      output_idle = 1'b0;
      if (errors == errors_before)
        $display("bench: rst_n low for %0.1f ns from %0.1f ns before the edge that took beat %0d of a block, %0d cycles refused before it, m_axis_tvalid %b",
                 width, lead, line - block_start_line, refused, output_valid);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    last_line = line;
    reset_active = 1'b0;
  endtask

  // RING RESET ALONE IN MID-TRAFFIC
  task automatic ring_reset();
    realtime first_time;
    realtime last_time;
    int status;
    logic [31:0] value;
    int edges_before;

    ring_lock();
    response_status.delete();
    ring_send(1'b0, A_UPDATES, 32'h0, first_time);
    ring_send(1'b1, A_PERF, 32'h1, last_time);
    ring_receive(A_UPDATES, first_time, status, value);
    if (status != 0)
      fail($sformatf("UPDATES read before a refused request: status %0d", status));
    ring_receive(A_PERF, last_time, status, value);
    if (status != 3)
      fail($sformatf("request while another was pending: status %0d, expected 3", status));
    else
      $display("bench: request made while another was pending refused with status 3");

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 7'h00, A_ID};
    @(negedge ring_clk);
    ring_in_data = 16'h1234;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    pulse_ring_reset();
    ring_send(1'b0, A_ID, 32'h0, last_time);
    ring_receive(A_ID, last_time, status, value);
    if (status != 0 || value != ID_VALUE)
      fail($sformatf("ID read in the first ring cycle after ring reset: status %0d data 0x%08x", status, value));
    repeat (50) @(negedge ring_clk);
    if (response_status.size() != 0)
      fail("a request cut by ring reset was answered");
    else
      $display("bench: request cut by ring reset dropped, ID read in the first cycle after it");

    ring_send(1'b1, A_PLL, PLL_RESET_VALUE, last_time);
    edges_before = core_edges;
    pulse_ring_reset();
    repeat (60) @(negedge ring_clk);
    if (response_status.size() != 0)
      fail("the PLL write cut by ring reset was answered");
    response_status.delete();
    response_address.delete();
    response_data.delete();
    response_time.delete();
    if (core_edges - edges_before < 500)
      fail($sformatf("core clock: %0d edges in 670 ns after ring reset during a PLL write", core_edges - edges_before));
    else
      $display("bench: core clock ran on through ring reset during a PLL write, %0d edges", core_edges - edges_before);
    ring_busy = 1'b0;
    check_register(A_PLL, PLL_RESET_VALUE, "PLL after ring reset");
    check_register(A_CONTROL, 32'h0, "CONTROL after ring reset");
    check_register(A_LOCK, 32'h3, "LOCK after ring reset");
    ring_reset_active = 1'b0;
  endtask

  // CORE RESET RELEASED BY A RING RESET
  task automatic ring_release();
    realtime last_time;
    int status;
    logic [31:0] value;
    write_register(A_CONTROL, 32'h1, 0);
    core_reset_event(1'b0);
    check_register(A_LOCK, 32'h1, "LOCK with CONTROL core reset set");
    ring_lock();
    pulse_ring_reset();
    ring_send(1'b0, A_CONTROL, 32'h0, last_time);
    ring_receive(A_CONTROL, last_time, status, value);
    ring_busy = 1'b0;
    if (status != 0 || value != 32'h0)
      fail($sformatf("CONTROL in the first ring cycle after ring reset: status %0d data 0x%08x", status, value));
    wait_lock(32'h3);
    reset_active = 1'b0;
  endtask

  // CORE RESET BY LOSS OF LOCK
  task automatic lock_reset();
    int edges_before;
    write_register(A_PLL, 32'h0000010a, 0);
    core_reset_event(1'b0);
    #1000;
    wait_lock(32'h3);
    check_register(A_PLL, 32'h0000010a, "PLL with divider 10");
    edges_before = core_edges;
    #500;
    if (core_edges - edges_before < 475 || core_edges - edges_before > 525)
      fail($sformatf("core clock with divider 10: %0d edges in 500 ns, expected 500", core_edges - edges_before));
    write_register(A_PLL, PLL_RESET_VALUE, 0);
    core_reset_event(1'b0);
    #1000;
    wait_lock(32'h3);
    edges_before = core_edges;
    #500;
    if (core_edges - edges_before < 380 || core_edges - edges_before > 420)
      fail($sformatf("core clock with divider 8: %0d edges in 500 ns, expected 400", core_edges - edges_before));
    $display("bench: core reset by loss of lock at two divider changes");
    reset_active = 1'b0;
  endtask

  always @(posedge core_clk_north)
    core_edges <= core_edges + 1;

  always @(posedge core_clk_north) begin
    core_period = $realtime - core_rise;
    core_rise = $realtime;
  end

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
      if (quiet >= 40 || $realtime > limit_us * 1000.0) begin
        fail($sformatf("watchdog: %s %s", quiet >= 40 ? "no beat or ring word for 40 us" : "time limit", waiting));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // EPILOGUES

  task automatic workload_figures();
    logic [31:0] updates;
    logic [31:0] cycles;
    read_register(A_UPDATES, updates);
    read_register(A_CYCLES, cycles);
    if (cycles == 0) begin
      fail("CYCLES reads 0 after the workload");
      return;
    end
    $display("FIGURE updates_per_cycle %0.3f", real'(updates) / real'(cycles));
    $display("FIGURE cycles %0d", cycles);
    if (real'(updates) / real'(cycles) < WORKLOAD_BAR)
      fail($sformatf("workload at %0.3f updates a cycle, below the bar of %0.1f",
                     real'(updates) / real'(cycles), WORKLOAD_BAR));
  endtask

  task automatic check_cycles();
    logic [31:0] value;
    int span;
    if (first_input_edge < 0 || last_output_edge < first_input_edge) begin
      fail("CYCLES check with no input beat and later output beat since the counter clear");
      return;
    end
    span = last_output_edge - first_input_edge;
    read_register(A_CYCLES, value);
    // the count may take in the edge of the first input beat or not
    if (value != span && value != span + 1)
      fail($sformatf("CYCLES reads %0d, expected %0d or %0d core cycles from the first input beat after the counter clear to the last output beat",
                     value, span, span + 1));
    else
      $display("bench: CYCLES %0d, %0d core edges from the first input beat after the counter clear to the last output beat",
               value, span);
  endtask

  task automatic fetch_table(bit judge, output int worst);
    logic [31:0] value;
    worst = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_register(A_FETCH + 8'(4 * lane + bank), value);
        $display("bench: FETCH lane %0d bank %0d: %0d cycles", lane, bank, value[7:0]);
        if (judge && (value[7:0] == 0 || value[7:0] > FETCH_BOUND))
          fail($sformatf("fetch latency lane %0d bank %0d is %0d cycles, expected 1 to %0d",
                         lane, bank, value[7:0], FETCH_BOUND));
        if (int'(value[7:0]) > worst)
          worst = int'(value[7:0]);
      end
    end
  endtask

  task automatic fetch_figures(bit judge);
    int worst;
    fetch_table(judge, worst);
    if (judge)
      $display("FIGURE fetch_latency_cycles %0d", worst);
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("casedir=%s", case_dir));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("ring_gaps=%d", ring_gap_percent));
    void'($value$plusargs("limit_us=%d", limit_us));
    random_state = 32'h9e3779b9 ^ (seed * 32'h01000193);
    if (random_state == 0)
      random_state = 1;
    case_name = test_name == "random" ? $sformatf("random_%0d", seed) : test_name;
    $display("bench: test %s, seed %0d, input gaps %0d%%, output stalls %0d%%", test_name, seed, gap_percent, stall_percent);
    load_cases();

    #100;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #100;
    rst_n = 1'b1;
    wait_lock(32'h3);
    started = 1'b1;
    check_register(A_ID, ID_VALUE, "ID");
    check_register(A_CONTROL, 32'h0, "CONTROL after reset");
    check_register(A_PLL, PLL_RESET_VALUE, "PLL after reset");
    check_register(A_STATUS, 32'h0, "STATUS after reset");

    if (errors == 0) begin
      run_stream();
      if (test_name == "workload")
        workload_figures();
      else if (test_name == "fetch_latency")
        fetch_figures(1'b1);
      else if (test_name == "pivot_stress")
        fetch_figures(1'b0);
    end
    if (errors == 0 && !copies_done(1'b1))
      fail("rows still outstanding at the end of the run");
    if (packet_data.size() != 0)
      fail($sformatf("%0d beats of an unfinished row at the end of the run", packet_data.size()));
    if (rate_beats != 0)
      fail($sformatf("input burst unfinished, %0d beats left", rate_beats));
    if (cut_cases > 0 && edge_beats == 0)
      fail($sformatf("none of %0d CONTROL core resets in a block took a beat at its first edge", cut_cases));
    finished = 1'b1;
    $display("bench: longest ring answer %0d cycles for ring registers, %0d for the others",
             worst_ring_latency, worst_other_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

`timescale 1ns/1ps
// Testbench of ilu_lane alone, with models of dispatch, the hub, the pivot owners and the other lanes.
module ilu_lane_tb #(
  parameter int MERGE_WIDTH = 1
);

  // SIZES
  localparam int MAX_ROWS = 4;
  localparam int MAX_ENTRIES = 64;
  localparam int MAX_PIVOTS = 16;
  localparam int MAX_UPPER = 24;
  localparam int MAX_FETCHES = 64;
  localparam int MAX_BEATS = 64;
  localparam int VARIANT_LIMIT = 4000;    // cycles before a variant is called hung
  localparam int SETTLE_CYCLES = 24;      // quiet cycles checked after the last expected event

  // PORT TURNAROUNDS, IN CYCLES AT THE LANE'S PORTS
  localparam int CHECK_TURN = 2;          // chk_req_valid to chk_rsp_valid
  localparam int FETCH_TURN = 5;          // fetch_req_valid to the header
  localparam int CREDIT_TURN = 4;         // fetch_crd to the first word it pays for
  localparam int HEADER_TURN = 2;         // header to the last fetch_crd sent before the lane saw it
  localparam int RECIP_TURN = 8;          // diag_valid to recip_valid
  localparam int DONE_TURN = 2;           // row_done to dispatch's credit
  localparam int OUTPUT_TURN = 3;         // broadcast beat to its bcast_crd at the hub

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   scan_out;
  logic         row_valid = 1'b0;
  logic [63:0]  row_data = '0;
  logic [9:0]   row_index = '0;
  logic         row_first = 1'b0;
  logic         row_trailer = 1'b0;
  logic         row_hint = 1'b0;
  logic         row_done;
  logic         chk_req_valid;
  logic [9:0]   chk_req_row;
  logic         chk_rsp_valid = 1'b0;
  logic         chk_rsp_done = 1'b0;
  logic         fetch_req_valid;
  logic [9:0]   fetch_req_row;
  logic [3:0]   fetch_req_credit;
  logic         fetch_rsp_valid = 1'b0;
  logic [127:0] fetch_rsp_data = '0;
  logic [1:0]   fetch_rsp_keep = '0;
  logic         fetch_rsp_first = 1'b0;
  logic         fetch_rsp_last = 1'b0;
  logic         fetch_crd;
  logic         bank_rsp_valid;
  logic [127:0] bank_rsp_data;
  logic [1:0]   bank_rsp_keep;
  logic         bank_rsp_first;
  logic         bank_rsp_last;
  logic         fin_req;
  logic         fin_gnt = 1'b0;
  logic         fin_crd = 1'b0;
  logic         fin_valid;
  logic [127:0] fin_data;
  logic [1:0]   fin_keep;
  logic         fin_first;
  logic         fin_last;
  logic         bcast_valid = 1'b0;
  logic [127:0] bcast_data = '0;
  logic [1:0]   bcast_keep = '0;
  logic         bcast_first = 1'b0;
  logic         bcast_last = 1'b0;
  logic         diag_valid;
  logic [9:0]   diag_row;
  logic [31:0]  diag_value;
  logic         recip_valid = 1'b0;
  logic [31:0]  recip_value = '0;
  logic         stat_update;
  logic         stat_fetch_valid;
  logic [1:0]   stat_fetch_bank;
  logic [7:0]   stat_fetch_cycles;

  ilu_lane #(
    .MERGE_WIDTH(MERGE_WIDTH)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (3'b000),
    .scan_out         (scan_out),
    .cfg_lane_id      (2'd0),
    .row_valid        (row_valid),
    .row_data         (row_data),
    .row_index        (row_index),
    .row_block        (1'b0),
    .row_first        (row_first),
    .row_trailer      (row_trailer),
    .row_hint         (row_hint),
    .row_done         (row_done),
    .row_clear        (1'b0),
    .chk_req_valid    (chk_req_valid),
    .chk_req_row      (chk_req_row),
    .chk_rsp_valid    (chk_rsp_valid),
    .chk_rsp_done     (chk_rsp_done),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_row    (fetch_req_row),
    .fetch_req_credit (fetch_req_credit),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_data   (fetch_rsp_data),
    .fetch_rsp_keep   (fetch_rsp_keep),
    .fetch_rsp_first  (fetch_rsp_first),
    .fetch_rsp_last   (fetch_rsp_last),
    .fetch_crd        (fetch_crd),
    .bank_req_valid   (1'b0),
    .bank_req_row     (10'd0),
    .bank_req_credit  (4'd0),
    .bank_rsp_valid   (bank_rsp_valid),
    .bank_rsp_data    (bank_rsp_data),
    .bank_rsp_keep    (bank_rsp_keep),
    .bank_rsp_first   (bank_rsp_first),
    .bank_rsp_last    (bank_rsp_last),
    .bank_crd         (1'b0),
    .fin_req          (fin_req),
    .fin_gnt          (fin_gnt),
    .fin_crd          (fin_crd),
    .fin_valid        (fin_valid),
    .fin_data         (fin_data),
    .fin_keep         (fin_keep),
    .fin_first        (fin_first),
    .fin_last         (fin_last),
    .bcast_valid      (bcast_valid),
    .bcast_data       (bcast_data),
    .bcast_keep       (bcast_keep),
    .bcast_first      (bcast_first),
    .bcast_last       (bcast_last),
    .diag_valid       (diag_valid),
    .diag_row         (diag_row),
    .diag_value       (diag_value),
    .recip_valid      (recip_valid),
    .recip_value      (recip_value),
    .recip_bad        (1'b0),
    .stat_update      (stat_update),
    .stat_fetch_valid (stat_fetch_valid),
    .stat_fetch_bank  (stat_fetch_bank),
    .stat_fetch_cycles(stat_fetch_cycles)
  );

  always #0.625 clk = ~clk;

  // WORKING ROWS OF THE VARIANT
  int          row_count;
  int          row_number [MAX_ROWS];
  int          row_length [MAX_ROWS];
  int          row_column [MAX_ROWS][MAX_ENTRIES];
  logic [31:0] row_value [MAX_ROWS][MAX_ENTRIES];
  bit          row_hinted [MAX_ROWS][MAX_ENTRIES];
  logic [31:0] row_result [MAX_ROWS][MAX_ENTRIES];
  logic [31:0] row_recip [MAX_ROWS];
  int          row_diagonal [MAX_ROWS];
  int          row_upper [MAX_ROWS];
  int          row_updates [MAX_ROWS];

  // PIVOT ROWS OF OTHER LANES
  int          pivot_count;
  int          pivot_number [MAX_PIVOTS];
  logic [31:0] pivot_recip [MAX_PIVOTS];
  int          pivot_lower [MAX_PIVOTS];     // entries below the diagonal, sent in a broadcast only
  int          pivot_length [MAX_PIVOTS];    // upper entries
  int          pivot_column [MAX_PIVOTS][MAX_UPPER];
  logic [31:0] pivot_value [MAX_PIVOTS][MAX_UPPER];
  bit          pivot_finished [MAX_PIVOTS];  // map bit set before the variant starts
  int          pivot_delay [MAX_PIVOTS];     // unfinished pivot: cycles from its first check to its broadcast
  int          pivot_hold [MAX_PIVOTS];      // cycles added before its fetch header
  int          pivot_noise [MAX_PIVOTS];     // broadcast at this cycle of the variant whatever the lane does, or -1

  // TIMING OF THE VARIANT
  int word_gap;       // idle cycles between the words of a fetch or a broadcast of another lane
  int pivot_gap;      // idle cycles before each fetch header after the previous fetch's last word
  int load_gap;       // idle cycles between row-load words
  int output_gap;     // cycles between dispatch's bcast_crd pulses

  // RESULTS
  string case_name;
  string variant_name;
  int    case_variants;
  int    case_failures;
  int    case_cycles;
  int    case_fetches;
  int    case_broadcasts;
  int    case_captures;
  string case_reason;
  int    cases_run = 0;
  int    cases_failed = 0;
  int    variant_errors;
  string variant_reason;
  int    total_cycles = 0;
  int    random_state;

  // NUMBERS

  function automatic real value_of(logic [31:0] bits);
    logic [63:0] wide;
    if (bits[30:0] == 31'd0)
      return bits[31] ? -0.0 : 0.0;
    wide = {bits[31], 11'(int'(bits[30:23]) - 127 + 1023), bits[22:0], 29'd0};
    return $bitstoreal(wide);
  endfunction

  // Only values that binary32 holds exactly as a normal number or zero are taken, so every
  // expected result is independent of rounding.
  function automatic bit single_of(real x, output logic [31:0] bits);
    logic [63:0] wide;
    int exponent;
    wide = $realtobits(x);
    bits = '0;
    if (wide[62:0] == 63'd0) begin
      bits = {wide[63], 31'd0};
      return 1'b1;
    end
    exponent = int'(wide[62:52]) - 1023 + 127;
    if (exponent < 1 || exponent > 254 || wide[28:0] != 29'd0)
      return 1'b0;
    bits = {wide[63], 8'(exponent), wide[51:29]};
    return 1'b1;
  endfunction

  function automatic logic [31:0] single(real x);
    logic [31:0] bits;
    if (!single_of(x, bits))
      $fatal(1, "lane bench: %f is not exact in binary32", x);
    return bits;
  endfunction

  function automatic logic [63:0] entry_word(int column, logic [31:0] value, bit end_of_row);
    return {15'd0, end_of_row, 6'd0, 10'(column), value};
  endfunction

  function automatic int next_random(int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % range;
  endfunction

  // Reciprocals are powers of two, and entries small integers or halves.
  localparam real RECIPS [4] = '{0.5, 0.25, 1.0, 2.0};
  localparam real FACTORS [6] = '{1.0, -1.0, 2.0, -2.0, 0.5, 3.0};
  localparam real ENTRIES [8] = '{3.0, -2.0, 5.0, 4.0, -6.0, 7.0, 1.0, -3.0};

  function automatic real pick_recip();
    return RECIPS[next_random(4)];
  endfunction

  function automatic real pick_factor();
    return FACTORS[next_random(6)];
  endfunction

  function automatic real pick_entry();
    return ENTRIES[next_random(8)];
  endfunction

  // VARIANT BUILDING

  task automatic clear_variant();
    row_count = 0;
    pivot_count = 0;
    word_gap = 0;
    pivot_gap = 0;
    load_gap = 0;
    output_gap = 1;
  endtask

  task automatic add_row(int number);
    if (row_count == MAX_ROWS)
      $fatal(1, "lane bench: more than %0d rows", MAX_ROWS);
    row_number[row_count] = number;
    row_length[row_count] = 0;
    row_count++;
  endtask

  task automatic add_entry(int column, real value, bit hinted = 1'b0);
    int r = row_count - 1;
    int n = row_length[r];
    if (n == MAX_ENTRIES)
      $fatal(1, "lane bench: row %0d longer than %0d entries", row_number[r], MAX_ENTRIES);
    row_column[r][n] = column;
    row_value[r][n] = single(value);
    row_hinted[r][n] = hinted;
    row_length[r] = n + 1;
  endtask

  task automatic add_pivot(int number, real recip, int lower = 1, bit finished = 1'b1, int delay = 0);
    if (pivot_count == MAX_PIVOTS)
      $fatal(1, "lane bench: more than %0d pivots", MAX_PIVOTS);
    pivot_number[pivot_count] = number;
    pivot_recip[pivot_count] = single(recip);
    pivot_lower[pivot_count] = lower;
    pivot_length[pivot_count] = 0;
    pivot_finished[pivot_count] = finished;
    pivot_delay[pivot_count] = delay;
    pivot_hold[pivot_count] = 0;
    pivot_noise[pivot_count] = -1;
    pivot_count++;
  endtask

  task automatic add_upper(int column, real value);
    int p = pivot_count - 1;
    int n = pivot_length[p];
    if (n == MAX_UPPER)
      $fatal(1, "lane bench: pivot %0d longer than %0d upper entries", pivot_number[p], MAX_UPPER);
    if (column <= (n == 0 ? pivot_number[p] : pivot_column[p][n - 1]))
      $fatal(1, "lane bench: pivot %0d column %0d out of order", pivot_number[p], column);
    pivot_column[p][n] = column;
    pivot_value[p][n] = single(value);
    pivot_length[p] = n + 1;
  endtask

  function automatic int pivot_slot(int number);
    for (int p = 0; p < pivot_count; p++)
      if (pivot_number[p] == number)
        return p;
    return -1;
  endfunction

  // REFERENCE
  // l(i,k) = a(i,k) r(k), then a(i,j) -= l(i,k) u(k,j) for every upper entry j of pivot k that
  // row i holds. Every l and every product must be non-zero, so that a lost update always shows.
  function automatic string expect_rows();
    real a [MAX_ENTRIES];
    real l;
    real product;
    logic [31:0] bits;
    int p;
    for (int r = 0; r < row_count; r++) begin
      row_updates[r] = 0;
      row_upper[r] = 0;
      row_diagonal[r] = -1;
      for (int s = 0; s < row_length[r]; s++) begin
        a[s] = value_of(row_value[r][s]);
        if (row_column[r][s] == row_number[r])
          row_diagonal[r] = s;
        if (row_column[r][s] > row_number[r])
          row_upper[r]++;
        if (s > 0 && row_column[r][s] <= row_column[r][s-1])
          return $sformatf("row %0d columns out of order", row_number[r]);
      end
      if (row_diagonal[r] < 0)
        return $sformatf("row %0d has no diagonal", row_number[r]);
      for (int s = 0; s < row_length[r] && row_column[r][s] < row_number[r]; s++) begin
        p = pivot_slot(row_column[r][s]);
        if (p < 0)
          return $sformatf("row %0d: no pivot row %0d", row_number[r], row_column[r][s]);
        l = a[s] * value_of(pivot_recip[p]);
        if (l == 0.0 || !single_of(l, bits))
          return $sformatf("row %0d: l(%0d) not exact or zero", row_number[r], row_column[r][s]);
        a[s] = l;
        for (int u = 0; u < pivot_length[p]; u++) begin
          for (int t = s + 1; t < row_length[r]; t++) begin
            if (row_column[r][t] == pivot_column[p][u]) begin
              product = l * value_of(pivot_value[p][u]);
              if (product == 0.0 || !single_of(product, bits) || !single_of(a[t] - product, bits))
                return $sformatf("row %0d: update of %0d by %0d not exact", row_number[r],
                                 row_column[r][t], row_column[r][s]);
              a[t] = a[t] - product;
              row_updates[r]++;
            end
          end
        end
      end
      for (int s = 0; s < row_length[r]; s++)
        row_result[r][s] = single(a[s]);
      if (a[row_diagonal[r]] == 0.0)
        return $sformatf("row %0d: zero diagonal", row_number[r]);
      row_recip[r] = recip_for(a[row_diagonal[r]]);
    end
    return "";
  endfunction

  // The returned r is the power of two at or above 1/|d|, with the sign of d.
  function automatic logic [31:0] recip_for(real diagonal);
    logic [31:0] bits = single(diagonal);
    return {bits[31], 8'(254 - int'(bits[30:23])), 23'd0};
  endfunction

  function automatic logic [127:0] header_word(logic [31:0] recip, int number, int entries, int upper);
    return {64'd0, 4'd0, 1'b1, 1'b0, 8'(upper), 8'(entries), 10'(number), recip};
  endfunction

  // Entries of a finished row in output order: diagonal, upper, lower.
  task automatic output_order(int r, output int order [MAX_ENTRIES]);
    int n = 0;
    order[n++] = row_diagonal[r];
    for (int s = row_diagonal[r] + 1; s < row_length[r]; s++)
      order[n++] = s;
    for (int s = 0; s < row_diagonal[r]; s++)
      order[n++] = s;
  endtask

  // MODEL STATE
  bit active = 1'b0;
  int cycle = 0;
  int start_cycle;
  int map_cycle [int];         // cycle of a row's header on the broadcast, or before the start

  // row load
  int load_row;
  int load_slot;
  int load_wait;
  int load_credits;
  int done_due [$];
  int done_count;

  // pivot check
  int check_due;
  int check_row;
  bit check_answer;
  bit checked [int];
  bit hinted_only [int];

  // fetch owners
  int fetch_total;
  int fetch_row [MAX_FETCHES];
  int fetch_request [MAX_FETCHES];
  int fetch_credits [MAX_FETCHES];      // credits paid to the owner so far
  int fetch_granted [MAX_FETCHES];      // credits the lane sent, for the second-request rule
  int fetch_words [MAX_FETCHES];        // data words after the header
  int fetch_sent [MAX_FETCHES];         // words sent, header included
  int fetch_header [MAX_FETCHES];
  int fetch_end [MAX_FETCHES];          // cycle of the last word, or -1
  int fetch_next;                       // oldest fetch not ended
  int fetch_last_word;                  // cycle of the previous word at the lane
  int credit_due [$];
  int credit_fetch [$];

  // fetch words at the lane
  int fetch_asked [MAX_FETCHES];        // credit of the request
  int fetch_taken [MAX_FETCHES];        // words the lane has taken, header included
  int taking;                           // fetch whose words the lane is taking
  int pulse_cycle [$];
  int pulse_fetch [$];

  // other lanes' broadcasts
  int other_due [$];
  int other_pivot [$];
  logic [127:0] other_beat [MAX_BEATS];
  logic [1:0]   other_keep [MAX_BEATS];
  int other_beats;
  int other_sent;
  int other_credits;
  int other_wait;

  // hub
  bit hub_open;
  bit hub_lane;             // grant is the lane's
  bit hub_next_lane;
  int hub_free;
  int hub_given;
  int hub_used;
  bit hub_gnt_lane;
  bit hub_crd_lane;
  bit hub_crd_other;
  int output_due [$];
  int output_last;

  // reciprocal
  int recip_due;
  int recip_row;
  int diag_count;

  // finished rows
  logic [127:0] packet_data [MAX_BEATS];
  logic [1:0]   packet_keep [MAX_BEATS];
  int packet_beats;
  int packet_count;
  int update_count;
  int quiet_from;
  int broadcasts;

  // FAILURES

  function automatic void fail(string message);
    if (variant_errors == 0)
      variant_reason = message;
    if (variant_errors < 4)
      $display("- %s %s cycle %0d: %s", case_name, variant_name, cycle - start_cycle, message);
    variant_errors++;
  endfunction

  // ROW LOAD (DISPATCH)

  task automatic drive_row_load();
    int r;
    int s;
    logic [63:0] word;
    row_valid <= 1'b0;
    row_first <= 1'b0;
    row_trailer <= 1'b0;
    row_hint <= 1'b0;
    while (done_due.size() > 0 && done_due[0] <= cycle) begin
      void'(done_due.pop_front());
      load_credits++;
    end
    if (load_row >= row_count)
      return;
    if (load_wait > 0) begin
      load_wait--;
      return;
    end
    r = load_row;
    s = load_slot;
    if (s == 0) begin
      if (load_credits == 0)
        return;
      load_credits--;
    end
    if (s < row_length[r]) begin
      word = entry_word(row_column[r][s], row_value[r][s], s == row_length[r] - 1);
      row_hint <= row_hinted[r][s];
    end else begin
      word = {33'd0, 7'(row_diagonal[r]), 8'(row_length[r]), 8'(row_upper[r]), 8'd0};
      row_trailer <= 1'b1;
    end
    row_valid <= 1'b1;
    row_data <= word;
    row_index <= 10'(row_number[r]);
    row_first <= s == 0;
    load_wait = load_gap;
    if (s == row_length[r]) begin
      load_row++;
      load_slot = 0;
    end else begin
      load_slot++;
    end
  endtask

  // PIVOT CHECK (DISPATCH'S MAP)
  // A map bit reads as set from the second cycle after its row's header was on the broadcast,
  // the cycle after the header reached dispatch's input register.

  task automatic drive_check();
    int k;
    int p;
    chk_rsp_valid <= 1'b0;
    chk_rsp_done <= 1'b0;
    if (check_due == cycle + 1) begin
      chk_rsp_valid <= 1'b1;
      chk_rsp_done <= check_answer;
      check_due = -1;
    end
    if (chk_req_valid !== 1'b1)
      return;
    k = int'(chk_req_row);
    if (check_due >= 0)
      fail($sformatf("check of %0d while the check of %0d is outstanding", k, check_row));
    if (hinted_only.exists(k))
      fail($sformatf("check of %0d, which was loaded with a hint", k));
    p = pivot_slot(k);
    if (p < 0)
      fail($sformatf("check of %0d, which is no pivot of the variant", k));
    else if (!checked.exists(k) && !pivot_finished[p])
      other_queue(p, cycle + pivot_delay[p]);
    checked[k] = 1'b1;
    check_row = k;
    check_due = cycle + CHECK_TURN;
    check_answer = map_cycle.exists(k) && map_cycle[k] + 1 <= cycle;
  endtask

  // FETCH (HUB AND OWNERS)
  // Words reach the lane only against credits, and the header takes the first one. The
  // request's own credit counts at once and a fetch_crd pulse CREDIT_TURN cycles after it, for
  // the newest fetch as the hub gives it.

  function automatic logic [127:0] fetch_word(int f, int w, output logic [1:0] keep);
    int p = pivot_slot(fetch_row[f]);
    int first;
    logic [63:0] low;
    logic [63:0] high;
    keep = 2'b00;
    if (w == 0)
      return header_word(pivot_recip[p], pivot_number[p], 1 + pivot_length[p] + pivot_lower[p],
                         pivot_length[p]);
    first = 2 * (w - 1);
    low = entry_word(pivot_column[p][first], pivot_value[p][first],
                     pivot_lower[p] == 0 && first == pivot_length[p] - 1);
    high = '0;
    keep = 2'b01;
    if (first + 1 < pivot_length[p]) begin
      high = entry_word(pivot_column[p][first + 1], pivot_value[p][first + 1],
                        pivot_lower[p] == 0 && first + 1 == pivot_length[p] - 1);
      keep = 2'b11;
    end
    return {high, low};
  endfunction

  task automatic take_fetch_request();
    int k = int'(fetch_req_row);
    int p = pivot_slot(k);
    int f = fetch_total;
    int open = 0;
    int older = -1;
    if (p < 0) begin
      fail($sformatf("fetch of %0d, which is no pivot of the variant", k));
      return;
    end
    if (f == MAX_FETCHES) begin
      fail("too many fetches");
      return;
    end
    if (fetch_req_credit == 4'd0)
      fail($sformatf("fetch of %0d with no credit", k));
    if (!map_cycle.exists(k) || map_cycle[k] >= cycle)
      fail($sformatf("fetch of %0d before it is finished", k));
    else if (!hinted_only.exists(k) && !checked.exists(k) && map_cycle[k] < start_cycle)
      fail($sformatf("fetch of %0d without a check, and it had no hint", k));
    for (int g = fetch_next; g < fetch_total; g++) begin
      if (fetch_end[g] < 0 || fetch_end[g] >= cycle) begin
        open++;
        older = g;
      end
    end
    if (open >= 2)
      fail($sformatf("fetch of %0d with two fetches outstanding", k));
    if (older >= 0) begin
      if (fetch_header[older] < 0 || fetch_header[older] >= cycle)
        fail($sformatf("fetch of %0d before the header of %0d", k, fetch_row[older]));
      else if (fetch_granted[older] < 1 + fetch_words[older])
        fail($sformatf("fetch of %0d while %0d has %0d credits for its header and %0d words", k,
                       fetch_row[older], fetch_granted[older], fetch_words[older]));
    end
    fetch_row[f] = k;
    fetch_request[f] = cycle;
    fetch_credits[f] = int'(fetch_req_credit);
    fetch_granted[f] = int'(fetch_req_credit);
    fetch_asked[f] = int'(fetch_req_credit);
    fetch_taken[f] = 0;
    fetch_words[f] = (pivot_length[p] + 1) / 2;
    fetch_sent[f] = 0;
    fetch_header[f] = -1;
    fetch_end[f] = -1;
    fetch_total++;
  endtask

  task automatic drive_fetch();
    int f;
    int due;
    logic [1:0] keep;
    fetch_rsp_valid <= 1'b0;
    fetch_rsp_first <= 1'b0;
    fetch_rsp_last <= 1'b0;
    if (fetch_req_valid === 1'b1)
      take_fetch_request();
    if (fetch_crd === 1'b1 && fetch_total > 0) begin
      f = fetch_total - 1;
      fetch_granted[f]++;
      if (fetch_header[f] >= 0 && cycle > fetch_header[f] + HEADER_TURN
          && fetch_granted[f] > 1 + fetch_words[f])
        fail($sformatf("fetch_crd for %0d after its header and all %0d words were covered",
                       fetch_row[f], fetch_words[f]));
      pulse_cycle.push_back(cycle);
      pulse_fetch.push_back(f);
      credit_due.push_back(cycle + CREDIT_TURN);
      credit_fetch.push_back(f);
    end
    while (credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
      void'(credit_due.pop_front());
      f = credit_fetch.pop_front();
      if (fetch_end[f] < 0)
        fetch_credits[f]++;
    end
    if (fetch_next >= fetch_total)
      return;
    f = fetch_next;
    if (fetch_sent[f] == 0) begin
      due = fetch_request[f] + FETCH_TURN;
      if (f > 0 && fetch_end[f - 1] + 1 + pivot_gap > due)
        due = fetch_end[f - 1] + 1 + pivot_gap;
      due += pivot_hold[pivot_slot(fetch_row[f])];
      if (cycle + 1 < due)
        return;
    end else if (cycle + 1 <= fetch_last_word + word_gap) begin
      return;
    end
    if (fetch_credits[f] <= fetch_sent[f])
      return;
    fetch_rsp_valid <= 1'b1;
    fetch_rsp_data <= fetch_word(f, fetch_sent[f], keep);
    fetch_rsp_keep <= keep;
    fetch_rsp_first <= fetch_sent[f] == 0;
    fetch_rsp_last <= fetch_sent[f] == fetch_words[f];
    if (fetch_sent[f] == 0)
      fetch_header[f] = cycle + 1;
    fetch_last_word = cycle + 1;
    if (fetch_sent[f] == fetch_words[f]) begin
      fetch_end[f] = cycle + 1;
      fetch_next++;
    end
    fetch_sent[f]++;
  endtask

  // Every word the lane takes must be paid for by the request's credit or by a pulse at least
  // CREDIT_TURN cycles old, whatever the owner model above does.
  task automatic check_fetch_word();
    int f = taking;
    int paid;
    if (fetch_rsp_valid !== 1'b1)
      return;
    if (f >= fetch_total) begin
      fail("fetch word with no fetch requested");
      return;
    end
    paid = fetch_asked[f];
    foreach (pulse_cycle[n])
      if (pulse_fetch[n] == f && pulse_cycle[n] + CREDIT_TURN <= cycle)
        paid++;
    fetch_taken[f]++;
    if (fetch_taken[f] > paid)
      fail($sformatf("word %0d of the fetch of %0d with %0d credits paid", fetch_taken[f] - 1,
                     fetch_row[f], paid));
    if ((fetch_rsp_first === 1'b1) != (fetch_taken[f] == 1))
      fail($sformatf("fetch_rsp_first %b on word %0d of the fetch of %0d", fetch_rsp_first,
                     fetch_taken[f] - 1, fetch_row[f]));
    if (fetch_rsp_last === 1'b1)
      taking++;
  endtask

  // OTHER LANES' BROADCASTS

  task automatic other_queue(int p, int due);
    int n = other_due.size();
    while (n > 0 && other_due[n - 1] > due)
      n--;
    other_pivot.insert(n, p);
    other_due.insert(n, due);
    broadcasts++;
  endtask

  task automatic other_load(int p);
    logic [63:0] entries [$];
    entries.push_back(entry_word(pivot_number[p], single(1.0 / value_of(pivot_recip[p])), 1'b0));
    for (int u = 0; u < pivot_length[p]; u++)
      entries.push_back(entry_word(pivot_column[p][u], pivot_value[p][u], 1'b0));
    for (int l = 0; l < pivot_lower[p]; l++)
      entries.push_back(entry_word(pivot_number[p] - 2 * (pivot_lower[p] - l), single(1.0), 1'b0));
    entries[entries.size() - 1][48] = 1'b1;
    other_beat[0] = header_word(pivot_recip[p], pivot_number[p], entries.size(), pivot_length[p]);
    other_keep[0] = 2'b00;
    other_beats = 1;
    for (int e = 0; e < entries.size(); e += 2) begin
      if (e + 1 < entries.size()) begin
        other_beat[other_beats] = {entries[e + 1], entries[e]};
        other_keep[other_beats] = 2'b11;
      end else begin
        other_beat[other_beats] = {64'd0, entries[e]};
        other_keep[other_beats] = 2'b01;
      end
      other_beats++;
    end
    other_sent = 0;
    other_credits = 0;
    other_wait = 0;
  endtask

  // HUB BROADCAST ARBITER AND DISPATCH'S OUTPUT BUFFER
  // The hub grants the lane and the other lanes in turn, sends one fin_crd a cycle while the
  // output buffer has room, and registers every beat onto the broadcast.

  task automatic drive_hub();
    bit other_valid;
    bit other_last;
    logic [127:0] other_data = '0;
    logic [1:0] other_keep_now = '0;
    bit beat_valid;
    bit beat_last;
    bit closing;
    bit credit_send;
    bit lane_request;
    bit other_request;

    // other lanes' beat this cycle
    other_valid = 1'b0;
    other_last = 1'b0;
    if (hub_open && !hub_lane && other_credits > 0 && other_wait == 0) begin
      other_valid = 1'b1;
      other_data = other_beat[other_sent];
      other_keep_now = other_keep[other_sent];
      other_last = other_sent == other_beats - 1;
      other_credits--;
      other_sent++;
      other_wait = word_gap;
    end else if (other_wait > 0) begin
      other_wait--;
    end
    if (hub_crd_other)
      other_credits++;

    // lane's beat this cycle
    if (fin_valid === 1'b1) begin
      if (!hub_open || !hub_lane)
        fail("fin_valid without a grant");
      else if (hub_used >= hub_given)
        fail("fin_valid without a credit");
    end

    beat_valid = hub_open && (hub_lane ? fin_valid === 1'b1 : other_valid);
    beat_last = beat_valid && (hub_lane ? fin_last === 1'b1 : other_last);
    closing = beat_last;
    credit_send = hub_open && !closing && hub_free != 0;

    // broadcast register
    bcast_valid <= beat_valid;
    bcast_data <= hub_lane ? fin_data : other_data;
    bcast_keep <= hub_lane ? fin_keep : other_keep_now;
    bcast_first <= hub_lane ? fin_first : other_valid && other_sent == 1;
    bcast_last <= beat_last;
    if (beat_valid) begin
      output_due.push_back(cycle + 1 + OUTPUT_TURN);
      if ((hub_lane ? fin_first === 1'b1 : other_sent == 1)) begin
        if (hub_lane)
          map_cycle[int'(fin_data[41:32])] = cycle + 1;
        else
          map_cycle[int'(other_data[41:32])] = cycle + 1;
      end
    end
    if (beat_valid && hub_lane)
      collect_beat();

    // grant
    lane_request = fin_req === 1'b1;
    other_request = other_due.size() > 0 && other_due[0] <= cycle;
    hub_gnt_lane = 1'b0;
    hub_crd_lane = 1'b0;
    hub_crd_other = 1'b0;
    if (!hub_open && (lane_request || other_request)) begin
      hub_open = 1'b1;
      hub_lane = lane_request && (hub_next_lane || !other_request);
      hub_next_lane = !hub_lane;
      hub_given = 0;
      hub_used = 0;
      if (hub_lane) begin
        hub_gnt_lane = 1'b1;
        if (diag_count <= packet_count)
          fail("fin_req before the row's diagonal was sent");
      end else begin
        void'(other_due.pop_front());
        other_load(other_pivot.pop_front());
      end
    end else if (closing) begin
      hub_open = 1'b0;
    end
    if (credit_send) begin
      if (hub_lane)
        hub_crd_lane = 1'b1;
      else
        hub_crd_other = 1'b1;
    end
    if (beat_valid)
      hub_used++;
    if (closing)
      hub_free = hub_free + hub_given - hub_used;
    else
      hub_free = hub_free - int'(credit_send);
    if (credit_send)
      hub_given++;
    if (output_due.size() > 0 && output_due[0] <= cycle && cycle >= output_last + output_gap) begin
      void'(output_due.pop_front());
      output_last = cycle;
      hub_free++;
    end
    fin_gnt <= hub_gnt_lane;
    fin_crd <= hub_crd_lane;
  endtask

  // FINISHED ROWS

  task automatic collect_beat();
    if (fin_first === 1'b1 && packet_beats != 0)
      fail("fin_first inside a row");
    if (packet_beats < MAX_BEATS) begin
      packet_data[packet_beats] = fin_data;
      packet_keep[packet_beats] = fin_keep;
    end
    packet_beats++;
    if (fin_last === 1'b1) begin
      check_packet();
      packet_beats = 0;
    end
  endtask

  task automatic check_packet();
    int r = packet_count;
    int order [MAX_ENTRIES];
    int beats;
    int s;
    logic [127:0] header;
    logic [63:0] got;
    logic [63:0] want;
    packet_count++;
    if (r >= row_count) begin
      fail("finished row beyond the rows loaded");
      return;
    end
    beats = 1 + (row_length[r] + 1) / 2;
    header = header_word(row_recip[r], row_number[r], row_length[r], row_upper[r]);
    if (packet_data[0] !== header)
      fail($sformatf("row %0d header %h, expected %h", row_number[r], packet_data[0], header));
    if (packet_beats != beats) begin
      fail($sformatf("row %0d in %0d beats, expected %0d", row_number[r], packet_beats, beats));
      return;
    end
    output_order(r, order);
    for (int e = 0; e < row_length[r]; e++) begin
      s = order[e];
      got = packet_data[1 + e / 2][64 * (e % 2) +: 64];
      want = entry_word(row_column[r][s], row_result[r][s], e == row_length[r] - 1);
      if (packet_keep[1 + e / 2][e % 2] !== 1'b1)
        fail($sformatf("row %0d entry %0d not kept", row_number[r], e));
      if (got !== want)
        fail($sformatf("row %0d column %0d: %h (%f), expected %h (%f)", row_number[r],
                       row_column[r][s], got, value_of(got[31:0]), want, value_of(want[31:0])));
    end
    if (row_length[r] % 2 == 1 && (packet_keep[beats - 1] !== 2'b01 || packet_data[beats - 1][127:64] !== '0))
      fail($sformatf("row %0d: odd last beat keep %b", row_number[r], packet_keep[beats - 1]));
  endtask

  // RECIPROCAL (DISPATCH)

  task automatic drive_recip();
    int r;
    logic [31:0] want;
    recip_valid <= 1'b0;
    if (recip_due == cycle + 1) begin
      recip_valid <= 1'b1;
      recip_value <= row_recip[recip_row];
      recip_due = -1;
    end
    if (diag_valid !== 1'b1)
      return;
    r = diag_count;
    diag_count++;
    if (recip_due >= 0)
      fail("diag_valid while a reciprocal is outstanding");
    if (r >= row_count) begin
      fail("diag_valid beyond the rows loaded");
      return;
    end
    want = row_result[r][row_diagonal[r]];
    if (int'(diag_row) != row_number[r])
      fail($sformatf("diag_valid for row %0d, expected %0d", diag_row, row_number[r]));
    if (diag_value !== want)
      fail($sformatf("row %0d diagonal %h (%f), expected %h (%f)", row_number[r], diag_value,
                     value_of(diag_value), want, value_of(want)));
    recip_row = r;
    recip_due = cycle + RECIP_TURN;
  endtask

  // ONE CYCLE OF EVERY MODEL
  // Outputs are sampled as the lane drove them in the cycle that ends at this edge, and every
  // input is set for the next cycle.

  always @(posedge clk) begin
    cycle++;
    if (active) begin
      if (stat_update === 1'b1)
        update_count++;
      drive_row_load();
      drive_check();
      check_fetch_word();
      drive_fetch();
      drive_hub();
      drive_recip();
      if (row_done === 1'b1) begin
        done_count++;
        done_due.push_back(cycle + DONE_TURN);
        if (done_count > packet_count)
          fail("row_done before the row's last beat");
      end
      if (row_done === 1'b1 || fin_valid === 1'b1 || diag_valid === 1'b1 || fetch_req_valid === 1'b1
          || chk_req_valid === 1'b1 || fetch_rsp_valid === 1'b1 || bcast_valid === 1'b1)
        quiet_from = cycle;
    end
  end

  // VARIANT RUN

  task automatic reset_models();
    map_cycle.delete();
    checked.delete();
    hinted_only.delete();
    for (int p = 0; p < pivot_count; p++)
      if (pivot_finished[p])
        map_cycle[pivot_number[p]] = -1000;
    for (int r = 0; r < row_count; r++)
      for (int s = 0; s < row_length[r]; s++)
        if (row_hinted[r][s])
          hinted_only[row_column[r][s]] = 1'b1;
    for (int r = 0; r < row_count; r++)
      for (int s = 0; s < row_length[r]; s++)
        if (!row_hinted[r][s] && hinted_only.exists(row_column[r][s]))
          hinted_only.delete(row_column[r][s]);
    other_due.delete();
    other_pivot.delete();
    broadcasts = 0;
    for (int p = 0; p < pivot_count; p++)
      if (pivot_noise[p] >= 0)
        other_queue(p, cycle + pivot_noise[p]);
    load_row = 0;
    load_slot = 0;
    load_wait = 0;
    load_credits = 2;
    done_due.delete();
    done_count = 0;
    check_due = -1;
    fetch_total = 0;
    fetch_next = 0;
    fetch_last_word = -1000;
    credit_due.delete();
    credit_fetch.delete();
    pulse_cycle.delete();
    pulse_fetch.delete();
    taking = 0;
    other_credits = 0;
    other_wait = 0;
    hub_open = 1'b0;
    hub_lane = 1'b0;
    hub_next_lane = 1'b1;
    hub_free = 8;
    hub_crd_other = 1'b0;
    output_due.delete();
    output_last = -1000;
    recip_due = -1;
    diag_count = 0;
    packet_beats = 0;
    packet_count = 0;
    update_count = 0;
    variant_errors = 0;
    variant_reason = "";
  endtask

  task automatic idle_inputs();
    row_valid <= 1'b0;
    row_first <= 1'b0;
    row_trailer <= 1'b0;
    row_hint <= 1'b0;
    chk_rsp_valid <= 1'b0;
    fetch_rsp_valid <= 1'b0;
    fetch_rsp_first <= 1'b0;
    fetch_rsp_last <= 1'b0;
    fin_gnt <= 1'b0;
    fin_crd <= 1'b0;
    bcast_valid <= 1'b0;
    bcast_first <= 1'b0;
    bcast_last <= 1'b0;
    recip_valid <= 1'b0;
  endtask

  function automatic bit variant_done();
    return packet_count == row_count && done_count == row_count && diag_count == row_count
        && load_row == row_count && fetch_next == fetch_total && other_due.size() == 0 && !hub_open;
  endfunction

  function automatic string waiting_for();
    string open_fetch = "";
    if (fetch_next < fetch_total)
      open_fetch = $sformatf(", fetch of %0d at word %0d of %0d with %0d credits",
                             fetch_row[fetch_next], fetch_sent[fetch_next], fetch_words[fetch_next] + 1,
                             fetch_credits[fetch_next]);
    return $sformatf("rows loaded %0d, diagonals %0d, rows out %0d, row_done %0d of %0d, %0d fetches%s, %0d broadcasts waiting",
                     load_row, diag_count, packet_count, done_count, row_count, fetch_total, open_fetch,
                     other_due.size());
  endfunction

  // Pivots of the row that came by broadcast and were never fetched
  function automatic int count_captures();
    int captures = 0;
    bit fetched;
    for (int p = 0; p < pivot_count; p++) begin
      if (pivot_finished[p] || pivot_noise[p] >= 0)
        continue;
      fetched = 1'b0;
      for (int f = 0; f < fetch_total; f++)
        if (fetch_row[f] == pivot_number[p])
          fetched = 1'b1;
      captures += int'(!fetched && map_cycle.exists(pivot_number[p]));
    end
    return captures;
  endfunction

  task automatic run_variant(string name);
    string problem;
    int updates = 0;
    int cycles;
    variant_name = name;
    problem = expect_rows();
    case_variants++;
    if (problem != "") begin
      variant_errors = 1;
      variant_reason = {"bad variant: ", problem};
    end else begin
      @(negedge clk);
      active = 1'b0;
      idle_inputs();
      rst_n = 1'b0;
      repeat (6) @(negedge clk);
      rst_n = 1'b1;
      repeat (4) @(negedge clk);
      reset_models();
      start_cycle = cycle;
      quiet_from = cycle;
      active = 1'b1;
      while (!variant_done() && cycle - start_cycle < VARIANT_LIMIT)
        @(negedge clk);
      if (!variant_done()) begin
        fail({"hung: ", waiting_for()});
      end else begin
        while (cycle - quiet_from < SETTLE_CYCLES && cycle - start_cycle < VARIANT_LIMIT)
          @(negedge clk);
        for (int r = 0; r < row_count; r++)
          updates += row_updates[r];
        if (update_count != updates)
          fail($sformatf("stat_update in %0d cycles, expected %0d updates", update_count, updates));
      end
      @(negedge clk);
      active = 1'b0;
      idle_inputs();
      cycles = cycle - start_cycle;
      case_cycles += cycles;
      case_fetches += fetch_total;
      case_broadcasts += broadcasts;
      case_captures += count_captures();
      total_cycles += cycles;
    end
    if (variant_errors > 0) begin
      if (case_failures == 0)
        case_reason = $sformatf("%s: %s", variant_name, variant_reason);
      case_failures++;
      $display("- %s %s failed (%0d errors)", case_name, variant_name, variant_errors);
    end
  endtask

  task automatic begin_case(string name);
    case_name = name;
    case_variants = 0;
    case_failures = 0;
    case_cycles = 0;
    case_fetches = 0;
    case_broadcasts = 0;
    case_captures = 0;
    case_reason = "";
  endtask

  task automatic end_case();
    cases_run++;
    if (case_failures == 0) begin
      $display("LANE BENCH CASE %s pass %0d variants %0d cycles, %0d fetches, %0d broadcasts, %0d captured",
               case_name, case_variants, case_cycles, case_fetches, case_broadcasts, case_captures);
    end else begin
      cases_failed++;
      $display("LANE BENCH CASE %s fail %0d of %0d variants", case_name, case_failures, case_variants);
      $display("LANE BENCH FAIL %s %s", case_name, case_reason);
    end
  endtask

  // CASES

  // One row with one fetched pivot, then a row with no lower entries.
  task automatic case_single();
    begin_case("single");
    clear_variant();
    add_pivot(181, 0.5);
    add_upper(200, 2.0);
    add_upper(203, -1.0);
    add_upper(207, 3.0);
    add_row(200);
    add_entry(181, 6.0);
    add_entry(200, 7.0);
    add_entry(203, 2.0);
    add_entry(210, -5.0);
    add_row(204);
    add_entry(204, 4.0);
    add_entry(206, 1.0);
    run_variant("fetch");
    end_case();
  endtask

  // Hinted lower entries are fetched with no check, and the results do not depend on the hint.
  task automatic case_hint();
    begin_case("hint");
    for (int v = 0; v < 4; v++) begin
      clear_variant();
      add_pivot(161, 0.5);
      add_upper(170, 1.0);
      add_upper(208, 2.0);
      add_pivot(170, 0.25);
      add_upper(177, -2.0);
      add_upper(208, 1.0);
      add_upper(211, 1.0);
      add_pivot(177, 1.0);
      add_upper(208, -1.0);
      add_upper(209, 2.0);
      add_row(208);
      add_entry(161, 4.0, v[0]);
      add_entry(170, 8.0, v[1]);
      add_entry(177, 3.0, v[0]);
      add_entry(208, 9.0);
      add_entry(209, 1.0);
      add_entry(211, 2.0);
      word_gap = v;
      run_variant($sformatf("hints %b", v[1:0]));
    end
    end_case();
  endtask

  // LEADING PIVOTS
  // Long pivots at the start of a row keep the merge behind the fetches, so that the pivots
  // after them wait in the pivot buffer and are merged back to back. Each one updates the row's
  // columns from first_column up and skips a different one of every four.
  localparam int LEAD_FIRST = 141;
  localparam int LEAD_COUNT = 2;
  localparam int LEAD_LENGTH = 16;

  task automatic add_leads(int count, int first_column, int length);
    int column;
    for (int n = 0; n < count; n++) begin
      add_pivot(LEAD_FIRST + 4 * n, 1.0);
      column = first_column;
      for (int u = 0; u < length; u++) begin
        if ((column - first_column) % 4 == n)
          column++;
        add_upper(column, (u % 2 == 1) ? 1.0 : -1.0);
        column++;
      end
    end
  endtask

  task automatic add_lead_entries(int count);
    for (int n = 0; n < count; n++)
      add_entry(LEAD_FIRST + 4 * n, 2.0, 1'b1);
  endtask

  task automatic add_lead_columns(int first_column, int count);
    for (int column = first_column; column < first_column + count; column++)
      add_entry(column, 3.0);
  endtask

  // Pivot k has one upper entry, at column c, and the next pivot k' holds c as well, so the
  // update of a(i,c) by k' must follow the update by k closely. k' is held back by 0 to 12
  // cycles to move its update across the one by k.
  task automatic case_forward(string name, int first_kind, int last_kind, bit broadcast);
    int c;
    string place_name;
    begin_case(name);
    for (int kind = first_kind; kind <= last_kind; kind++) begin
      for (int place = 0; place < 3; place++) begin
        for (int hold = 0; hold <= 12; hold++) begin
          clear_variant();
          c = kind == 0 ? 212 : 219;
          add_leads(LEAD_COUNT, 224, LEAD_LENGTH);
          add_pivot(181, 0.5);
          add_upper(c, 3.0);
          add_pivot(185, 0.25, 1, !broadcast, hold);
          pivot_hold[pivot_count - 1] = hold;
          if (place == 1)
            add_upper(kind == 0 ? 197 : 215, 2.0);
          add_upper(c, -2.0);
          add_upper(223, 1.0);
          add_row(212);
          add_lead_entries(LEAD_COUNT);
          add_entry(181, 6.0, place != 2);
          add_entry(185, 4.0, place != 2 && !broadcast);
          add_entry(212, 9.0);
          if (kind == 1 && place == 1)
            add_entry(215, 5.0);
          if (kind == 1)
            add_entry(219, 7.0);
          add_entry(223, -3.0);
          add_lead_columns(224, LEAD_LENGTH + LEAD_COUNT);
          if (broadcast)
            word_gap = hold % 3;
          place_name = place == 0 ? "first" : (place == 1 ? "second" : "checked");
          run_variant($sformatf("c %0d %s hold %0d", c, place_name, hold));
        end
      end
    end
    end_case();
  endtask

  // Six pivots, each with one upper entry at the same column, so that the updates of that column
  // follow each other as closely as the scales between them allow.
  task automatic case_chain();
    int k;
    int c;
    begin_case("forward_chain");
    for (int gap = 0; gap <= 12; gap++) begin
      for (int place = 0; place < 2; place++) begin
        clear_variant();
        c = place == 0 ? 228 : 230;
        add_leads(LEAD_COUNT, 232, LEAD_LENGTH);
        for (int p = 0; p < 6; p++) begin
          k = 181 + 4 * p + (p % 3);
          add_pivot(k, (p % 2 == 1) ? 0.5 : 1.0);
          add_upper(c, (p % 2 == 1) ? 2.0 : -1.0);
        end
        add_row(228);
        add_lead_entries(LEAD_COUNT);
        for (int p = 0; p < 6; p++)
          add_entry(181 + 4 * p + (p % 3), 2.0 + p, p != 3);
        add_entry(228, 5.0);
        add_entry(230, 3.0);
        add_lead_columns(232, LEAD_LENGTH + LEAD_COUNT);
        pivot_gap = gap;
        run_variant($sformatf("column %0d gap %0d", c, gap));
      end
    end
    end_case();
  endtask

  localparam int STREAM_COLUMNS [12] = '{240, 241, 243, 244, 246, 249, 250, 252, 255, 257, 258, 261};

  // Pivots of 1 to 10 upper entries over the row's upper columns, each starting at or a little
  // before the last column of the one before it, so that a pivot reads slots that the previous
  // pivot has just updated. They come with every spacing from 0 to 12 cycles between words and
  // between pivots.
  // A draw whose l(i,k) or a product comes out zero or inexact is drawn again.
  task automatic build_stream(int variant, int pivots, bit broadcast, int delay);
    for (int attempt = 0; attempt < 20; attempt++) begin
      draw_stream(variant, attempt, pivots, broadcast, delay);
      if (expect_rows() == "")
        return;
    end
  endtask

  task automatic draw_stream(int variant, int attempt, int pivots, bit broadcast, int delay);
    bit held [int];
    int chosen;
    int length;
    int k;
    int start;
    int first;
    int column;
    clear_variant();
    random_state = 7919 * (variant + 1) + 104729 * attempt;
    if (!broadcast)
      add_leads(LEAD_COUNT, 262, LEAD_LENGTH);
    foreach (STREAM_COLUMNS[j])
      held[STREAM_COLUMNS[j]] = 1'b1;
    start = 0;
    for (int p = 0; p < pivots; p++) begin
      k = 201 + 6 * p;
      length = (variant + 3 * p) % 10 + 1;
      add_pivot(k, pick_recip(), p % 3, !broadcast, delay);
      chosen = 0;
      if (p + 1 < pivots && next_random(4) == 0) begin
        add_upper(201 + 6 * (p + 1), pick_factor());
        chosen++;
      end
      first = start;
      if (first > 12 - (length - chosen))
        first = 12 - (length - chosen);
      for (int j = first; j < 12 && chosen < length; j++) begin
        column = STREAM_COLUMNS[j];
        if (chosen + 1 < length && !held.exists(column - 1) && next_random(5) == 0) begin
          add_upper(column - 1, pick_factor());
          chosen++;
        end
        add_upper(column, pick_factor());
        chosen++;
        start = j - next_random(2);
      end
      if (start < 0)
        start = 0;
    end
    if (broadcast) begin
      add_pivot(223, 0.5);
      add_upper(240, 1.0);
      pivot_noise[pivot_count - 1] = 12;
      add_pivot(237, 1.0, 0);
      add_upper(241, 1.0);
      pivot_noise[pivot_count - 1] = 40 + variant % 13;
    end
    add_row(240);
    if (!broadcast)
      add_lead_entries(LEAD_COUNT);
    for (int p = 0; p < pivots; p++)
      add_entry(201 + 6 * p, pick_entry(), !broadcast && (variant % 4 != 0 || p != 3));
    foreach (STREAM_COLUMNS[j])
      add_entry(STREAM_COLUMNS[j], pick_entry());
    if (!broadcast)
      add_lead_columns(262, LEAD_LENGTH + LEAD_COUNT);
  endtask

  task automatic case_stream_fetch();
    begin_case("stream_fetch");
    for (int words = 0; words <= 12; words++) begin
      for (int pivots = 0; pivots <= 12; pivots++) begin
        build_stream(13 * words + pivots, 6, 1'b0, 0);
        word_gap = words;
        pivot_gap = pivots;
        run_variant($sformatf("word gap %0d pivot gap %0d", word_gap, pivot_gap));
      end
    end
    end_case();
  endtask

  task automatic case_stream_broadcast();
    begin_case("stream_broadcast");
    for (int gap = 0; gap <= 12; gap++) begin
      for (int mode = 0; mode < 2; mode++) begin
        build_stream(2 * gap + mode + 50, 5, 1'b1, mode == 0 ? 1 : gap);
        word_gap = mode == 0 ? gap : gap % 2;
        output_gap = 1 + mode;
        run_variant($sformatf("beat gap %0d delay %0d", word_gap, mode == 0 ? 1 : gap));
      end
    end
    end_case();
  endtask

  // A pivot broadcast while the pivot before it is still arriving, or when the pivot buffer has
  // no room for it, is not captured and must be fetched once its header has passed.
  task automatic case_broadcast_race();
    begin_case("broadcast_race");
    for (int delay = 0; delay <= 12; delay++) begin
      for (int spacing = 0; spacing < 3; spacing++) begin
        clear_variant();
        add_leads(1, 224, LEAD_LENGTH);
        add_pivot(181, 0.5);
        for (int column = 213; column <= 222; column++)
          add_upper(column, (column % 3 != 0) ? 1.0 : -2.0);
        add_pivot(185, 0.25, 2, 1'b0, delay);
        add_upper(212, -2.0);
        add_upper(214, 1.0);
        add_upper(223, 1.0);
        add_row(212);
        add_lead_entries(1);
        add_entry(181, 6.0, spacing == 2);
        add_entry(185, 4.0);
        add_entry(212, 9.0);
        for (int column = 213; column <= 223; column++)
          add_entry(column, 1.0 + column % 4);
        add_lead_columns(224, LEAD_LENGTH + 1);
        word_gap = 3 * spacing;
        run_variant($sformatf("delay %0d word gap %0d", delay, word_gap));
      end
    end
    end_case();
  endtask

  // Three rows back to back, each row's first pivots fetched while the row before it ends.
  task automatic case_rows();
    begin_case("rows");
    for (int gap = 0; gap <= 6; gap++) begin
      clear_variant();
      add_pivot(171, 0.5);
      add_upper(200, 2.0);
      add_upper(202, 1.0);
      add_upper(205, -1.0);
      add_pivot(193, 0.25);
      add_upper(199, 2.0);
      add_upper(204, 4.0);
      add_pivot(199, 1.0);
      add_upper(200, -1.0);
      add_upper(204, 1.0);
      add_upper(209, 2.0);
      add_pivot(203, 0.5);
      add_upper(204, 2.0);
      add_upper(208, 1.0);
      add_pivot(206, 2.0);
      add_upper(208, 0.5);
      add_upper(211, -1.0);
      add_row(200);
      add_entry(171, 2.0);
      add_entry(193, 4.0);
      add_entry(199, 1.0);
      add_entry(200, 6.0);
      add_entry(202, 3.0);
      add_row(204);
      add_entry(193, 8.0);
      add_entry(199, 2.0);
      add_entry(203, 3.0);
      add_entry(204, 5.0);
      add_entry(209, 1.0);
      add_row(208);
      add_entry(199, -3.0, gap[0]);
      add_entry(203, 4.0);
      add_entry(206, 1.0);
      add_entry(208, 7.0);
      add_entry(211, 2.0);
      word_gap = gap;
      pivot_gap = 6 - gap;
      load_gap = gap % 2;
      run_variant($sformatf("gap %0d", gap));
    end
    end_case();
  endtask

  // RUN

  initial begin
    $display("lane bench: MERGE_WIDTH %0d", MERGE_WIDTH);
    case_single();
    case_hint();
    case_forward("forward_diag", 0, 0, 1'b0);
    case_forward("forward_upper", 1, 1, 1'b0);
    case_forward("forward_broadcast", 0, 1, 1'b1);
    case_chain();
    case_stream_fetch();
    case_stream_broadcast();
    case_broadcast_race();
    case_rows();
    $display("lane bench: %0d cases, %0d cycles", cases_run, total_cycles);
    if (cases_failed == 0)
      $display("LANE BENCH PASS");
    else
      $display("LANE BENCH FAIL");
    $finish;
  end

endmodule

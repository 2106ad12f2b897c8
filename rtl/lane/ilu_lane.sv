// Lane partition: factors rows i with i mod 4 equal to its lane number and keeps them as pivots.
module ilu_lane #(
  parameter int MERGE_WIDTH = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out,

  // CONFIGURATION
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   cfg_lane_id,        // static, tied at the top
  /* verilator lint_on UNUSEDSIGNAL */

  // ROW LOAD
  input  logic         row_valid,
  input  logic [63:0]  row_data,           // entry, or the trailer when row_trailer is 1
  input  logic [9:0]   row_index,
  input  logic         row_block,          // block parity
  input  logic         row_first,
  input  logic         row_trailer,
  input  logic         row_hint,           // map bit of the entry's column, lower entries only
  output logic         row_done,           // pulse: a working-row buffer became free
  input  logic         row_clear,          // pulse: the current block has ended

  // PIVOT CHECK
  output logic         chk_req_valid,
  output logic [9:0]   chk_req_row,
  input  logic         chk_rsp_valid,
  input  logic         chk_rsp_done,

  // FETCH, REQUESTER SIDE
  output logic         fetch_req_valid,
  output logic [9:0]   fetch_req_row,
  output logic [3:0]   fetch_req_credit,
  input  logic         fetch_rsp_valid,
  input  logic [127:0] fetch_rsp_data,
  input  logic [1:0]   fetch_rsp_keep,
  input  logic         fetch_rsp_first,
  input  logic         fetch_rsp_last,
  output logic         fetch_crd,

  // FETCH, OWNER SIDE
  input  logic         bank_req_valid,
  input  logic [9:0]   bank_req_row,
  input  logic [3:0]   bank_req_credit,
  output logic         bank_rsp_valid,
  output logic [127:0] bank_rsp_data,
  output logic [1:0]   bank_rsp_keep,
  output logic         bank_rsp_first,
  output logic         bank_rsp_last,
  input  logic         bank_crd,

  // FINISHED ROW
  output logic         fin_req,
  input  logic         fin_gnt,
  input  logic         fin_crd,
  output logic         fin_valid,
  output logic [127:0] fin_data,
  output logic [1:0]   fin_keep,
  output logic         fin_first,
  output logic         fin_last,

  // BROADCAST
  input  logic         bcast_valid,
  input  logic [127:0] bcast_data,
  input  logic [1:0]   bcast_keep,
  input  logic         bcast_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         bcast_last,
  /* verilator lint_on UNUSEDSIGNAL */

  // RECIPROCAL
  output logic         diag_valid,
  output logic [9:0]   diag_row,
  output logic [31:0]  diag_value,
  input  logic         recip_valid,
  input  logic [31:0]  recip_value,
  input  logic         recip_bad,

  // STATUS
  output logic         stat_update,
  output logic         stat_fetch_valid,
  output logic [1:0]   stat_fetch_bank,
  output logic [7:0]   stat_fetch_cycles
);

  // RESET
  logic reset_n;

  ilu_reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(reset_n)
  );

  assign scan_out = 3'b000;

  // INPUT REGISTERS
  logic         in_row_valid;
  logic [63:0]  in_row_data;
  logic [9:0]   in_row_index;
  logic         in_row_block;
  logic         in_row_first;
  logic         in_row_trailer;
  logic         in_row_hint;
  logic         in_row_clear;
  logic         in_chk_valid;
  logic         in_chk_done;
  logic         in_fetch_valid;
  logic [127:0] in_fetch_data;
  logic [1:0]   in_fetch_keep;
  logic         in_fetch_first;
  logic         in_fetch_last;
  logic         in_bank_valid;
  logic [9:0]   in_bank_row;
  logic [3:0]   in_bank_credit;
  logic         in_bank_crd;
  logic         in_fin_gnt;
  logic         in_fin_crd;
  logic         in_bcast_valid;
  logic [127:0] in_bcast_data;
  logic [1:0]   in_bcast_keep;
  logic         in_bcast_first;
  logic         in_recip_valid;
  logic [31:0]  in_recip_value;
  logic         in_recip_bad;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_row_valid <= 1'b0;
      in_row_clear <= 1'b0;
      in_chk_valid <= 1'b0;
      in_fetch_valid <= 1'b0;
      in_bank_valid <= 1'b0;
      in_bank_crd <= 1'b0;
      in_fin_gnt <= 1'b0;
      in_fin_crd <= 1'b0;
      in_bcast_valid <= 1'b0;
      in_recip_valid <= 1'b0;
    end else begin
      in_row_valid <= row_valid;
      in_row_clear <= row_clear;
      in_chk_valid <= chk_rsp_valid;
      in_fetch_valid <= fetch_rsp_valid;
      in_bank_valid <= bank_req_valid;
      in_bank_crd <= bank_crd;
      in_fin_gnt <= fin_gnt;
      in_fin_crd <= fin_crd;
      in_bcast_valid <= bcast_valid;
      in_recip_valid <= recip_valid;
    end
    in_row_data <= row_data;
    in_row_index <= row_index;
    in_row_block <= row_block;
    in_row_first <= row_first;
    in_row_trailer <= row_trailer;
    in_row_hint <= row_hint;
    in_chk_done <= chk_rsp_done;
    in_fetch_data <= fetch_rsp_data;
    in_fetch_keep <= fetch_rsp_keep;
    in_fetch_first <= fetch_rsp_first;
    in_fetch_last <= fetch_rsp_last;
    in_bank_row <= bank_req_row;
    in_bank_credit <= bank_req_credit;
    in_bcast_data <= bcast_data;
    in_bcast_keep <= bcast_keep;
    in_bcast_first <= bcast_first;
    in_recip_value <= recip_value;
    in_recip_bad <= recip_bad;
  end

  // WORKING-ROW BUFFERS
  logic [1:0]        loaded;
  logic [1:0][9:0]   buffer_index;
  logic [1:0]        buffer_block;
  logic [1:0][3:0]   buffer_code;
  logic [1:0][7:0]   buffer_upper;
  logic [1:0][7:0]   buffer_entries;
  logic [1:0][6:0]   buffer_diagonal;
  logic [1:0][31:0]  buffer_diagonal_value;
  logic [1:0][63:0]  read_data;
  logic              stream_request;
  logic [6:0]        stream_slot;
  logic              stream_grant;
  logic              sched_read_request;
  logic [6:0]        sched_read_slot;
  logic              sched_read_grant;
  logic              mulsub_write_enable;
  logic [6:0]        mulsub_write_slot;
  logic [31:0]       mulsub_write_value;
  logic              mulsub_written_valid;
  logic [6:0]        mulsub_written_slot;
  logic [31:0]       mulsub_written_value;
  logic              finish_read_enable;
  logic [6:0]        finish_read_slot;

  // ROW SEQUENCE
  logic       parity;                  // block parity that the lane factors
  logic       factor_buffer;
  logic       factoring;
  logic       factor_start;
  logic       factor_done;
  logic [1:0] factored;
  logic [1:0] marked;
  logic       finish_buffer;
  logic       finishing;
  logic       finish_start;
  logic       finish_done;
  logic       row_factored;
  logic [6:0] pivots;
  logic       merge_idle;
  logic       merge_mark;
  logic [7:0] merge_started;
  logic       mulsub_busy;
  logic       sched_idle;
  logic       diagonal_sent;           // the factoring row's diagonal has gone for its reciprocal
  logic       diagonal_send;

  assign row_factored = buffer_code[factor_buffer] == ilu_pkg::ERR_NONE || buffer_code[factor_buffer] == ilu_pkg::ERR_STRIPE;
  assign pivots = row_factored ? buffer_diagonal[factor_buffer] : 7'd0;

  // SCHEDULING AHEAD OF FACTORING
  // The scheduler takes up the next row as soon as it has delivered every pivot of the current
  // one, so the first pivots of the next row wait in the pivot buffer while the current row ends.
  logic       schedule_buffer;         // buffer of the row that the scheduler works on
  logic       schedule_next;
  logic       schedule_start;
  logic       schedule_factored;
  logic [6:0] schedule_pivots;
  logic [7:0] schedule_started;        // headers of the scheduled row that the merge has taken
  logic [1:0] scheduled;

  assign schedule_next = factoring ? !factor_buffer : factor_buffer;
  assign schedule_factored = buffer_code[schedule_next] == ilu_pkg::ERR_NONE
                          || buffer_code[schedule_next] == ilu_pkg::ERR_STRIPE;
  assign schedule_pivots = schedule_factored ? buffer_diagonal[schedule_next] : 7'd0;
  assign schedule_start = sched_idle && loaded[schedule_next] && !factored[schedule_next]
                       && !scheduled[schedule_next] && buffer_block[schedule_next] == parity;
  assign schedule_started = (factoring && factor_buffer == schedule_buffer) ? merge_started : 8'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      schedule_buffer <= 1'b0;
      scheduled <= 2'b00;
    end else begin
      if (schedule_start) begin
        schedule_buffer <= schedule_next;
      end
      for (int b = 0; b < 2; b++) begin
        if (schedule_start && schedule_next == 1'(b)) begin
          scheduled[b] <= 1'b1;
        end else if (factor_done && factor_buffer == 1'(b)) begin
          scheduled[b] <= 1'b0;
        end
      end
    end
  end

  assign factor_start = !factoring && scheduled[factor_buffer] && !factored[factor_buffer];
  assign factor_done = factoring && merge_idle && !mulsub_busy
                    && (diagonal_sent || diagonal_send || !row_factored);

  // A finish starts early, once the factoring row's diagonal has been sent, so that the broadcast
  // grant is in place when the reciprocal returns. The finish then waits for the last update.
  assign finish_start = !finishing && (factored[finish_buffer]
                     || (factoring && factor_buffer == finish_buffer && diagonal_sent));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity <= 1'b0;
      factor_buffer <= 1'b0;
      factoring <= 1'b0;
      factored <= 2'b00;
      finish_buffer <= 1'b0;
      finishing <= 1'b0;
      row_done <= 1'b0;
    end else begin
      if (in_row_clear) begin
        parity <= !parity;
      end
      if (factor_start) begin
        factoring <= 1'b1;
      end else if (factor_done) begin
        factoring <= 1'b0;
        factor_buffer <= !factor_buffer;
      end
      if (finish_start) begin
        finishing <= 1'b1;
      end else if (finish_done) begin
        finishing <= 1'b0;
        finish_buffer <= !finish_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (factor_done && factor_buffer == 1'(b)) begin
          factored[b] <= 1'b1;
        end else if (finish_done && finish_buffer == 1'(b)) begin
          factored[b] <= 1'b0;
        end
      end
      row_done <= finish_done;
    end
  end

  always_ff @(posedge clk) begin
    if (factor_start) begin
      marked[factor_buffer] <= 1'b0;
    end else if (merge_mark) begin
      marked[factor_buffer] <= 1'b1;
    end
  end

  ilu_lane_rows u_rows (
    .clk                (clk),
    .reset_n            (reset_n),
    .load_valid         (in_row_valid),
    .load_data          (in_row_data),
    .load_index         (in_row_index),
    .load_block         (in_row_block),
    .load_first         (in_row_first),
    .load_trailer       (in_row_trailer),
    .load_hint          (in_row_hint),
    .release_valid      (finish_done),
    .release_buffer     (finish_buffer),
    .loaded             (loaded),
    .index              (buffer_index),
    .block              (buffer_block),
    .code               (buffer_code),
    .upper              (buffer_upper),
    .entries            (buffer_entries),
    .diagonal           (buffer_diagonal),
    .diagonal_value     (buffer_diagonal_value),
    .factor_buffer      (factor_buffer),
    .factor_active      (factoring),
    .stream_request     (stream_request),
    .stream_slot        (stream_slot),
    .stream_grant       (stream_grant),
    .factor_write_enable(mulsub_write_enable),
    .factor_write_slot  (mulsub_write_slot),
    .factor_write_value (mulsub_write_value),
    .schedule_buffer    (schedule_buffer),
    .schedule_request   (sched_read_request),
    .schedule_slot      (sched_read_slot),
    .schedule_grant     (sched_read_grant),
    .finish_buffer      (finish_buffer),
    .finish_read_enable (finish_read_enable),
    .finish_read_slot   (finish_read_slot),
    .read_data          (read_data)
  );

  // PIVOT ACQUISITION
  logic         head_pop;
  logic         push;
  logic [127:0] push_data;
  logic [1:0]   push_keep;
  logic         push_first;
  logic         push_last;
  logic         push_fetched;
  logic [4:0]   buffer_used;
  logic         first_compare;
  logic [1:0]   first_compare_slot;
  logic [7:0]   latency;
  logic [1:0]   latency_bank;

  ilu_lane_sched u_sched (
    .clk              (clk),
    .reset_n          (reset_n),
    .start            (schedule_start),
    .pivots           (schedule_pivots),
    .buffer           (schedule_buffer),
    .merge_started    (schedule_started),
    .idle             (sched_idle),
    .read_request     (sched_read_request),
    .read_slot        (sched_read_slot),
    .read_grant       (sched_read_grant),
    .read_data        (read_data[schedule_buffer]),
    .buffer_used      (buffer_used),
    .buffer_pop       (head_pop),
    .push             (push),
    .push_data        (push_data),
    .push_keep        (push_keep),
    .push_first       (push_first),
    .push_last        (push_last),
    .push_fetched     (push_fetched),
    .chk_req_valid    (chk_req_valid),
    .chk_req_row      (chk_req_row),
    .chk_rsp_valid    (in_chk_valid),
    .chk_rsp_done     (in_chk_done),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_row    (fetch_req_row),
    .fetch_req_credit (fetch_req_credit),
    .fetch_rsp_valid  (in_fetch_valid),
    .fetch_rsp_data   (in_fetch_data),
    .fetch_rsp_keep   (in_fetch_keep),
    .fetch_rsp_first  (in_fetch_first),
    .fetch_rsp_last   (in_fetch_last),
    .fetch_crd        (fetch_crd),
    .bcast_valid      (in_bcast_valid),
    .bcast_data       (in_bcast_data),
    .bcast_keep       (in_bcast_keep),
    .bcast_first      (in_bcast_first),
    .first_compare_slot({factor_buffer, first_compare_slot}),
    .latency          (latency),
    .latency_bank     (latency_bank)
  );

  // PIVOT BUFFER
  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_keep;
  logic         head_first;
  logic         head_last;
  logic         head_fetched;

  ilu_lane_pivot_fifo u_pivots (
    .clk         (clk),
    .reset_n     (reset_n),
    .push        (push),
    .push_data   (push_data),
    .push_keep   (push_keep),
    .push_first  (push_first),
    .push_last   (push_last),
    .push_fetched(push_fetched),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_keep   (head_keep),
    .head_first  (head_first),
    .head_last   (head_last),
    .head_fetched(head_fetched),
    .used        (buffer_used)
  );

  // MERGE
  logic        op_valid;
  logic        op_scale;
  logic [6:0]  op_slot;
  logic [31:0] op_value;
  logic [31:0] op_entry;
  logic        op_ready;
  logic        diagonal_hit;
  logic        diagonal_passed;

  ilu_lane_merge #(
    .MERGE_WIDTH(MERGE_WIDTH)
  ) u_merge (
    .clk              (clk),
    .reset_n          (reset_n),
    .start            (factor_start),
    .pivots           (pivots),
    .entries          (buffer_entries[factor_buffer]),
    .diagonal_column  (buffer_index[factor_buffer]),
    .read_request     (stream_request),
    .read_slot        (stream_slot),
    .read_grant       (stream_grant),
    .read_data        (read_data[factor_buffer]),
    .result_valid     (mulsub_write_enable),
    .result_slot      (mulsub_write_slot),
    .result_value     (mulsub_write_value),
    .written_valid    (mulsub_written_valid),
    .written_slot     (mulsub_written_slot),
    .written_value    (mulsub_written_value),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_keep        (head_keep),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_fetched     (head_fetched),
    .head_pop         (head_pop),
    .op_valid         (op_valid),
    .op_scale         (op_scale),
    .op_slot          (op_slot),
    .op_value         (op_value),
    .op_entry         (op_entry),
    .op_ready         (op_ready),
    .started          (merge_started),
    .idle             (merge_idle),
    .mark             (merge_mark),
    .diagonal_hit     (diagonal_hit),
    .diagonal_passed  (diagonal_passed),
    .first_compare    (first_compare),
    .first_compare_slot(first_compare_slot)
  );

  // MULTIPLY-SUBTRACT
  logic update_written;

  ilu_lane_mulsub u_mulsub (
    .clk           (clk),
    .reset_n       (reset_n),
    .op_valid      (op_valid),
    .op_scale      (op_scale),
    .op_slot       (op_slot),
    .op_value      (op_value),
    .op_entry      (op_entry),
    .op_ready      (op_ready),
    .write_enable  (mulsub_write_enable),
    .write_slot    (mulsub_write_slot),
    .write_value   (mulsub_write_value),
    .written_valid (mulsub_written_valid),
    .written_slot  (mulsub_written_slot),
    .written_value (mulsub_written_value),
    .busy          (mulsub_busy),
    .update_written(update_written)
  );

  // EARLY DIAGONAL
  // The diagonal goes for its reciprocal as soon as its last update is written, while the
  // row's other updates go on.
  logic [31:0] diagonal;               // current a(i,i) of the factoring row
  logic [3:0]  diagonal_due;           // updates of the diagonal queued or in the pipeline
  logic        diagonal_write;
  logic        diagonal_final;
  logic        recip_waiting;
  logic        recip_buffer;
  logic [1:0]  recip_ready;
  logic [1:0][31:0] recip_values;
  logic [1:0]  recip_bads;

  assign diagonal_write = mulsub_write_enable && mulsub_write_slot == buffer_diagonal[factor_buffer];
  assign diagonal_final = diagonal_passed
                       && (diagonal_due == 4'd0 || (diagonal_due == 4'd1 && diagonal_write));
  assign diagonal_send = factoring && row_factored && !diagonal_sent && diagonal_final && !recip_waiting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      diagonal_sent <= 1'b0;
      diagonal_due <= 4'd0;
      recip_waiting <= 1'b0;
      recip_ready <= 2'b00;
      diag_valid <= 1'b0;
    end else begin
      if (factor_start) begin
        diagonal_sent <= 1'b0;
        diagonal_due <= 4'd0;
        recip_ready[factor_buffer] <= 1'b0;
      end else begin
        diagonal_sent <= diagonal_sent || diagonal_send;
        diagonal_due <= diagonal_due + {3'd0, diagonal_hit} - {3'd0, diagonal_write};
      end
      if (diagonal_send) begin
        recip_waiting <= 1'b1;
      end else if (in_recip_valid) begin
        recip_waiting <= 1'b0;
        recip_ready[recip_buffer] <= 1'b1;
      end
      diag_valid <= diagonal_send;
    end
  end

  always_ff @(posedge clk) begin
    if (factor_start) begin
      diagonal <= buffer_diagonal_value[factor_buffer];
    end else if (diagonal_write) begin
      diagonal <= mulsub_write_value;
    end
    if (diagonal_send) begin
      recip_buffer <= factor_buffer;
      diag_row <= buffer_index[factor_buffer];
      diag_value <= diagonal_write ? mulsub_write_value : diagonal;
    end
    if (in_recip_valid) begin
      recip_values[recip_buffer] <= in_recip_value;
      recip_bads[recip_buffer] <= in_recip_bad;
    end
  end

  // FINISH AND BROADCAST
  logic        directory_write;
  logic [31:0] directory_recip;
  logic        directory_mark;
  logic        directory_kept;
  logic        beat_write;
  logic [127:0] sent_data;
  logic [1:0]  sent_keep;

  ilu_lane_finish u_finish (
    .clk            (clk),
    .reset_n        (reset_n),
    .start          (finish_start),
    .row_index      (buffer_index[finish_buffer]),
    .row_code       (buffer_code[finish_buffer]),
    .row_upper      (buffer_upper[finish_buffer]),
    .row_entries    (buffer_entries[finish_buffer]),
    .row_diagonal   (buffer_diagonal[finish_buffer]),
    .row_marked     (marked[finish_buffer]),
    .row_complete   (factored[finish_buffer]),
    .done           (finish_done),
    .read_enable    (finish_read_enable),
    .read_slot      (finish_read_slot),
    .read_data      (read_data[finish_buffer]),
    .recip_ready    (recip_ready[finish_buffer] || (in_recip_valid && recip_buffer == finish_buffer)),
    .recip_value    (recip_values[finish_buffer]),
    .recip_bad      (recip_bads[finish_buffer]),
    .directory_write(directory_write),
    .directory_recip(directory_recip),
    .directory_mark (directory_mark),
    .directory_kept (directory_kept),
    .beat_write     (beat_write),
    .sent_data      (sent_data),
    .sent_keep      (sent_keep),
    .fin_req        (fin_req),
    .fin_gnt        (in_fin_gnt),
    .fin_crd        (in_fin_crd),
    .fin_valid      (fin_valid),
    .fin_data       (fin_data),
    .fin_keep       (fin_keep),
    .fin_first      (fin_first),
    .fin_last       (fin_last)
  );

  // BANK AND DIRECTORY
  ilu_lane_bank u_bank (
    .clk              (clk),
    .reset_n          (reset_n),
    .clear            (in_row_clear),
    .directory_write  (directory_write),
    .directory_row    (buffer_index[finish_buffer]),
    .directory_upper  (buffer_upper[finish_buffer]),
    .directory_entries(buffer_entries[finish_buffer]),
    .directory_recip  (directory_recip),
    .directory_mark   (directory_mark),
    .directory_kept   (directory_kept),
    .beat_write       (beat_write),
    .beat_data        (sent_data),
    .beat_keep        (sent_keep),
    .request_valid    (in_bank_valid),
    .request_row      (in_bank_row),
    .request_credit   (in_bank_credit),
    .credit           (in_bank_crd),
    .response_valid   (bank_rsp_valid),
    .response_data    (bank_rsp_data),
    .response_keep    (bank_rsp_keep),
    .response_first   (bank_rsp_first),
    .response_last    (bank_rsp_last)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_update <= 1'b0;
      stat_fetch_valid <= 1'b0;
    end else begin
      stat_update <= update_written;
      stat_fetch_valid <= first_compare;
    end
    stat_fetch_bank <= latency_bank;
    stat_fetch_cycles <= latency;
  end

endmodule

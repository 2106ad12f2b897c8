// Factored-row bank and row directory, with the owner's side of a pivot fetch.
module ilu_lane_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clear,              // pulse: block ended, write pointer back to 0

  // DIRECTORY WRITE OF A FINISHED ROW
  input  logic         directory_write,
  input  logic [9:0]   directory_row,
  input  logic [7:0]   directory_upper,
  input  logic [7:0]   directory_entries,
  input  logic [31:0]  directory_recip,
  input  logic         directory_mark,
  input  logic         directory_kept,

  // BROADCAST BEATS OF THAT ROW
  input  logic         beat_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] beat_data,          // end-of-row bits are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   beat_keep,

  // FETCH, OWNER SIDE
  input  logic         request_valid,
  input  logic [9:0]   request_row,
  input  logic [3:0]   request_credit,
  input  logic         credit,
  output logic         response_valid,
  output logic [127:0] response_data,
  output logic [1:0]   response_keep,
  output logic         response_first,
  output logic         response_last
);

  // WRITE POINTER AND CURRENT ROW
  logic [9:0]  allocate_pointer;       // first free entry
  logic [9:0]  write_pointer;          // next entry of the row being written
  logic [7:0]  write_left;
  logic [9:0]  write_row;
  logic [63:0] carry;                  // low half of a word whose high half is still to come

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      allocate_pointer <= 10'd0;
    end else if (directory_write && directory_kept) begin
      allocate_pointer <= allocate_pointer + 10'd1 + {2'b00, directory_upper};
    end
  end

  // BANK WRITES
  logic [1:0]   beat_count;
  logic [1:0]   write_count;
  logic [63:0]  entry0;
  logic [63:0]  entry1;
  logic [8:0]   word0;
  logic [8:0]   word1;
  logic [1:0]   bank_write;
  logic [1:0][7:0]   bank_write_address;
  logic [1:0][127:0] bank_write_data;

  assign beat_count = {1'b0, beat_keep[0]} + {1'b0, beat_keep[1]};
  assign write_count = !beat_write ? 2'd0 : ({6'd0, beat_count} > write_left ? write_left[1:0] : beat_count);
  assign entry0 = {16'd0, beat_data[47:0]};
  assign entry1 = {16'd0, beat_data[111:64]};
  assign word0 = write_pointer[9:1];
  assign word1 = word0 + 9'd1;

  always_comb begin
    bank_write = 2'b00;
    bank_write_address = '0;
    bank_write_data = '0;
    if (write_count != 2'd0) begin
      bank_write[word0[0]] = 1'b1;
      bank_write_address[word0[0]] = word0[8:1];
      if (!write_pointer[0]) begin
        bank_write_data[word0[0]] = {write_count == 2'd2 ? entry1 : 64'd0, entry0};
      end else begin
        bank_write_data[word0[0]] = {entry0, carry};
        if (write_count == 2'd2) begin
          bank_write[word1[0]] = 1'b1;
          bank_write_address[word1[0]] = word1[8:1];
          bank_write_data[word1[0]] = {64'd0, entry1};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_left <= 8'd0;
    end else if (directory_write) begin
      write_left <= directory_kept ? directory_upper + 8'd1 : 8'd0;
    end else begin
      write_left <= write_left - {6'd0, write_count};
    end
  end

  always_ff @(posedge clk) begin
    if (directory_write) begin
      write_pointer <= allocate_pointer;
      write_row <= directory_row;
    end else begin
      write_pointer <= write_pointer + {8'd0, write_count};
    end
    if (write_count == 2'd1 && !write_pointer[0]) begin
      carry <= entry0;
    end else if (write_count == 2'd2 && write_pointer[0]) begin
      carry <= entry1;
    end
  end

  // FETCH REQUEST AND CREDITS
  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    DATA
  } state_t;

  state_t      state;
  logic        request_pending;
  logic [9:0]  fetch_row;
  logic [3:0]  credits;
  logic        directory_read;
  logic        read_issue;

  logic [9:0]  held_row;

  assign fetch_row = request_valid ? request_row : held_row;
  assign directory_read = state == IDLE && (request_valid || request_pending) && !directory_write
                       && !(write_left != 8'd0 && write_row == fetch_row);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_pending <= 1'b0;
    end else begin
      request_pending <= (request_valid || request_pending) && !directory_read;
    end
    if (request_valid) begin
      held_row <= request_row;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      credits <= request_credit;
    end else begin
      credits <= credits + {3'd0, credit && (request_pending || state != IDLE)}
                         - {3'd0, state == HEADER} - {3'd0, read_issue};
    end
  end

  // DIRECTORY
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] directory_data;         // bits 63:60 spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] directory_word;

  assign directory_word = {4'd0, directory_kept, directory_mark, directory_recip,
                           directory_entries, directory_upper, allocate_pointer};

  ilu_sram_256x64 u_directory (
    .clk       (clk),
    .enable    (directory_write || directory_read),
    .write     (directory_write),
    .address   (directory_write ? directory_row[9:2] : fetch_row[9:2]),
    .write_data(directory_word),
    .read_data (directory_data)
  );

  logic [9:0]  stored_start;
  logic [7:0]  stored_upper;
  logic [7:0]  stored_entries;
  logic [31:0] stored_recip;
  logic        stored_mark;
  logic        stored_kept;
  logic [7:0]  upper_follow;

  assign stored_start = directory_data[9:0];
  assign stored_upper = directory_data[17:10];
  assign stored_entries = directory_data[25:18];
  assign stored_recip = directory_data[57:26];
  assign stored_mark = directory_data[58];
  assign stored_kept = directory_data[59];
  assign upper_follow = stored_kept ? stored_upper : 8'd0;

  // BANK READS
  logic [9:0] next_entry;
  logic [7:0] remaining;
  logic [9:0] read_entry;
  logic [7:0] read_remaining;
  logic [3:0] read_credits;
  logic [8:0] read_word0;
  logic [7:0] read_word1_address;

  assign read_entry = state == HEADER ? stored_start + 10'd1 : next_entry;
  assign read_remaining = state == HEADER ? upper_follow : remaining;
  assign read_credits = (state == HEADER ? credits - 4'd1 : credits) + {3'd0, credit};
  assign read_issue = (state == HEADER || state == DATA) && read_remaining != 8'd0
                   && read_credits != 4'd0 && bank_write == 2'b00;
  assign read_word0 = read_entry[9:1];
  assign read_word1_address = read_word0[8:1] + {7'd0, read_word0[0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (directory_read) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          state <= (upper_follow == 8'd0 || (read_issue && upper_follow <= 8'd2)) ? IDLE : DATA;
        end
        DATA: begin
          if (read_issue && remaining <= 8'd2) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      next_entry <= read_entry + 10'd2;
      remaining <= read_remaining - 8'd2;
    end else if (state == HEADER) begin
      next_entry <= read_entry;
      remaining <= read_remaining;
    end
  end

  // BANK MEMORIES, CONSECUTIVE WORDS ALTERNATING
  logic [1:0][127:0] bank_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ilu_sram_256x128 u_bank (
      .clk       (clk),
      .enable    (bank_write[b] || read_issue),
      .write     (bank_write[b]),
      .address   (bank_write[b] ? bank_write_address[b] : (read_word0[0] == 1'(b) ? read_word0[8:1] : read_word1_address)),
      .write_data(bank_write_data[b]),
      .read_data (bank_data[b])
    );
  end

  // RESPONSE
  logic       landing;
  logic       landing_odd;
  logic       landing_bank;
  logic       landing_last;
  logic [1:0] landing_keep;
  logic [127:0] low_word;
  logic [63:0] high_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      landing <= 1'b0;
    end else begin
      landing <= read_issue;
    end
    landing_odd <= read_entry[0];
    landing_bank <= read_word0[0];
    landing_last <= read_remaining <= 8'd2;
    landing_keep <= read_remaining >= 8'd2 ? 2'b11 : 2'b01;
  end

  assign low_word = bank_data[landing_bank];
  assign high_word = bank_data[!landing_bank][63:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= state == HEADER || landing;
    end
    if (state == HEADER) begin
      response_data <= {68'd0, stored_kept, stored_mark, upper_follow, stored_entries, held_row, stored_recip};
      response_keep <= 2'b00;
      response_first <= 1'b1;
      response_last <= upper_follow == 8'd0;
    end else begin
      response_data <= landing_odd ? {high_word[63:0], low_word[127:64]} : low_word;
      response_keep <= landing_keep;
      response_first <= 1'b0;
      response_last <= landing_last;
    end
  end

endmodule

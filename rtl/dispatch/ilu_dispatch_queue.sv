// Row queue: 512 words in two single-port SRAMs, even and odd, with a short head FIFO.
module ilu_dispatch_queue (
  input  logic        clk,
  input  logic        reset_n,

  // WRITE SIDE
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_ready,

  // READ SIDE
  output logic        head_valid,
  output logic [62:0] head_data,          // bit 63 of a queued word is always zero
  input  logic        head_pop
);

  localparam int HEAD_DEPTH = 4;

  // SRAM STATE
  logic [8:0]  write_pointer_q;
  logic [8:0]  read_pointer_q;
  logic [9:0]  stored_q;
  logic        empty_q;
  logic        full_q;
  logic        read_pending_q;
  logic        read_bank_q;

  // HEAD FIFO
  logic [62:0] head_q [HEAD_DEPTH];
  logic [1:0]  head_write_q;
  logic [1:0]  head_read_q;
  logic [2:0]  head_count_q;

  // WRITE AND READ DECISIONS
  // A write goes straight to the head FIFO while the SRAMs hold nothing and no read is
  // on its way. A write takes its bank first, and a read of the same bank waits.
  logic bypass;
  logic write_sram;
  logic read_room;
  logic read_sram;
  logic push;

  assign bypass = empty_q && !read_pending_q && head_count_q != 3'(HEAD_DEPTH);
  assign write_ready = bypass || !full_q;
  assign write_sram = write_valid && !bypass && !full_q;
  assign read_room = 3'(head_count_q + 3'(read_pending_q)) < 3'(HEAD_DEPTH);
  assign read_sram = !empty_q && read_room && !(write_sram && write_pointer_q[0] == read_pointer_q[0]);
  assign push = read_pending_q || (write_valid && bypass);

  // SRAMS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data [2];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_sram && write_pointer_q[0] == 1'(b);
    assign bank_read = read_sram && read_pointer_q[0] == 1'(b);

    ilu_sram_256x64 u_sram (
      .clk       (clk),
      .enable    (bank_write || bank_read),
      .write     (bank_write),
      .address   (bank_write ? write_pointer_q[8:1] : read_pointer_q[8:1]),
      .write_data(write_data),
      .read_data (read_data[b])
    );
  end

  // POINTERS AND COUNTS
  logic [9:0] stored_next;

  assign stored_next = stored_q + 10'(write_sram) - 10'(read_sram);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      empty_q <= 1'b1;
      full_q <= 1'b0;
      read_pending_q <= 1'b0;
      head_write_q <= '0;
      head_read_q <= '0;
      head_count_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 9'(write_sram);
      read_pointer_q <= read_pointer_q + 9'(read_sram);
      stored_q <= stored_next;
      empty_q <= stored_next == '0;
      full_q <= stored_next == 10'd512;
      read_pending_q <= read_sram;
      head_write_q <= head_write_q + 2'(push);
      head_read_q <= head_read_q + 2'(head_pop);
      head_count_q <= head_count_q + 3'(push) - 3'(head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_sram) begin
      read_bank_q <= read_pointer_q[0];
    end
    if (push) begin
      head_q[head_write_q] <= read_pending_q ? read_data[read_bank_q][62:0] : write_data[62:0];
    end
  end

  assign head_valid = head_count_q != '0;
  assign head_data = head_q[head_read_q];

endmodule

// Two working-row buffers: one loads from dispatch while the other is factored and broadcast.
module ilu_lane_rows (
  input  logic              clk,
  input  logic              reset_n,

  // ROW LOAD
  input  logic              load_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       load_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]        load_index,
  input  logic              load_block,
  input  logic              load_first,
  input  logic              load_trailer,
  input  logic              load_hint,

  // BUFFER STATE
  input  logic              release_valid,      // pulse: the finishing buffer is free again
  input  logic              release_buffer,
  output logic [1:0]        loaded,
  output logic [1:0][9:0]   index,
  output logic [1:0]        block,
  output logic [1:0][3:0]   code,
  output logic [1:0][7:0]   upper,
  output logic [1:0][7:0]   entries,
  output logic [1:0][6:0]   diagonal,
  output logic [1:0][31:0]  diagonal_value,     // a(i,i) as loaded

  // FACTORING BUFFER
  input  logic              factor_buffer,
  input  logic              factor_active,
  input  logic              stream_request,
  input  logic [6:0]        stream_slot,
  output logic              stream_grant,
  input  logic              factor_write_enable,
  input  logic [6:0]        factor_write_slot,
  input  logic [31:0]       factor_write_value,

  // SCHEDULED BUFFER
  input  logic              schedule_buffer,
  input  logic              schedule_request,
  input  logic [6:0]        schedule_slot,
  output logic              schedule_grant,

  // FINISHING BUFFER
  input  logic              finish_buffer,
  input  logic              finish_read_enable,
  input  logic [6:0]        finish_read_slot,

  // READ DATA, ONE CYCLE AFTER THE READ
  output logic [1:0][63:0]  read_data
);

  // LOAD POSITION
  logic       load_buffer;
  logic [6:0] load_slot;
  logic       entry_write;

  assign entry_write = load_valid && !load_trailer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_buffer <= 1'b0;
    end else if (load_valid && load_trailer) begin
      load_buffer <= !load_buffer;
    end
    if (load_valid && load_first) begin
      load_slot <= 7'd1;
    end else if (entry_write) begin
      load_slot <= load_slot + 7'd1;
    end
  end

  logic [6:0] write_slot;

  assign write_slot = load_first ? 7'd0 : load_slot;

  // TRAILER AND STATE
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!reset_n) begin
        loaded[b] <= 1'b0;
      end else if (load_valid && load_trailer && load_buffer == 1'(b)) begin
        loaded[b] <= 1'b1;
      end else if (release_valid && release_buffer == 1'(b)) begin
        loaded[b] <= 1'b0;
      end
      if (load_valid && load_trailer && load_buffer == 1'(b)) begin
        index[b] <= load_index;
        block[b] <= load_block;
        code[b] <= load_data[ilu_pkg::T_CODE_LSB +: 4];
        upper[b] <= load_data[ilu_pkg::T_UPPER_LSB +: 8];
        entries[b] <= load_data[ilu_pkg::T_COUNT_LSB +: 8];
        diagonal[b] <= load_data[ilu_pkg::T_DIAG_LSB +: 7];
      end
    end
  end

  // LOADED DIAGONAL
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (entry_write && load_buffer == 1'(b) && load_data[41:32] == load_index) begin
        diagonal_value[b] <= load_data[31:0];
      end
    end
  end

  // READ PORTS
  // On the factoring buffer the scheduler goes ahead of the merge's stream, which has a queue
  // to cover the lost cycle. Elsewhere the finish goes first, though it never reads the buffer
  // that the scheduler walks.
  logic schedule_on_factor;
  logic finish_on_schedule;

  assign schedule_on_factor = factor_active && schedule_buffer == factor_buffer;
  assign finish_on_schedule = finish_read_enable && finish_buffer == schedule_buffer && !schedule_on_factor;
  assign stream_grant = factor_active && !(schedule_on_factor && schedule_request);
  assign schedule_grant = !finish_on_schedule;

  // ENTRY MEMORIES
  // Hints sit in bit 49, and the multiply-subtract writes the value bits alone, so that an
  // update never erases a hint that the scheduler has still to read.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic        loading;
    logic        factoring;
    logic        scheduling;
    logic        finishing;
    logic        entry_write_enable;
    logic [6:0]  entry_write_slot;
    logic [63:0] entry_write_data;
    logic        entry_read_enable;
    logic [6:0]  entry_read_slot;

    assign loading = entry_write && load_buffer == 1'(b);
    assign factoring = factor_active && factor_buffer == 1'(b);
    assign scheduling = schedule_request && schedule_grant && schedule_buffer == 1'(b);
    assign finishing = finish_read_enable && finish_buffer == 1'(b);
    assign entry_write_enable = loading || (factoring && factor_write_enable);
    assign entry_write_slot = loading ? write_slot : factor_write_slot;
    assign entry_write_data = loading ? {14'd0, load_hint, load_data[48:0]} : {32'd0, factor_write_value};

    always_comb begin
      if (factoring) begin
        entry_read_enable = scheduling || stream_request;
        entry_read_slot = scheduling ? schedule_slot : stream_slot;
      end else begin
        entry_read_enable = scheduling || finishing;
        entry_read_slot = finishing ? finish_read_slot : schedule_slot;
      end
    end

    ilu_regfile_128x64 u_entries (
      .clk          (clk),
      .read_enable  (entry_read_enable),
      .read_address (entry_read_slot),
      .read_data    (read_data[b]),
      .write_enable (entry_write_enable),
      .write_address(entry_write_slot),
      .write_data   (entry_write_data),
      .write_mask   ({{32{loading}}, 32'hffff_ffff})
    );
  end

endmodule

// Two working-row buffers: one loads from dispatch while the other is factored and broadcast.
module ilu_lane_rows (
  input  logic              clk,
  input  logic              reset_n,

  // ROW LOAD
  input  logic              load_valid,
  input  logic [63:0]       load_data,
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
  input  logic              factor_buffer_next,  // value of factor_buffer in the next cycle
  input  logic              factor_active,
  output logic [127:0][9:0] factor_columns,
  input  logic              factor_read_enable,
  input  logic [6:0]        factor_read_slot,
  output logic [63:0]       factor_read_data,
  input  logic              factor_write_enable,
  input  logic [6:0]        factor_write_slot,
  input  logic [63:0]       factor_write_data,

  // SCHEDULED BUFFER
  input  logic              schedule_buffer_next,
  output logic [127:0][9:0] schedule_columns,
  output logic [127:0]      schedule_hints,

  // FINISHING BUFFER
  input  logic              finish_buffer,
  input  logic              finish_read_enable,
  input  logic [6:0]        finish_read_slot,
  output logic [63:0]       finish_read_data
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

  // COLUMNS AND HINTS FOR THE MERGE
  logic [1:0][127:0][9:0] columns;
  logic [1:0][127:0]      hints;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (entry_write && load_buffer == 1'(b)) begin
        columns[b][write_slot] <= load_data[41:32];
        hints[b][write_slot] <= load_hint;
      end
    end
  end

  // The select is copied eight times, each copy driving sixteen slots, to keep its fanout off the merge's path.
  logic [7:0] select_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_copy <= 8'h00;
    end else begin
      select_copy <= {8{factor_buffer_next}};
    end
  end

  always_comb begin
    for (int slot = 0; slot < 128; slot++) begin
      factor_columns[slot] = columns[select_copy[slot / 16]][slot];
    end
  end

  logic [7:0] schedule_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      schedule_copy <= 8'h00;
    end else begin
      schedule_copy <= {8{schedule_buffer_next}};
    end
  end

  always_comb begin
    for (int slot = 0; slot < 128; slot++) begin
      schedule_columns[slot] = columns[schedule_copy[slot / 16]][slot];
      schedule_hints[slot] = hints[schedule_copy[slot / 16]][slot];
    end
  end

  // ENTRY MEMORIES
  logic [1:0][63:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       loading;
    logic       factoring;
    logic       entry_write_enable;
    logic [6:0] entry_write_slot;
    logic [63:0] entry_write_data;

    assign loading = entry_write && load_buffer == 1'(b);
    assign factoring = factor_active && factor_buffer == 1'(b);
    assign entry_write_enable = loading || (factoring && factor_write_enable);
    assign entry_write_slot = loading ? write_slot : factor_write_slot;
    assign entry_write_data = loading ? load_data : factor_write_data;

    ilu_regfile_128x64 u_entries (
      .clk          (clk),
      .read_enable  (factoring ? factor_read_enable : (finish_buffer == 1'(b) && finish_read_enable)),
      .read_address (factoring ? factor_read_slot : finish_read_slot),
      .read_data    (read_data[b]),
      .write_enable (entry_write_enable),
      .write_address(entry_write_slot),
      .write_data   (entry_write_data)
    );
  end

  assign factor_read_data = read_data[factor_buffer];
  assign finish_read_data = read_data[finish_buffer];

endmodule

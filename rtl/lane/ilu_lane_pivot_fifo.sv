// Pivot buffer: sixteen words of pivot row in flip-flops ahead of the merge.
module ilu_lane_pivot_fifo (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [1:0]   push_keep,
  input  logic         push_first,
  input  logic         push_last,
  input  logic         push_fetched,

  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [1:0]   head_keep,
  output logic         head_first,
  output logic         head_last,
  output logic         head_fetched,

  output logic [4:0]   used
);

  localparam int DEPTH = 16;

  logic [127:0] data [DEPTH];
  logic [1:0]   keep [DEPTH];
  logic [DEPTH-1:0] first;
  logic [DEPTH-1:0] last;
  logic [DEPTH-1:0] fetched;
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      data[write_pointer] <= push_data;
      keep[write_pointer] <= push_keep;
      first[write_pointer] <= push_first;
      last[write_pointer] <= push_last;
      fetched[write_pointer] <= push_fetched;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      used <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      used <= used + {4'd0, push} - {4'd0, pop};
    end
  end

  assign head_valid = used != 5'd0;
  assign head_data = data[read_pointer];
  assign head_keep = keep[read_pointer];
  assign head_first = first[read_pointer];
  assign head_last = last[read_pointer];
  assign head_fetched = fetched[read_pointer];

endmodule

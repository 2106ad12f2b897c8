// Status and performance registers on the core clock, read and written from the ring.
module ilu_core_regs (
  input  logic        clk,
  input  logic        rst_n,               // rst_n alone, so that the values survive a core reset
  input  logic        pin_rst_n,           // rst_n at the pin, not synchronized
  input  logic        core_active,         // core domain out of reset
  input  logic        ring_seen_active,    // the ring's view of core_active, asynchronous

  // RING CROSSING
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [1:0]  wdata,                // bits 31 and 0 of the ring's write data
  output logic        ack,
  output logic        aborted,             // with ack: not carried out, the core was reset
  output logic [31:0] rdata,

  // LANE STATUS, INDEXED BY LANE
  input  logic [3:0]  stat_update,
  input  logic [3:0]  stat_fetch_valid,
  input  logic [7:0]  stat_fetch_bank,
  input  logic [31:0] stat_fetch_cycles,

  // DISPATCH STATUS
  input  logic        stat_in_beat,
  input  logic        stat_out_beat,
  input  logic        stat_out_row,
  input  logic        stat_dropped,
  input  logic        stat_error_valid,
  input  logic [3:0]  stat_error_code,
  input  logic [9:0]  stat_error_row
);

  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CYCLES = 8'h05;
  localparam logic [7:0] ADDR_UPDATES = 8'h06;
  localparam logic [7:0] ADDR_ROWS = 8'h07;
  localparam logic [7:0] ADDR_DROPPED = 8'h08;
  localparam logic [7:0] ADDR_PERF = 8'h09;
  localparam logic [31:0] COUNT_MAX = 32'hffffffff;

  // STATUS INPUT REGISTERS
  logic [3:0]  update_q;
  logic [3:0]  fetch_valid_q;
  logic [7:0]  fetch_bank_q;
  logic [31:0] fetch_cycles_q;
  logic        in_beat_q;
  logic        out_beat_q;
  logic        out_row_q;
  logic        dropped_q;
  logic        error_valid_q;
  logic [3:0]  error_code_q;
  logic [9:0]  error_row_q;
  logic [3:0]  drop_hold_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= 4'd0;
      fetch_valid_q <= 4'd0;
      in_beat_q <= 1'b0;
      out_beat_q <= 1'b0;
      out_row_q <= 1'b0;
      error_valid_q <= 1'b0;
    end else begin
      update_q <= stat_update;
      fetch_valid_q <= stat_fetch_valid;
      in_beat_q <= stat_in_beat;
      out_beat_q <= stat_out_beat;
      out_row_q <= stat_out_row;
      error_valid_q <= stat_error_valid;
    end
  end

  // Dispatch reports a beat taken at the first edge of a reset one cycle after that edge,
  // and rst_n may reach dispatch up to two cycles after this block, so a short rst_n can
  // have ended here by then. rst_n clears DROPPED and such a beat is not counted, so this
  // flag stays in reset until the fourth edge after the pin rises, two edges after the
  // other registers. The stages take the pin at their reset inputs, as a reset
  // synchronizer does.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      drop_hold_n <= 4'b0000;
    end else begin
      drop_hold_n <= {drop_hold_n[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !drop_hold_n[3]) begin
      dropped_q <= 1'b0;
    end else begin
      dropped_q <= stat_dropped;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank_q <= stat_fetch_bank;
    fetch_cycles_q <= stat_fetch_cycles;
    error_code_q <= stat_error_code;
    error_row_q <= stat_error_row;
  end

  // RING ACCESS
  // After a core reset, requests are taken only once the ring has seen that reset begin
  // and end. A request that the ring raised before it saw a short reset is then aborted,
  // and is never carried out after the reset.
  logic fire;
  logic status_clear;
  logic perf_clear;
  logic ring_active_level;
  logic core_active_q;
  logic ring_saw_reset;
  logic ring_released;

  ilu_sync u_ring_view_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (ring_seen_active),
    .q    (ring_active_level)
  );

  always_ff @(posedge clk) begin
    core_active_q <= core_active;
    if (!core_active && core_active_q) begin
      ring_saw_reset <= 1'b0;
    end else if (!ring_active_level) begin
      ring_saw_reset <= 1'b1;
    end
  end

  assign ring_released = core_active && ring_saw_reset && ring_active_level;

  ilu_handshake_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (ring_released),
    .req    (req),
    .fire   (fire),
    .ack    (ack),
    .aborted(aborted)
  );

  assign status_clear = fire && write && address == ADDR_STATUS && wdata[1];

  // The counter clear is registered, because it resets some 200 flip-flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perf_clear <= 1'b0;
    end else begin
      perf_clear <= fire && write && address == ADDR_PERF && wdata[0];
    end
  end

  // STATUS
  logic       error_sticky;
  logic [3:0] error_code;
  logic [9:0] error_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sticky <= 1'b0;
      error_code <= 4'd0;
      error_row <= 10'd0;
    end else if (error_valid_q && (!error_sticky || status_clear)) begin
      error_sticky <= 1'b1;
      error_code <= error_code_q;
      error_row <= error_row_q;
    end else if (status_clear) begin
      error_sticky <= 1'b0;
      error_code <= 4'd0;
      error_row <= 10'd0;
    end
  end

  // CYCLES
  // The elapsed count includes both end cycles. An input and an output beat in the same
  // cycle read as 1.
  logic        timing;
  logic [31:0] elapsed;
  logic [31:0] elapsed_now;
  logic [31:0] cycles;
  logic        elapsed_full;       // elapsed has reached COUNT_MAX

  always_comb begin
    if (timing) begin
      elapsed_now = elapsed_full ? COUNT_MAX : elapsed + 32'd1;
    end else begin
      elapsed_now = {31'd0, in_beat_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || perf_clear) begin
      timing <= 1'b0;
      elapsed <= 32'd0;
      elapsed_full <= 1'b0;
      cycles <= 32'd0;
    end else begin
      if (in_beat_q) begin
        timing <= 1'b1;
      end
      elapsed <= elapsed_now;
      elapsed_full <= timing && (elapsed_full || elapsed == COUNT_MAX - 32'd1);
      if (out_beat_q && (timing || in_beat_q)) begin
        cycles <= elapsed_now;
      end
    end
  end

  // EVENT COUNTERS
  logic [31:0] updates;
  logic [31:0] rows;
  logic [31:0] dropped;
  logic [2:0]  update_step;
  logic [32:0] updates_sum;

  assign update_step = {2'd0, update_q[0]} + {2'd0, update_q[1]} + {2'd0, update_q[2]} + {2'd0, update_q[3]};
  assign updates_sum = {1'b0, updates} + {30'd0, update_step};

  always_ff @(posedge clk) begin
    if (!rst_n || perf_clear) begin
      updates <= 32'd0;
      rows <= 32'd0;
      dropped <= 32'd0;
    end else begin
      updates <= updates_sum[32] ? COUNT_MAX : updates_sum[31:0];
      if (out_row_q && rows != COUNT_MAX) begin
        rows <= rows + 32'd1;
      end
      if (dropped_q && dropped != COUNT_MAX) begin
        dropped <= dropped + 32'd1;
      end
    end
  end

  // FETCH LATENCY TABLE
  // Each lane writes only its own four entries.
  logic [7:0] fetch_max [16];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (!rst_n || perf_clear) begin
          fetch_max[4 * lane + bank] <= 8'd0;
        end else if (fetch_valid_q[lane] && fetch_bank_q[2 * lane +: 2] == bank[1:0]
                     && fetch_cycles_q[8 * lane +: 8] > fetch_max[4 * lane + bank]) begin
          fetch_max[4 * lane + bank] <= fetch_cycles_q[8 * lane +: 8];
        end
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDR_STATUS:  read_value = {error_sticky, 11'd0, error_code, 6'd0, error_row};
      ADDR_CYCLES:  read_value = cycles;
      ADDR_UPDATES: read_value = updates;
      ADDR_ROWS:    read_value = rows;
      ADDR_DROPPED: read_value = dropped;
      default:      read_value = 32'd0;
    endcase
    if (address[7:4] == 4'h1) begin
      read_value = {24'd0, fetch_max[address[3:0]]};
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      rdata <= read_value;
    end
  end

endmodule

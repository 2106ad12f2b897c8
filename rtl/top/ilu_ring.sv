// Register ring with its own registers and the crossings to the PLL and core registers.
module ilu_ring (
  input  logic        clk,
  input  logic        rst_n,               // ring_rst_n, synchronized
  input  logic        pll_rst_n,           // rst_n synchronized to this clock

  // RING PORTS
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // STATE OF THE OTHER DOMAINS
  output logic        control_core_reset,
  input  logic        pll_lock,            // asynchronous
  input  logic        core_active,         // core domain out of reset, asynchronous
  output logic        core_seen_active,    // this domain's view of core_active

  // PLL REGISTER CROSSING
  output logic        pll_req,
  output logic        pll_write,
  output logic [6:0]  pll_wdata,           // enable, divider
  input  logic        pll_ack,
  input  logic        pll_aborted,
  input  logic [6:0]  pll_rdata,

  // CORE REGISTER CROSSING
  output logic        core_req,
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [1:0]  core_wdata,          // write data bits 31 and 0, all that core registers take
  input  logic        core_ack,
  input  logic        core_aborted,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h494c5530;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_PLL = 8'h02;
  localparam logic [7:0] ADDR_LOCK = 8'h03;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd1;
  localparam logic [1:0] STATUS_ABORTED = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // A core register answers within 40 cycles, and a request takes at least three, so
  // no more than 14 refused requests can wait at once.
  localparam int QUEUE_DEPTH = 16;

  typedef enum logic [2:0] {
    MAIN_IDLE,
    MAIN_PLL_LAUNCH,
    MAIN_PLL_WAIT,
    MAIN_CORE_LAUNCH,
    MAIN_CORE_WAIT,
    MAIN_DONE
  } main_state_t;

  // INPUT PIPELINE
  // These stages have no reset. A word sent in the cycle in which ring_rst_n is released
  // reaches the receiver just after the reset synchronizer lets it go, so it is kept.
  logic        in_valid_q1;
  logic [15:0] in_data_q1;
  logic        in_valid_q2;
  logic [15:0] in_data_q2;

  always_ff @(posedge clk) begin
    in_valid_q1 <= ring_in_valid;
    in_data_q1 <= ring_in_data;
    in_valid_q2 <= in_valid_q1;
    in_data_q2 <= in_data_q1;
  end

  // REQUEST IN PROGRESS
  main_state_t main_state;
  logic        main_write;
  logic [7:0]  main_address;
  logic [31:0] main_wdata;
  logic [1:0]  main_status;
  logic [31:0] main_rdata;
  logic        send_main;
  logic        send_refusal;

  // PENDING STATE AT THE PORT
  // Delayed as far as the input pipeline, so that a request is refused exactly when
  // another was pending in the cycle of its last word at the port.
  logic main_busy;
  logic pending;
  logic pending_q1;
  logic pending_q2;
  logic [4:0] queue_count;

  assign pending = main_busy || queue_count != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q1 <= 1'b0;
      pending_q2 <= 1'b0;
    end else begin
      pending_q1 <= pending;
      pending_q2 <= pending_q1;
    end
  end

  // PACKET RECEIVER
  logic [1:0]  word_count;
  logic        packet_write;
  logic [7:0]  packet_address;
  logic [15:0] packet_high;
  logic        packet_valid;
  logic [31:0] packet_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 2'd0;
    end else if (in_valid_q2) begin
      if (word_count == 2'd2) begin
        word_count <= 2'd0;
      end else begin
        word_count <= word_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q2 && word_count == 2'd0) begin
      packet_write <= in_data_q2[15];
      packet_address <= in_data_q2[7:0];
    end
    if (in_valid_q2 && word_count == 2'd1) begin
      packet_high <= in_data_q2;
    end
  end

  assign packet_valid = in_valid_q2 && word_count == 2'd2;
  assign packet_data = {packet_high, in_data_q2};

  // ADDRESS DECODE
  logic is_ring;
  logic is_pll;
  logic is_core;
  logic refuse;
  logic accept;

  assign is_ring = packet_address == ADDR_ID || packet_address == ADDR_CONTROL || packet_address == ADDR_LOCK;
  assign is_pll = packet_address == ADDR_PLL;
  assign is_core = (packet_address >= 8'h04 && packet_address <= 8'h09) || packet_address[7:4] == 4'h1;
  assign refuse = pending_q2 || pending;
  assign accept = packet_valid && !refuse;

  // RING REGISTERS
  // Lock and core state are synchronized without a reset. LOCK is then right in the first
  // cycle after a ring reset.
  logic        lock_level;
  logic [1:0]  core_catch_n;
  logic        core_active_level;
  logic        core_in_reset;
  logic        core_reset_held;
  logic [31:0] ring_rdata;

  ilu_sync u_lock_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (pll_lock),
    .q    (lock_level)
  );

  // A core reset can be shorter than a ring cycle. The catcher takes it at its reset
  // inputs and holds it until the second ring edge after it ends, so that this domain sees
  // every one for at least two cycles.
  always_ff @(posedge clk or negedge core_active) begin
    if (!core_active) begin
      core_catch_n <= 2'b00;
    end else begin
      core_catch_n <= {core_catch_n[0], 1'b1};
    end
  end

  ilu_sync u_core_active_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (core_catch_n[1]),
    .q    (core_active_level)
  );

  assign core_in_reset = !core_active_level;
  assign core_seen_active = core_active_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_core_reset <= 1'b0;
      core_reset_held <= 1'b0;
    end else begin
      if (accept && packet_write && packet_address == ADDR_CONTROL) begin
        control_core_reset <= packet_data[0];
      end
      core_reset_held <= core_in_reset;
    end
  end

  always_comb begin
    case (packet_address)
      ADDR_ID:      ring_rdata = ID_VALUE;
      ADDR_CONTROL: ring_rdata = {31'd0, control_core_reset};
      ADDR_LOCK:    ring_rdata = {30'd0, core_active_level, lock_level};
      default:      ring_rdata = 32'd0;
    endcase
  end

  // PLL CROSSING
  // Reset by rst_n alone, so that a ring reset can't stop a divider write half way.
  logic pll_start;
  logic pll_ready;
  logic pll_done;

  ilu_handshake_source u_pll_source (
    .clk   (clk),
    .rst_n (pll_rst_n),
    .start (pll_start),
    .cancel(1'b0),
    .ack   (pll_ack),
    .req   (pll_req),
    .ready (pll_ready),
    .done  (pll_done)
  );

  always_ff @(posedge clk) begin
    if (!pll_rst_n) begin
      pll_write <= 1'b0;
      pll_wdata <= 7'd0;
    end else if (pll_start) begin
      pll_write <= main_write;
      pll_wdata <= {main_wdata[8], main_wdata[5:0]};
    end
  end

  // CORE CROSSING
  logic core_start;
  logic core_cancel;
  logic core_ready;
  logic core_done;

  ilu_handshake_source u_core_source (
    .clk   (clk),
    .rst_n (rst_n),
    .start (core_start),
    .cancel(core_cancel),
    .ack   (core_ack),
    .req   (core_req),
    .ready (core_ready),
    .done  (core_done)
  );

  always_ff @(posedge clk) begin
    if (core_start) begin
      core_write <= main_write;
      core_address <= main_address;
      core_wdata <= {main_wdata[31], main_wdata[0]};
    end
  end

  // REQUEST STEPS
  // An abort waits one more cycle after the core reset is seen, because an acknowledge
  // sent just before the reset can arrive one cycle after it. A request leaves one cycle
  // after the reset is seen to end, so that the core registers, which wait for this
  // domain to see their reset end, see that first.

  assign main_busy = main_state != MAIN_IDLE;
  assign pll_start = main_state == MAIN_PLL_LAUNCH && pll_ready;
  assign core_start = main_state == MAIN_CORE_LAUNCH && !core_in_reset && !core_reset_held && core_ready;
  assign core_cancel = main_state == MAIN_CORE_WAIT && !core_done && core_in_reset && core_reset_held;

  always_ff @(posedge clk) begin
    if (accept) begin
      main_write <= packet_write;
      main_address <= packet_address;
      main_wdata <= packet_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_state <= MAIN_IDLE;
      main_status <= STATUS_DONE;
      main_rdata <= 32'd0;
    end else begin
      case (main_state)
        MAIN_IDLE: begin
          if (accept) begin
            main_rdata <= 32'd0;
            if (is_ring) begin
              main_status <= STATUS_DONE;
              main_rdata <= ring_rdata;
              main_state <= MAIN_DONE;
            end else if (is_pll) begin
              main_state <= MAIN_PLL_LAUNCH;
            end else if (is_core) begin
              main_state <= MAIN_CORE_LAUNCH;
            end else begin
              main_status <= STATUS_NO_REGISTER;
              main_state <= MAIN_DONE;
            end
          end
        end

        MAIN_PLL_LAUNCH: begin
          if (pll_start) begin
            main_state <= MAIN_PLL_WAIT;
          end
        end

        MAIN_PLL_WAIT: begin
          if (pll_done && pll_aborted) begin
            main_status <= STATUS_ABORTED;
            main_state <= MAIN_DONE;
          end else if (pll_done) begin
            main_status <= STATUS_DONE;
            main_rdata <= {23'd0, pll_rdata[6], 2'd0, pll_rdata[5:0]};
            main_state <= MAIN_DONE;
          end else if (!pll_req) begin
            main_status <= STATUS_ABORTED;
            main_state <= MAIN_DONE;
          end
        end

        MAIN_CORE_LAUNCH: begin
          if (core_in_reset) begin
            main_status <= STATUS_ABORTED;
            main_state <= MAIN_DONE;
          end else if (core_start) begin
            main_state <= MAIN_CORE_WAIT;
          end
        end

        MAIN_CORE_WAIT: begin
          if (core_done && core_aborted) begin
            main_status <= STATUS_ABORTED;
            main_state <= MAIN_DONE;
          end else if (core_done) begin
            main_status <= STATUS_DONE;
            main_rdata <= core_rdata;
            main_state <= MAIN_DONE;
          end else if (core_cancel) begin
            main_status <= STATUS_ABORTED;
            main_state <= MAIN_DONE;
          end
        end

        MAIN_DONE: begin
          if (send_main) begin
            main_state <= MAIN_IDLE;
          end
        end

        default: begin
          main_state <= MAIN_IDLE;
        end
      endcase
    end
  end

  // REFUSED REQUESTS
  logic        queue_write [QUEUE_DEPTH];
  logic [7:0]  queue_address [QUEUE_DEPTH];
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic        queue_push;

  assign queue_push = packet_valid && refuse && queue_count != QUEUE_DEPTH[4:0];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_write[queue_tail] <= packet_write;
      queue_address[queue_tail] <= packet_address;
      queue_data[queue_tail] <= packet_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (send_refusal) begin
        queue_head <= queue_head + 4'd1;
      end
      if (queue_push && !send_refusal) begin
        queue_count <= queue_count + 5'd1;
      end else if (send_refusal && !queue_push) begin
        queue_count <= queue_count - 5'd1;
      end
    end
  end

  // RESPONSE OUTPUT
  // The request in progress is always older than every refused one and leaves first.
  logic [1:0]  out_left;
  logic [31:0] out_shift;
  logic        out_free;

  assign out_free = out_left == 2'd0;
  assign send_main = out_free && main_state == MAIN_DONE;
  assign send_refusal = out_free && main_state == MAIN_IDLE && queue_count != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
      out_left <= 2'd0;
      out_shift <= 32'd0;
    end else if (send_main) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {main_status, 6'd0, main_address};
      out_shift <= main_write ? main_wdata : main_rdata;
      out_left <= 2'd2;
    end else if (send_refusal) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {STATUS_REFUSED, 6'd0, queue_address[queue_head]};
      out_shift <= queue_write[queue_head] ? queue_data[queue_head] : 32'd0;
      out_left <= 2'd2;
    end else if (!out_free) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= out_shift[31:16];
      out_shift <= {out_shift[15:0], 16'd0};
      out_left <= out_left - 2'd1;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end
  end

endmodule

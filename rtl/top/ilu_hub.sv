// Pivot hub: the fetch crossbar between lanes and banks, and the broadcast arbiter.
module ilu_hub (
  input  logic         clk,
  input  logic         rst_n,

  // REQUESTERS, INDEXED BY LANE
  input  logic [3:0]   fetch_req_valid,
  input  logic [39:0]  fetch_req_row,
  input  logic [15:0]  fetch_req_credit,
  output logic [3:0]   fetch_rsp_valid,
  output logic [511:0] fetch_rsp_data,
  output logic [7:0]   fetch_rsp_keep,
  output logic [3:0]   fetch_rsp_first,
  output logic [3:0]   fetch_rsp_last,
  input  logic [3:0]   fetch_crd,

  // OWNERS, INDEXED BY LANE
  output logic [3:0]   bank_req_valid,
  output logic [39:0]  bank_req_row,
  output logic [15:0]  bank_req_credit,
  input  logic [3:0]   bank_rsp_valid,
  input  logic [511:0] bank_rsp_data,
  input  logic [7:0]   bank_rsp_keep,
  input  logic [3:0]   bank_rsp_first,
  input  logic [3:0]   bank_rsp_last,
  output logic [3:0]   bank_crd,

  // FINISHED ROWS, INDEXED BY LANE
  input  logic [3:0]   fin_req,
  output logic [3:0]   fin_gnt,
  output logic [3:0]   fin_crd,
  input  logic [3:0]   fin_valid,
  input  logic [511:0] fin_data,
  input  logic [7:0]   fin_keep,
  input  logic [3:0]   fin_first,
  input  logic [3:0]   fin_last,

  // BROADCAST TO LANES AND DISPATCH
  output logic         bcast_valid,
  output logic [127:0] bcast_data,
  output logic [1:0]   bcast_keep,
  output logic         bcast_first,
  output logic         bcast_last,
  input  logic         bcast_crd
);

  // FETCH REQUESTS WAITING FOR THEIR OWNER
  logic [3:0]      lane_busy;          // requesting lane has a fetch at an owner
  logic [3:0][1:0] lane_owner;         // owner of that fetch
  logic [3:0]      serving_open;       // the same, unless its last word is at the hub's input
  logic [3:0]      waiting;
  logic [3:0][9:0] waiting_row;
  logic [3:0][3:0] waiting_credit;
  logic [3:0]      candidate_valid;
  logic [3:0][9:0] candidate_row;
  logic [3:0][3:0] candidate_credit;

  // A credit pulse that meets a request still here belongs to that request, even while the lane's
  // previous fetch is at its owner, and is added to its credit so that none is lost.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      candidate_valid[lane] = waiting[lane] || fetch_req_valid[lane];
      candidate_row[lane] = waiting[lane] ? waiting_row[lane] : fetch_req_row[lane*10 +: 10];
      candidate_credit[lane] = (waiting[lane] ? waiting_credit[lane] : fetch_req_credit[lane*4 +: 4])
                             + {3'd0, fetch_crd[lane]};
    end
  end

  // OWNER ARBITRATION, ROUND ROBIN OVER REQUESTING LANES
  // A lane's second request waits until the last word of its first is at the hub's input, so the
  // responses to one lane never interleave.
  logic [3:0]      busy;
  logic [3:0]      ending;             // last word of the owner's fetch is at the hub's input
  logic [3:0][1:0] serving;            // requesting lane of each owner's fetch
  logic [3:0][1:0] priority_lane;
  logic [3:0]      grant;
  logic [3:0][1:0] grant_lane;
  logic [3:0]      taken;              // requesting lane forwarded this cycle

  assign ending = busy & bank_rsp_valid & bank_rsp_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      serving_open[lane] = lane_busy[lane]
                         && !(bank_rsp_valid[lane_owner[lane]] && bank_rsp_last[lane_owner[lane]]);
    end
  end

  always_comb begin
    taken = 4'b0000;
    for (int owner = 0; owner < 4; owner++) begin
      grant[owner] = 1'b0;
      grant_lane[owner] = 2'd0;
      for (int step = 3; step >= 0; step--) begin
        if (candidate_valid[2'(priority_lane[owner] + 2'(step))]
            && !serving_open[2'(priority_lane[owner] + 2'(step))]
            && candidate_row[2'(priority_lane[owner] + 2'(step))][1:0] == 2'(owner)) begin
          grant[owner] = !busy[owner] || ending[owner];
          grant_lane[owner] = 2'(priority_lane[owner] + 2'(step));
        end
      end
      if (grant[owner]) begin
        taken[grant_lane[owner]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 4'b0000;
    end else begin
      waiting <= candidate_valid & ~taken;
    end
    for (int lane = 0; lane < 4; lane++) begin
      waiting_row[lane] <= candidate_row[lane];
      waiting_credit[lane] <= candidate_credit[lane];
    end
  end

  // OWNER STATE AND REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 4'b0000;
      lane_busy <= 4'b0000;
      priority_lane <= '0;
      bank_req_valid <= 4'b0000;
    end else begin
      for (int owner = 0; owner < 4; owner++) begin
        if (ending[owner]) begin
          lane_busy[serving[owner]] <= 1'b0;
        end
      end
      for (int owner = 0; owner < 4; owner++) begin
        if (grant[owner]) begin
          lane_busy[grant_lane[owner]] <= 1'b1;
        end
      end
      for (int owner = 0; owner < 4; owner++) begin
        bank_req_valid[owner] <= grant[owner];
        if (grant[owner]) begin
          busy[owner] <= 1'b1;
          priority_lane[owner] <= grant_lane[owner] + 2'd1;
        end else if (bank_rsp_valid[owner] && bank_rsp_last[owner]) begin
          busy[owner] <= 1'b0;
        end
      end
    end
    for (int owner = 0; owner < 4; owner++) begin
      if (grant[owner]) begin
        lane_owner[grant_lane[owner]] <= 2'(owner);
        serving[owner] <= grant_lane[owner];
        bank_req_row[owner*10 +: 10] <= candidate_row[grant_lane[owner]];
        bank_req_credit[owner*4 +: 4] <= candidate_credit[grant_lane[owner]];
      end
    end
  end

  // RESPONSES AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_rsp_valid <= 4'b0000;
      bank_crd <= 4'b0000;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        fetch_rsp_valid[lane] <= 1'b0;
        for (int owner = 0; owner < 4; owner++) begin
          if (busy[owner] && serving[owner] == 2'(lane) && bank_rsp_valid[owner]) begin
            fetch_rsp_valid[lane] <= 1'b1;
          end
        end
      end
      for (int owner = 0; owner < 4; owner++) begin
        bank_crd[owner] <= busy[owner] && fetch_crd[serving[owner]] && !candidate_valid[serving[owner]];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int owner = 0; owner < 4; owner++) begin
        if (busy[owner] && serving[owner] == 2'(lane)) begin
          fetch_rsp_data[lane*128 +: 128] <= bank_rsp_data[owner*128 +: 128];
          fetch_rsp_keep[lane*2 +: 2] <= bank_rsp_keep[owner*2 +: 2];
          fetch_rsp_first[lane] <= bank_rsp_first[owner];
          fetch_rsp_last[lane] <= bank_rsp_last[owner];
        end
      end
    end
  end

  // BROADCAST GRANT
  logic       open;
  logic [1:0] granted;
  logic [1:0] next_lane;
  logic       request_any;
  logic [1:0] request_lane;
  logic [3:0] free;                    // free words of dispatch's output buffer
  logic [6:0] given;                   // credits sent to the granted lane
  logic [6:0] used;                    // beats received from it
  logic       closing;
  logic       credit_send;

  always_comb begin
    request_any = 1'b0;
    request_lane = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      if (fin_req[2'(next_lane + 2'(step))]) begin
        request_any = 1'b1;
        request_lane = 2'(next_lane + 2'(step));
      end
    end
  end

  assign closing = open && fin_valid[granted] && fin_last[granted];
  assign credit_send = open && !closing && free != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      next_lane <= 2'd0;
      free <= 4'd8;
      fin_gnt <= 4'b0000;
      fin_crd <= 4'b0000;
    end else begin
      fin_gnt <= 4'b0000;
      fin_crd <= 4'b0000;
      if (!open && request_any) begin
        open <= 1'b1;
        granted <= request_lane;
        next_lane <= request_lane + 2'd1;
        fin_gnt[request_lane] <= 1'b1;
      end else if (closing) begin
        open <= 1'b0;
      end
      if (credit_send) begin
        fin_crd[granted] <= 1'b1;
      end
      if (closing) begin
        free <= free + {3'd0, bcast_crd} + 4'(given - used - 7'd1);
      end else begin
        free <= free + {3'd0, bcast_crd} - {3'd0, credit_send};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!open) begin
      given <= 7'd0;
      used <= 7'd0;
    end else begin
      given <= given + {6'd0, credit_send};
      used <= used + {6'd0, fin_valid[granted]};
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= open && fin_valid[granted];
    end
    bcast_data <= fin_data[granted*128 +: 128];
    bcast_keep <= fin_keep[granted*2 +: 2];
    bcast_first <= fin_first[granted];
    bcast_last <= fin_last[granted];
  end

endmodule

// Top level of the ILU engine: four lanes, dispatch, pivot hub, register ring, PLL and clocking.
module ilu_top (
  // ROW INPUT
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // FACTOR OUTPUT
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser,

  // FORWARDED CORE CLOCK
  output logic         core_clk_north,
  output logic         core_clk_south,

  // CLOCKS AND RESET
  input  logic         ref_clk,
  input  logic         rst_n,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS
  // In shift the PLL bypass puts scan_clk on the core tree, and the muxes do the same for
  // the ring and reference domains.
  logic       core_clk;
  logic       ring_domain_clk;
  logic       ref_domain_clk;
  logic       pll_lock;
  logic       pll_enable;
  logic [5:0] pll_div;

  core_pll u_pll (
    .ref_clk   (ref_clk),
    .bypass    (scan_mode),
    .bypass_clk(scan_clk),
    .enable    (pll_enable),
    .div       (pll_div),
    .clk_out   (core_clk),
    .lock      (pll_lock)
  );

  ilu_clock_mux u_ring_clock_mux (
    .clk_func   (ring_clk),
    .clk_test   (scan_clk),
    .select_test(scan_mode),
    .clk_out    (ring_domain_clk)
  );

  ilu_clock_mux u_ref_clock_mux (
    .clk_func   (ref_clk),
    .clk_test   (scan_clk),
    .select_test(scan_mode),
    .clk_out    (ref_domain_clk)
  );

  assign core_clk_north = core_clk;
  assign core_clk_south = core_clk;

  // RESETS
  // The core reset also follows the CONTROL bit and PLL lock, except in shift, where the
  // partitions' synchronizers must see rst_n alone.
  logic control_core_reset;
  logic core_rst_n;
  logic core_rst_sync_n;
  logic core_regs_rst_n;
  logic ring_rst_sync_n;
  logic ring_pll_rst_n;
  logic ref_rst_sync_n;

  assign core_rst_n = rst_n && (scan_mode || (pll_lock && !control_core_reset));

  ilu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  ilu_reset_sync u_core_regs_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(core_regs_rst_n)
  );

  ilu_reset_sync u_ring_reset_sync (
    .clk       (ring_domain_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ring_rst_sync_n)
  );

  ilu_reset_sync u_ring_pll_reset_sync (
    .clk       (ring_domain_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ring_pll_rst_n)
  );

  ilu_reset_sync u_ref_reset_sync (
    .clk       (ref_domain_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ref_rst_sync_n)
  );

  // INPUT BLOCK STATE
  // Reset by rst_n alone, because dispatch needs it at the end of a core reset.
  logic cfg_in_block;

  always_ff @(posedge core_clk) begin
    if (!core_regs_rst_n) begin
      cfg_in_block <= 1'b0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      cfg_in_block <= !s_axis_tlast;
    end
  end

  // ROW LOAD AND PIVOT CHECK
  // Bits 63:49 of an entry and of a trailer carry nothing, so the lanes get zeros
  // there and dispatch's copies are left open.
  logic [3:0]  row_valid;
  logic [63:0] row_data [4];
  logic [9:0]  row_index [4];
  logic [3:0]  row_block;
  logic [3:0]  row_first;
  logic [3:0]  row_trailer;
  logic [3:0]  row_hint;
  logic [3:0]  row_done;
  logic [3:0]  row_clear;
  logic [3:0]  chk_req_valid;
  logic [9:0]  chk_req_row [4];
  logic [3:0]  chk_rsp_valid;
  logic [3:0]  chk_rsp_done;

  // FETCH
  logic [3:0]   fetch_req_valid;
  logic [39:0]  fetch_req_row;
  logic [15:0]  fetch_req_credit;
  logic [3:0]   fetch_rsp_valid;
  logic [511:0] fetch_rsp_data;
  logic [7:0]   fetch_rsp_keep;
  logic [3:0]   fetch_rsp_first;
  logic [3:0]   fetch_rsp_last;
  logic [3:0]   fetch_crd;
  logic [3:0]   bank_req_valid;
  logic [39:0]  bank_req_row;
  logic [15:0]  bank_req_credit;
  logic [3:0]   bank_rsp_valid;
  logic [511:0] bank_rsp_data;
  logic [7:0]   bank_rsp_keep;
  logic [3:0]   bank_rsp_first;
  logic [3:0]   bank_rsp_last;
  logic [3:0]   bank_crd;

  // FINISHED ROWS AND BROADCAST
  logic [3:0]   fin_req;
  logic [3:0]   fin_gnt;
  logic [3:0]   fin_crd;
  logic [3:0]   fin_valid;
  logic [511:0] fin_data;
  logic [7:0]   fin_keep;
  logic [3:0]   fin_first;
  logic [3:0]   fin_last;
  logic         bcast_valid;
  logic [127:0] bcast_data;
  logic [1:0]   bcast_keep;
  logic         bcast_first;
  logic         bcast_last;
  logic         bcast_crd;

  // RECIPROCAL
  logic [3:0]   diag_valid;
  logic [39:0]  diag_row;
  logic [127:0] diag_value;
  logic [3:0]   recip_valid;
  logic [31:0]  recip_value;
  logic         recip_bad;

  // STATUS
  logic [3:0]  stat_update;
  logic [3:0]  stat_fetch_valid;
  logic [7:0]  stat_fetch_bank;
  logic [31:0] stat_fetch_cycles;
  logic        stat_in_beat;
  logic        stat_out_beat;
  logic        stat_out_row;
  logic        stat_dropped;
  logic        stat_error_valid;
  logic [3:0]  stat_error_code;
  logic [9:0]  stat_error_row;

  // LANES
  ilu_lane u_lane0 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2:0]),
    .scan_out         (scan_out[2:0]),
    .cfg_lane_id      (2'd0),
    .row_valid        (row_valid[0]),
    .row_data         ({15'd0, row_data[0][48:0]}),
    .row_index        (row_index[0]),
    .row_block        (row_block[0]),
    .row_first        (row_first[0]),
    .row_trailer      (row_trailer[0]),
    .row_hint         (row_hint[0]),
    .row_done         (row_done[0]),
    .row_clear        (row_clear[0]),
    .chk_req_valid    (chk_req_valid[0]),
    .chk_req_row      (chk_req_row[0]),
    .chk_rsp_valid    (chk_rsp_valid[0]),
    .chk_rsp_done     (chk_rsp_done[0]),
    .fetch_req_valid  (fetch_req_valid[0]),
    .fetch_req_row    (fetch_req_row[9:0]),
    .fetch_req_credit (fetch_req_credit[3:0]),
    .fetch_rsp_valid  (fetch_rsp_valid[0]),
    .fetch_rsp_data   (fetch_rsp_data[127:0]),
    .fetch_rsp_keep   (fetch_rsp_keep[1:0]),
    .fetch_rsp_first  (fetch_rsp_first[0]),
    .fetch_rsp_last   (fetch_rsp_last[0]),
    .fetch_crd        (fetch_crd[0]),
    .bank_req_valid   (bank_req_valid[0]),
    .bank_req_row     (bank_req_row[9:0]),
    .bank_req_credit  (bank_req_credit[3:0]),
    .bank_rsp_valid   (bank_rsp_valid[0]),
    .bank_rsp_data    (bank_rsp_data[127:0]),
    .bank_rsp_keep    (bank_rsp_keep[1:0]),
    .bank_rsp_first   (bank_rsp_first[0]),
    .bank_rsp_last    (bank_rsp_last[0]),
    .bank_crd         (bank_crd[0]),
    .fin_req          (fin_req[0]),
    .fin_gnt          (fin_gnt[0]),
    .fin_crd          (fin_crd[0]),
    .fin_valid        (fin_valid[0]),
    .fin_data         (fin_data[127:0]),
    .fin_keep         (fin_keep[1:0]),
    .fin_first        (fin_first[0]),
    .fin_last         (fin_last[0]),
    .bcast_valid      (bcast_valid),
    .bcast_data       (bcast_data),
    .bcast_keep       (bcast_keep),
    .bcast_first      (bcast_first),
    .bcast_last       (bcast_last),
    .diag_valid       (diag_valid[0]),
    .diag_row         (diag_row[9:0]),
    .diag_value       (diag_value[31:0]),
    .recip_valid      (recip_valid[0]),
    .recip_value      (recip_value),
    .recip_bad        (recip_bad),
    .stat_update      (stat_update[0]),
    .stat_fetch_valid (stat_fetch_valid[0]),
    .stat_fetch_bank  (stat_fetch_bank[1:0]),
    .stat_fetch_cycles(stat_fetch_cycles[7:0])
  );

  ilu_lane u_lane1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:3]),
    .scan_out         (scan_out[5:3]),
    .cfg_lane_id      (2'd1),
    .row_valid        (row_valid[1]),
    .row_data         ({15'd0, row_data[1][48:0]}),
    .row_index        (row_index[1]),
    .row_block        (row_block[1]),
    .row_first        (row_first[1]),
    .row_trailer      (row_trailer[1]),
    .row_hint         (row_hint[1]),
    .row_done         (row_done[1]),
    .row_clear        (row_clear[1]),
    .chk_req_valid    (chk_req_valid[1]),
    .chk_req_row      (chk_req_row[1]),
    .chk_rsp_valid    (chk_rsp_valid[1]),
    .chk_rsp_done     (chk_rsp_done[1]),
    .fetch_req_valid  (fetch_req_valid[1]),
    .fetch_req_row    (fetch_req_row[19:10]),
    .fetch_req_credit (fetch_req_credit[7:4]),
    .fetch_rsp_valid  (fetch_rsp_valid[1]),
    .fetch_rsp_data   (fetch_rsp_data[255:128]),
    .fetch_rsp_keep   (fetch_rsp_keep[3:2]),
    .fetch_rsp_first  (fetch_rsp_first[1]),
    .fetch_rsp_last   (fetch_rsp_last[1]),
    .fetch_crd        (fetch_crd[1]),
    .bank_req_valid   (bank_req_valid[1]),
    .bank_req_row     (bank_req_row[19:10]),
    .bank_req_credit  (bank_req_credit[7:4]),
    .bank_rsp_valid   (bank_rsp_valid[1]),
    .bank_rsp_data    (bank_rsp_data[255:128]),
    .bank_rsp_keep    (bank_rsp_keep[3:2]),
    .bank_rsp_first   (bank_rsp_first[1]),
    .bank_rsp_last    (bank_rsp_last[1]),
    .bank_crd         (bank_crd[1]),
    .fin_req          (fin_req[1]),
    .fin_gnt          (fin_gnt[1]),
    .fin_crd          (fin_crd[1]),
    .fin_valid        (fin_valid[1]),
    .fin_data         (fin_data[255:128]),
    .fin_keep         (fin_keep[3:2]),
    .fin_first        (fin_first[1]),
    .fin_last         (fin_last[1]),
    .bcast_valid      (bcast_valid),
    .bcast_data       (bcast_data),
    .bcast_keep       (bcast_keep),
    .bcast_first      (bcast_first),
    .bcast_last       (bcast_last),
    .diag_valid       (diag_valid[1]),
    .diag_row         (diag_row[19:10]),
    .diag_value       (diag_value[63:32]),
    .recip_valid      (recip_valid[1]),
    .recip_value      (recip_value),
    .recip_bad        (recip_bad),
    .stat_update      (stat_update[1]),
    .stat_fetch_valid (stat_fetch_valid[1]),
    .stat_fetch_bank  (stat_fetch_bank[3:2]),
    .stat_fetch_cycles(stat_fetch_cycles[15:8])
  );

  ilu_lane u_lane2 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8:6]),
    .scan_out         (scan_out[8:6]),
    .cfg_lane_id      (2'd2),
    .row_valid        (row_valid[2]),
    .row_data         ({15'd0, row_data[2][48:0]}),
    .row_index        (row_index[2]),
    .row_block        (row_block[2]),
    .row_first        (row_first[2]),
    .row_trailer      (row_trailer[2]),
    .row_hint         (row_hint[2]),
    .row_done         (row_done[2]),
    .row_clear        (row_clear[2]),
    .chk_req_valid    (chk_req_valid[2]),
    .chk_req_row      (chk_req_row[2]),
    .chk_rsp_valid    (chk_rsp_valid[2]),
    .chk_rsp_done     (chk_rsp_done[2]),
    .fetch_req_valid  (fetch_req_valid[2]),
    .fetch_req_row    (fetch_req_row[29:20]),
    .fetch_req_credit (fetch_req_credit[11:8]),
    .fetch_rsp_valid  (fetch_rsp_valid[2]),
    .fetch_rsp_data   (fetch_rsp_data[383:256]),
    .fetch_rsp_keep   (fetch_rsp_keep[5:4]),
    .fetch_rsp_first  (fetch_rsp_first[2]),
    .fetch_rsp_last   (fetch_rsp_last[2]),
    .fetch_crd        (fetch_crd[2]),
    .bank_req_valid   (bank_req_valid[2]),
    .bank_req_row     (bank_req_row[29:20]),
    .bank_req_credit  (bank_req_credit[11:8]),
    .bank_rsp_valid   (bank_rsp_valid[2]),
    .bank_rsp_data    (bank_rsp_data[383:256]),
    .bank_rsp_keep    (bank_rsp_keep[5:4]),
    .bank_rsp_first   (bank_rsp_first[2]),
    .bank_rsp_last    (bank_rsp_last[2]),
    .bank_crd         (bank_crd[2]),
    .fin_req          (fin_req[2]),
    .fin_gnt          (fin_gnt[2]),
    .fin_crd          (fin_crd[2]),
    .fin_valid        (fin_valid[2]),
    .fin_data         (fin_data[383:256]),
    .fin_keep         (fin_keep[5:4]),
    .fin_first        (fin_first[2]),
    .fin_last         (fin_last[2]),
    .bcast_valid      (bcast_valid),
    .bcast_data       (bcast_data),
    .bcast_keep       (bcast_keep),
    .bcast_first      (bcast_first),
    .bcast_last       (bcast_last),
    .diag_valid       (diag_valid[2]),
    .diag_row         (diag_row[29:20]),
    .diag_value       (diag_value[95:64]),
    .recip_valid      (recip_valid[2]),
    .recip_value      (recip_value),
    .recip_bad        (recip_bad),
    .stat_update      (stat_update[2]),
    .stat_fetch_valid (stat_fetch_valid[2]),
    .stat_fetch_bank  (stat_fetch_bank[5:4]),
    .stat_fetch_cycles(stat_fetch_cycles[23:16])
  );

  ilu_lane u_lane3 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:9]),
    .scan_out         (scan_out[11:9]),
    .cfg_lane_id      (2'd3),
    .row_valid        (row_valid[3]),
    .row_data         ({15'd0, row_data[3][48:0]}),
    .row_index        (row_index[3]),
    .row_block        (row_block[3]),
    .row_first        (row_first[3]),
    .row_trailer      (row_trailer[3]),
    .row_hint         (row_hint[3]),
    .row_done         (row_done[3]),
    .row_clear        (row_clear[3]),
    .chk_req_valid    (chk_req_valid[3]),
    .chk_req_row      (chk_req_row[3]),
    .chk_rsp_valid    (chk_rsp_valid[3]),
    .chk_rsp_done     (chk_rsp_done[3]),
    .fetch_req_valid  (fetch_req_valid[3]),
    .fetch_req_row    (fetch_req_row[39:30]),
    .fetch_req_credit (fetch_req_credit[15:12]),
    .fetch_rsp_valid  (fetch_rsp_valid[3]),
    .fetch_rsp_data   (fetch_rsp_data[511:384]),
    .fetch_rsp_keep   (fetch_rsp_keep[7:6]),
    .fetch_rsp_first  (fetch_rsp_first[3]),
    .fetch_rsp_last   (fetch_rsp_last[3]),
    .fetch_crd        (fetch_crd[3]),
    .bank_req_valid   (bank_req_valid[3]),
    .bank_req_row     (bank_req_row[39:30]),
    .bank_req_credit  (bank_req_credit[15:12]),
    .bank_rsp_valid   (bank_rsp_valid[3]),
    .bank_rsp_data    (bank_rsp_data[511:384]),
    .bank_rsp_keep    (bank_rsp_keep[7:6]),
    .bank_rsp_first   (bank_rsp_first[3]),
    .bank_rsp_last    (bank_rsp_last[3]),
    .bank_crd         (bank_crd[3]),
    .fin_req          (fin_req[3]),
    .fin_gnt          (fin_gnt[3]),
    .fin_crd          (fin_crd[3]),
    .fin_valid        (fin_valid[3]),
    .fin_data         (fin_data[511:384]),
    .fin_keep         (fin_keep[7:6]),
    .fin_first        (fin_first[3]),
    .fin_last         (fin_last[3]),
    .bcast_valid      (bcast_valid),
    .bcast_data       (bcast_data),
    .bcast_keep       (bcast_keep),
    .bcast_first      (bcast_first),
    .bcast_last       (bcast_last),
    .diag_valid       (diag_valid[3]),
    .diag_row         (diag_row[39:30]),
    .diag_value       (diag_value[127:96]),
    .recip_valid      (recip_valid[3]),
    .recip_value      (recip_value),
    .recip_bad        (recip_bad),
    .stat_update      (stat_update[3]),
    .stat_fetch_valid (stat_fetch_valid[3]),
    .stat_fetch_bank  (stat_fetch_bank[7:6]),
    .stat_fetch_cycles(stat_fetch_cycles[31:24])
  );

  // DISPATCH
  ilu_dispatch u_dispatch (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12]),
    .cfg_in_block      (cfg_in_block),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .row0_valid       (row_valid[0]),
    .row0_data        (row_data[0]),
    .row0_index       (row_index[0]),
    .row0_block       (row_block[0]),
    .row0_first       (row_first[0]),
    .row0_trailer     (row_trailer[0]),
    .row0_hint        (row_hint[0]),
    .row0_done        (row_done[0]),
    .row0_clear       (row_clear[0]),
    .row1_valid       (row_valid[1]),
    .row1_data        (row_data[1]),
    .row1_index       (row_index[1]),
    .row1_block       (row_block[1]),
    .row1_first       (row_first[1]),
    .row1_trailer     (row_trailer[1]),
    .row1_hint        (row_hint[1]),
    .row1_done        (row_done[1]),
    .row1_clear       (row_clear[1]),
    .row2_valid       (row_valid[2]),
    .row2_data        (row_data[2]),
    .row2_index       (row_index[2]),
    .row2_block       (row_block[2]),
    .row2_first       (row_first[2]),
    .row2_trailer     (row_trailer[2]),
    .row2_hint        (row_hint[2]),
    .row2_done        (row_done[2]),
    .row2_clear       (row_clear[2]),
    .row3_valid       (row_valid[3]),
    .row3_data        (row_data[3]),
    .row3_index       (row_index[3]),
    .row3_block       (row_block[3]),
    .row3_first       (row_first[3]),
    .row3_trailer     (row_trailer[3]),
    .row3_hint        (row_hint[3]),
    .row3_done        (row_done[3]),
    .row3_clear       (row_clear[3]),
    .chk0_req_valid   (chk_req_valid[0]),
    .chk0_req_row     (chk_req_row[0]),
    .chk0_rsp_valid   (chk_rsp_valid[0]),
    .chk0_rsp_done    (chk_rsp_done[0]),
    .chk1_req_valid   (chk_req_valid[1]),
    .chk1_req_row     (chk_req_row[1]),
    .chk1_rsp_valid   (chk_rsp_valid[1]),
    .chk1_rsp_done    (chk_rsp_done[1]),
    .chk2_req_valid   (chk_req_valid[2]),
    .chk2_req_row     (chk_req_row[2]),
    .chk2_rsp_valid   (chk_rsp_valid[2]),
    .chk2_rsp_done    (chk_rsp_done[2]),
    .chk3_req_valid   (chk_req_valid[3]),
    .chk3_req_row     (chk_req_row[3]),
    .chk3_rsp_valid   (chk_rsp_valid[3]),
    .chk3_rsp_done    (chk_rsp_done[3]),
    .bcast_valid       (bcast_valid),
    .bcast_data        (bcast_data),
    .bcast_keep        (bcast_keep),
    .bcast_first       (bcast_first),
    .bcast_last        (bcast_last),
    .bcast_crd         (bcast_crd),
    .diag_valid        (diag_valid),
    .diag_row          (diag_row),
    .diag_value        (diag_value),
    .recip_valid       (recip_valid),
    .recip_value       (recip_value),
    .recip_bad         (recip_bad),
    .stat_in_beat      (stat_in_beat),
    .stat_out_beat     (stat_out_beat),
    .stat_out_row      (stat_out_row),
    .stat_dropped      (stat_dropped),
    .stat_error_valid  (stat_error_valid),
    .stat_error_code   (stat_error_code),
    .stat_error_row    (stat_error_row)
  );

  // PIVOT HUB
  ilu_hub u_hub (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_row   (fetch_req_row),
    .fetch_req_credit(fetch_req_credit),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_keep  (fetch_rsp_keep),
    .fetch_rsp_first (fetch_rsp_first),
    .fetch_rsp_last  (fetch_rsp_last),
    .fetch_crd       (fetch_crd),
    .bank_req_valid  (bank_req_valid),
    .bank_req_row    (bank_req_row),
    .bank_req_credit (bank_req_credit),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_keep   (bank_rsp_keep),
    .bank_rsp_first  (bank_rsp_first),
    .bank_rsp_last   (bank_rsp_last),
    .bank_crd        (bank_crd),
    .fin_req         (fin_req),
    .fin_gnt         (fin_gnt),
    .fin_crd         (fin_crd),
    .fin_valid       (fin_valid),
    .fin_data        (fin_data),
    .fin_keep        (fin_keep),
    .fin_first       (fin_first),
    .fin_last        (fin_last),
    .bcast_valid     (bcast_valid),
    .bcast_data      (bcast_data),
    .bcast_keep      (bcast_keep),
    .bcast_first     (bcast_first),
    .bcast_last      (bcast_last),
    .bcast_crd       (bcast_crd)
  );

  // REGISTER RING
  logic        pll_req;
  logic        pll_write;
  logic [6:0]  pll_wdata;
  logic        pll_ack;
  logic        pll_aborted;
  logic [6:0]  pll_rdata;
  logic        core_req;
  logic        core_write;
  logic [7:0]  core_address;
  logic [1:0]  core_wdata;
  logic        core_ack;
  logic        core_aborted;
  logic        core_seen_active;
  logic [31:0] core_rdata;

  ilu_ring u_ring (
    .clk               (ring_domain_clk),
    .rst_n             (ring_rst_sync_n),
    .pll_rst_n         (ring_pll_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .control_core_reset(control_core_reset),
    .pll_lock          (pll_lock),
    .core_active       (core_rst_sync_n),
    .core_seen_active  (core_seen_active),
    .pll_req           (pll_req),
    .pll_write         (pll_write),
    .pll_wdata         (pll_wdata),
    .pll_ack           (pll_ack),
    .pll_aborted       (pll_aborted),
    .pll_rdata         (pll_rdata),
    .core_req          (core_req),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_wdata        (core_wdata),
    .core_ack          (core_ack),
    .core_aborted      (core_aborted),
    .core_rdata        (core_rdata)
  );

  ilu_pll_regs u_pll_regs (
    .clk       (ref_domain_clk),
    .rst_n     (ref_rst_sync_n),
    .req       (pll_req),
    .write     (pll_write),
    .wdata     (pll_wdata),
    .ack       (pll_ack),
    .aborted   (pll_aborted),
    .rdata     (pll_rdata),
    .pll_enable(pll_enable),
    .pll_div   (pll_div)
  );

  ilu_core_regs u_core_regs (
    .clk              (core_clk),
    .rst_n            (core_regs_rst_n),
    .pin_rst_n        (rst_n),
    .core_active      (core_rst_sync_n),
    .ring_seen_active (core_seen_active),
    .req              (core_req),
    .write            (core_write),
    .address          (core_address),
    .wdata            (core_wdata),
    .ack              (core_ack),
    .aborted          (core_aborted),
    .rdata            (core_rdata),
    .stat_update      (stat_update),
    .stat_fetch_valid (stat_fetch_valid),
    .stat_fetch_bank  (stat_fetch_bank),
    .stat_fetch_cycles(stat_fetch_cycles),
    .stat_in_beat     (stat_in_beat),
    .stat_out_beat    (stat_out_beat),
    .stat_out_row     (stat_out_row),
    .stat_dropped     (stat_dropped),
    .stat_error_valid (stat_error_valid),
    .stat_error_code  (stat_error_code),
    .stat_error_row   (stat_error_row)
  );

  // TOP SCAN CHAINS
  // Chains 14 and 15 are stitched in the layout, so they are open here.
  logic scan_unused;

  assign scan_unused = scan_in[14] ^ scan_in[15];
  assign scan_out[15:14] = 2'b00;

endmodule

`timescale 1ns/1ps
// Four-state check that no control output of ilu_top is unknown once reset has acted.
module ilu_reset_x_tb;

  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [15:0]  m_axis_tuser;
  logic         core_clk_north;
  logic         core_clk_south;
  logic         ref_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_clk = 1'b0;
  logic [15:0]  scan_out;

  ilu_top dut (
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .core_clk_north(core_clk_north),
    .core_clk_south(core_clk_south),
    .ref_clk       (ref_clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #5 ref_clk = ~ref_clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  initial begin
    #1.7;
    forever #5 scan_clk = ~scan_clk;
  end

  // CHECKS
  int errors = 0;
  int core_checks = 0;
  int ring_checks = 0;
  bit checking = 1'b0;
  realtime first_unknown = 0;
  realtime last_unknown = 0;

  task automatic note_unknown();
    errors++;
    if (first_unknown == 0)
      first_unknown = $realtime;
    last_unknown = $realtime;
  endtask

  always @(negedge core_clk_south) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        note_unknown();
        if (errors <= 10)
          $error("unknown stream control: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
               s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        note_unknown();
        if (errors <= 10)
          $error("unknown ring_out_valid");
      end
    end
  end

  // STIMULUS
  task automatic ring_word(logic [15:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
  endtask

  initial begin
    #200;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #100;
    rst_n = 1'b1;

    // Registers reset synchronously, so judge only after the PLL has locked and the core reset released.
    #2000;
    checking = 1'b1;

    ring_word(16'h0000);
    ring_word(16'h0000);
    ring_word(16'h0000);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    // one block of one row, its diagonal only
    @(negedge core_clk_north);
    s_axis_tdata = {64'h0, 15'h0, 1'b1, 16'h0000, 32'h3f800000};
    s_axis_tkeep = 16'h00ff;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    do
      @(negedge core_clk_north);
    while (s_axis_tready !== 1'b1);
    @(negedge core_clk_north);
    s_axis_tvalid = 1'b0;

    #3000;
    checking = 1'b0;
    if (core_checks < 1000) begin
      errors++;
      $error("core clock ran for only %0d checked cycles", core_checks);
    end
    if (ring_checks < 100) begin
      errors++;
      $error("ring clock ran for only %0d checked cycles", ring_checks);
    end
    if (first_unknown != 0)
      $display("unknown control outputs from %0.3f ns to %0.3f ns", first_unknown, last_unknown);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d unknown control outputs or missing clocks)", errors);
    $finish;
  end

  initial begin
    #20000;
    $error("time limit");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

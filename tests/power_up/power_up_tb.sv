// ====================================================================
// power_up_tb.sv  First APB access after a minimum power-up reset
// ====================================================================

`timescale 1ns/1ps

module power_up_tb;

  localparam real CLK_PERIOD  = 0.889;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE  = 3.3137;

  logic         clk         = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         s_win_tready;
  logic         s_src_tready;
  logic         desc_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [15:0]  scan_out;

  fme dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_win_tvalid (1'b0),
    .s_win_tready (s_win_tready),
    .s_win_tdata  (64'd0),
    .s_win_tlast  (1'b0),
    .s_src_tvalid (1'b0),
    .s_src_tready (s_src_tready),
    .s_src_tdata  (40'd0),
    .s_src_tlast  (1'b0),
    .desc_valid   (1'b0),
    .desc_ready   (desc_ready),
    .desc_data    (128'd0),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_data     (res_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ==================================================================
  // Clocks
  // ==================================================================

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ==================================================================
  // Power-up and first access
  // ==================================================================

  int    apb_cycles;
  int    idle_cycles;
  bit    force_state;
  int    bound;
  int    waits;
  bit    ready;
  bit    hazard;
  real   rise_time;
  string note;

  initial begin
    if (!$value$plusargs("apb_cycles=%d", apb_cycles))
      apb_cycles = 3;
    if (!$value$plusargs("idle=%d", idle_cycles))
      idle_cycles = 7;
    force_state = $test$plusargs("force_state");

    // The RTL assertions are gated by the synchronized core reset, which
    // itself powers up at random, so they stay off until both resets
    // have acted.
    $assertoff;

    // The hang state of release 1.1.1 on top of the random start
    if (force_state) begin
      dut.u_apb.request_q                = 1'b1;
      dut.u_apb.u_request_sync.meta_q    = 1'b1;
      dut.u_apb.u_request_sync.sync_q    = 1'b1;
      dut.u_apb.request_seen_q           = 1'b1;
      dut.u_apb.core_state_q             = dut.u_apb.CORE_IDLE;
      dut.u_apb.ack_q                    = 1'b1;
    end
    hazard = dut.u_apb.request_q && dut.u_apb.u_request_sync.meta_q && dut.u_apb.u_request_sync.sync_q
          && dut.u_apb.request_seen_q && dut.u_apb.core_state_q == dut.u_apb.CORE_IDLE && dut.u_apb.ack_q;
    note = hazard ? ", hang state" : "";
    $display("POWER-UP START request_q %b, synchronizer %b%b, request_seen_q %b, core_state_q %0d, ack_q %b%s",
             dut.u_apb.request_q, dut.u_apb.u_request_sync.meta_q, dut.u_apb.u_request_sync.sync_q,
             dut.u_apb.request_seen_q, dut.u_apb.core_state_q, dut.u_apb.ack_q, note);

    // Minimum resets from a common fall at time 0
    fork
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (apb_cycles) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        rise_time = $realtime;
      end
    join
    repeat (3) @(posedge pclk);
    $asserton;

    // The read is launched on the edge that ends its setup phase. Two
    // request synchronizer edges and two handshake edges raise the
    // acknowledge within 4 clk periods, then the acknowledge synchronizer
    // and the PREADY register take three pclk edges.
    bound = 3 + int'($floor(4.0 * CLK_PERIOD / PCLK_PERIOD));

    // STATUS read set up idle_cycles pclk edges after presetn rose. The
    // bus is driven and sampled on falling edges, because with the
    // design's registers written from this module Verilator was seen to
    // let the slave take a bus change made on the same rising edge.
    repeat (idle_cycles - 3) @(posedge pclk);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'h104;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    ready = apb_pready;
    while (!ready && waits <= bound + 100) begin
      waits++;
      @(negedge pclk);
      ready = apb_pready;
    end

    // Verdict
    if (!ready)
      $display("POWER-UP FAIL hang: no PREADY after %0d wait states (bound %0d), ack_q %b, core_state_q %0d",
               waits, bound, dut.u_apb.ack_q, dut.u_apb.core_state_q);
    else if (waits > bound)
      $display("POWER-UP FAIL: %0d wait states, bound %0d", waits, bound);
    else if (apb_pslverr)
      $display("POWER-UP FAIL: PSLVERR on the STATUS read");
    else if (apb_prdata != 32'h0)
      $display("POWER-UP FAIL: STATUS %03hh, expected 000h", apb_prdata);
    else
      $display("POWER-UP PASS: presetn low %0d pclk cycles, rose at %0.3f ns, read set up %0d cycles later, %0d wait states",
               apb_cycles, rise_time, idle_cycles, waits);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $display("POWER-UP FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule

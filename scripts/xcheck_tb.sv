// ====================================================================
// xcheck_tb.sv  Control outputs free of X after reset
// ====================================================================

`timescale 1ns/1ps

module xcheck_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;

  logic         s_win_tready;
  logic         s_src_tready;
  logic         desc_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  int           cycles;
  int           failures;
  int           checked;
  logic         checking;
  logic         skip_reset;
  logic         min_reset;

  always #0.4445 clk  = ~clk;
  always #5.0    pclk = ~pclk;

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
    .res_ready    (1'b0),
    .res_data     (res_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Sampled on the falling edge of clk, away from both clocks' rising edges
  always @(negedge clk) begin
    if (checking) begin
      checked = checked + 1;
      // Icarus 13 returns 1 from $isunknown for known values, so the
      // reduction XOR is compared against X instead.
      if ((^{s_win_tready, s_src_tready, desc_ready, res_valid, apb_pready, apb_pslverr}) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10) begin
          $display("XCHECK %t: s_win_tready=%b s_src_tready=%b desc_ready=%b res_valid=%b apb_pready=%b apb_pslverr=%b",
                   $realtime, s_win_tready, s_src_tready, desc_ready, res_valid, apb_pready, apb_pslverr);
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 500;
    skip_reset = $test$plusargs("skip_reset");
    min_reset  = $test$plusargs("min_reset");
    failures   = 0;
    checked    = 0;
    checking   = 1'b0;

    // Both resets are held for five pclk cycles, which is over fifty
    // clk cycles.  The check starts once every synchronizer has seen
    // the reset for three cycles of its own clock.
    rst_n   = skip_reset;
    presetn = skip_reset;
    if (min_reset) begin
      // Shortest resets from a common fall: rst_n low on three clk edges
      // and presetn on three pclk edges.  The check starts as presetn
      // rises, when its synchronizer has seen three edges.
      fork
        begin
          repeat (3) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (3) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
      checking = 1'b1;
    end else begin
      #40;
      checking = 1'b1;
      #10;
      rst_n   = 1'b1;
      presetn = 1'b1;
    end

    repeat (cycles) @(posedge clk);

    if (checked == 0) begin
      $display("XCHECK FAIL: nothing was sampled");
    end else if (failures != 0) begin
      $display("XCHECK FAIL: %0d of %0d samples had an unknown control output", failures, checked);
    end else begin
      $display("XCHECK PASS: %0d samples, every control output known", checked);
    end
    $finish;
  end

endmodule

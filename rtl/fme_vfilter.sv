// ====================================================================
// fme_vfilter.sv  Row history, vertical filter and clip
// ====================================================================

module fme_vfilter (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,

  input  logic         hout_valid,
  input  logic         hout_paired,
  input  logic         hout_hrow,
  input  logic         hout_short,
  input  logic         hout_first,
  input  logic         hout_last,
  input  logic [4:0]   hout_row,
  input  logic [2:0]   hout_group,
  input  logic [63:0]  hout_data,
  input  logic [63:0]  hout_vcoef,
  input  logic         hout_src_buf,
  input  logic [16:0]  hout_rate,

  output logic         ahead_valid,
  output logic [3:0]   ahead_row,
  output logic [2:0]   ahead_group,
  output logic         ahead_src_buf,

  output logic         pred_valid,
  output logic         pred_first,
  output logic         pred_last,
  output logic [3:0]   pred_row,
  output logic [2:0]   pred_group,
  output logic [19:0]  pred_data,
  output logic [16:0]  pred_rate
);

  localparam int LANES = 2;
  localparam int TAPS  = 8;
  localparam int DEPTH = 7 * 8;

  // ==================================================================
  // Row history and vertical half products (s06)
  // ==================================================================

  logic [32*DEPTH-1:0]              history_q;
  logic [31:0]                      newest;
  logic                             produce;
  logic [3:0]                       out_row;
  logic [16*LANES*TAPS-1:0]         operand;
  logic [15:0]                      sample;
  logic [12:0]                      shifted;
  logic [10*LANES-1:0]              bypass;

  logic                             valid_s06_q;
  logic                             first_s06_q;
  logic                             last_s06_q;
  logic                             short_s06_q;
  logic [3:0]                       row_s06_q;
  logic [2:0]                       group_s06_q;
  logic                             src_buf_s06_q;
  logic [16:0]                      rate_s06_q;
  logic [20*LANES*TAPS-1:0]         vprod_low_s06_q;
  logic [20*LANES*TAPS-1:0]         vprod_high_s06_q;
  logic [10*LANES-1:0]              bypass_s06_q;
  logic                             history_clk;
  logic                             vprod_clk;
  logic                             rate_clk;

  // An H-row word serves two lane groups, the upper half on the odd one
  assign newest  = (hout_hrow && hout_group[0]) ? hout_data[63:32] : hout_data[31:0];
  assign produce = hout_valid & ~hout_paired & (hout_short | (hout_row >= 5'd7));
  assign out_row = hout_short ? hout_row[3:0] : 4'(hout_row - 5'd7);

  fme_register_gate u_history_gate (
    .clk         (clk),
    .enable      (hout_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // Newest entry at index 0. Entry 8j-1 holds the same lane group j rows back.
  always_ff @(posedge history_clk) begin
    if (hout_paired)
      history_q <= {history_q[32*DEPTH-65:0], hout_data[31:0], hout_data[63:32]};
    else
      history_q <= {history_q[32*DEPTH-33:0], newest};
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < TAPS - 1; t++) begin
        operand[16*(TAPS*lane + t) +: 16] = history_q[32*(8*(TAPS-1-t) - 1) + 16*lane +: 16];
      end
      operand[16*(TAPS*lane + TAPS-1) +: 16] = newest[16*lane +: 16];
    end
  end

  // Short pass result clip(Round2(128 * h, 11)), which is clip(Round2(h, 4))
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sample  = newest[16*lane +: 16];
      shifted = 13'(($signed(sample) + 17'sd8) >>> 4);
      if (shifted[12])
        bypass[10*lane +: 10] = 10'd0;
      else if (shifted[11:10] != 2'b00)
        bypass[10*lane +: 10] = 10'd1023;
      else
        bypass[10*lane +: 10] = shifted[9:0];
    end
  end

  fme_register_gate u_vprod_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (scan_en),
    .gated_clk   (vprod_clk)
  );

  // Same nibble split of the halved coefficient as in the horizontal filter
  always_ff @(posedge vprod_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < TAPS; t++) begin
        vprod_low_s06_q[20*(TAPS*lane + t) +: 20]  <= $signed(operand[16*(TAPS*lane + t) +: 16])
                                                    * $signed({1'b0, hout_vcoef[8*t +: 4]});
        vprod_high_s06_q[20*(TAPS*lane + t) +: 20] <= $signed(operand[16*(TAPS*lane + t) +: 16])
                                                    * $signed(hout_vcoef[8*t+4 +: 4]);
      end
    end
    bypass_s06_q <= bypass;
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_s06_q <= 1'b0;
    else
      valid_s06_q <= produce;
  end

  always_ff @(posedge clk) begin
    first_s06_q   <= (out_row == 4'd0) && (hout_group == 3'd0);
    last_s06_q    <= hout_last;
    short_s06_q   <= hout_short;
    row_s06_q     <= out_row;
    group_s06_q   <= hout_group;
    src_buf_s06_q <= hout_src_buf;
  end

  fme_register_gate u_rate_gate (
    .clk         (clk),
    .enable      (hout_valid & hout_first),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate_s06_q <= hout_rate;
  end

  // ==================================================================
  // Vertical tap pairs (s07)
  // ==================================================================

  logic [23:0]              vproduct[2];
  logic [24*LANES*4-1:0]    vpair;

  logic                     valid_s07_q;
  logic                     first_s07_q;
  logic                     last_s07_q;
  logic                     short_s07_q;
  logic [3:0]               row_s07_q;
  logic [2:0]               group_s07_q;
  logic                     src_buf_s07_q;
  logic [24*LANES*4-1:0]    vpair_s07_q;
  logic [10*LANES-1:0]      bypass_s07_q;
  logic                     vpair_clk;

  // A halved coefficient lies within -64..64, so a pair of taps fits 24 bits
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < TAPS / 2; k++) begin
        for (int n = 0; n < 2; n++) begin
          vproduct[n] = (24'($signed(vprod_high_s06_q[20*(TAPS*lane + 2*k + n) +: 20])) << 4)
                      + 24'($signed(vprod_low_s06_q[20*(TAPS*lane + 2*k + n) +: 20]));
        end
        vpair[24*(4*lane + k) +: 24] = vproduct[0] + vproduct[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_s07_q <= 1'b0;
    else
      valid_s07_q <= valid_s06_q;
  end

  always_ff @(posedge clk) begin
    first_s07_q   <= first_s06_q;
    last_s07_q    <= last_s06_q;
    short_s07_q   <= short_s06_q;
    row_s07_q     <= row_s06_q;
    group_s07_q   <= group_s06_q;
    src_buf_s07_q <= src_buf_s06_q;
  end

  fme_register_gate u_vpair_gate (
    .clk         (clk),
    .enable      (valid_s06_q),
    .test_enable (scan_en),
    .gated_clk   (vpair_clk)
  );

  always_ff @(posedge vpair_clk) begin
    vpair_s07_q  <= vpair;
    bypass_s07_q <= bypass_s06_q;
  end

  assign ahead_valid   = valid_s07_q;
  assign ahead_row     = row_s07_q;
  assign ahead_group   = group_s07_q;
  assign ahead_src_buf = src_buf_s07_q;

  // ==================================================================
  // Vertical sum, round and clip (s08)
  // ==================================================================

  logic [25:0]            vsum;
  logic [15:0]            vround;
  logic [10*LANES-1:0]    clipped;

  logic                   valid_s08_q;
  logic                   first_s08_q;
  logic                   last_s08_q;
  logic [3:0]             row_s08_q;
  logic [2:0]             group_s08_q;
  logic [10*LANES-1:0]    pred_s08_q;
  logic                   pred_clk;

  // Halved products, so Round2 by 11 becomes Round2 by 10
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      vsum = 26'd512;
      for (int k = 0; k < TAPS / 2; k++) begin
        vsum = vsum + 26'($signed(vpair_s07_q[24*(4*lane + k) +: 24]));
      end
      vround = vsum[25:10];
      if (vround[15])
        clipped[10*lane +: 10] = 10'd0;
      else if (vround > 16'd1023)
        clipped[10*lane +: 10] = 10'd1023;
      else
        clipped[10*lane +: 10] = vround[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_s08_q <= 1'b0;
    else
      valid_s08_q <= valid_s07_q;
  end

  always_ff @(posedge clk) begin
    first_s08_q <= first_s07_q;
    last_s08_q  <= last_s07_q;
    row_s08_q   <= row_s07_q;
    group_s08_q <= group_s07_q;
  end

  fme_register_gate u_pred_gate (
    .clk         (clk),
    .enable      (valid_s07_q),
    .test_enable (scan_en),
    .gated_clk   (pred_clk)
  );

  // The history is never reset, so the taps of a short pass can be
  // unknown after reset. Its sum is discarded here in favour of the
  // bypass taken from the newest row.
  always_ff @(posedge pred_clk) begin
    pred_s08_q <= short_s07_q ? bypass_s07_q : clipped;
  end

  assign pred_valid = valid_s08_q;
  assign pred_first = first_s08_q;
  assign pred_last  = last_s08_q;
  assign pred_row   = row_s08_q;
  assign pred_group = group_s08_q;
  assign pred_data  = pred_s08_q;
  assign pred_rate  = rate_s06_q;

endmodule

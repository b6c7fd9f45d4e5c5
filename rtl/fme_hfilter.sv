// ====================================================================
// fme_hfilter.sv  Pass sequencer, row reads and horizontal filter
// ====================================================================

module fme_hfilter (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_win_buf,
  input  logic         cmd_src_buf,
  input  logic         cmd_from_hrow,
  input  logic         cmd_hrow_sel,
  input  logic [4:0]   cmd_row_first,
  input  logic         cmd_short,
  input  logic         cmd_col_first,
  input  logic [71:0]  cmd_hcoef,
  input  logic [71:0]  cmd_vcoef,
  input  logic [16:0]  cmd_rate,

  output logic [3:0]   win_rd_en,
  output logic [6:0]   win_rd_addr,
  input  logic [255:0] win_rd_data,

  output logic [1:0]   hrow_rd_en,
  output logic [6:0]   hrow_rd_addr,
  input  logic [127:0] hrow_rd_data,
  output logic [1:0]   hrow_wr_en,
  output logic [6:0]   hrow_wr_addr,
  output logic [63:0]  hrow_wr_data,
  output logic [63:0]  hrow_wr_mask,

  output logic         hout_valid,
  output logic         hout_paired,
  output logic         hout_hrow,
  output logic         hout_short,
  output logic         hout_first,
  output logic         hout_last,
  output logic [4:0]   hout_row,
  output logic [2:0]   hout_group,
  output logic [63:0]  hout_data,
  output logic [63:0]  hout_vcoef,
  output logic         hout_src_buf,
  output logic [16:0]  hout_rate
);

  localparam int LANES = 2;
  localparam int TAPS  = 8;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       hrow;
    logic       paired;
    logic       sel;
    logic       short_pass;
    logic [4:0] row;
    logic [4:0] index;
    logic [2:0] group;
  } tag_t;

  // ==================================================================
  // Pass sequencer
  // ==================================================================

  logic                       busy_q;
  logic [4:0]                 row_q;
  logic [4:0]                 index_q;
  logic [2:0]                 group_q;

  logic                       pass_win_buf_q;
  logic                       pass_src_buf_q;
  logic                       pass_hrow_q;
  logic                       pass_hrow_sel_q;
  logic                       pass_short_q;
  logic                       pass_col_first_q;
  logic [8*TAPS-1:0]          pass_hcoef_q;
  logic [8*TAPS-1:0]          pass_vcoef_q;
  logic [16:0]                pass_rate_q;
  logic                       row_clk;
  logic                       pass_clk;

  logic                       paired;
  logic                       row_end;
  logic                       pass_end;
  logic                       accept;

  // A long H-row pass reads one word (two lane groups) per cycle in its first seven rows
  assign paired    = pass_hrow_q & ~pass_short_q & (row_q < 5'd7);
  assign row_end   = paired ? (group_q == 3'd6) : (group_q == 3'd7);
  assign pass_end  = busy_q & row_end & (row_q == (pass_short_q ? 5'd15 : 5'd22));
  assign cmd_ready = ~busy_q | pass_end;
  assign accept    = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q  <= 1'b0;
      group_q <= '0;
    end else if (accept) begin
      busy_q  <= 1'b1;
      group_q <= '0;
    end else if (pass_end) begin
      busy_q  <= 1'b0;
    end else if (busy_q && row_end) begin
      group_q <= '0;
    end else if (busy_q) begin
      group_q <= group_q + (paired ? 3'd2 : 3'd1);
    end
  end

  // Row counters
  fme_register_gate u_row_gate (
    .clk         (clk),
    .enable      (rst | accept | (busy_q & row_end & ~pass_end)),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rst) begin
      row_q   <= '0;
      index_q <= '0;
    end else if (accept) begin
      row_q   <= '0;
      index_q <= cmd_row_first;
    end else begin
      row_q   <= row_q + 5'd1;
      index_q <= index_q + 5'd1;
    end
  end

  // Pass registers
  fme_register_gate u_pass_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // Coefficients are even, so they are kept halved in 8 bits
  always_ff @(posedge pass_clk) begin
    pass_win_buf_q   <= cmd_win_buf;
    pass_src_buf_q   <= cmd_src_buf;
    pass_hrow_q      <= cmd_from_hrow;
    pass_hrow_sel_q  <= cmd_hrow_sel;
    pass_short_q     <= cmd_short;
    pass_col_first_q <= cmd_col_first;
    pass_rate_q      <= cmd_rate;
    for (int t = 0; t < TAPS; t++) begin
      pass_hcoef_q[8*t +: 8] <= cmd_hcoef[9*t+1 +: 8];
      pass_vcoef_q[8*t +: 8] <= cmd_vcoef[9*t+1 +: 8];
    end
  end

  // ==================================================================
  // Window row read (s00)
  // ==================================================================

  logic       win_rd_q;
  logic [6:0] win_addr_q;

  always_ff @(posedge clk) begin
    if (rst)
      win_rd_q <= 1'b0;
    else
      win_rd_q <= (accept & ~cmd_from_hrow) | (busy_q & row_end & ~pass_end & ~pass_hrow_q);
  end

  always_ff @(posedge clk) begin
    if (accept)
      win_addr_q <= (cmd_win_buf ? 7'd24 : 7'd0) + {2'b00, cmd_row_first};
    else if (busy_q && row_end)
      win_addr_q <= win_addr_q + 7'd1;
  end

  assign win_rd_en   = {4{win_rd_q}};
  assign win_rd_addr = win_addr_q;

  always_ff @(posedge clk) begin
    if (!rst && win_rd_q) begin
      assert (index_q <= 5'd23);
      assert (win_addr_q == (pass_win_buf_q ? 7'd24 : 7'd0) + {2'b00, index_q});
    end
    if (!rst && accept) begin
      for (int t = 0; t < TAPS; t++) begin
        assert (!cmd_hcoef[9*t] && !cmd_vcoef[9*t]);
      end
    end
  end

  // ==================================================================
  // Lane group tags
  // ==================================================================

  logic valid_s00_q;
  logic valid_s01_q;
  logic valid_s02_q;
  logic valid_s03_q;
  logic valid_s04_q;
  logic valid_s05_q;
  tag_t tag_s00_q;
  tag_t tag_s01_q;
  tag_t tag_s02_q;
  tag_t tag_s03_q;
  tag_t tag_s04_q;
  tag_t tag_s05_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s00_q <= 1'b0;
      valid_s01_q <= 1'b0;
      valid_s02_q <= 1'b0;
      valid_s03_q <= 1'b0;
      valid_s04_q <= 1'b0;
      valid_s05_q <= 1'b0;
    end else begin
      valid_s00_q <= busy_q;
      valid_s01_q <= valid_s00_q;
      valid_s02_q <= valid_s01_q;
      valid_s03_q <= valid_s02_q;
      valid_s04_q <= valid_s03_q;
      valid_s05_q <= valid_s04_q;
    end
  end

  always_ff @(posedge clk) begin
    tag_s00_q.first      <= (row_q == 5'd0) && (group_q == 3'd0);
    tag_s00_q.last       <= pass_end;
    tag_s00_q.hrow       <= pass_hrow_q;
    tag_s00_q.paired     <= paired;
    tag_s00_q.sel        <= pass_hrow_sel_q;
    tag_s00_q.short_pass <= pass_short_q;
    tag_s00_q.row        <= row_q;
    tag_s00_q.index      <= index_q;
    tag_s00_q.group      <= group_q;
    tag_s01_q            <= tag_s00_q;
    tag_s02_q            <= tag_s01_q;
    tag_s03_q            <= tag_s02_q;
    tag_s04_q            <= tag_s03_q;
    tag_s05_q            <= tag_s04_q;
  end

  // ==================================================================
  // Memory output register (s01)
  // ==================================================================

  logic [239:0]     row_s01_q;
  logic             col_first_s01_q;
  logic             window_clk;

  fme_register_gate u_window_gate (
    .clk         (clk),
    .enable      (valid_s00_q & ~tag_s00_q.hrow & (tag_s00_q.group == 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    row_s01_q <= {win_rd_data[251:192], win_rd_data[187:128], win_rd_data[123:64], win_rd_data[59:0]};
  end

  always_ff @(posedge clk) begin
    if (valid_s00_q && tag_s00_q.first)
      col_first_s01_q <= pass_col_first_q;
  end

  // ==================================================================
  // Sample align (s02)
  // ==================================================================

  logic [10*TAPS+9:0]   align_s02_q;
  logic [8*TAPS-1:0]    hcoef_s02_q;
  logic [3:0]           offset;

  assign offset = {tag_s01_q.group, 1'b0} + {3'b000, col_first_s01_q};

  logic                 align_clk;
  logic                 hcoef_clk;

  fme_register_gate u_align_gate (
    .clk         (clk),
    .enable      (valid_s01_q & ~tag_s01_q.hrow),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  fme_register_gate u_hcoef_gate (
    .clk         (clk),
    .enable      (valid_s01_q & tag_s01_q.first),
    .test_enable (scan_en),
    .gated_clk   (hcoef_clk)
  );

  always_ff @(posedge align_clk) begin
    align_s02_q <= row_s01_q[10*offset +: 10*TAPS+10];
  end

  always_ff @(posedge hcoef_clk) begin
    hcoef_s02_q <= pass_hcoef_q;
  end

  // The H-row read goes out four cycles after issue, so the word reaches
  // the s05 register in the slot where filter output would be.
  logic       hrow_read_s02;
  logic [1:0] hrd_en_s03_q;
  logic [6:0] hrd_addr_s03_q;

  assign hrow_read_s02 = valid_s02_q & tag_s02_q.hrow & (tag_s02_q.paired | ~tag_s02_q.group[0]);

  always_ff @(posedge clk) begin
    if (rst)
      hrd_en_s03_q <= 2'b00;
    else
      hrd_en_s03_q <= {hrow_read_s02 & tag_s02_q.sel, hrow_read_s02 & ~tag_s02_q.sel};
  end

  always_ff @(posedge clk) begin
    if (hrow_read_s02)
      hrd_addr_s03_q <= {tag_s02_q.index, tag_s02_q.group[2:1]};
  end

  assign hrow_rd_en   = hrd_en_s03_q;
  assign hrow_rd_addr = hrd_addr_s03_q;

  // ==================================================================
  // Horizontal half products (s03)
  // ==================================================================

  // Each halved coefficient is split into an unsigned low nibble and a
  // signed high nibble, so a product is two 10x4 multiplies.
  logic [14*LANES*TAPS-1:0] hprod_low_s03_q;
  logic [14*LANES*TAPS-1:0] hprod_high_s03_q;
  logic                     hprod_clk;

  fme_register_gate u_hprod_gate (
    .clk         (clk),
    .enable      (valid_s02_q & ~tag_s02_q.hrow),
    .test_enable (scan_en),
    .gated_clk   (hprod_clk)
  );

  always_ff @(posedge hprod_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < TAPS; t++) begin
        hprod_low_s03_q[14*(TAPS*lane + t) +: 14]  <= 14'(align_s02_q[10*(lane + t) +: 10])
                                                    * 14'(hcoef_s02_q[8*t +: 4]);
        hprod_high_s03_q[14*(TAPS*lane + t) +: 14] <= $signed({1'b0, align_s02_q[10*(lane + t) +: 10]})
                                                    * $signed(hcoef_s02_q[8*t+4 +: 4]);
      end
    end
  end

  // ==================================================================
  // Horizontal tap pairs (s04)
  // ==================================================================

  logic [18:0]              hproduct[2];
  logic [19*LANES*4-1:0]    hpair;
  logic [19*LANES*4-1:0]    hpair_s04_q;
  logic                     hpair_clk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < TAPS / 2; k++) begin
        for (int n = 0; n < 2; n++) begin
          hproduct[n] = (19'($signed(hprod_high_s03_q[14*(TAPS*lane + 2*k + n) +: 14])) << 4)
                      + 19'(hprod_low_s03_q[14*(TAPS*lane + 2*k + n) +: 14]);
        end
        hpair[19*(4*lane + k) +: 19] = hproduct[0] + hproduct[1];
      end
    end
  end

  fme_register_gate u_hpair_gate (
    .clk         (clk),
    .enable      (valid_s03_q & ~tag_s03_q.hrow),
    .test_enable (scan_en),
    .gated_clk   (hpair_clk)
  );

  always_ff @(posedge hpair_clk) begin
    hpair_s04_q <= hpair;
  end

  // ==================================================================
  // Horizontal sum and round (s05)
  // ==================================================================

  logic [20:0]              hsum;
  logic [16*LANES-1:0]      hround;
  logic                     hrow_read_s04;
  logic [63:0]              hrow_word;
  logic [63:0]              hsum_s05_q;
  logic [1:0]               hwr_en_s05_q;
  logic [8*TAPS-1:0]        vcoef_s05_q;
  logic                     src_buf_s05_q;
  logic [16:0]              rate_s05_q;
  logic                     hsum_low_clk;
  logic                     hsum_high_clk;
  logic                     vcoef_clk;

  // Halved products, so Round2 by 3 becomes Round2 by 2
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hsum = 21'd2;
      for (int k = 0; k < TAPS / 2; k++) begin
        hsum = hsum + 21'($signed(hpair_s04_q[19*(4*lane + k) +: 19]));
      end
      hround[16*lane +: 16] = hsum[17:2];
    end
  end

  assign hrow_read_s04 = valid_s04_q & tag_s04_q.hrow & (tag_s04_q.paired | ~tag_s04_q.group[0]);
  assign hrow_word     = tag_s04_q.sel ? hrow_rd_data[127:64] : hrow_rd_data[63:0];

  fme_register_gate u_hsum_low_gate (
    .clk         (clk),
    .enable      ((valid_s04_q & ~tag_s04_q.hrow) | hrow_read_s04),
    .test_enable (scan_en),
    .gated_clk   (hsum_low_clk)
  );

  fme_register_gate u_hsum_high_gate (
    .clk         (clk),
    .enable      (hrow_read_s04),
    .test_enable (scan_en),
    .gated_clk   (hsum_high_clk)
  );

  fme_register_gate u_vcoef_gate (
    .clk         (clk),
    .enable      (valid_s04_q & tag_s04_q.first),
    .test_enable (scan_en),
    .gated_clk   (vcoef_clk)
  );

  // The gate passes an H-row lane group only when it is read, so the
  // H-row flag alone selects between the filter sum and the read word.
  always_ff @(posedge hsum_low_clk) begin
    hsum_s05_q[31:0] <= tag_s04_q.hrow ? hrow_word[31:0] : hround;
  end

  always_ff @(posedge hsum_high_clk) begin
    hsum_s05_q[63:32] <= hrow_word[63:32];
  end

  always_ff @(posedge vcoef_clk) begin
    vcoef_s05_q   <= pass_vcoef_q;
    src_buf_s05_q <= pass_src_buf_q;
    rate_s05_q    <= pass_rate_q;
  end

  // H-row write
  always_ff @(posedge clk) begin
    if (rst)
      hwr_en_s05_q <= 2'b00;
    else
      hwr_en_s05_q <= {2{valid_s04_q & ~tag_s04_q.hrow}} & {tag_s04_q.sel, ~tag_s04_q.sel};
  end

  assign hrow_wr_en   = hwr_en_s05_q;
  assign hrow_wr_addr = {tag_s05_q.index, tag_s05_q.group[2:1]};
  assign hrow_wr_data = {hsum_s05_q[31:0], hsum_s05_q[31:0]};
  assign hrow_wr_mask = tag_s05_q.group[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (|hrow_rd_en)
        assert (hrow_rd_addr[6:2] <= 5'd23);
      if (|hrow_wr_en)
        assert (hrow_wr_addr[6:2] <= 5'd23);
      for (int m = 0; m < 2; m++) begin
        if (hrow_rd_en[m] && hrow_wr_en[m])
          assert (hrow_rd_addr != hrow_wr_addr);
      end
    end
  end

  // ==================================================================
  // To vertical filter
  // ==================================================================

  assign hout_valid   = valid_s05_q;
  assign hout_paired  = tag_s05_q.paired;
  assign hout_hrow    = tag_s05_q.hrow;
  assign hout_short   = tag_s05_q.short_pass;
  assign hout_first   = tag_s05_q.first;
  assign hout_last    = tag_s05_q.last;
  assign hout_row     = tag_s05_q.row;
  assign hout_group   = tag_s05_q.group;
  assign hout_data    = hsum_s05_q;
  assign hout_vcoef   = vcoef_s05_q;
  assign hout_src_buf = src_buf_s05_q;
  assign hout_rate    = rate_s05_q;

endmodule

// ====================================================================
// fme_hfilter_miter.sv  Horizontal filter against its mutant
// ====================================================================

module fme_hfilter_miter (
  input  logic         clk,
  input  logic         rst,

  input  logic         cmd_valid,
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

  input  logic [255:0] win_rd_data,
  input  logic [127:0] hrow_rd_data,

  output logic         mismatch
);

  // ==================================================================
  // Original and mutant
  // ==================================================================

  logic         cmd_ready    [2];
  logic [3:0]   win_rd_en    [2];
  logic [6:0]   win_rd_addr  [2];
  logic [1:0]   hrow_rd_en   [2];
  logic [6:0]   hrow_rd_addr [2];
  logic [1:0]   hrow_wr_en   [2];
  logic [6:0]   hrow_wr_addr [2];
  logic [63:0]  hrow_wr_data [2];
  logic [63:0]  hrow_wr_mask [2];
  logic         hout_valid   [2];
  logic         hout_paired  [2];
  logic         hout_hrow    [2];
  logic         hout_short   [2];
  logic         hout_first   [2];
  logic         hout_last    [2];
  logic [4:0]   hout_row     [2];
  logic [2:0]   hout_group   [2];
  logic [63:0]  hout_data    [2];
  logic [63:0]  hout_vcoef   [2];
  logic         hout_src_buf [2];
  logic [16:0]  hout_rate    [2];

  fme_hfilter u_original (
    .clk           (clk),
    .rst           (rst),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready[0]),
    .cmd_win_buf   (cmd_win_buf),
    .cmd_src_buf   (cmd_src_buf),
    .cmd_from_hrow (cmd_from_hrow),
    .cmd_hrow_sel  (cmd_hrow_sel),
    .cmd_row_first (cmd_row_first),
    .cmd_short     (cmd_short),
    .cmd_col_first (cmd_col_first),
    .cmd_hcoef     (cmd_hcoef),
    .cmd_vcoef     (cmd_vcoef),
    .cmd_rate      (cmd_rate),
    .win_rd_en     (win_rd_en[0]),
    .win_rd_addr   (win_rd_addr[0]),
    .win_rd_data   (win_rd_data),
    .hrow_rd_en    (hrow_rd_en[0]),
    .hrow_rd_addr  (hrow_rd_addr[0]),
    .hrow_rd_data  (hrow_rd_data),
    .hrow_wr_en    (hrow_wr_en[0]),
    .hrow_wr_addr  (hrow_wr_addr[0]),
    .hrow_wr_data  (hrow_wr_data[0]),
    .hrow_wr_mask  (hrow_wr_mask[0]),
    .hout_valid    (hout_valid[0]),
    .hout_paired   (hout_paired[0]),
    .hout_hrow     (hout_hrow[0]),
    .hout_short    (hout_short[0]),
    .hout_first    (hout_first[0]),
    .hout_last     (hout_last[0]),
    .hout_row      (hout_row[0]),
    .hout_group    (hout_group[0]),
    .hout_data     (hout_data[0]),
    .hout_vcoef    (hout_vcoef[0]),
    .hout_src_buf  (hout_src_buf[0]),
    .hout_rate     (hout_rate[0])
  );

  fme_hfilter_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready[1]),
    .cmd_win_buf   (cmd_win_buf),
    .cmd_src_buf   (cmd_src_buf),
    .cmd_from_hrow (cmd_from_hrow),
    .cmd_hrow_sel  (cmd_hrow_sel),
    .cmd_row_first (cmd_row_first),
    .cmd_short     (cmd_short),
    .cmd_col_first (cmd_col_first),
    .cmd_hcoef     (cmd_hcoef),
    .cmd_vcoef     (cmd_vcoef),
    .cmd_rate      (cmd_rate),
    .win_rd_en     (win_rd_en[1]),
    .win_rd_addr   (win_rd_addr[1]),
    .win_rd_data   (win_rd_data),
    .hrow_rd_en    (hrow_rd_en[1]),
    .hrow_rd_addr  (hrow_rd_addr[1]),
    .hrow_rd_data  (hrow_rd_data),
    .hrow_wr_en    (hrow_wr_en[1]),
    .hrow_wr_addr  (hrow_wr_addr[1]),
    .hrow_wr_data  (hrow_wr_data[1]),
    .hrow_wr_mask  (hrow_wr_mask[1]),
    .hout_valid    (hout_valid[1]),
    .hout_paired   (hout_paired[1]),
    .hout_hrow     (hout_hrow[1]),
    .hout_short    (hout_short[1]),
    .hout_first    (hout_first[1]),
    .hout_last     (hout_last[1]),
    .hout_row      (hout_row[1]),
    .hout_group    (hout_group[1]),
    .hout_data     (hout_data[1]),
    .hout_vcoef    (hout_vcoef[1]),
    .hout_src_buf  (hout_src_buf[1]),
    .hout_rate     (hout_rate[1])
  );

  // ==================================================================
  // Outputs
  // ==================================================================

  logic memory_mismatch;
  logic stream_mismatch;

  // Memory addresses and write data count only while their enable is
  // high, as the register file ignores them otherwise.
  assign memory_mismatch = (cmd_ready[0] != cmd_ready[1])
                         | (win_rd_en[0] != win_rd_en[1])
                         | (win_rd_en[0] != 4'd0 && win_rd_addr[0] != win_rd_addr[1])
                         | (hrow_rd_en[0] != hrow_rd_en[1])
                         | (hrow_rd_en[0] != 2'd0 && hrow_rd_addr[0] != hrow_rd_addr[1])
                         | (hrow_wr_en[0] != hrow_wr_en[1])
                         | (hrow_wr_en[0] != 2'd0 && (hrow_wr_addr[0] != hrow_wr_addr[1]
                                                       || hrow_wr_mask[0] != hrow_wr_mask[1]
                                                       || (hrow_wr_data[0] & hrow_wr_mask[0])
                                                          != (hrow_wr_data[1] & hrow_wr_mask[1])));

  // The vertical filter takes the coefficients, source buffer and rate
  // only with a valid lane group, so they are compared only then.
  assign stream_mismatch = (hout_valid[0] != hout_valid[1])
                         | (hout_paired[0] != hout_paired[1])
                         | (hout_hrow[0] != hout_hrow[1])
                         | (hout_short[0] != hout_short[1])
                         | (hout_first[0] != hout_first[1])
                         | (hout_last[0] != hout_last[1])
                         | (hout_row[0] != hout_row[1])
                         | (hout_group[0] != hout_group[1])
                         | (hout_data[0] != hout_data[1])
                         | (hout_valid[0] && (hout_vcoef[0] != hout_vcoef[1]
                                              || hout_src_buf[0] != hout_src_buf[1]
                                              || hout_rate[0] != hout_rate[1]));

  assign mismatch = memory_mismatch | stream_mismatch;

endmodule

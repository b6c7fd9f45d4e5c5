// ====================================================================
// fme_vfilter_miter.sv  Vertical filter against its mutant
// ====================================================================

module fme_vfilter_miter (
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
  // Horizontal filter
  // ==================================================================

  logic         cmd_ready;
  logic [3:0]   win_rd_en;
  logic [6:0]   win_rd_addr;
  logic [1:0]   hrow_rd_en;
  logic [6:0]   hrow_rd_addr;
  logic [1:0]   hrow_wr_en;
  logic [6:0]   hrow_wr_addr;
  logic [63:0]  hrow_wr_data;
  logic [63:0]  hrow_wr_mask;
  logic         hout_valid;
  logic         hout_paired;
  logic         hout_hrow;
  logic         hout_short;
  logic         hout_first;
  logic         hout_last;
  logic [4:0]   hout_row;
  logic [2:0]   hout_group;
  logic [63:0]  hout_data;
  logic [63:0]  hout_vcoef;
  logic         hout_src_buf;
  logic [16:0]  hout_rate;

  fme_hfilter u_hfilter (
    .clk           (clk),
    .rst           (rst),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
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
    .win_rd_en     (win_rd_en),
    .win_rd_addr   (win_rd_addr),
    .win_rd_data   (win_rd_data),
    .hrow_rd_en    (hrow_rd_en),
    .hrow_rd_addr  (hrow_rd_addr),
    .hrow_rd_data  (hrow_rd_data),
    .hrow_wr_en    (hrow_wr_en),
    .hrow_wr_addr  (hrow_wr_addr),
    .hrow_wr_data  (hrow_wr_data),
    .hrow_wr_mask  (hrow_wr_mask),
    .hout_valid    (hout_valid),
    .hout_paired   (hout_paired),
    .hout_hrow     (hout_hrow),
    .hout_short    (hout_short),
    .hout_first    (hout_first),
    .hout_last     (hout_last),
    .hout_row      (hout_row),
    .hout_group    (hout_group),
    .hout_data     (hout_data),
    .hout_vcoef    (hout_vcoef),
    .hout_src_buf  (hout_src_buf),
    .hout_rate     (hout_rate)
  );

  // ==================================================================
  // Original and mutant
  // ==================================================================

  logic          ahead_valid    [2];
  logic [3:0]    ahead_row      [2];
  logic [2:0]    ahead_group    [2];
  logic          ahead_src_buf  [2];
  logic          pred_valid     [2];
  logic          pred_first     [2];
  logic          pred_last      [2];
  logic [3:0]    pred_row       [2];
  logic [2:0]    pred_group     [2];
  logic [19:0]   pred_data      [2];
  logic [16:0]   pred_rate      [2];

  fme_vfilter u_original (
    .clk           (clk),
    .rst           (rst),
    .hout_valid    (hout_valid),
    .hout_paired   (hout_paired),
    .hout_hrow     (hout_hrow),
    .hout_short    (hout_short),
    .hout_first    (hout_first),
    .hout_last     (hout_last),
    .hout_row      (hout_row),
    .hout_group    (hout_group),
    .hout_data     (hout_data),
    .hout_vcoef    (hout_vcoef),
    .hout_src_buf  (hout_src_buf),
    .hout_rate     (hout_rate),
    .ahead_valid   (ahead_valid[0]),
    .ahead_row     (ahead_row[0]),
    .ahead_group   (ahead_group[0]),
    .ahead_src_buf (ahead_src_buf[0]),
    .pred_valid    (pred_valid[0]),
    .pred_first    (pred_first[0]),
    .pred_last     (pred_last[0]),
    .pred_row      (pred_row[0]),
    .pred_group    (pred_group[0]),
    .pred_data     (pred_data[0]),
    .pred_rate     (pred_rate[0])
  );

  fme_vfilter_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .hout_valid    (hout_valid),
    .hout_paired   (hout_paired),
    .hout_hrow     (hout_hrow),
    .hout_short    (hout_short),
    .hout_first    (hout_first),
    .hout_last     (hout_last),
    .hout_row      (hout_row),
    .hout_group    (hout_group),
    .hout_data     (hout_data),
    .hout_vcoef    (hout_vcoef),
    .hout_src_buf  (hout_src_buf),
    .hout_rate     (hout_rate),
    .ahead_valid   (ahead_valid[1]),
    .ahead_row     (ahead_row[1]),
    .ahead_group   (ahead_group[1]),
    .ahead_src_buf (ahead_src_buf[1]),
    .pred_valid    (pred_valid[1]),
    .pred_first    (pred_first[1]),
    .pred_last     (pred_last[1]),
    .pred_row      (pred_row[1]),
    .pred_group    (pred_group[1]),
    .pred_data     (pred_data[1]),
    .pred_rate     (pred_rate[1])
  );

  // ==================================================================
  // Outputs
  // ==================================================================

  // The cost stage takes the rate only with the first output lane group
  assign mismatch = 1'b0
                  | (ahead_valid[0] != ahead_valid[1])
                  | (ahead_row[0] != ahead_row[1])
                  | (ahead_group[0] != ahead_group[1])
                  | (ahead_src_buf[0] != ahead_src_buf[1])
                  | (pred_valid[0] != pred_valid[1])
                  | (pred_first[0] != pred_first[1])
                  | (pred_last[0] != pred_last[1])
                  | (pred_row[0] != pred_row[1])
                  | (pred_group[0] != pred_group[1])
                  | (pred_data[0] != pred_data[1])
                  | (pred_valid[0] && pred_first[0] && pred_rate[0] != pred_rate[1]);

endmodule

// ====================================================================
// fme_step_miter.sv  Search controller against its mutant
// ====================================================================

module fme_step_miter (
  input  logic           clk,
  input  logic           port_rst,
  input  logic           rst,
  input  logic           desc_valid,
  input  logic [127:0]   desc_data,
  input  logic           res_ready,
  input  logic           win_ready,
  input  logic           win_buf,
  input  logic           win_error,
  input  logic           src_ready,
  input  logic           src_buf,
  input  logic           src_error,
  input  logic [255:0]   rate_row,
  input  logic [255:0]   rate_col,
  input  logic [15:0]    lambda_default,
  input  logic           table_write_pending,
  input  logic [22:0]    cost_value,

  input  logic [255:0]   win_rd_data,
  input  logic [127:0]   hrow_rd_data,
  input  logic [63:0]    src_rd_data,

  output logic           mismatch,
  output logic           lemma_fail
);

  // ==================================================================
  // Original and mutant
  // ==================================================================

  logic           desc_ready          [2];
  logic           res_valid           [2];
  logic [63:0]    res_data            [2];
  logic           block_done          [2];
  logic           table_write_grant   [2];
  logic           busy                [2];
  logic           desc_err_event      [2];
  logic           cmd_valid           [2];
  logic           cmd_win_buf         [2];
  logic           cmd_src_buf         [2];
  logic           cmd_from_hrow       [2];
  logic           cmd_hrow_sel        [2];
  logic [4:0]     cmd_row_first       [2];
  logic           cmd_short           [2];
  logic           cmd_col_first       [2];
  logic [71:0]    cmd_hcoef           [2];
  logic [71:0]    cmd_vcoef           [2];
  logic [16:0]    cmd_rate            [2];

  // The datapath, driven by the original, gives both copies the timing
  // of cost_valid. The cost itself is a free input, which covers every
  // value the datapath can give.
  logic         cmd_ready;
  logic         cost_valid;
  logic [22:0]  datapath_cost;
  logic [3:0]   win_rd_en;
  logic [6:0]   win_rd_addr;
  logic [1:0]   hrow_rd_en;
  logic [6:0]   hrow_rd_addr;
  logic [1:0]   hrow_wr_en;
  logic [6:0]   hrow_wr_addr;
  logic [63:0]  hrow_wr_data;
  logic [63:0]  hrow_wr_mask;
  logic         src_rd_en;
  logic [6:0]   src_rd_addr;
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
  logic         ahead_valid;
  logic [3:0]   ahead_row;
  logic [2:0]   ahead_group;
  logic         ahead_src_buf;
  logic         pred_valid;
  logic         pred_first;
  logic         pred_last;
  logic [3:0]   pred_row;
  logic [2:0]   pred_group;
  logic [19:0]  pred_data;
  logic [16:0]  pred_rate;

  fme_hfilter u_hfilter (
    .clk           (clk),
    .rst           (rst),
    .cmd_valid     (cmd_valid[0]),
    .cmd_ready     (cmd_ready),
    .cmd_win_buf   (cmd_win_buf[0]),
    .cmd_src_buf   (cmd_src_buf[0]),
    .cmd_from_hrow (cmd_from_hrow[0]),
    .cmd_hrow_sel  (cmd_hrow_sel[0]),
    .cmd_row_first (cmd_row_first[0]),
    .cmd_short     (cmd_short[0]),
    .cmd_col_first (cmd_col_first[0]),
    .cmd_hcoef     (cmd_hcoef[0]),
    .cmd_vcoef     (cmd_vcoef[0]),
    .cmd_rate      (cmd_rate[0]),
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

  fme_vfilter u_vfilter (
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
    .ahead_valid   (ahead_valid),
    .ahead_row     (ahead_row),
    .ahead_group   (ahead_group),
    .ahead_src_buf (ahead_src_buf),
    .pred_valid    (pred_valid),
    .pred_first    (pred_first),
    .pred_last     (pred_last),
    .pred_row      (pred_row),
    .pred_group    (pred_group),
    .pred_data     (pred_data),
    .pred_rate     (pred_rate)
  );

  fme_cost u_cost (
    .clk           (clk),
    .rst           (rst),
    .ahead_valid   (ahead_valid),
    .ahead_row     (ahead_row),
    .ahead_group   (ahead_group),
    .ahead_src_buf (ahead_src_buf),
    .pred_valid    (pred_valid),
    .pred_first    (pred_first),
    .pred_last     (pred_last),
    .pred_row      (pred_row),
    .pred_group    (pred_group),
    .pred_data     (pred_data),
    .pred_rate     (pred_rate),
    .src_rd_en     (src_rd_en),
    .src_rd_addr   (src_rd_addr),
    .src_rd_data   (src_rd_data),
    .cost_valid    (cost_valid),
    .cost_value    (datapath_cost)
  );

  fme_step u_original (
    .clk                 (clk),
    .port_rst            (port_rst),
    .rst                 (rst),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .res_ready           (res_ready),
    .win_ready           (win_ready),
    .win_buf             (win_buf),
    .win_error           (win_error),
    .src_ready           (src_ready),
    .src_buf             (src_buf),
    .src_error           (src_error),
    .rate_row            (rate_row),
    .rate_col            (rate_col),
    .lambda_default      (lambda_default),
    .table_write_pending (table_write_pending),
    .cmd_ready           (cmd_ready),
    .cost_valid          (cost_valid),
    .cost_value          (cost_value),
    .desc_ready          (desc_ready[0]),
    .res_valid           (res_valid[0]),
    .res_data            (res_data[0]),
    .block_done          (block_done[0]),
    .table_write_grant   (table_write_grant[0]),
    .busy                (busy[0]),
    .desc_err_event      (desc_err_event[0]),
    .cmd_valid           (cmd_valid[0]),
    .cmd_win_buf         (cmd_win_buf[0]),
    .cmd_src_buf         (cmd_src_buf[0]),
    .cmd_from_hrow       (cmd_from_hrow[0]),
    .cmd_hrow_sel        (cmd_hrow_sel[0]),
    .cmd_row_first       (cmd_row_first[0]),
    .cmd_short           (cmd_short[0]),
    .cmd_col_first       (cmd_col_first[0]),
    .cmd_hcoef           (cmd_hcoef[0]),
    .cmd_vcoef           (cmd_vcoef[0]),
    .cmd_rate            (cmd_rate[0])
  );

  fme_step_mutant u_mutant (
    .clk                 (clk),
    .port_rst            (port_rst),
    .rst                 (rst),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .res_ready           (res_ready),
    .win_ready           (win_ready),
    .win_buf             (win_buf),
    .win_error           (win_error),
    .src_ready           (src_ready),
    .src_buf             (src_buf),
    .src_error           (src_error),
    .rate_row            (rate_row),
    .rate_col            (rate_col),
    .lambda_default      (lambda_default),
    .table_write_pending (table_write_pending),
    .cmd_ready           (cmd_ready),
    .cost_valid          (cost_valid),
    .cost_value          (cost_value),
    .desc_ready          (desc_ready[1]),
    .res_valid           (res_valid[1]),
    .res_data            (res_data[1]),
    .block_done          (block_done[1]),
    .table_write_grant   (table_write_grant[1]),
    .busy                (busy[1]),
    .desc_err_event      (desc_err_event[1]),
    .cmd_valid           (cmd_valid[1]),
    .cmd_win_buf         (cmd_win_buf[1]),
    .cmd_src_buf         (cmd_src_buf[1]),
    .cmd_from_hrow       (cmd_from_hrow[1]),
    .cmd_hrow_sel        (cmd_hrow_sel[1]),
    .cmd_row_first       (cmd_row_first[1]),
    .cmd_short           (cmd_short[1]),
    .cmd_col_first       (cmd_col_first[1]),
    .cmd_hcoef           (cmd_hcoef[1]),
    .cmd_vcoef           (cmd_vcoef[1]),
    .cmd_rate            (cmd_rate[1])
  );

  // ==================================================================
  // Outputs
  // ==================================================================

  // The mutant loads the center from the best position in every DECIDE
  // of a neighbor batch. The lemma says that the two are already equal
  // whenever the original keeps its center. State code 7 is DECIDE.
  assign lemma_fail = u_original.state_q == 4'd7 && !u_original.center_batch_q
                    && u_original.best_rank_q == 3'd0 && u_original.best_dx_q != u_original.center_dx_q;

  assign mismatch = (desc_ready[0] != desc_ready[1])
                  | (res_valid[0] != res_valid[1])
                  | (res_data[0] != res_data[1])
                  | (block_done[0] != block_done[1])
                  | (table_write_grant[0] != table_write_grant[1])
                  | (busy[0] != busy[1])
                  | (desc_err_event[0] != desc_err_event[1])
                  | (cmd_valid[0] != cmd_valid[1])
                  | (cmd_win_buf[0] != cmd_win_buf[1])
                  | (cmd_src_buf[0] != cmd_src_buf[1])
                  | (cmd_from_hrow[0] != cmd_from_hrow[1])
                  | (cmd_hrow_sel[0] != cmd_hrow_sel[1])
                  | (cmd_row_first[0] != cmd_row_first[1])
                  | (cmd_short[0] != cmd_short[1])
                  | (cmd_col_first[0] != cmd_col_first[1])
                  | (cmd_hcoef[0] != cmd_hcoef[1])
                  | (cmd_vcoef[0] != cmd_vcoef[1])
                  | (cmd_rate[0] != cmd_rate[1]);

endmodule

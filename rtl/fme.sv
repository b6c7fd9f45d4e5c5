// ====================================================================
// fme.sv  Subpel motion search unit top level
// ====================================================================

module fme (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_win_tvalid,
  output logic         s_win_tready,
  input  logic [63:0]  s_win_tdata,
  input  logic         s_win_tlast,

  input  logic         s_src_tvalid,
  output logic         s_src_tready,
  input  logic [39:0]  s_src_tdata,
  input  logic         s_src_tlast,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ==================================================================
  // Resets
  // ==================================================================

  logic port_rst;
  logic rst;
  logic apb_port_rst;
  logic apb_rst;

  fme_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .port_rst  (port_rst),
    .rst       (rst)
  );

  fme_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .test_mode (test_mode),
    .port_rst  (apb_port_rst),
    .rst       (apb_rst)
  );

  // ==================================================================
  // Interconnect
  // ==================================================================

  // Loader
  logic [3:0]   win_wr_en;
  logic [6:0]   win_wr_addr;
  logic [63:0]  win_wr_data;
  logic         src_wr_en;
  logic [6:0]   src_wr_addr;
  logic [63:0]  src_wr_data;
  logic         win_ready;
  logic         win_buf;
  logic         win_error;
  logic         src_ready;
  logic         src_buf;
  logic         src_error;
  logic         block_done;
  logic         win_err_event;
  logic         src_err_event;

  // APB core side
  logic [255:0] rate_row;
  logic [255:0] rate_col;
  logic [15:0]  lambda_default;
  logic         table_write_pending;
  logic         table_write_grant;
  logic         busy;
  logic         desc_err_event;

  // Command
  logic         cmd_valid;
  logic         cmd_ready;
  logic         cmd_win_buf;
  logic         cmd_src_buf;
  logic         cmd_from_hrow;
  logic         cmd_hrow_sel;
  logic [4:0]   cmd_row_first;
  logic         cmd_short;
  logic         cmd_col_first;
  logic [71:0]  cmd_hcoef;
  logic [71:0]  cmd_vcoef;
  logic [16:0]  cmd_rate;
  logic         cost_valid;
  logic [22:0]  cost_value;

  // Memory ports
  logic [3:0]   win_rd_en;
  logic [6:0]   win_rd_addr;
  logic [255:0] win_rd_data;
  logic [1:0]   hrow_rd_en;
  logic [6:0]   hrow_rd_addr;
  logic [127:0] hrow_rd_data;
  logic [1:0]   hrow_wr_en;
  logic [6:0]   hrow_wr_addr;
  logic [63:0]  hrow_wr_data;
  logic [63:0]  hrow_wr_mask;
  logic         src_rd_en;
  logic [6:0]   src_rd_addr;
  logic [63:0]  src_rd_data;

  // Horizontal to vertical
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

  // Vertical to cost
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

  // ==================================================================
  // Control
  // ==================================================================

  fme_loader u_loader (
    .clk           (clk),
    .scan_en       (scan_en),
    .port_rst      (port_rst),
    .rst           (rst),
    .s_win_tvalid  (s_win_tvalid),
    .s_win_tready  (s_win_tready),
    .s_win_tdata   (s_win_tdata),
    .s_win_tlast   (s_win_tlast),
    .s_src_tvalid  (s_src_tvalid),
    .s_src_tready  (s_src_tready),
    .s_src_tdata   (s_src_tdata),
    .s_src_tlast   (s_src_tlast),
    .win_wr_en     (win_wr_en),
    .win_wr_addr   (win_wr_addr),
    .win_wr_data   (win_wr_data),
    .src_wr_en     (src_wr_en),
    .src_wr_addr   (src_wr_addr),
    .src_wr_data   (src_wr_data),
    .win_ready     (win_ready),
    .win_buf       (win_buf),
    .win_error     (win_error),
    .src_ready     (src_ready),
    .src_buf       (src_buf),
    .src_error     (src_error),
    .block_done    (block_done),
    .win_err_event (win_err_event),
    .src_err_event (src_err_event)
  );

  fme_step u_step (
    .clk                 (clk),
    .scan_en             (scan_en),
    .port_rst            (port_rst),
    .rst                 (rst),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .win_ready           (win_ready),
    .win_buf             (win_buf),
    .win_error           (win_error),
    .src_ready           (src_ready),
    .src_buf             (src_buf),
    .src_error           (src_error),
    .block_done          (block_done),
    .rate_row            (rate_row),
    .rate_col            (rate_col),
    .lambda_default      (lambda_default),
    .table_write_pending (table_write_pending),
    .table_write_grant   (table_write_grant),
    .busy                (busy),
    .desc_err_event      (desc_err_event),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_win_buf         (cmd_win_buf),
    .cmd_src_buf         (cmd_src_buf),
    .cmd_from_hrow       (cmd_from_hrow),
    .cmd_hrow_sel        (cmd_hrow_sel),
    .cmd_row_first       (cmd_row_first),
    .cmd_short           (cmd_short),
    .cmd_col_first       (cmd_col_first),
    .cmd_hcoef           (cmd_hcoef),
    .cmd_vcoef           (cmd_vcoef),
    .cmd_rate            (cmd_rate),
    .cost_valid          (cost_valid),
    .cost_value          (cost_value)
  );

  fme_apb u_apb (
    .pclk                (pclk),
    .scan_en             (scan_en),
    .pport_rst           (apb_port_rst),
    .prst                (apb_rst),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst                 (rst),
    .rate_row            (rate_row),
    .rate_col            (rate_col),
    .lambda_default      (lambda_default),
    .table_write_pending (table_write_pending),
    .table_write_grant   (table_write_grant),
    .win_err_event       (win_err_event),
    .src_err_event       (src_err_event),
    .desc_err_event      (desc_err_event),
    .busy                (busy)
  );

  // ==================================================================
  // Datapath
  // ==================================================================

  fme_hfilter u_hfilter (
    .clk           (clk),
    .scan_en       (scan_en),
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

  fme_vfilter u_vfilter (
    .clk           (clk),
    .scan_en       (scan_en),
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
    .scan_en       (scan_en),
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
    .cost_value    (cost_value)
  );

  // ==================================================================
  // Memories
  // ==================================================================

  // Window columns
  fme_sram_2p u_mem_w0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (win_rd_en[0]),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[63:0]),
    .wr_en   (win_wr_en[0]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .wr_mask ({64{1'b1}})
  );

  fme_sram_2p u_mem_w1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (win_rd_en[1]),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[127:64]),
    .wr_en   (win_wr_en[1]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .wr_mask ({64{1'b1}})
  );

  fme_sram_2p u_mem_w2 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (win_rd_en[2]),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[191:128]),
    .wr_en   (win_wr_en[2]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .wr_mask ({64{1'b1}})
  );

  fme_sram_2p u_mem_w3 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (win_rd_en[3]),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[255:192]),
    .wr_en   (win_wr_en[3]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .wr_mask ({64{1'b1}})
  );

  // Source
  fme_sram_2p u_mem_s (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (src_rd_en),
    .rd_addr (src_rd_addr),
    .rd_data (src_rd_data),
    .wr_en   (src_wr_en),
    .wr_addr (src_wr_addr),
    .wr_data (src_wr_data),
    .wr_mask ({64{1'b1}})
  );

  // Horizontal intermediates
  fme_sram_2p u_mem_h0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (hrow_rd_en[0]),
    .rd_addr (hrow_rd_addr),
    .rd_data (hrow_rd_data[63:0]),
    .wr_en   (hrow_wr_en[0]),
    .wr_addr (hrow_wr_addr),
    .wr_data (hrow_wr_data),
    .wr_mask (hrow_wr_mask)
  );

  fme_sram_2p u_mem_h1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (hrow_rd_en[1]),
    .rd_addr (hrow_rd_addr),
    .rd_data (hrow_rd_data[127:64]),
    .wr_en   (hrow_wr_en[1]),
    .wr_addr (hrow_wr_addr),
    .wr_data (hrow_wr_data),
    .wr_mask (hrow_wr_mask)
  );

endmodule

// ====================================================================
// fme_cost.sv  Residual, Hadamard SATD and cost accumulation
// ====================================================================

module fme_cost (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,

  input  logic         ahead_valid,
  input  logic [3:0]   ahead_row,
  input  logic [2:0]   ahead_group,
  input  logic         ahead_src_buf,

  input  logic         pred_valid,
  input  logic         pred_first,
  input  logic         pred_last,
  input  logic [3:0]   pred_row,
  input  logic [2:0]   pred_group,
  input  logic [19:0]  pred_data,
  input  logic [16:0]  pred_rate,

  output logic         src_rd_en,
  output logic [6:0]   src_rd_addr,
  input  logic [63:0]  src_rd_data,

  output logic         cost_valid,
  output logic [22:0]  cost_value
);

  localparam int LANES = 2;

  // Unnormalised 4-point Hadamard, output order is irrelevant to SATD
  function automatic logic [59:0] hadamard4(input logic [59:0] x);
    logic [14:0] a0;
    logic [14:0] a1;
    logic [14:0] a2;
    logic [14:0] a3;
    a0 = x[14:0] + x[29:15];
    a1 = x[14:0] - x[29:15];
    a2 = x[44:30] + x[59:45];
    a3 = x[44:30] - x[59:45];
    return {a1 - a3, a1 + a3, a0 - a2, a0 + a2};
  endfunction

  // ==================================================================
  // Source read
  // ==================================================================

  // One source word covers two lane groups and is held by the memory
  // until the next read, so only even lane groups read.
  assign src_rd_en   = ahead_valid & ~ahead_group[0];
  assign src_rd_addr = {ahead_src_buf, ahead_row, ahead_group[2:1]};

  // ==================================================================
  // Residual (s09)
  // ==================================================================

  logic [9:0]              source;
  logic [11*LANES-1:0]     residual;

  logic                    valid_s09_q;
  logic                    last_s09_q;
  logic [3:0]              row_s09_q;
  logic [2:0]              group_s09_q;
  logic [43:0]             res_s09_q;
  logic [16:0]             rate_s09_q;
  logic                    residual_even_clk;
  logic                    residual_odd_clk;
  logic                    rate_clk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      source = src_rd_data[20*pred_group[0] + 10*lane +: 10];
      residual[11*lane +: 11] = {1'b0, source} - {1'b0, pred_data[10*lane +: 10]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_s09_q <= 1'b0;
    else
      valid_s09_q <= pred_valid;
  end

  always_ff @(posedge clk) begin
    last_s09_q  <= pred_last;
    row_s09_q   <= pred_row;
    group_s09_q <= pred_group;
  end

  fme_register_gate u_residual_even_gate (
    .clk         (clk),
    .enable      (pred_valid & ~pred_group[0]),
    .test_enable (scan_en),
    .gated_clk   (residual_even_clk)
  );

  fme_register_gate u_residual_odd_gate (
    .clk         (clk),
    .enable      (pred_valid & pred_group[0]),
    .test_enable (scan_en),
    .gated_clk   (residual_odd_clk)
  );

  fme_register_gate u_rate_gate (
    .clk         (clk),
    .enable      (pred_valid & pred_first),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge residual_even_clk) begin
    res_s09_q[21:0] <= residual;
  end

  always_ff @(posedge residual_odd_clk) begin
    res_s09_q[43:22] <= residual;
  end

  always_ff @(posedge rate_clk) begin
    rate_s09_q <= pred_rate;
  end

  // ==================================================================
  // Hadamard rows (s10), odd lane groups
  // ==================================================================

  logic [59:0]       row_in;
  logic [59:0]       row_out;

  logic              valid_s10_q;
  logic              last_s10_q;
  logic [3:0]        row_s10_q;
  logic [1:0]        column_s10_q;
  logic [51:0]       row_coef_s10_q;
  logic              row_coef_clk;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      row_in[15*n +: 15] = 15'($signed(res_s09_q[11*n +: 11]));
    end
    row_out = hadamard4(row_in);
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_s10_q <= 1'b0;
    else
      valid_s10_q <= valid_s09_q & group_s09_q[0];
  end

  always_ff @(posedge clk) begin
    last_s10_q   <= last_s09_q;
    row_s10_q    <= row_s09_q;
    column_s10_q <= group_s09_q[2:1];
  end

  fme_register_gate u_row_coef_gate (
    .clk         (clk),
    .enable      (valid_s09_q & group_s09_q[0]),
    .test_enable (scan_en),
    .gated_clk   (row_coef_clk)
  );

  always_ff @(posedge row_coef_clk) begin
    for (int n = 0; n < 4; n++) begin
      row_coef_s10_q[13*n +: 13] <= row_out[15*n +: 13];
    end
  end

  // ==================================================================
  // Hadamard columns (s11), every fourth row
  // ==================================================================

  // Every row result is shifted in, so the three earlier rows of the
  // same 4x4 block always sit 4, 8 and 12 entries back.
  logic [12*52-1:0]        block_rows_q;
  logic                    block_end;
  logic [59:0]             column_in;

  logic                    valid_s11_q;
  logic                    first_s11_q;
  logic                    last_s11_q;
  logic [239:0]            column_out;
  logic [239:0]            coef_s11_q;
  logic                    block_clk;
  logic                    coef_clk;

  assign block_end = valid_s10_q & (row_s10_q[1:0] == 2'd3);

  fme_register_gate u_block_gate (
    .clk         (clk),
    .enable      (valid_s10_q),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_rows_q <= {block_rows_q[11*52-1:0], row_coef_s10_q};
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      column_in[14:0]  = 15'($signed(block_rows_q[52*11 + 13*n +: 13]));
      column_in[29:15] = 15'($signed(block_rows_q[52*7 + 13*n +: 13]));
      column_in[44:30] = 15'($signed(block_rows_q[52*3 + 13*n +: 13]));
      column_in[59:45] = 15'($signed(row_coef_s10_q[13*n +: 13]));
      column_out[60*n +: 60] = hadamard4(column_in);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_s11_q <= 1'b0;
    else
      valid_s11_q <= block_end;
  end

  always_ff @(posedge clk) begin
    first_s11_q <= (row_s10_q[3:2] == 2'd0) && (column_s10_q == 2'd0);
    last_s11_q  <= last_s10_q;
  end

  fme_register_gate u_coef_gate (
    .clk         (clk),
    .enable      (block_end),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_s11_q <= column_out;
  end

  // ==================================================================
  // Absolute values, 16 to 4 (s12)
  // ==================================================================

  logic [14:0]       coef;
  logic [14:0]       magnitude;
  logic [63:0]       partial;

  logic              valid_s12_q;
  logic              first_s12_q;
  logic              last_s12_q;
  logic [63:0]       partial_s12_q;
  logic              partial_clk;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      partial[16*n +: 16] = '0;
      for (int m = 0; m < 4; m++) begin
        coef      = coef_s11_q[15*(4*n + m) +: 15];
        magnitude = coef[14] ? -coef : coef;
        partial[16*n +: 16] = partial[16*n +: 16] + {2'b00, magnitude[13:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_s12_q <= 1'b0;
    else
      valid_s12_q <= valid_s11_q;
  end

  always_ff @(posedge clk) begin
    first_s12_q <= first_s11_q;
    last_s12_q  <= last_s11_q;
  end

  fme_register_gate u_partial_gate (
    .clk         (clk),
    .enable      (valid_s11_q),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_s12_q <= partial;
  end

  // ==================================================================
  // Accumulate onto the rate term (s13)
  // ==================================================================

  logic [17:0]  block_satd;
  logic [22:0]  cost_s13_q;
  logic         cost_valid_s13_q;
  logic         cost_clk;

  assign block_satd = 18'(partial_s12_q[15:0]) + 18'(partial_s12_q[31:16])
                    + 18'(partial_s12_q[47:32]) + 18'(partial_s12_q[63:48]);

  // The rate copy was taken with the first output lane group and is
  // still current here, because the next candidate reaches s09 at
  // least 128 cycles later.
  fme_register_gate u_cost_gate (
    .clk         (clk),
    .enable      (valid_s12_q),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    if (first_s12_q)
      cost_s13_q <= 23'(rate_s09_q) + 23'(block_satd);
    else
      cost_s13_q <= cost_s13_q + 23'(block_satd);
  end

  always_ff @(posedge clk) begin
    if (rst)
      cost_valid_s13_q <= 1'b0;
    else
      cost_valid_s13_q <= valid_s12_q & last_s12_q;
  end

  assign cost_valid = cost_valid_s13_q;
  assign cost_value = cost_s13_q;

endmodule

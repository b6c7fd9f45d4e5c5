// ====================================================================
// fme_step.sv  Descriptor queue, search control, rate and result
// ====================================================================

module fme_step
  import fme_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         port_rst,
  input  logic         rst,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         win_ready,
  input  logic         win_buf,
  input  logic         win_error,
  input  logic         src_ready,
  input  logic         src_buf,
  input  logic         src_error,
  output logic         block_done,

  input  logic [255:0] rate_row,
  input  logic [255:0] rate_col,
  input  logic [15:0]  lambda_default,
  input  logic         table_write_pending,
  output logic         table_write_grant,
  output logic         busy,
  output logic         desc_err_event,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic         cmd_win_buf,
  output logic         cmd_src_buf,
  output logic         cmd_from_hrow,
  output logic         cmd_hrow_sel,
  output logic [4:0]   cmd_row_first,
  output logic         cmd_short,
  output logic         cmd_col_first,
  output logic [71:0]  cmd_hcoef,
  output logic [71:0]  cmd_vcoef,
  output logic [16:0]  cmd_rate,

  input  logic         cost_valid,
  input  logic [22:0]  cost_value
);

  typedef logic signed [OFFSET_WIDTH-1:0] offset_t;

  // Table slot of an offset, 0 for -8 up to 16 for 8
  function automatic logic [4:0] slot(input offset_t offset);
    return 5'(offset) + 5'd8;
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    START,
    MALFORMED,
    OFFER,
    PREP_RATE,
    PREP_COMMAND,
    WAIT_COST,
    DECIDE,
    FORM,
    LOAD
  } state_t;

  // Batch directions in issue order, and their tie ranks
  localparam int UP    = 0;
  localparam int DOWN  = 1;
  localparam int LEFT  = 2;
  localparam int RIGHT = 3;

  function automatic logic [2:0] tie_rank(input int side);
    case (side)
      UP:      return 3'd1;
      LEFT:    return 3'd2;
      RIGHT:   return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  state_t state_q;
  logic   start;
  logic   load_enable;
  logic   accept;

  // ==================================================================
  // Descriptor queue
  // ==================================================================

  logic         head_valid;
  logic         head_pop;
  logic [127:0] head;
  logic         head_valid_q;
  logic         head_pop_q;
  logic         head_changed;

  fme_skid #(
    .WIDTH (DESC_WIDTH)
  ) u_queue (
    .clk       (clk),
    .scan_en   (scan_en),
    .port_rst  (port_rst),
    .rst       (rst),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   (desc_data),
    .hold      (1'b0),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head)
  );

  assign head_pop = start;

  // The head is new in the cycle after a pop or after it arrives in an
  // empty queue. Its prepared indices are discarded then.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      head_pop_q   <= 1'b0;
    end else begin
      head_valid_q <= head_valid;
      head_pop_q   <= head_pop;
    end
  end

  assign head_changed = head_pop_q | (head_valid & ~head_valid_q);

  // Head fields
  logic [15:0] head_mv_col;
  logic [15:0] head_mv_row;
  logic [15:0] head_p_col [2];
  logic [15:0] head_p_row [2];
  logic [1:0]  head_filt_x;
  logic [1:0]  head_filt_y;
  logic [15:0] head_lambda;
  logic        head_use_default;
  logic [7:0]  head_tag;

  assign head_mv_col      = head[15:0];
  assign head_mv_row      = head[31:16];
  assign head_p_col[0]    = head[47:32];
  assign head_p_row[0]    = head[63:48];
  assign head_p_col[1]    = head[79:64];
  assign head_p_row[1]    = head[95:80];
  assign head_filt_x      = head[97:96];
  assign head_filt_y      = head[99:98];
  assign head_lambda      = head[115:100];
  assign head_use_default = head[116];
  assign head_tag         = head[124:117];

  // ==================================================================
  // Malformed check
  // ==================================================================

  // Outside -16383..16383 for a 16-bit two's complement value
  function automatic logic out_of_range(input logic [15:0] value);
    return (value[15] != value[14]) | (value == 16'hC000);
  endfunction

  logic head_desc_bad;
  logic head_malformed;

  assign head_desc_bad = (head_filt_x == 2'd3)
                       | (head_filt_y == 2'd3)
                       | (head_mv_col[2:0] != 3'd0)
                       | (head_mv_row[2:0] != 3'd0)
                       | out_of_range(head_mv_col)
                       | out_of_range(head_mv_row)
                       | out_of_range(head_p_col[0])
                       | out_of_range(head_p_row[0])
                       | out_of_range(head_p_col[1])
                       | out_of_range(head_p_row[1]);

  assign head_malformed = head_desc_bad | win_error | src_error;

  // ==================================================================
  // Current block
  // ==================================================================

  logic [15:0] cur_mv_col;
  logic [15:0] cur_mv_row;
  logic [15:0] cur_p_col [2];
  logic [15:0] cur_p_row [2];
  logic [1:0]  cur_filt_x;
  logic [1:0]  cur_filt_y;
  logic [15:0] cur_lambda;
  logic [7:0]  cur_tag;
  logic        cur_win_buf;
  logic        cur_src_buf;
  logic        malformed_q;
  logic        desc_event_q;
  logic        current_clk;

  fme_register_gate u_current_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    cur_mv_col   <= head_mv_col;
    cur_mv_row   <= head_mv_row;
    cur_p_col[0] <= head_p_col[0];
    cur_p_col[1] <= head_p_col[1];
    cur_p_row[0] <= head_p_row[0];
    cur_p_row[1] <= head_p_row[1];
    cur_filt_x   <= head_filt_x;
    cur_filt_y   <= head_filt_y;
    cur_lambda   <= head_use_default ? lambda_default : head_lambda;
    cur_tag      <= head_tag;
    cur_win_buf  <= win_buf;
    cur_src_buf  <= src_buf;
    malformed_q  <= head_malformed;
    desc_event_q <= head_desc_bad;
  end

  // Integer vectors are multiples of 8 inside the limit, so only an
  // offset of -8 or 8 can leave -16383..16383.
  logic col_low_stop;
  logic col_high_stop;
  logic row_low_stop;
  logic row_high_stop;

  assign col_low_stop  = $signed(cur_mv_col) < -16'sd16375;
  assign col_high_stop = $signed(cur_mv_col) >  16'sd16375;
  assign row_low_stop  = $signed(cur_mv_row) < -16'sd16375;
  assign row_high_stop = $signed(cur_mv_row) >  16'sd16375;

  // ==================================================================
  // Rate index units
  // ==================================================================

  // Units 0 and 1 take the row of predictors 0 and 1, units 2 and 3 the
  // column. The center's rate must be in the command register at the
  // end of cycle 0, so the queue head's indices are prepared while it
  // waits and its table lookup runs in the idle cycle that starts the
  // block. During the first cycles of a block the same units fill the
  // per-offset table values used by every later candidate.
  logic                    axis_active_q;
  offset_t                 axis_offset_q;
  logic [DIFF_WIDTH-1:0]   unit_x [4];
  logic [DIFF_WIDTH-1:0]   unit_y [4];
  logic [DIFF_WIDTH-1:0]   unit_diff [4];

  logic [DIFF_WIDTH-1:0]   diff_d_q [4];
  logic                    axis_d_q;
  logic                    head_d_q;
  offset_t                 offset_d_q;

  logic [DIFF_WIDTH-1:0]   magnitude_a_q [4];
  logic                    axis_a_q;
  logic                    head_a_q;
  offset_t                 offset_a_q;

  logic [INDEX_WIDTH-1:0]  unit_index [4];
  logic [INDEX_WIDTH-1:0]  index_i_q [4];
  logic                    axis_i_q;
  offset_t                 offset_i_q;

  logic [INDEX_WIDTH-1:0]  head_index_q [4];
  logic                    head_ready_q;
  logic                    head_present;

  logic [INDEX_WIDTH-1:0]  lookup_index [4];
  logic [ENTRY_WIDTH-1:0]  lookup_value [4];
  logic [BITS_WIDTH-1:0]   center_sum [2];
  logic [BITS_WIDTH-1:0]   center_bits_q;

  logic [ENTRY_WIDTH-1:0]  table_value_q [4][OFFSETS];

  // Offset sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      axis_active_q <= 1'b0;
      axis_offset_q <= -5'sd8;
    end else if (start) begin
      axis_active_q <= ~head_malformed;
      axis_offset_q <= -5'sd8;
    end else if (axis_active_q) begin
      axis_offset_q <= axis_offset_q + 5'sd1;
      if (axis_offset_q == 5'sd8) begin
        axis_active_q <= 1'b0;
      end
    end
  end

  // Absolute differences, 18 bits wide
  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      if (axis_active_q) begin
        unit_x[unit] = (unit < 2) ? 18'($signed(cur_mv_row)) + 18'($signed(axis_offset_q))
                                  : 18'($signed(cur_mv_col)) + 18'($signed(axis_offset_q));
        unit_y[unit] = (unit < 2) ? 18'($signed(cur_p_row[unit % 2]))
                                  : 18'($signed(cur_p_col[unit % 2]));
      end else begin
        unit_x[unit] = (unit < 2) ? 18'($signed(head_mv_row)) : 18'($signed(head_mv_col));
        unit_y[unit] = (unit < 2) ? 18'($signed(head_p_row[unit % 2]))
                                  : 18'($signed(head_p_col[unit % 2]));
      end
      unit_diff[unit] = unit_x[unit] - unit_y[unit];
    end
  end

  // The subtraction and the absolute value take a cycle each, so a head
  // index is valid only if the head held for both.
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      diff_d_q[unit] <= unit_diff[unit];
    end
    offset_d_q <= axis_offset_q;
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      magnitude_a_q[unit] <= diff_d_q[unit][DIFF_WIDTH-1] ? -diff_d_q[unit] : diff_d_q[unit];
    end
    offset_a_q <= offset_d_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axis_d_q <= 1'b0;
      head_d_q <= 1'b0;
      axis_a_q <= 1'b0;
      head_a_q <= 1'b0;
    end else begin
      axis_d_q <= axis_active_q;
      head_d_q <= ~axis_active_q & head_valid;
      axis_a_q <= axis_d_q;
      head_a_q <= head_d_q & ~head_changed;
    end
  end

  // Indices
  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      unit_index[unit] = rate_index(magnitude_a_q[unit]);
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      index_i_q[unit] <= unit_index[unit];
    end
    offset_i_q <= offset_a_q;
  end

  // Head indices
  logic head_index_clk;

  fme_register_gate u_head_index_gate (
    .clk         (clk),
    .enable      (head_a_q & ~head_changed),
    .test_enable (scan_en),
    .gated_clk   (head_index_clk)
  );

  always_ff @(posedge head_index_clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      head_index_q[unit] <= unit_index[unit];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axis_i_q     <= 1'b0;
      head_ready_q <= 1'b0;
    end else begin
      axis_i_q <= axis_a_q;
      if (head_changed) begin
        head_ready_q <= 1'b0;
      end else if (head_a_q) begin
        head_ready_q <= 1'b1;
      end
    end
  end

  assign head_present = head_valid & head_ready_q & ~head_changed;

  // Table lookups. The center has its own multiplexers, so its sum and
  // minimum do not wait behind the index select.
  logic [ENTRY_WIDTH-1:0]  center_value [4];

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      lookup_index[unit] = index_i_q[unit];
      lookup_value[unit] = (unit < 2) ? rate_row[ENTRY_WIDTH*lookup_index[unit] +: ENTRY_WIDTH]
                                      : rate_col[ENTRY_WIDTH*lookup_index[unit] +: ENTRY_WIDTH];
      center_value[unit] = (unit < 2) ? rate_row[ENTRY_WIDTH*head_index_q[unit] +: ENTRY_WIDTH]
                                      : rate_col[ENTRY_WIDTH*head_index_q[unit] +: ENTRY_WIDTH];
    end
    center_sum[0] = BITS_WIDTH'(center_value[0]) + BITS_WIDTH'(center_value[2]);
    center_sum[1] = BITS_WIDTH'(center_value[1]) + BITS_WIDTH'(center_value[3]);
  end

  // The center sum is refreshed every cycle, so a table write applied
  // in one idle cycle is seen by a block started in the next.
  always_ff @(posedge clk) begin
    center_bits_q <= (center_sum[1] < center_sum[0]) ? center_sum[1] : center_sum[0];
  end

  // Table values, one gate per offset
  logic [OFFSETS-1:0] table_write;
  logic [OFFSETS-1:0] table_clk;

  for (genvar entry = 0; entry < OFFSETS; entry++) begin : g_table
    assign table_write[entry] = axis_i_q & (slot(offset_i_q) == 5'(entry));

    fme_register_gate u_table_gate (
      .clk         (clk),
      .enable      (table_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (table_clk[entry])
    );

    // A concatenation on the left keeps Yosys from inferring a memory,
    // which memory_map cannot build with one clock per entry.
    always_ff @(posedge table_clk[entry]) begin
      {table_value_q[3][entry], table_value_q[2][entry], table_value_q[1][entry], table_value_q[0][entry]}
        <= {lookup_value[3], lookup_value[2], lookup_value[1], lookup_value[0]};
    end
  end

  // ==================================================================
  // Search state
  // ==================================================================

  offset_t        center_dx_q;
  offset_t        center_dy_q;
  logic [2:0]     step_q;
  logic [1:0]     moves_q;
  logic           center_batch_q;

  logic [3:0]     issue_mask_q;
  logic [3:0]     cost_mask_q;
  offset_t        position_dx_q [4];
  offset_t        position_dy_q [4];

  logic [COST_WIDTH-1:0] best_cost_q;
  offset_t        best_dx_q;
  offset_t        best_dy_q;
  logic [2:0]     best_rank_q;

  logic [16:0]    visited_q [OFFSETS];

  // H-row memory tags
  logic           tag_valid_q [2];
  offset_t        tag_dx_q [2];
  logic [4:0]     tag_first_q [2];
  logic [4:0]     tag_last_q [2];
  logic           written_valid_q;
  logic           written_q;

  // ==================================================================
  // Batch forming
  // ==================================================================

  offset_t        near_dx [4];
  offset_t        near_dy [4];
  logic [16:0]    center_row_seen;
  logic [16:0]    center_col_seen;
  logic [3:0]     near_seen;
  logic [3:0]     near_range;
  logic [3:0]     batch_mask;

  // Up and down share the center column, left and right its row. Both
  // are read from the visited table in DECIDE, for the center that DECIDE
  // chooses, so FORM only selects within them. No command is accepted
  // between the two states, so the table does not change in between.
  offset_t        chosen_dx;
  offset_t        chosen_dy;
  logic [16:0]    center_row_seen_q;
  logic [16:0]    center_col_seen_q;

  assign chosen_dx = (!center_batch_q && best_rank_q != 3'd0) ? best_dx_q : center_dx_q;
  assign chosen_dy = (!center_batch_q && best_rank_q != 3'd0) ? best_dy_q : center_dy_q;

  logic seen_clk;

  fme_register_gate u_seen_gate (
    .clk         (clk),
    .enable      (state_q == DECIDE),
    .test_enable (scan_en),
    .gated_clk   (seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    center_row_seen_q <= visited_q[slot(chosen_dy)];
    for (int row = 0; row < OFFSETS; row++) begin
      center_col_seen_q[row] <= visited_q[row][slot(chosen_dx)];
    end
  end

  always_comb begin
    near_dx[UP]    = center_dx_q;
    near_dy[UP]    = center_dy_q - offset_t'(step_q);
    near_dx[DOWN]  = center_dx_q;
    near_dy[DOWN]  = center_dy_q + offset_t'(step_q);
    near_dx[LEFT]  = center_dx_q - offset_t'(step_q);
    near_dy[LEFT]  = center_dy_q;
    near_dx[RIGHT] = center_dx_q + offset_t'(step_q);
    near_dy[RIGHT] = center_dy_q;

    center_row_seen = center_row_seen_q;
    center_col_seen = center_col_seen_q;

    for (int side = 0; side < 4; side++) begin
      near_range[side] = (near_dx[side] >= -5'sd8) && (near_dx[side] <= 5'sd8)
                      && (near_dy[side] >= -5'sd8) && (near_dy[side] <= 5'sd8)
                      && !(near_dx[side] == -5'sd8 && col_low_stop)
                      && !(near_dx[side] ==  5'sd8 && col_high_stop)
                      && !(near_dy[side] == -5'sd8 && row_low_stop)
                      && !(near_dy[side] ==  5'sd8 && row_high_stop);
    end

    near_seen[UP]    = center_col_seen[slot(near_dy[UP])];
    near_seen[DOWN]  = center_col_seen[slot(near_dy[DOWN])];
    near_seen[LEFT]  = center_row_seen[slot(near_dx[LEFT])];
    near_seen[RIGHT] = center_row_seen[slot(near_dx[RIGHT])];

    batch_mask = near_range & ~near_seen;
  end

  // ==================================================================
  // Candidate rate
  // ==================================================================

  // With the table values held per offset, a candidate's rate bits take
  // one cycle after its batch is formed and the lambda multiply a second.

  logic [3:0]            next_side;
  offset_t               next_dx;
  offset_t               next_dy;
  logic [BITS_WIDTH-1:0] next_sum [2];

  offset_t               cand_dx_q;
  offset_t               cand_dy_q;
  logic [BITS_WIDTH-1:0] cand_bits_q;

  always_comb begin
    next_side = issue_mask_q & (~issue_mask_q + 4'd1);
    next_dx   = '0;
    next_dy   = '0;
    for (int side = 0; side < 4; side++) begin
      if (next_side[side]) begin
        next_dx = position_dx_q[side];
        next_dy = position_dy_q[side];
      end
    end
    next_sum[0] = BITS_WIDTH'(table_value_q[0][slot(next_dy)])
                + BITS_WIDTH'(table_value_q[2][slot(next_dx)]);
    next_sum[1] = BITS_WIDTH'(table_value_q[1][slot(next_dy)])
                + BITS_WIDTH'(table_value_q[3][slot(next_dx)]);
  end

  logic candidate_clk;
  logic candidate_bits_clk;

  fme_register_gate u_candidate_gate (
    .clk         (clk),
    .enable      (start | (state_q == PREP_RATE)),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (start) begin
      cand_dx_q <= '0;
      cand_dy_q <= '0;
    end else begin
      cand_dx_q <= next_dx;
      cand_dy_q <= next_dy;
    end
  end

  // The bits are not cleared by a start, so they have their own gate
  fme_register_gate u_candidate_bits_gate (
    .clk         (clk),
    .enable      (state_q == PREP_RATE),
    .test_enable (scan_en),
    .gated_clk   (candidate_bits_clk)
  );

  always_ff @(posedge candidate_bits_clk) begin
    cand_bits_q <= (next_sum[1] < next_sum[0]) ? next_sum[1] : next_sum[0];
  end

  // ==================================================================
  // Command build
  // ==================================================================

  function automatic logic [4:0] first_row(input offset_t offset);
    if (offset == -5'sd8) begin
      return 5'd3;
    end else if (offset == 5'sd0) begin
      return 5'd4;
    end else if (offset == 5'sd8) begin
      return 5'd5;
    end else begin
      return (offset < 0) ? 5'd0 : 5'd1;
    end
  endfunction

  function automatic logic [4:0] last_row(input offset_t offset);
    return first_row(offset) + ((offset[2:0] == 3'd0) ? 5'd15 : 5'd22);
  endfunction

  logic                  cand_short;
  logic [4:0]            cand_first;
  logic [4:0]            cand_last;
  logic [4:0]            center_first;
  logic [4:0]            center_last;
  logic [1:0]            serves_cand;
  logic [1:0]            serves_center;
  logic                  window_target;
  logic [BITS_WIDTH-1:0] command_bits;
  logic [24:0]           rate_product;

  offset_t               cmd_dx_q;
  offset_t               cmd_dy_q;
  logic [4:0]            cmd_row_last_q;

  always_comb begin
    cand_short   = (cand_dy_q[2:0] == 3'd0);
    cand_first   = first_row(cand_dy_q);
    cand_last    = last_row(cand_dy_q);
    center_first = first_row(center_dy_q);
    center_last  = last_row(center_dy_q);

    for (int memory = 0; memory < 2; memory++) begin
      serves_cand[memory]   = tag_valid_q[memory]
                            && tag_dx_q[memory] == cand_dx_q
                            && tag_first_q[memory] <= cand_first
                            && cand_last <= tag_last_q[memory];
      serves_center[memory] = tag_valid_q[memory]
                            && tag_dx_q[memory] == center_dx_q
                            && tag_first_q[memory] <= center_first
                            && center_last <= tag_last_q[memory];
    end

    // A window pass spares the memory that holds the center's rows
    if (serves_center[0]) begin
      window_target = 1'b1;
    end else if (serves_center[1]) begin
      window_target = 1'b0;
    end else if (written_valid_q) begin
      window_target = ~written_q;
    end else begin
      window_target = 1'b0;
    end

    command_bits = (state_q == START) ? center_bits_q : cand_bits_q;
    rate_product = 25'(cur_lambda) * 25'(command_bits);
  end

  logic command_clk;

  fme_register_gate u_command_gate (
    .clk         (clk),
    .enable      (((state_q == START) & ~malformed_q) | (state_q == PREP_COMMAND)),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_win_buf    <= cur_win_buf;
    cmd_src_buf    <= cur_src_buf;
    cmd_from_hrow  <= |serves_cand;
    cmd_hrow_sel   <= serves_cand[0] ? 1'b0 : serves_cand[1] ? 1'b1 : window_target;
    cmd_row_first  <= cand_first;
    cmd_short      <= cand_short;
    cmd_col_first  <= (cand_dx_q >= 0);
    cmd_hcoef      <= kernel_taps(cur_filt_x, cand_dx_q);
    cmd_vcoef      <= kernel_taps(cur_filt_y, cand_dy_q);
    cmd_rate       <= rate_product[24:8];
    cmd_dx_q       <= cand_dx_q;
    cmd_dy_q       <= cand_dy_q;
    cmd_row_last_q <= cand_last;
  end

  assign accept = cmd_valid & cmd_ready;

  // ==================================================================
  // Comparator (s14)
  // ==================================================================

  logic [3:0]            cost_side;
  logic [2:0]            arriving_rank;
  offset_t               arriving_dx;
  offset_t               arriving_dy;
  logic                  arriving_wins;
  logic                  batch_costed;

  always_comb begin
    cost_side     = cost_mask_q & (~cost_mask_q + 4'd1);
    arriving_rank = 3'd0;
    arriving_dx   = center_dx_q;
    arriving_dy   = center_dy_q;
    for (int side = 0; side < 4; side++) begin
      if (cost_side[side] && !center_batch_q) begin
        arriving_rank = tie_rank(side);
        arriving_dx   = position_dx_q[side];
        arriving_dy   = position_dy_q[side];
      end
    end

    // Strictly cheaper wins, ties go to the lower rank
    arriving_wins = center_batch_q
                  | (cost_value < best_cost_q)
                  | ((cost_value == best_cost_q) & (arriving_rank < best_rank_q));

    batch_costed = cost_valid & (center_batch_q | ((cost_mask_q & (cost_mask_q - 4'd1)) == 4'd0));
  end

  // Note that the enable waits for the 23-bit cost compare, while the
  // gate's clock arrives ahead of its flops' clock.
  logic best_clk;

  fme_register_gate u_best_gate (
    .clk         (clk),
    .enable      (cost_valid & arriving_wins),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_cost_q <= cost_value;
    best_dx_q   <= arriving_dx;
    best_dy_q   <= arriving_dy;
  end

  always_ff @(posedge clk) begin
    if (cost_valid && arriving_wins) begin
      best_rank_q <= arriving_rank;
    end else if (state_q == DECIDE) begin
      best_rank_q <= 3'd0;
    end
  end

  // ==================================================================
  // Controller
  // ==================================================================

  // DECIDE is cycle K + 1 and FORM cycle K + 2 of the block schedule.
  // PREP_RATE and PREP_COMMAND follow, so the first command of a batch is
  // offered in K + 5 and issues in K + 6.

  assign load_enable = ~res_valid | res_ready;
  assign start       = (state_q == IDLE) & head_present & win_ready & src_ready & ~table_write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= IDLE;
      cmd_valid      <= 1'b0;
      center_batch_q <= 1'b0;
      issue_mask_q   <= 4'd0;
      cost_mask_q    <= 4'd0;
    end else begin
      if (cost_valid && !center_batch_q) begin
        cost_mask_q <= cost_mask_q & ~cost_side;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            center_batch_q <= 1'b1;
            issue_mask_q   <= 4'd0;
            state_q        <= START;
          end
        end

        START: begin
          if (malformed_q) begin
            center_batch_q <= 1'b0;
            state_q        <= MALFORMED;
          end else begin
            cmd_valid <= 1'b1;
            state_q   <= OFFER;
          end
        end

        MALFORMED: begin
          if (load_enable) begin
            state_q <= IDLE;
          end
        end

        OFFER: begin
          if (accept) begin
            cmd_valid <= 1'b0;
            if (issue_mask_q != 4'd0) begin
              state_q <= PREP_RATE;
            end else begin
              state_q <= WAIT_COST;
            end
          end
        end

        PREP_RATE: begin
          issue_mask_q <= issue_mask_q & ~next_side;
          state_q      <= PREP_COMMAND;
        end

        PREP_COMMAND: begin
          cmd_valid <= 1'b1;
          state_q   <= OFFER;
        end

        WAIT_COST: begin
          if (batch_costed) begin
            state_q <= DECIDE;
          end
        end

        DECIDE: begin
          center_batch_q <= 1'b0;
          if (center_batch_q) begin
            state_q <= FORM;
          end else if (best_rank_q != 3'd0 && moves_q != 2'd2) begin
            state_q <= FORM;
          end else if (step_q == 3'd1) begin
            state_q <= LOAD;
          end else begin
            state_q <= FORM;
          end
        end

        FORM: begin
          if (batch_mask != 4'd0) begin
            issue_mask_q <= batch_mask;
            cost_mask_q  <= batch_mask;
            state_q      <= PREP_RATE;
          end else if (step_q == 3'd1) begin
            state_q <= LOAD;
          end
        end

        LOAD: begin
          if (load_enable) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Center
  logic center_clk;

  fme_register_gate u_center_gate (
    .clk         (clk),
    .enable      (start | ((state_q == DECIDE) & ~center_batch_q & (best_rank_q != 3'd0))),
    .test_enable (scan_en),
    .gated_clk   (center_clk)
  );

  always_ff @(posedge center_clk) begin
    if (start) begin
      center_dx_q <= '0;
      center_dy_q <= '0;
    end else begin
      center_dx_q <= best_dx_q;
      center_dy_q <= best_dy_q;
    end
  end

  // Step and move count
  always_ff @(posedge clk) begin
    if (start) begin
      step_q  <= 3'd4;
      moves_q <= 2'd0;
    end else if (state_q == DECIDE && !center_batch_q) begin
      if (best_rank_q != 3'd0 && moves_q != 2'd2) begin
        moves_q <= moves_q + 2'd1;
      end else begin
        moves_q <= 2'd0;
        step_q  <= step_q >> 1;
      end
    end else if (state_q == FORM && batch_mask == 4'd0) begin
      moves_q <= 2'd0;
      step_q  <= step_q >> 1;
    end
  end

  // Neighbor positions of the batch
  logic position_clk;

  fme_register_gate u_position_gate (
    .clk         (clk),
    .enable      (state_q == FORM),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    for (int side = 0; side < 4; side++) begin
      position_dx_q[side] <= near_dx[side];
      position_dy_q[side] <= near_dy[side];
    end
  end

  // Costed positions
  always_ff @(posedge clk) begin
    if (start) begin
      for (int row = 0; row < OFFSETS; row++) begin
        visited_q[row] <= 17'd0;
      end
    end else if (accept) begin
      visited_q[slot(cmd_dy_q)][slot(cmd_dx_q)] <= 1'b1;
    end
  end

  // H-row tags, set when a window pass is issued
  always_ff @(posedge clk) begin
    if (rst || start) begin
      tag_valid_q[0]  <= 1'b0;
      tag_valid_q[1]  <= 1'b0;
      written_valid_q <= 1'b0;
    end else if (accept && !cmd_from_hrow) begin
      tag_valid_q[cmd_hrow_sel] <= 1'b1;
      written_valid_q           <= 1'b1;
    end
  end

  logic [1:0] tag_clk;

  for (genvar memory = 0; memory < 2; memory++) begin : g_tag
    fme_register_gate u_tag_gate (
      .clk         (clk),
      .enable      (accept & ~cmd_from_hrow & (cmd_hrow_sel == 1'(memory))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[memory])
    );

    // Concatenated for the same reason as the table values
    always_ff @(posedge tag_clk[memory]) begin
      {tag_dx_q[memory], tag_first_q[memory], tag_last_q[memory]} <= {cmd_dx_q, cmd_row_first, cmd_row_last_q};
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !cmd_from_hrow) begin
      written_q <= cmd_hrow_sel;
    end
  end

  // ==================================================================
  // Result
  // ==================================================================

  logic result_load;

  assign result_load = ((state_q == LOAD) | (state_q == MALFORMED)) & load_enable;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      res_valid <= 1'b0;
    end else if (result_load) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  logic result_clk;

  fme_register_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (state_q == MALFORMED) begin
      res_data <= {1'b1, cur_tag, COST_MALFORMED, cur_mv_row, cur_mv_col};
    end else begin
      res_data <= {1'b0, cur_tag, best_cost_q,
                   cur_mv_row + 16'($signed(center_dy_q)),
                   cur_mv_col + 16'($signed(center_dx_q))};
    end
  end

  // ==================================================================
  // Status and handshakes
  // ==================================================================

  assign block_done        = result_load;
  assign busy              = (state_q != IDLE);
  assign table_write_grant = (state_q == IDLE) & table_write_pending;
  assign desc_err_event    = (state_q == START) & desc_event_q;

  // Buffers are read only while full
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && !(win_ready && src_ready)));
    end
  end

endmodule

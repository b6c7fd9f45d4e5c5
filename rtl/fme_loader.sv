// ====================================================================
// fme_loader.sv  Stream slaves, buffer flags and memory writes
// ====================================================================

module fme_loader (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        port_rst,
  input  logic        rst,

  input  logic        s_win_tvalid,
  output logic        s_win_tready,
  input  logic [63:0] s_win_tdata,
  input  logic        s_win_tlast,

  input  logic        s_src_tvalid,
  output logic        s_src_tready,
  input  logic [39:0] s_src_tdata,
  input  logic        s_src_tlast,

  output logic [3:0]  win_wr_en,
  output logic [6:0]  win_wr_addr,
  output logic [63:0] win_wr_data,

  output logic        src_wr_en,
  output logic [6:0]  src_wr_addr,
  output logic [63:0] src_wr_data,

  output logic        win_ready,
  output logic        win_buf,
  output logic        win_error,
  output logic        src_ready,
  output logic        src_buf,
  output logic        src_error,
  input  logic        block_done,

  output logic        win_err_event,
  output logic        src_err_event
);

  localparam int WINDOW_LAST = 95;
  localparam int SOURCE_LAST = 63;

  // ==================================================================
  // Window stream
  // ==================================================================

  logic        win_beat_valid;
  logic        win_beat_take;
  logic [64:0] win_beat;
  logic        win_hold;

  logic [6:0]  win_count_q;
  logic        win_drop_q;
  logic        win_fill_q;
  logic        win_read_q;
  logic [1:0]  win_full_q;
  logic [1:0]  win_bad_q;
  logic        win_write;
  logic        win_end;
  logic        win_early;
  logic        win_missing;
  logic [1:0]  win_full_next;

  fme_skid #(
    .WIDTH (65)
  ) u_win_skid (
    .clk       (clk),
    .scan_en   (scan_en),
    .port_rst  (port_rst),
    .rst       (rst),
    .in_valid  (s_win_tvalid),
    .in_ready  (s_win_tready),
    .in_data   ({s_win_tlast, s_win_tdata}),
    .hold      (win_hold),
    .out_valid (win_beat_valid),
    .out_ready (win_beat_take),
    .out_data  (win_beat)
  );

  // A full buffer is being searched and is never written
  assign win_beat_take = win_beat_valid & (win_drop_q | ~win_full_q[win_fill_q]);
  assign win_write     = win_beat_take & ~win_drop_q;
  assign win_early     = win_write & win_beat[64] & (win_count_q != 7'(WINDOW_LAST));
  assign win_missing   = win_write & ~win_beat[64] & (win_count_q == 7'(WINDOW_LAST));
  assign win_end       = win_write & (win_beat[64] | (win_count_q == 7'(WINDOW_LAST)));

  // Beat count and framing
  always_ff @(posedge clk) begin
    if (rst) begin
      win_count_q <= 7'd0;
      win_drop_q  <= 1'b0;
    end else begin
      if (win_end) begin
        win_count_q <= 7'd0;
      end else if (win_write) begin
        win_count_q <= win_count_q + 7'd1;
      end
      if (win_missing) begin
        win_drop_q <= 1'b1;
      end else if (win_beat_take && win_drop_q && win_beat[64]) begin
        win_drop_q <= 1'b0;
      end
    end
  end

  // Buffer flags
  always_comb begin
    win_full_next = win_full_q;
    if (win_end) begin
      win_full_next[win_fill_q] = 1'b1;
    end
    if (block_done) begin
      win_full_next[win_read_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_fill_q <= 1'b0;
      win_read_q <= 1'b0;
      win_full_q <= 2'b00;
      win_bad_q  <= 2'b00;
    end else begin
      win_full_q <= win_full_next;
      if (win_end) begin
        win_fill_q            <= ~win_fill_q;
        win_bad_q[win_fill_q] <= win_early | win_missing;
      end
      if (block_done) begin
        win_read_q <= ~win_read_q;
      end
    end
  end

  assign win_err_event = win_early | win_missing;

  // Packets taken at the port and not yet released. Ready falls once two
  // whole packets have been taken, so the skid buffer never holds the
  // first beat of a third.
  logic [6:0]  win_taken_q;
  logic        win_skip_q;
  logic [1:0]  win_packets_q;
  logic [1:0]  win_packets_next;
  logic        win_push;
  logic        win_push_end;

  assign win_push     = s_win_tvalid & s_win_tready;
  assign win_push_end = win_push & ~win_skip_q & (s_win_tlast | (win_taken_q == 7'(WINDOW_LAST)));

  assign win_packets_next = win_packets_q + 2'(win_push_end) - 2'(block_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      win_taken_q   <= 7'd0;
      win_skip_q    <= 1'b0;
      win_packets_q <= 2'd0;
    end else begin
      win_packets_q <= win_packets_next;
      if (win_push) begin
        if (win_skip_q) begin
          win_skip_q <= ~s_win_tlast;
        end else if (win_push_end) begin
          win_taken_q <= 7'd0;
          win_skip_q  <= ~s_win_tlast;
        end else begin
          win_taken_q <= win_taken_q + 7'd1;
        end
      end
    end
  end

  assign win_hold = (win_packets_next == 2'd2);

  // Beat n goes to W(n % 4) at row address 24 * b + n / 4
  assign win_wr_en   = {4{win_write}} & (4'b0001 << win_count_q[1:0]);
  assign win_wr_addr = (win_fill_q ? 7'd24 : 7'd0) + {2'b00, win_count_q[6:2]};
  assign win_wr_data = {4'b0000, win_beat[59:0]};

  assign win_ready = win_full_q[win_read_q];
  assign win_buf   = win_read_q;
  assign win_error = win_bad_q[win_read_q];

  // ==================================================================
  // Source stream
  // ==================================================================

  logic        src_beat_valid;
  logic        src_beat_take;
  logic [40:0] src_beat;
  logic        src_hold;

  logic [5:0]  src_count_q;
  logic        src_drop_q;
  logic        src_fill_q;
  logic        src_read_q;
  logic [1:0]  src_full_q;
  logic [1:0]  src_bad_q;
  logic        src_write;
  logic        src_end;
  logic        src_early;
  logic        src_missing;
  logic [1:0]  src_full_next;

  fme_skid #(
    .WIDTH (41)
  ) u_src_skid (
    .clk       (clk),
    .scan_en   (scan_en),
    .port_rst  (port_rst),
    .rst       (rst),
    .in_valid  (s_src_tvalid),
    .in_ready  (s_src_tready),
    .in_data   ({s_src_tlast, s_src_tdata}),
    .hold      (src_hold),
    .out_valid (src_beat_valid),
    .out_ready (src_beat_take),
    .out_data  (src_beat)
  );

  assign src_beat_take = src_beat_valid & (src_drop_q | ~src_full_q[src_fill_q]);
  assign src_write     = src_beat_take & ~src_drop_q;
  assign src_early     = src_write & src_beat[40] & (src_count_q != 6'(SOURCE_LAST));
  assign src_missing   = src_write & ~src_beat[40] & (src_count_q == 6'(SOURCE_LAST));
  assign src_end       = src_write & (src_beat[40] | (src_count_q == 6'(SOURCE_LAST)));

  // Beat count and framing
  always_ff @(posedge clk) begin
    if (rst) begin
      src_count_q <= 6'd0;
      src_drop_q  <= 1'b0;
    end else begin
      if (src_end) begin
        src_count_q <= 6'd0;
      end else if (src_write) begin
        src_count_q <= src_count_q + 6'd1;
      end
      if (src_missing) begin
        src_drop_q <= 1'b1;
      end else if (src_beat_take && src_drop_q && src_beat[40]) begin
        src_drop_q <= 1'b0;
      end
    end
  end

  // Buffer flags
  always_comb begin
    src_full_next = src_full_q;
    if (src_end) begin
      src_full_next[src_fill_q] = 1'b1;
    end
    if (block_done) begin
      src_full_next[src_read_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      src_fill_q <= 1'b0;
      src_read_q <= 1'b0;
      src_full_q <= 2'b00;
      src_bad_q  <= 2'b00;
    end else begin
      src_full_q <= src_full_next;
      if (src_end) begin
        src_fill_q            <= ~src_fill_q;
        src_bad_q[src_fill_q] <= src_early | src_missing;
      end
      if (block_done) begin
        src_read_q <= ~src_read_q;
      end
    end
  end

  assign src_err_event = src_early | src_missing;

  // Packets taken at the port and not yet released
  logic [5:0]  src_taken_q;
  logic        src_skip_q;
  logic [1:0]  src_packets_q;
  logic [1:0]  src_packets_next;
  logic        src_push;
  logic        src_push_end;

  assign src_push     = s_src_tvalid & s_src_tready;
  assign src_push_end = src_push & ~src_skip_q & (s_src_tlast | (src_taken_q == 6'(SOURCE_LAST)));

  assign src_packets_next = src_packets_q + 2'(src_push_end) - 2'(block_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      src_taken_q   <= 6'd0;
      src_skip_q    <= 1'b0;
      src_packets_q <= 2'd0;
    end else begin
      src_packets_q <= src_packets_next;
      if (src_push) begin
        if (src_skip_q) begin
          src_skip_q <= ~s_src_tlast;
        end else if (src_push_end) begin
          src_taken_q <= 6'd0;
          src_skip_q  <= ~s_src_tlast;
        end else begin
          src_taken_q <= src_taken_q + 6'd1;
        end
      end
    end
  end

  assign src_hold = (src_packets_next == 2'd2);

  // Beat n of buffer b at address 64 * b + n
  assign src_wr_en   = src_write;
  assign src_wr_addr = {src_fill_q, src_count_q};
  assign src_wr_data = {24'd0, src_beat[39:0]};

  assign src_ready = src_full_q[src_read_q];
  assign src_buf   = src_read_q;
  assign src_error = src_bad_q[src_read_q];

  // Release of a buffer that is not full
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(block_done && !(win_ready && src_ready)));
    end
  end

endmodule

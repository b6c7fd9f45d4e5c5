// ====================================================================
// fme_apb.sv  APB slave, rate tables and clock crossing
// ====================================================================

module fme_apb (
  input  logic         pclk,
  input  logic         scan_en,
  input  logic         pport_rst,
  input  logic         prst,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         clk,
  input  logic         rst,

  output logic [255:0] rate_row,
  output logic [255:0] rate_col,
  output logic [15:0]  lambda_default,
  output logic         table_write_pending,
  input  logic         table_write_grant,

  input  logic         win_err_event,
  input  logic         src_err_event,
  input  logic         desc_err_event,
  input  logic         busy
);

  localparam logic [6:0] WORD_LAMBDA = 7'd64;
  localparam logic [6:0] WORD_STATUS = 7'd65;

  // ==================================================================
  // APB side (pclk)
  // ==================================================================

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state_q;
  logic        request_q;
  logic [1:0]  ack_low_count_q;
  logic        ack_sync;
  logic        core_rst_sync;
  logic        address_bad;
  logic        refuse;
  logic        launch;
  logic        ready_q;
  logic        error_q;
  logic [31:0] prdata_q;

  // Crossing holding registers, stable while the request is high
  logic [6:0]  hold_word_q;
  logic [31:0] hold_data_q;
  logic        hold_write_q;

  // Acknowledge and read data from the core, read data stable while
  // the acknowledge is high
  logic        ack_q;
  logic [31:0] core_rdata_q;

  fme_sync u_ack_sync (
    .clk      (pclk),
    .rst      (prst),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  fme_sync u_core_rst_sync (
    .clk      (pclk),
    .rst      (prst),
    .async_in (rst),
    .sync_out (core_rst_sync)
  );

  // Registers end at 104h, and every access must be word aligned
  assign address_bad = (apb_paddr[1:0] != 2'b00) | (apb_paddr[11:2] > 10'(WORD_STATUS));

  // An error needs no crossing and is answered at once. A request waits
  // until the acknowledge of any earlier one has been seen low.
  assign refuse = (apb_state_q == APB_IDLE) & apb_psel & (core_rst_sync | address_bad);
  assign launch = (apb_state_q == APB_IDLE) & apb_psel & ~refuse & (ack_low_count_q == 2'd2);

  // Acknowledge seen low
  always_ff @(posedge pclk) begin
    if (prst) begin
      ack_low_count_q <= 2'd0;
    end else if (ack_sync) begin
      ack_low_count_q <= 2'd0;
    end else if (ack_low_count_q != 2'd2) begin
      ack_low_count_q <= ack_low_count_q + 2'd1;
    end
  end

  // Transfer control
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_state_q <= APB_IDLE;
      request_q   <= 1'b0;
    end else begin
      case (apb_state_q)
        APB_IDLE: begin
          if (refuse) begin
            apb_state_q <= APB_DONE;
          end else if (launch) begin
            request_q   <= 1'b1;
            apb_state_q <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (ack_sync) begin
            request_q   <= 1'b0;
            apb_state_q <= APB_DONE;
          end
        end
        default: begin
          apb_state_q <= APB_IDLE;
        end
      endcase
    end
  end

  // Held access
  logic hold_clk;

  fme_register_gate u_hold_gate (
    .clk         (pclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word_q  <= apb_paddr[8:2];
    hold_data_q  <= apb_pwdata;
    hold_write_q <= apb_pwrite;
  end

  // Response
  always_ff @(posedge pclk) begin
    if (pport_rst) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else if (refuse) begin
      ready_q <= 1'b1;
      error_q <= 1'b1;
    end else if (apb_state_q == APB_REQUEST && ack_sync) begin
      ready_q <= 1'b1;
      error_q <= 1'b0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end
  end

  logic bus_read_clk;

  fme_register_gate u_bus_read_gate (
    .clk         (pclk),
    .enable      (refuse | ((apb_state_q == APB_REQUEST) & ack_sync & ~hold_write_q)),
    .test_enable (scan_en),
    .gated_clk   (bus_read_clk)
  );

  always_ff @(posedge bus_read_clk) begin
    if (refuse) begin
      prdata_q <= 32'd0;
    end else begin
      prdata_q <= core_rdata_q;
    end
  end

  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata  = prdata_q;

  // ==================================================================
  // Core side (clk)
  // ==================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  core_state_t core_state_q;
  logic        request_sync;
  logic        request_seen_q;
  logic [6:0]  word_q;
  logic [31:0] data_q;
  logic        write_q;
  logic        table_write;
  logic [2:0]  sticky_q;
  logic [31:0] read_value;

  logic [7:0]  rate_row_q [32];
  logic [7:0]  rate_col_q [32];
  logic [15:0] lambda_q;

  fme_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen_q <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
    end
  end

  // Copy of the held access
  logic access_clk;

  fme_register_gate u_access_gate (
    .clk         (clk),
    .enable      ((core_state_q == CORE_IDLE) & request_sync & ~request_seen_q),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    word_q  <= hold_word_q;
    data_q  <= hold_data_q;
    write_q <= hold_write_q;
  end

  assign table_write = write_q & (word_q != WORD_STATUS);

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      core_state_q <= CORE_IDLE;
      ack_q        <= 1'b0;
    end else begin
      case (core_state_q)
        CORE_IDLE: begin
          if (request_sync && !request_seen_q) begin
            core_state_q <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (table_write) begin
            core_state_q <= CORE_WAIT;
          end else begin
            ack_q        <= 1'b1;
            core_state_q <= CORE_ACK;
          end
        end
        CORE_WAIT: begin
          if (!request_sync) begin
            core_state_q <= CORE_IDLE;
          end else if (table_write_grant) begin
            ack_q        <= 1'b1;
            core_state_q <= CORE_ACK;
          end
        end
        default: begin
          if (!request_sync) begin
            ack_q        <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  assign table_write_pending = (core_state_q == CORE_WAIT);

  // Tables, applied only on a grant
  logic        table_apply;
  logic [31:0] rate_row_clk;
  logic [31:0] rate_col_clk;
  logic        lambda_clk;

  assign table_apply = (core_state_q == CORE_WAIT) & table_write_grant;

  for (genvar entry = 0; entry < 32; entry++) begin : g_rate
    fme_register_gate u_rate_row_gate (
      .clk         (clk),
      .enable      (table_apply & (word_q == {2'b00, 5'(entry)})),
      .test_enable (scan_en),
      .gated_clk   (rate_row_clk[entry])
    );

    fme_register_gate u_rate_col_gate (
      .clk         (clk),
      .enable      (table_apply & (word_q == {2'b01, 5'(entry)})),
      .test_enable (scan_en),
      .gated_clk   (rate_col_clk[entry])
    );

    // A concatenation on the left keeps Yosys from inferring a memory,
    // which memory_map cannot build with one clock per entry.
    always_ff @(posedge rate_row_clk[entry]) begin
      {rate_row_q[entry]} <= data_q[7:0];
    end

    always_ff @(posedge rate_col_clk[entry]) begin
      {rate_col_q[entry]} <= data_q[7:0];
    end
  end

  fme_register_gate u_lambda_gate (
    .clk         (clk),
    .enable      (table_apply & (word_q == WORD_LAMBDA)),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    lambda_q <= data_q[15:0];
  end

  // Sticky status bits, an event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_q <= 3'b000;
    end else begin
      if (core_state_q == CORE_EXECUTE && write_q && word_q == WORD_STATUS) begin
        sticky_q <= (sticky_q & ~data_q[2:0]) | {desc_err_event, src_err_event, win_err_event};
      end else begin
        sticky_q <= sticky_q | {desc_err_event, src_err_event, win_err_event};
      end
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (word_q[6] == 1'b0 && word_q[5] == 1'b0) begin
      read_value[7:0] = rate_row_q[word_q[4:0]];
    end else if (word_q[6] == 1'b0) begin
      read_value[7:0] = rate_col_q[word_q[4:0]];
    end else if (word_q == WORD_LAMBDA) begin
      read_value[15:0] = lambda_q;
    end else begin
      read_value[2:0] = sticky_q;
      read_value[8]   = busy;
    end
  end

  logic core_read_clk;

  fme_register_gate u_core_read_gate (
    .clk         (clk),
    .enable      (core_state_q == CORE_EXECUTE),
    .test_enable (scan_en),
    .gated_clk   (core_read_clk)
  );

  always_ff @(posedge core_read_clk) begin
    core_rdata_q <= read_value;
  end

  // Tables to the step controller
  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      rate_row[8*entry +: 8] = rate_row_q[entry];
      rate_col[8*entry +: 8] = rate_col_q[entry];
    end
  end

  assign lambda_default = lambda_q;

endmodule

// ====================================================================
// fme_skid.sv  Two-entry skid buffer
// ====================================================================

module fme_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             port_rst,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             hold,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry_q [2];
  logic             write_ptr_q;
  logic             read_ptr_q;
  logic [1:0]       count_q;
  logic             ready_q;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;
  logic [1:0]       entry_write;
  logic [1:0]       entry_clk;

  assign push       = in_valid & ready_q;
  assign pop        = out_ready & (count_q != 2'd0);
  assign count_next = count_q + 2'(push) - 2'(pop);

  // Storage
  assign entry_write[0] = push & ~write_ptr_q;
  assign entry_write[1] = push &  write_ptr_q;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    fme_register_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    // A concatenation on the left keeps Yosys from inferring a memory,
    // which memory_map cannot build with one clock per entry.
    always_ff @(posedge entry_clk[entry]) begin
      {entry_q[entry]} <= in_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= 1'b0;
      read_ptr_q  <= 1'b0;
      count_q     <= 2'd0;
    end else begin
      if (push) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
      count_q <= count_next;
    end
  end

  // Ready from a flop
  always_ff @(posedge clk) begin
    if (port_rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (count_next != 2'd2) & ~hold;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = (count_q != 2'd0);
  assign out_data  = entry_q[read_ptr_q];

  // Overflow check
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count_q == 2'd2 && !pop));
    end
  end

endmodule

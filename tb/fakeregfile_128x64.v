// ====================================================================
// fakeregfile_128x64.v  Behavioural model of the kit register file
// ====================================================================

module fakeregfile_128x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [6:0]  raddr_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);

  // Edge times are compared in picoseconds, whatever the default unit of
  // the simulation, because the core clock period is not a whole number
  // of nanoseconds.
  timeunit 1ps;
  timeprecision 1ps;

  reg [63:0] memory [0:127];
  reg [63:0] read_q;

  // Time and address of the last port operations. The clocks are gated
  // separately, so a collision is found from the time of both edges in
  // whichever order the two blocks run.
  reg        write_seen = 1'b0;
  reg        read_seen  = 1'b0;
  reg        read_hit   = 1'b0;
  time       write_time;
  time       read_time;
  time       hit_time;
  reg  [6:0] write_addr;
  reg  [6:0] read_addr;

  // Read count of this instance, kept in the testbench's package so that
  // the testbench needs no path into the design
  import fme_tb_memories::count_read;
  import fme_tb_memories::register_model;

  int        memory_number = -1;

  initial
    memory_number = register_model($sformatf("%m"));

  // Write under the bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_seen        = 1'b1;
      write_time        = $time;
      write_addr        = waddr_in;
      if (read_seen && read_time == $time && read_addr == waddr_in) begin
        read_hit = 1'b1;
        hit_time = $time;
      end
    end
  end

  // Registered read, held between reads
  always @(posedge rclk) begin
    if (ren_in) begin
      count_read(memory_number);
      read_seen  = 1'b1;
      read_time  = $time;
      read_addr  = raddr_in;
      if (write_seen && write_time == $time && write_addr == raddr_in) begin
        read_q <= 64'bx;
      end else begin
        read_q <= memory[raddr_in];
      end
    end
  end

  assign rdata_out = (read_hit && hit_time == read_time) ? 64'bx : read_q;

endmodule

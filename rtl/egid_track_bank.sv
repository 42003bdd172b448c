// track bank wrapper

module egid_track_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic write_enable,
  input  logic [5:0] write_addr,
  input  logic [63:0] write_data,
  input  logic read_enable,
  input  logic [5:0] read_addr,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

  // The check rests while the block's reset input is low, because the enables
  // hold their power-up values until the reset tree has acted.
  // A slot is written only after its last read, so both ports never share an address.
  no_read_write_collision: assert property (
    @(posedge clk) disable iff (!rst_n) (write_enable && read_enable) |-> (write_addr != read_addr)
  );

endmodule

// track bank wrapper

module egid_track_bank (
  input  logic clk,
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

  // A slot is written only after its last read, so both ports never share an address.
  no_read_write_collision: assert property (
    @(posedge clk) (write_enable && read_enable) |-> (write_addr != read_addr)
  );

endmodule

// tree memory wrapper

module egid_tree_mem (
  input  logic clk,
  input  logic rst_n,
  input  logic write_enable,
  input  logic [6:0] write_addr,
  input  logic [63:0] write_data,
  input  logic read_enable,
  input  logic [6:0] read_addr,
  output logic [63:0] read_data
);

  logic [6:0] addr;

  assign addr = write_enable ? write_addr : read_addr;

  fakeram7_128x64 u_macro (
    .clk(clk),
    .ce_in(write_enable | read_enable),
    .we_in(write_enable),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // The check rests while the block's reset input is low, because the enables
  // hold their power-up values until the reset tree has acted.
  // Writes stop at a load command, so the copy never shares the single port with them.
  no_write_during_copy: assert property (
    @(posedge clk) disable iff (!rst_n) write_enable |-> !read_enable
  );

endmodule

# egid_x28_gated settings: memory clock gates on the 1.4 top

source flow/egid_x28_spares/config.tcl

# The ECO starts from the routed 1.4 top and keeps every 1.4 cell in place.
set start_level egid_x28_scores

# clock gates
# Each macro clock pin, the macro pin of its port's enable, and the names
# that synthesis gives the wrapper's gate and gated clock, so that the
# layout's names match the synthesized netlist's.
set gate_pins {
  rclk {enable ren_in gate u_read_icg.u_cell clock read_clk}
  wclk {enable wen_in gate u_write_icg.u_cell clock write_clk}
  clk  {enable ce_in gate u_icg.u_cell clock memory_clk}
}
set memory_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64}

# Each gate is sized, and the driver of the stage above it may change its
# threshold flavour, so that the macro pin and the stage's other sinks keep
# their 1.4 clock arrivals, early and late, at SS and FF. The cells are
# tried on the 1.4 wires first, and again on the routed wires among those
# that share a footprint and pin and obstruction shapes, which keeps the
# wires. The kit's four DC gates share one such footprint in every flavour.
set gate_sizes {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
set gate_flavours {L SL R}
set arrival_tolerance 3.0

# The other sinks of a stage above the gates are leaves of the register
# tree. Sizing aims to keep them within 5 ps, the tolerance of the drop-in
# check of the port registers' clock, weighed against the macro pins'
# 3 ps, and their registers' paths are timed again.
set sink_tolerance 5.0
set sink_scale [expr {$arrival_tolerance / $sink_tolerance}]

# Each gate goes on the free sites nearest its macro pin, within a reach
# that the 1.4 rows leave free beside every memory.
set gate_reach 15.0

# The enable nets, the gated clocks and the test_mode wires are routed on
# the layers of the 1.4 top's signal nets.
set eco_fill_prefix eco_gated_filler_

# A stage above the gates may take one of these buffers in its driver's
# place, in any flavour, where the sites beside it are free.
set driver_sizes {BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Each gate is placed with the room of the widest gate cell, and sized
# once it stands there.
set gate_reserve ICGx8DC_ASAP7_75t_L

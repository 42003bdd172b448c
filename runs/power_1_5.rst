power_1_5
=========

This record gives the power of release 1.5's top, ``egid_x28_gated``,
against 1.4's, by component, from sign-off's power check. Both figures come
from the same run: the workload run of the top's locked bench
(``+test=workload``, one event every 468 cycles, large and small events,
5,753.4 ns at 891 ps), simulated on each level's final netlist, with
parasitics extracted by sign-off, at the typical corner, as the
configuration of each level states it. The 1.5 figure is from run
``signoff_record_1_5``; the 1.4 figure was taken again in the working build
by ``signoff run signoff/egid_x28_scores.toml --only power,ir,macros,levels``
on the layout of ``scores_eco_1_4`` and reads 220.35 mW, as the 1.4 record
does. The split is ``scripts/power_components.py``, which checks that its
components add up to sign-off's figures.

==========================  ==========  ==========  ===========
component                   1.4 (mW)    1.5 (mW)    change (mW)
==========================  ==========  ==========  ===========
egid_tile x8                   110.368     110.368        0.000
fakeregfile_64x64 x8            75.267      34.139      -41.128
fakeregfile_128x64 x1           10.471       5.350       -5.121
fakeram7_128x64 x1               7.456       4.500       -2.956
top clock cells                  2.867       2.610       -0.257
top sequential cells             5.218       5.218        0.000
top combinational cells          8.604       8.605       +0.001
top cell leakage                 0.046       0.047       +0.001
spares                           0.057       0.057        0.000
total                          220.353     170.892      -49.461
==========================  ==========  ==========  ===========

The goal is at most 190 mW; 1.5 reads 170.89 mW, 22.4% below 1.4. The
memories' part is their Liberty power, almost all of it clock-pin energy,
plus the access power that the configuration assumes for each instance
(``power.macro_mw``, 34.54 mW in all, unchanged). Their Liberty power fell
from 58.65 to 9.45 mW. The top's clock cells lost the ten leaf buffers and
gained the 19 gates (0.062 mW together). The static IR drop fell from
2.23% to 1.86% of VDD with the lower current.

Clock pins against enables
--------------------------

Each macro clock pin's share of cycles with a rising edge, on the workload
run, against the share of time its gate's enable is high, both from the
activity that sign-off's power check read from its simulation of the final
netlist:

==============  ====  ==================  ==================
memory          pin   clock pulses (%)    enable high (%)
==============  ====  ==================  ==================
u_cluster_buf   rclk               28.03               28.03
u_cluster_buf   wclk                2.14                2.14
u_track_bank_0  rclk               28.03               28.03
u_track_bank_0  wclk                1.60                1.60
u_track_bank_1  rclk               28.03               28.03
u_track_bank_1  wclk                1.57                1.57
u_track_bank_2  rclk               28.03               28.03
u_track_bank_2  wclk                1.53                1.53
u_track_bank_3  rclk               28.03               28.03
u_track_bank_3  wclk                1.50                1.50
u_track_bank_4  rclk               28.03               28.03
u_track_bank_4  wclk                1.49                1.49
u_track_bank_5  rclk               28.03               28.03
u_track_bank_5  wclk                1.43                1.43
u_track_bank_6  rclk               28.03               28.03
u_track_bank_6  wclk                1.43                1.43
u_track_bank_7  rclk               28.03               28.03
u_track_bank_7  wclk                1.43                1.43
u_tree_mem      clk                 1.98                1.98
==============  ====  ==================  ==================

Every pin pulses in exactly the cycles that its enable allows, and in 1.4
each pulsed in every cycle.

The plan's estimate against the measurement
-------------------------------------------

The plan estimated about 186.7 mW, with the 19 clock pins at 3.02 mW each
when clocked in every cycle and each read port's duty taken at its most,
384 of 468 cycles (82%). On the workload run the read ports are enabled in
28.0% of the cycles, since its events are mostly small, and the write ports
in 1.4 to 2.1%, so the saving is 49.5 mW where the plan counted on at least
33.6 mW. A run of back-to-back full events would enable the read ports far
more often; the plan review put such a run at about 191 mW, and no such run
was made here.

The tile's 13.8 mW
------------------

The top counts each tile with its own sign-off run's power (run
``signoff_record_1_3``, the spares tile's workload, 3,340.5 ns). Sign-off
splits it so:

==========================  ==========  ======
class                       mW          share
==========================  ==========  ======
clock network                    2.002   14.5%
registers (4,549 flops)          4.370   31.7%
logic                            7.424   53.8%
leakage                          0.019    0.1%
total                           13.796
==========================  ==========  ======

The tile's 99 clock gates take 0.10 mW. In the tile's own workload a pair
is present in 80.1% of the cycles (``pair_valid``); in the top's event the
tiles score pairs in at most 384 of 468 cycles (82%) and are idle in the
rest. The clock network and the registers' clock pins toggle in idle cycles
as in busy ones, since the tile's pipeline registers are not gated, so the
idle share is at most 18 to 20% of the clock and register power and the
leakage, 1.15 to 1.27 mW a tile, 9.2 to 10.2 mW over eight tiles. This is an
upper bound, since the registers' power includes their data switching,
which idle cycles do not have; sign-off does not split a register's power
into its clock and data parts. 1.5 does not change the tile.

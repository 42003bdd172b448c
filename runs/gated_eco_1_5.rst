gated_eco_1_5
=============

This run makes release 1.5, the memory clock gates, as an ECO on the routed
1.4 top (``make egid_x28_gated-gds``). It starts from the 1.4 top rebuilt in
the working build, whose routed DEF equals that of the 1.4 release byte for
byte (``make release-1.4-check``), and runs the stages of
``flow/egid_x28_gated``. Sign-off judged the result in
``signoff_record_1_5``.

The change
----------

Each memory's leaf clock driver (``clock_memory_*``, one buffer beside each
memory driving its clock pins) is taken out, and a gate for each macro
clock pin takes its place, driven from the stage above. Each gate's ENA is
on the net at its macro's own enable pin (``ren_in``, ``wen_in`` or
``ce_in``), which already meets the macro's setup at the same edge, and its
SE on the nearest of the five ``test_mode`` nets. The gates and their
gated clocks carry the names that synthesis gives the 1.5 RTL
(``u_track_bank_0.u_read_icg.u_cell``, ``u_track_bank_0.read_clk``), which
sign-off's equivalence check then matches.

=======  =====================================================================
stage    what it did
=======  =====================================================================
gates    read the routed 1.4 database and its extraction, recorded the clock
         arrival at the 19 macro pins and at the 54 other sinks of the eight
         stages above them (``arrivals_1_4.txt``), removed the ten leaf
         drivers, created the gates, placed each on the free sites nearest its
         pin (fillers removed), and sized gates and stage drivers together on
         estimated wires, twice (``gates.txt``, ``removed_drivers.txt``)
route    routed again the 48 nets that reach a gate: the eight stages above,
         the 19 gated clocks, 16 enable nets and 5 ``test_mode`` nets, by an
         incremental global route and the detailed router; no violation left
finish   sized the gates and stage drivers again on the routed and extracted
         wires, among cells of the same footprint, pins and obstructions;
         wrote the arrivals (``arrivals_1_5.txt``) and the generated list of
         changed drivers; refilled the rows, checked wiring, rules and
         supplies, and wrote the database, DEF, netlist and parasitics
=======  =====================================================================

19 cells were added, 10 removed and 8 resized; no 1.4 cell moved. The
gates took the place of 71 fillers (``signoff/egid_x28_gated_removed_fillers.txt``),
and 65 new fillers fill the rows again.

Sizing against the stage above
------------------------------

The first layout sized each gate alone, against its macro pin's 1.4
arrival, with the stage drivers as they were. Every macro pin came within
3 ps, but the kit's stronger gates (the DC cells) have 5.75 fF clock pins
where the removed buffers had 2.26 fF, and two such gates on a stage
loaded it by up to 18 fF. The stages slowed, and 1,585 of the top's 3,441
registers arrived 4 to 16 ps later at SS, the port budgets with them::

    clkbuf_1_3__f_clock_column_3_2_net/Y   15.14 fF -> 26.85 fF, slew 27.8 -> 43.8 ps, +5.5 ps
    clkbuf_leaf_14_clock_column_3_2_net/Y                                          +11.3 ps

A second layout let each stage's driver change only its threshold flavour:
the step from RVT to LVT moved the other sinks 7 to 8 ps early. The layout
that stands sizes gates and driver together: the driver may take any of
BUFx10, BUFx12, BUFx12f, BUFx16f and BUFx24 in any flavour where the sites
beside it are fillers (it keeps its origin), each gate any size and
flavour, and the choice whose worst change over the macro pins and the
stage's other sinks is least is kept, the sinks weighed against 5 ps and
the macro pins against 3 ps. The wires are estimated from the placed pins,
with the 1.4 arrivals taken again on estimated wires, so that the gates'
own wires count. The gates are placed and sized twice, first with the
room of the widest gate, then with their own, the gate furthest from its
aim placed first.

The finish stage stops on a macro pin whose arrival, midway between early
and late, moved by more than 3 ps at SS or FF. It stopped the third
layout at 3.1 ps on ``u_track_bank_0.u_macro/rclk``: that stage's driver
stands between hold buffers and cannot take a stronger cell, and with the
other sinks held to 3 ps too the gates could not be sized nearer.

Results
-------

Clock arrival at the macro pins, midway between early and late, against
1.4 (``arrivals_1_5.txt``); the distance is from the gate's centre to the
pin's:

==============  ====  ======================  ========  =========  =========
memory          pin   cell                    from pin  SS change  FF change
==============  ====  ======================  ========  =========  =========
u_cluster_buf   wclk  ICGx5_ASAP7_75t_SL          1.92       -0.8       +0.6
u_cluster_buf   rclk  ICGx5_ASAP7_75t_SL          2.37       -0.9       +0.5
u_track_bank_0  wclk  ICGx4DC_ASAP7_75t_L         2.58       +0.5       -0.6
u_track_bank_0  rclk  ICGx4DC_ASAP7_75t_L         2.97       +1.9       +0.3
u_track_bank_1  wclk  ICGx4_ASAP7_75t_SL          1.85       -1.8       -1.9
u_track_bank_1  rclk  ICGx4_ASAP7_75t_SL          2.86       -1.5       -1.8
u_track_bank_2  wclk  ICGx5_ASAP7_75t_SL          1.88       +1.4       +0.6
u_track_bank_2  rclk  ICGx5_ASAP7_75t_SL          2.99       +1.5       +0.7
u_track_bank_3  wclk  ICGx8DC_ASAP7_75t_R         4.73       +2.3       +1.6
u_track_bank_3  rclk  ICGx8DC_ASAP7_75t_R         4.38       +1.3       +0.7
u_track_bank_4  wclk  ICGx5_ASAP7_75t_SL          1.99       +0.3       -0.8
u_track_bank_4  rclk  ICGx5_ASAP7_75t_SL          1.81       -0.6       -1.6
u_track_bank_5  wclk  ICGx4_ASAP7_75t_SL          3.04       -0.5       +0.2
u_track_bank_5  rclk  ICGx4_ASAP7_75t_SL          2.81       -1.1       -0.3
u_track_bank_6  wclk  ICGx8DC_ASAP7_75t_R         2.96       +0.9       -0.8
u_track_bank_6  rclk  ICGx8DC_ASAP7_75t_R         3.60       +0.8       -1.1
u_track_bank_7  wclk  ICGx8DC_ASAP7_75t_R         3.19       +2.5       +2.0
u_track_bank_7  rclk  ICGx8DC_ASAP7_75t_R         2.52       +1.6       +1.2
u_tree_mem      clk   ICGx5p33DC_ASAP7_75t_L      6.07       -1.2       +0.2
==============  ====  ======================  ========  =========  =========

The changed drivers (``signoff/egid_x28_gated_changed_drivers.txt``):

=========================================  ====================  ====================
driver                                     1.4 cell              1.5
=========================================  ====================  ====================
clock_memory_u_cluster_buf                 BUFx16f_ASAP7_75t_L   removed
clock_memory_u_track_bank_0                BUFx16f_ASAP7_75t_L   removed
clock_memory_u_track_bank_1                BUFx16f_ASAP7_75t_L   removed
clock_memory_u_track_bank_2                BUFx12f_ASAP7_75t_L   removed
clock_memory_u_track_bank_3                BUFx16f_ASAP7_75t_L   removed
clock_memory_u_track_bank_4                BUFx16f_ASAP7_75t_L   removed
clock_memory_u_track_bank_5                BUFx12f_ASAP7_75t_L   removed
clock_memory_u_track_bank_6                BUFx12f_ASAP7_75t_L   removed
clock_memory_u_track_bank_7                BUFx16f_ASAP7_75t_L   removed
clock_memory_u_tree_mem                    BUFx6f_ASAP7_75t_L    removed
clkbuf_1_3__f_clock_column_0_2_net         BUFx12f_ASAP7_75t_R   BUFx10_ASAP7_75t_L
clkbuf_1_0__f_clock_column_0_2_net         BUFx10_ASAP7_75t_R    BUFx10_ASAP7_75t_L
clkbuf_1_1__f_clock_column_1_1_net         BUFx24_ASAP7_75t_R    BUFx10_ASAP7_75t_L
clkbuf_1_2__f_clock_column_2_1_net         BUFx16f_ASAP7_75t_R   BUFx12f_ASAP7_75t_R
clkbuf_1_3__f_clock_column_3_2_net         BUFx12f_ASAP7_75t_R   BUFx12_ASAP7_75t_SL
clkbuf_1_2__f_clock_column_0_2_net         BUFx16f_ASAP7_75t_R   BUFx12f_ASAP7_75t_R
clkbuf_1_2__f_clock_column_1_1_net         BUFx24_ASAP7_75t_R    BUFx12_ASAP7_75t_L
clkbuf_1_3__f_clock_column_2_1_net         BUFx10_ASAP7_75t_R    BUFx16f_ASAP7_75t_R
=========================================  ====================  ====================

Of the 54 other sinks of the eight stages, 52 stay within 5 ps of their
1.4 arrival at SS and FF (from -4.5 to +3.8 ps at SS, -2.2 to +4.5 ps at
FF). Two leaf buffers on bank 0's stage, ``clkbuf_leaf_1_clock_column_0_2_net``
and ``clkbuf_leaf_2_clock_column_0_2_net``, arrive 5.6 and 5.7 ps earlier at
SS and 0.9 ps earlier at FF; the registers behind them are timed again by
sign-off.

Memory paths before and after, in the functional mode
(``make egid_x28_gated-memory-paths``, worst slack in ps). "gate enables" is
the enable into the memory's gates, which 1.4 does not have:

==============  ================  ====================  ====================
memory          paths             setup at SS 1.4, 1.5  hold at FF 1.4, 1.5
==============  ================  ====================  ====================
u_cluster_buf   address and data  207.9, 207.5          15.8, 14.9
u_cluster_buf   enables           306.7, 307.1          21.0, 21.4
u_cluster_buf   read data         541.0, 541.1          173.4, 175.7
u_cluster_buf   gate enables      -, 278.5              -, 118.0
u_track_bank_0  address and data  266.2, 270.1          7.7, 6.5
u_track_bank_0  enables           219.8, 219.5          29.7, 29.5
u_track_bank_0  read data         525.2, 522.2          170.5, 171.2
u_track_bank_0  gate enables      -, 132.3              -, 131.4
u_track_bank_1  address and data  222.8, 222.6          21.5, 22.0
u_track_bank_1  enables           344.7, 342.5          22.4, 23.7
u_track_bank_1  read data         536.6, 537.0          169.4, 167.0
u_track_bank_1  gate enables      -, 299.9              -, 121.9
u_track_bank_2  address and data  169.4, 170.0          31.0, 28.8
u_track_bank_2  enables           224.8, 225.4          28.7, 26.9
u_track_bank_2  read data         536.2, 534.8          172.1, 171.7
u_track_bank_2  gate enables      -, 190.5              -, 122.6
u_track_bank_3  address and data  124.3, 125.8          34.6, 32.0
u_track_bank_3  enables           213.6, 213.1          36.6, 33.2
u_track_bank_3  read data         411.7, 407.2          180.0, 173.9
u_track_bank_3  gate enables      -, 95.2               -, 138.1
u_track_bank_4  address and data  269.9, 270.2          17.0, 16.5
u_track_bank_4  enables           273.6, 272.2          28.5, 28.6
u_track_bank_4  read data         531.2, 530.7          176.2, 175.4
u_track_bank_4  gate enables      -, 238.2              -, 124.2
u_track_bank_5  address and data  220.5, 220.2          19.0, 17.8
u_track_bank_5  enables           360.7, 357.2          33.4, 31.9
u_track_bank_5  read data         539.2, 536.8          170.6, 171.1
u_track_bank_5  gate enables      -, 312.5              -, 130.4
u_track_bank_6  address and data  156.2, 156.0          34.1, 32.6
u_track_bank_6  enables           184.0, 182.3          40.7, 40.1
u_track_bank_6  read data         534.8, 533.1          174.3, 171.8
u_track_bank_6  gate enables      -, 67.9               -, 143.3
u_track_bank_7  address and data  122.0, 123.5          34.3, 31.0
u_track_bank_7  enables           233.6, 227.0          39.6, 35.5
u_track_bank_7  read data         528.5, 523.7          179.3, 180.1
u_track_bank_7  gate enables      -, 106.4              -, 140.7
u_tree_mem      address and data  189.3, 189.1          15.1, 14.9
u_tree_mem      enables           226.3, 223.4          26.3, 23.7
u_tree_mem      read data         460.8, 461.8          170.0, 168.9
u_tree_mem      gate enables      -, 153.2              -, 125.6
==============  ================  ====================  ====================

The worst hold into a memory input is bank 0's address and data at FF,
+7.7 ps in 1.4 and +6.5 ps in 1.5; the enables reach their gates with at
least +67.9 ps of setup and +118.0 ps of hold.

The stage's own timing report on the extracted layout, 1.4 and 1.5
(``reports/final.scenes.rpt``, ps)::

    scene        WNS   hold  latency  min    max    skew
    func_ss 1.4  15.8  24.5  364.2    355.8  377.8  22.0
    func_ss 1.5  16.0  23.7  363.6    353.4  379.5  26.1
    func_ff 1.4 169.7   4.6  221.8    215.6  237.3  21.7
    func_ff 1.5 172.3   3.4  221.8    215.0  237.3  22.4

No repair was needed; the ECO adds no buffer.

Not checked here
----------------

The arrival table is the layout tool's extraction with its own timing
settings, not sign-off's; sign-off's figures are in ``signoff_record_1_5``.
The sizing searches are judged on estimated wires and checked once on the
routed ones; no other sizing was tried after the stage that stands.

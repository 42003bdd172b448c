grade_power
===========

Sign-off read the grade top's power at 219.92 mW on both of its routed
layouts (``egid_x28_route``, 219.919 mW, and ``egid_x28_clock_edges``,
219.920 mW), although their cell areas differ by 7% (2,652.9 and
2,473.5 um2). This record finds out why from the power reports, before the
figure serves as release 1.3's reference, and gives the power by component
for 1.2 and 1.3 (``scripts/power_components.py``, which reads a sign-off
run's ``report.json``, ``power/`` and ``ir/VDD.tcl`` and checks that the
parts add up to the report's figures within 0.01 mW).

How sign-off counts a top's power
---------------------------------

Three parts add up. Each tile counts with the power of its own sign-off
run, since its timing view holds no power ("each egid_tile counts with the
13.75 mW of its own run"). Each memory counts with its Liberty power, almost
all of it the clock pin's energy at 891 ps, plus the ``power.macro_mw`` of
the limits (3.24 mW for a 64x64 register file, 4.31 mW for the 128x64
memories). The top's own cells count with the timer's power at TT, with
sign-off's parasitics and the activity of the top's workload bench run on
the routed netlist. The first two parts, 203.21 mW or 92.4%, cannot change
with the top's layout.

Why both layouts read the same
------------------------------

The first layout no longer existed, so it was rebuilt in a build folder of
its own from commit ``6f3fa22`` (the 1.2 scripts before the clock and edge
changes), and sign-off's power check alone was run on it. It read
219.9189 mW, the figure of its record, so the rebuild is that layout.

=============================  ====================  ====================
top cells (mW)                 first layout          second layout
=============================  ====================  ====================
clock tree                     2.828                 2.844
flip-flops                     5.175                 5.219
other cells                    8.708                 8.649
leakage, memories included     1.346                 1.336
repair buffers after routing   3,315 cells, 1.889    75 cells, 0.077
rebuffered nets                3,545 cells, 3.709    3,545 cells, 5.635
hold buffers                   3,136 cells, 1.400    3,361 cells, 1.479
sum of the three classes       16.711                16.712
=============================  ====================  ====================

The cells are the same logic driving the same nets, with the same bench
activity. On the first layout, the repair after routing mended slew by
adding 3,315 buffers (``load_slew``) behind the rebuffered nets' drivers,
mostly BUFx3 and BUFx2. On the second, it sized the same 3,545 rebuffer
cells up instead (305 BUFx12f SLVT and 234 BUFx12f LVT among
them) and added only 75 buffers. The nets and their activity are the same
either way, so the power moved from the added buffers into larger rebuffer
cells: internal power rose by 0.03 mW and switching fell by 0.02 mW. The
area of 3,240 extra buffers shows in the cell area, not in the power. That
the sums agree to 0.001 mW, rather than to the 0.05 mW by which the
classes differ, is a coincidence of these cancellations.

Power by component
------------------

====================================  ============  ============
component (mW)                        1.2 top       1.3 top
====================================  ============  ============
eight tiles                           110.014       110.368
eight 64x64 register files            75.267        75.267
128x64 register file                  10.471        10.471
128x64 memory                         7.456         7.456
top clock tree                        2.844         2.867
top flip-flops                        5.219         5.218
top other cells                       8.603         8.604
top cell leakage                      0.046         0.046
spare cells of the top                              0.057
total                                 219.920       220.353
====================================  ============  ============

The 1.2 column is run ``signoff_record_1_2``, the 1.3 column run
``signoff_record_1_3``. Spare cells draw leakage and, for the spare
flip-flops, the power of their clock pins. The spares tile's own run reads
13.796 mW against 13.752 mW (``egid_tile_x28_spares`` and ``egid_tile_x28``
in ``runs/signoff.csv``), 0.35 mW for the eight tiles. In the top the 360
spares draw 0.057 mW, and the clock tree 0.023 mW more for the 40 spare
flip-flops on its leaves, 0.43 mW in all, or 0.2%. The memories' part is the
same in both, since their power depends on the clock alone.

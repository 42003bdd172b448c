egid_x28_clock_edges
====================

This run lays out the grade top, ``egid_x28``, again from its floorplan
(``make egid_x28-gds`` on 8 threads, commit ``5960a37``) to close the two
grade checks that the first release run of 1.2 left failing
(``release_1_2_first``, ``handoff_1_2_first``): the top's clock taps lay
22.0 ps apart at SS, over the 20 ps target, and its abstract had supply
shapes at the die's edges that 1.1's has not. Its synthesis, scan and
placement are those of ``egid_x28_route``; the grade tile is unchanged
(routed DEF ``846074f9...``, as before).

Two layouts led to this one, and their figures are below. The grid's
first form set the M8 straps on 1.1's centre lines, 0.8 um apart: the
finish stage's check found 37 M8 spacing faults between VDD and VSS
straps (M8 needs 1.0 um between straps over 1 um wide that run side by
side), and that form was dropped. The second layout had the grid of this
run and the branch balance on the global routes, without the routed-wire
step; its taps met the target, but its registers' arrival moved too far.

Clock taps
----------

The first layout's branches ended 18.4 ps apart on the global routes after
the 1.x trim of each branch's last buffer, with the same order as at
sign-off: ``column_1`` earliest, ``east`` and ``tiles_0`` latest. The tree's
stage had balanced them on wires estimated from the placement, and the
routed branches run longer than that estimate, the more so the farther a
branch runs from the hub. The fix sizes every buffer of a branch on the
global routes, chain buffers from BUFx8 up, toward the branches' mean
(``flow/egid_x28/route_clock.tcl``). Three rounds sized twelve buffers:

=========================  ==========  ==============  ==============
figure                     1st layout  2nd layout      this run
=========================  ==========  ==============  ==============
branches on global routes  18.4 ps     5.3 ps          5.3 ps
taps, flat, SS             22.0 ps     10.9 ps         10.8 ps
taps, flat, TT                         13.9 ps         13.9 ps
taps, flat, FF                         16.3 ps         16.2 ps
=========================  ==========  ==============  ==============

The flat figures are ``make egid_x28-clock-latency``'s first part (both
levels' routed netlists, the layout's extraction); the first layout's is
from the first release run. The limit is 20 ps at each corner.

Clock arrival at the registers
------------------------------

The grade must see the clock when 1.1 did: the top's registers' mean
arrival within 5 ps of 1.1's 363.6, 275.1 and 224.7 ps at SS, TT and FF,
the port registers' within 5 ps of the same figure on the 1.1 layout, and
the output hold slack at FF at least +47.5 ps. The balance changed where
the tree lands in absolute terms by more than the branches' estimates
showed: the second layout's registers came 5.4 ps late at SS, timed as
``scripts/port_clock.tcl`` times them on an extraction made with sign-off's
settings (the check itself reads a sign-off run's parasitics, which only
the sign-off of this run gives). The routed-wire step
(``flow/egid_x28/eco_clock.tcl``) then sizes the one padding buffer in front
of the taps' hub, which all the top's registers and none of the tiles'
share, on the extracted routed wires. It read the registers at 368.3 ps,
tried every size of the trim list (BUFx4 368.3, BUFx5 363.9, BUFx6f 356.2,
BUFx8 364.8, BUFx10 361.5, BUFx12 364.0, BUFx12f 355.6, BUFx16f 359.3 ps),
took BUFx5, and routed the buffer's two nets again without a fault.

=========================  =======================  =======================
figure (SS / TT / FF)      2nd layout               this run
=========================  =======================  =======================
registers' mean, from 1.1  +5.4 / +3.0 / +1.7 ps    +1.0 / -0.1 / -0.8 ps
port registers, from 1.1   +3.2 / +2.9 / +2.9 ps    -1.2 / -0.2 / +0.5 ps
output hold slack, FF      +51.6 ps                 +52.3 ps
=========================  =======================  =======================

These are the port clock check's own figures, from the extraction made
with sign-off's settings; the sign-off run of this layout
(``signoff_record_1_2``) gives the recorded ones.

Supply shapes at the die's edges
--------------------------------

The abstract writes every supply wire that meets the die's edge as a shape
of the supply pin there, and the grid gave the pin those shapes in the
layout too. The grade's M7 straps over the tiles, every 2.7 um where 1.1's
stand every 5.4, added 248 such shapes on the north and south edges, and
its 1.6 um M8 straps changed 148 on the west and east edges from 1.1's
1.2 um. Once the grid is built, the grade's grid file now cuts the M7
straps that 1.1 lacks back 0.5 um from the edges, and each M8 strap 0.5 um
from the edges with a 1.2 um stub on 1.1's centre line reaching the edge,
and gives the supply pins the same shapes (``grid_edges`` in
``flow/egid_x28/grid.tcl``). No via stood in a stretch cut back; the step
stops the flow if one does. The abstract written from this layout holds
the same 748 pins and 2,005 shapes as 1.1's (``scripts/compare_lef_pins.py``:
PASS).

Layout
------

Global routes without overflow (0 tracks), no fault after detailed routing,
no rule marker at the finish stage's check. The top's own figures at the
stages:

==========  =======  ========  =======  =========
stage       WNS      TNS       hold     area
==========  =======  ========  =======  =========
clock tree  -47.9    -100      +3.2     2228.5
groute      -114.1   -2099     -15.2
route       +6.4     0         +3.1     2410.4
eco         +15.2    0         +6.2     2447.9
==========  =======  ========  =======  =========

The finished top has 16,516 cells (the first layout: 19,971) and 2,447.9
um2 of cells (2,627.3): the repair after global routing added fewer
buffers. ``make egid_x28-flat-timing`` reads +52.1 ps of setup at SS and
+11.6 ps of hold at FF over both levels. The routed DEF's digest is
``6aec308d...``. The picture is ``egid_x28_final.png``.

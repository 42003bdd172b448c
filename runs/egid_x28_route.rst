egid_x28_route
==============

This is the grade top, ``egid_x28``, from its synthesis to the routed GDS
(``make egid_x28-gds`` on 8 threads), with the grid trials that decided its
memories' grid and the supply drop estimated at its first placement. It
reads the grade tile of ``tile_x28_first_placement`` through its views. The
top starts detailed routing only from global routes without overflow,
which 1.x did not: the rebuilt 1.0 top, which 1.1 keeps, starts from 370
tracks of overflow at -105.6 ps.

First placement
---------------

The top is synthesized whole from the patched 1.1 RTL at 891 ps with the
LVT, SLVT and RVT libraries (8,284 cells). Its sixteen chains are stitched
to the 1.1 lengths, 2,475 flops on chains 0, 1, 2, 4, 6, 7 and 8 and 2,474
on the others. The placed top reads::

    place: 14409 cells, cell area 2094.2 um2, core 76315.4 um2, utilization 75.1 %
    worst slack max 47.0
    tns max 0.0
    worst slack min 1.4

Its timing is read with ideal clocks, as for 1.x. The top's own paths keep
+47.0 ps at SS, about the 41 ps that the 1.1 top showed at 891 ps.

Congestion
----------

Two earlier routed runs of the grade, whose logs are not kept, set the
course. The first, with M5 straps every 2.7 um in the spine, started
detailed routing from 627 tracks of overflow (531 on M6) and ended with no
violation in 28 s. The second, with the 1.x spine straps and the grade's
M8 and M7 straps, overflowed by 409 tracks (362 on M6) and stopped at the
gate. The overflow lay in the spine, over and around the memories, and
almost all of it on M6, the spine's bus layer. The memories block M1 to M4,
so M6 is the only layer that carries the spine's east-west buses across a
memory, and the spine's height was sized for the bus to take 64% of its M6
tracks.

The memories' grid joins their M5 straps, 1.08 um apart, to each M8 strap
with a via stack of eight rows of cuts, whose M6 pad is 0.6 um tall. Under
every M8 strap these pads line up across the memory into a wall, two walls
in every 5.4 um, so that about a quarter of the M6 tracks over a memory are
blocked. With the quarter of every layer that global routing holds back
for the detailed router, the bus gets about 57% of M6 there, against the
64% that it was planned for.

Trials on the placed top (``make egid_x28-grid-trial``, global routes only,
before the clock tree) rebuilt the grid with other settings and read the
overflow of the global routes. Two diagnostic trials, from a copy of the
1.x grid script without the stacks, took the stacks out: without the
memories' stacks the overflow fell from 504 to 43 tracks, and without any
stack from M5 to M8 to 31. The stacks over the memories were therefore the
cause, and the rest lay at the memories' pin edges. The trials at the final
placement read:

===========  ============  ==============  ===========  =================
stack rows   first strap   M6 held back    overflow     estimated drop
over memory  from the                      (tracks)     at placement
             west edge
===========  ============  ==============  ===========  =================
8 (1.1)      0.27 um       25%             501          1.46%
4            0.27 um       25%             386          1.75%
2            0.27 um       25%             1,087        2.23%
4            0.81 um       25%             375
8            0.27 um       10%             40
4            0.27 um       10%             2
4            0.81 um       10%             1            1.92%
===========  ============  ==============  ===========  =================

Fewer rows alone did not close the overflow, because the remaining pads
still cut the walls' tracks, and a smaller reserve alone left 40 tracks.
Both together left 2. Routability-driven placement, tried with a scratch copy of the
placement step on the 1.x grid, changed nothing (491 tracks), since the
demand is the bus, not the cells.
A flow run at four rows and a 10% reserve on M6 stopped at its gate with 3
tracks, each in the gcell at a memory's pin edge, where a stack of the
memory's first or last strap stood (at bank 0 a pad reached 18 nm into the
pin-edge gcell). With the first strap 0.81 um from the west edge, no stack
stands within 0.7 um of either edge, and the next run's first global
routes had none.

The grade's grid therefore takes four rows of cuts over the memories and
the first strap at 0.81 um (``flow/egid_x28/grid.tcl``), and M6 keeps a
tenth of its tracks in global routing instead of a quarter
(``flow/egid_x28/config.tcl``). M6 holds no cell pins, and the detailed
router finished the first routed run, which started from 627 tracks of
overflow, with no violation.

Supply drop at placement
------------------------

Sign-off's drop analysis needs routed nets, so the grid was judged on the
placed top with the layout tool's own solver (``make
egid_x28-placed-drop``). Each cell takes the power of its namesake in the
1.1 top's sign-off run, scaled by 28/26, or that run's mean power per um2
by its area, each tile the grade tile's sign-off power (13.75 mW), and the
sources are the sign-off bump points. On the routed 1.1 top this estimate
read 1.97% of VDD where sign-off read 2.09%, and 1.57% of VSS against
1.98%, so the estimate must stay below 2.0% to leave the 2.5% target
standing. The grade's grid reads::

    drop: 182.3 mW in all, 8 blocks at 13.75 mW, 8505 instances by name, 6499 by cell area
    drop: VDD 1.86 % (13.0 mV) at u_track_bank_5.u_macro VDD M1 149.9800 101.1840
    drop: VSS 1.92 % (13.5 mV) at u_track_bank_3.u_macro VSS M1 314.0860 101.1840
    drop: worst 1.92 % of the supply, at most 2.00

The worst point sits at the memories, whose stacks now have half the cuts
and one strap fewer for each net. The wider M8 straps (1.6 um) and the M7
straps over the tiles at 2.7 um keep the rest of the die lower. M5 straps
every 2.7 um in the spine were tried in the first routed run and dropped:
they cost M6 tracks at every stack for 0.01% of drop.

Routing
-------

::

    routability: global routes without overflow
    scene          WNS  clk WNS       TNS     hold clk hold  hold TNS  latency      min      max   skew
    func_ss     -104.9   -104.9   -1790.7    -21.1    -21.1     -37.1    389.7    378.6    403.1   24.4
    func_ff      152.9    152.9       0.0    -11.8    -11.8    -546.4    231.1    224.3    241.3   17.0

The repair on the global routes left -15.3 ps at SS and +3.1 ps of hold
at FF, and the detailed router ended with 0 violations. The repair stage
on the extracted layout then reads::

    scene          WNS  clk WNS       TNS     hold clk hold  hold TNS  latency      min      max   skew
    func_ss       22.5     22.5       0.0     24.5     24.5       0.0    361.4    348.4    377.1   28.8
    func_ff      167.9    167.9       0.0      4.2      4.2       0.0    219.7    212.0    229.6   17.6
    eco: 19971 cells, cell area 2627.3 um2, core 76315.4 um2, utilization 75.8 %

The 1.x column is the rebuilt 1.0 top for the global routes and the 1.1
ECO top for the finished layout, from their logs in the same build folder.

==========================================  ==============  ==============
figure                                      1.x top         grade top
                                            (960 ps)        (891 ps)
==========================================  ==============  ==============
first global routes, overflow (tracks)      370             0
setup slack on the first global routes, SS  -105.6 ps       -104.9 ps
detailed routing violations                 0               0
setup slack of the finished top, SS         +23.7 ps        +22.5 ps
hold slack of the finished top, FF          +4.7 ps         +4.2 ps
top latency, SS / FF (flow's timer)         362.6 / 221.8   361.4 / 219.7
SLVT share at the final layout check        0               22.9%
==========================================  ==============  ==============

.. image:: egid_x28_final.png
   :width: 700
   :alt: the routed grade top, tiles over and under the spine

The routed grade top (``make build/egid_x28/final.png``, at 0.5 um a pixel).

Project checks
--------------

``make egid_x28-final-check egid_x28-flat-timing egid_x28-scan-shift``
on the routed top:

- final layout check: all passed, 28.9% of the spine, 512 pass-through
  flops in their bands, the sixteen chains at their 1.1 lengths, 4,570 of
  19,971 cells SLVT (22.9%, at most 35%)
- flat timing over both levels: setup +53.5 ps and hold +39.2 ps at SS,
  setup +201.3 ps and hold +11.6 ps at FF
- scan shift through the sixteen chains of the routed netlists:
  ``SHIFT PASS``

Not checked here
----------------

- The trials rest on global routes without the clock tree, whose overflow
  moves by tens of tracks with small changes of the placement; the two-row
  trial's 1,087 tracks is such an outlier. Only the flow runs decide.
- The drop estimate's margin comes from one comparison, on the 1.1 top.
  Sign-off's drop analysis on the routed top judges the target.
- The clock arrival at the port registers and the output hold slack at
  integration are judged from sign-off's parasitics by ``make
  egid_x28-clock-latency``, after sign-off.

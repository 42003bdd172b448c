egid integration
================

egid is the electron track-cluster scorer of the correlator. It is delivered
as one hard block on ASAP7, closed at 960 ps (1.042 GHz) at SS (0.63 V,
100 C) with hold also met at FF. The regionizer feeds it a track stream, a
cluster stream and a 256-bit pass-through bus on its west edge. The
candidates and the pass-through bus leave on its east edge toward the next
stage and the jet finder. Inside, eight hardened scoring tiles
(``egid_tile``) stand in two rows north and south of a central spine, which
holds the ten memories and the top's own logic. The block has one clock,
``clk``, and one asynchronous reset, ``rst_n``.

Release 1.1 adds a score floor to each ensemble image (see `Score floor`_).
It changes no port, pin, clock, outline or supply, and the tiles are those of
release 1.0. The block was changed by an ECO on its routed 1.0 layout, so
every 1.0 cell stands where it stood. Your integration changes in three
places: the image that software writes, the scan chain lengths and the
constraint files, which are now plain SDC for each mode and corner.

The word formats and the cycle-by-cycle behaviour at the ports are in the
specification and the interface description. Figures below that the next
rebuild of the layouts can change name the run under ``runs/`` that produced
them. Where a figure names a 1.0 run, the ECO's sign-off
(``signoff_record_1_1``) read the same value on the 1.1 block, within the
rounding shown: the drop and the clock latencies.

Outline and orientation
-----------------------

.. figure:: ../runs/egid_clock_insertion.png
   :width: 600
   :alt: the routed block, four tiles north and four south of the spine

   The routed block, north up (run ``clock_insertion``).

=======================  =====================================================
item                     value
=======================  =====================================================
outline                  376.866 x 202.5 um (76,315 um2), origin at the
                         south-west corner
orientation as built     R0, the west edge toward the regionizer
spine                    y = 77.22 to 125.28 um, the full width of the die
tiles, north row         R0 at y = 125.28 um, x = 15.024, 102.24, 189.456 and
                         276.672 um
tiles, south row         MX at y = 0, same x
pin bands                the 15 um next to the west and the east edge
=======================  =====================================================

Place the block in R0 or MX, so that its west edge faces the regionizer. In
MX the slots run from south to north and every y becomes 202.5 um minus the
listed value. Any other orientation puts the streams on the wrong side.

Pins
----

Every signal pin sits on the west or the east edge, within the spine's
height. The full lists are ``doc/pins/egid_west.txt`` and
``doc/pins/egid_east.txt``, one pin a line in slot order from north to south,
with its layer, the centre of its shape from the die's origin and its size.
``make egid-pin-order`` writes them from the floorplan, and
``make egid-pin-check`` holds them to the routed layout to the database unit.

Every pin shape reaches 0.24 um into the die from its edge, so its centre
lies at x = 0.120 um on the west edge and at x = 376.746 um on the east edge.
Slots alternate between M6 (even slots, 0.032 um tall) and M4 (odd slots,
0.024 um tall), starting with M6 at the north end. Each pin sits on a track
of its own layer, so neighbouring centres are 0.116 or 0.076 um apart,
0.096 um on average. Buses run from their highest bit in the north.

West edge
~~~~~~~~~

=========  ======================  ===================  ==================
slots      pins                    y (um)               budget
=========  ======================  ===================  ==================
0          ``trk_ready``           120.848              380 ps out
1          ``trk_valid``           120.732              380 ps in
2-65       ``trk_data[63:0]``      120.656 to 114.588   380 ps in
66-193     ``pass_in[255:128]``    114.512 to 102.300   480 ps in
194-201    ``scan_in[15:8]``       102.224 to 101.532   2.5 ns in, shift
202        ``scan_en``             101.456              static
203        ``test_mode``           101.340              static
204        ``clk``                 101.264
205        ``rst_n``               101.148              asynchronous
206-213    ``scan_in[7:0]``        101.072 to 100.380   2.5 ns in, shift
214-341    ``pass_in[127:0]``      100.304 to 88.092    480 ps in
342        ``clu_valid``           88.016               380 ps in
343-406    ``clu_data[63:0]``      87.900 to 81.872     380 ps in
407        ``clu_ready``           81.756               380 ps out
=========  ======================  ===================  ==================

East edge
~~~~~~~~~

The east edge uses the same slots as the west edge.

=========  ======================  ===================  ==================
slots      pins                    y (um)               budget
=========  ======================  ===================  ==================
0          ``cand_valid``          120.848              430 ps out
1          ``cand_last``           120.732              430 ps out
2-65       ``cand_data[63:0]``     120.656 to 114.588   430 ps out
66-193     ``pass_out[255:128]``   114.512 to 102.300   480 ps out
194-201    ``scan_out[15:8]``      102.224 to 101.532   2.5 ns out, shift
202-205    none
206-213    ``scan_out[7:0]``       101.072 to 100.380   2.5 ns out, shift
214-341    ``pass_out[127:0]``     100.304 to 88.092    480 ps out
342-407    none
=========  ======================  ===================  ==================

A budget is the part of the cycle that is spent outside the block (see
`Clock`_). The timing assumes that a ``BUFx4_ASAP7_75t_L`` drives every
input, ``clk`` included, and that every output sees 4 fF. Both edges together
carry 746 signal pins, 408 on the west edge and 338 on the east edge.

Pass-through bus
~~~~~~~~~~~~~~~~

``pass_out[i]`` is ``pass_in[i]`` two cycles later, with no reset. Bit ``i``
enters and leaves in the same slot at the same height, so every bit crosses
the die straight, and the last column of each pin order file names the pin
that faces it on the other edge. The regionizer and the jet finder must wire
the bus in this order. The pass-through flops are placed in the same order
(see `Placement scripts`_).

Routing layers
~~~~~~~~~~~~~~

==========  ===============================================================
layers      use over the block's outline
==========  ===============================================================
M1 to M6    the tiles' own wiring and grid, blocked over each tile, and the
            spine's cells, signals and grid
M7          the top's signals and clock, and 0.544 um supply straps over the
            tiles every 5.4 um
M8, M9      the supply mesh over the whole outline and nothing else
Pad         unused
==========  ===============================================================

The top routes signals on M2 to M7 and its clock on M4 to M7. Between the
M8 and M9 straps, gaps of 1.2 and 1.8 um carry no wire of the block. No
routing of yours has been tried there, and its coupling into the block has
not been analysed, so route your signals around the block.

Tile, for reference
~~~~~~~~~~~~~~~~~~~

The tiles are inside the block and need nothing from you. Their figures help
when you read the block's own reports.

===================  =========================================================
item                 value
===================  =========================================================
outline              85.212 x 77.22 um
signal pins          190 on M5, on the edge that faces the spine, 0.288 um
                     apart, ``clk`` at the middle
supply pins          15 VDD and 15 VSS straps on M6, 0.288 um wide, 5.4 um
                     apart
routing              M1 to M6, blocked over the whole tile
===================  =========================================================

Supply
------

The block has two nets, ``VDD`` and ``VSS``. Its supply pins are the M9
straps, which run the full height of the die. Connect your bumps or your
chip grid onto them.

==========  ========  ========  ==============================================
layer       width     pitch     straps and where they run
            (um)      (um)
==========  ========  ========  ==============================================
M9          1.2       5.4       vertical over the whole die, VSS at x = 2.7 +
                                5.4 k (70 straps), VDD at x = 5.1 + 5.4 k (69)
M8          1.2       5.4       horizontal over the whole die, VSS at y = 2.7 +
                                5.4 k, VDD at y = 5.1 + 5.4 k (37 each)
M7          0.544     5.4       over the tiles, onto their M6 supply pins
M5          0.12      5.4       in the spine, 1.08 over the memories, onto the
                                memories' M4 stripes
M1, M2      0.018     0.54      rails of the spine's rows
==========  ========  ========  ==============================================

Drop budget
~~~~~~~~~~~

The specification (section Power) allows a static drop of 3% per rail for the
block, split between the levels because their drops add.

=======  =======  ==========  ===================================================
level    share    at 0.63 V   measured
=======  =======  ==========  ===================================================
tile     0.5%     3.2 mV      0.36% (run ``signoff_record``)
top      2.5%     15.8 mV     2.29% VDD, 2.21% VSS (run ``signoff_record``)
sum      3.0%     18.9 mV     2.65%, the worst of each level
=======  =======  ==========  ===================================================

The drop is computed at TT (0.70 V) with ideal supplies at the points below.
The 3% starts at those points, so what your package and your grid lose on the
way to them is yours to budget. The largest drops lie in the spine between
columns 0 and 1, near the track banks.

The analysis assumed 36 bumps in a regular array:

=================  ==========================================================
item               value
=================  ==========================================================
columns            12, 32.4 um apart from x = 16.2 um
rows               3, at y = 38.61 um (south tiles), 101.25 um (spine) and
                   163.89 um (north tiles)
nets               VDD and VSS alternate along every row and every column,
                   18 bumps each, VDD at the south-west corner
bump               a 16 um pad centred on the nearest M9 strap of its net,
                   feeding every strap of that net under it at three heights
                   6 um apart
points             159 for VDD and 156 for VSS
=================  ==========================================================

If your bumps stand farther apart or farther from the spine, expect a larger
drop than the figures here. ``scripts/bump_points.tcl`` writes the points for the
routed block (``make build/egid/bumps.toml``), and you can replace them with
your own bump map and run the drop analysis again.

Power
~~~~~

The block draws 207.5 mW at TT on the sustained workload of its testbench,
with each tile at 13.2 mW from the tile's own run and the memories counted
as in the drop analysis (run ``signoff_record``).

The memories have only a typical Liberty view, and their power in it comes
almost whole from the clock pins, with 1.345 pJ for each edge on each clock
pin (two on a register file, one on the tree memory), and from 0.129 mW of
leakage. It therefore hardly depends on the activity. The drop analysis
counted each memory at its Liberty power on the workload, at TT, plus the
figure that the specification assumes.

======================  =====  ==============  =============  ===============
memory                  count  specification   Liberty, on    drop analysis
                                               the workload
======================  =====  ==============  =============  ===============
``fakeregfile_64x64``   8      3 mW            5.74 mW        8.74 mW
``fakeregfile_128x64``  1      4 mW            5.73 mW        9.73 mW
``fakeram7_128x64``     1      4 mW            2.93 mW        6.93 mW
all ten                 10     32 mW           54.6 mW        86.6 mW
======================  =====  ==============  =============  ===============

The drop met its limit with the memories at 2.7 times the specification's
figure. Every power and drop figure that rests on these memories is an
estimate, because their views are not characterized.

Clock
-----

``clk`` is the only clock, with a period of 960 ps in the functional mode and
5.0 ns in scan shift. It enters at the west edge in slot 204, at the spine's mid-height.
Inside, a trunk without loads carries it to the middle of the spine, and
branches of equal delay run to a tap in each column, in each pin band and at
each pair of tiles. Trunk and branches are buffered every 120 um and routed
at twice the width and spacing. The insertion delay is long because every
register waits for the farthest tile pins, about 330 um from ``clk``, and then
for the tile's own tree.

====================================  =============  =======  =============
figure (ps)                           SS             TT       FF
====================================  =============  =======  =============
mean arrival at the port registers    363.6          275.1    224.7
port registers off that mean, worst   9.8            8.8      8.0
all registers, mean                   364.9                   226.7
all registers, range                  355.1-373.6             214.0-235.7
taps, spread                          14.0                    11.0
====================================  =============  =======  =============

The figures are from run ``signoff_record``. The first two rows come from
the sign-off clocks check, whose limit for the port registers is 48 ps, and
the others from flat timing of both levels (``make egid-clock-latency``).

Every port budget counts from the mean arrival of the clock at the block's
port registers, not from the ``clk`` pin. An input budget of 380 ps means
that the data may reach the pin up to 380 ps after the edge reaches those
registers. An output budget of 430 ps means that the output is stable at the
pin 960 - 29 - 430 = 501 ps after that edge, which leaves 430 ps to the
receiving register. The 29 ps are the setup uncertainty. The minimum delay is
0 ps at every port, because the neighbours give no hold figure.

For the budgets to hold as stated, your clock tree must deliver ``clk`` so
that the block's port registers and the registers of the regionizer, the
next stage and the jet finder see each edge at the same time. Treat the
``clk`` pin as a sink with the insertion delay above, at every corner. Skew
that you leave between the block's port registers and a neighbour's registers
comes out of that interface's budget on the side where it hurts. A neighbour
whose clock arrives early must also hold its outputs for that long, since the
block's inputs are checked for hold from the mean arrival with 0 ps outside.
The block's outputs change no earlier than about 55 ps after the mean arrival
at FF (output hold slack +47.5 ps over the 8 ps of hold uncertainty, run
``signoff_record``), which bounds how late a receiving register's clock
may be.

Reset and configuration
-----------------------

Reset
~~~~~

``rst_n`` is active low and asynchronous, and needs no timing from you. It
passes a two-stage synchronizer in the west band and a registered tree of
three more stages. No register has an asynchronous reset, so ``clk`` must run
while ``rst_n`` is low. Hold ``rst_n`` low for at least two cycles.

=========================  ====================================================
edge                       seen at the ports
=========================  ====================================================
A0 to A2                   a word offered while ready is high is still taken,
                           and is dropped with its event
after A2                   ``trk_ready`` and ``clu_ready`` are low
after A4                   the top's logic is in reset, ``cand_valid`` and
                           ``cand_last`` are low
after A5                   the tiles' logic is in reset
R0 to R5                   ready stays low while the tree is released
after R5                   ``trk_ready`` and ``clu_ready`` are high
R6                         first edge at which a word can be transferred
=========================  ====================================================

Ready falls at most four rising edges after ``rst_n`` falls. A0 is the first
edge at which the synchronizer takes ``rst_n`` low, and R0 the first at which
it takes it high. The interface description (section Reset) gives every edge.
The pass-through bus does not stop during a reset.

A reset drops every event that has not given all its candidates and every
configuration packet in progress, and it clears the loaded flag. The tree
memory keeps its two ensemble images. After the reset each stream drops its
words until its first header.

Loaded flag
~~~~~~~~~~~

Until a load has finished after power-up or after a reset, every candidate
carries ``not_loaded`` (bit 4) with ``match`` clear, track index 0 and score
0.

Load sequence
~~~~~~~~~~~~~

Configuration travels on the cluster stream between events. The word formats
are in the specification, section Configuration.

#. Write the ensemble into one image of the tree memory: a configuration
   header with opcode ``00``, the first address in bits 54:48 (bit 54 selects
   image 0 or 1) and the number of memory words N in bits 39:32, then 2N data
   words, each memory word as its low half and then its high half in bits
   31:0.
#. Send a load command: a configuration header with opcode ``01`` and the
   image in bit 48.
#. ``clu_ready`` falls in the cycle after the command is taken and stays low
   until the copy has finished. The events whose cluster header came before
   the command are scored first, with the old ensemble, and the copy then
   takes at most 140 cycles. Keep the track stream flowing, so that those
   events can complete.
#. The loaded flag is set, ``clu_ready`` may rise, and every event whose
   cluster header follows the command is scored with the new ensemble.

Score floor
~~~~~~~~~~~

From release 1.1 the high half of memory word 49 of each image, load
address 99, carries a score floor. With the floor enabled, a cluster whose
best track scores below it gives a candidate with ``match`` clear that keeps
the best track's index and score (releases 1.1 to 1.3 gave track index and
score 0). Write the word as follows:

==============================  ==========================================
to                              write at address 99 (bits 31:0)
==============================  ==========================================
keep the 1.0 candidates         0, all ones, or any value with bit 12 clear
enable a floor F, -2048 to      ``0x1000 + (F mod 4096)``, for example
2047                            ``0x1FD8`` for -40 and ``0x1000`` for 0
==============================  ==========================================

The floor acts only when bit 12 is set and bits 31:13 are clear, so an
image written for 1.0 keeps its 1.0 results unless its word at address 99
happens to have exactly that form. A score equal to the floor is a match. The floor is
loaded with its ensemble by the load command and judges exactly the events
that the ensemble scores. It keeps its value through a reset, but after a
reset every candidate carries ``not_loaded`` until the next load, which
writes the floor again.

Writing the image that the tiles hold changes only the memory, so you can
prepare the next ensemble in the other image while events run and load it
between runs. After a reset the load command alone restores the ensemble.
Write again any memory word whose high half was accepted at A0 to A2 of the
reset. While a load waits, a cluster event ahead of it that gets no track
header for 512 cycles is dropped and counted in ``lost_clu`` (see also
`Known faults`_).

Test
----

Every register is a scan flop. The memories are not in the chains.

==========  =========  ===========  ===================================
mode        scan_en    test_mode    ``clk``
==========  =========  ===========  ===================================
functional  0          0            960 ps
shift       1          1            5.0 ns (200 MHz)
capture     0          1            5.0 ns
==========  =========  ===========  ===================================

``test_mode`` enables every clock gate. Both pins are held constant in the
timing of each mode and feed buffer trees whose delay is not timed, so change
them only while ``clk`` is stopped. In shift, ``scan_in`` and ``scan_out``
have 2.5 ns each outside the block. In the functional mode ``scan_in``
reaches no register, and ``scan_out`` keeps 100 ps outside for a test pin
multiplexer.

Chain k runs from ``scan_in[k]`` through a segment of top registers and chain
k mod 2 of tile k div 2 to ``scan_out[k]``. From release 1.1, 13 chains end
with one more top register, a floor flop between the tile and
``scan_out[k]``. ASAP7 scan flops have only an inverted output, so a bit
leaves a chain of odd length inverted. Release 1.1 changed the length and
so the inversion of 13 chains; update your test program.

==================  =============  ===========  ===========  ========  ===============
chains              top segment    tile chain   after tile   length    at ``scan_out``
==================  =============  ===========  ===========  ========  ===============
0, 2, 4, 6, 8       212            2,262        1            2,475     inverted
1, 7                211            2,263        1            2,475     inverted
3, 5, 9             211            2,263        0            2,474     as shifted in
10, 12, 14          211            2,262        1            2,474     as shifted in
11, 13, 15          210            2,263        1            2,474     as shifted in
==================  =============  ===========  ===========  ========  ===============

In release 1.0 every chain ended at its tile: chains 0 to 9 had 2,474 flops
and chains 10 to 15 had 2,473, inverted. The lengths above come from a trace
of the ECO's finished database (run ``floor_eco``), and the hand-off's scan
file lists every chain's flops in order. A scan shift simulation of both
levels' final netlists passed through all sixteen chains at 200 MHz. No
test patterns have been generated.

Placement scripts
-----------------

Two scripts place the registers whose order the design depends on, and fix
them, so that no later step of the flow moves them.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Script
     - What it places
     - Settings
   * - ``flow/slices.tcl``
     - Each tile's 16 feature registers of 12 bits and its 12 score
       registers, in bit-ordered slices of the tile's central column, bit 0
       farthest west, 1.728 um apart
     - ``flow/egid_tile/config.tcl``
   * - ``flow/egid/passthrough.tcl``
     - The 256 flops of each pass-through stage, stage 1 in the west band and
       stage 2 in the east band, each in the row of its pin, in pin order
       from the edge inward, 1.62 um apart
     - ``flow/egid/config.tcl``, ``flow/egid/pass_pin_order.txt``

The slices are placed in the tile's floorplan stage and the pass-through
stages in the top's, both after the scan flops are swapped in. To rerun them,
rebuild from that stage: ``make egid_tile-gds`` rebuilds the tile and
``make egid-gds`` the top, each redoing only the stages whose inputs changed.
The top reads the tile through its views, so rebuild those
(``make egid_tile-views``) before the top.

These checks prove the placement on the routed layouts:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Command
     - What it holds
   * - ``make egid_tile-final-check``
     - Every one of the 166 slice registers inside its own stretch of its
       slot's row, slots stacked in order, bits in order
   * - ``make egid-final-check``
     - All 512 pass-through flops inside their band, in the row of their pin
       and in pin order
   * - ``make egid-pin-check``
     - Every pin of both edges at its listed layer, centre and size, and the
       pin order files equal to a fresh copy

The pass-through's 480 ps budgets are checked by the sign-off timing. To
change the bus order, edit ``flow/egid/pass_pin_order.txt``, rebuild the top
and run ``make egid-pin-order``. Until the new pin order files replace the
committed ones, ``make egid-pin-check`` fails.

Views
-----

``make handoff``, run after ``make signoff``, writes the views of each level
into its own folder under ``build/handoff/`` and reads each one back (run
``handoff_1_1``; ``handoff_views`` for 1.0). The block's views come from the
release 1.1.1 layout, the 1.1 layout with the change of section `Releases
1.1.1 to 1.4.1`_, and the tile's from its 1.0 layout. Nothing of them is
committed.

=========  ============================================================
view       files and use
=========  ============================================================
GDS        ``egid.gds``, the signed-off layout with the tiles' GDS in it
LEF        ``egid.lef``, the abstract: outline, pins, obstructions on M1
           to M9, the supply pins on the M9 straps
Liberty    ``egid_SS.lib``, ``egid_TT.lib``, ``egid_FF.lib``, one corner
           each, written without a driving cell on ``clk``
netlist    ``egid.v``, and ``egid_physical.v`` with taps, fillers and
           decaps
SPEF       ``egid_SS.spef``, ``egid_TT.spef``, ``egid_FF.spef``, as the
           sign-off run extracted them
SDC        ``egid_func_SS.sdc``, ``_TT`` and ``_FF``, and the same for
           ``egid_shift``, plain SDC for each mode and corner (see
           `Constraints`_)
scan       ``egid_scan.txt``, each chain's flops in order with its
           ``scan_in`` and ``scan_out`` pins and length
=========  ============================================================

The same files exist for the tile under ``build/handoff/egid_tile/``. The
timing models rest on the memories' typical view wherever a path passes a
memory, and their hold figures at some stream inputs lie up to about 13 ps
above the block's own timing, which is safe but costs you margin (run
``handoff_1_1``). The kit has no layout for the three memories, so the
block's GDS holds them as empty cells, and your GDS merge must fill them.

Constraints
~~~~~~~~~~~

The delivered constraints are plain SDC. They source nothing and call no
procedure, and they hold the clock, its uncertainty, the derates, the mode
pins' case analysis, the drivers and loads, every port budget and the
exceptions of the reset. Times are in ps and loads in fF.

Every port budget counts from the clock's arrival at one register of the
block, which each port delay names as its ``-reference_pin``. That register
is the one whose clock arrival lies nearest the mean over all the block's
registers, as the sign-off timing picked it, one corner at a time. The
register can differ between corners, so each mode has a file for each
corner. Read each corner's file in that corner's timing, with its Liberty
and SPEF. The reference pin holds for the delivered layout only, so the
files must not be edited or used with another layout.

``make handoff`` writes the files with ``scripts/plain_sdc.tcl``. For each
mode and corner it loads the routed level in OpenROAD with the sign-off
run's parasitics of that corner and reads the project's constraints as
sign-off reads them. These source the sign-off tool's SDC helper
(``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` finds the register.
The script writes every constraint with the helper's answer in its place,
and the ``set_propagated_clock`` that the helper implies. Each file's header
names the layout, the parasitics with their SHA-256 digests and the
reference pin.

The kit's clock gates (``ICG`` cells) carry a condition on their falling
arc, so OpenSTA passes no rising edge through a gate whose ``SE`` or
``ENA`` is held at 1, as in the shift mode. The registers behind the tile's
clock gates then go untimed. The files were written and checked with a copy
of the kit's sequential library without that condition, which times the
gates as sign-off does, and your timing of the shift mode needs the same.

Before the files go out, each one is read by the timer from the hand-off
folder, where no file of the project can be sourced, and compared with the
project's constraints on the same layout, libraries and parasitics. Both
comparisons must find no difference:

* the constraints as the timer holds them (``write_sdc``), and the reference
  pins as the file names them, in
  ``build/handoff/logs/LEVEL/sdc_MODE_CORNER.rpt``
* the worst setup and hold path from every input and to every output, for
  each edge at the port, with its arrival, required time, slack and other
  end to 0.0001 ps, and the worst setup and hold slack inside the level, in
  ``build/handoff/logs/LEVEL/plain_MODE_CORNER.rpt``

What was checked
----------------

.. list-table::
   :header-rows: 1
   :widths: 42 34 24

   * - Check
     - Result
     - Run
   * - Whole sign-off of the tile at the release bars, from a fresh clone
     - ``SIGNOFF PASS``, 28 checks
     - ``release_1_1``
   * - Whole sign-off of the block (release 1.1, ``egid_floor``), tiles as
       hardened blocks, at the release bars, from a fresh clone
     - ``SIGNOFF PASS``, 31 checks
     - ``release_1_1``
   * - The ECO against the routed 1.0 block: ports, pins, pin order,
       outline and the place of every 1.0 cell
     - unchanged; 105 cells added, 237 nets routed again
     - ``signoff_record_1_1``
   * - Setup and hold, both modes, SS, TT and FF
     - setup +110.3 ps (SS), hold +10.8 ps (FF)
     - ``signoff_record_1_1``
   * - Flat timing over both levels
     - setup +29.9 ps (SS), hold +10.7 ps (FF)
     - ``floor_eco``
   * - Port budgets and port register skew
     - met
     - ``signoff_record_1_1``
   * - Static drop
     - see `Drop budget`_
     - ``signoff_record_1_1``
   * - Scan shift through all sixteen chains of the ECO netlist
     - passed
     - ``floor_eco``, ``release_1_1``
   * - Final layout checks and pin check
     - passed
     - ``floor_eco``, ``release_1_1``
   * - Function of the floor: bench, coverage, mutants on the patched RTL
     - passed
     - ``floor_function``
   * - DRC over one draw of windows at the block after the ECO, and two
       at the tile
     - no violation
     - ``signoff_record_1_1``, ``drc_draws``
   * - Views read back (abstract, timing models, plain constraints against
       the sourced ones)
     - passed, 32 checks
     - ``release_1_1``

These were not checked, or only in part:

- The DRC deck of the sign-off runs on a sample of windows. On the block
  after the ECO one draw read 160 of its 798 windows of about 10 um, eight
  of them over the ECO's window, which they cover but for a strip 4 um wide
  (run ``signoff_record_1_1``). Three draws on the 1.0 block read 292
  windows, and two draws 54 of the tile's 72 (run ``drc_draws``). None of
  them gave a marker outside the rules that stock blocks break too. The
  other windows were not read after the ECO.
- The memories have only a typical timing view, derated by 10%, so every
  path through them and their power are estimates. Their layout is missing
  from the kit, so DRC and LVS take them as their LEF pins, and markers of
  ``M4.S.2`` inside the abstract of ``fakeregfile_128x64`` are left out.
- The neighbours give no hold figure, and the block's ports are timed with a
  minimum delay of 0 ps. Nothing has been timed with your clock tree or with
  the neighbours' own paths.
- The layout has no metal fill, and the kit has no antenna rules.
- The four-state reset check has run on the RTL only, of release 1.1 on
  the patched RTL.
- That the score floor keeps its value through a reset cannot be seen at
  the ports, since a reset clears the loaded mark and the next load writes
  the floor again; it rests on the RTL and on the equivalence of the ECO
  netlist with the patched RTL (run ``floor_function``).

Release 1.2
-----------

Release 1.2 adds a faster grade of the block, closed at 891 ps (1.122 GHz, 28
times the bunch clock) at the same SS corner, with hold met at FF. It has the
function of release 1.1, score floor included, and the same latencies in
cycles. A full event gives its last candidate 404 cycles after its last input
word, 360 ns at 891 ps against 388 ns at 960 ps (the specification, section
Latency and throughput). You can put it in the place of release 1.1 with no
change at integration. Only the period of ``clk`` changes, and everything in
the sections above holds for the grade unless this section says otherwise.

The grade is built as two levels of its own, ``egid_x28`` and its tile
``egid_tile_x28``, but the modules are still ``egid`` and ``egid_tile``, so
every port, pin and name that you connect is that of 1.1.

Drop-in
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Same as release 1.1
     - Held by
   * - Outline (376.866 x 202.5 um), and the tile's (85.212 x 77.22 um)
     - Sign-off check ``frozen`` (outline) of each level against the routed
       1.1 layout
   * - Every signal pin at its layer, shape and place, in the order of
       ``doc/pins/egid_west.txt`` and ``doc/pins/egid_east.txt``, and the
       M9 supply straps
     - Sign-off check ``frozen`` (ports, pins, pin order), and the hand-off's
       comparison of each abstract's pins and outline with those of 1.1
       (``build/handoff/logs/LEVEL/lef_pins.rpt``)
   * - Sixteen scan chains, each with its 1.1 ports, length and inversion
       (see `Scan`_)
     - ``make egid_x28-scan-shift``, and the hand-off's comparison of the
       scan files (``build/handoff/logs/LEVEL/scan_chains.rpt``)
   * - Mean clock arrival at the port registers within 5 ps of 363.6, 275.1
       and 224.7 ps at SS, TT and FF
     - ``make egid_x28-clock-latency``, which times the 1.1 top and the
       grade's with the parasitics of their sign-off runs
   * - Output hold slack at FF at least +47.5 ps
     - ``make egid_x28-clock-latency``
   * - Port budgets of 380, 430 and 480 ps, minimum delays of 0 ps
     - Sign-off checks of the port budgets

The grade meets each of these. Its abstracts' pins equal 1.1's at both
levels, and its chains keep 1.1's lengths and inversion (run
``handoff_1_2``). Sign-off reads the mean arrival at the grade top's port
registers at 364.6, 275.0 and 223.9 ps at SS, TT and FF, +1.0, -0.1 and
-0.8 ps from 1.1, and its output hold slack at FF at +52.3 ps (run
``signoff_record_1_2``).

Treat ``clk`` as a sink with the insertion delays of section `Clock`_ at
every corner, as for 1.1. A chip tree built for 1.1 then serves the grade,
and the grade's outputs change no earlier after the clock than those of 1.1.
The budgets stay in picoseconds, so at 891 ps an output budget of 430 ps
means that the output is stable at the pin 891 - 29 - 430 = 432 ps after
the edge reaches the block's port registers.

Inside the outline the grade's grid has more metal. Its M8 straps are
1.6 um wide with 1.1 um between them, so every gap between M8 straps is
1.1 um, and its M7 straps over the tiles stand 2.7 um apart. At the die's
edges it reaches out with 1.1's shapes only: every M8 strap meets the west
and east edges as a stub 1.2 um wide on 1.1's centre line, and the M7
straps that 1.1 lacks end 0.5 um inside the north and south edges, so the
abstract's supply pins equal 1.1's. The M9 straps, which are your supply
connection, are unchanged. Route your signals around
the block as for 1.1. The grade's drop analysis assumes 3.24 mW for each
``fakeregfile_64x64`` and 4.31 mW for each 128x64 memory, the figures of
1.1 scaled to the clock, on top of their Liberty power.

Scan
~~~~

The top stitches each of its sixteen chains to its 1.1 length: 2,475 flops
on chains 0, 1, 2, 4, 6, 7 and 8 and 2,474 on the others. Every scan flop
passes its bit on inverted, so each chain also keeps its inversion at
``scan_out``, and your shift tests stay as for 1.1. The flops themselves
belong to the grade's netlist, and the split of a chain between the top's
registers and its tile may differ from 1.1's. Test patterns must therefore
come from the grade's netlist and its scan file (``egid_x28_scan.txt``).

Grade views
~~~~~~~~~~~

``make handoff`` writes the views of both releases, the grade's top from
release 1.2.1 (see `Releases 1.1.1 to 1.4.1`_). The grade's go to a folder
for each level, named by the level, and their checksums to a file of their
own:

==================================  ==========================================
path under ``build/handoff/``       contents
==================================  ==========================================
``egid_x28/egid_x28.*``             the block: ``.gds``, ``.lef``, ``.v``,
                                    ``_physical.v``, ``_scan.txt``,
                                    ``_SS.lib`` and ``_SS.spef`` and the same
                                    for TT and FF, ``_func_SS.sdc`` and the
                                    same for each mode and corner
``egid_tile_x28/egid_tile_x28.*``   the tile, the same files
``SHA256SUMS_x28``                  checksums of every view of the grade
``SHA256SUMS``                      checksums of every view of release 1.1
==================================  ==========================================

The file names tell the releases apart, while the contents keep the names of
1.1: the abstract's macro, the timing model's cell, the netlist's module and
the top cell of the GDS are ``egid`` (``egid_tile`` in the tile's files).
Read one release's views or the other's, never both in one session, and
check them against their own checksum file. The plain constraints name a
reference register of the grade's own layout, so use the grade's files with
the grade's layout alone (see `Constraints`_).

Grade figures
~~~~~~~~~~~~~

Each figure names the run under ``runs/`` that gave it.

==============================================  ==========================  ==========================
figure                                          release 1.1 (960 ps)        grade (891 ps)
==============================================  ==========================  ==========================
tile latency, full event interval               12, 384 cycles              12, 384 cycles
                                                (``release_1_1``)           (``signoff_record_1_2``)
mean clock arrival at the port registers,       363.6 / 275.1 / 224.7 ps    364.6 / 275.0 / 223.9 ps
SS / TT / FF                                    (``signoff_record``)        (``signoff_record_1_2``)
output hold slack, FF                           +47.5 ps                    +52.3 ps
                                                (``signoff_record``)        (``signoff_record_1_2``)
block setup slack, SS / hold slack, FF          +110.3 / +10.8 ps           +59.0 / +14.4 ps
                                                (``signoff_record_1_1``)    (``signoff_record_1_2``)
flat timing over both levels, setup SS /        +29.9 / +10.7 ps            +52.1 / +11.6 ps
hold FF                                         (``floor_eco``)             (``egid_x28_clock_edges``)
tile setup slack, SS / hold slack, FF           +38.1 / +11.0 ps            +65.1 / +11.4 ps
                                                (``release_1_1``)           (``tile_x28_signoff``)
tile clock insertion delay, SS / FF             165.0 / 100.0 ps            163.6 / 98.8 ps
                                                (``tile_x28_first_          (``tile_x28_first_
                                                placement``)                placement``)
SLVT share, tile / block                        none                        3.7% / 14.6%
                                                                            (``release_1_2``)
static drop, tile / block                       0.36% / 2.29%               0.37% / 2.23%
                                                (``signoff_record``)        (``tile_x28_signoff``,
                                                                            ``signoff_record_1_2``)
power on the workload, TT                       207.6 mW                    219.9 mW
                                                (``signoff_record_1_1``)    (``signoff_record_1_2``)
scan chains                                     2,475 flops on chains 0,    the same, each with its
                                                1, 2, 4, 6, 7, 8 and        1.1 inversion
                                                2,474 on the others         (``release_1_2``)
                                                (``floor_eco``)
==============================================  ==========================  ==========================

The grade's latencies are those of its RTL, which is that of 1.1, since the
tile met timing at 891 ps without splitting a stage. The grade draws about
6% more power than 1.1, most of it from the faster clock.

Release 1.3
-----------

Release 1.3 is the grade of release 1.2 with groups of spare cells in both
levels, so that a later change of function or timing can be made in the
metal layers alone once your base is released. Section `Release 1.2`_
holds for it unless this section says otherwise. Its levels are
``egid_x28_spares`` and ``egid_tile_x28_spares``, and its modules are still
``egid`` and ``egid_tile``.

Spare groups
~~~~~~~~~~~~

A group holds 16 spare LVT cells (logic gates, two scan flip-flops and two
buffers) and a tie-low and a tie-high cell. Every input of a spare is tied
and every output is open, and the specification (section Spares) gives the
mix. Each tile holds 12 groups and the top 20 in the spine, 116 in all.

The tile's group centres below are in the tile's own coordinates. In the
block, add the tile's x (see `Outline and orientation`_), and take y as
125.28 + y in a north tile and 77.22 - y in a south tile, which stands in
MX. Groups 1, 2, 4 and 7 lie within 20 um of every register of the score
and feature slices, and the others are spread over the tile.

=====  ======  ======  =====  ======  ======
group  x (um)  y (um)  group  x (um)  y (um)
=====  ======  ======  =====  ======  ======
0      11.367  1.890   6      77.625  35.640
1      38.826  8.100   7      43.146  48.195
2      62.721  5.400   8      58.887  63.180
3      3.105   20.925  9      4.158   75.060
4      42.606  31.995  10     32.670  75.060
5      15.795  42.390  11     80.055  75.330
=====  ======  ======  =====  ======  ======

All of the top's groups are needed to reach every register of the
candidate logic, the argmax, the configuration decoder and both feeders
within 20 um.

=====  =======  =======  =====  =======  =======
group  x (um)   y (um)   group  x (um)   y (um)
=====  =======  =======  =====  =======  =======
0      36.936   79.110   10     55.890   121.770
1      190.188  78.300   11     83.241   121.500
2      81.081   86.535   12     120.609  119.340
3      12.015   96.120   13     128.574  116.100
4      36.828   101.520  14     159.678  120.960
5      104.463  100.035  15     219.294  124.200
6      195.210  113.130  16     243.054  120.960
7      197.478  105.570  17     271.080  122.040
8      271.080  112.590  18     300.078  119.475
9      14.958   124.200  19     319.788  123.930
=====  =======  =======  =====  =======  =======

``make handoff`` writes the views of 1.3 as those of the grade (see `Grade
views`_), named by its levels and with their checksums in
``SHA256SUMS_spares``, and a spare inventory for each level
(``egid_tile_x28_spares/egid_tile_x28_spares_spares.txt`` and
``egid_x28_spares/egid_x28_spares_spares.txt`` under ``build/handoff/``).
A line gives a spare's instance, cell, placement and group, and a
flip-flop's line adds its clock leaf and its arrival against the mean of
its group's registers at SS and FF. Each tile's spares stand under its
instance, ``u_tile_0`` to ``u_tile_7``. The top's views and inventory now
come from release 1.3.1, whose inventory has the form of section `Views of
1.4`_ (see `Releases 1.1.1 to 1.4.1`_).

Metal-only changes
~~~~~~~~~~~~~~~~~~

#. Pick a group near the logic that changes, by the inventory.
#. Cut each input that the change uses from the group's tie net
   (``spare_gNN_tie_low`` or ``spare_gNN_tie_high``), and connect it and
   the spare's output in metal. Unused inputs stay tied.
#. For an added register bit, use a spare flip-flop, whose clock already
   matches its group's registers within 5 ps. Only D is cut from the tie
   net, SE and SI stay tied low, and the output is QN, inverted. The bit
   stays out of the scan chains, since stitching it would change the
   chip's test files, and the specification (section Spares) and these
   notes list it as unscanned. Release 1.3 adds none.
#. Hold the changed layout to the 1.3 layout with sign-off's frozen check,
   keeping the base layers, so that no cell moves or changes.

Drop-in for 1.2 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Same as releases 1.2 and 1.1
     - Held by
   * - Both outlines, and every signal pin at its layer, shape, place and
       order, with the M9 supply straps
     - Sign-off check ``frozen`` (outline, ports, pins, pin order) of each
       level against the routed 1.2 layout, ``make
       egid_tile_x28_spares-lef-check`` (tile abstract equal to the
       grade's), and the hand-off's comparison of the abstracts with 1.1's
   * - Every 1.2 cell in its place, and the clock tree, whose only added
       sinks are the spare flip-flops
     - Sign-off check ``frozen`` (placement, clock tree, logic), and ``make
       LEVEL-fillers-check``
   * - Sixteen scan chains, each with its 1.1 ports, length and inversion
     - ``make egid_x28_spares-scan-shift``, and the hand-off's comparison
       of the scan files
   * - Mean clock arrival at the port registers within 5 ps of 363.6, 275.1
       and 224.7 ps at SS, TT and FF, and output hold slack at FF at least
       +47.5 ps
     - ``make egid_x28_spares-clock-latency``, which times the 1.1 top and
       the spares top with the parasitics of their sign-off runs
   * - Port budgets of 380, 430 and 480 ps, minimum delays of 0 ps
     - Sign-off checks of the port budgets

Sign-off reads the registers' mean clock arrival in the spares top at
364.9, 275.1 and 224.1 ps at SS, TT and FF, +1.3, +0.0 and -0.6 ps from
1.1, and its output hold slack at FF at +51.4 ps (run
``signoff_record_1_3``). The spares tile's abstract equals the grade
tile's, and so 1.1's.

Release 1.4
-----------

Release 1.4 is release 1.3 with one change of function, made in the metal
layers alone on the routed 1.3 top. Its level is ``egid_x28_scores``, a top
of the grade at 891 ps (1.122 GHz) whose hardened block is the 1.3 spares
tile ``egid_tile_x28_spares``, unchanged. The modules, the clock, the modes
and the ports keep their 1.1 names. Sections `Release 1.2`_ and
`Release 1.3`_ hold for it unless this section says otherwise.

Candidates of 1.4
~~~~~~~~~~~~~~~~~

A cluster whose best track is suppressed by an enabled floor gives a
candidate with ``match`` clear that keeps the best track's index and score,
where releases 1.1 to 1.3 gave track index and score 0. A cluster with no
valid, in-window pair, and every candidate while no ensemble is loaded, still
read track index 0 and score 0. The interface description (section
Candidates) gives the fields in each case.

Every other field, the match bits, the framing, the latency and the
throughput are unchanged, and so is every candidate while the floor is
disabled. No configuration word changes its meaning, so every 1.x image
gives the same match bits on 1.4, and your images need no change.

Check the software that reads the candidates for two cases:

- A reader that takes a candidate's score or track index without looking at
  ``match`` sees, with a floor enabled, the best track below the floor where
  releases 1.1 to 1.3 gave 0.
- A suppressed best track of score 0 at track index 0 reads exactly like a
  cluster with no valid pair.

Scan patterns
~~~~~~~~~~~~~

The chip's scan patterns capture into the candidate register, whose next
state the change alters when the floor register holds a floor. Generate the
patterns of that register's cone again from the 1.4 netlist. The sixteen
chains, their 1.1 lengths and their inversion are unchanged, so your shift
tests stay as they are. Release 1.4 adds no register, so no bit stands off
the chains.

Masks
~~~~~

No cell is added, removed, moved or resized, and no filler is touched. Only
M1 to M4 and the vias V1 to V3 change, and every wire and via from V4 up is
that of 1.3. The GDS layers that differ from those of 1.3, from the
hand-off's layer-by-layer comparison of the two layouts, are M1, V1, M2, V2,
M3, V3 and M4 (runs ``scores_eco_1_4`` and ``handoff_1_4``). M1 differs
only by the landing pads of added and removed V1 vias. The comparison goes
out with the views as ``egid_x28_scores_layers.txt``.
The specification (section Spares) lists the pins that moved.

Drop-in for 1.3 and earlier
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Same as release 1.3
     - Held by
   * - Both outlines, and every signal pin at its layer, shape, place and
       order, with the M9 supply straps, so the abstract's pins equal
       1.3's and 1.1's
     - Sign-off check ``frozen`` (ports, pins, pin order, outline) against
       the routed 1.3 top, and the hand-off's comparison of the abstract's
       pins with 1.1's and with 1.3's
   * - Every cell in its place and size, the base layers, the clock tree,
       and every wire and via of V4, M5 to M9 and Pad
     - Sign-off check ``frozen`` (placement, base layers, clock tree and
       its layers list), with no cell added, removed, moved or resized
   * - Sixteen scan chains, each with its 1.1 ports, length and inversion
     - ``make egid_x28_scores-scan-shift``, and the hand-off's comparison
       of the scan files
   * - Mean clock arrival at the port registers within 5 ps of 363.6, 275.1
       and 224.7 ps at SS, TT and FF, output hold slack at FF at least
       +47.5 ps, and the taps within 20 ps of each other
     - ``make egid_x28_scores-clock-latency``
   * - Port budgets of 380, 430 and 480 ps, minimum delays of 0 ps
     - Sign-off checks of the port budgets

Sign-off reads the registers' mean clock arrival at 364.9, 275.1 and
224.1 ps at SS, TT and FF, +1.3, +0.0 and -0.6 ps from 1.1. The project's
clock check reads the port registers' at -1.0, -0.1 and +0.6 ps from the
1.1 top's, and the output hold slack at FF at +51.4 ps, each as for 1.3 (run
``signoff_record_1_4``).

Views of 1.4
~~~~~~~~~~~~

``make handoff`` writes the views of ``egid_x28_scores`` as those of the
grade (see `Grade views`_), named by the level: the GDS, the abstract
(LEF), the Liberty views at SS, TT and FF, the netlist, the parasitics
(SPEF) at each corner and the plain constraints (SDC) for each mode and
corner. The tile's views are those of ``egid_tile_x28_spares``. The spare
inventory of the level (``egid_x28_scores_spares.txt``) marks every spare
of the top used or free, and gives a used spare's pins with their nets. Two
are used, the AO22 and the buffer of group 18 (``spare_g18_ao22_0`` and
``spare_g18_buf_0``), and the other 358 are free. The level's folder now
holds the views of release 1.4.1 (see `Releases 1.1.1 to 1.4.1`_).

Release 1.5
-----------

Release 1.5 is release 1.4 with a clock gate in front of each clock pin of
the ten memories, so that a memory port is clocked only in the cycles in
which it is used, to save power (the specification, section Power, gives
the estimate and the goal). Its level is ``egid_x28_gated``, a top of the
grade at 891 ps (1.122 GHz) whose hardened block is the 1.3 spares tile
``egid_tile_x28_spares``, unchanged. The modules, the clock, the modes and
the ports keep their 1.1 names. Sections `Release 1.2`_, `Release 1.3`_
and `Release 1.4`_ hold for it unless this section says otherwise.

Release 1.5 is a drop-in for 1.4 and for 1.1. The ports, the abstract's
pins, the pin order and the outline are those of 1.4, and the sixteen scan
chains keep their 1.1 lengths and inversion. The function at the ports,
the latency and the throughput are those of 1.4, so your images and the
software that reads the candidates need no change.

Memory clocks of 1.5
~~~~~~~~~~~~~~~~~~~~

The read and write clocks of the eight track banks and of the cluster
buffer are gated by their read and write enables, and the tree memory's
clock by its chip enable, 19 gates in all. A memory whose enable is low
keeps its read word and its contents, so the gates cannot be seen at the
ports. ``test_mode`` holds every gate open, as it does the tile's gates.
Each gate stands where the memory's leaf clock buffer stood in 1.4, on the
stage above it, and keeps the macro pin's clock arrival within 3 ps of
1.4's at SS and FF. The specification (sections Memories and Memory clock
gates) gives the gates and the stages.

Test of 1.5
~~~~~~~~~~~

The memories' clocks now pass clock gates whose test enable is
``test_mode``. In shift and capture ``test_mode`` is high, so the gates are
open and the memories are clocked in every cycle, as in 1.4. The netlist
around the memories' clocks changes all the same, so generate the chip's
scan patterns again from the 1.5 netlist, with the gates (the kit's ICG
cells) in your ATPG models. Release 1.5 adds no register, and the chains,
their 1.1 lengths and their inversion are unchanged, so your shift tests
stay as they are.

The note on the kit's clock gates in section `Constraints`_ applies to the
memories' gates as well. A timer that keeps the condition on the gates'
falling arc passes no clock edge to the memories in the shift mode.

Masks of 1.5
~~~~~~~~~~~~

Cells are added, so every mask changes, and 1.5 is a full-mask revision
even though it is a drop-in at integration. The ECO on the routed 1.4 top
adds the 19 clock gates, removes the memories' 10 leaf clock buffers and
resizes the drivers of the 8 stages above them. The removed and resized
drivers are named in the generated list
``signoff/egid_x28_gated_changed_drivers.txt``. The ECO also removes 71
fillers where the gates stand and beside the drivers that grew, fills the
rows again, and routes 48 nets again: the stages above the gates, the
gated clocks, the enables and the ``test_mode`` nets. No 1.4 cell moves
(run ``gated_eco_1_5``).

Views of 1.5
~~~~~~~~~~~~

At tag ``v1.5``, ``make handoff`` writes the 1.5 top's views under
``build/handoff/egid_x28_gated/`` as it does the 1.4 top's: GDS, abstract
LEF, Liberty at SS, TT and FF, netlists, SPEF, constraints by mode and
corner, the scan chains and the spare inventory, which is 1.4's, since the
ECO used no spare. The abstract is checked against 1.4's and 1.1's, and the
chains against 1.1's (run ``handoff_1_5``). The module is ``egid``. From
release 1.6 on, that folder holds the 1.6 top's views (see `Views of
1.6`_).

Drop-in for 1.4 and earlier
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Same as release 1.4
     - Held by
   * - Both outlines, and every signal pin at its layer, shape, place and
       order, with the M9 supply straps, so the abstract's pins equal
       1.4's and 1.1's
     - Sign-off check ``frozen`` (ports, pins, pin order, outline) against
       the routed 1.4 top
   * - Every 1.4 cell in its place, and the clock tree, except the gates,
       the memories' clock nets and the drivers of the generated list,
       which are removed or resized
     - Sign-off check ``frozen`` (placement, clock tree) with those
       excepted, ``make egid_x28_gated-drivers-check`` and ``make
       egid_x28_gated-fillers-check``
   * - Sixteen scan chains, each with its 1.1 ports, length and inversion
     - ``make egid_x28_gated-scan-shift``
   * - Mean clock arrival at the port registers within 5 ps of 363.6, 275.1
       and 224.7 ps at SS, TT and FF, output hold slack at FF at least
       +47.5 ps, and the taps within 20 ps of each other
     - ``make egid_x28_gated-clock-latency``
   * - Port budgets of 380, 430 and 480 ps, minimum delays of 0 ps
     - Sign-off checks of the port budgets

Treat ``clk`` as for 1.4, as a sink with the insertion delays of section
`Clock`_ at every corner. The figures that 1.5 reads against these
requirements are in its sign-off record (run ``signoff_record_1_5``).

Release 1.6
-----------

Release 1.6 is release 1.5 with the cluster event timeout mended, made in
the metal layers alone on the routed 1.5 top. Its level is still
``egid_x28_gated``, its module ``egid`` and its hardened block the 1.3
spares tile. Sections Release 1.2 to Release 1.5 hold for it unless
this section says otherwise.

Release 1.6 is a drop-in for 1.5 and for 1.1. The ports, the abstract, the
pin order, the outline, the scan chains, the clock tree, the cells and
their placement are those of 1.5, and so are the latency and the
throughput. Only the timeout rule changes at the ports.

Cluster timeout of 1.6
~~~~~~~~~~~~~~~~~~~~~~

A cluster event at the head of its queue, with no track event waiting, is
dropped and counted in ``lost_clu`` of the next paired event once it has
stayed so for 512 cycles while a load command is pending or while
``clu_ready`` is low. Release 1.5 ran the timeout only while a load command
was pending. The specification (section Pairing by bunch-crossing
number) gives the edges. Your controller sees three differences:

- Cluster events whose tracks never come no longer hold ``clu_ready`` low
  for good. In the case of section `Known faults`_, the oldest event is
  dropped about 512 cycles after the fourth header, the held load command
  is then accepted, and the other three events are dropped one after
  another.
- A track stream that stalls for more than 512 cycles while the cluster
  stream is held loses the cluster event at the head, where 1.5 waited for
  its tracks. No event is lost this way while the streams keep within the
  regionizer's offsets.
- The count starts one edge earlier. With a cluster event waiting at the
  head, a track header accepted 510 cycles after the edge that accepts a
  load command still pairs, and one at 511 does not, where 1.5 paired it
  (run ``timeout_edges_1_6``).

Your images and the software that reads the candidates need no change.

Scan patterns of 1.6
~~~~~~~~~~~~~~~~~~~~

The timeout counter and the cluster drop now also depend on the cluster
feeder's ready register, through two spare gates, so generate the chip's
scan patterns of that cone again from the 1.6 netlist. Release 1.6 adds no
register, and the sixteen chains, their 1.1 lengths and their inversion are
unchanged, so your shift tests stay as they are.

Masks of 1.6
~~~~~~~~~~~~

No cell is added, removed, moved or resized, and no filler is touched. Two
spares of group 5, ``spare_g05_inv_0`` and ``spare_g05_nand2_1``, are
connected, six pins move and six nets change
(``flow/egid_x28_gated/timeout/pins.txt``). Only M1 to M4 and the vias V1
to V3 change, and every wire and via from V4 up is that of 1.5. The GDS
layers that differ from those of the routed 1.5 top are M1, V1, M2, V2, M3,
V3 and M4, and every cell, the tiles and every other layer are equal (run
``timeout_eco_1_6``). New wire lies on M2 to M4 only, so M1 differs by the
landing pads of added and removed V1 vias.

Views of 1.6
~~~~~~~~~~~~

``make handoff`` writes the 1.6 top's views under
``build/handoff/egid_x28_gated/``, in the place of 1.5's, as it did 1.5's.
They come from the 1.6 layout in ``build/egid_x28_gated/timeout/``, and the
parasitics from the level's sign-off run. The spare inventory
(``egid_x28_gated_spares.txt``) marks 4 of the top's 360 spares used, 1.4's
AO22 and buffer of group 18 and 1.6's inverter and NAND2 of group 5, and
356 free. The hand-off compares the 1.6 GDS with the routed 1.5 top's layer
by layer and stops if a layer other than M1 to M4 and V1 to V3 differs. The
comparison goes out with the views as ``egid_x28_gated_layers.txt``. The
abstract is checked against those of 1.4.1 and 1.1.1, whose pins are those
of 1.4 and 1.1, and the chains against 1.1.1's, which are 1.1's.

Drop-in for 1.5 and earlier
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Same as release 1.5
     - Held by
   * - Both outlines, and every signal pin at its layer, shape, place and
       order, with the M9 supply straps, so the abstract's pins equal
       1.5's and 1.1's
     - Sign-off check ``frozen`` (ports, pins, pin order, outline) against
       the routed 1.5 top, and the hand-off's comparison of the abstract's
       pins with 1.4's and 1.1's
   * - Every cell in its place and size, the base layers, the clock tree,
       and every wire and via of V4, M5 to M9 and Pad
     - Sign-off check ``frozen`` (placement, base layers, clock tree and
       its layers list), with no cell added, removed, moved or resized and
       at most 12 nets rerouted, the change's routing comparison with 1.5
       (``make egid_x28_gated-timeout-touched``), and the hand-off's GDS
       comparison with 1.5
   * - The 1.5 top that the change starts from
     - ``make release-1.5-check``, which holds the rebuilt 1.5 DEF to that
       of the 1.5 release run
   * - Sixteen scan chains, each with its 1.1 ports, length and inversion
     - ``make egid_x28_gated-scan-shift``
   * - Mean clock arrival at the port registers within 5 ps of 363.6, 275.1
       and 224.7 ps at SS, TT and FF, output hold slack at FF at least
       +47.5 ps, and the taps within 20 ps of each other
     - ``make egid_x28_gated-clock-latency``
   * - Port budgets of 380, 430 and 480 ps, minimum delays of 0 ps
     - Sign-off checks of the port budgets

Treat ``clk`` as for 1.5. The figures that 1.6 reads against these
requirements are in its sign-off record (run ``signoff_record_1_6``).

Releases 1.1.1 to 1.4.1
-----------------------

Releases 1.1.1, 1.2.1, 1.3.1 and 1.4.1 are releases 1.1, 1.2, 1.3 and 1.4
with the cluster event timeout mended as in release 1.6, each made on the
routed top of its release. Their views take the place of those of 1.1 to
1.4, and the tiles are those of 1.1 to 1.4 as released: the 1.0 tile under
1.1.1, the grade tile under 1.2.1 and the spares tile under 1.3.1 and
1.4.1. The modules, the clock, the modes and the ports keep their 1.1
names. The sections of the release that each mends hold for it unless this
section says otherwise.

Each is a drop-in for the release that it mends and for 1.1. The ports,
the abstract, the pin order, the outline, the scan chains, the clock tree
and the placement of every cell of that release are unchanged, and so are
the latency and the throughput (sign-off's frozen check against each
release's top, run ``signoff_record_1_x_1``). Only the timeout rule changes
at the ports.

Replace the top's views of 1.1, 1.2, 1.3 or 1.4 in your chip with those of
1.1.1, 1.2.1, 1.3.1 or 1.4.1, and keep the tile's views.

Cluster timeout of 1.1.1 to 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release changes the timeout exactly as 1.6 changes it on 1.5, and
your controller sees the three differences of section `Cluster timeout of
1.6`_ against the release that it mends (run ``timeout_mends``). Every
other port, word and cycle is that of that release, so 1.1.1, 1.2.1 and
1.3.1 give the candidates of 1.1 and 1.4.1 those of 1.4. Your images and
the software that reads the candidates need no change.

Changes of 1.1.1 to 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~

An inverter and a NAND2 build the timeout's new enable, and the scheduler's
timeout gate takes it in the place of the pending load. The 1.1 and 1.2
tops have no spares, so the two cells are first added on sites that only
fillers covered, between the load sequencer and the cluster feeder (run
``timeout_mends``). The pin tables are ``pins.txt`` in
``flow/egid_floor/timeout/``, ``flow/egid_x28/timeout/``,
``flow/egid_x28_spares/timeout/`` and ``flow/egid_x28_scores/timeout/``.

=======  ==============  ====================================  ============
release  starts from     enable built by                       nets changed
=======  ==============  ====================================  ============
1.1.1    routed 1.1 top  ``eco_timeout_inv`` (``INVx2``) and   4
                         ``eco_timeout_nand2`` (``NAND2x1``),
                         LVT, added on filler sites
1.2.1    routed 1.2 top  the same two cells, added on          4
                         filler sites
1.3.1    routed 1.3 top  ``spare_g05_inv_0`` and               6
                         ``spare_g05_nand2_1``
1.4.1    routed 1.4 top  the same two spares                   6
=======  ==============  ====================================  ============

On 1.3.1 and 1.4.1 no cell is added, and sign-off's frozen check holds
every cell, fillers included, and the base layers, so that only M1 to M4
and the vias V1 to V3 may change. On 1.1.1 and 1.2.1 the added cells change
the base layers as well. On all four the new wire lies on M2 to M4, and the
routing comparison with the release's top finds no change on V4 or above
(run ``timeout_mends``). Sign-off's frozen check holds every wire and via
from V4 up.

The timeout counter and the cluster drop now also depend on the cluster
feeder's ready register, so generate the chip's scan patterns of that cone
again from the netlist of the release that you use. No register is added,
and the sixteen chains keep their 1.1 lengths and inversion on all four
tops (run ``timeout_mends``), so your shift tests stay as they are.

Ready output of 1.1.1 to 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new NAND2 loads the ready net, so the ``clu_ready`` output path is 28 to
35 ps slower than in the release that each mends. The table gives its
setup slack at SS at the port's buffer, from the layout tool's extraction
(run ``timeout_mends``). The 380 ps budget of ``clu_ready`` is unchanged.

=======  =================  =========
release  before the change  after
=======  =================  =========
1.1.1    +129.5 ps (1.1)    +101.5 ps
1.2.1    +130.9 ps (1.2)    +96.4 ps
1.3.1    +127.1 ps (1.3)    +92.1 ps
1.4.1    +127.1 ps (1.4)    +92.1 ps
=======  =================  =========

Views of 1.1.1 to 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the tops of 1.1.1, 1.2.1, 1.3.1 and 1.4.1 into the
folders of 1.1 to 1.4 under ``build/handoff/`` (``egid/``, ``egid_x28/``,
``egid_x28_spares/`` and ``egid_x28_scores/``), with the same file names
and checksum files, as 1.6's took the place of 1.5's. Each top's views come
from its change's layout and the parasitics from its own sign-off run. The
tiles' views are those released. The spare inventories of 1.3.1 and 1.4.1
are the changes' own and mark each spare of the top used or free, with a
used spare's pins and nets. 1.3.1 uses 2 of the top's 360 spares, the
inverter and the NAND2 of group 5, and 1.4.1 uses 4, those two and 1.4's
two of group 18. The hand-off compares the 1.3.1 and 1.4.1 GDS with the
routed 1.3 and 1.4 tops layer by layer and stops if a layer other than M1
to M4 and V1 to V3 differs (``egid_x28_spares_layers_1_3.txt`` and
``egid_x28_scores_layers_1_4.txt``). The grade tops' abstracts and chains
are checked against those of the block in ``egid/``, as for the releases
that they replace.

Drop-in for 1.1 to 1.4
~~~~~~~~~~~~~~~~~~~~~~

``LEVEL`` below is the release's sign-off level, ``egid_floor_timeout``,
``egid_x28_timeout``, ``egid_x28_spares_timeout`` or
``egid_x28_scores_timeout``.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Same as the release that it mends
     - Held by
   * - Both outlines, and every signal pin at its layer, shape, place and
       order, with the M9 supply straps
     - Sign-off check ``frozen`` (ports, pins, pin order, outline) against
       the routed top of that release, and for 1.2.1 to 1.4.1 the
       hand-off's comparison of the abstract's pins
   * - Every cell of that release in its place and size, the clock tree,
       and every wire and via of V4, M5 to M9 and Pad
     - Sign-off check ``frozen`` (placement, clock tree, its layers list,
       and the base layers on 1.3.1 and 1.4.1), with two cells added on
       1.1.1 and 1.2.1, none on 1.3.1 and 1.4.1 and none removed, moved or
       resized, and ``make LEVEL-routing-check``
   * - The top that the change starts from
     - ``make release-1.1-check`` to ``release-1.4-check``, which hold the
       rebuilt tops to the DEFs of their release runs
   * - Sixteen scan chains, each with its 1.1 ports, length and inversion
     - ``make LEVEL-scan-shift``
   * - Mean clock arrival at the port registers within 5 ps of 363.6, 275.1
       and 224.7 ps at SS, TT and FF, output hold slack at FF at least
       +47.5 ps, and the taps within 20 ps of each other
     - ``make LEVEL-clock-latency``, the first two on 1.2.1 to 1.4.1
   * - Port budgets of 380, 430 and 480 ps, minimum delays of 0 ps
     - Sign-off checks of the port budgets

Treat ``clk`` as for the release that each mends.

Known faults
------------

The tops of releases 1.0 and 1.5, and those of 1.1 to 1.4 as first
released, can hold the cluster stream for good behind cluster events whose
tracks never come (the release notes, section Known faults). ``make
handoff`` writes none of them. The 1.0 and 1.5 tops are kept only as the
bases of 1.1 and 1.6, and the tops of 1.1.1 to 1.4.1 take the place of
those of 1.1 to 1.4 (see `Releases 1.1.1 to 1.4.1`_). The tops that you
receive, those of 1.1.1 to 1.4.1 and 1.6, do not have this fault.

Known weaknesses
----------------

These weaknesses of the layouts and of their sign-off are known and left as
they are. Each names the run under ``runs/`` that shows it.

Clock and timing
~~~~~~~~~~~~~~~~

- The clock insertion delay stays above the plan's 220 ps, at 365 ps at SS
  and 227 ps at FF, because the far tiles' pins lie 330 um from ``clk`` and
  the tile's own tree adds 165 ps (run ``clock_insertion``, and the
  specification, section Clocking).
- The grade top's registers reach their 1.1 arrival through a step on the
  routed wires that sizes one padding buffer by the layout tool's
  extraction. That extraction read the first layout 4.8 ps earlier than an
  extraction with sign-off's settings and the second 0.7 ps earlier. The
  step aims at 363.6 ps with that extraction and does not correct for the
  difference, and sign-off read +1.0 ps (run ``egid_x28_clock_edges``).
- The grade top's taps spread most at FF, 16.2 ps of the 20 allowed, since
  the branches are balanced at SS on the global routes (run
  ``egid_x28_clock_edges``).
- The spares top's worst setup path, the same input path as in 1.2, lost
  3.0 ps (+56.0 ps), and its cause was not traced (run
  ``signoff_record_1_3``).
- The 1.4 top's flat setup slack at SS is 1.7 ps lower than 1.3's on the
  same input path with the same data arrival, since the clock latency on
  its input delay, which counts from the register nearest the mean
  arrival, rose from 395.6 to 397.3 ps. No clock net was rerouted, and the
  choice of that register was not traced (run ``scores_eco_1_4``).

Routing, drop and power
~~~~~~~~~~~~~~~~~~~~~~~

- The scan chains of the 1.1 ECO run from each tile to a new flop in the
  ECO's window and back to the east edge, 42 to 81 um each way. A chain
  through far top segments was tried first and failed timing (run
  ``floor_eco``).
- The grade top's global routes keep a tenth of the M6 tracks for the
  detailed router instead of a quarter. Fewer cuts in the memories' via
  stacks alone left 386 tracks of overflow, and the smaller reserve alone
  40. The detailed router then had no violation (run ``egid_x28_route``).
- The grade's drop at placement is the layout tool's estimate, whose limit
  of 2.0% rests on one comparison with sign-off, on the 1.1 top. It read
  1.94% on the second layout's grid, and sign-off 2.23% on the routed grade
  top, 0.27% under its target, with the worst point at the memories (run
  ``egid_x28_route``).
- The spares top's drop at placement is estimated on its finished layout,
  since the ECO has no placement stage. The estimate reads 1.95%, 0.05%
  under its limit of 2.0%, and sign-off reads 2.23%, as for 1.2 (run
  ``spares_eco_1_3``).
- The SRAMs have only a typical timing view, derated by 10%, so every
  figure on a path through them is an estimate. The sign-off drop analysis
  counts each at its Liberty power plus the specification's figure, 86.6 mW
  for the ten (see `Power`_, run ``signoff_record``).

Sign-off coverage
~~~~~~~~~~~~~~~~~

- drc reads a draw of windows only. In the ECO's sign-off it read 160 of
  the top's 798, eight of them over the ECO window but a strip 4 um wide
  (run ``signoff_record_1_1``), and over all 1.0 draws 54 of the tile's 72
  (run ``drc_draws``). The grade's runs read 160 of the top's 798 windows
  and 36 of the tile's 72 (runs ``signoff_record_1_2`` and
  ``tile_x28_signoff``).
- Sign-off's drc windows, with two more draws at the tile, reach 11 of the
  tile's 12 spare groups and 16 of the top's 20. The other five were checked
  by the router's own rule check only (run ``signoff_record_1_3``).
- Sign-off's drc windows reach the 1.4 change from x = 297 to 318 um. The
  last 4 um of the match bit's new net and the cut at its gate were checked
  only by the router's own rule check (run ``signoff_record_1_4``).
- CI runs its groups side by side and takes 14 minutes alone on the
  machine (84 checks at commit 5aca282) and up to 39 when sign-off runs
  share it (83 checks at commit 8a404ba), against its aim of 20. The spares tile's early
  check on its DEF takes 3 minutes of it (the release notes, sections
  Release run of 1.2 and Release run of 1.3, give the measured runs).

Spares and metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's twenty spare groups are all needed to bring every candidate,
  argmax, decoder and feeder register within 20 um of a group, so none is
  left to spread, and a top register outside those groups can lie up to
  90.8 um from one. A layout with those registers further apart would stop
  the search with an error (run ``spares_eco_1_3``).
- The search judges free tracks from the routed DEF's wires and vias, not
  from the global router's congestion map, and does not subtract the
  tracks that the groups' own tie nets then take (run ``spares_eco_1_3``).
- The spares top runs the tile's stage scripts with its own settings, so
  ``flow/egid_x28_spares/`` holds settings only (run ``spares_eco_1_3``).
- Spare groups 6 and 8 of the tile stand where M2 and M4 have almost no
  free track. Across group 6, 0 of 60 M2 and 0 of 45 M4 tracks are free,
  and across group 8, 2 and 2, so a change there may find no room on M1 to
  M4 (run ``spares_eco_1_3``, and the specification, section Weak spots).
- The top's spare groups all stand in the spine between x = 12.0 and
  319.8 um. Groups 3 and 9 lie in the west pass-through band, but none lies
  near the east band, where the pass-through's second stage stands, or the
  die's east end, where the farthest register lies 90.8 um from a group. A
  change there needs long new wires on M1 to M4 (run ``spares_eco_1_3``).
- The tables of the 1.4, 1.6 and 1.1.1 to 1.4.1 changes name instances
  and nets that synthesis and repair named (``net3550``, ``rebuffer3550``
  and ``_10283_`` in 1.4, ``_07356_``, ``net3473`` and ``_12277_`` in 1.6,
  1.2.1, 1.3.1 and 1.4.1, ``_07330_``, ``net3516`` and ``_12237_`` in
  1.1.1). A rebuild that named them otherwise would stop the change's first
  stage, which checks every row's net in the layout that it starts from,
  rather than rewire the wrong pins (runs ``scores_cut_1_4``,
  ``timeout_eco_1_6`` and ``timeout_mends``).
- The plan kept a splice of new branches into held special wires for a
  router that redraws held shapes. The 1.4 change did not need it, and the
  flow has no such stage, so a later change whose router redraws a held
  shape fails the routing comparison and sign-off's frozen check (run
  ``scores_eco_1_4``). The 1.6 change met this with its first table and
  now holds every changed net to M2 to M4 instead, which serves only while
  those nets have no wire above M3 (run ``timeout_eco_1_6``).
- The cut of a moved pin's branch reads the DEF's routing statements of
  the forms that the router writes, and stops with an error on any other
  (run ``scores_eco_1_4``).

Release 1.5
~~~~~~~~~~~

- Two leaf buffers of the stage above bank 0
  (``clkbuf_leaf_1_clock_column_0_2_net`` and
  ``clkbuf_leaf_2_clock_column_0_2_net``) arrive 5.6 and 5.7 ps earlier at
  SS than in 1.4, midway between early and late. The sizing aims at 5 ps
  for the other sinks of a stage, but that stage's driver stands between
  hold buffers and cannot take a stronger cell, so it changed flavour
  only. The registers behind the two leaves are timed again by sign-off
  (run ``gated_eco_1_5``).
- The kit's DC clock gates have clock pins of 5.75 fF against a buffer's
  2.26 fF, so the drivers of the eight stages above the gates were resized
  together with the gates to keep the arrivals of the stages' other sinks.
  The other 52 sinks of those stages arrive within 4.5 ps of 1.4 (run
  ``gated_eco_1_5``, and the specification, section Memory clock gates).
- The clock gate checker runs as an extra bench, which sign-off does not
  count at a release, and it binds by the module names of the macros and
  the wrappers (run ``gated_function_1_5``).
- The top's bench, which 1.5 keeps as it was in 1.4, never raises
  ``test_mode``, so a fault of a gate's test enable is seen only by the
  project's negative runs (``make egid_x28_gated-checker-fails``, run
  ``gated_function_1_5``).
- Sign-off's drc reads 160 of the top's 798 windows. The record's run and
  a second draw (seed 2) together read 18 of the 19 gates whole; the tree
  memory's gate lies in part in a window of each and whole in none, and
  was checked whole only by the detailed router's own rule check in the
  finish stage (run ``signoff_record_1_5``).
- The power figure is that of the workload run, on which the read ports
  are enabled in 28% of the cycles. No run of back-to-back full events was
  made, in which the read ports would be enabled in most cycles and the
  saving would be smaller (run ``power_1_5``).

Tops of 1.1.1 to 1.4.1
~~~~~~~~~~~~~~~~~~~~~~

- The 1.3.1 top's flat setup slack at SS is 2.6 ps lower than 1.3's
  (+50.6 against +53.2 ps), and its worst path was not traced (run
  ``timeout_mends``).
- The GDS of 1.1.1 and 1.2.1 are not compared with their releases' layer by
  layer, since the added cells change the base layers. Sign-off's frozen
  check alone holds their layers from V4 up (run ``timeout_mends``).
- The spare inventory that goes out with the 1.3.1 top has the form of the
  changes' inventories, each spare used or free with a used spare's nets,
  and lacks the groups and the spare flip-flops' clock leaves and arrivals
  that the inventory of 1.3 gives (``scripts/handoff.mk``). The build
  still writes the inventory of 1.3 (``build/egid_x28_spares/spares.txt``).

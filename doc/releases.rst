egid releases
=============

egid is released as levels that stand side by side in one repository. A
release adds one level or two and leaves every earlier one as it was: the
earlier sources and scripts still build, make holds their routed DEFs to
those of their releases byte for byte, and ``make signoff`` signs them off
again beside the new one. Release 1.6 adds no level. It is a change of the
1.5 top within the level ``egid_x28_gated``, whose sign-off now judges 1.6,
and the 1.5 layout is built and held to its release beside it. Releases
1.1.1 to 1.4.1 add one sign-off level each for a change of the 1.1 to 1.4
top, and at integration their tops take the place of those of 1.1 to 1.4.
The table lists the releases by number, the sections below give them newest
first, and each run named below is recorded under ``runs/``.

=======  ============================  ======  =========================  ===============
release  levels                        clock   made as                    release run,
                                                                          commit, tag
=======  ============================  ======  =========================  ===============
1.6      ``egid_x28_gated``            891 ps  a metal-only change on     ``release_1_6``,
                                               the routed 1.5 top         ``67e6394``,
                                                                          ``v1.6``
1.5      ``egid_x28_gated``            891 ps  a base-layer ECO on the    ``release_1_5``,
                                               routed 1.4 top             ``3a898a9``,
                                                                          ``v1.5``
1.4.1    ``egid_x28_scores_timeout``   891 ps  a metal-only change on     ``v1.4.1``
                                               the routed 1.4 top
1.4      ``egid_x28_scores``           891 ps  a metal-only change on     ``release_1_4``,
                                               the routed 1.3 top         ``a43484e``,
                                                                          ``v1.4``
1.3.1    ``egid_x28_spares_timeout``   891 ps  a metal-only change on     ``v1.3.1``
                                               the routed 1.3 top
1.3      ``egid_tile_x28_spares``,     891 ps  an ECO on the routed 1.2   ``release_1_3``,
         ``egid_x28_spares``                   layouts                    ``521eae2``,
                                                                          ``v1.3``
1.2.1    ``egid_x28_timeout``          891 ps  two cells added on the     ``v1.2.1``
                                               routed 1.2 top, and a
                                               change in metal
1.2      ``egid_tile_x28``,            891 ps  a whole synthesis and      ``release_1_2``,
         ``egid_x28``                          layout inside the 1.1      ``2d94f84``,
                                               outlines                   ``v1.2``
1.1.1    ``egid_floor_timeout``,       960 ps  two cells added on the     ``v1.1.1``
         with the 1.0 tile                     routed 1.1 top, and a
                                               change in metal
1.1      ``egid_floor``, with the      960 ps  a functional ECO on the    ``release_1_1``,
         1.0 tile                              routed 1.0 top             ``2c37b5e``,
                                                                          ``v1.1``
1.0      ``egid_tile``, ``egid``       960 ps  the whole flow from the    ``release_1_0``,
                                               frozen RTL                 ``8e9be18``,
                                                                          ``v1.0``
=======  ============================  ======  =========================  ===============

Releases 1.1.1 to 1.4.1
-----------------------

Releases 1.1.1, 1.2.1, 1.3.1 and 1.4.1 are the tops of releases 1.1 to 1.4
with the cluster event timeout of release 1.6 (the specification, section
Pairing by bunch-crossing number). Every other function at the ports is
that of the release each mends. Each is a change on the routed top of its
release, and at integration its views take the place of that top's, as
1.6's took those of 1.5 (the integration notes, section Releases 1.1.1 to
1.4.1). The tiles are those of 1.1 to 1.4 as released. Each change is built
in the folder ``timeout/`` below the build of its release's top
(``build/egid_floor/timeout/`` for 1.1.1, and the same below
``egid_x28``, ``egid_x28_spares`` and ``egid_x28_scores``), with its
settings and pin table in the same folder under ``flow/``, so that the
released layout keeps rebuilding beside it. The README, section Current releases,
gives the targets against the measured results.

What changed in 1.1.1 to 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Four new sign-off levels, ``egid_floor_timeout`` (1.1.1),
  ``egid_x28_timeout`` (1.2.1), ``egid_x28_spares_timeout`` (1.3.1) and
  ``egid_x28_scores_timeout`` (1.4.1). Their modules, clock, modes and
  ports keep their 1.1 names.
- The RTL of 1.1, which 1.2 and 1.3 share, and that of 1.4 take the RTL
  patch of 1.6 (``eco/timeout/rtl.patch``). The 1.4 family takes 1.6's
  model patch as well. Two hunks of that patch do not apply to the 1.1
  model, so the 1.1 family has a model patch of its own for the same rule
  (``eco/timeout/floor/model.patch``). The 1.1 family is synthesized with
  the settings of 1.1 for 1.1.1 and with those of the grade for 1.2.1 and
  1.3.1, and the 1.4 family with the grade's.
- On the 1.3 and 1.4 tops an inverter and a NAND2 of spare group 5 build
  the enable ``load_pending | ~clu_ready`` for the scheduler's timeout
  gate, with the pin table of 1.6. The 1.1 and 1.2 tops have no spares, so
  a first stage (``flow/timeout/cells.tcl``) adds an ``INVx2`` and a
  ``NAND2x1`` (LVT) on filler sites between the load sequencer and the
  cluster feeder and fills the freed sites again. The stages of 1.6 then
  move the pins, cut the old branch and route the changed nets on M2 to
  M4 (run ``timeout_mends``). Four nets change on 1.1.1 and 1.2.1 and six
  on 1.3.1 and 1.4.1, where the spares' inputs also leave their tie nets.
- Each level's sign-off configuration includes the locked limits of the
  release that it mends, those of ``egid`` for 1.1.1 and those of
  ``egid_x28`` for the others. It holds the change to the routed top that
  it starts from (ports, pins, pin order, outline, placement, clock tree
  and every wire and via from V4 up, and the base layers on 1.3.1 and
  1.4.1), and sets the change's own targets: two cells added on 1.1.1 and
  1.2.1 and none on 1.3.1 and 1.4.1, none removed, moved or resized, and
  at most twice the nets that the change rewires. Equivalence compares the
  changed netlist with the mended RTL.
- In each level's bench list case ``loadwait`` takes the place of the stall
  run, which stays in the level's extra bench. The case fails on the RTL
  of 1.1, 1.2 and 1.4 with 24 mismatched candidates and passes on the
  mended RTL, and the timeout's edges come out as the specification gives
  them on the RTL of 1.1.1 and of 1.4.1 (run ``timeout_mends``).
- ``make signoff`` builds the four changes after the 1.6 top, holds their
  routed DEFs to their digests (``make release-1.1.1-check`` to
  ``release-1.4.1-check``), signs them off after the other tops and runs
  their project checks. ``make handoff`` writes their views in the place
  of those of 1.1 to 1.4.
- CI runs both families' model tests and case checks, ``loadwait`` on the
  RTL of 1.1, 1.2 and 1.4 and on the mended RTL, the timeout's edges and
  the four-state reset check of both families, and sign-off's early check
  of 1.1.1, 1.2.1, 1.3.1 and 1.4.1 on their synthesized netlists (1.3.1 on
  the one that it shares with 1.2.1).

Targets and results of 1.1.1 to 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release keeps every target of the release that it mends and adds the
change's own, and the README's table gives the change's targets against
the measured results. The layout run (``timeout_mends``) gave these
figures, from the layout tool's extraction, at the timeout's gate and over
the whole top in the functional mode, each against the release's own top
in parentheses. The integration notes (section Releases 1.1.1 to 1.4.1)
give the ``clu_ready`` output path.

==================================  ===========  ===========  ===========  =============
figure                              1.1.1        1.2.1        1.3.1        1.4.1
==================================  ===========  ===========  ===========  =============
fillers removed / added             4 / 3        3 / 8        none         none
spares used                         none         none         2 of 360     4 of 360, 2
                                                                           of them 1.4's
routing statements removed / added  15 / 46      9 / 74       12 / 65      12 / 65
timeout input of the scheduler's    +420.0 ps    +194.8 ps    +195.7 ps    +195.7 ps
AND3, setup at SS                   (+482.3 ps)  (+312.3 ps)  (+312.3 ps)  (+312.3 ps)
timeout input of the scheduler's    +34.9 ps     +50.3 ps     +50.3 ps     +50.3 ps
AND3, hold at FF                    (+43.4 ps)   (+56.2 ps)   (+56.2 ps)   (+56.2 ps)
worst setup slack of the top, SS    +23.7 ps     +15.1 ps     +15.8 ps     +15.8 ps
                                    (+23.7 ps)   (+15.2 ps)   (+15.8 ps)   (+15.8 ps)
worst hold slack of the top, FF     +4.7 ps      +6.2 ps      +4.6 ps      +4.6 ps
                                    (+4.7 ps)    (+6.2 ps)    (+4.6 ps)    (+4.6 ps)
==================================  ===========  ===========  ===========  =============

The grade tile's starting utilization, 59.6% against 58%, stays missed in
1.2.1 to 1.4.1, whose tiles are those of 1.2 and 1.3 (section `Targets and
results of 1.2`_).

Sign-off with ``--record`` in the working build (run
``signoff_record_1_x_1``) gave ``SIGNOFF PASS`` on all four levels. Setup
slack at SS is +110.3, +56.0, +56.0 and +56.0 ps and hold slack at FF
+10.8, +14.4, +14.1 and +14.1 ps, equal to the releases' but for 1.2.1's
setup, 3.0 ps lower than 1.2's (+59.0 ps). Power on the workload run, the
static drop and the mutant scores equal the releases'. The frozen check
held each change to its release's top, and equivalence with the mended
RTL passed.

Release 1.6
-----------

Release 1.6 mends the cluster event timeout. A cluster event at the head of
its queue, with no track event waiting, is now dropped after 512 cycles
while ``clu_ready`` is low as well as while a load command is pending, so
cluster events whose tracks never come can hold neither a load nor the
cluster stream for good (the specification, section Pairing by
bunch-crossing number, and section `Known faults`_ below). Every other
function at the ports is 1.5's. It is made as a metal-only change on the
routed 1.5 top with two spare cells, and only M1 to M4 and their vias
change (the integration notes, section Release 1.6). The RTL and model
changes are patches in ``eco/timeout/``, applied after those of 1.5, and the
change's pin table and settings are in ``flow/egid_x28_gated/timeout/``.
The 1.5 layout is built in ``build/egid_x28_gated/`` and 1.6's in
``build/egid_x28_gated/timeout/``. The README, section Current releases,
gives its targets against the measured results.

What changed in 1.6
~~~~~~~~~~~~~~~~~~~

- The scheduler's timeout runs while a load command is pending or while
  ``clu_ready`` is low (``eco/timeout/rtl.patch``), and the reference model
  follows it (``eco/timeout/model.patch``). Every earlier case comes out of
  the 1.6 model unchanged.
- A new top case, ``loadwait``, holds a load command behind four cluster
  events whose tracks never come. The 1.6 model writes it, and it is
  committed in ``tests/cases/`` with its generator named in its first line.
  It fails on the 1.5 RTL with 24 mismatched candidates (run
  ``timeout_edges_1_6``). In the design's list of at most twelve bench runs
  it takes the place of the stall run, which stays in the extra bench with
  the clock gate checker.
- The change on the routed 1.5 top runs release 1.4's stages, which connect
  the pins of a table, cut each moved pin's old branch and finish, with a
  routing stage of its own (run ``timeout_eco_1_6``). An inverter and a
  NAND2 of spare group 5 build the enable ``load_pending | ~clu_ready`` for
  the scheduler's timeout gate. Six pins move and six nets change. The
  routing stage holds every changed net to M2 to M4, since 1.4's held only
  the new nets, and the router then put a new branch of an old net on V4
  and M5.
- Sign-off's configuration of the level holds the 1.6 top to the routed 1.5
  top, with its base layers and every wire and via from V4 up, no cell
  added, removed, moved or resized and at most 12 nets rerouted.
  Equivalence compares the changed netlist with the 1.6 RTL.
- ``make signoff`` holds the routed 1.5 DEF to the 1.5 release before the
  change runs, and signs off 1.6 at the level. The level's layout checks
  read the 1.6 top, and its own checks add the change's routing against
  1.5's, the timing of every pin of the change's nets on both tops, case
  ``loadwait`` on the 1.5 RTL and the timeout's edges on both RTLs (run
  ``timeout_edges_1_6``).
- ``make handoff`` writes the level's views from the 1.6 top, with its spare
  inventory and a layer-by-layer comparison of its GDS with 1.5's.
- CI runs sign-off's early check of the 1.1, 1.4 and 1.6 tops on their
  synthesized netlists, the 1.6 model's tests and case check, the committed
  case ``loadwait`` against its generator, ``loadwait`` on the 1.5 RTL and
  the timeout's edges. The layout check holds a tile's fixed core to 58%
  within one point at the floorplan and reads ``signoff/pending``. It prints
  a listed miss as ``OPEN`` and fails on a row under which nothing fails.

Targets and results of 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 keeps every target of 1.5 (section `Targets and results of
1.5`_) and adds the change's own, and the README's table gives both
against the measured results. The change's layout run (``timeout_eco_1_6``)
moved six pins and used two spares, four of the top's 360 with 1.4's two.
Its cut removed 12 wire, via and patch statements and its route added 65,
with no rule marker, wiring fault or antenna violation. The layout tool's
extraction gives this timing at the pins of the change's six nets, and over
the whole top in the functional mode:

=======================================  ==========  ==========
figure                                   1.5 top     1.6 top
=======================================  ==========  ==========
worst setup slack at the pins, SS        +134.5 ps   +99.4 ps
worst hold slack at the pins, FF         +47.6 ps    +52.0 ps
worst slew at the pins, SS               54.1 ps     87.2 ps
worst setup slack of the top, SS         +16.0 ps    +14.4 ps
worst hold slack of the top, FF          +3.4 ps     +5.7 ps
=======================================  ==========  ==========

Release run of 1.6
~~~~~~~~~~~~~~~~~~

Release 1.6 is recorded in run ``release_1_6`` (commit ``67e6394``, tag
``v1.6``): ``make signoff`` on a fresh clone signed off all eight levels
with ``--release`` in 152 minutes, the 1.6 top in the place of the
1.5 top, and held the 1.0 to 1.5 routed DEFs to their releases. Release 1.6
closes the fault of section `Known faults`_ (the design review, row 42).

Release 1.5
-----------

Release 1.5 puts a clock gate in front of each of the memories' 19 clock
pins, each gated by its own port's enable, so that an idle port's clock
stops and the top's power on the workload run falls from 220.35 to
170.89 mW (the specification, sections Memories, Clocking and Power). The
function at the ports is 1.4's. It is made as an ECO on the routed 1.4 top,
which keeps every 1.4 cell in its place: the gates take the place of the
memories' ten leaf clock buffers, and eight drivers of the stages above
are resized (the integration notes, section Release 1.5). The level is
``egid_x28_gated``, with the RTL change as a patch in ``eco/gated/`` and the
ECO's stages in ``flow/egid_x28_gated/``.

What changed in 1.5
~~~~~~~~~~~~~~~~~~~

- A new level, ``egid_x28_gated``, made from the routed 1.4 top by three
  stages: put the gates in place of the leaf buffers and size them with
  the stages above, route the touched nets, and finish (run
  ``gated_eco_1_5``). Its modules, clock, modes and ports keep their 1.1
  names.
- Each memory wrapper takes ``test_mode`` and a gate for each macro clock
  pin, and the top wires ``test_mode`` to the wrappers; no register is
  added, and sign-off's equivalence check compares the gated netlist with
  the 1.5 RTL.
- Each macro clock pin keeps its 1.4 arrival within 2.5 ps at SS and FF,
  and the worst hold into a memory input at FF goes from +7.7 to +6.5 ps.
  The ECO writes the drivers that it removed or resized into a generated
  list, which make holds to its record and sign-off's frozen exception
  follows.
- A checker bound into the wrappers and the memories checks that each
  macro clock pin pulses exactly when its enable or ``test_mode`` is high.
  It runs as an extra bench beside the locked one, fails on broken gates
  as required, and lets the mutant run catch all 50 mutants (run
  ``gated_function_1_5``).
- ``make signoff`` holds the rebuilt 1.4 DEF to the 1.4 release and signs
  off the new level, and ``make handoff`` adds its views with 1.4's spare
  inventory. CI runs its function checks.
- The README is the block owner's page again, and the history of the
  releases moved here.

Targets and results of 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 keeps every target of the grade at 891 ps and of 1.4 (sections
Targets and results of 1.2 to 1.4), and adds the power goal and the
change's own. ``gated_eco_1_5`` made its layout and ``signoff_record_1_5``
signed it off in the working build with ``--record``, and the release run
(``release_1_5``, commit ``3a898a9``, tag ``v1.5``) rebuilt it from a fresh
clone, byte for byte, and signed it off at the release bars. Every target is
met but the tile's starting utilization, which the 1.3 spares tile takes
from the grade tile of 1.2 (section `Targets and results of 1.2`_). Figures
are at SS unless a corner is named.

================================  ==================  =========================  ==========================
target                            limit               measured                   run
================================  ==================  =========================  ==========================
power on the workload run         at most 190 mW      170.89 mW (1.4:            ``power_1_5``
                                                      220.35 mW)
clock, 1.5 top (setup, hold)      891 ps, slack >= 0  +58.6 ps, +12.7 ps (FF)    ``signoff_record_1_5``
clock, flat over both levels      891 ps, slack >= 0  +53.1 ps, +11.6 ps (FF)    ``gated_eco_1_5``
clock at each macro pin           within 3 ps of 1.4  within 2.5 ps, midway      ``gated_eco_1_5``
                                  at SS and FF        between early and late
hold into the memories, FF        slack >= 0          +6.5 ps (1.4: +7.7 ps)     ``gated_eco_1_5``
frozen against the 1.4 top:       unchanged but the   held                       ``signoff_record_1_5``
ports, pins, order, outline,      listed drivers,
placement, clock tree             gates and memories
cells added, moved, removed,      19 + repair, 0,     19, 0, 10, 8               ``signoff_record_1_5``
resized                           the list's 18
nets rerouted                     at most twice the   77                         ``signoff_record_1_5``
                                  change's own (96)
equivalence with the 1.5 RTL      proved              passed                     ``signoff_record_1_5``
clock gate checker on broken      fails               fails on each              ``gated_function_1_5``
gates
mutants, all / control            26 of 30 / 14 of    30 of 30 / 20 of 20 with   ``gated_function_1_5``
                                  20                  the checker (29 of 30 /
                                                      20 of 20 by the bench
                                                      alone)
port registers' clock, SS / TT    within 5 ps of      -1.8 / -0.3 / +0.8 ps      ``release_1_5``
/ FF, against 1.1                 363.6 / 275.1 /     (registers' mean +0.8 /
                                  224.7 ps            -0.1 / -0.6 ps)
output hold slack, FF             at least +47.5 ps   +52.2 ps                   ``signoff_record_1_5``
scan chains                       1.1 lengths and     equal lengths, sixteen     ``gated_eco_1_5``
                                  inversion           chains
static IR drop, top               at most 2.5%        1.85%                      ``signoff_record_1_5``
tile starting utilization         58%, within 1       59.6%, missed (the grade   ``tile_x28_first_placement``
                                  point               tile's floorplan)
================================  ==================  =========================  ==========================

Release run of 1.5
~~~~~~~~~~~~~~~~~~

Release 1.5 is recorded in run ``release_1_5`` (commit ``3a898a9``, tag
``v1.5``), with its hand-off in run ``handoff_1_5``: ``make signoff`` on a
fresh clone signed off all eight levels with ``--release`` in 79 minutes,
and held the 1.0 to 1.4 routed DEFs to their releases. The level's sign-off
configuration of 1.5, frozen against the routed 1.4 top with the gates and
the listed drivers excepted, stands at that tag. The level's configuration
now judges release 1.6.

Release 1.4
-----------

Release 1.4 keeps a suppressed best track's index and score in its
candidate, with ``match`` clear, so that you can see the scores that a
floor suppresses (the specification, section Best track and candidate
word). It is made as a metal-only change on the routed 1.3 top: two of its
spare cells are connected and seven pins move between nets, with no cell
added, moved or resized, and only M1 to M4 and their vias change (the
integration notes, section Release 1.4). Its level is ``egid_x28_scores``,
whose hardened block is the 1.3 spares tile, and the change's stages are in
``flow/egid_x28_scores/``, with the RTL, model and bench changes as patches
in ``eco/scores/``.

What changed in 1.4
~~~~~~~~~~~~~~~~~~~

- A new level, ``egid_x28_scores``, made from the routed 1.3 top by four
  stages: move the pins of a table, cut each moved pin's old branch from
  the routed DEF, route only the new branches, and finish (run
  ``scores_eco_1_4``). Its modules, clock, modes and ports keep their 1.1
  names.
- The change was found on the 1.3 netlist before any layout work (run
  ``scores_cut_1_4``). One gate carried the floor to all 19 index and score
  bits, so group 18's AO22 and buffer build the paired condition without
  the floor and drive that gate's old net, and the floor's gate keeps the
  match bit alone.
- make first synthesizes the sources of the 1.2 grade again and holds the
  netlist to the grade's, byte for byte, then synthesizes the 1.4 RTL, which
  sign-off's equivalence check compares with the rewired netlist.
- Sign-off's frozen check holds the 1.3 top's ports, pins, pin order,
  outline, placement, base layers and clock tree, and every wire and via
  from V4 up. Six nets are rerouted and no cell is added, moved, resized
  or removed.
- The bench gains cases of suppressed best tracks, of one of score 0 at
  track index 0, of loads that enable and disable the floor in mid-traffic,
  and of a reset in mid-traffic with an access in the first cycle after it.
- The project's checks compare the routing with the 1.3 top's and the
  spare inventory with the pin table, time every pin of the change's nets
  on 1.3 and 1.4, and hold the chains, the clock at the port registers and
  the output hold to 1.1's. ``make handoff`` adds the level's views, its
  spare inventory with each spare used or free, its abstract pins against
  1.3's, and a layer-by-layer comparison of its GDS with 1.3's.

Targets and results of 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps every target of the grade at 891 ps and of the spares
(sections Targets and results of 1.2 and of 1.3), and
adds the change's own. ``scores_eco_1_4`` made its layout and ``signoff_record_1_4``
signed it off in the working build with ``--record``, and the release run
(``release_1_4``, commit ``a43484e``, tag ``v1.4``) rebuilt it from a fresh
clone, byte for byte, and signed it off at the release bars. Every target is
met but the tile's starting utilization, which the spares tile takes from
the grade tile (section `Targets and results of 1.2`_). Figures are at SS
unless a corner is named.

================================  ==================  =========================  ==========================
target                            limit               measured                   run
================================  ==================  =========================  ==========================
clock, 1.4 top (setup, hold)      891 ps, slack >= 0  +56.0 ps, +14.1 ps (FF)    ``signoff_record_1_4``
clock, flat over both levels      891 ps, slack >= 0  +51.5 ps, +11.6 ps (FF)    ``scores_eco_1_4``
metal-only change (frozen:        unchanged           held, no ``except``        ``signoff_record_1_4``
ports, pins, order, outline,
placement, base layers, clock
tree, V4 and M5 to M9)
cells added, removed, moved,      none                none                       ``signoff_record_1_4``
resized
nets rerouted                     at most twice the   6, the change's own        ``signoff_record_1_4``
                                  change's own (12)
GDS layers that differ from 1.3   M1 to M4, V1 to V3  M1, V1, M2, V2, M3, V3,    ``scores_eco_1_4``
                                                      M4
pins moved, spares used           counted before the  7, 2 of 360                ``scores_cut_1_4``
                                  work
equivalence with the 1.4 RTL      proved              passed                     ``signoff_record_1_4``
clock at the port registers,      within 5 ps of      +1.3 / +0.0 / -0.6 ps      ``signoff_record_1_4``
SS / TT / FF                      363.6 / 275.1 /
                                  224.7 ps
output hold slack, FF             at least +47.5 ps   +51.4 ps                   ``signoff_record_1_4``
scan chains                       1.1 lengths and     equal, sixteen chains      ``scores_eco_1_4``
                                  inversion
clock taps at the top             within 20 ps        11.0 / 14.0 / 16.2 ps      ``signoff_record_1_4``
                                                      (SS / TT / FF)
static IR drop, top               at most 2.5%        2.23%                      ``signoff_record_1_4``
tile starting utilization         58%, within 1       59.6%, missed (the grade   ``tile_x28_first_placement``
                                  point               tile's floorplan)
mutants, all / control            26 of 30 / 14 of    29 of 30 / 20 of 20        ``signoff_record_1_4``
                                  20
================================  ==================  =========================  ==========================

Release run of 1.4
~~~~~~~~~~~~~~~~~~

Release 1.4 is recorded in run ``release_1_4`` (commit ``a43484e``, tag
``v1.4``), with its hand-off in run ``handoff_1_4``. Its targets against the measured results are above. Release 1.4
closes the five review findings on the change (the design review, rows 31
to 35) and every check of its own.

Release 1.3
-----------

Release 1.3 adds groups of spare cells to both levels of the grade, so that
a later change of function or timing can be made in the metal layers alone
once the chip's base is released. There are twelve groups in each tile and
twenty in the top's spine, each of 16 LVT cells and a tie-low and a
tie-high cell (the specification, section Spares). They are placed as an
ECO on the routed 1.2 layouts without moving or changing any 1.2 cell, so
1.3 is a drop-in for 1.2 and 1.1 (the integration notes, section Release
1.3). Its levels are ``egid_tile_x28_spares`` and ``egid_x28_spares``, and
the ECO's stages are in ``flow/egid_tile_x28_spares/``.

What changed in 1.3
~~~~~~~~~~~~~~~~~~~

- Two new levels, ``egid_tile_x28_spares`` and ``egid_x28_spares``, made
  from the routed 1.2 levels by a search, place, tie, route, fill and
  finish stage each (run ``spares_eco_1_3``). Their modules, clock, modes
  and ports keep their 1.1 names.
- A search on each routed DEF chooses windows whose fillers hold twice a
  group and whose M2 to M4 tracks are the least used, so that every slice
  register of the tile and every candidate, argmax, decoder and feeder
  register of the top lies within 20 um of a group.
- Every spare is named ``spare_gNN_*``, fixed and kept from repair, with
  its inputs tied and its outputs open. Each spare flip-flop hangs on a
  leaf of its level's ungated register tree, within 5 ps of the registers
  that its group serves, and stays off the scan chains.
- Sign-off's frozen check holds each spares level to its routed 1.2 layout:
  ports, pins, pin order, outline, placement, clock tree and logic, with
  the spare flip-flops as the only added sinks and registers.
- The layout checks leave the spares out of the chain checks, the tile's
  shift run takes its chain lengths from the chain trace, and new checks
  hold each spare inventory to its mix, area and clock limit. The 1.0, 1.1
  and 1.2 routed DEFs stay byte-identical to their releases (``make
  release-1.0-check release-1.1-check release-1.2-check``).
- ``make handoff`` adds the spares levels' views and a spare inventory for
  each level, and CI makes the spares tile and runs both spares levels'
  lock, function and early checks.
- Why the grade top's power read 219.92 mW on two layouts of different
  area, and the power by component of 1.2 and 1.3, are in run
  ``grade_power``.

Targets and results of 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps every target of the grade at 891 ps, and adds the
spares' own. ``spares_eco_1_3`` made its layouts and ``signoff_record_1_3``
signed them off in the working build with ``--record``, and the release run
(``release_1_3``, commit ``521eae2``) rebuilt them from a fresh
clone, byte for byte, and signed them off at the release bars. Every
target is met but the tile's starting utilization, which the spares tile
takes from the grade tile (section `Targets and results of 1.2`_). Figures
are at SS unless a corner is named.

================================  ==================  =========================  ==========================
target                            limit               measured                   run
================================  ==================  =========================  ==========================
clock, spares tile (setup, hold)  891 ps, slack >= 0  +66.1 ps, +11.4 ps (FF)    ``signoff_record_1_3``
clock, spares top (setup, hold)   891 ps, slack >= 0  +56.0 ps, +14.1 ps (FF)    ``signoff_record_1_3``
clock, flat over both levels      891 ps, slack >= 0  +53.2 ps, +11.6 ps (FF)    ``spares_eco_1_3``
drop-in for 1.2 (frozen: ports,   unchanged, spare    held, 24 and 40 spare      ``signoff_record_1_3``
pins, order, outline, placement,  flops the only      flops excepted
clock tree, logic)                added sinks
cells moved, resized, removed     none                none                       ``signoff_record_1_3``
spares tile abstract              the grade tile's    equal                      ``spares_eco_1_3``
clock at the port registers,      within 5 ps of      +1.3 / +0.0 / -0.6 ps      ``signoff_record_1_3``
SS / TT / FF                      363.6 / 275.1 /
                                  224.7 ps
output hold slack, FF             at least +47.5 ps   +51.4 ps                   ``signoff_record_1_3``
scan chains                       1.1 lengths and     equal, sixteen chains      ``spares_eco_1_3``
                                  inversion
clock taps at the top             within 20 ps        11.0 / 14.0 / 16.2 ps      ``signoff_record_1_3``
                                                      (SS / TT / FF)
static IR drop, tile / top        0.5% / 2.5%         0.37% / 2.23%              ``signoff_record_1_3``
drop estimate, top                at most 2.0%        1.95%                      ``spares_eco_1_3``
SLVT share, tile / top            at most 35%         3.6% / 14.3%               ``spares_eco_1_3``
tile starting utilization         58%, within 1       59.6%, missed (the grade   ``tile_x28_first_placement``
                                  point               tile's floorplan)
groups, tile / top                about 12 / 20       12 / 20                    ``spares_eco_1_3``
slice and target registers        within 20 um of a   17.8 / 18.0 um             ``spares_eco_1_3``
                                  group
spare area, tile / top            at most 2%          0.66% / 1.82%              ``spares_eco_1_3``
spare flops' clock against their  within 5 ps         2.2 / 3.0 ps               ``spares_eco_1_3``
groups' registers, tile / top
================================  ==================  =========================  ==========================

Release run of 1.3
~~~~~~~~~~~~~~~~~~

Release 1.3 is recorded in run ``release_1_3`` (commit ``521eae2``, tag
``v1.3``), with its hand-off in run ``handoff_1_3``. It closes the five
review findings on the spares (the design review, rows 26 to 30) and every
check of its own.

Its first release run (``release_1_3_first``, commit ``51535c8``) stopped
after 20 minutes, before any sign-off. Make had planned the spares top's
search before the 1.2 top was routed, since the search named the routed
DEF, for which make has no rule. The search now depends on the routed
database.

With the spares levels' checks, CI's 41 checks took 22.9 minutes at commit
51535c8 (``41 passed, 0 failed``), on a fresh clone with an empty home
folder while the release run of 1.3 ran beside them. The grade's layout
group took 22.2 minutes of it, the longest, and its spares checks 4.9
minutes.

Release 1.2
-----------

Release 1.2 adds a faster grade of the same block, at 28 times the bunch
clock: 1.122 GHz, a period of 891 ps at the same SS corner. It carries the
1.1 function and replaces 1.1 in the chip with no change at integration.
It has the same ports, pins, pin order, outline and scan chains, and the
clock reaches its port registers when it reached 1.1's (the integration
notes, section Release 1.2). Its levels, ``egid_tile_x28`` and
``egid_x28``, are synthesized whole from the 1.1 RTL at 891 ps with the
LVT, SLVT and RVT libraries and placed and routed anew inside the 1.1
outlines, with their settings in ``flow/egid_tile_x28/`` and
``flow/egid_x28/``. The 960 ps releases stay buildable and signed off
beside the grade.

What changed in 1.2
~~~~~~~~~~~~~~~~~~~

- Two new levels of the 1.1 function at 891 ps, ``egid_tile_x28`` and
  ``egid_x28``, whose modules, clock, modes and ports keep their 1.1 names.
  Sign-off's frozen check holds each level's ports, pins, pin order and
  outline to the released 1.1 layout.
- Both levels map with the LVT, SLVT and RVT libraries from the first
  synthesis. The tile's first placement left no failing endpoint (+30.1 ps,
  3.6% SLVT), so the 1/pT unit's Newton step stays in one stage and the
  latencies are those of 1.1 (run ``tile_x28_first_placement``).
- The top's grid has wider M8 straps (1.6 um), M7 straps every 2.7 um over
  the tiles, and memory via stacks of four rows of cuts instead of eight,
  which freed the M6 tracks over the memories. Its first global routes have
  no overflow, and its detailed routing starts only then (run
  ``egid_x28_route``). At the die's edges the grid meets the edge with
  1.1's shapes only, so the abstract's supply pins equal 1.1's (run
  ``egid_x28_clock_edges``).
- The top's clock branches are evened out on the global routes by the size
  of every buffer of a branch, and on the routed wires the padding buffer in
  front of the taps' hub is sized to bring the top's registers' mean
  arrival nearest 1.1's (run ``egid_x28_clock_edges``).
- The top's sixteen chains keep their 1.1 lengths and inversion, and the
  clock reaches its port registers when it reached 1.1's.
- The shift simulations, equivalence and every step that reads cell models
  take all three flavours, and the 1.0 and 1.1 routed DEFs stay
  byte-identical to their releases (``make release-1.0-check
  release-1.1-check``).
- ``make signoff`` builds and signs off the grade beside the 960 ps
  levels, and ``make handoff`` writes the grade's views beside 1.1's.

Targets and results of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's figures are at SS unless a corner is named. ``tile_x28_signoff``
and ``signoff_record_1_2`` signed off its layouts in the working build with
``--record``, and the release run (``release_1_2``, commit ``2d94f84``)
rebuilt them from a fresh clone, byte for byte, and signed them off at the
release bars. Every target is met but the tile's starting utilization. The
grade tile keeps the fixed 1.1 core, in which its cells start at 59.6%, and
the miss is listed in ``signoff/pending``.

================================  ==================  =========================  ==========================
target                            limit               measured                   run
================================  ==================  =========================  ==========================
clock, tile (setup, hold)         891 ps, slack >= 0  +65.1 ps, +11.4 ps (FF)    ``tile_x28_signoff``
clock, top (setup, hold)          891 ps, slack >= 0  +59.0 ps, +14.4 ps (FF)    ``signoff_record_1_2``
clock, flat over both levels      891 ps, slack >= 0  +52.1 ps, +11.6 ps (FF)    ``egid_x28_clock_edges``
uncertainty, derates              29 / 8 ps, 5%       as limited, in every mode  ``signoff_record_1_2``
port budgets (in, out)            380, 430, 480 ps    met (sign-off ``sdc``,     ``signoff_record_1_2``
                                                      ``slack``)
outlines, pins, pin order         those of 1.1        unchanged (sign-off        ``tile_x28_signoff``,
                                                      ``frozen``)                ``signoff_record_1_2``
abstract pins                     those of 1.1        equal at both levels       ``handoff_1_2``
clock at the port registers,      within 5 ps of      364.6 / 275.0 / 223.9 ps   ``signoff_record_1_2``
SS / TT / FF                      363.6 / 275.1 /
                                  224.7 ps
output hold slack, FF             at least +47.5 ps   +52.3 ps                   ``signoff_record_1_2``
scan chains                       1.1 lengths and     equal, sixteen chains      ``release_1_2``
                                  inversion
SLVT share, tile / top            at most 35%         3.7% / 14.6%               ``release_1_2``
tile starting utilization         58%, within 1       59.6%, missed (66.3%       ``tile_x28_first_placement``
                                  point               routed)
channels between tiles            at most 10 um       2.0 um                     ``release_1_2``
clock taps at the top             within 20 ps        10.8 / 13.9 / 16.2 ps      ``egid_x28_clock_edges``
                                                      (SS / TT / FF)
global routes before detailed     no overflow         0 tracks                   ``egid_x28_clock_edges``
routing, top
static IR drop, tile              at most 0.5%        0.37%                      ``tile_x28_signoff``
static IR drop, top               at most 2.5%        2.23%                      ``signoff_record_1_2``
tile latency                      at most 15 cycles   12                         ``tile_x28_signoff``
event latency                     at most 410 cycles  404, a full event          the specification,
                                                                                 Latency and throughput
event interval, full events       at most 384 cycles  384                        ``signoff_record_1_2``
tile cells (estimate)             about 26,000        22,034 at 16 trees         ``tile_x28_signoff``
top's own cells (estimate)        about 15,000        8,266                      ``signoff_record_1_2``
================================  ==================  =========================  ==========================

As at 960 ps, both cell counts lie under the plan's estimates with
``NUM_TREES`` at its upper bound of 16, and no logic was added or removed to
move them.

Release run of 1.2
~~~~~~~~~~~~~~~~~~

Release 1.2 is recorded in run ``release_1_2`` (commit ``2d94f84``, tag
``v1.2``), with its hand-off in run ``handoff_1_2``. It closes the five
review findings on the grade (the design review, rows 21 to 25) and every
check of its own.

The first release run of 1.2 (``release_1_2_first``, commit ``f71a980``)
left two of those checks failing. The top's clock taps lay 22.0 ps apart at
SS, and its abstract had 396 supply shapes at the die's edges that 1.1's
has not or has otherwise (``handoff_1_2_first``). The grade top's second
layout closes both (``egid_x28_clock_edges``).

With the grade's checks, CI's 36 checks took 19.5 minutes side by side from
an empty build at commit 8a0bf86 (``36 passed, 0 failed``), against about 25
minutes for the 1.1 checks one after another. The grade's layout group takes
longest. At commit a5a1d36, on a fresh clone with an empty home folder and
no other run on the machine, they took 11.6 minutes (``36 passed, 0
failed``).

Release 1.1
-----------

Release 1.1 adds a candidate score floor. Each ensemble image carries, at
load address 99, a signed floor below which a cluster's best track gives no
match (the specification, section Score floor). It is made as a functional
ECO on the routed 1.0 top, so the 1.0 sources, scripts and layouts stay
buildable as they are, and the tile is the 1.0 tile. ``eco/`` holds the
change as patches to the RTL, the reference model and the testbench, which
make applies to a copy in the build folder, and ``flow/egid_floor/`` holds
the ECO's stages.

What changed in 1.1
~~~~~~~~~~~~~~~~~~~

- The floor register (13 flops), the decode of load address 99, a signed
  compare and the gating of ``match``, track index and score in front of the
  candidate register: 86 cells as synthesized, 105 with a buffer for each
  of the 13 scan chains that took a flop and 6 of repair (run
  ``floor_eco``). No port, clock or timing exception is new.
- An image whose address 99 is zero, all ones or has bit 12 clear gives
  exactly the 1.0 candidates (run ``floor_function``).
- 13 of the 16 scan chains are one flop longer, 2,474 or 2,475 flops, with
  the new flop at the end of its chain (the specification, section Test).
- The ECO removed 1,259 fillers in a 36 x 12 um window around the candidate
  register, moved no 1.0 cell and routed 237 nets again. Every 1.0 cell,
  port and pin and the outline are held to the 1.0 layout by sign-off's
  frozen check.
- The delivered constraints are plain SDC, with no file of the sign-off tool
  to source (the integration notes, section Constraints).

Targets and results of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are at SS (0.63 V, 100 C) unless a corner is named, and each names
the run under ``runs/`` that produced it. The layouts of ``clock_insertion``
(tile) and ``floor_eco`` (top) are the released ones. ``signoff_record`` and
``signoff_record_1_1`` signed them off with ``--record``, and the release run
(``release_1_1``, commit ``2c37b5e``, tag ``v1.1``) rebuilt them from a
fresh clone, byte for byte, and found every main figure within 2% of the
record.

================================  ==================  =========================  ==========================
target                            limit               measured                   run
================================  ==================  =========================  ==========================
clock, tile (setup, hold)         960 ps, slack >= 0  +38.1 ps, +11.0 ps (FF)    ``signoff_record``
clock, top (setup, hold)          960 ps, slack >= 0  +110.3 ps, +10.8 ps (FF)   ``signoff_record_1_1``
clock, flat over both levels      960 ps, slack >= 0  +29.9 ps, +10.7 ps (FF)    ``floor_eco``
uncertainty, derates              29 / 8 ps, 5%       as limited, in every mode  ``signoff_record_1_1``
port budgets (in, out)            380, 430, 480 ps    met (sign-off ``sdc``,     ``signoff_record_1_1``
                                                      ``slack``)
modes                             func, shift         both timed at SS, TT, FF   ``signoff_record_1_1``
outline, tile                     at most 6,581 um2   6,580 um2                  ``signoff_record``
outline, top                      at most 76,316 um2  76,315 um2                 ``signoff_record_1_1``
SLVT share                        at most 35%         0% (LVT only)              ``floor_eco``
tile starting utilization         58%, within 1       58.2% (66.3% routed)       ``clock_insertion``
                                  point
channels between tiles            at most 10 um       2.0 um                     ``floor_eco``
clock taps at the top             within 20 ps        14.0 ps                    ``floor_eco``
clock insertion delay, all        planned about       365 ps (SS), 227 ps (FF)   ``floor_eco``
registers                         220 ps
static IR drop, tile              at most 0.5%        0.36%                      ``signoff_record``
static IR drop, top               at most 2.5%        2.29%                      ``signoff_record_1_1``
tile latency                      at most 15 cycles   12                         ``signoff_record``
event latency                     at most 410 cycles  404, a full event          the specification,
                                                                                 Latency and throughput
event interval, full events       at most 384 cycles  384                        ``signoff_record_1_1``
tile cells (estimate)             about 26,000        20,636 at 16 trees         ``signoff_record``
top's own cells (estimate)        about 15,000        8,262                      ``signoff_record_1_1``
ECO cells (estimate)              about 80            105                        ``floor_eco``
================================  ==================  =========================  ==========================

Both cell counts lie under the plan's estimates. ``NUM_TREES`` is already at
its upper bound of 16, and no logic was added or removed to move the counts.
The ECO lies over its estimate by the scan buffers and repair that the
estimate left out.

Release run of 1.1
~~~~~~~~~~~~~~~~~~

Release 1.1 is recorded in run ``release_1_1`` (commit ``2c37b5e``, tag
``v1.1``), with its hand-off in run ``handoff_1_1``. It closes the four
review findings on the floor (the design review, rows 17 to 20) and the
delivered constraints' dependence on the sign-off tool's SDC helper.

Release 1.0
-----------

Release 1.0 is the block at 960 ps, the tile ``egid_tile`` and the top
``egid``, built from the RTL as frozen (the specification, section RTL
freeze). Its tile is also the tile of release 1.1, and section `Targets
and results of 1.1`_ gives its figures. Release 1.0 is recorded in run
``release_1_0`` (commit ``8e9be18``, tag ``v1.0``), which was both the
closure's clean rebuild and the release run, with its hand-off views in run
``handoff_views``.

Known faults
------------

Cluster stream held for good, tops of 1.0 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tops of releases 1.0 and 1.5, and those of releases 1.1 to 1.4 as
released, can hold the cluster stream for good. None of them goes to chip
integration. The 1.0 and 1.5 tops are kept only as the bases of 1.1 and
1.6, and the tops of 1.1.1 to 1.4.1 take the place of those of 1.1 to 1.4.
The delivered releases, 1.1.1 to 1.4.1 and 1.6, do not have the fault.

Take a reset and a finished load, with ``trk_valid`` low throughout. Four
cluster event headers (bunch crossings 10 to 13, item count 0) are
accepted, and a load command is then offered and held. The four waiting
cluster events hold every cluster slot, and these tops run the timeout only
while a load command is pending, which it never is, since the command is
not accepted. ``clu_ready`` therefore stays low for good, no event is
dropped and ``lost_clu`` never counts. Only a track header or a reset moves
the cluster stream again.

These tops also start the timeout's count one edge later than the
specification gives it (section Pairing by bunch-crossing number), at the
edge after the one that accepts the load command. A track header accepted
511 cycles after that command's edge therefore still pairs, and one at 512
does not.

Case ``loadwait`` of the top's bench runs the case above. It fails on the
RTL of 1.1, 1.2, 1.4 and 1.5 with 24 mismatched candidates and passes on
that of 1.1.1 to 1.4.1 and 1.6, and the timeout's edges come out as stated
on each (runs ``timeout_edges_1_6`` and ``timeout_mends``, and the design
review, rows 42 and 43).

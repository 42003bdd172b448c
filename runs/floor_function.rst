floor_function
==============

This record covers the function checks of release 1.1: the patched model,
its cases and the patched bench, run by the sign-off command on the patched
RTL (``signoff run signoff/egid_floor.toml --only
lock,design,bench,coverage,mutants``), as CI runs them.

Bench runs
----------

The bench may hold twelve runs, and 1.0 used all twelve, so three 1.0 runs
were folded onto the floor cases, each keeping its plusargs:

=====================================================  ==========================================
run                                                    covers
=====================================================  ==========================================
workload, backtoback, reset, config, framing, ties,    as in 1.0, on cases that the patched
notloaded, directed, stall on config (seed 2)          generator writes byte for byte as 1.0's
``floor_off`` on ``top_floor_off``, ``+stall=30        address 99 at zero (a ten-event workload),
+seed=1 +nopace``                                      all ones, random values with bit 12 clear,
                                                       bits 11:0 alone, and bit 12 with each of
                                                       bits 13 to 31 in turn; takes the 1.0 stall
                                                       run on the workload
``floor`` on ``top_floor``, ``+stall=30 +seed=3        floors at and one above five best scores;
+overlap``                                             scores -2048, 2032 and a four-way tie at -8
                                                       under floors -2048, -2047, 2032, 2047, -8
                                                       and -7; five full events back to back with
                                                       the floor changing between them; overflow,
                                                       truncated and empty events, stray words and
                                                       pairing drops with the floor on; takes the
                                                       1.0 stall run on framing
``floor_reset`` on ``top_floor_reset``, ``+cut         resets with the floor on, ``not_loaded``
+seed=4``                                              until the next load, a load command as the
                                                       first cluster word after a reset with a
                                                       track header in the same cycle, a reset after
                                                       word 49 was rewritten, an image with the
                                                       floor off; takes the 1.0 cut run
=====================================================  ==========================================

The framing and reset cases therefore no longer run with stalls and cuts of
their own; the floor cases carry both.

The generator checks each floor case before writing it. Every candidate of
``top_floor_off`` must equal the 1.0 rule's word for word, and some candidate
must change if the enable ignored bit 12, bits 31:13 or any one of them, or
stuck at 1. In ``top_floor`` some candidate must change for each of the 26
stuck-at faults of the floor register, for a ``>`` compare and for an
unsigned compare, and each back-to-back event has best scores between the
two floors. The 1.0 comparison uses the patched model's own 1.0 mode
(``score_floor=False``), which writes the twelve 1.0 case files unchanged.

``+overlap`` fails the run unless a load command is accepted while
candidates of earlier events are still due; 20 of the 22 loads of the floor
run are. The order of floor changes against open clusters is checked by the
RTL's assertion ``floor_waits_for_open_clusters`` in every run, since the
bench reaches nothing inside the design.

Results
-------

==========  =====================================================
check       result
==========  =====================================================
bench       12 of 12 runs pass, 3.9 s in all; event latency 373
            cycles, full-event interval 384
coverage    lines 497 of 497, branches 170 of 170
mutants     29 of 30 over all modules, 20 of 20 in control logic
==========  =====================================================

The one survivor, 22, is the 1.0 survivor: the valid term of track bank 5's
write enable stuck at 1, which no case can show at the ports
(``function_signoff``). The first mutant run also left 92 alive, the pair
delay's reset lost, which only the 1.0 cut run had caught: in the reset case
the cuts fell while no pairs were in flight. The case, not the RTL, was
changed: each reset point now follows a 128-track event sent right behind
the one ahead, and 92 is caught. Two mutants of the draw fall in the floor
logic (25, ``floor_q[0]`` inverted, and 103, the address compare inverted),
and both are caught.

Wrong designs
-------------

Each change was made by hand in a scratch copy of the patched RTL and run
through the twelve runs in the simulator:

============================================  =================================
change                                        result
============================================  =================================
``<=`` for ``<``, so a score at the floor     ``floor`` and ``floor_reset`` fail
loses its match
bit 12 left out of the enable                 ``floor_off`` and ``floor_reset``
                                              fail
bits 31:13 left out of the enable             ``floor_off``, ``floor``,
                                              workload, config and the stall
                                              run fail
floor taken from the memory write of          ``floor`` and ``floor_reset`` fail
word 49, so it acts too early
load no longer waits for earlier events       the assertion fires, ``floor``
                                              fails
pair delay's reset removed (mutant 92)        ``floor_reset`` fails
floor register given a reset                  all twelve pass
============================================  =================================

The last line is a weakness: the floor's hold through a reset and its
undefined power-up value cannot be seen at the ports, since a reset clears
the loaded mark and the next load writes the floor again before any
candidate is judged. They rest on the RTL and on the equivalence of the ECO
netlist with the patched RTL. Only 2 of the 50 drawn mutants fall in the
floor logic; the 49 faults above are checked by the generator against the
model, not against the RTL.

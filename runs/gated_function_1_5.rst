gated_function_1_5
==================

This run checks the function of release 1.5 on its RTL: the locked bench
with the clock gate checker bound in, the checker against broken gates, the
four-state reset check, and sign-off's function and mutant checks with the
checker's bench. The RTL is the 1.4 sources with ``eco/gated/rtl.patch``;
the bench, model and cases are 1.4's.

The checker
-----------

``eco/gated/clock_gate_check.sv`` is bound into the three memory wrappers
and into the three memory models. At every rising edge of ``clk`` it counts
the rising edges of each macro clock pin in the cycle that just ended and
requires exactly one where the pin's enable or ``test_mode`` was high at the
edge that began the cycle, and none otherwise; an unknown enable fails. It
rests while ``rst_n`` is low, as the wrappers' own assertions do. The binds
into the memory models also act in sign-off's simulations, which flatten
the wrappers. A second check counts memory writes against the track and
cluster words taken at the ports, added for the bank 5 mutant below.

Results
-------

==============================================  ================================
check                                           result
==============================================  ================================
bench on the 1.5 RTL with the checker           12 of 12 runs BENCH PASS
(``make egid_x28_gated-bench-rtl``)
banks' write gates held open                    fails as required: the checker
(``make egid_x28_gated-checker-fails``)         fires at 16 places, the bench
                                                alone passes
bench copy with ``test_mode`` high, tiles out   passes, as required
of test mode
tree memory's test enable tied low              fails as required: the checker
                                                fires at 2 places
bank 5's write enable without its valid term    fails as required, at the write
                                                count
four-state reset check, runs notloaded and      BENCH PASS; 38 of 38 checked
reset (``make egid_x28_gated-xcheck-rtl``)      pins see an unknown clock before
                                                the first reset ends
sign-off lock, design, bench                    3 passed, bench 15 of 15
sign-off coverage and mutants, with the         30 of 30 all, 20 of 20 control
checker's bench                                 (96.7% and 100% by the design's
                                                bench alone)
==============================================  ================================

The checker's messages on the broken copies::

    ...u_track_bank_0.u_macro.u_write_clock_check.macro_clock_follows_enable: 1 rising edges at the
      macro clock in the cycle from 10.258 ns, with enable 0 and test_mode 0, and the pin 0 with clk low
    ...u_tree_mem.u_macro.u_clock_check.macro_clock_follows_enable: 0 rising edges at the macro clock
      in the cycle from 10.258 ns, with enable 0 and test_mode 1, and the pin 0 with clk low
    ...u_memory_write_check.bank_writes_follow_track_words: 33 bank writes after 32 track words

Sign-off's first mutant run with the checker left one survivor, mutant 23,
``track_write_valid`` stuck at 1 in bank selection (``egid.sv`` line 321):
every bank's write enable then follows the index alone, and a bank is
written at an index that no word fills, which no port shows. It is the
survivor that 1.1 to 1.4 list. With gating it costs power, since the bank's
write clock then runs while the bank is idle. The write count was added to
the checker, and the second run caught all 50 mutants; mutant 23 fails the
run floor_reset with "559 bank writes after 558 track words".

Limits
------

Sign-off's design check rejects a bench that reaches inside the design, so
the checker cannot stand in the design file's bench; it runs as an extra
bench in ``signoff/egid_x28_gated.toml``, which sign-off counts for coverage
and mutants but not at a release. At a release the mutants are judged by the
locked bench alone (96.7% and 100%). The binds depend on the wrapper and
memory module names and on the top's name ``egid``; a rename leaves the
checker unbound with only a simulator warning. The locked bench never
raises ``test_mode``, so a test enable tied low is seen only by the
project's broken copies. The check is zero-delay; glitches on a gated clock
are left to timing analysis. The checker was run on the gate-level netlist
only by hand, on a netlist written from the routed database before the
finish stage (workload, notloaded and reset passed); that run is not
scripted.

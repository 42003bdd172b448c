Function sign-off of both benches
=================================

The sign-off command's function group ran on the RTL at NUM_TREES = 16:
``signoff run signoff/egid_tile.toml --only lock,design,bench,coverage,mutants``
and the same on ``signoff/egid.toml``.

.. code-block:: text

   egid_tile  PASS  bench      7 of 7 items passed
              PASS  coverage   lines 96.9 %, branches 92.3 %
              PASS  mutants    30 of 30 caught, control 20 of 20
              figures: bench_tile_latency_cycles=12
   egid       PASS  bench      15 of 15 items passed
              PASS  coverage   lines 99.2 %, branches 98.8 %
              PASS  mutants    29 of 30 caught, control 20 of 20
              figures: bench_event_latency_cycles=373 bench_event_cycles=384

The first mutant runs left survivors: a node threshold bit in the tile, a
node threshold bit of tile 5 at the top, a constant in the configuration
decoder's packet state, and a truncated flag of the track feeder's slot 1.
The register-walk cases (``tile_registers``, ``top_directed``) and the stray
data words and queued truncated events of ``top_directed`` catch each of them;
every new case was seen to fail on a copy of the RTL with the survivor's change.

One survivor stays: the write enable of track bank 5 stuck at 1
(``rtl/egid.sv``, the bank select). Its stray writes land only on entries of
the newest slot that are still to be filled, which the real write then
overwrites before the event can start, or on entries at or past the event's
track count, whose pairs are invalid and never reach a candidate. It is
invisible at the ports; the command's proof did not finish within its minute,
so it counts as a survivor. The bank's collision assertion fires on it in a
simulation with assertions on.

The only uncovered code is the clamp of the score sum, which cannot act at 16
trees (sixteen signed 8-bit leaves sum to -2048 .. 2032); it is excluded with
that reason in both configurations.

Four-state reset check
======================

The top bench runs in the four-state simulator from an unknown start, with the
``notloaded`` and ``reset`` cases (``make xcheck-rtl``). The bench fails on an
unknown value of ``trk_ready``, ``clu_ready``, ``cand_valid`` or ``cand_last``
in any cycle after the first reset, and checks the reset edges of the
interface description.

Result on the RTL at commit time:

.. code-block:: text

   notloaded: 4301 checks passed, 0 failed
   BENCH PASS
   reset: 18431 checks passed, 0 failed
   BENCH PASS

The check was seen to fail on a copy of the RTL in which the track and
cluster feeders kept their slot flags through reset (``busy_q`` not cleared):

.. code-block:: text

   ERROR cycle 0: trk_ready x clu_ready x after edge R5 of a reset, expected high from R5 on
   BENCH FAIL

The synthesized and final netlists are not yet run in four states.

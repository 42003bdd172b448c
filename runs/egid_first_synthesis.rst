egid_first_synthesis
====================

The first synthesis of the top partition ``egid`` ran with
``make egid-synth``. The eight tiles are black boxes, timed by the slow view
of the placed tile (see tile_views), and the ten memories by their typical
Liberty, read last. Every register is kept under its own name and polarity.

=======================================  =========  ============
figure                                   top        plan
=======================================  =========  ============
standard cells of the top's own          8,245      15,000
registers                                3,378
of which pass-through stages             512
standard-cell area (um2)                 1,297.8    about 2,500
tiles and memories                       8 and 10   8 and 10
=======================================  =========  ============

The top has 55 % of the planned cells, and the count was not raised to meet
the estimate. The spine is sized by its memories, its pins and its long
buses rather than by its cells (specification, section Spine height), so
the smaller count leaves the outline unchanged and the spine's rows about a
quarter full (see egid_first_placement).

The synthesis estimate of the layout meets 960 ps with 164 ps to spare. Its
own report, with ideal clocks and wires by fan-out alone, gives a worst slack
of +19.3 ps on the scheduler's pairing logic, from
``u_scheduler.next_cluster_slot_q[0]`` to ``u_scheduler.last_cluster_q[3]``.

The netlist was proved equal to the RTL with scan held off and the 18 boxes
compared at their pins (``make egid-equiv``). Synthesis took 2.7 s.

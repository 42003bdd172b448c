tile_views
==========

The top reads each tile by its abstract and its timing views, which
``make egid_tile-views`` cuts from the tile's database. The source is the
placed tile (``TILE_VIEWS_SOURCE = place``) until a routed database takes
its place. Each corner runs in a session of its own, because with several
corners loaded every view would get the slow corner's clock to output. The
views are written from ``constraints/egid_tile_views.sdc``, which creates
the clock and nothing else: a driving cell on ``clk`` would be counted into
every arc, and the top adds its own drivers, loads and derates. ``scan_en``
and ``test_mode`` stay free, so the views also time the scan inputs for the
shift mode.

=============================  ==========  ==========  ==========
figure                         SS          TT          FF
=============================  ==========  ==========  ==========
supply, temperature            0.63 V      0.70 V      0.77 V
                               100 C       25 C        0 C
clk to ``score_valid``, least  84.2        58.8        43.8
load (ps)
=============================  ==========  ==========  ==========

The abstract is 85.212 x 77.22 um with the 190 signal pins on the south edge
on M5 and the supply pins on the tile's M6 straps. It blocks M1 to M6 over
the whole tile. The slow session also writes the lengths of the tile's two
scan chains (2,262 and 2,263 flops), which the top's chain stitching reads.
All three sessions took 7 s.

Not checked
-----------

The clock is ideal and the wires are estimated, since the source has no
clock tree and no routes, so the views carry no insertion delay yet. The
views were not compared with flat timing of the tile inside the top.

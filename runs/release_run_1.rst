make signoff from a clean checkout (release_run_1)
==================================================

``make signoff NUM_CORES=4`` on a fresh clone of commit ``5cd0352``, with ``build/`` linked
to an empty cache folder, ran end to end as one command in 4 h 38 min. At that commit the
target covered revision A only.

=================================  ===========  ==========================================
step                               minutes      result
=================================  ===========  ==========================================
slice synthesis to placement       7
slice clock tree                   2
slice routing                      73
slice final report, GDS, views     4            ``final.odb`` identical to the signed-off one
top synthesis to placement         7
top clock tree                     6
top routing                        45
top final stage with its ECO       73
``signoff run`` ffm_slice          13           SIGNOFF PASS ffm_slice (29 passed)
``signoff run`` ffm_top            43           SIGNOFF FAIL ffm_top (23 passed)
own checks                         5            failed: check-lane, check-clock-tree
=================================  ===========  ==========================================

The slice came out byte for byte as the database that ``slice_signoff_4`` signed off, so
the slice's figures in the README stand for a clean build.

The top failed routing, DRC, LVS, clocks and electrical. It was built with the tree of
``top_cts_5`` (the last committed one then), whose gated leaves broke the clock slew
limit, and its ECO stage extracted in its own session, which removes the routing
patches from every wire; the database written after that breaks the minimum-area and
corner rules everywhere. Both are fixed in later commits (``runs/top_clock_regions.rst``).

Two own checks failed. ``check-lane`` passed its bench (``BENCH PASS``) but read only the
last line of the log, which a newer Verilator fills with its run report; it now looks for
the pass line anywhere and for no fail line, and a log with ``BENCH FAIL`` in it fails.
``check-clock-tree`` measured the spread of that top's register tree, over its 30 ps target.

Not run in this record: revision B (added to the target later) and the hand-off views.

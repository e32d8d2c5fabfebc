034: releases 1.6 and 1.7 rebuilt beside the pair
=================================================

Stage: one fresh clone of commit 6369d94, which carries the pair level, the committed unit views
and every flow change of the pair, with an empty ``build/`` and the locked files beside it:
``make signoff`` at ``hiz_cull``, then ``make LEVEL=hiz_cull_l2 gds``. In the working build,
``make top-check`` at ``hiz_cull`` ran on release 1.6's views.

Results
-------

============================================= ==================================================
Item                                          Result
============================================= ==================================================
Release 1.5's base, final DEF                 sha256 bf4e450a, as released
Release 1.6's change, final DEF               sha256 6b8343ba, as released
Two-lane level, final DEF                     sha256 b1f55394, as released (run 031)
``make signoff`` at ``hiz_cull``              SIGNOFF PASS, 32 checks, every own check passing,
                                              24 minutes 42 seconds
Committed views against the rebuilt ones      ``rebuilt`` 7 of 7 (the LEF and six Liberty views)
Planted faults, record                        21 of 21, 23 of 23
``make top-check`` on release 1.6's views     PASS, both modes at SS, TT and FF, views and flat,
                                              41 minutes
``git status`` in the clone after both        clean
============================================= ==================================================

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  faults       21 of 21 items passed, 154 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hiz_cull: 32 passed; not applicable: antenna, levels
   PASS top: 2 modes at SS and TT and FF, views and flat, summary in build/top/summary.tsv

Two fixes came before it, each found by release 1.6's own whole run in the working build:

* The hand-off abstract now leaves out its writer's first line, which names the layout tool, so
  that the committed LEF equals the rebuilt one word for word; ``rebuilt`` compares comments too.
* The four-state reader's new list of file lists had made the stale pass-owner check read its one
  file list letter by letter, and the scan fault's copy, which sign-off makes without the built
  database once the build passes 3 GB, made the layout again and undid the fault. The harness now
  passes a list, and the fault takes the database as built, as the two-lane level's does.

Release 1.7's own release run was not repeated: the two-lane level was rebuilt to its final DEF
only, and its sign-off was not run here.

030: both levels from one clean clone
=====================================

Stage: a fresh clone of commit 1268ce5 with one empty ``build/``, in which both levels were
built from committed files and signed off one after the other. It shows that release 1.6
still builds to its released layouts beside the two-lane level, that each level keeps its own
sources, constraints, feed points and build folder, and that a pending row of the two-lane
level does not hold back release 1.6. Every step passed.

For the first two steps the clone's ``signoff/pending`` held two rows of the two-lane level, a
sign-off row and an own-check row, written only in the clone:

.. code-block:: text

   hiz_cull_l2:ir:drop/VDD  verification row: a miss of the two-lane level
   hiz_cull_l2.check_floorplan.utilization  verification row: a miss of the two-lane level

============================================ ========== ============================================
Step                                         Time       Result
============================================ ========== ============================================
``make ci-level LEVEL=hiz_cull``, rows in    about 5 m  exit 0; floorplan check 28 of 28, placed
                                                        netlist EQUIVALENT, early run PARTIAL, 5 passed
``make signoff``, rows in                    18 m 3 s   exit 0; SIGNOFF PASS hiz_cull, 31 passed,
                                                        faults 21 of 21, record 23 of 23; own checks
                                                        passed
release gate of ``make release``, by hand    seconds    signoff/pending clear for ``hiz_cull``, lists
                                                        ``hiz_cull_l2``
``make LEVEL=hiz_cull_l2 signoff``, rows out 15 m 18 s  exit 0; SIGNOFF PASS hiz_cull_l2, 30 passed,
                                                        faults 19 of 19, record 23 of 23; own checks
                                                        passed
============================================ ========== ============================================

The release gate was run as the two lines of the release recipe, for each level, since a whole
``make release`` of release 1.6 was not run here. The final DEFs came out as recorded:

.. code-block:: text

   bf4e450ab618ed45...  build/pnr/final.def              release 1.5's base, run 025
   6b8343bad5dc5051...  build/eco/pnr/final.def          release 1.6, runs 026 and 027
   90eac60090480ac9...  build/hiz_cull_l2/pnr/final.def  the two-lane level, run 029

The clone's ``git status`` was clean at the end, so no build step wrote a committed file:
release 1.6's feed file ``signoff/power.toml`` in particular kept its content. Release 1.6's
figures equal run 027's (setup at SS +19.5 ps, idle power 0.939 mW over 15.981 mW, skew
46.7 ps), and the two-lane level's equal run 029's (setup at SS +57.7 ps, hold at FF +2.5 ps,
idle 0.756 over 11.156 mW, skew 31.7 ps), which the record check compared against
``runs/signoff.csv`` at both levels.

The CI script ran in another fresh clone, of commit 74d8330, with an empty ``HOME``, as the
landing runs it: exit 0 in 8 minutes 6 seconds for both levels, against about 5.5 minutes
for release 1.6 alone in run 027. The commits after 74d8330 change documents and run records
only.

Not run: ``make release``, ``make handoff`` and ``make top-check`` of either level.

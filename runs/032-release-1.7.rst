032: release 1.7 sign-off, both levels
======================================

Stage: a fresh clone of the release commit de58bbc beside the locked files, with an empty
``build/``. ``make release`` ran first and then ``make LEVEL=hiz_cull_l2 release``, each from
kit and macro views through synthesis, every layout stage, ``make handoff`` with its thirteen
checks, ``signoff run --release`` and the level's own checks. Both exited 0, in 28 minutes
32 seconds and 20 minutes 4 seconds, while another clone ran the same two releases beside them.
Neither ``signoff/pending`` nor ``tb/pending`` exists, and ``git status`` was clean after each.
Free space on the build disk was 54 GB before the first release and 41 GB before the second.

The final DEFs came out as recorded:

.. code-block:: text

   bf4e450ab618ed45...  build/pnr/final.def              release 1.5's base, run 025
   6b8343bad5dc5051...  build/eco/pnr/final.def          release 1.6, runs 026 and 027
   b1f5539430db4c62...  build/hiz_cull_l2/pnr/final.def  the two-lane level, run 031

.. code-block:: text

   PASS  frozen       11 of 11 items passed     PASS  faults       24 of 24 items passed
   PASS  record       23 of 23 items passed     PASS  goals         8 of 8 items passed
   SIGNOFF PASS hiz_cull: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  faults       22 of 22 items passed     PASS  record       23 of 23 items passed
   PASS  goals         7 of 7 items passed      PASS  lock          3 of 3 items passed
   SIGNOFF PASS hiz_cull_l2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At the two-lane level the three release-only faults ran on the level's views and were caught:

.. code-block:: text

   timing_view_output_early  exited with 2, 'FAIL timing view SS: clock_to_output_max at alloc_valid'
   shift_view_output_early   exited with 2, 'FAIL timing view shift FF: clock_to_output_max at scan_out[15]'
   abstract_pin_missing      exited with 2, 'FAIL abstract: 992 pins against 993 in the DEF'

The record check compared 23 figures of each level with ``runs/signoff.csv`` at the release
commit, run 026's for the four-lane level and run 031's for the two-lane level, and the die area
goal of the two-lane level read 33,708.96 um2 against 33,700 to 33,715 um2. Both layouts are
the recorded ones, and every compared figure lay within the check's bounds. The two-lane level's own checks
passed with run 031's figures (skew 27.1 and 15.8 ps, idle ratio 6.8%, latency stream 10
cycles), and its views' netlist proof, copies and timing checks passed as in run 031.

A first pair of release runs, on a clone outside the folder that holds the locked files,
passed as well, with sign-off's lock check not applicable there. It is not the release record.

CI (``.ci/run`` in a fresh clone of the final commit with an empty ``HOME``) is given in the
README.

Not run here: ``make top-check`` of either level, which ran on the same views in run 031 for the
two-lane level and in run 027 for the four-lane one.

039: release 1.8 made again from one clean clone
================================================

Stage: a fresh clone of commit 8464e29, which holds run 038's record, with an empty ``build/``
(a link to an empty folder under ``/var/cache``), and the steps of the release notes in their
order, each started once the one before had ended (times in UTC, 27 December). The clone had no
locked limits beside it, so sign-off's ``lock`` did not apply there; CI's clone of the same
commit ran it and passed. Releases 1.6 and 1.7 gave **SIGNOFF PASS**
under the release bars with their released final DEFs, the unit's whole run that the pair reads
gave SIGNOFF PASS, and the pair gave **SIGNOFF OPEN** with ``gatesim`` and ``drc`` open on their
pending rows, its final DEF equal to the recorded run 038's. The pair is delivered and not
signed off.

.. image:: ../doc/images/hiz_pair/layout.png

Steps
-----

==================================== ======= ===== =================================================== ==================
Step                                 Started Free  Result                                              Final DEF sha256
==================================== ======= ===== =================================================== ==================
``make release``                     03:53   98 GB SIGNOFF PASS, 31 checks, 24 of 24 faults, record    bf4e450a, 6b8343ba
                                                   23 of 23, rebuilt 7 of 7, views built and checked,
                                                   own checks pass
``make LEVEL=hiz_cull_l2 release``   04:38   89 GB SIGNOFF PASS, 29 checks, 22 of 22 faults, record    b1f55394
                                                   23 of 23, views built and checked, own checks pass
``make signoff``                     05:12   83 GB SIGNOFF PASS, 31 checks, own checks pass            bf4e450a, 6b8343ba
``make LEVEL=hiz_pair signoff``      05:38   -     SIGNOFF OPEN, 28 passed, open ``gatesim`` and       9e8dfea6
                                                   ``drc``, record 22 of 22; own checks pass but
                                                   the IR sum (3.92% and 4.28%, pending)
``make LEVEL=hiz_pair handoff``      07:05   66 GB 13 of 13 checks: abstract with 169 feed points,     9e8dfea6
                                                   90 and 146 arcs a corner within the bounds, netlist
                                                   proof, SPEF, GDS, both SDCs, copies
==================================== ======= ===== =================================================== ==================

The pair's sign-off read the unit's report of step 3 in ``build/signoff/full`` and merged its GDS
from ``build/eco/pnr``, as the release notes give (``levels`` passed). ``git status`` in
the clone was clean after the last step.

The pair's sign-off
-------------------

.. code-block:: text

   OPEN  gatesim      0 of 24 items passed, 255 s
           fail synth/test=workload: fails from ones: %Error: cull_regs.sv:174: Assertion failed in
           hiz_pair_tb.dut.u_u_odd.u_regs.unnamedblk3: 'assert' failed.
   OPEN  drc          3 of 4 items passed, 1869 s
           fail rule/M4.W.3: 1634 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       3 of 3 items passed, 327 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN hiz_pair (not signed off): 28 passed; open: gatesim, drc; not applicable: lock, frozen, antenna, rebuilt

Every recorded figure equals run 038's (setup +15.1 ps at func SS, hold +3.2 ps at FF,
153.15 mW). The own checks that ``make signoff`` runs after sign-off gave the same results as in
run 038: flat timing in both modes at SS, TT and FF (setup +12.9 ps at func SS), flat skew 61.1
ps, clock-path slew 59.9 ps at SS, idle ratio 9.8% (estimate), all 1,634 markers on the SRAM
pins, and the IR sum at 3.92% and 4.28% on its 'tool:' row, the one check that failed.

Open at the pair, each a row in ``signoff/pending``:

* ``drc``, M4.W.3 (tool): every marker on the SRAMs' M4 pins inside the units.
* The IR sum of the levels (tool): 3.92% (VDD) and 4.28% (VSS), an upper bound.
* ``gatesim``: every item fails from the all-ones start on the COUNT_HOLD check of the locked
  metal-change patch, and passes from its random starts.

Notes
-----

* The first two steps took about twice as long as in run 037. CI ran on a clone of the same
  commit beside step 1 (22.6 minutes, passed); the rest of the difference was not traced.
* Step 4 ended at 07:17. The hand-off (step 5) was started by hand at 07:05, beside step 4's
  last own checks (the flat sessions and the IR sum), to save time; it reads only the final
  layout and the unit's views, which step 4 did not change. The driving script was stopped
  before it, so step 5's free space was read by hand, and step 4's, which the script writes at
  the step's end, was not kept.
* Each step's verdict and make's errors were read from its log.

What was not run in the clone: ``make LEVEL=hiz_pair checks`` on its own after the hand-off
(step 4's ``make signoff`` had run the same checks on the same layout), the top checks of any
level, and ``make LEVEL=hiz_pair release``, which the release bars would refuse on the pair's
pending rows (design review, J2). The pair's top check passed on the same layout in the working
build (run 038).

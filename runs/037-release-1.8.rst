037: release 1.8 from one clean clone
=====================================

Stage: a fresh clone of commit 0f1ef54 with an empty ``build/`` (a link to an empty folder under
``/var/cache``), and the steps of the release notes in their order, each started once the one
before had ended (times in UTC, 26 and 27 December). Releases 1.6 and 1.7 gave **SIGNOFF PASS** under the release bars with their
released final DEFs, the unit's whole run that the pair reads gave SIGNOFF PASS, and the pair
gave **SIGNOFF OPEN** with ``gatesim`` and ``drc`` open on their pending rows, its final DEF
equal to the recorded run 035's. The pair is delivered and not signed off.

.. image:: ../doc/images/hiz_pair/layout.png

Steps
-----

==================================== ======= ===== =================================================== ==================
Step                                 Started Free  Result                                              Final DEF sha256
==================================== ======= ===== =================================================== ==================
``make release``                     21:43   59 GB SIGNOFF PASS, 32 checks, 24 of 24 faults, record    bf4e450a, 6b8343ba
                                                   23 of 23, views built and checked, own checks pass
``make LEVEL=hiz_cull_l2 release``   22:05   51 GB SIGNOFF PASS, 30 checks, 22 of 22 faults, record    b1f55394
                                                   23 of 23, views built and checked, own checks pass
``make signoff``                     22:24   44 GB SIGNOFF PASS, 32 checks, 21 of 21 faults, record    bf4e450a, 6b8343ba
                                                   23 of 23, own checks pass
``make LEVEL=hiz_pair signoff``      22:39   39 GB SIGNOFF OPEN, 29 passed, open ``gatesim`` and       99927dda
                                                   ``drc``, record 22 of 22; own checks stop at the
                                                   clock-path slew
``make LEVEL=hiz_pair handoff``      23:37   33 GB 13 of 13 checks: abstract with 169 feed points,     99927dda
                                                   90 and 146 arcs a corner within the bounds, netlist
                                                   proof, SPEF, GDS, both SDCs, copies
``make LEVEL=hiz_pair checks``       23:50   31 GB as in step 4: 70 PASS lines, stops at the
                                                   clock-path slew (74.7 ps at SS, 71.6 ps at TT)
``make LEVEL=hiz_pair ir-sum``       00:03   32 GB FAIL as pending: 3.92% (VDD), 4.28% (VSS)
==================================== ======= ===== =================================================== ==================

The pair's sign-off read the unit's report of step 3 in ``build/signoff/full`` and merged its GDS
from ``build/eco/pnr``, as the release notes give (``levels`` passed). ``git status`` in the
clone was clean after the last step.

The pair's sign-off
-------------------

.. code-block:: text

   OPEN  gatesim      0 of 24 items passed, 142 s
           fail synth/test=workload: fails from ones: %Error: cull_regs.sv:174: Assertion failed in
           hiz_pair_tb.dut.u_u_odd.u_regs.unnamedblk3: 'assert' failed.
   OPEN  drc          3 of 4 items passed, 815 s
   PASS  slack        36 of 36 items passed, 1229 s
   PASS  ir           2 of 2 items passed, 1659 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 183 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN hiz_pair (not signed off): 29 passed; open: gatesim, drc; not applicable: frozen, antenna, rebuilt

Every figure equals run 035's record (setup +16.3 ps at func SS, hold +4.5 ps at FF, 153.09 mW,
5,788 synthesized cells). Of the pair's own checks, flat timing passed in both modes at SS, TT
and FF (setup +14.8 ps at func SS, u_even into the pair; hold +6.9 ps at FF), flat skew 65.8 and
56.1 ps, the scan shift, four-state, idle-ratio (9.7%, estimate), layer, grid-share, feed,
SRAM-marker and abstract checks passed, and the clock-path slew failed as its pending row says
(74.7 ps at SS and 71.6 ps at TT at ``clkbuf_3_0_0_clk/A``).

Open at the pair, each a row in ``signoff/pending``:

* ``drc``, M4.W.3 (tool): 1,688 markers, all on the SRAMs' M4 pins inside the units.
* The IR sum of the levels (tool): 3.92% (VDD) and 4.28% (VSS), an upper bound, with 1.13% and
  1.40% at the units' pin nodes in sign-off's voltage file.
* ``gatesim``: every item fails from the all-ones start on the COUNT_HOLD check of the locked
  metal-change patch, and passes from its random starts.
* Clock-path slew at one input of the pair's tree (74.7 ps at SS).
* The top check, on one port (``prim_data[23]`` hold, 6.6 ps optimistic on the views), run in
  the working build on run 035's views after the check's flat side was mended (commit aa2975a),
  not in the clone.

Notes
-----

* The pair's ``make checks`` stops at its first failing check, which is the clock-path slew, so
  the IR sum after it was run on its own in the clone (``make LEVEL=hiz_pair ir-sum``).
* Each step's verdict and make's errors were read from its log.

What was not run in the clone: ``make LEVEL=hiz_pair release``, which the release bars would
refuse on the pair's pending rows (design review, J2), and the top checks of any level.

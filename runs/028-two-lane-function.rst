028: function checks of the two-lane level
==========================================

Stage: sign-off's function checks at ``hiz_cull_l2`` on commit 7d76254, with the level's new
sign-off configuration (``signoff/hiz_cull_l2.toml``) and planted faults
(``signoff/hiz_cull_l2.faults.toml``) in the work tree. The sources were made by ``make
LEVEL=hiz_cull_l2 eco-src``, and the checks ran as

.. code-block:: text

   signoff run signoff/hiz_cull_l2.toml --only lock,design,bench,coverage,mutants \
     --out build/hiz_cull_l2/ci/function

in 1 minute 48 seconds. Every check passed, so the pending list gained no row for the level.
``signoff validate`` and ``signoff lock`` passed on the configuration before the run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        15 of 15 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  mutants      2 of 2 items passed, 106 s
   figures: bench_lanes=2 bench_reload_cycles_per_tile=64 bench_tests_per_kcycle_reload=1717.1
            bench_power_from_ns=558.74 bench_power_to_ns=3296 bench_tests_per_kcycle=2000
            bench_cull_latency_cycles=10
   SIGNOFF PARTIAL hiz_cull_l2 (not signed off): 5 passed

   lines     100 % (at least 90), 678 of 678 covered
   branches  100 % (at least 90), 251 of 251 covered
   all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
     survivor 5 (all): src/rtl/hiz_cull.sv:392: u_writer.wr_read[0] stuck at 1 in 'wr_read != 4'd0'
     survivor 97 (control): src/rtl/hiz_cull.sv:392: 'wr_book != 4'd0' inverted, in the logic
       of bank_request

The four-lane column below holds the figures recorded in ``runs/signoff.csv`` (run 026) and
run 027's coverage and mutants. The goals check did not run, so the level's bounds were
compared with these figures by hand. The tile-test figure counts every lane, so the goal
divides 2,000 by the two lanes.

=================================== ====================== ================ ================
Figure                              Limit at hiz_cull_l2   hiz_cull_l2      hiz_cull, 1.6
=================================== ====================== ================ ================
Lanes                               exactly 2              2                4
Tile tests per 1,000 cycles         at least 1,000 a lane  2,000            4,000
Tile tests per 1,000 cycles, reload                        1,717.1          3,414.4
Cycles per reloaded tile            at most 64             64               64
Primitive accepted to allocation    at most 12 cycles      10               9
Lines covered                       at least 90%           100% of 678      100% of 673
Branches covered                    at least 90%           100% of 251      100% of 247
Mutants caught, all                 26 of 30               29 of 30         29 of 30
Mutants caught, control             14 of 20               19 of 20         19 of 20
=================================== ====================== ================ ================

The tile-test figure meets its bar exactly. The workload run fails on any count other than one
test per lane and cycle over its 1,500-cycle window, so the bench and the limit agree.

Survivors
---------

The draw comes from each expression's text, and the two survivors are release 1.5's (run 025)
on the same line. Both change only ``bank_request``, which drives nothing but the enable of the
banks' clock gate. With ``wr_read[0]`` stuck at 1 the gate never closes. With the booking term
inverted the gate opens in every cycle without a booking and is left to the other terms in a
booking cycle, and no locked run shows an effect of that. A gate that is open too often costs
power and changes no port. The bench's idle watch reads the SRAMs' enables, which stay low at
idle whatever the gate does, so it cannot see either mutant.

The RTL's idle assertion (``hiz_cull.sv:399``) catches both at this level too. Each was applied
by hand to a copy of the level's sources, and ``signoff run --only bench`` failed 11 of 11 runs
on that assertion for each. Sign-off draws and judges mutants without assertions, so they stay
survivors within the bars. The equivalent mutant (``rld_reduce.sv:107``, ``stage1_valid``
stuck at 1 as the load condition of ``stage2_high``) was proved to change no output and
replaced.

The draw puts no mutant on the lines that ``COUNT_HOLD`` added, so release 1.6's 21 hand-made
mutants of those lines (run 026) were run on the level's sources. ``make eco-mutants`` names
the four-lane configuration, so its script was called with the level's files:

.. code-block:: text

   python3 scripts/eco_mutants.py --source build/hiz_cull_l2/src \
     --design levels/hiz_cull_l2/design.json --config signoff/hiz_cull_l2.toml \
     --work build/hiz_cull_l2/eco_mutants --jobs 1 eco/mutants/*.patch

All 21 were caught (``eco mutants: 21 of 21 caught``). The 15 mutants of the counters' hold
gates each failed first on the exact-rule assertion (``cull_regs.sv:174``), the stuck-at-0 ones
only in the cases run. The other six failed on the bench's register reads.

Reach of the locked bench with two lanes
----------------------------------------

The bench and its cases are release 1.6's and are locked. With two lanes a 2 x 2 box takes two
walker cycles, which changes what some runs reach:

- The booking-hold sweep of the interlock run moves the last beat over 8 offsets. With four
  lanes a box takes one cycle, so that is one period of its 8-box sequence. With two lanes the
  period is 16 cycles, and the sweep covers half of it. The ``booking_late`` fault still fails at this level, first in the
  workload run on the lane-read assertion of ``sum_bank.sv``, as it does at four lanes.
- The workload probes latency in its 2 x 2 stream only with four lanes. With two, the 10
  cycles come from the 48 isolated primitives of up to four tiles at the end of the run. The
  latency of a stream offered at the tile-test rate rests on ``make latency-stream``, which
  was not run here.
- The fifth write-data bit is a register of the RTL at this level. Its load enable cannot be
  seen at ports that keep write data stable through wait states, and the gate-level fault that
  covers it at release 1.6 has no counterpart here, because this level has no gate-level patch.

Planted faults
--------------

The level's faults file carries release 1.6's twelve RTL faults, the synchronizer fault and the
four-state, stale pass owner, scan, layer, skew and hand-off faults, each on the level's paths
and make targets. Every RTL patch applied to the level's sources. The metal-change faults are
left out, since this level uses no spare and has no gate-level patch.

The fifteen faults that need no layout were judged by ``signoff run --only crossings,faults`` on
a copy of the project with the level's sources, netlist and kit. In place of a routed DEF, that
copy held the linked, unplaced netlist, written by the same link script as the
``sync_stage`` fault. All fifteen were caught, 12 of them by the bench:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 26 s
   PASS  faults       15 of 15 items passed, 141 s
   pass sync_stage | caught by crossings:synchroniser/u_ahb.req: u_ahb.req to u_req_sync.stage1:
        stage 1 of 2 (u_req_sync.stage1) must feed one flip-flop of its own clock and nothing else
   pass four_state_ready_reset | the command exited with 2 and printed 'FAIL four-state reset: 2 faults'
   pass pass_own_unqualified | the command exited with 2 and printed 'FAIL stale pass owner'
   pass writer_stall | caught by bench:run/test=interlock: writer stall, beats 24 cycles late:
        STALLS 2 for one reload under a window on the written tile, expected 3

The scan fault was tried by hand on the placed netlist, since the level has no routed one yet.
``make LEVEL=hiz_cull_l2 scan-shift SCAN_NETLIST=build/hiz_cull_l2/pnr/place.v`` passed (16
chains, 4,775 scan flops, longest chain 315), and after ``move_scan_input.py`` it printed
``FAIL scan shift: 16 chains, 4775 scan flops, longest chain 315, 2 faults``.

Not run
-------

- The layer and skew faults need the level's routed DEF, GDS and clock reports, and the three
  hand-off faults run only under the release bars on the level's views. None of them has run at
  this level.
- gatesim, the logic, timing and layout groups, goals and the full faults check wait for the
  level's first full pass.

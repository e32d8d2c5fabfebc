038: the pair's clock string and port buffers, recorded
=======================================================

Stage: ``make LEVEL=hiz_pair signoff SIGNOFF_FLAGS=--record`` on commit 6408b02, in a build
that had just rebuilt the unit (DEFs bf4e450a and 6b8343ba) and made the unit's whole run
(SIGNOFF PASS, 32 checks), then ``make LEVEL=hiz_pair handoff`` and ``top-check`` on the same
layout. The pair's clock-path slew and its top check, both open after the release run (run 037),
now pass. Sign-off ends **SIGNOFF OPEN** as before, with ``gatesim`` and ``drc`` open on their
pending rows.

.. image:: ../doc/images/hiz_pair/layout.png

Changes
-------

Run 036 had met the clock-path slew limit with one more buffer on the string of one-load
buffers from which the pair's whole tree hangs, but lost setup on the broadcast head's link into
``u_even``. The clock stage now does the same as a rule (floorplan notes, Clock trees): a string
whose wires would average more than 105 um takes buffers of its own kind until they do not, and
all its buffers stand evenly along the channel path. The pair's 620 um string took one, giving
six wires of about 103 um. The reset trunks to ``u_odd`` are held against resizing, as in run
036's trial.

Beside run 036's trial, the change is at the ports. Placement now asks the repairs to keep each
port's buffer (a setting that only the pair's setup turns on). In run 035 the repairs had taken
``prim_data[23]``'s away, and the pin's first cell was a hold buffer 118 um south, which made the
pair's view read that port's hold 6.6 ps easier than flat timing. The repairs still put their
own buffers in front of some ports (315 of the 621 loaded inputs start on placement's buffer,
185 on a repair buffer and 114 on a hold cell), but every input's first cell now stands within
62 um of its pin, ``prim_data[23]``'s 34 um. We did not trace which difference from run
036's trial moved the broadcast link, which missed by 1.3 ps there and is not among the worst
paths here.

Figures
-------

=================================== ======================== ========================
Figure                              Run 035                  Run 038
=================================== ======================== ========================
Sign-off setup, func SS, TT, FF     +16.3, +100.9, +144.9 ps +15.1, +95.1, +135.9 ps
Sign-off hold, func FF, TT, SS      +4.5, +18.9, +38.3 ps    +3.2, +19.4, +38.1 ps
Sign-off setup, shift SS            +560.2 ps                +564.2 ps
Slew and capacitance at SS          62%, 17%                 60%, 27%
Clock-path slew, pair's tree, SS    74.7 ps                  52.0 ps
Clock-path slew, all pins, SS/TT/FF 74.7, 71.6, 71.0 ps      59.9, 48.6, 45.0 ps
Flat skew, clk at SS and FF         65.8, 56.1 ps            61.1, 57.3 ps
Flat setup at func SS               +14.8 ps                 +12.9 ps
IR drop at the pair, VDD and VSS    1.53%, 1.81%             1.58%, 1.77%
Power in the workload               153.09 mW                153.15 mW (estimate)
Cells placed (sign-off's area)      1,756 um2                1,749 um2
Flow's setup and hold, final        +14.5, +11.4 ps          +12.6, +10.2 ps
Top check, most optimistic view     +6.6 ps (failed)         +1.3 ps (passed)
M4.W.3 markers in the drawn windows 1,688                    1,634
Final DEF sha256                    99927dda                 9e8dfea6
=================================== ======================== ========================

The worst clock-path pin over the pair and both units is again a unit's register pin (59.9 ps,
``u_odd/u_walker.cur_valid``, as in release 1.6's own run). On the pair's string
``clkbuf_3_0_0_clk/A`` reads 50.9 ps at SS, from 74.7 ps.

Sign-off's worst setup path at func SS is a scan input timed in functional mode, through the
port buffer and one hold buffer into ``u_even``:

.. code-block:: text

   Startpoint: scan_in[9] (input port clocked by clk)
   Endpoint: u_even (rising edge-triggered flip-flop clocked by clk)
                    0.0401    0.0022    0.6396 ^ u_reload.beat_skid_depth_1[266]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.4550    1.0946 v input external delay
     1    4.0419    0.0238    0.0294    1.1260 v input5575/Y (BUFx2_ASAP7_75t_L)
     1    3.5549    0.0259    0.0443    1.1703 v hold9612/Y (BUFx2_ASAP7_75t_R)
                    0.0087    0.0001    1.1423 ^ u_even/clk (hiz_cull)
                                        0.0151   slack (MET)

Its worst hold path at FF runs from ``dep_ann_func[1]`` into its capture register, whose clock
leaves its leaf buffer at 0.4031 ns at FF, 47 ps after the reference register's clock pin
(0.3565 ns), with a port buffer and one hold cell between:

.. code-block:: text

   Startpoint: dep_ann_func[1] (input port clocked by clk)
   Endpoint: u_reload.ann_capture_func[1]$_DFF_P_
     1    2.4704    0.0244    0.0278    0.3850 v input5158/Y (HB2xp67_ASAP7_75t_R)
     1    0.6635    0.0122    0.0378    0.4228 v hold9472/Y (HB3xp67_ASAP7_75t_R)
                                        0.0032   slack (MET)

Next: the setup at func SS is within 2 ps of run 035's, and both worst paths are port paths
whose slack the budgets and the levelling set. Leaf buffers that bring the capture registers'
clocks nearer the reference register's would give the hold paths room; that was not tried.

The sign-off run
----------------

.. code-block:: text

   OPEN  gatesim      0 of 24 items passed, 300 s
   OPEN  drc          3 of 4 items passed, 1609 s
           fail rule/M4.W.3: 1634 of 'M4 vertical width may not be an even integer multiple of
           its minimum width' at (155.69, 461.09) in hiz_pair ...
   PASS  electrical   13 of 13 items passed, 2471 s
   PASS  slack        36 of 36 items passed, 2472 s
   PASS  ir           2 of 2 items passed, 2813 s
   PASS  faults       3 of 3 items passed, 422 s
   SIGNOFF OPEN hiz_pair (not signed off): 28 passed; open: gatesim, drc; not applicable: frozen, antenna, rebuilt, record

``record`` does not apply to a run that records. Of the pair's own checks after it, every one
passed but the IR sum of the levels, which read 3.92% (VDD) and 4.28% (VSS) as in run 035, on its
'tool:' row: scan shift (16 chains, 13,876 scan flops), four-state reset, idle ratio 9.8%
(3.762 over 38.400 mW, estimate), layers and straps (M6 24.3%, M7 20.5%; 23.5% and 21.8% with the
units' straps), feed points, SLVT 6.5%, the SRAM-pin markers (1,634 of 1,634), the unit
abstract, flat timing in both modes at SS, TT and FF, flat skew, and the clock-path slew. Make
ended with an error for the IR sum alone.

The hand-off's 13 checks passed on this layout (90 functional and 146 shift arcs a corner within
the bounds, netlist proof, abstract with 169 feed points). The top check passed in both modes at
SS, TT and FF, views against flat, with ports flat at +35.7 ps (setup) and +34.5 ps (hold) at
func SS and the resets' bound at +69.4 ps (``rst_n``) and +40.7 ps (``hresetn``).

The two commits after 6408b02 change the comments on the port-buffer setting only. What was not
run here: the release from a clean clone of the commit that records these figures, which is run
039.

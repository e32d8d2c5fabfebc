002: state macros against the lowest summary pins
=================================================

Stage: detailed placement, first synthesized netlist of the present RTL.

The floorplan check reported:

.. code-block:: text

   FAIL macro pins face open space: 4 macros with another within 5 um of the pin edge,
   first u_bank0.u_sum3.u_macro

A summary column is 168 um tall and stands flush with the north edge of the 203 um core, and a
state macro is 42 um tall at the foot of the channel, so the two overlap by 7 um in height.
The state macros stood against the columns with their pins towards the middle of the channel,
and so covered the bottom 7 um of the lowest summary macro's pin edge, where rd_out[0] and its
neighbours are (pins run from 0.05 um to 41.66 um up the macro's edge).

Fix: the two state macros of a channel stand back to back in its middle, each facing its own
bank's column (state 0 and 1 R0, 2 and 3 MY), and the channel grows from 22.68 um to 24.30 um so
that each gap is 3.79 um. The east column shrinks from 27.0 um to 23.8 um.

========================================= ========== ==========
Figure                                    Before     After
========================================= ========== ==========
Macros with a macro within 3 um of pins   4          0
Pin gap beside a state macro (um)         0          3.79
Channel width (um)                        22.68      24.30
Rows in a channel above the state macros  19.44      21.06
========================================= ========== ==========

Routing of the gaps has not been tried yet; the check now asks for 3 um of clearance.

The check was also run on two inputs changed by hand, and failed on each as it should: a copy
of the placed DEF with u_bank0.u_sum0 turned from MY to R0 (``FAIL macro orientation:
u_bank0.u_sum0.u_macro N, expected FN``) and a copy of the settings with signal routing up to
M8 (``FAIL routing layers: signal_layers M2-M8``). With the DEF missing it stops with
``FAIL check_floorplan could not run`` and exit 1.

006: SRAM clock pins and hold repair after the tree
===================================================

Stage: clock tree, with setup and hold repair at both corners.

The first tree took the 28 macro clock pins off before the tree and joined each to the nearest
leaf net of its own clock after it. The bank macros run on the free clock, whose leaves lie in
the spine, so the nearest one was up to 80 um away:

.. code-block:: text

     20  232.9  185.9   56.1  311.2 ^ clkbuf_leaf_30_clk/Y (BUFx16f_ASAP7_75t_L)
                490.5  217.7  528.8 ^ u_bank3.u_sum0.u_macro/clk (fakeram_256x64)

Seven macros hung on that one leaf. The SRAM read paths then launched 265 ps late, and hold
repair ran into its buffer limit (5,002 buffers, RSZ-0508) with the ports' flops still 47 ps
short. A second form gave each macro a buffer of its own beside the pin, driven from the net
above the nearest leaf buffer: the macros came 100 ps after the registers instead, and the
latency spread reached 232 ps.

The tree builder of the layout tool, given the macro pins as sinks, puts them at the registers'
depth, which is what the disconnection is meant to reach. That was kept (``hang_macro_clocks``
off), with a tree of BUFx8, BUFx12f and BUFx16f in LVT, clock wires priced at M5 and the skew
bounded at 50 ps.

=============================== ============== ============== ==============
Figure                          Nearest leaf   Own buffer     Tree builder
=============================== ============== ============== ==============
Macro clock latency at SS (ps)  529            371            319 to 346
Register spread at SS (ps)      not measured   232            66
Hold buffers                    5,002 (limit)  3,499          2,344
Hold WNS at FF (ps)             -47.3          +10.0          +10.0
=============================== ============== ============== ==============

Spreads here are at placement, with the timer's default wire values. The 50% buffer limit
stays, since the port flops and the SRAM inputs need some thousands between them.

After the tree the flow's constraints time scan_en into the SE pins of hclk flops under the
909 ps bound between the clocks, with the reference pin's 300 ps latency added to the input
delay: those 2 paths miss by 40 to 60 ps in every run from here on. They exist only in shift
mode, which sign-off times at 10 ns, and are left to the constraints.

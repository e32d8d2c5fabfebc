008: first sign-off run on the routed design
============================================

Stage: routed and filled design of run 007; sign-off's slack, electrical and routing groups.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 78 s
   FAIL  slack        33 of 36 items passed, 88 s
     fail hold/shift/SS: -0.21303 ns (at least 0), hresetn to u_ahb_reset_clk.stage1$_DFF_P_/D;
          21 of 13130 endpoints miss, by 0.8883 ns in all
     fail hold/shift/FF: -0.13725 ns (at least 0), ... 93 of 13130 endpoints miss
   FAIL  electrical   12 of 13 items passed, 88 s
     fail port_buffers: 25 ports meet logic with no buffer or pad between: ahb_haddr[0],
          ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[3] and 20 more

Functional mode met setup and hold at all three corners (setup +21.7 ps at SS). The flow put no
buffer on the ports, and the AHB inputs that synthesis had left unbuffered drove logic directly.

Fix: ``buffer_ports`` in placement, before repair. The second run of the same groups passed
electrical (13 of 13) and routing, with functional setup at +32.0 ps.

The shift-mode hold misses are not the layout's. In shift mode the constraints bound neither the
crossings between clk and hclk nor the reset inputs, which the functional constraints bound with
a maximum delay and no hold check. The misses at FF are the held AHB request fields into the
core's registers (u_ahb.req_write into u_regs.count, 52 endpoints; u_ahb.req_index into
u_regs.rdata, 30; req_wdata, 7), the request toggle into its synchronizer, and the three reset
synchronizers' first stages. The flow times functional mode only, so it does not pad them.

========================== =========== ===========
Figure                     Run 007     Run 008
========================== =========== ===========
port_buffers               25 ports    0
Setup slack, func SS (ps)  +21.7       +32.0
Hold slack, func FF (ps)   (passed)    +11.0
Hold slack, shift SS (ps)  -213        -178
========================== =========== ===========

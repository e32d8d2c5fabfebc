012: lane count from the first synthesis and placement
======================================================

Stage: synthesis and placement of the complete RTL with four lanes.

The lane count is the one parameter that moves the block's size, and the plan sets it from the
count at the first synthesis, grown by what placement adds, to come nearest 50,000 placed
instances. The first complete synthesis gave 20,534 cells with four lanes (24 macros
included), and its placement 22,522 (run 004). Synthesis of the cull path alone gave 13,861
cells with four lanes and 10,283 with two, so the block with two lanes would stand near 17,000
cells.

=============================== ============ ============
Figure                          Two lanes    Four lanes
=============================== ============ ============
Cull path, synthesized          10,283       13,861
Block, synthesized              about 17,000 20,534
Block, placed (run 004)         not built    22,522
Block, routed (run 013)         not built    28,416
=============================== ============ ============

Four is the largest count that the plan allows and the nearest to 50,000, so the block is
built with ``LANES = 4``. It stays well under the estimate because the units came out smaller
than planned. A lane needs one adder per quadrant after the tile origin, since the extremes of
a linear plane over a quadrant lie at the corner that the slopes' signs pick (about 1,700 cells
a lane against 5,500 planned), and the reduction tree, queue and retire stage are also below
their budgets. No logic was added to reach the estimate.

The two-lane mapping (lane ``c[0] ^ y[0]``) stays in the RTL, and the floorplan's shared
channels serve it, but it is not built or tested here (the testbench cannot set the parameter).

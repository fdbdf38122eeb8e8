Run r08: clock-tree depth
=========================

Run r07 missed the insertion delay and skew limits (the clock check on the
routed database reads 2.98 ns of nominal insertion and 0.75 ns of skew at
slow), and its idle power is 17.9% of full load. This run looks for the cause
on the placed database of r07 and tries the builder's two distance settings.

Cause
-----

Every clk flip-flop sits behind a clock gate, and most behind two: a unit
gate and one of the 96 gates that synthesis infers. The builder grows a tree
of three to five buf_16 levels under each gate, so the deepest registers (the
spectral unit's) arrive at about 2.75 ns nominal at slow after placement,
before any routing. Registers behind one gate only are then padded by chains
of up to seven buf_16 delay buffers at the root (``delaybuf_170`` to
``delaybuf_177`` ahead of ``clkbuf_leaf_0_clk``, 1.1 ns). Such a chain feeds
a leaf that also drives gates with deeper trees, so the flow's trim step
cannot remove it, and after routing those registers are the latest of all
(``cross_rdata[59]``, 2.96 ns). The padding chains toggle on every cycle
ahead of all gates: they are most of the 4.5 mW that the tree spends at idle.

The flow's own report under-reads the tree by about 0.1 ns after placement
(2.666 against 2.753 ns by the check), since it loads both corners in one
session and takes the midpoint of the derated arrivals.

Trial
-----

``clock_tree_synthesis`` with a sink cluster diameter of 100 µm and 150 µm
(50 in r07) and 400 µm between trunk buffers (200 in r07), the rest of the
tree stage as in r07, four threads, on r07's placed database:

==========================  ===============  ===============  ===============
Flow's figures at slow      r07              100 µm, 400 µm   150 µm, 400 µm
==========================  ===============  ===============  ===============
Insertion, every sink       2.201-2.666 ns   2.003-2.646 ns   2.003-2.646 ns
Skew                        0.465 ns         0.642 ns         0.642 ns
Setup WNS after repair      -0.498 ns        -0.419 ns        -0.410 ns
==========================  ===============  ===============  ===============

Neither setting shortens the deepest branch, and both spread the SRAM
clocks further, so the flow keeps r07's settings. The tree needs fewer levels
under the gates, or fewer gates in series, which is open.

Run r25: release 1.2's layout under the clock check at sign-off capacitance
===========================================================================

Run r25 rebuilds release 1.2's layout and measures its clock tree again with
the clock check of commit ad9c117, which reads the sign-off run's SPEF of
each corner instead of extracting at nominal capacitance.

The clock check used to extract with the kit's nominal rules at every
corner, while sign-off, the ECO stages and the delivered views scale the
extracted capacitance by 1.12 at slow and 0.88 at fast through the SPEF's
C_UNIT. The README's clock figures of release 1.2 (2.401 ns insertion and
0.554 ns skew at slow) were therefore taken at 1.00 times the capacitance
that sign-off times at. The check now reads build/signoff/parasitics, prints
the scale from each file's C_UNIT and fails when it is not the corner's.

How it ran
----------

``make finish views`` from a clean checkout of commit 9e00e93, whose layout
inputs are release 1.2's, at 8 threads with an empty build folder (114
minutes to the views). Every stage figure of run r23's record came out the
same: 39,005 logic cells, the ECO rounds reading -1.920, -0.008, +0.074 and
+0.080 ns of setup at slow, and the fanout stage splitting the one net
``clknet_0__32353_``. Then ``signoff run signoff/pcc.toml --only parasitics
--out build/signoff-parasitics`` extracted the three corners' SPEF files
(PARTIAL, parasitics passed), and ``scripts/clock_tree_check.sh --spef-dir
build/signoff-parasitics/parasitics build/pcc/6_final.odb`` measured them.
The check of commit 9e00e93 ran on the same database at slow and fast for
the comparison. No whole sign-off ran on this layout.

Result
------

=========  =======  ===================  ===========================  ==============
Corner     Clock    Nominal C (old       Sign-off SPEF (new check):   Mean arrival,
                    check): insertion    insertion / skew (ns)        new check (ns)
                    / skew (ns)
=========  =======  ===================  ===========================  ==============
slow       clk      2.401 / 0.554        2.491 / 0.600 (C × 1.12)     2.206
slow       cfg_clk  0.921 / 0.061        0.936 / 0.062                0.904
typical    clk      1.659 / 0.450        1.659 / 0.450 (C × 1.00)     1.417
fast       clk      1.222 / 0.386        1.173 / 0.358 (C × 0.88)     0.960
=========  =======  ===================  ===========================  ==============

The new check's lines at slow::

    clock_check: slow, parasitics from slow_1p08V_125C.spef, capacitance times 1.12 (*C_UNIT 1.12 PF)
    clock_check: slow, clk: 8 SRAM clock pins arrive from 1.891 to 2.041 ns
    clock_check: slow, clk: 4913 flip-flop clock pins arrive from 2.042 to 2.491 ns
    slow    clk      4913   8      2.206    1.891        2.491         0.600    PASS

At the slow corner's capacitance the skew is 0.600 ns against the limit of
0.6 ns: the check's comparison passes, so the margin is below 0.5 ps. The
earliest sink is the clock pin of u_mem_ref, the latest
u_mem_work0.wdata_q[15]/CLK, twelve cells below the clk port behind the work
bank's clock gate. That register is not on the net that the fanout stage
splits. The mean arrival at slow is 2.206 ns, the figure that the integration
guide took from run r22's sign-off, since both are now taken on the same
parasitics.

The same check on the routed database before the ECO rounds, with the
routing stage's own slow SPEF (also scaled by 1.12), read 0.678 ns of skew
at slow. The ECO rounds and the fanout stage bring it to 0.600 ns.

What it leaves
--------------

Release 1.2 meets the insertion and skew limits at every corner on sign-off
parasitics, but with no skew margin at slow, so a chip team that balances
against it has none either. The tree-stage split of trial r24, built again
from a clean checkout as run r26, gives 0.506 ns at slow on the same
parasitics, and its layout is taken for release 1.3.

The tree stage and the global-route repair still estimate wire parasitics
from the kit's nominal per-layer values, not scaled to the slow corner, so
the tree is balanced on a lighter load than the one it is signed off at. No
run has tried balancing at the scaled load.

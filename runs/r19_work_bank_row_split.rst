Run r19: clock nets split at the work-bank row, three ECO rounds
================================================================

Run r19 is one ``make signoff`` from a clean checkout of commit 213d0bc at 8
threads, about 125 minutes in all. It adds two changes to run r17's commit,
each aimed at a cause that run r17 or run r18 showed:

- Each clock net with sinks on both sides of the work-bank row gets a buf_16
  in the north street for its far side before the tree is built, so the
  builder grows that side's tree from there. In run r18 one branch of the
  always-on tree ran from south of work bank B to a leaf north of it and back
  (0.70 and 0.66 ns on two wires at slow), and in run r17 leaf nets joined
  wrapper registers on both sides of a bank. Nine nets were split.
- The ECO leaves out sg13g2_buf_1, and a third round runs after the second.
  In run r17 a buf_1 that the first round's fanout repair put in drove a
  rerouted net of 0.36 pF at 2.3 ns of slew, and the second round saw the
  layout 0.27 ns worse than the first had.

Two runs that carried the ECO change alone on r17's placement, and both
changes on r18's, were stopped before routing to free the machine for this
one.

Results
-------

=====================================  ====================  ====================
Figure                                 Run r17               Run r19
=====================================  ====================  ====================
Setup at slow                          -0.477 ns, 34 ep.     -0.037 ns, 3 ep.
Hold at fast                           -0.051 ns, 2 ep.      +0.021 ns
Clock-pin slew at typical              764 ps, 20 pins       126 ps (pass)
Port-register skew at slow             0.727 ns              0.261 ns (pass)
Insertion / skew at slow (own check)   3.228 / 0.985 ns      3.045 / 0.482 ns
Insertion / skew at typical            2.295 / 0.838 ns      2.058 / 0.416 ns
Insertion / skew at fast               1.756 / 0.750 ns      1.489 / 0.368 ns
SRAM pins over a limit                 none                  2, by 0.1 ps and 0.6 fF
Other pins over a limit                3                     none
=====================================  ====================  ====================

The command's clocks check passes, and the project's clock check passes at
typical and fast. At slow the skew passes and the insertion delay misses by
0.35 ns. The tree stage placed the registers within 2.63 to 2.75 ns at slow,
and extraction moves them to 2.7 to 3.05 ns, so the chains that balance the
tree to its latest branch now set the insertion delay. The latest branch at
the tree stage is a split one, which crosses the street to the far side.

::

    slow    clk      4913   8      2.563        3.045         0.482    FAIL    extract     u_mem_coef.u_macro/A_CLK  u_mem_cross.wdata_q[9]/CLK
    typ     clk      4913   8      1.642        2.058         0.416    PASS    extract     u_mem_coef.u_macro/A_CLK  u_mem_cross.wdata_q[9]/CLK
    fast    clk      4913   8      1.121        1.489         0.368    PASS    extract     u_mem_coef.u_macro/A_CLK  u_mem_cross.wdata_q[9]/CLK

The ECO rounds saw the routed layout at -1.507 ns, then -0.412 ns after the
first round and -0.610 ns after the second, whose fanout buffer (now
sg13g2_buf_2) on the test port's write data drove a rerouted net of 0.40 pF.
The third round repaired it, and sign-off reads -0.037 ns on three
endpoints (``cross_rdata[1]`` to ``u_spectral.cross_sum_i[32]`` the worst).
Each round still sizes its repairs on estimated wires.

The two SRAM pins over their limits are ``u_mem_cross`` ``A_DIN[51]`` at
0.5953 ns of slew against 0.5952 ns and ``u_mem_work1`` ``A_DOUT[49]`` at
64.56 fF against 64 fF, both at slow.

The run's own ``rebuilt`` check failed, because the committed views were
still those of run r17. Release 1.0 commits this run's views, and the rerun
at that commit is recorded below.

Release 1.0
-----------

Release 1.0 is commit 19909f1, which adds to 213d0bc the documents, records,
pending rows and the abstract LEF and Liberty models that run r19 wrote, and
changes no stage's inputs. In the same checkout, ``make signoff`` at 19909f1
found every stage up to date and reran the sign-off script. The command
compared the committed views with the rebuilt ones and passed ``rebuilt``,
and with the pending rows of run r19 its verdict was SIGNOFF OPEN with 27
checks passed and slack, electrical and record open::

    signoff: SIGNOFF OPEN pcc (not signed off): 27 passed; open: slack, electrical, record; not applicable: lock, frozen, levels, faults (exit 0)

The project's scan shift, four-state reset, idle power (13.0% at slow) and
floorplan checks passed, the clock check stayed open on its pending row, and
the script ended ``SIGNOFF SCRIPT DONE``.

The views were read once as a new user would, in a fresh OpenROAD session:
the kit's technology and cell LEF, ``pcc.lef``, the slow cell Liberty and
``pcc_slow.lib``, with a top that puts flip-flops on ``ref_valid``,
``res_valid``, ``cfg_req`` and ``cfg_ack`` and both clocks on ports. It
loaded and linked without a warning. With propagated clocks and no chip
tree, the reports read:

=============================  ======  ===========  ==========
Path                           Clock   Setup (ns)   Hold (ns)
=============================  ======  ===========  ==========
flip-flop to ref_valid         clk     +9.00        -1.47
res_valid to flip-flop         clk     +4.16        +4.01
flip-flop to cfg_req           cfg     +19.83       not read
cfg_ack to flip-flop           cfg     +18.18       not read
=============================  ======  ===========  ==========

The hold miss into the block is the block's own clock insertion (2.9 ns at
slow), which the chip's tree must match. The test top and its script are not
kept in the repository.

Run r17: sign-off with the root-cluster tree
============================================

Run r17 is one ``make signoff`` from a clean checkout of commit 7af7cb4 at 8
threads, 104 minutes from synthesis to the end of the sign-off script. It is
the first full run of the root-cluster clock tree (run r15) and of the ECO
that reads a SPEF for each corner (run r14). The sign-off script ended
``SIGNOFF SCRIPT DONE``, and the command's verdict was SIGNOFF OPEN with 25
checks passed and slack, clocks, electrical, rebuilt and record open.

Results
-------

=====================================  ====================  ====================
Figure                                 Run r13               Run r17
=====================================  ====================  ====================
Setup at slow                          -0.542 ns, 49 ep.     -0.477 ns, 34 ep.
Hold at fast                           +0.008 ns             -0.051 ns, 2 ep.
Capacitance over limit                 7 pins                3 pins
Slew over limit                        1 SRAM pin            none
SRAM pins over a limit                 2                     none
Clock-pin slew at typical              492 ps, 23 pins       764 ps, 20 pins
Port-register skew at slow             0.502 ns              0.727 ns
Insertion / skew at slow (own check)   2.794 / 0.741 ns      3.228 / 0.985 ns
Insertion / skew at typical            1.927 / 0.587 ns      2.295 / 0.838 ns
Insertion / skew at fast               1.424 / 0.487 ns      1.756 / 0.750 ns
Idle power at slow                     19.0%                 14.0% (pass)
Idle power at typical                  19.4%                 14.2%
=====================================  ====================  ====================

Idle standard-cell power is 3.611 mW against 25.879 mW at full load at slow,
which passes the limit of 15%. The signoff command measured 40.8 mW for the
workload at typical, 12.9 mW of it in the clock network.

Clock tree
----------

The tree stage had placed every register between 2.31 and 2.49 ns at slow.
On the extracted layout the mean arrival is 2.66 ns, and most registers lie
between 2.5 and 2.8 ns, so extraction adds about 0.25 ns to the estimate.
The latest registers are the wrapper registers of the north-row SRAMs:

::

    slow    clk      4913   8      2.243        3.228         0.985    FAIL    extract     u_mem_cmp.u_macro/A_CLK  u_mem_auto.wdata_q[11]/CLK

Their leaf nets join registers on both sides of a work bank, in the channel
north of it (y about 1,090 µm) and south of it (y about 820 µm), because
global placement put some of a wrapper's registers on each side. A leaf
wire cannot cross the bank, so it detours round its end, up to 800 µm, and
its registers see up to 764 ps of slew at typical and arrive 0.4 to 0.7 ns
late. The SRAM wrapper placement of run r16, which packs those registers in
front of their pins, removes the straddle, and the runs that carry it show
its effect.

Setup and hold
--------------

The worst setup path, ``u_spectral.factor_q[5]`` to ``high_sum_q[6]``,
starts at a register that drives 0.36 pF. The first ECO round saw the
routed layout at -1.594 ns and the second at -1.867 ns, because a fanout
buffer (sg13g2_buf_1) that the first round put in drove a rerouted net of
0.36 pF at 2.3 ns of slew. The ECO sizes its repairs on estimated wires, and
nets rerouted round an SRAM load them far more. The two hold misses are scan
and data inputs of ``u_mem_work0.wdata_q[31]`` and ``u_mem_cross.wdata_q[14]``
at fast (-0.051 and -0.010 ns).

The 34 setup misses, read from the flow's timing of the final layout on the
views' SPEF, end on spectral-unit registers (16 ``cross_term_i``, 13
``replica``, 3 more in the carry and conjugate logic) and on two bits of the
rotator's phase. None ends on a clock gate's enable or an SRAM pin.

Not run or not checked
----------------------

The committed views did not exist yet, so ``rebuilt`` could not compare
them. The DRC extra deck and density rules are not run, as in every run.

First release candidate
-----------------------

Commit 8cef390 was named release 1.0 until run r19 gave a better layout. It adds to 7af7cb4 the records, the pending
rows and the abstract LEF and Liberty models that run r17 wrote. In the same
checkout, ``make signoff`` at 8cef390 found every stage up to date, built the
views again from the same database (unchanged) and reran the sign-off
script. The command then compared the committed views with the rebuilt ones
and passed ``rebuilt``, so its verdict was SIGNOFF OPEN with 26 checks passed
and slack, clocks, electrical and record open, every figure as above.

The views were read once as a new user would, in a fresh OpenROAD session:
the kit's technology and cell LEF, ``pcc.lef``, the slow cell Liberty and
``pcc_slow.lib``, with a top that puts flip-flops on ``ref_valid``,
``res_valid``, ``cfg_req`` and ``cfg_ack`` and both clocks on ports. It
loaded and linked without a warning. With propagated clocks and no chip
tree, the reports read:

=============================  ======  ===========  ==========
Path                           Clock   Setup (ns)   Hold (ns)
=============================  ======  ===========  ==========
flip-flop to ref_valid         clk     +8.72        -1.31
res_valid to flip-flop         clk     +4.40        +3.76
flip-flop to cfg_req           cfg     +19.84       not read
cfg_ack to flip-flop           cfg     +18.14       not read
=============================  ======  ===========  ==========

The hold miss into the block is the block's own clock insertion (2.6 ns at
slow), which the chip's tree must match. The test top and its script are not
kept in the repository.

Run r21: the new tree through four ECO rounds, release 1.1
==========================================================

Run r21 is one ``make signoff`` from a clean checkout of commit 231aad7 at 8
threads, 112 minutes in all, views included. It carries run r20's clock tree
(commit 5aff7ac) and the ECO changes that run r20 asked for: long nets bounded
at 1.0 ns of slew in the ECO, no pin swaps in its setup repair, the global
routes brought up to date before its last repair_design, and a fourth round.
Every stage up to routing repeated run r20's results exactly.

The command's verdict was SIGNOFF FAIL with 26 checks passed: slack and
record open, ``rebuilt`` failed because the committed views were still run
r19's, and ``electrical`` failed only because nothing failed under its
pending row any more (the command asks for the row to be removed)::

    signoff: SIGNOFF FAIL pcc (not signed off): 26 passed; failed: electrical, rebuilt; open: slack, record; not applicable: lock, frozen, levels, faults (exit 1)

The project's scan shift, four-state reset, clock, idle power and floorplan
checks passed.

=====================================  ====================  ====================
Figure                                 Run r19               Run r21
=====================================  ====================  ====================
Setup at slow                          -0.037 ns, 3 ep.      -0.404 ns, 32 ep.
Setup TNS at slow                      -0.044 ns             -7.572 ns
Hold at fast                           +0.021 ns             +0.021 ns
SRAM pins over a limit                 2, by 0.1 ps, 0.6 fF  none
Clock-pin slew at typical              126 ps                90 ps
Port-register skew at slow             0.261 ns              0.134 ns
Insertion / skew at slow (own check)   3.045 / 0.482 ns      2.450 / 0.382 ns
Insertion / skew at typical            2.058 / 0.416 ns      1.610 / 0.273 ns
Insertion / skew at fast               1.489 / 0.368 ns      1.137 / 0.228 ns
Idle against full load at slow         13.0%                 12.9%
Cell area                              839,677 µm²           845,392 µm²
Static IR drop                         0.09%                 0.08%
=====================================  ====================  ====================

The worst SRAM pins are now ``u_mem_twiddle`` ``A_DIN[30]`` at 0.5595 ns of
slew (limit 0.5952 ns) and ``u_mem_work0`` ``A_DOUT[15]`` at 62.64 fF
(limit 64 fF), both at slow.

ECO rounds
----------

The rounds read the extracted layout at -1.822 ns (TNS -50.3 ns), -0.425 ns
(TNS -8.2 ns), -0.430 ns and -0.409 ns. The first round drove 662 long nets
from a new buffer beside their driver (224 in run r20). The clock gate enable
that run r20 missed by 0.459 ns (``mbist_sel[2]`` to ``_69300_``) no longer
fails. From the second round on, setup repair found only sizing moves on the
remaining paths (16 cells resized in the second round) and reported that it
could not repair them.

Every endpoint that misses is a ``u_spectral.cross_term_i`` register (17,
worst -0.404 ns) or a ``u_spectral.replica`` register (15, worst -0.215 ns).
The worst path runs from ``u_spectral.high_sum_i[0]`` through about 40
gates of a multiply and carry chain (8.0 ns at slow, against 7.6 ns for the
same path in run r19), and its capture register is clocked 0.30 ns before its
launch register (2.21 against 2.51 ns at slow).

Useful-skew trial
-----------------

Each failing register had at least 1.8 ns of setup slack on the paths it
launches and 0.36 ns of hold slack at fast on its data input. A trial step,
not in the flow, put chains of sg13g2_buf_2 in front of their clock pins on
the database of the fourth round, as far as an insertion delay of 2.65 ns at
slow allowed, and rerouted the 29 changed nets (no routing or antenna
violation). On the extracted result:

- setup at slow went from -0.404 ns (32 endpoints) to -0.172 ns
  (14 ``cross_term_i`` endpoints); the ``replica`` registers were mended;
- the insertion delay at slow rose to 2.574 ns and the skew to 0.506 ns
  (typical 1.681/0.345 ns, fast 1.164/0.254 ns), still within the limits;
- three scan inputs (``SCD`` of two ``cross_term_i`` registers and one
  ``replica`` register) missed hold at fast by up to 0.006 ns, because the
  trial checked hold at the data input only.

Most of that 0.30 ns is the on-chip derate, not the tree's balance. Taken
midway between early and late, the two clock pins arrive at 2.248 and
2.211 ns at slow at the tree stage and at 2.390 and 2.330 ns on the
extracted layout (0.04 and 0.06 ns apart). The sign-off times the launch
clock late and the capture clock early with 5% of derate, and the two
branches part at the root cluster (gate copies ``gatecopy_11`` and
``gatecopy_13``), so the common path that gives back the pessimism is only
the trunk and the root buffers (0.048 ns).

The ``cross_term_i`` registers need about 0.45 ns, which would take their
clock past 2.7 ns, so useful skew alone cannot close them. The data path
itself is 0.4 ns slower than in run r19; that and the 0.3 ns of skew between
the two gate branches (``_69302_`` and ``_69288_``) are the causes left. One
part of the slower path was found: the sg13g2_buf_8 ``place10018`` that
placement put behind ``_53014_`` on this path is in both runs' tree-stage
databases, but run r21's global-route stage took it out in its setup repair
(run r19's kept it), and the nand2_2 then drives the 0.09 pF net itself. No
later stage puts a buffer back.

Release 1.1
-----------

Release 1.1 is commit 0722b17, which adds to 231aad7 run r20's record, the
review rows I9 and I10, and run r21's abstract LEF and Liberty models and
pending rows, and changes no stage's inputs. Later commits add documents
only. In run r21's checkout, ``make signoff`` at 0722b17 found every stage
and view up to date and reran only the sign-off script (22 minutes). The
command compared the committed views with the rebuilt ones and passed
``rebuilt``, and with the new pending rows its verdict was::

    signoff: SIGNOFF OPEN pcc (not signed off): 28 passed; open: slack, record; not applicable: lock, frozen, levels, faults (exit 0)

The project's scan shift, four-state reset, clock, idle power and floorplan
checks passed, and the script ended ``SIGNOFF SCRIPT DONE``.

A trial on run r21's placed database (4 threads, tree stage as in run r21)
kept the buffers in the global-route stage's setup repair
(``-skip_buffer_removal``): that stage ended at -0.662 ns (TNS -51.8 ns)
against run r21's -0.450 ns (TNS -30.6 ns), so buffer removal is not by
itself the cause to change.

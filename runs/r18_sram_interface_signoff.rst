Run r18: sign-off with the SRAM wrapper registers at their pins
===============================================================

Run r18 is one ``make signoff`` from a clean checkout of commit 8872427 (on a
side branch, not on main), at 8
threads and beside run r17, 130 minutes in all. Commit 8872427 is commit
7af7cb4 (run r17) plus the step of run r16 that packs each SRAM wrapper's
registers in front of the macro's pins ahead of global placement. The
command's verdict was SIGNOFF OPEN with 25 checks passed and slack, clocks,
electrical, rebuilt and record open, like run r17, but every open figure is
worse.

=====================================  ====================  ====================
Figure                                 Run r17               Run r18
=====================================  ====================  ====================
Setup at slow                          -0.477 ns, 34 ep.     -1.844 ns, 37 ep.
Hold at fast                           -0.051 ns, 2 ep.      -0.215 ns, 17 ep.
Recovery in the shift mode at slow     met                   -0.259 ns, 8 ep.
Slew over limit at slow                none                  29 pins
Capacitance over limit at slow         3 pins                8 pins
Clock-pin slew at typical              764 ps, 20 pins       325 ps, 6 pins
Port-register skew at slow             0.727 ns, 3 regs      0.899 ns, 84 regs
Insertion / skew at slow (own check)   3.228 / 0.985 ns      3.328 / 1.141 ns
=====================================  ====================  ====================

The worst paths start at the SRAM test port: ``mbist_wdata[30]`` to
``u_mem_twiddle.wdata_q[30]`` misses setup by 1.84 ns, and ``mbist_wdata[50]``
to ``u_mem_work1.wdata_q[50]`` misses hold. The wrapper's write-data register
takes either the datapath or the test port through a multiplexer in front of
it. With the register packed at the macro, that multiplexer and its wires
stretch from the south pins to the far macros, and the nets that detour round
the banks break their slew limits.

Packing the wrapper registers took the straddling leaf nets of run r17 away
from the north-row wrappers, and the clock-pin slew fell from 764 to 325 ps.
The latest registers moved to ``u_mem_work1``'s write data instead, now
behind a branch of the always-on tree that runs from south of work bank B to
a leaf north of it (0.70 ns on that wire at slow) and back to a gate south of
it (0.66 ns). The builder's trees cross the bank row wherever their sinks lie
on both sides of it.

The step is therefore not adopted. The finding that leaves remains: the
tree must be built per side of the work-bank row, with each net's far side
fed through the north street. A trial of that split is recorded in run r19.

The idle-power check passed at 14.5% at slow (3.762 mW against 25.999 mW),
and the sign-off script ended ``SIGNOFF SCRIPT DONE``.

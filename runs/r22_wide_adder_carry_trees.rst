Run r22: carry trees kept from ABC's generic pass, and a clock fanout ECO
=========================================================================

Run r22 is one ``make signoff`` from a clean checkout of commit 87d8f6c at 8
threads (158 minutes, views included), followed in the same checkout by the
fanout stage that its sign-off asked for (commit 9ee7c42) and by the sign-off
runs listed at the end.

Cause of run r21's setup misses
-------------------------------

Run r21 missed setup at slow on 32 spectral-unit registers, the worst path
running from ``u_spectral.high_sum_i[0]`` to ``u_spectral.cross_term_i[18]``.
Timed without wires or clock tree on run r21's synthesized netlist (OpenSTA,
slow Liberty, the functional constraints), the path takes 5.79 ns, and 26 of
its 40 gates alternate nand2 and o21ai: a ripple carry through the 20-bit
sum ``high_i`` of the rounding stage, although synthesis maps carries to
Han-Carlson prefix trees.

The trees are undone by ABC's generic pass inside Yosys's ``synth``, whose
script rewrites the logic for area (``dc2``). On a small registered case
(``a + b + c + r`` over 20 bits, mapped like the design):

==================================================  ============  ==============
Mapping                                             Path at slow  Cell area
==================================================  ============  ==============
as in run r21 (generic pass, then liberty mapping)  3.45 ns       5,645 µm²
no generic pass                                     2.51 ns       6,100 µm²
no generic pass, ``dc2`` added to liberty mapping   3.42 ns       5,636 µm²
==================================================  ============  ==============

On the whole design, the same path (worst of ``high_sum_i`` to
``cross_term_i`` and ``replica``) and the cell area from Yosys:

=================================================  ============  ==============  ===========
Synthesis                                          Path at slow  Logic cells     Area (µm²)
=================================================  ============  ==============  ===========
run r21                                            5.79 ns       37,882          591,946
no generic pass                                    3.72 ns       41,852          620,104
every Han-Carlson tree kept from the generic pass  3.77 ns       40,085          607,784
every Brent-Kung tree kept                         4.19 ns       39,824          606,050
trees of adders of 16 bits and more kept           4.43 ns       39,691          604,334
trees of adders of 20 bits and more kept           4.71 ns       39,005          600,282
trees of adders of 24 bits and more kept           4.63 ns       38,966          600,008
=================================================  ============  ==============  ===========

The fixed outline leaves room for about 12,600 µm² of cells before the
starting utilization passes 54.5%, so keeping every tree does not fit. Three
of the variants went to global route at 4 threads (the placer and router
gave the same figures at 8 threads for 20 bits, in run r22 itself):

=================================  ==================  ====================
Global-route stage                 Setup after repair  Starting utilization
=================================  ==================  ====================
run r21                            -0.469 ns           54.01%
20 bits and more                   +0.005 ns           54.33%
24 bits and more                   -0.064 ns           54.32%
16 bits and more                   stopped in repair   54.49%
=================================  ==================  ====================

The flow keeps the trees of adders of 20 bits and more (flow/synth.tcl,
commit 87d8f6c), which includes the 20-bit rounding sums of the cause. The
16-bit trial was stopped after 36 minutes in the global-route stage, since its
utilization left no margin either way. The guard in flow/synth.tcl, which stops
synthesis when no adder is kept, was seen to fail with the width set to 200
bits.

First sign-off
--------------

All stages up to the fourth ECO round ran from the clean checkout. The ECO
rounds read the extracted layout at -1.920 ns (TNS -48.8 ns), -0.008 ns,
+0.074 ns and +0.080 ns. The command's verdict was::

    signoff: SIGNOFF FAIL pcc (not signed off): 26 passed; failed: slack, electrical, rebuilt; open: record; not applicable: lock, frozen, levels, faults (exit 1)

- slack passed every item (setup +0.080 ns at slow, hold +0.021 ns at fast)
  and failed only because its pending row was still listed;
- electrical failed on one clock net: ``padbuf_53914467`` drove 9 inputs
  against the library's 8, at every corner and in both modes;
- rebuilt failed because the committed Liberty views were still run r21's.

The project's scan shift, four-state reset, clock, idle power and floorplan
checks passed: insertion and skew at slow 2.396 and 0.548 ns (typical 1.654 and
0.446 ns, fast 1.218 and 0.382 ns), idle against full load 12.0% at slow (3.107
against 25.836 mW) and 12.2% at typical.

Clock fanout
------------

The net over the limit is ``clknet_0__32353_``, the first builder buffer below
clock gate ``_32353_``: the tree stage hung the seven spread buffers of that
gate's far register groups on it, beside the two builder buffers it already
drove. Neither repair_design nor the ECO's own fanout count looks at clock
nets, so the net was in the tree stage's database already and reached
sign-off unchanged.

A new stage (flow/clock_fanout.tcl, commit 9ee7c42) runs on the fourth
round's database: each net over 8 inputs gets a copy of its driving buffer on
the same input net, legalized beside it with every other cell locked, and the
copy takes the loads on the far side along the axis on which they spread
most. On run r22 it split ``clknet_0__32353_`` into 5 loads west and 4 east
(``fanoutcopy_0``), with no routing or antenna violation. With the limit set
to 3 the stage stopped, as written, on a net that an inverter drives.

The tree stage still makes such a net; a bound on the spread buffers' feed in
flow/cts.tcl is left for a run that repeats the tree stage. The stage's
antenna loop is a copy of the ECO's; moving both into one procedure changes
the ECO stage's inputs, so it too waits for a run that repeats the ECO rounds.

Sign-off after the fanout stage
-------------------------------

``make signoff`` at commit 9ee7c42, in run r22's checkout, found every stage
up to the fourth ECO round up to date and ran the fanout stage, the final
stage, the views and the sign-off script (36 minutes)::

    signoff: SIGNOFF FAIL pcc (not signed off): 27 passed; failed: slack, rebuilt; open: record; not applicable: lock, frozen, levels, faults (exit 1)

Electrical passed at every corner in both modes (worst fanout 8). Slack and
rebuilt failed only on the pending row and the views, as before, and the
project's own checks passed.

=====================================  ====================  ====================  ====================
Figure                                 Run r21               Run r22, first        Run r22, fanout
=====================================  ====================  ====================  ====================
Setup at slow                          -0.404 ns, 32 ep.     +0.080 ns             +0.080 ns
Setup TNS at slow                      -7.572 ns             0                     0
Hold at fast                           +0.021 ns             +0.021 ns             +0.021 ns
Clock nets over the fanout of 8        0                     1                     0
Worst SRAM pin slew at slow            0.5595 ns             0.583 ns              0.583 ns
Worst SRAM pin capacitance at slow     62.64 fF              61.41 fF              61.41 fF
Clock-pin slew at typical              90 ps                 68 ps                 68 ps
Port-register skew at slow             0.134 ns              0.278 ns              0.285 ns
Insertion / skew at slow (own check)   2.450 / 0.382 ns      2.396 / 0.548 ns      2.401 / 0.554 ns
Insertion / skew at typical            1.610 / 0.273 ns      1.654 / 0.446 ns      1.659 / 0.450 ns
Insertion / skew at fast               1.137 / 0.228 ns      1.218 / 0.382 ns      1.222 / 0.386 ns
Idle against full load at slow         12.9%                 12.0%                 12.0%
Logic cells (synthesis)                37,882                39,005                39,005
Cell area                              845,392 µm²           854,154 µm²           854,200 µm²
Static IR drop                         0.08%                 0.12%                 0.12%
=====================================  ====================  ====================  ====================

The skew at slow rose from 0.382 to 0.554 ns: the earliest pin is still the
reference SRAM's clock (1.848 ns), and the latest register
(``u_mem_work0.wdata_q[15]``, 2.401 ns) now sits further down its gate's tree.
The tree stage itself is unchanged; the new netlist places differently.

Release 1.2
-----------

Commit 8ed2eec adds run r22's Liberty views (the abstract LEF is unchanged)
and empties signoff/pending. ``signoff run signoff/pcc.toml --record`` at
that commit, in run r22's checkout, wrote runs/signoff.csv::

    SIGNOFF PASS pcc: 29 passed; not applicable: lock, frozen, levels, faults, record

Release 1.2 is commit 0899e3d, which adds runs/signoff.csv and documents.
``make signoff`` at 0899e3d, in the same checkout, found every stage and view
up to date and reran only the sign-off script (28 minutes)::

    signoff: SIGNOFF PASS pcc: 30 passed; not applicable: lock, frozen, levels, faults (exit 0)

The project's scan shift, four-state reset, clock, idle power and floorplan
checks passed, and the script ended ``SIGNOFF SCRIPT DONE``. A clean checkout
of commit 8ed2eec passed ``make ci`` with an empty HOME (11 minutes). One
``make signoff`` from a clean checkout of 0899e3d has not been run.

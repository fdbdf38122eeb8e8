Run r26: the tree-stage split from a clean checkout, release 1.3
================================================================

Run r26 builds the flow of trial r24, in which the tree stage splits every
tree net over the library's fanout of 8 before the branches are balanced and
one antenna repair loop serves the routing, ECO and fanout stages, from a
clean checkout, and signs it off with the clock check that reads each
corner's sign-off SPEF. It is taken for release 1.3 because release 1.2's
tree, measured on sign-off parasitics, has no skew margin at slow (run r25).

How it ran
----------

1. ``make finish views`` from a clean checkout of commit 9e00e93 with the
   two flow commits of runs/r24_tree_fanout_split.patch applied by ``git
   am`` (commit 0615050 there), at 8 threads with an empty build folder: 79 minutes from synthesis
   to the views. The placed database equalled run r25's byte for byte.
2. In the same checkout and build folder at commit 0b5251c (main, with the
   same two flow commits and the same layout inputs),
   ``signoff run signoff/pcc.toml --record`` wrote runs/signoff.csv and
   ended ``SIGNOFF PASS pcc: 29 passed; not applicable: lock, frozen,
   levels, faults, record``, with the rebuilt Liberty models in views/.
3. At commit dd86cfb, which commits those models and that record, ``make
   signoff`` in the same build folder (26 minutes). No stage's inputs had
   changed, but make repeated the fourth ECO round and the fanout stage,
   because a stage with nothing to change copies its database with the
   input's date, which was older than the stage's stamp. Both repeated
   their results ("the routed database stands", "the database stands"), so
   the final stage and the views were not rerun. Commit 1dd3d67 touches
   those databases after each stage. It has not run in a first build.
4. At commit 64f2437 (release 1.3), which adds that touch, the test loop
   fix of the unit tests and documents, ``make signoff`` in the same build
   folder reran no stage and ended with the same verdict, the same
   ``signoff`` figures and the same clock, power and scan results (26
   minutes).

The stage figures equal run r24's: global route repaired to -0.062 ns of
setup at slow, detailed routing with no marker, the ECO rounds reading
-2.234, +0.102, -0.146 and +0.017 ns of setup at slow, and the fanout stage
finding no net over 8. The GDS gives run r24's layout picture byte for byte
(runs/r24_final.png).

Verdict
-------

From build/signoff-summary.txt, the same at dd86cfb and at 64f2437::

    signoff: SIGNOFF PASS pcc: 30 passed; not applicable: lock, frozen, levels, faults (exit 0)
    scan_shift_sim pass: SCAN PASS
    fourstate_reset pass: FOURSTATE PASS
    clock_insertion_skew pass: CLOCKS PASS
    idle_power_ratio pass: POWER PASS
    floorplan pass: PASS  every scan flip-flop is in one chain (0 left out)

and the script ended ``SIGNOFF SCRIPT DONE``. The record check compared all
19 figures with runs/signoff.csv and passed.

The clock check's table, on the sign-off run's SPEF of each corner::

    corner  clock    flops  SRAMs  mean_ns  earliest_ns  insertion_ns  skew_ns  result  c_scale
    slow    cfg_clk  87     0      0.910    0.881        0.941         0.060    PASS    1.12
    slow    clk      4913   8      2.218    1.908        2.414         0.506    PASS    1.12
    typ     cfg_clk  87     0      0.580    0.559        0.604         0.045    PASS    1
    typ     clk      4913   8      1.420    1.219        1.575         0.356    PASS    1
    fast    cfg_clk  87     0      0.391    0.379        0.405         0.026    PASS    0.88
    fast    clk      4913   8      0.960    0.819        1.075         0.256    PASS    0.88

The mean arrivals equal the ``signoff`` command's clock_arrival figures of
the same run to the last digit shown (2.218 ns of clk at slow).

Release 1.2 against release 1.3
-------------------------------

=======================================  ======================  ======================
Figure                                   Release 1.2 (run r25)   Release 1.3 (run r26)
=======================================  ======================  ======================
Insertion / skew at slow, C × 1.12       2.491 / 0.600 ns        2.414 / 0.506 ns
Insertion / skew at typical, C × 1.00    1.659 / 0.450 ns        1.575 / 0.356 ns
Insertion / skew at fast, C × 0.88       1.173 / 0.358 ns        1.075 / 0.256 ns
Setup at slow (func)                     +0.080 ns (run r23)     +0.017 ns
Hold at fast                             +0.021 ns (run r23)     +0.020 ns
Clock-pin slew at typical                68 ps (run r23)         63 ps
Port registers against the mean          0.285 ns (run r23)      0.143 ns
Cell area                                854,200 µm² (run r23)   853,528 µm²
Idle against full load at slow           12.0%                   12.0%
Static IR drop                           0.12%                   0.12%
=======================================  ======================  ======================

The release 1.2 column's clock rows are run r25's; its other rows are run
r23's sign-off, since run r25 ran no whole sign-off. Release 1.3 gains 94 ps
of skew margin at slow and halves the port-register skew, and keeps 17 ps of
setup margin at slow, against 80 ps in release 1.2.

What was not run
----------------

Run r26 did not start ``make signoff`` itself from the empty folder: the
layout stages ran under ``make finish views`` at the side-branch commit, and
``make signoff`` at dd86cfb and at 64f2437 found their inputs unchanged. The
touch that commit 1dd3d67 adds after each ECO round and after the fanout
stage has not run, since no such stage ran under it.

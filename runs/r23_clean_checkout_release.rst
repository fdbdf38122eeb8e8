Run r23: one make signoff from a clean checkout of release 1.2
===============================================================

Run r23 is one ``make signoff`` from a clean checkout of commit d56757c at 8
threads, with an empty build folder: synthesis, scan, floorplan, supply
grid, placement, clock tree, global and detailed routing, the four ECO
rounds, the fanout stage, the final stage, the views and the sign-off script
all ran in that one command (323 minutes). Commit d56757c changes only
documents against release 1.2 (commit 0899e3d), so every stage had the
release's inputs.

Verdict
-------

The sign-off script's summary::

    signoff: SIGNOFF PASS pcc: 30 passed; not applicable: lock, frozen, levels, faults (exit 0)
    scan_shift_sim pass: SCAN PASS
    fourstate_reset pass: FOURSTATE PASS
    clock_insertion_skew pass: CLOCKS PASS
    idle_power_ratio pass: POWER PASS
    floorplan pass: PASS  every scan flip-flop is in one chain (0 left out)

and the script's last line was ``SIGNOFF SCRIPT DONE``.

The command's record check passed: the figures in runs/signoff.csv, which
``signoff run --record`` wrote from run r22's layout, agree with this run's.
signoff/pending is empty. The lock check reads not applicable in a checkout
that has no copy of the specification's locked limits beside it.

Time
----

From the make log's and the stage logs' times: synthesis to placement 6
minutes, the tree 4, global routing and repair 17, detailed routing 35, the
four ECO rounds 95, 47, 25 and 25, the fanout stage 10, the final stage,
views and placement report 18, and the sign-off script 40. Run r22's
``make signoff`` took 158 minutes (views included) on another machine of the
same kind. Here the ECO rounds took 192 of the 323 minutes; during the first
round's reroute of 5,950 nets the load average stood at about 1, with the
router in its late passes.

Repetition of run r22
---------------------

The figures that run r22's record gives for each stage came out the same:

=====================================  ====================  ====================
Stage figure                           Run r22               Run r23
=====================================  ====================  ====================
Logic cells (synthesis)                39,005                39,005
Starting utilization                   54.33%                54.33%
Setup after global-route repair        +0.005 ns             +0.005 ns
ECO rounds, setup read at slow         -1.920, -0.008,       -1.920, -0.008,
                                       +0.074, +0.080 ns     +0.074, +0.080 ns
Setup at slow, sign-off                +0.080 ns             +0.080 ns
Hold at fast, sign-off                 +0.021 ns             +0.021 ns
Cell area, sign-off                    854,200 µm²           854,200 µm²
Insertion / skew at slow (own check)   2.401 / 0.554 ns      2.401 / 0.554 ns
Insertion / skew at typical            1.659 / 0.450 ns      1.659 / 0.450 ns
Insertion / skew at fast               1.222 / 0.386 ns      1.222 / 0.386 ns
Idle against full load at slow         12.0%                 12.0%
=====================================  ====================  ====================

The fanout stage split the same net as in run r22 (``clknet_0__32353_``,
9 inputs, into 5 and 4 with ``fanoutcopy_0``). The Liberty views at slow,
typical and fast and the abstract LEF that ``make views`` wrote equal the
committed ones byte for byte, and the layout picture of the final GDS at 900
pixels (``scripts/gds_picture.py --width 900``) equals runs/r22_final.png
byte for byte. The command's figures (report.json) equal the values in
runs/signoff.csv: setup +0.080213 ns, hold +0.021055 ns, cell area
854,199.6 µm², power 40.75 mW at typical, 44,173 cells after synthesis.

Reading the views as a new user
-------------------------------

After run r23, the committed views of release 1.2 (equal byte for byte to
run r23's) were read once in a fresh OpenROAD session at each of the slow and
fast corners, as a new user would: the kit's technology and cell LEF,
``views/pcc.lef``, the kit's cell Liberty of the corner and
``views/pcc_slow.lib`` or ``views/pcc_fast.lib``, with a top that puts the
kit's flip-flops on ``ref_valid``, ``rst_n`` and ``cfg_req`` (into the
block) and on ``ref_ready``, ``res_valid``, ``res_i[0]`` and ``cfg_ack``
(out of it), with clk at 8.51 ns and cfg_clk at 20 ns, asynchronous to each
other, and propagated. Both sessions loaded and linked with no warning and
no error. The slacks in ns, first with no chip clock tree, then with the
top's flip-flops given a clock latency equal to the block's mean arrival
(2.206 ns on clk and 0.904 ns on cfg_clk at slow, 0.960 and 0.389 ns at
fast), as the integration guide asks the chip's tree to do:

========================  ==============  ==============  ==============  ==============
Path                      Slow, no tree   Slow, matched   Fast, no tree   Fast, matched
                          setup / hold    setup / hold    setup / hold    setup / hold
========================  ==============  ==============  ==============  ==============
flip-flop to ref_valid    8.41 / -0.95    6.20 / 1.25     8.53 / -0.44    7.57 / 0.52
flip-flop to rst_n        5.58 / -1.22    3.37 / 0.99     7.41 / -0.57    6.45 / 0.39
flip-flop to cfg_req      19.83 / 0.03    18.92 / 0.94    19.96 / -0.02   19.57 / 0.37
ref_ready to flip-flop    4.13 / 4.00     6.34 / 1.80     6.73 / 1.64     7.69 / 0.68
res_valid to flip-flop    4.35 / 3.75     6.56 / 1.55     6.82 / 1.54     7.78 / 0.58
res_i[0] to flip-flop     4.15 / 4.00     6.36 / 1.79     6.72 / 1.66     7.68 / 0.70
cfg_ack to flip-flop      18.30 / 1.48    19.20 / 0.57    19.29 / 0.63    19.67 / 0.24
========================  ==============  ==============  ==============  ==============

The hold misses without a chip tree are the block's own clock insertion,
which the models include in their arcs; with the tree matched to the mean
arrival every path meets setup and hold at both corners. The rst_n row is
the recovery and removal check. The top and its script were kept outside
the repository, since the reading is a one-time check and not a test of the
views' scripts.

What was not run
----------------

DRC ran the kit's main deck only, as in every run since r07 (the extra deck
is left out by ``[decks] extra_rules = false``). Run r23 changed nothing in
the design or the flow, so it gives no new review row.

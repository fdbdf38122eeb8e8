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

What was not run
----------------

DRC ran the kit's main deck only, as in every run since r07 (the extra deck
is left out by ``[decks] extra_rules = false``). Run r23 changed nothing in
the design or the flow, so it gives no new review row.

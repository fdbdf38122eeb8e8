Run r24: tree nets split at the tree stage (trial)
==================================================

Run r24 tries two flow changes that release 1.2 left open, on the side
branch ``trial/cts-fanout`` (commits 7691a83 and 4c55a9a, on top of main at
c0af080):

- The tree stage (flow/cts.tcl) splits every tree net over the cell
  library's fanout of 8 right after the spread buffers are hung, by a copy of
  its driving buffer beside it, before the branches are balanced. The split
  is one procedure (flow/fanout.tcl) that the fanout ECO stage
  (flow/clock_fanout.tcl) now sources too, in place of its own copy.
- The antenna repair rounds and the count of router markers are one
  procedure (flow/antenna.tcl) that the routing stage, the timing ECO and the
  fanout ECO source, with the same rounds and margins as before (three
  rounds at a margin of 20 in routing; six in the ECO stages, from the fourth
  at 40).

The two flow commits are kept as runs/r24_tree_fanout_split.patch, written
by ``git format-patch c0af080..4c55a9a`` on the branch, so that they can be
applied with ``git am`` where the branch is not at hand.

It is a trial and not a release: it ran in a checkout of the branch with run
r23's build folder copied in, so that synthesis, scan, floorplan, supply grid
and placement, whose inputs the branch does not change, were not rerun. make
reran every stage from the tree on (``make grt``, then ``make signoff``), at 8
threads.

The split
---------

The tree stage found the same net as runs r22 and r23 did at sign-off, and
split it before balancing::

    cts: clknet_0__32353_ (clkbuf_0__32353_, 9 inputs) split by x: 4 inputs to treecopy_0 on clknet_0__32353__split_treecopy_0
    cts: copied 1 tree buffers to split nets over a fanout of 8

and the fanout ECO stage then found nothing to do::

    clock_fanout: 0 nets drive more than 8 inputs
    clock_fanout: no net over the limit, the database stands

Stage figures
-------------

From the stage logs of runs r23 and r24 (setup at slow, hold at fast, read
by each stage as its log line gives it; the ECO rows are each round's
reading of the extracted layout at its start, the fourth round reading what
the third left):

=====================================  ====================  ====================
Stage figure                           Run r23               Run r24
=====================================  ====================  ====================
Tree, balanced, clk skew at slow       0.319 ns              0.308 ns
Tree, after repair, setup / hold       -0.035 / +0.039 ns    -0.035 / +0.039 ns
Global route, after repair             +0.005 / +0.030 ns    -0.062 / +0.050 ns
Detailed routing                       23.4 min, 0 markers   20.8 min, 0 markers
ECO round 1 reads                      -1.920 / -0.064 ns    -2.234 / -0.080 ns
ECO round 2 reads                      -0.008 / -0.035 ns    +0.102 / +0.014 ns
ECO round 3 reads                      +0.074 / +0.021 ns    -0.146 / +0.020 ns
ECO round 4 reads                      +0.080 / +0.021 ns    +0.017 / +0.020 ns
Fanout stage                           1 net split           nothing to split
=====================================  ====================  ====================

The second round's repair left a path at -0.146 ns, which the third round
repaired; the fourth found no violation and left the database as it stood.

Sign-off
--------

``make signoff`` ran the views and the sign-off script on the final
database. The ``signoff`` command's verdict::

    signoff: SIGNOFF FAIL pcc (not signed off): 28 passed; failed: rebuilt, record; not applicable: lock, frozen, levels, faults (exit 1)

The two failures are the committed views and the committed record, which
are release 1.2's: the Liberty models differ from the rebuilt ones in about
1,000 to 1,200 entries at each corner (the abstract LEF is the same), and the
record's setup and cell-area figures are run r22's. Every other check passed,
and so did the project's scan shift, four-state reset, clock, idle power and
floorplan checks.

======================================  ======================  ======================
Figure                                  Release 1.2 (run r23)   Run r24
======================================  ======================  ======================
Setup at slow (func)                    +0.080 ns               +0.017 ns
Hold at fast                            +0.021 ns               +0.020 ns
Insertion / skew at slow (own check)    2.401 / 0.554 ns        2.343 / 0.488 ns
Insertion / skew at typical             1.659 / 0.450 ns        1.575 / 0.356 ns
Insertion / skew at fast                1.222 / 0.386 ns        1.112 / 0.266 ns
Clock-pin slew at typical               68 ps                   63 ps
Port registers against the mean         0.285 ns                0.143 ns
Cell area                               854,200 µm²             853,528 µm²
Idle against full load at slow          12.0%                   12.0%
Static IR drop                          0.12%                   0.12%
Power at typical (workload)             40.75 mW                40.75 mW
======================================  ======================  ======================

The clock figures improve at every corner, and the setup margin at slow
falls from 0.080 ns to 0.017 ns. The trial does not tell how much of either
comes from the split itself and how much from the different repairs that
follow it. The
setup figure moves from round to round of the ECO by more than the
difference (table above), so the trial does not show that the split costs
setup; it shows that this layout closes with less margin.

The branch then took run r24's Liberty views (commit ed28a2f), and
``signoff run signoff/pcc.toml --record`` on the same final database, at that
commit, wrote the branch's runs/signoff.csv (commit 41c21be)::

    SIGNOFF PASS pcc: 29 passed; not applicable: lock, frozen, levels, faults, record

Besides setup, hold, cell area, power and wire length, the record's counts of
timed endpoints (24,062 against release 1.2's 24,067) and of endpoints under
an exception (2,822 against 2,832) changed. Both counts pass their checks in
both runs. The command's audit of the shift mode at slow tells why: the
reset nets carry antenna diodes, whose inputs count as timed endpoints under
the two reset exceptions of the shift constraints (the maximum delay from
the reset ports and the false path for hold). Run r23's layout has 13 such
diodes and run r24's 8. No other timed endpoint of that audit differs, and
the func mode's audit at slow gives the same counts in both runs.

The layout picture of run r24's final GDS at 900 pixels
(``scripts/gds_picture.py --width 900``) is runs/r24_final.png.

Time
----

From the stage logs' times: the tree 5 minutes, global routing and repair
14, detailed routing and antennas 30, the ECO rounds 71, 39, 14 and 2, the
fanout and final stages 2, the views 3, and the sign-off script 52 (the
``signoff`` command 35, the project's checks 17); 3 hours 55 minutes from the
start of the tree stage to the end of the script.

What was not run, and what it leaves
------------------------------------

This is not a ``make signoff`` from a clean checkout, so it cannot make a
release. Release 1.2 (commit 0899e3d, run r23) stays the release, and main
keeps its flow. To release the branch, one ``make signoff`` from a clean
checkout of its last commit (41c21be), which holds run r24's views and
record, must end SIGNOFF PASS.
DRC ran the kit's main deck only, as in every run since r07.

The two flow commits were later taken into main as ecd21f8 and 0b5251c, and
run r26 built them from a clean checkout for release 1.3, with the same
stage figures and the same layout picture.

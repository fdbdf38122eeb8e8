Run r14: ECO timing against sign-off
====================================

The ECO stage times the routed database with the flow's own extraction (``flow/extract.tcl``) and the shared
corner and constraint set-up of ``flow/timing.tcl``. Before this change its setup slack at slow was far better
than the slack that sign-off reports for the same layout. On run r13's final database the flow read a setup WNS
of -0.084 ns at slow, and sign-off read -0.542 ns. The two also disagreed on which path was worst. The flow put
``_69300_/GATE`` (from ``mbist_sel[0]``) first, and it gave sign-off's worst path, ``gatecopy_14/GATE``, a
positive slack of 0.036 ns. An ECO that works from such figures repairs the wrong paths and leaves too little
margin.

Cause
-----

Both sides extract with OpenRCX from the same rule file (``rcx_patterns.rules`` of the platform) and the same
process corner. The net values in the flow's SPEF of r13's ``6_final.odb`` are identical to those in
sign-off's three SPEF files. Only the ``*C_UNIT`` line in the header differs:

============  =================  ==================
Corner        Sign-off C_UNIT    Flow (before)
============  =================  ==================
slow          1.12 PF            1 PF
typical       1 PF               not used
fast          0.88 PF            1 PF
============  =================  ==================

Sign-off therefore times slow with every ground and coupling capacitance 12% above the rule file's nominal
value and fast with 12% below it. Resistance is not scaled. The flow read the nominal SPEF at both corners. On
r13 this alone accounts for all but 40 ps of the setup difference on the worst 100 endpoints.

The remaining 40 ps came from the order of reading. ``eco.tcl`` read the constraints before the SPEF, so
``at_mean_arrival`` picked the reference register of each port budget from clock arrivals without any wire
load (``u_spectral.coef_shift[1]/CLK`` for clk, against sign-off's ``u_stream_in.cmp_pair_low[28]/CLK``).
Sign-off reads the SPEF first. The port paths then moved by up to 40 ps at slow (``_69300_/GATE``) and 8 ps
in hold (``link_wdata[3]/D``).

The other candidates were checked and gave no difference on the worst 100 paths:

* Liberty. Both read the same standard-cell files and the same SRAM views. Sign-off stages two of the SRAM
  views in its own folder, and they are byte-identical to the kit's.
* Constraints. Both read ``constraints/pcc_func.sdc``, which carries the 5% early and late derates on cells
  and nets, the clock uncertainty (0.26 ns setup, 0.05 ns hold), ``sg13g2_buf_4`` drivers and 20 fF port
  loads. Clocks are propagated on both sides, and the analysis type is on-chip variation on both.
* Case analysis. The flow leaves ``scan_en`` and ``test_mode`` free so that hold repair covers the shift
  paths. This changes 1,215 recovery checks on reset pins and 25 clock-gate enables, all with 0.96 ns or more
  of slack in the flow, and always pessimistic. It was kept.
* Gated-clock checks. Sign-off enables them and finds two more endpoints (``_66794_/A`` and
  ``_67639_/A1``), with 5.7 ns and 7.4 ns of slack.

Change
------

``flow/extract.tcl`` still writes the nominal ``5_3_route.spef``. It now also writes ``5_3_route_slow.spef``
and ``5_3_route_fast.spef`` with ``*C_UNIT`` set to 1.12 and 0.88 PF. On r13 these two files are identical to
sign-off's past the date line. ``flow/eco.tcl`` reads each corner's file, and it reads them before
``read_constraints``. ``flow/timing.tcl`` is unchanged, so the place, report, tree and global-route stages
behave as before.

Results
-------

The timing part of ``eco.tcl`` (everything up to the ``routed`` slack line) was run in a scratch folder,
before and after the change. The slack of every endpoint was then compared with sign-off's per-endpoint
slack of the same run. The worst 100 endpoints are those ranked by sign-off, and the differences are flow
minus sign-off.

====================  ======  ===============  ============  ==============  =============
Database              Flow    Setup max diff   Setup mean    Hold max diff   Hold mean
====================  ======  ===============  ============  ==============  =============
r13 ``6_final.odb``   before  0.578            +0.251        0.024           -0.000
r13 ``6_final.odb``   after   0.001            +0.000        0.000           -0.000
r11 ``6_final.odb``   before  0.654            +0.433        0.027           +0.001
r11 ``6_final.odb``   after   0.002            +0.000        0.000           -0.000
====================  ======  ===============  ============  ==============  =============

Setup is taken at slow and hold at fast. The columns give the largest absolute difference and the mean
difference, in ns. After the change, hold at slow agrees within 1 ps as well, and the flow's worst 100 by
its own ranking are the same endpoints as sign-off's. The two steps were also measured separately on r13.
With the scaled SPEF but the old reading order, setup at slow differed by 40 ps at most and 1 ps on average.

============================  ===================  ===================  ===================
Database                      Flow before          Flow after           Sign-off
============================  ===================  ===================  ===================
r13 ``6_final.odb``           -0.084 (TNS -0.084)  -0.542 (TNS -5.179)  -0.542 (TNS -5.180)
r11 ``6_final.odb``           -1.327 (TNS -18.12)  -1.909 (TNS -53.12)  -1.909 (TNS -53.14)
r13 second-round input        -0.820 (TNS -11.30)  -1.322 (TNS -35.05)  not run
============================  ===================  ===================  ===================

The table gives the setup WNS at slow in ns. The last row is the database that the second ECO round of r13
started from. Its ``5_5_eco.log`` line is reproduced exactly by the old set-up::

    eco: routed, setup WNS -0.820 ns (TNS -11.302) at slow; hold WNS 0.022 ns at slow, -0.055 ns at fast

With the change, the same database reads::

    eco: routed, setup WNS -1.322 ns (TNS -35.047) at slow; hold WNS 0.021 ns at slow, -0.034 ns at fast

What was not checked
--------------------

The whole ECO (``make eco`` and ``make eco2``) was not run, so it is not yet known how much of the larger
failure the repair closes. Within the ECO, nets that repair changes are still timed on estimates
(``EST-0027``). The ``repaired, estimated`` line at the end of ``eco.tcl`` uses global-route estimates and is
not correlated with sign-off (r13: +0.599 ns against sign-off's -0.542 ns). Only the functional mode was
compared, at slow and fast. Shift mode, the typical corner and run r12 were not compared, and neither was the
estimated timing of the tree and global-route stages.

Run r12's final database was no longer at hand (its checkout was brought
forward to make r13), so the second row is run r11's final database, whose
sign-off setup WNS was -1.909 ns.

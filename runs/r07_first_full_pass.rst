Run r07: first pass to GDS and the whole sign-off
=================================================

The first run of the whole flow, from synthesis to GDS, with ``make signoff``
on a clean checkout, eight threads. It reached GDS and every sign-off check
but DRC, whose last two decks had not ended when the session stopped. The checkout was brought forward to
commit b38cd90 while the ECO stage and the sign-off script were mended, and
make reran only the stages whose inputs had changed. A second build of the
same commits in the working tree gave the same figures at every stage up to
detailed routing. The RTL is that of commit 5c69d76 (the RTL freeze), and
the outline is fixed from its netlist.

Back end
--------

From ``build/pcc/logs``::

   synth: 37895 logic cells without buffers, ties and macros (10 buffers, 5157 ties, 5000 registers, 113 clock gates)
   floorplan: cells 664722 um2, macros 731753 um2, core 1976.64 x 1307.88 um, die 1996.80 x 1330.56 um (1.501:1), utilization 54.02%
   stitch: 5000 scan flops, 4913 on clk and 87 on cfg_clk
   cts: after repair, setup WNS -0.498 ns (TNS -1.467) at slow, 2.360 ns at fast; hold WNS 0.073 ns (TNS 0.000) at slow, 0.035 ns (TNS 0.000) at fast
   grt: timing repaired, setup WNS -0.660 ns (TNS -53.227) at slow; hold WNS 0.088 ns at slow, 0.051 ns (TNS 0.000) at fast
   route: detailed route took 27.8 minutes, 0 violations, 0 antenna violations after 3 repair rounds
   eco: routed, setup WNS -1.378 ns (TNS -22.337) at slow; hold WNS 0.015 ns at slow, -0.068 ns at fast
   eco: 218 cells added, 94 resized or moved, 685 nets rerouted
   eco: 0 routing violations, 0 antenna violations after the ECO

Global routing left no overflow (Metal2 51.8%, Metal3 56.6%, Metal4 25.1%,
Metal5 30.9%). Detailed routing ended with no marker after its first pass,
and three rounds of diode insertion cleared 25 antenna violations. Hold
repair added 1,097 cells after the tree (mostly on SRAM inputs), 102 at
global route and some of the ECO's 218.

Three stages failed on the way and were mended before this run ended: the
antenna repair after detailed routing found no free site between fill cells
(DPL-0036), the ECO locked cells that repair had upsized (43 overlaps), and
the ECO's detailed routing stopped on wires that extraction in the same
session had left non-orthogonal (DRT-1010). Extraction now runs in a session
of its own, and fill comes out around each antenna repair.

Sign-off
--------

The ``signoff`` command on the final database (both modes, slow, typical and
fast corners), from ``build/signoff-logs/signoff.log``:

====================  ======  ===================================================================
Check                 Result  Figure or reason
====================  ======  ===================================================================
design, size, bench   pass    8,298 cycles a block; 17,926 cycles of residual delay
coverage, mutants     pass    99.9% of lines, 99.8% of branches; 30 of 30 and 18 of 20 caught
gatesim               pass    every run on the synthesized and the final netlist
equiv, rtl            pass    compared with scan_en at 0, scan outputs left out
structure, crossings  pass    handshake, held data and resets as listed
placement, macros     pass
grid, antenna         pass
routing               pass    router's checker and the trace find nothing
lvs                   pass    the SRAMs are the kit's black boxes
drc                   not     seven of nine decks ended with no marker; two were still
                      ended   running after 85 minutes
corners, sdc,         pass
constrained,
exceptions
slack                 open    setup -1.363 ns at slow, 104 endpoints; hold -0.057 ns at fast
                              (scan_in[5] to a scan data pin)
clocks                open    clock-pin slew 407 ps at typical (55 pins over 150 ps); port
                              registers 0.500 ns from the mean (4 of 770)
electrical            open    slew up to 4.95 ns and load up to 441 fF at slow on long nets
parasitics            open    94 port nets without parasitics
power, ir             open    the SPEF does not fit the layout (pin ``mbist_rdata[56]:20``)
====================  ======  ===================================================================

The run did not reach its verdict. After 85 minutes two DRC decks
(``extra0`` and ``extra4``) were still running, single-threaded, when the
session's time ran out; the other seven (front end, back end, wells,
``extra1``, ``extra2``, ``extra3``, ``extra5``) had finished with no marker.
Every other group had ended, and its failures were only rows of
``signoff/pending`` for checks that now pass (structure, crossings, equiv,
rtl, gatesim, placement, macros, grid, routing, antenna, lvs, corners, sdc,
constrained, exceptions) besides the open items below. The list was
rewritten from the results, and a second run of every group but drc, lvs
and mutants on the same final views ended::

   SIGNOFF PARTIAL pcc (not signed off): 20 passed; open: power, ir, parasitics, slack, clocks, electrical, record

The worst setup paths run from ``u_spectral.factor_q`` into the squaring
registers (``square_high_sum``), through nets long enough to give a
clock-to-output delay of 1.57 ns and gate delays of 1.4 to 1.7 ns; the next
are the SRAM test-port inputs (``mbist_wdata`` to the wrappers' ``wdata_q``),
whose registers are clocked up to 0.4 ns before the mean arrival that the
port budgets count from.

The last three open rows share one cause. Synthesis names each register after
its output, and the registers that drive ports (``cfg_rdata``,
``mbist_rdata``) therefore have the port's name. In the SPEF a node of the
port net, ``mbist_rdata[22]:14``, then reads as pin 14 of the register
``mbist_rdata[22]``, so those nets stay without parasitics and the power and
IR-drop checks stop. The flow's own ECO met the same warnings (STA-1652).

Project checks
--------------

``scripts/signoff.sh`` runs these after the sign-off command, which had not
ended, so the same scripts were run by hand on the final netlist and
database of the same checkout; the power check read the sign-off command's
typical SPEF.

==========================  ======  =========================================================
Check                       Result  Figure
==========================  ======  =========================================================
Scan shift                  pass    8 chains, 5,000 flip-flops, 766 shift cycles
Four-state reset            pass    no control output unknown after reset, final netlist
Clock insertion and skew    fail    slow 2.981 ns and 0.746 ns; typical 2.071 and 0.595;
                                    fast 1.544 and 0.500 (nominal delays, extracted)
Idle against full load      fail    18.3%: 5.52 mW idle, 30.17 mW at full load (standard
                                    cells, typical, the sign-off run's SPEF)
Floorplan                   pass    54.02%, 1.501:1, macros and pins by edge, eight chains
==========================  ======  =========================================================

Run r08 finds the cause of the clock-tree misses and of most idle power.

.. image:: r07_final.png
   :width: 600

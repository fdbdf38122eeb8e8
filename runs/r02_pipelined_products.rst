Run r02: products pipelined in carry-save trees
===============================================

The RTL of commit f99a27a (products as Booth partial-product trees whose
carry-propagate add is split over two cycles, RF_ENTRIES = 8) through the
flow of commit a665d91, with eight threads. Clocks are ideal, and no setup or
hold repair has run; placement runs repair_design only.

From ``build/pcc/logs``::

   synth: 37922 logic cells without buffers, ties and macros (10 buffers, 5157 ties,
          4998 registers, 113 clock gates), area 592223.524200 um2
   floorplan: cells 664794 um2, macros 731753 um2, core 1976.64 x 1307.88 um,
              die 1996.80 x 1330.56 um (1.501:1), utilization 54.02%
   report: setup at slow: WNS 0.124 ns, TNS 0.000 ns; hold at fast: WNS -0.278 ns, TNS -61.653 ns
   report: 48676 cells, 713627 um2 of cells and 731753 um2 of macros, utilization 55.91%
   report: global route leaves 98 congested gcells

Setup at the slow corner is met with 0.124 ns to spare, with scan flip-flops,
inferred clock gates, 5% derates and 0.26 ns of uncertainty. The worst paths
are now the butterfly's second-cycle add, rounding and saturation into the
register file::

   u_regfile.entry[5][8]/D (sg13g2_sdfrbpq_1)    7.88    7.76    0.12 (MET)
   u_regfile.entry[6][8]/D (sg13g2_sdfrbpq_1)    7.89    7.75    0.14 (MET)
   u_mem_cmp.wdata_q[13]/D (sg13g2_sdfrbpq_1)    7.78    7.61    0.16 (MET)

Before and after
----------------

======================  =========  =========
Figure                  r01        r02
======================  =========  =========
Logic cells             37,354     37,922
Registers               4,807      4,998
Setup WNS (ns)          -1.907     +0.124
Setup TNS (ns)          -511.3     0.000
Hold WNS at fast (ns)   -0.278     -0.278
Placed cell area (µm²)  766,014    713,627
Congested gcells        216        98
======================  =========  =========

The cell area fell by 7% because repair_design no longer upsizes and buffers
long product paths. The hold misses are SRAM inputs with ideal clocks; they
are repaired after the clock tree, which this run does not build.

Congestion
----------

The 98 congested gcells (87 vertical, 11 horizontal) lie at the south-west
corner of work bank B, near (1,200, 860) µm, where nets from the central band
turn into the north street. They are an estimate from global routing at
placement; the clock tree and detailed routing have not run on this design.

Not checked
-----------

Clock tree, routing, parasitic extraction and every sign-off check after
placement. The scan chains are not stitched in this run.

.. image:: r02_place.png
   :width: 600

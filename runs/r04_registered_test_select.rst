Run r04: registered SRAM test select
====================================

The RTL of commit 5c69d76, with mbist_en registered before it fans out to
the SRAM wrappers, through the flow of commit a665d91 with eight threads.

From ``build/pcc/logs``::

   synth: 37895 logic cells without buffers, ties and macros (10 buffers, 5157 ties,
          5000 registers, 113 clock gates), area 592121.350800 um2
   report: setup at slow: WNS -0.028 ns, TNS -0.104 ns; hold at fast: WNS -0.282 ns, TNS -77.930 ns
   report: 48493 cells, 711087 um2 of cells and 731753 um2 of macros, utilization 55.81%
   report: global route leaves 3 congested gcells

The test-select paths are gone from the report. The worst paths are now the
second cycle of the spectral unit's V·W product, its high-order add and
rounding into the replica register::

   u_spectral.replica[4]/D (sg13g2_sdfrbpq_1)    7.88    7.91   -0.03 (VIOLATED)
   u_spectral.replica[6]/D (sg13g2_sdfrbpq_1)    7.88    7.90   -0.02 (VIOLATED)

Setup is within 0.03 ns of the period with scan flip-flops, clock gates, 5%
derates and 0.26 ns of uncertainty, against the aim of -0.43 ns (5% of the
period). Runs r02 to r04 show that these last paths move by about 0.3 ns
with placement alone, so the margin is thin; repair_timing has not run in
this flow yet, and the clock tree will move it again.

Before and after
----------------

======================  =========  =========
Figure                  r03        r04
======================  =========  =========
Setup WNS (ns)          -0.275     -0.028
Setup TNS (ns)          -2.606     -0.104
Hold WNS at fast (ns)   -0.269     -0.282
Placed cell area (µm²)  716,376    711,087
Congested gcells        103        3
======================  =========  =========

Global-route congestion also fell from 103 to 3 gcells, at the corners of
work bank B and beside the cross-spectrum memory, without a change to the
floorplan. The figure is an estimate from global routing at placement.

Not checked
-----------

Clock tree, routing, extraction and the sign-off checks after placement.
Scan chains are not stitched in this run.

.. image:: r04_place.png
   :width: 600

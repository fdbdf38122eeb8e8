Run r16: SRAM interface placement and the north row
===================================================

Run r16 tried two placement changes on the floorplan of commit 44c10ad, each
judged at placement and global placement with the flow's own scripts at 4
threads.

SRAM wrapper registers
----------------------

In run r13, ``u_mem_cross`` ``A_DOUT[2]`` carried 71.6 fF against its limit of
64 fF and ``A_DIN[54]`` 0.612 ns of slew against 0.595 ns. The wrapper
registers that drive and capture the macro pins were placed by global
placement towards their logic, up to 600 µm from the pins.

A step ahead of global placement now finds each macro by query and collects
its request registers (the drivers of its inputs, through buffers and
inverters), its capture registers (D on an ``A_DOUT`` net) and the wrapper's
own ``_q`` registers and clock gate. It packs them into the eight rows nearest
the pins they serve at a density of 0.6 and holds them FIRM until
legalization. A fence was tried first. Global placement counted the soft
blockages of the north notches against every region, gave each region a
negative utilization and diverged (GPL-0302, then GPL-0305).

==============================================  ==================  ==================
At placement                                    Without the step    With the step
==============================================  ==================  ==================
Pin-to-register distance, mean per macro        107 to 155 µm       28 to 34 µm
Pin-to-register distance, largest               313 to 597 µm       48 to 52 µm
``u_mem_cross`` ``A_DOUT[2]`` capacitance       48.1 fF             5.8 fF
Worst input-pin slew over the eight SRAMs       0.55 ns             0.43 ns
SRAM pins over a limit                          1                   0
Setup WNS / TNS at slow                         +0.069 / 0 ns       -0.129 / -2.19 ns
Hold TNS at fast (before the tree)              -79.3 ns            -117.4 ns
Congested gcells after the report's route       1                   76
==============================================  ==================  ==================

Packed solid instead of at 0.6, the same step gave -0.340 ns and 102
congested gcells. The congestion sits at the east end of ``u_mem_work0``
(x about 785 µm, y 857 µm), where the cross-spectrum memory's buses pass
round the bank. The step is carried through routing and sign-off by a full
run of its own beside the run without it.

North row order
---------------

Each macro was measured on run r13's routed database against the registers
within six logic levels of its wrapper registers. A net counts as a detour
when its routed length exceeds 1.5 times its bounding box plus 50 µm.

=========  =============================  ================  ===========
Macro      Main partner, distance         Detouring nets    Extra wire
=========  =============================  ================  ===========
cross      ``u_spectral``, 364 µm         59 of 1,181       44.0 mm
coef       ``u_spectral``, 340 µm         22 of 543         8.8 mm
auto       ``u_spectral``, 810 µm         28 of 764         19.6 mm
work0      ``u_spectral``, 344 µm         12 of 1,786       6.3 mm
twiddle    ``u_butterfly``, 179 µm        7 of 890          1.4 mm
work1      ``u_sequencer``, 661 µm        3                 under 1 mm
=========  =============================  ================  ===========

The spectral unit's registers have their centroid at (887, 858) µm, near the
middle of the core rather than east of the register file. The worst net of
the cross-spectrum memory routed 1,979 µm for a 419 µm box.

The trial swapped the north row to coef, cross, auto from west to east, with
the notch blockages following, and placed the design with the solid-packed
version of the wrapper step:

==================================  ==================  ==================
At global placement                 cross, coef, auto   coef, cross, auto
==================================  ==================  ==================
Cross pins to spectral registers    350 µm              200 µm
Coef pins to spectral registers     324 µm              721 µm
Auto pins to spectral registers     871 µm              1,183 µm
Setup WNS / TNS at slow             -0.340 / -7.71 ns   -0.393 / -1.92 ns
Congested gcells                    102                 86
Cell area                           712,440 µm²         708,806 µm²
==================================  ==================  ==================

The swap brings the busiest memory nearer its logic and cuts TNS, but it
moves the coefficient and auto-spectrum memories away from theirs and leaves
WNS slightly worse. The evidence does not justify a new floorplan at this
point, so the order stays cross, coef, auto. The trial was not run with the
0.6-density step or through routing.

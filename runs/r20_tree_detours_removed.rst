Run r20: clock tree without its own detours
===========================================

Run r20 is one ``make signoff`` from a clean checkout of commit 5aff7ac at 8
threads. It stopped after 75 minutes, in the third ECO round, so it has no
sign-off verdict. It is recorded for its clock tree, which met the insertion
delay at slow on the routed layout, and for the two faults of the ECO that
it found.

Cause
-----

Run r19's latest registers (3.045 ns at slow) sat behind detours that the
tree stage made itself. Reading the chain of drivers of its latest registers
on run r19's placed database, with the tree stage stopped before balancing,
showed:

- The builder moves the buffer that drives a net it is given to the middle
  of that net's sinks. The street buffers that split the clock nets at the
  work-bank row had left the street by up to 650 µm, and the always-on root
  buffer by 150 µm, so the far sides' trees started back at the street and
  ran out again.
- The always-on tree's far side (north of the row) hung on one of the
  always-on tree's own leaves, three buffer levels and 570 µm of wire below
  its root, so the synthesis gates north of the row saw the clock at
  1.68 ns, against about 1.1 ns for the root cluster's gates.
- The trunk had two buf_16 in series beside the root, which the builder put
  there for a net with two sinks at the centre (0.22 ns).
- The builder strung registers up to 700 µm from their leaf buffer, and the
  step that gives such registers a buffer of their own fed it from that far
  leaf.

Trials
------

Each trial ran the tree stage on run r19's placed database up to the point
before balancing. The balancing target is the latest register at that point,
so it sets the insertion delay.

==========================================================  ===============
Tree stage, before balancing                                Latest at slow
==========================================================  ===============
Run r19's script                                            2.758 ns
Placed buffers held while the builder runs, always-on far
side fed from the root                                      2.588 ns
and one trunk repeater in place of the builder's trunk      2.367 ns
and far register groups fed from the top of their tree      2.278 ns
Last line without the always-on change                      2.689 ns
Last line with the clock nets also split by 400 µm regions  2.630 ns
Last line with 300 µm between the builder's buffers         2.165 ns
Last line with 400 µm between the builder's buffers         2.124 ns
==========================================================  ===============

The regional split added a buffer level to every branch and was dropped.
With 400 µm between buffers the tree reached 2.189 ns at slow on a trial
global route, against 2.374 ns with 200 µm, but that trial's setup after
global-route repair was 0.17 ns worse (-0.744 against -0.574 ns, both without
the repair margins of commit 5aff7ac), so the spacing stayed at 200 µm.

Results
-------

The tree stage balanced the registers to 2.156 to 2.311 ns at slow and the
SRAM clock pins to 1.978 to 2.058 ns (run r19: 2.626 to 2.748 and 2.464 to
2.533 ns). The project's clock check, run on the routed database before the
ECO with extracted wires, passed at every corner::

    corner  clock    flops  SRAMs  earliest_ns  insertion_ns  skew_ns  result
    slow    clk      4913   8      2.096        2.490         0.394    PASS
    typ     clk      4913   8      1.366        1.634         0.268    PASS
    fast    clk      4913   8      0.931        1.150         0.219    PASS

Global routing ended at -0.450 ns (TNS -30.6 ns) after repair, against
-0.590 ns in run r19, with slew and capacitance repaired at a 10% margin.
Detailed routing left no violation. The ECO rounds read the extracted layout
at -1.822 ns (TNS -50.3 ns), -0.302 ns (TNS -3.6 ns) and -0.459 ns
(TNS -5.5 ns). The third round stopped in its last repair_design with
RSZ-0074: a net whose global route no longer reached its pins after setup
repair had swapped pins and resized cells.

The third round's input fails at two causes:

- ``mbist_sel[2]`` to the enable of ``_69300_``, the synthesis gate of the
  auto-spectrum memory's write data, misses by 0.459 ns. The gate stands
  north of the work-bank row and now sees the clock about 0.6 ns earlier;
  the and2_2 that drives its enable stands south of work bank B and its net
  detours 950 µm round the bank at 0.37 pF and 1.3 ns of slew. Setup repair
  left it 0.23 ns short on its estimates.
- Seventeen ``u_spectral.cross_term_i`` registers miss by up to 0.335 ns on
  a 7.9 ns multiply path whose capture register is clocked 0.28 ns before
  its launch register; sizing alone left it there.

Commit 231aad7 (run r21) bounds long nets at 1.0 ns of slew in the ECO,
skips pin swaps, brings the global routes up to date before the last
repair_design, and adds a fourth ECO round.

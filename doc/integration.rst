Carambola-PCC integration
=========================

Carambola-PCC (``pcc``) is a flat hard macro on IHP SG13G2 that cancels the
echo of the modem's own carrier in the composite receive signal. It contains
eight single-port SRAMs, runs clk at 117.5 MHz (8.51 ns) and cfg_clk at 50 MHz
(20 ns), and measures 1,996.80 × 1,330.56 µm. This guide tells you what you
need to place it in the modem chip. The ports and registers are described in
the Carambola-PCC interface, and the function in the Carambola-PCC
specification.

This guide describes release 1.3 (commit 64f2437), whose layout and figures
come from run r26. Unless a figure names another run, it comes from run r26.
The ``signoff`` command ends SIGNOFF PASS on the release. What remains open
is listed at the end.

What you receive
----------------

The views are written by ``make views`` into ``build/views/``. The abstract
LEF and the Liberty models are also committed under ``views/``, so that you
can place and time the block without rebuilding it.

================================  =================================  ================================
View                              Corners or modes                   Use
================================  =================================  ================================
GDS                               -                                  chip assembly, DRC and LVS
Abstract LEF                      -                                  placement and routing
Liberty                           slow_1p08V_125C, typ_1p20V_25C,    chip timing and power
                                  fast_1p32V_m40C
Netlist with physical cells       -                                  LVS and chip-level simulation
Netlist without physical cells    -                                  timing and simulation
SPEF                              slow_1p08V_125C, typ_1p20V_25C,    flat timing of the chip with the
                                  fast_1p32V_m40C                    block's own parasitics
SDC                               func, shift                        the block's own constraints
================================  =================================  ================================

The slow corner (1.08 V, 125 °C) is the one at which every target of the
specification is stated. Its SPEF scales the extracted capacitance by 1.12,
and the fast corner's by 0.88, since the kit's extraction rules are nominal.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written at one corner, in a session of its own, from
the extracted layout with the clock tree propagated. Its arcs count from the
block's clock pins, so they include the block's own clock insertion delay.
The models hold setup and hold of every input against its clock, clock to
output, pin capacitance, the removal and recovery of rst_n and cfg_rst_n, and
the scan ports. Case analysis on scan_en and test_mode is left out, so one
model serves both modes, and the port drivers of the block's own constraints
are left out, so that your drivers are not counted twice. The block's 5% cell
and net derates are included.

The models of release 1.2 were read once as a new user would, at the slow
and fast corners (run r23's record). Release 1.3 has the same abstract LEF
and the same model pins, but its models have not been read this way. For
release 1.2, the kit's technology and cell LEF, the
abstract LEF, the kit's cell Liberty and the block's model of the corner
loaded into OpenROAD with no warning, and a top with flip-flops on
ref_valid, rst_n, cfg_req, ref_ready, res_valid, res_i[0] and cfg_ack linked
and timed. With propagated clocks and no chip tree, the flip-flop to
ref_valid path met setup by 8.41 ns and missed hold by 0.95 ns at slow,
because the block's registers take the clock about 2.2 ns after its pin.
With the top's flip-flops clocked late by the block's mean arrival, every
path met setup and hold at both corners, the least hold margin being 0.24 ns
(cfg_ack at fast). Your clock tree must therefore deliver the
clock to the block's pin early by the block's mean insertion delay (see
Clocks), and the hold check then has the margin that the port budgets give.

Rebuilding the block
~~~~~~~~~~~~~~~~~~~~

The tools and the kit are listed in Carambola-PCC, section "Using the
repository". From a clean checkout you run:

====================  ==========================================================
Command               Result
====================  ==========================================================
``make finish``       every stage from synthesis to the final database, netlist
                      and GDS under ``build/pcc/``
``make signoff``      the stages that are out of date, then the sign-off and
                      the project's own checks, summarized in
                      ``build/signoff-summary.txt``
``make views``        the views listed above, in ``build/views/``
====================  ==========================================================

A single stage can be run by its name (``synth``, ``scan``, ``floorplan``,
``pdn``, ``place``, ``cts``, ``grt``, ``route``, ``eco`` to ``eco4``,
``clock_fanout``, ``finish``). Each stage is rerun only when the content of its
inputs has changed. At eight threads, the stages from synthesis to the views
took 79 minutes in run r26 and the sign-off 26 minutes. Run r23 took 323
minutes for the whole on another machine of the same kind.

Outline and layers
------------------

The die is 1,996.80 × 1,330.56 µm with its origin at the lower left corner,
and the core is inset by 10.08 µm on the west and east and 11.34 µm on the
south and north. Signals are routed on Metal1 to Metal5 inside the block.
TopMetal1 carries the block's supply stripes, and TopMetal2 is left free for
your chip grid and routes.

Pins
~~~~

Signal pins are 0.20 × 0.72 µm on the die edge. They are placed only on the
west, east and south edges, and the north edge has none. Coordinates are
measured from the die origin.

=====  ====  ==========================  =========================  =======================================
Edge   Pins  Layer                       Span                       Ports
=====  ====  ==========================  =========================  =======================================
West   52    Metal3                      y = 637.56 to 680.40 µm    ref_valid, ref_ready, ref_i, ref_q,
                                                                    cmp_valid, cmp_ready, cmp_i, cmp_q
East   34    Metal3                      y = 651.00 to 678.72 µm    res_valid, res_ready, res_i, res_q
South  239   Metal2 (208), Metal4 (31)   x = 805.44 to 1,188.48 µm  clk, rst_n, cfg_clk, cfg_rst_n, cfg_*,
                                                                    scan_en, test_mode, scan_in, scan_out,
                                                                    mbist_*
=====  ====  ==========================  =========================  =======================================

On the south edge, scan_out, scan_en, test_mode, rst_n, mbist_we and 19 bits
of mbist_wdata are on Metal4, and every other pin is on Metal2. The south
pins face the street between the reference and composite SRAMs, where the
clocks also enter. The pin positions are read from run r22's final database,
which has the same abstract LEF as release 1.3, and the LEF gives each pin's
exact place.

Supply
------

VDD and VSS are pins on TopMetal1, 39 stripes each, 2.2 µm wide and
1,308.32 µm long, running north to south over the whole core. The stripes of
one net are 50.4 µm apart, and VDD and VSS alternate every 25.2 µm (the first
VSS stripe is centred at x = 22.68 µm and the first VDD stripe at 47.88 µm).
Connect your TopMetal2 grid down to every stripe of both nets. Inside the
block, the stripes feed the Metal1 cell rails through via stacks and the SRAM
supply pins through Metal5.

The static IR drop of the block alone, with ideal supplies on its TopMetal1
pins, is at most 0.12% (1.46 mV) of 1.2 V at the workload's power (40.7 mW at
typical), in run r26's sign-off. The budget of
3% covers the drop in your grid as well, so your share is the rest of it.

Clocks
------

clk and cfg_clk are asynchronous to each other. Each enters on the south
edge and is buffered inside the block to its registers and SRAMs. Clock gates
are integrated gating cells (sg13g2_slgcp_1, 165 instances), whose
enables come from the block's own logic: the gates open for the units that
work on a block, for the register bank during an access, for the stream
buffers while samples arrive, and for each SRAM on an access. You drive no
enable. scan_en opens every gate. Both clocks must run while their resets
are asserted, so that the gated registers are cleared. Outside reset, you may
stop cfg_clk while no access is in flight (cfg_req and cfg_ack low).

The port budgets below count from the mean arrival of the clock at the
block's registers, so your clock tree must deliver the clock at the pins of
the registers that talk to the block at that time. In other words, balance
the block's clock pin as a sink whose insertion delay is the mean arrival.

=========  =======  =================  ===============  ===============  ========
Corner     Clock    Mean arrival (ns)  Earliest (ns)    Latest (ns)      Skew (ns)
=========  =======  =================  ===============  ===============  ========
slow       clk      2.218              1.908            2.414            0.506
slow       cfg_clk  0.910              0.881            0.941            0.060
typical    clk      1.420              1.219            1.575            0.356
typical    cfg_clk  0.580              0.559            0.604            0.045
fast       clk      0.960              0.819            1.075            0.256
fast       cfg_clk  0.391              0.379            0.405            0.026
=========  =======  =================  ===============  ===============  ========

Every figure of the table comes from run r26's clock-tree check, which reads
the sign-off run's SPEF of each corner, with the capacitance scaled by 1.12
at slow, 1 at typical and 0.88 at fast. The mean arrival is taken over the
flip-flops as the constraints' port budgets take it, and equals the
``signoff`` command's figure. The earliest clk arrival is at an SRAM clock
pin, since the tree clocks the SRAMs ahead of the registers on purpose
(1.908 to 2.022 ns at slow, against 2.075 to 2.414 ns at the flip-flops).
The limits are 2.7 ns of insertion and 0.6 ns of skew at every corner, and
release 1.3 meets them at every corner.

The clock gates of the units and SRAMs stand in a root cluster at the centre
of the die, and every clock wire behind them stops when they close. With no
samples, only the trunk, the root cluster and the tree of the always-on
registers run (the specification, section Clock tree).

Resets
------

rst_n resets the core (clk domain) and cfg_rst_n the register port front end
(cfg_clk domain). Both are active low and asynchronous, and each is taken into
its own domain through a two-stage synchronizer, for assertion as well as
release. The timing of each reset is given in the Carambola-PCC
specification, section "Clocks, resets and modes", and in the Carambola-PCC
interface, section "Resets".

At power-up:

1. Start both clocks and hold rst_n and cfg_rst_n low for at least four edges
   of each clock.
2. Release the resets, in either order. A register access other than STATUS
   is not acknowledged until the core is out of reset.
3. Wait for the initialization pass, about 520 cycles of clk, which ends when
   CORE_STATUS.INIT_DONE, ref_ready and cmp_ready rise.
4. Write the settings and commit them, then start the streams.

Either reset can be applied alone later. A core reset clears the datapath,
the streams and every setting, while the register port stays up and STATUS
keeps answering. A configuration reset clears only the front end of the
register port. The outcome of a reset during an access is listed in the
Carambola-PCC interface, section "Where accesses meet".

Port timing
-----------

Every port is timed against the mean clock arrival at the block's registers.
An input budget is the delay that your logic may use from the clock edge
before the signal reaches the block's pin, and an output budget is the delay
that your logic needs after the block's pin. Every minimum is 0.0 ns. The
block therefore meets hold for inputs that change no earlier than the clock
edge at the mean arrival, and its outputs change no earlier than that edge.

==================================================  =========  ==============  ===============
Ports (inputs / outputs)                            Clock      Input max (ns)  Output max (ns)
==================================================  =========  ==============  ===============
ref_valid, ref_i, ref_q / ref_ready                 clk        4.3             4.3
cmp_valid, cmp_i, cmp_q / cmp_ready                 clk        3.4             3.4
res_ready / res_valid, res_i, res_q                 clk        3.8             3.8
mbist_* inputs / mbist_rdata                        clk        4.0             4.0
scan_en, test_mode, scan_in[6:0] / scan_out[6:0]    clk        4.0             4.0
scan_in[7] / scan_out[7]                            cfg_clk    4.0             4.0
cfg_* inputs / cfg_ack, cfg_rdata                   cfg_clk    8.0             8.0
==================================================  =========  ==============  ===============

The budgets assume that every input is driven by sg13g2_buf_4 and that every
output drives 20 fF. rst_n and cfg_rst_n are asynchronous, and the block bounds the
path from each of them to the first stage of its synchronizer to one clk
period (8.51 ns). In the shift mode, both clocks run at 40 ns and every port
has a budget of 16.0 ns.

Scan
----

Scan is full, with muxed-D flip-flops in eight chains stitched by placement.
Shift is at 25 MHz (40 ns) on both clocks, with scan_en and test_mode high.
test_mode bypasses the reset synchronizers, so that rst_n and cfg_rst_n reset
the flip-flops directly, and scan_en opens every clock gate.

=======  =======  ==========  ===================
Chain    Clock    Flip-flops  Ports
=======  =======  ==========  ===================
0        clk      701         scan_in[0], scan_out[0]
1 to 6   clk      702 each    scan_in[1..6], scan_out[1..6]
7        cfg_clk  87          scan_in[7], scan_out[7]
=======  =======  ==========  ===================

The chains hold all 5,000 flip-flops. Keep scan_en
and test_mode low in operation. Fault coverage has not been measured, and no
test patterns are delivered.

SRAM test port
--------------

With mbist_en high, the SRAM that mbist_sel selects (0 to 7: u_mem_ref,
u_mem_cmp, u_mem_work0, u_mem_work1, u_mem_coef, u_mem_cross, u_mem_auto,
u_mem_twiddle) is written and read through mbist_addr, mbist_we, mbist_wdata
and mbist_rdata on clk. Raise mbist_en one cycle before the first access. A
read returns the word on mbist_rdata at the third rising edge of clk after
the edge that samples its address. The port works
only with the core out of reset, takes the memories from the datapath, and
must be followed by a core reset. The details are in the Carambola-PCC
interface, section "SRAM test port".

Power
-----

Power is measured by the project's power check on run r26's final netlist,
with the slow and typical SPEF of run r26's sign-off and the Liberty of each
corner, for cells and SRAMs alike. The activity comes from a simulation of the
netlist without cell delays, so glitch power is left out. Idle is a window of
2,371 cycles with both clocks running and no samples, and full load is 66,384
cycles of composite blocks 4 to 12 of the workload case, with both streams at
the sustained rate. Dynamic power is internal and switching power together.

=======  =========  =====  ============  ============  ==========
Corner   Window     Part   Dynamic (mW)  Leakage (mW)  Total (mW)
=======  =========  =====  ============  ============  ==========
slow     idle       cells  3.045         0.058         3.103
slow     idle       SRAMs  0.000         0.011         0.011
slow     full load  cells  25.776        0.059         25.834
slow     full load  SRAMs  7.995         0.011         8.006
typical  idle       cells  3.769         0.013         3.782
typical  idle       SRAMs  0.000         0.002         0.002
typical  full load  cells  31.062        0.013         31.074
typical  full load  SRAMs  9.653         0.002         9.655
=======  =========  =====  ============  ============  ==========

The whole block takes 3.12 mW idle and 33.84 mW at full load at slow, and
3.78 and 40.73 mW at typical. Idle standard-cell power, leakage included, is
12.0% of full load at slow and 12.2% at typical, within the limit of 15% at
slow.

Open items
----------

The ``signoff`` command ends SIGNOFF PASS on release 1.3, and the project's
scan shift, four-state reset, clock, idle power and floorplan checks pass.
Setup, hold, the clock tree (insertion, skew, clock-pin slew and port
registers), the slew, capacitance and fanout limits, DRC, LVS, antenna rules
and static IR drop are clean. DRC was run on the kit's main deck only.

The margins are small: setup +0.017 ns at slow, hold +0.020 ns at fast, and
clock skew 0.506 ns at slow against 0.6 ns. The Liberty models of release
1.3 have not been read in a chip-level session as those of release 1.2 were.

Carambola-PCC specification
===========================

Carambola-PCC is the paired-carrier canceller of the satellite modem ASIC. The
modem transmits and receives on one frequency, and the block removes the echo
of its own carrier from the composite receive signal. It estimates the echo
path in the frequency domain from a Doppler-rotated copy of the transmitted
reference, forms a 256-tap replica by overlap-save, and delivers the residual
at a constant delay. The block is one flat hard macro, ``pcc``, on IHP SG13G2,
clocked at 117.5 MHz.

What is seen at the ports and registers is specified in the interface
description (Carambola-PCC interface). This document describes how the block
works inside, and gives every number that a bit-exact model needs.

Signal flow
-----------

Both input streams are cut into blocks of 256 samples, numbered from 0 after a
core reset. Block n is processed once reference block n and composite block n
are complete and block n-1 has been processed.

1. The rotator multiplies every reference sample by the NCO phasor and writes
   it to the reference memory, which holds blocks n-1 and n.
2. X, the 512-point transform of reference blocks n-1 and n, is computed.
3. Y, the 512-point transform of 256 zeros followed by composite block n, is
   computed.
4. The spectral pass forms, for every bin k, the ramped reference V = X·R, the
   replica spectrum P = V·W and the error E = Y - P, where R is the delay-drift
   ramp phasor and W the coefficient. While adaptation runs it adds conj(V)·Y to
   the cross-spectrum and \|V\|² to the auto-spectrum, and at the last block of
   an accumulation window it writes W = 2·cross/auto.
5. The inverse transform of E is computed. Its last 256 outputs are the
   residual of composite block n, because the inverse of Y returns the
   composite itself.
6. Residual sample j of block n leaves the block when composite sample j of
   block n+2 is accepted.

The factor 2 in step 4 is needed because Y holds the composite in only 256 of
its 512 points, so the expected cross-spectrum is half of \|V\|²·H for an echo
path H.

Before block 0 the reference history (block -1) is zero. Composite blocks 0
and 1 release no residual, so the first residual sample leaves with composite
sample 512.

Number formats
--------------

A complex sample is held in 32 bits, the real part (I) in bits 15:0 and the
imaginary part (Q) in bits 31:16, each in two's complement. A 64-bit memory
word holds two samples, the even-numbered one in bits 31:0 and the odd one in
bits 63:32.

=======================  ==============================================================
Quantity                 Format
=======================  ==============================================================
Inputs                   12-bit I/Q, placed in the 16-bit word shifted left by 3 (Q1.15)
Transform data           16-bit I/Q
Twiddles, phasors        Q1.15, 16-bit I/Q
Coefficients W           Q2.14, 16-bit I/Q, saturated
Cross-spectrum           28-bit I/Q, saturated
Auto-spectrum            32-bit unsigned, saturated
Residual                 16-bit I/Q, in the scale of the shifted composite, saturated
=======================  ==============================================================

The shift of 3 keeps a full-scale corner sample (-2048, -2048), which is √2
times full scale in magnitude, below 1 through the rotator and every forward
stage (23,170 at most after rotation).

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``rne(v, s)`` divides the integer v by 2^s and rounds to the nearest integer,
ties to even. With q = floor(v / 2^s) and r = v - q·2^s, the result is q + 1
when r > 2^(s-1), or when r = 2^(s-1) and q is odd, and q otherwise.

``sat(v, w)`` clamps v to the w-bit two's-complement range, and ``usat32``
clamps to 0 .. 2^32 - 1. ``>>>`` is an arithmetic right shift (floor).

Sine table and twiddles
~~~~~~~~~~~~~~~~~~~~~~~

The quarter-wave table T has 257 entries, T[i] = round(32767·sin(2πi/1024))
for i = 0 .. 256 (T[256] = 32767). For a 10-bit phase p with quadrant
q = p[9:8] and index i = p[7:0]:

- SIN(p) is T[i], T[256-i], -T[i] and -T[256-i] for q = 0, 1, 2 and 3;
- COS(p) = SIN((p + 256) mod 1024).

The twiddle memory holds TW[m] = (COS(2m), -SIN(2m)) for m = 0 .. 255, which
is e^(-j2πm/512) in Q1.15. For an exponent m in 256 .. 511 the phasor is
-TW[m - 256]. The sequencer fills the memory from the table after each core
reset.

Rotator
-------

The rotator keeps a 32-bit phase φ, a 32-bit frequency f and a 32-bit rate
step r, all cleared by a core reset. Reference sample t (counted from 0 over
all blocks) with 12-bit parts (x_i, x_q) uses p = φ[31:22], C = COS(p) and
S = SIN(p):

- v_i = rne(x_i·C - x_q·S, 12)
- v_q = rne(x_i·S + x_q·C, 12)

and then φ advances by f, modulo 2^32. The results fit 16 bits, so no
saturation is applied.

At the first sample of reference block b (b ≥ 1), f advances by r. A commit of
the Doppler and rate takes effect at the first sample of a reference block B
instead: that block uses f = DOPPLER and r = RATE, with no step. The first
sample of a block uses the phase already reached, and the new f first moves
the phase of its second sample. The phase is never restarted, so the rotated
reference stays continuous across a change.

Forward transforms
------------------

Both forward transforms are radix-2 decimation in frequency over 512 points x,
in place, with the output in bit-reversed order. Stage s = 0 .. 8 has span
S = 256 >> s. For every i with (i AND S) = 0, the pair a = x[i], b = x[i+S]
with twiddle exponent m = (i mod S)·2^s becomes

- a' = rne(a + b, 1), for I and Q alike;
- d = a - b, and t = d·TW[m] as a complex product;
- b' = sat(rne(t, 16), 16) for I and Q.

a' can't overflow. Every stage halves, so the transform is the DFT divided by
512. After stage 8, x[i] holds bin bitrev9(i).

X is the transform of reference blocks n-1 (points 0 .. 255) and n (points
256 .. 511). Y is the transform of 256 zeros (points 0 .. 255) followed by
composite block n shifted left by 3 (points 256 .. 511).

Spectral pass
-------------

For each bin k = 0 .. 511 the pass reads X[k] and Y[k] from the work banks,
the coefficient W[k], and the cross- and auto-spectrum of bin k. Let k_s = k
for k < 256 and k - 512 otherwise, and let τ be the ramp phase of the block.

Ramp phasor
~~~~~~~~~~~

m = ((k_s·τ) mod 2^32) >> 23, a 9-bit exponent, and R = TW[m] for m < 256 or
-TW[m - 256] otherwise.

- V = sat(rne(X·R, 15), 16), as a complex product, for I and Q.
- P = sat(rne(V·W, 14), 16).
- E = sat(Y - P, 16), and E replaces Y.

Accumulation
~~~~~~~~~~~~

While adaptation runs, with the active shift h (0 .. 15):

- C = conj(V)·Y, so C_i = V_i·Y_i + V_q·Y_q and C_q = V_i·Y_q - V_q·Y_i;
- cross = sat(C >>> h, 28) in the first block of a window, and
  sat(cross + (C >>> h), 28) otherwise, for I and Q;
- A = V_i² + V_q², and auto = A >> h in the first block of a window, and
  usat32(auto + (A >> h)) otherwise.

Coefficient update
~~~~~~~~~~~~~~~~~~

In the last block of a window, after the accumulation above, a bin whose new
auto-spectrum a is at least the active floor and is not zero gets a new
coefficient, and any other bin keeps its old one. With e = floor(log2(a)),
the table index t = ((a << (31 - e)) >> 24) AND 127 and the reciprocal
RECIP[t] = round(2^24 / (257 + 2t)), which lies in 32,832 .. 65,281:

- W_i = sat((cross_i·RECIP[t]) >>> (e + 1), 16)
- W_q = sat((cross_q·RECIP[t]) >>> (e + 1), 16)

This is 2·cross/auto in Q2.14, with a relative error below 2^-8 from the
128-entry table. The block's own P uses the old coefficient, and the new one
serves from the next block.

Host coefficients
~~~~~~~~~~~~~~~~~

A host coefficient set is loaded through the register port into the
auto-spectrum memory, which adaptation does not use while it is stopped. A
copy commit that takes effect at block B makes every bin of block B use the
host value as W for P and write it to the coefficient memory, so a block uses
either the whole old set or the whole new one. The same commit loads the ramp
phase τ of block B from the staged RAMP_LOAD register. If adaptation is active
at block B, after any window settings that become active there, the copy and
the ramp load are not made and COEF_ERR is set.

The auto-spectrum memory is not cleared by a reset, and a copy takes whatever
it holds, so the host must write every bin before the first copy. After
adaptation has run, the word of each bin holds that bin's auto-spectrum until
the host writes the bins again.

Ramp phase
~~~~~~~~~~

τ is a 32-bit unsigned phase, in samples with 23 fraction bits (9.23). It is 0
after a core reset. Block n uses τ_n, and τ_(n+1) = τ_n + d_n modulo 2^32,
where d_n is the drift in effect for block n. A commit that takes effect at
block B sets the drift from block B on, so τ_B is still formed with the old
drift and τ_(B+1) with the new one. The ramp never restarts on its own, so the
coefficient estimate and the ramp share one phase origin.

Inverse transform
-----------------

The inverse is radix-2 decimation in time over the bit-reversed spectrum E,
in place, with conjugate twiddles and unity gain per stage. Stage s = 0 .. 8
has span S = 1 << s. For every i with (i AND S) = 0, the pair a = x[i],
b = x[i+S] with exponent m = (i mod S)·(256/S) becomes

- t = sat(rne(b·conj(TW[m]), 15), 16);
- a' = sat(a + t, 16) and b' = sat(a - t, 16).

After stage 8 the points are in natural order. The residual of block n is
points 256 .. 511 of the result, in the scale of the shifted composite. The
round trip through both transforms has unity gain because only the forward
transforms halve at each stage; if the inverse halved too, the residual would
come out 2^-9 too small.

Accumulation windows
--------------------

Adaptation runs in windows of N = WINDOW + 1 consecutive blocks. A block whose
window position is 0 is a window boundary, and so is every block while
adaptation is stopped. The window settings (ADAPT, WINDOW, SHIFT and FLOOR) of
a WINDOW commit tagged B become active at the first window boundary at a
processed block of B or later, and that block starts a new window at
position 0. While adaptation is active the first block of a window writes
the cross- and auto-spectrum instead of adding to them, and the last block
updates the coefficients. With N = 1 one block is both. The active floor is
compared as a 32-bit unsigned number.

Parameter changes
-----------------

Every setting is staged and takes effect through the commit register. A commit
is tagged with the reference block B at which the rotator applies it: the
number of the reference block that the next reference sample starts or
continues, rounded up to a block boundary, that is B = ceil(c / 256) for c
reference samples accepted before the commit. The tag serves every part of the
commit.

============================  ===================================================
Group                         Takes effect
============================  ===================================================
Doppler, rate                 from the first sample of reference block B
Drift                         at processed block B (τ_(B+1) uses it)
Copy of host coefficients,    in the spectral pass of processed block B
ramp load
Adaptation, window, shift,    at the first window boundary at or after processed
floor                         block B
============================  ===================================================

Processed block B can't start before reference block B is complete, so the
spectral unit never misses its tag. While a group's commit is pending, register
writes to that group's staged registers (and, for the copy, to the host
coefficients) are not acknowledged until it has taken effect. This keeps every
committed set whole.

Block schedule
--------------

A butterfly reads one word and writes one word each cycle. Each stage reads
one memory and writes another, so the transforms alternate between the two
work banks A and B.

===================  ======================================================  =================
Phase                Read from, written to                                   Cycles
===================  ======================================================  =================
X                    ref to A, then A and B alternate, X ends in A           9 × 256 = 2,304
Y, stage 0           composite half n to B (a' to B low, b' to B high)       256
Y, stages 1-8        two 256-point transforms, each between its half of B    2 × 8 × 128 = 2,048
                     and composite half n; Y ends in B
Spectral pass        A, B, coefficients, twiddles, cross, auto; E to B       2 × 512 = 1,024
Inverse              B and A alternate; stage 8 writes only points           9 × 256 = 2,304
                     256 .. 511 to composite half n
Turnaround           36 phase boundaries, about 10 cycles each               about 360
Stream conflicts     one stream access in 35 cycles on a shared memory       about 65
Total                                                                        about 8,360
===================  ======================================================  =================

The sustained rate is one sample every 35 cycles (3.36 Msps), which gives
8,960 cycles for a block. The margin of about 600 cycles lets the reference lag
the composite by up to 16 samples at the sustained rate with a constant delay.

Within a bank, word w holds points 2w and 2w+1. For spans of two or more, a
stage pairs words w and w + S/2, which gives two butterflies and two result
words; for the span of 1, a word is one butterfly. Y's stage 0 reads 128
composite words and writes 256, because its upper input is zero. After Y's
stage 0 the two halves of B are independent 256-point transforms, and the
composite half of block n, which is no longer needed, serves as their second
bank. The spectral pass takes two cycles a bin because the cross- and
auto-spectrum are read and written in each bin.

Memories
--------

Every SRAM is a single-port IHP macro behind a wrapper. Requests are
registered in the wrapper, and read data is registered at the macro's pins, so
a read returns three cycles after the request.

=============  ================================  =====================================
Instance       Macro                             Contents
=============  ================================  =====================================
u_mem_ref      RM_IHPSG13_1P_256x64_c2_bm_bist   rotated reference, two blocks
u_mem_cmp      RM_IHPSG13_1P_256x64_c2_bm_bist   composite, Y scratch, then residual
u_mem_work0    RM_IHPSG13_1P_256x64_c2_bm_bist   work bank A
u_mem_work1    RM_IHPSG13_1P_256x64_c2_bm_bist   work bank B
u_mem_coef     RM_IHPSG13_1P_512x32_c2_bm_bist   coefficients W, by bin
u_mem_cross    RM_IHPSG13_1P_512x64_c2_bm_bist   cross-spectrum, by bin
u_mem_auto     RM_IHPSG13_1P_512x32_c2_bm_bist   auto-spectrum, or host coefficients
u_mem_twiddle  RM_IHPSG13_1P_256x32_c2_bm_bist   twiddles, TW[m] in word m
=============  ================================  =====================================

Reference block b lives in half b mod 2 of u_mem_ref (words 128·(b mod 2) to
128·(b mod 2) + 127), and composite block b likewise in u_mem_cmp. A half is
written again only when its old contents are no longer needed:

- reference block b is accepted only once stage 0 of X of block b-1 has read
  block b-2 from the same half, so the reference can lead the composite by up
  to one block;
- composite sample j of block b (b ≥ 2) is accepted only once block b-2 has
  been processed, and the residual word holding sample j is read from the
  half before the composite pair is written over it.

Samples are paired in a register before a memory write, so every write is a
whole word and the bit-mask pins are tied high. The stream ports have
priority on the shared memories, and the sequencer waits for the cycle.

Operand register file
~~~~~~~~~~~~~~~~~~~~~

The register file holds RF_ENTRIES words of 32 bits. A read returns its
operand in the cycle in which its address is presented, and a write is
readable in the next cycle, with no bypass. It has six read ports (two
butterfly operands, the spectral operands V and Y, and two for the store path)
and four write ports (two butterfly results, or V and E in the spectral pass,
and two for the load path). The schedule uses eight entries at fixed
addresses, so RF_ENTRIES is 8. Stream conflicts are absorbed by two landing
buffers of three words each, one for loads and one for twiddles, which take
the SRAM data that returns while a stream access holds the stage pipeline.
Entries above eight would have no reader, so throughput does not depend on
the size.

Clocks, resets and modes
------------------------

=========  ==============  ================================================
Clock      Period          Domain
=========  ==============  ================================================
clk        8.51 ns         datapath, memories, streams, SRAM test
cfg_clk    20 ns           register port front end, asynchronous to clk
=========  ==============  ================================================

In the shift mode both clocks run at 40 ns. Register accesses cross between
the domains by a four-phase request and acknowledge with held address and
data.

Each reset (rst_n, cfg_rst_n, active low) is taken into its own domain through
a two-stage synchronizer, for its assertion as well as its release. When the
synchronized reset asserts, the handshake outputs of that domain (ref_ready,
cmp_ready, res_valid, or cfg_ack) are cleared on that clock edge, and the logic
behind them is reset one clock later. No port therefore completes a transfer
while the logic behind it is in reset, and no handshake output changes between
clock edges. The clock of a domain must run while its reset is asserted. In
test mode the synchronizers are bypassed and the resets act directly.

- A core reset alone clears the datapath, the streams, the staged and active
  settings and the block numbers, and starts the initialization pass when it
  ends. The register port stays alive: the status register answers, and every
  other access waits, unacknowledged, until the core is out of reset and has
  finished the access.
- A configuration reset alone clears the register port front end. An access
  in flight is either completed in the core or not started; the front end
  starts no new access until the core has finished the old one.

Initialization pass
~~~~~~~~~~~~~~~~~~~

After a core reset the sequencer fills the twiddle memory, zeroes all 512
coefficients and the whole reference memory, and only then raises ref_ready
and cmp_ready. It takes about 520 cycles.

Test and power
--------------

Scan is full, with muxed-D flip-flops stitched by placement into eight chains,
seven on clk and one on cfg_clk. Clock gates are integrated gating cells
(sg13g2_slgcp_1) with scan_en on the test enable. They sit near the clock root
for the butterfly and register file, the spectral unit, the rotator, the
register bank, the sequencer's address generators, the stream buffers and each
SRAM. With no samples, only the synchronizers, the state registers and the
clock root toggle, and every SRAM is deselected, so that idle power stays
under 15% of full load.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is high. At 54% starting
utilization, 0.73 mm² of SRAM and 0.66 mm² of cells give a core of
1,976.64 × 1,307.88 µm in a die of 1,996.80 × 1,330.56 µm.

=======================  ===============================  =====================================
Row                      Macros, west to east             Orientation
=======================  ===============================  =====================================
North edge               cross, coef, auto                R0, pins face south into a channel
Second from the north    work A (west), work B (east)     R0, pins face south
South edge               ref (west), composite (east)     MX, pins face north
Central band             twiddle, beside the butterfly    R0 or MX, never turned
=======================  ===============================  =====================================

Work A and B leave a north street about 280 µm wide between them, and ref and
composite a south street of the same width. The south pins and the clock enter
through the south street. The register file sits at the center of the central
band, with the butterfly and the twiddle memory to the west and the spectral
datapath to the east. Signals route on Metal1 to Metal5, and clock nets on
Metal4 and Metal5. The supply grid uses
Metal5 stripes over each SRAM, which cross its Metal4 supply pins, and
TopMetal1 stripes over the whole core, which carry the block's supply pins.
Over the standard cells the Metal1 rails connect to TopMetal1 directly, which
leaves Metal5 to the signals there. TopMetal2 is left to the chip.

Clock tree
----------

The clk pin enters through the south street, and a trunk with one buf_16
halfway up carries the clock to the root at the center of the die. There the
clock splits into two free-running nets, each driven by a buf_16:

- The root cluster holds the unit and SRAM gates of the RTL (the u_cg_*
  instances) and one copy of a unit gate for every synthesis gate behind
  that unit gate. Groups of eight gates are driven by a buf_8 each, and two
  buf_16 share the group buffers.
- The always-on tree reaches the registers that no RTL gate stops (the
  synchronizers, the state and handshake registers) and the synthesis gates
  in front of the rest. The synthesis gates stand at their registers, so
  their enables stay local.

Every other clock wire is behind a gate and stops in idle. A unit gate drives
its unit's tree from the root cluster, and an SRAM gate drives one buffered
wire to its macro. A unit-gate copy drives one buffered wire to its synthesis
gate, which stands at the center of its registers and drives their tree. No
gate stands behind another gate in the root cluster, and the only gates behind
a gate are the synthesis gates, each one level below a copy.

No clock wire may cross the work-bank row, since no route can cross an SRAM.
A clock net with sinks on both sides of the row gets a buf_16 in the north
street, at the row's edge on the far side from its driver, which drives the
far side's tree. The always-on tree's far side is fed from the root buffer
of the root cluster, so that the synthesis gates north of the row see the
clock as early as the root cluster does. The trunk, the root buffers and the
street buffers stand where this plan puts them while the tree builder grows
the trees below them.

The builder grows one tree for each clock net below the root. Where it leaves
registers more than 75 µm from their leaf buffer, they get a buffer of their
own at their center, fed from the top of their gate's tree.

Branches are balanced by delay buffers. Working down from the root, a branch
whose registers would all arrive at least 0.1 ns before the latest register
gets buffers between its driver and its loads, as high in the tree as its
registers allow, so that one chain of sg13g2_buf_2 serves many branches. The
buffer next to the loads has the driver's size. Where the chain stands ahead
of gates, their enables gain the same time, because a gate clocked early
takes that time from the path that launches its enable. SRAM clock pins are
balanced to 0.2 ns before the registers, so the SRAMs lead their
read-capture registers. Tree buffers are sg13g2_buf_16 on the trunk, at the
root and on the branches that the builder sizes, and sg13g2_buf_8 at the root
cluster's groups and at the leaves that are split for fanout or spread.

The budget at the slow corner is an insertion delay of at most 2.7 ns and a
skew of at most 0.6 ns to every flip-flop and SRAM clock pin.

==============================================  ===============  ================
Segment                                         Delay at slow    Stops in idle
==============================================  ===============  ================
Trunk, clk pin through the root buffer          0.45 ns          no
Root cluster, two buffers to the gates          0.25 ns          no
Unit gate or its copy, with its buffer          0.35 ns          yes
Synthesis gate behind a copy, with its buffer   0.40 ns          yes
Tree and balancing buffers to a register        0.85 ns          yes
Total to the latest register                    2.30 ns          margin 0.40 ns
==============================================  ===============  ================

The margin is for routing and extraction, which added about 0.3 ns to the
tree stage's estimate in run r19 and 0.14 ns in run r21 (2.311 to 2.450 ns)
at nominal capacitance. The slow corner's 1.12 times the extracted
capacitance adds about 0.09 ns more (2.401 to 2.491 ns in run r25). The tree
is built to a skew of 0.3 ns, with 0.2 ns of it the SRAMs' lead, so that
routing and the ECO keep 0.3 ns for the final skew. Clock pins see at
most 150 ps of slew at the typical corner, and port registers arrive within
0.5 ns of the mean register arrival.

The idle target sets the power of the free-running part. At the slow corner
the standard cells take about 25.4 mW at full load, so idle may take at most
3.8 mW. The tree in which every gate stood at its registers took 4.8 mW in
idle, nearly all of it in the free-running tree, so the free-running part
must lose at least 1.0 mW at slow (1.3 mW at typical, where full load is
about 30.5 mW).

Sizes and margins
-----------------

- Size: the planned size is about 39,000 logic cells (without buffers, ties
  and SRAMs) and 5,000 flip-flops, as measured by synthesis at RF_ENTRIES = 8
  (37,922 and 4,998 at the RTL freeze; 37,882 until synthesis kept the carry
  trees of adders of 20 bits and more out of ABC's generic pass, which gives
  39,005). This corrects the original estimate of 31,000, which the measured
  size exceeds by 26%. The register file cannot move the size, because the
  schedule uses eight entries at fixed addresses.
- Outline: the outline is fixed from the netlist of the RTL freeze. After
  scan replacement its cells take 664,722 µm² and the SRAMs 731,753 µm², so
  a core of 54% starting utilization at 1.5:1 is 1,976.64 × 1,307.88 µm
  (4,118 sites by 346 rows, 54.02%). With margins of 21 sites (10.08 µm) and
  3 rows (11.34 µm) the die is 1,996.80 × 1,330.56 µm, 2,656,862 µm²
  (1.501:1). With the wide adders' carry trees kept from ABC's generic pass,
  the cells after scan replacement take 672,868 µm², and the fixed core
  starts at 54.33% utilization.

- Throughput: 8,960 cycles a block at most, against about 8,360 planned
  (measured figure: ``FIGURE block_cycles`` of the sustained run).
- Delay: 512 composite samples plus the output pipeline, 17,920 cycles plus
  under 100 at the sustained rate, against the specification's 19,456.
- Echo suppression: with a white reference, a four-tap echo and windows of 32
  blocks, the residual after convergence must lie at least 15 dB below the
  echo, with no drift and with a drift of 1/128 sample a block. The model
  reaches about 17 dB in both cases. A floating-point model of the same
  estimator gives the same 17 dB without drift, so the limit is the
  estimate over 32 blocks, not the arithmetic. Longer windows suppress
  further. Without the factor 2 in the update, or with a ramp that restarts
  at every update, the model stays below 10 dB.

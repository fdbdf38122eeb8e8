Carambola-PCC interface
=======================

The block takes two sample streams, the delayed own-carrier reference and the
composite receive signal, and returns the residual, in which the echo of the
own carrier has been cancelled. A register port on its own clock sets the
Doppler, drift and adaptation, and loads or reads coefficients. The arithmetic
and the block schedule are given in the Carambola-PCC specification.

Ports
-----

===============  ====  =====  =========  =====  ====================================================
Port             Dir   Width  Clock      Edge   Function
===============  ====  =====  =========  =====  ====================================================
clk              in    1                 south  core clock, 117.5 MHz
rst_n            in    1      async      south  core reset, active low
cfg_clk          in    1                 south  register port clock, 50 MHz
cfg_rst_n        in    1      async      south  register port reset, active low
ref_valid        in    1      clk        west   reference sample offered
ref_ready        out   1      clk        west   reference sample accepted when both are high
ref_i, ref_q     in    12     clk        west   reference sample, two's complement
cmp_valid        in    1      clk        west   composite sample offered
cmp_ready        out   1      clk        west   composite sample accepted when both are high
cmp_i, cmp_q     in    12     clk        west   composite sample, two's complement
res_valid        out   1      clk        east   residual sample offered
res_ready        in    1      clk        east   residual sample taken when both are high
res_i, res_q     out   16     clk        east   residual sample, two's complement
cfg_req          in    1      cfg_clk    south  access request, four-phase
cfg_we           in    1      cfg_clk    south  1 for a write
cfg_addr         in    8      cfg_clk    south  register address
cfg_wdata        in    32     cfg_clk    south  write data
cfg_ack          out   1      cfg_clk    south  access acknowledge, four-phase
cfg_rdata        out   32     cfg_clk    south  read data, valid while cfg_ack is high
scan_en          in    1      clk        south  scan shift enable, 0 in operation
test_mode        in    1      clk        south  scan test mode, bypasses the reset synchronizers
scan_in          in    8      clk        south  scan chain inputs (chain 7 on cfg_clk)
scan_out         out   8      clk        south  scan chain outputs (chain 7 on cfg_clk)
mbist_en         in    1      clk        south  SRAM test access, 0 in operation
mbist_sel        in    3      clk        south  SRAM selected for test access
mbist_addr       in    9      clk        south  SRAM test address
mbist_we         in    1      clk        south  SRAM test write
mbist_wdata      in    64     clk        south  SRAM test write data
mbist_rdata      out   64     clk        south  SRAM test read data
===============  ====  =====  =========  =====  ====================================================

Inputs are sampled on the rising edge of their clock, and outputs change only
just after it.

Streams
-------

Each stream is a valid/ready handshake: a sample moves on a rising edge of
clk at which valid and ready are both high. Valid may be raised without
waiting for ready, and once raised it and the data stay until the transfer.
Ready can change in any cycle.

Both input streams count samples from 0 after a core reset and cut them into
blocks of 256. The composite stream paces the output: when composite sample j
of block n+2 is accepted, residual sample j of block n is queued for res_*.
Composite blocks 0 and 1 therefore release nothing. The residual stream keeps
the order of the samples and neither drops nor repeats one.

At the sustained rate of one sample every 35 cycles on both inputs, and with
the reference no more than 16 samples behind the composite, the delay from
the acceptance of composite sample j of block n to the residual sample j of
block n on res_* is constant, 512 samples plus a fixed pipeline of a few
cycles (17,920 cycles plus that pipeline), and at most 19,456 cycles.

ref_ready is low:

- during a core reset and the initialization pass after it;
- for a sample of reference block b until stage 0 of the transform of block
  b-1 has read the half of the reference memory that block b will use, so the
  reference can lead the composite by up to one block.

At the sustained rate, the second condition holds the first sample of each
reference block for about 230 cycles. The reference source must keep its
samples meanwhile and deliver them faster than the sustained rate once
ref_ready rises, or it falls further behind the composite with every block.

cmp_ready is low:

- during a core reset and the initialization pass after it;
- for a sample of composite block b (b ≥ 2) until block b-2 has been
  processed;
- for a sample that releases a residual, at a rising edge of clk at which the
  residuals released up to the third edge before it, less those taken from
  res_* up to the second edge before it, number two or more (for example
  while res_ready is held low). A residual is released at the edge that
  accepts its composite sample. res_valid rises for it at the fifth edge
  after that one at the earliest, so it is taken at the sixth at the
  earliest. Up to four released residuals can be untaken at one time.

If the composite port holds a sample back because the residual that it would
release is not computed yet, while the reference stream has not completed the
block after that residual's block, the sticky LATE_REF status bit is set, in
every cycle in which this holds. The composite-to-residual delay is then no
longer constant, but no sample is lost. Residual samples already queued are
offered on res_* whatever happens at the inputs.

Register port
-------------

The register port runs on cfg_clk and is asynchronous to clk. An access is a
four-phase handshake:

1. The host drives cfg_we, cfg_addr and cfg_wdata, and raises cfg_req.
2. The block performs the access and raises cfg_ack. For a read, cfg_rdata is
   valid while cfg_ack is high.
3. The host lowers cfg_req.
4. The block lowers cfg_ack. The host may start the next access once cfg_ack
   is low.

cfg_we, cfg_addr and cfg_wdata must not change while cfg_req is high. The
status register (address 0x00) is answered in the cfg_clk domain within a few
cfg_clk cycles, in every state of the core. Every other access is passed to
the core clock domain and takes several cycles of each clock, or longer when
it must wait, as described below.

Registers
---------

All registers are 32 bits wide. Bits not listed read 0 and ignore writes. An
address not listed reads 0 and ignores writes, and is acknowledged. Writes to
the staged registers take effect only through COMMIT.

=======  ============  ======  =====  ==================================================================
Address  Name          Access  Reset  Contents
=======  ============  ======  =====  ==================================================================
0x00     STATUS        RO      -      bit 0 CORE_RESET: the core is in reset; bit 1 BUSY: an access is
                                      in flight in the core (0 once its acknowledge has risen, unless a
                                      configuration reset left an older access there)
0x01     CORE_STATUS   RO/W1C  0      bit 0 INIT_DONE; bit 1 LATE_REF (sticky, write 1 to clear); bit 2
                                      PARAMS_PENDING; bit 3 WINDOW_PENDING; bit 4 COPY_PENDING; bit 5
                                      ADAPTING; bit 6 COEF_ERR (sticky, write 1 to clear)
0x02     COMMIT        WO      -      bit 0 PARAMS (Doppler, rate, drift); bit 1 COPY (host coefficients
                                      and ramp load); bit 2 WINDOW (adaptation, window, shift, floor);
                                      reads 0
0x04     DOPPLER       RW      0      staged NCO frequency, signed, 2^32 is one turn per sample
0x05     RATE          RW      0      staged frequency step per reference block, signed
0x06     DRIFT         RW      0      staged ramp step per block, signed, samples in 9.23
0x07     RAMP_LOAD     RW      0      staged ramp phase for a copy commit, samples in 9.23
0x08     ADAPT         RW      0      bit 0: staged adaptation enable
0x09     WINDOW        RW      0      bits 15:0: staged window length N - 1, in blocks
0x0A     SHIFT         RW      0      bits 3:0: staged accumulation shift
0x0B     FLOOR         RW      0      staged auto-spectrum floor, unsigned
0x0C     COMMIT_BLOCK  RO      0      block B at which the last PARAMS or COPY commit took effect, a
                                      COPY refused with COEF_ERR included
0x0D     WINDOW_BLOCK  RO      0      block at which the last WINDOW commit took effect
0x0E     RAMP          RO      0      ramp phase τ that the drift gives the next block to be processed,
                                      before the ramp load of a pending copy
0x0F     BLOCK         RO      0      number of blocks processed since the core reset
0x10     COEF_INDEX    RW      0      bits 8:0: bin of the next COEF_DATA access
0x11     COEF_DATA     RW      -      read: coefficient W of bin COEF_INDEX (I in 15:0, Q in 31:16);
                                      write: host coefficient of that bin; after every access,
                                      read or write, COEF_INDEX advances by 1, modulo 512
=======  ============  ======  =====  ==================================================================

A commit is tagged with the reference block B = ceil(c / 256), where c is the
number of reference samples accepted before the COMMIT write is performed in
the core. The bits written as 1 start their groups; a COMMIT write of 0 does
nothing. Group by group:

- PARAMS: DOPPLER and RATE apply from the first sample of reference block B;
  DRIFT applies at processed block B, so that τ_(B+1) = τ_B + DRIFT.
- COPY: processed block B uses the host coefficients for every bin, copies
  them to the coefficient memory, and uses RAMP_LOAD as its ramp phase τ_B.
  If adaptation is active at block B, nothing is copied or loaded and
  COEF_ERR is set.
- WINDOW: ADAPT, WINDOW, SHIFT and FLOOR become active at the first window
  boundary at or after processed block B.

PARAMS_PENDING, COPY_PENDING and WINDOW_PENDING stay high from the COMMIT
write until the group has taken effect: PARAMS and COPY at the end of the
spectral pass of processed block B, WINDOW at the window boundary that makes
the settings active. COMMIT_BLOCK and WINDOW_BLOCK then
give the block.

Coefficients are read from the coefficient memory, which holds the active set.
Host coefficients are written to the auto-spectrum memory, and take effect
only through a COPY commit. A host coefficient write made while adaptation is
active, or while a WINDOW commit is pending, is dropped and sets COEF_ERR,
and is still acknowledged.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

====================================================  ==========================================================
Case                                                  Outcome
====================================================  ==========================================================
Write to a staged register while its group's commit   Not acknowledged until the group has taken effect, then
is pending                                            performed; so every committed set is applied whole
Write to a staged register while its group is not     Performed at once. It changes nothing, in the block being
pending                                               processed or in any later one, until the group's next
                                                      COMMIT
COMMIT with a bit whose group is pending              Not acknowledged until that group has taken effect. The
                                                      other groups of the same write wait with it
COMMIT while a block is processed                     The running block is never changed. A block starts only
                                                      once its reference block is complete, so the tag is later
                                                      than every block that has started
Two commits of one group                              The second waits for the first, as above
PARAMS and COPY commits pending with different tags   Each takes effect at its own tagged block, the earlier
                                                      commit first
Commit against a reference block boundary             The tag is fixed by the samples accepted when the core
                                                      performs the write; a sample accepted in the same cycle
                                                      counts as accepted after it
COEF_DATA write while a COPY commit is pending        Not acknowledged until the copy is done
COEF_DATA read while a COPY commit is pending         Performed. It returns the active coefficient, which
                                                      becomes the host value when the spectral pass of the
                                                      tagged block ends
COEF_DATA read or write during the initialization     Not acknowledged until the pass has ended
pass
COEF_DATA read or write while the spectral pass uses  Waits for the end of the spectral pass, at most about
the coefficient or auto-spectrum memory               1,100 cycles. New accesses are held from eight slots
                                                      before the pass, so one already started is done before it
Write 1 to LATE_REF or COEF_ERR in the cycle in       The bit stays set, because the event wins over the clear
which its event recurs
Any core access during a core reset                   Not acknowledged until the core is out of reset and the
                                                      access is done; STATUS answers throughout
Core reset while the core performs an access          The core drops the access. Unless its acknowledge has
                                                      already reached the register port, the held request is
                                                      taken again once the core is out of reset and performed on
                                                      the cleared registers. The host sees one acknowledge
Configuration reset during an access                  The access is either done in the core or not started;
                                                      after the reset no new access starts until the core is
                                                      idle and its acknowledge is low
Configuration and core reset together                 Both sides are cleared, and the access in flight is
                                                      dropped without an acknowledge. After both resets rise, in
                                                      either order, a request that is still high is taken as a
                                                      new access. It waits until the core is out of reset, while
                                                      STATUS answers as soon as the register port is
Stream access against the sequencer on a shared       The stream wins. The sequencer holds its schedule for
memory                                                every cycle in which a stream uses the memory
Both streams on one memory                            Never happens. The reference stream writes only u_mem_ref.
                                                      The composite stream makes the residual read (even sample)
                                                      and the composite write (odd sample) on u_mem_cmp, one
                                                      access per accepted sample, and res_* is fed from a
                                                      four-entry queue without a memory access
SRAM test access (mbist_en high)                      Takes the memories from the datapath; use it only with the
                                                      streams idle, and reset the core afterwards
SRAM test access during a core reset                  Not performed, because the test select and every wrapper's
                                                      request register are held clear in reset
====================================================  ==========================================================

Resets
------

Each reset is asserted and released through a two-stage synchronizer in its
own domain. The clock of a domain must run while its reset is low.

- After rst_n falls, ref_ready, cmp_ready and res_valid fall on the second or
  third rising edge of clk, and the logic behind them is reset one edge later,
  so no transfer completes into logic that is in reset. All core registers,
  staged settings and block numbers are cleared, and queued residual samples
  are discarded. STATUS.CORE_RESET is high while the core is in reset.
- After rst_n rises, the core leaves reset within three edges of clk and runs
  the initialization pass. ref_ready and cmp_ready rise when it ends.
- After cfg_rst_n falls, cfg_ack falls on the second or third edge of cfg_clk.
  The front end's state is cleared; the core keeps running.
- After cfg_rst_n rises, a request that is high is taken as a new access once
  the core has finished any access that was in flight.

SRAM test port
--------------

With mbist_en high, the memory that mbist_sel selects is accessed through its
wrapper's own registers. mbist_en must be raised at least one cycle before
the first test access, because the memories are switched to the test port
one cycle after it rises (and back one cycle after it falls).
mbist_sel values 0 to 7 select u_mem_ref, u_mem_cmp,
u_mem_work0, u_mem_work1, u_mem_coef, u_mem_cross, u_mem_auto and
u_mem_twiddle. A write (mbist_we high) stores mbist_wdata at mbist_addr; bits
above a memory's width or depth are ignored. A read returns the word on
mbist_rdata at the third rising edge of clk after the edge that samples
mbist_addr, with unused upper bits 0, and mbist_rdata holds it until the next
read.

Scan
----

scan_en selects the shift path of every scan flip-flop and enables every clock
gate. test_mode bypasses the reset synchronizers, so that the resets are
controlled directly from rst_n and cfg_rst_n. Both are 0 in operation. Chains
0 to 6 are clocked by clk and chain 7 by cfg_clk.

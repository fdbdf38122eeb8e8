Carambola-PCC design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete
failing case. The table gives the fix that the specification now contains, or
the reason for none, and the test or run that covers it. Runs named
``test=...`` are runs of the top-level testbench; model tests are in
``model/tests``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - Y holds the composite in only 256 of its 512 points, so cross/auto
       converges to H/2. A four-tap echo with a white reference was only
       6 dB down.
     - high
     - The update is W = 2·cross/auto.
     - Model test of echo suppression with its bound, and the same test with
       the factor removed, which must fail the bound; ``test=workload``
       bit-exact across three updates.
   * - O2
     - The drift ramp restarted at every update, so the replica lagged by half
       a window of drift (about -13 dB at N = 32 and 1/128 sample a block).
     - medium
     - The ramp never restarts; cross and auto are formed from V = X·R; bins
       above 255 use k - 512.
     - Model test with drift and its bound, and the same test with a ramp
       that restarts, which must fail it; ``test=param_changes``.
   * - O3
     - The cycle budget counted 28 phase boundaries where the schedule has 36,
       leaving about 118 cycles of margin.
     - medium
     - The butterfly's multiplier forms X·R in the spectral pass, which takes
       two cycles a bin; about 8,360 cycles with 36 boundaries.
     - ``FIGURE block_cycles`` of ``test=workload`` against 8,960.
   * - L1
     - Inputs shifted left by 4 overflow the rotator for a full-scale corner
       sample at 45°.
     - high
     - Inputs are shifted left by 3.
     - ``test=corner_qpsk`` at every rotator phase, bit-exact; model test of
       the rotator and stage 0 bound.
   * - L2
     - Unshifted auto-spectrum of a full-scale tone wraps 32 bits in five
       blocks; a silent reference gives W = 0 or a wrapped W.
     - high
     - Auto takes the accumulation shift, both accumulators saturate, a bin
       below the floor (or at zero) keeps its coefficient, and W saturates.
     - ``test=tone_full`` and ``test=silent_ref``, bit-exact.
   * - L3
     - A coefficient set loaded over more than one block, or Doppler and rate
       written apart, took effect across a boundary; a coefficient write after
       reset could be zeroed by the initialization pass.
     - high
     - Commit register with staged groups; host coefficients staged in the
       auto-spectrum memory and copied in one pass; coefficient access waits
       for the initialization pass.
     - ``test=param_changes`` bit-exact, with COMMIT_BLOCK read back;
       ``test=reset_core`` with an access in the first cycle after reset.
   * - L4
     - A late reference stretched the residual delay of every later block.
     - high
     - About 600 cycles of margin allow a lag of 16 samples; beyond that
       cmp_ready falls and LATE_REF is set.
     - ``test=ref_lag16`` (constant delay, LATE_REF clear) and
       ``test=ref_lag_more`` (LATE_REF set, no sample lost).
   * - L5
     - An asynchronously asserted reset changed handshake outputs between
       clock edges.
     - medium
     - Handshake outputs come from flip-flops cleared on a clock edge (see
       also R3 below).
     - ``test=reset_core`` and ``test=reset_cfg``, which check that the
       outputs change only at edges.
   * - B1
     - The locked cell limit is twice the estimate, and the lock has no clock
       goals.
     - high
     - None in the locked limits, which allow for synthesis settings. The
       project's own utilization and clock scripts hold the area and the clock
       tree, including SRAM clock pins.
     - Floorplan check in CI; clock insertion and skew script at sign-off.
   * - B2
     - About 850 ungated flip-flops would cost 21 to 25% of full-load power at
       idle.
     - medium
     - Register bank, address generators and stream buffers are gated too.
     - Idle and full-load power from ``test=idle`` and ``test=workload``.
   * - B3
     - SRAM inputs need about 1.0 ns of hold at the slow corner.
     - medium
     - Bit masks and BIST pins tied; about 1,000 delay cells allowed; hold
       repaired at both corners.
     - Hold at both corners in the sign-off timing check.
   * - B4
     - A turned twiddle memory's Metal4 supply pins run parallel to the Metal5
       stripes.
     - medium
     - The twiddle memory is placed R0 or MX.
     - Floorplan check of macro orientation; sign-off grid and macro checks.
   * - B5
     - With the work banks on the south side, about 600 nets crossed a 281 µm
       street.
     - medium
     - The work banks moved under the north row, facing the central band.
     - Global-route overflow of the placement runs.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the reference 100 samples ahead, reference block n+1 was written
       over block n-1 before X of block n had read it, so X mixed two blocks.
     - high
     - Reference block b is accepted only once stage 0 of X of block b-1 has
       read the half; this bounds the lead to one block.
     - ``test=backpressure``, with the reference leading by 100 samples,
       bit-exact.
   * - R2
     - After long drift the ramp stands for a large delay, and a host
       coefficient set loaded later was applied on top of it, giving a second
       echo.
     - high
     - A COPY commit also loads the ramp phase from RAMP_LOAD in the same
       pass, and the current ramp phase is readable (RAMP).
     - ``test=param_changes``, bit-exact against the model.
   * - R3
     - rst_n falling between edges reset the logic at once while cmp_ready
       stayed high to the next edge, so a sample was taken into reset logic;
       the raw reset also reached the handshake flip-flops' inputs.
     - medium
     - Reset assertion is synchronized too; the handshake outputs fall first
       and the logic behind them resets one clock later. Test mode bypasses
       the synchronizers.
     - ``test=reset_core``.
   * - R4
     - After a configuration reset, a new access could take the acknowledge of
       an old access that was still waiting in the core, so an acknowledged
       write was lost.
     - medium
     - The core shows a busy level, synchronized to cfg_clk; after a
       configuration reset no access starts until busy and the old
       acknowledge are low.
     - ``test=reset_cfg``.
   * - R5
     - Writes made after a commit, before its block boundary, leaked into the
       set that was still waiting, so a block ran with a pair never
       committed.
     - high
     - A write to a staged register, or a host coefficient, is not
       acknowledged while the commit of its group is pending.
     - ``test=param_changes`` directed check.
   * - R6
     - One commit changed the Doppler at one block and the drift at another,
       but reported one block number, and the ramp advanced once too often.
     - medium
     - Each commit is tagged with the reference block at which the rotator
       applies it; the spectral unit applies the drift at the same block, and
       that number is reported.
     - ``test=param_changes``, bit-exact, with COMMIT_BLOCK read back.

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - The plan used register-file entries beyond eight as a load queue for
       stream conflicts. When a stream access holds the stage pipeline, SRAM
       data already in flight returns during the hold and would overwrite
       operands that are still live in those entries.
     - high
     - Two landing buffers of three words each (loads and twiddles) take the
       data that returns during a hold. The schedule uses eight register-file
       entries at fixed addresses, so RF_ENTRIES is 8 and the entries above
       it would be removed by synthesis. Throughput still does not depend on
       the size.
     - ``test=paced``, ``test=workload`` and ``test=backpressure``, which run
       with stream conflicts, bit-exact.

Implementation review
---------------------

After run r13 the implementation was read against the specification: the
flow scripts, runs r09 to r13 and the routed layout picture. Each finding is
covered by a run that shows it fixed, or by a record of why it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I1
     - The tree stage moved every clock gate to its registers and copied unit
       gates beside the 52 synthesis gates behind them, so 111 gates hung on
       one die-wide free-running tree, padded with buf_16 ahead of the gates.
       It gave the idle miss (19.0% at slow), enables clocked 1.5 ns early,
       492 ps of clock-pin slew and 2.79 ns of insertion at slow.
     - high
     - The specification's clock plan (section Clock tree): a root cluster of
       the unit and SRAM gates and the copies, an always-on net for the rest,
       one tree per clock net, and branches balanced by chains of small
       buffers at their loads.
     - Runs r15, r17 and r19: idle power 13.0% at slow, the command's clock
       checks pass once every clock net is split at the work-bank row (run
       r19), and the insertion delay at slow stays open (3.045 ns).
   * - I2
     - Enables of the root-level gates are launched by registers that the
       tree clocks later than the gates, over nets that reach the centre.
     - medium
     - The chains that balance the tree stand as high as the sinks allow, so
       gates whose registers are early take their clock later and their
       enables gain the time. The RTL change that registers each enable beside
       its gate was not made, because no enable path misses after routing.
     - Run r15 (mbist_en to a synthesis gate's enable, -0.40 ns with chains
       below the gates only, -0.07 ns with chains above them); runs r17 and
       r19, in which no setup miss ends on a gate's enable.
   * - I3
     - The idle-power check measured at typical, while the specification
       states its targets at slow.
     - medium
     - The check judges the slow corner (slow Liberty and SPEF, leakage
       included) and prints typical beside it.
     - Run r13's netlist re-measured: 19.0% at slow, 19.4% at typical.
   * - I4
     - The SRAM wrapper registers were placed towards their logic, so two
       u_mem_cross pins broke their slew and capacitance limits.
     - medium
     - A step ahead of global placement packed each wrapper's request,
       capture and own registers in front of the pins they serve. It cured the
       pins but stretched the test port's write-data paths across the die, so
       it was not adopted. With the rebuilt tree and the corrected ECO, no SRAM
       pin breaks a limit without it.
     - Run r16 at placement; run r18 (with the step, setup -1.84 ns) against
       run r17 (without it, every SRAM pin within its limits).
   * - I5
     - The cross-spectrum memory sits at the north-west corner, away from the
       spectral datapath, and its write data detours round work bank A.
     - low
     - Measured and tried: the swap to coef, cross, auto cuts the cross
       memory's distance and TNS but moves the other two away and leaves WNS
       worse. The order stays.
     - Run r16.
   * - I6
     - The ECO read one nominal SPEF at both corners and timed r13's final
       layout 0.46 ns better than sign-off.
     - high
     - The ECO reads a SPEF for each corner, scaled as sign-off scales it,
       ahead of the constraints.
     - Run r14: the worst 100 paths within 2 ps of sign-off.
   * - I7
     - Runs brought one checkout forward across commits at 6 threads, while
       CI used 8 and the Makefile's default was 4.
     - low
     - The Makefile fixes 8 threads for every stage. The README's figures come
       from one make signoff of a clean checkout at one commit.
     - Runs r17 and r19, each one make signoff of a clean checkout at one
       commit.
   * - I8
     - The specification's register-file section still described a load
       queue, and the planned size was the original estimate.
     - low
     - The section describes the landing buffers with RF_ENTRIES = 8, and the
       planned size is the measured one (about 37,900 logic cells).
     - The specification's sections Operand register file and Sizes and
       margins.
   * - I9
     - After run r19 the latest registers sat behind detours that the tree
       itself made: the builder moved the buffers that the script had placed
       (the street buffers up to 650 um, the always-on root buffer), the
       always-on tree's far side hung on one of its own leaves, the trunk had
       two buf_16 in series beside the root, and registers far from their leaf
       were fed from that leaf, up to 700 um away. The tree stage balanced to
       2.76 ns at slow, and extraction ended at 3.045 ns.
     - high
     - The script's buffers are fixed while the builder runs, the trunk has
       one repeater halfway up, the always-on far side is fed from the root
       buffer, and far register groups from the top of their gate's tree.
     - Run r20: the tree stage balances to 2.31 ns, and the routed layout
       (before the ECO) reads 2.490 ns of insertion and 0.394 ns of skew at
       slow with extracted wires.
   * - I10
     - The always-on far side now reaches the synthesis gates north of the
       work-bank row 0.6 ns earlier, and an enable that enters at the test
       port and detours round work bank B to such a gate is 0.46 ns short
       after routing. The third ECO round of run r20 stopped on RSZ-0074.
     - medium
     - The ECO bounds long nets at 1.0 ns of slew, swaps no pins, refreshes
       the global routes before its last repair, and runs a fourth round
       that keeps its database when nothing fails.
     - Run r21: the enable path passes, no pin breaks a slew, capacitance or
       fanout limit at any corner, and all four rounds completed.
   * - I11
     - After run r21's four ECO rounds, 32 u_spectral.cross_term_i and
       u_spectral.replica registers miss setup at slow by up to 0.404 ns.
       Their multiply and carry paths take 8.0 ns (7.6 ns in run r19), and
       the sign-off's 5% derate sets their capture clock 0.3 ns before their
       launch clock, because the two registers sit under gate branches that
       part at the root cluster (the arrivals themselves are 0.06 ns apart).
       Setup repair on the extracted layout only resizes them.
     - high
     - Not fixed. A trial that clocked the capture registers later (chains
       of buf_2 in front of their clock pins, up to 2.65 ns of insertion)
       mended the replica registers and left cross_term_i at -0.172 ns; the
       rest would take the insertion delay past 2.7 ns. The causes left are
       the data path's 0.4 ns (part of it a buffer that the global-route
       stage's setup repair took out) and the skew between the two gate
       branches.
     - Run r21's record; signoff/pending.
   * - I12
     - The paths of I11 were slow at their source: in the synthesized netlist
       the spectral unit's 20-bit rounding adder reached the cross-term
       registers through 13 ripple-carry stages (5.79 ns at slow without
       wires). Synthesis builds Han-Carlson carry trees, and ABC's generic
       pass, whose area rewriting (dc2) turns a prefix carry tree back into a
       ripple carry, undid them before the liberty mapping.
     - high
     - Synthesis maps adders and sums of 20 bits and more first, marks the
       cells of their carry trees and keeps them out of the generic pass; the
       liberty mapping still maps them. Keeping every carry tree out would
       cost about 16,000 µm², more than the fixed outline leaves at 54%
       starting utilization; 20 bits cost 8,300 µm² (54.33%).
     - Run r22: the worst of these paths takes 4.71 ns in the synthesized
       netlist (run r21: 5.79 ns), and global route ends its repair at
       +0.005 ns (run r21: -0.469 ns).
   * - I13
     - Run r22's sign-off failed electrical on one clock net: the tree stage
       had hung the seven spread buffers of clock gate ``_32353_``'s far
       register groups on the builder buffer below the gate, which already
       drove two, so ``padbuf_53914467`` drove 9 inputs against the
       library's 8. Neither repair_design nor the ECO's fanout count looks at
       clock nets.
     - medium
     - A stage after the last ECO round gives each net over 8 inputs a copy
       of its driving buffer, beside it on the same input net, which takes
       the loads on the far side, and reroutes the changed nets. The tree
       stage itself still makes the net; bounding the spread buffers' feed
       in the tree script waits for a run that repeats the tree stage.
     - Run r22's record: the stage split the net 5/4 with no routing or
       antenna violation, and the sign-off's fanout items passed.

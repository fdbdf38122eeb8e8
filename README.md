# Carambola-PCC

Carambola-PCC is the paired-carrier canceller of a satellite modem ASIC. It
removes the echo of the modem's own carrier from the composite receive signal
by estimating the echo path in the frequency domain from a Doppler-rotated
copy of the transmitted reference, forming a 256-tap replica by overlap-save
and delivering the residual at a constant delay. It is built as one flat hard
macro, `pcc`, on IHP SG13G2 at 117.5 MHz, with eight single-port SRAMs.

![Routed layout of release 1.2, run r22](runs/r22_final.png)

Routed layout of release 1.2 (run r22) from its GDS: Metal1 to Metal5 and the
TopMetal1 supply stripes over the eight SRAMs (north row cross, coefficients
and auto-spectrum; work banks below them at the west and east edges;
reference and composite on the south edge; twiddles in the central band).

## Status

Release 1.2 is commit 0899e3d, and it is signed off: `make signoff` at that
commit ended **SIGNOFF PASS** for `pcc` (30 passed; lock, frozen, levels and
faults not applicable), the project's scan shift, four-state reset, clock,
idle power and floorplan checks passed, and the script ended `SIGNOFF SCRIPT
DONE`. `runs/signoff.csv` is recorded and `signoff/pending` is empty. Later
commits change documents only. How the layout was made:

- Run r22 is one `make signoff` from a clean checkout of commit 87d8f6c at 8
  threads (158 minutes). It ran every stage through the fourth ECO round, and
  its sign-off failed only on one clock net that drove 9 inputs against the
  library's 8, on the committed views (still run r21's) and on the slack row
  that no longer had anything under it.
- Commit 9ee7c42 adds a fanout stage after the last ECO round.
  `make signoff` at 9ee7c42, in the same checkout, ran only that stage, the
  final stage, the views and the sign-off script: 27 checks passed, and only
  the views and the pending row failed; the project's own checks passed.
- Commit 8ed2eec adds run r22's views and empties the pending list, and
  `signoff run signoff/pcc.toml --record` at that commit, in the same
  checkout, ended SIGNOFF PASS (29 passed, record not applicable) and wrote
  `runs/signoff.csv`.
- Commit 0899e3d adds that file and documents, and `make signoff` at
  0899e3d, in the same checkout, found every stage and view up to date and
  reran only the sign-off script (28 minutes).

No stage before the fanout stage has other inputs at 0899e3d than at 87d8f6c,
and the stages repeat their results exactly at 8 threads (run r22 repeated a
4-thread trial's figures through global route), but one `make signoff` from a
clean checkout of the release has not been run yet. Every figure below is run
r22's after the fanout stage unless the row names another run. Releases 1.1
(commit 0722b17, run r21, setup -0.404 ns) and 1.0 (commit 19909f1, run r19)
are superseded.

The RTL is frozen at commit 5c69d76, and the outline is fixed from its
netlist at 1,996.80 × 1,330.56 µm (2,656,862 µm²).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, cycles per 256-sample block | at most 8,960 | 8,298 (`FIGURE block_cycles`) | r22 sign-off bench, 9ee7c42 |
| Composite-to-residual delay | constant, at most 19,456 cycles | 17,926, constant | r22 sign-off bench, 9ee7c42 |
| Residual bit-exact against the model | every run | 12 of 12 runs, RTL and both netlists | r22 bench and gatesim, 9ee7c42 |
| Echo suppression after convergence (model) | at least 15 dB | 17.0 dB, 18.0 dB with drift | model tests, 761393b |
| Cells | about 39,000 logic cells (planned, measured) | 39,005 logic cells, RF_ENTRIES = 8 | r22 sign-off, 9ee7c42 |
| Setup at slow, routed | no negative slack | +0.080 ns | r22 sign-off, 9ee7c42 |
| Hold, routed | no negative slack | +0.021 ns (fast) | r22 sign-off, 9ee7c42 |
| Clock insertion delay, every corner | at most 2.7 ns | 2.401 ns at slow, 1.659 ns at typical, 1.222 ns at fast | r22 clock check, 9ee7c42 |
| Clock skew, every corner | at most 0.6 ns | 0.554 ns at slow, 0.450 ns at typical, 0.386 ns at fast | r22 clock check, 9ee7c42 |
| Clock-pin slew at typical | at most 150 ps | 68 ps | r22 sign-off, 9ee7c42 |
| Port registers against the mean clock arrival | within 0.5 ns | 0.285 ns at slow | r22 sign-off, 9ee7c42 |
| Slew, capacitance and fanout limits | none broken | none broken at any corner; worst SRAM pins 0.583 ns against 0.5952 ns and 61.41 fF against 64 fF | r22 sign-off, 9ee7c42 |
| Starting utilization | 54% | 54.33% | r22 floorplan, 87d8f6c |
| Outline | at most 2,656,900 µm², 1.5:1 | 2,656,862 µm², 1.501:1 | r22 sign-off, 9ee7c42 |
| Routing | no overflow, no DRC marker | 0 global-route overflow, 0 router violations, 0 antenna violations | r22, 9ee7c42 |
| Coverage of lines and branches | 90% | 99.9% of lines, 99.8% of branches | r22 sign-off coverage, 9ee7c42 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (one proved equal) | r22 sign-off mutants, 9ee7c42 |
| Scan shift through every chain | every chain | 8 of 8 chains, 5,000 flip-flops | r22 scan check, 9ee7c42 |
| Idle power against full load, at slow | at most 15% | 12.0% (3.11 mW against 25.84 mW of standard-cell power; 12.2% at typical) | r22 power check, 9ee7c42 |
| Static IR drop | at most 3% per rail | 0.12% | r22 sign-off, 9ee7c42 |
| LVS | clean | clean, with the SRAMs as the kit's black boxes | r22 sign-off, 9ee7c42 |
| DRC | clean | clean on the kit's main deck; the extra deck is left out (see below) | r22 sign-off, 9ee7c42 |

The planned size is the measured one, about 39,000 logic cells at
RF_ENTRIES = 8 (37,882 until synthesis kept the carry trees of adders of 20
bits and more out of ABC's generic pass, run r22). The original estimate of
31,000 is exceeded by 26%, and the register file cannot move the size,
because its schedule uses eight entries at fixed addresses (run r01's record
explains).

### Closed

Every check of the `signoff` command and every project check, in release
1.2: setup and hold at every corner in both modes (run r22, after synthesis
stopped undoing the carry trees of wide adders), the clock insertion delay
and skew at every corner, clock-pin slew and port-register skew, the slew,
capacitance and fanout limits at every pin (SRAM pins included), idle power
at the slow corner (12.0%), structure, crossings (with the listed handshake,
data and reset schemes), equivalence of the final netlist with the
synthesized one and with the RTL, gate-level simulation of every run on both
netlists, placement, macros, the supply grid's connectivity, antenna rules,
parasitics, power, static IR drop, routing, LVS, DRC on the main deck, the
corners, the constraints checks (sdc, constrained, exceptions), coverage and
mutants, the outline goal, the committed views against the rebuilt ones, the
record, and the project's scan shift, four-state reset, clock, idle power and
floorplan checks.

### Open

- One `make signoff` from a clean checkout of the release, to show that its
  figures come from its own commit in one run (see Status).
- The tree stage still hangs more than eight loads on a clock buffer where a
  gate's far register groups are fed from the top of its tree; the fanout
  stage after the ECO mends it on the routed database (run r22's record).
- Setup at slow holds with 0.080 ns and hold at fast with 0.021 ns, and the
  clock skew at slow is 0.554 ns against 0.6 ns: little margin is left for
  a change that moves the tree.

Checks left out or not run:

- DRC runs the kit's main deck (front end, back end, wells) only:
  `[decks] extra_rules = false` leaves out the kit's extra (maximal) deck, as
  the `signoff` command's release does for designs of over 10,000 cells. Two
  parts of that deck were still running single-threaded after 85 minutes in
  run r07. Density rules are not checked (`decks.density` is not set).

Known limits of the verification:

- Two control mutants survive the sign-off draw. The unit test
  `tests/unit/sequencer_tb.sv` catches both when they are applied by hand
  (`tests/unit/run_mutants.sh`), but the sign-off mutation run uses only the
  top-level bench, which cannot see SRAM request pins.
- The suppression bound of 15 dB is held by the model tests; the bench
  checks the RTL bit-exact against the model, not the suppression itself.
- The L2 case uses a window of ten blocks, enough to saturate the cross- and
  auto-spectrum at a full-scale tone, not the longest window (65,536 blocks),
  which no bench run can reach.
- The workload run checks the residual only, so that its activity stays
  representative for power; the end state is checked in the other runs.
- The scan shift check is a zero-delay simulation with a 100 ps delay on
  every flip-flop output; it proves the chain connections, not shift timing,
  which the shift mode's timing covers.
- The lock check runs only where the specification's locked limits are
  present beside the checkout; in a bare clone it reads N/A.
- The ECO's timing of the routed database matches sign-off within 2 ps on
  the worst 100 paths (run r14), but its figures after repair rest on
  estimates for the nets it reroutes.
- The power figures come from zero-delay simulation, so glitch power is left
  out.

## Using the repository

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy and pytest, GNU make, the IHP SG13G2 kit under
`$PDK_ROOT` and the OpenROAD flow's IHP platform files under `$FLOW_HOME`
(read at run time, not copied), and the `signoff` command, which is the
project's sign-off and is required.

The test command, which continuous integration runs, is

    make ci

It runs the model tests, the RTL unit tests (with the two surviving control
mutants applied by hand), the four-state reset simulation, the testbench with
coverage and mutants through `signoff`, the flow through placement,
`signoff run --early` on the placed database and the floorplan check.

The whole sign-off is

    make signoff

It builds `pcc` from the committed files to GDS and then runs
`scripts/signoff.sh`: the `signoff` command on the final database, and the
project's own checks on the final netlist and database (scan shift, four-state
reset, clock insertion and skew at every corner, idle against full-load
power, floorplan). Its summary is `build/signoff-summary.txt`. This is a
single flat level, so flat timing is the level's own. From a clean checkout
it took 158 minutes on eight threads in run r22, views and four ECO rounds
included.

The stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`,
`grt` (global routing and repair), `route` (detailed routing and antenna
repair), `eco` (extraction, then repair on the routed database), `eco2` (a
second extraction and the same repair, in `build/pcc/eco2/`), `eco3` and
`eco4` (a third and a fourth round, in `build/pcc/eco3/` and
`build/pcc/eco4/`), `clock_fanout` (a copy of the driver for any net over the
library's fanout of 8) and `finish`
(final database, netlist and GDS), with `make picture` and
`make final_picture` for the layout pictures. Each saves its database under
`build/pcc/` and is rerun only when the content of its inputs changes.
Every stage runs at 8 threads, fixed in the Makefile, because the placer and
the router repeat their results exactly only at one thread count. Runs r11 to
r13 used 6.

`make views` writes the views for the chip into `build/views/` from the final
database: GDS, abstract LEF, Liberty models at slow, typical and fast,
netlists with and without physical cells, SPEF at each corner and port SDC
for each mode. `make signoff` builds them before its signoff run, which holds
the LEF and Liberty committed under `views/` to the rebuilt ones. The
Carambola-PCC integration guide tells the chip team how to use them.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration guide, design review |
| `model/` | bit-exact Python model, case generator, model tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `tests/` | bench cases (generated by `model/gen_cases.py`), unit tests, scan, four-state and power checks |
| `constraints/` | SDC files of the func and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan, clock-tree and sign-off scripts, layout pictures |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `runs/` | run table and run records |
| `views/` | abstract LEF and Liberty models of the released layout, written by `make views` |

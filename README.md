# Carambola-PCC

Carambola-PCC is the paired-carrier canceller of a satellite modem ASIC. It
removes the echo of the modem's own carrier from the composite receive signal
by estimating the echo path in the frequency domain from a Doppler-rotated
copy of the transmitted reference, forming a 256-tap replica by overlap-save
and delivering the residual at a constant delay. It is built as one flat hard
macro, `pcc`, on IHP SG13G2 at 117.5 MHz, with eight single-port SRAMs.

![Routed layout of release 1.2, run r22](runs/r22_final.png)

Routed layout of release 1.2 (run r22; run r23's GDS gives the same picture
byte for byte) from its GDS: Metal1 to Metal5 and the
TopMetal1 supply stripes over the eight SRAMs (north row cross, coefficients
and auto-spectrum; work banks below them at the west and east edges;
reference and composite on the south edge; twiddles in the central band).

## Status

Release 1.2 is commit 0899e3d, and it is signed off. Run r23 is one `make
signoff` from a clean checkout of commit d56757c, which changes documents
only against the release, at 8 threads with an empty build folder
(323 minutes): it built every stage from the committed files, the
views included, and ended **SIGNOFF PASS** for `pcc` (30 passed; lock,
frozen, levels and faults not applicable). The project's scan shift,
four-state reset, clock, idle power and floorplan checks passed, and the
script ended `SIGNOFF SCRIPT DONE`. `runs/signoff.csv` (written by `signoff
run --record` from run r22's layout) passed the command's record check in
run r23, and `signoff/pending` is empty. The release's committed LEF and
Liberty models were then read once in a fresh OpenROAD session at slow and
fast, as a chip team would, and a top's paths through the block's ports met
setup and hold with the chip's clock matched to the block's mean insertion
delay (run r23's record).

Every stage figure that run r22's record gives came out the same in run
r23, and so did the views, byte for byte. Run r22 built the release's layout
first in one checkout over commits 87d8f6c to
0899e3d (its record tells how). Every figure below is run r23's unless the
row names another run. Releases 1.1 (commit 0722b17, run r21, setup
-0.404 ns) and 1.0 (commit 19909f1, run r19) are superseded.

The RTL is frozen at commit 5c69d76, and the outline is fixed from its
netlist at 1,996.80 × 1,330.56 µm (2,656,862 µm²).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, cycles per 256-sample block | at most 8,960 | 8,298 (`FIGURE block_cycles`) | r23 sign-off bench, d56757c |
| Composite-to-residual delay | constant, at most 19,456 cycles | 17,926, constant | r23 sign-off bench, d56757c |
| Residual bit-exact against the model | every run | 12 of 12 runs, RTL and both netlists | r23 bench and gatesim, d56757c |
| Echo suppression after convergence (model) | at least 15 dB | 17.0 dB, 18.0 dB with drift | model tests, 761393b |
| Cells | about 39,000 logic cells (planned, measured) | 39,005 logic cells, RF_ENTRIES = 8 | r23 sign-off, d56757c |
| Setup at slow, routed | no negative slack | +0.080 ns | r23 sign-off, d56757c |
| Hold, routed | no negative slack | +0.021 ns (fast) | r23 sign-off, d56757c |
| Clock insertion delay, every corner | at most 2.7 ns | 2.401 ns at slow, 1.659 ns at typical, 1.222 ns at fast | r23 clock check, d56757c |
| Clock skew, every corner | at most 0.6 ns | 0.554 ns at slow, 0.450 ns at typical, 0.386 ns at fast | r23 clock check, d56757c |
| Clock-pin slew at typical | at most 150 ps | 68 ps | r23 sign-off, d56757c |
| Port registers against the mean clock arrival | within 0.5 ns | 0.285 ns at slow | r23 sign-off, d56757c |
| Slew, capacitance and fanout limits | none broken | none broken at any corner; worst SRAM pins 0.583 ns against 0.5952 ns and 61.41 fF against 64 fF | r23 sign-off, d56757c |
| Starting utilization | 54% | 54.33% | r23 floorplan, d56757c |
| Outline | at most 2,656,900 µm², 1.5:1 | 2,656,862 µm², 1.501:1 | r23 sign-off, d56757c |
| Routing | no overflow, no DRC marker | 0 global-route overflow, 0 router violations, 0 antenna violations | r23, d56757c |
| Coverage of lines and branches | 90% | 99.9% of lines, 99.8% of branches | r23 sign-off coverage, d56757c |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (one proved equal) | r23 sign-off mutants, d56757c |
| Scan shift through every chain | every chain | 8 of 8 chains, 5,000 flip-flops | r23 scan check, d56757c |
| Idle power against full load, at slow | at most 15% | 12.0% (3.11 mW against 25.84 mW of standard-cell power; 12.2% at typical) | r23 power check, d56757c |
| Static IR drop | at most 3% per rail | 0.12% | r23 sign-off, d56757c |
| LVS | clean | clean, with the SRAMs as the kit's black boxes | r23 sign-off, d56757c |
| DRC | clean | clean on the kit's main deck; the extra deck is left out (see below) | r23 sign-off, d56757c |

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

- The tree stage still hangs more than eight loads on a clock buffer where a
  gate's far register groups are fed from the top of its tree; the fanout
  stage after the ECO mends it on the routed database (run r22's record).
  Run r24 split such nets at the tree stage instead, on the side branch
  `trial/cts-fanout`, which also shares one antenna repair loop among the
  routing and ECO stages. Its layout passed every check except the
  committed views and record, which are release 1.2's, with better clock
  figures (skew 0.488 ns at slow) but a setup margin of 0.017 ns; with its
  own views and record committed on the branch, `signoff run --record`
  ended SIGNOFF PASS. It ran from run r23's placement, not from a clean
  checkout, and is not released.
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
it took 323 minutes on eight threads in run r23, views, four ECO rounds and
the sign-off script included (run r22 took 158 minutes on another machine;
run r23's record gives the stage times).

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

# Carambola-PCC

Carambola-PCC is the paired-carrier canceller of a satellite modem ASIC. It
removes the echo of the modem's own carrier from the composite receive signal
by estimating the echo path in the frequency domain from a Doppler-rotated
copy of the transmitted reference, forming a 256-tap replica by overlap-save
and delivering the residual at a constant delay. It is built as one flat hard
macro, `pcc`, on IHP SG13G2 at 117.5 MHz, with eight single-port SRAMs.

![Routed layout of release 1.3, run r24](runs/r24_final.png)

Routed layout of release 1.3 from its GDS (run r24's picture; run r26's GDS
gives the same picture byte for byte): Metal1 to Metal5 and the TopMetal1
supply stripes over the eight SRAMs (north row cross, coefficients and
auto-spectrum; work banks below them at the west and east edges; reference
and composite on the south edge; twiddles in the central band).

## Status

Release 1.3 is commit 64f2437, and it is signed off. Its figures come from
run r26, whose `make signoff` at that commit ended **SIGNOFF PASS** for
`pcc` (30 passed; lock, frozen, levels and faults not applicable), with the
project's scan shift, four-state reset, clock, idle power and floorplan
checks passing and the script ending `SIGNOFF SCRIPT DONE`. The layout
stages of run r26 ran from a clean checkout with an empty build folder under
`make finish views`, at a commit with the same layout inputs. `make signoff`
then ran in the same build folder at commit dd86cfb and again at 64f2437,
with no layout input changed, and both ended with the same verdict and
figures (run r26's record tells how). The commits after 64f2437 change
documents and one comment of the clock check only.
`runs/signoff.csv` was written by `signoff run --record` from run r26's
layout and passed the command's record check, and `signoff/pending` is
empty.

Release 1.3 differs from release 1.2 (commit 0899e3d) in its clock tree:
the tree stage splits every tree net over the library's fanout of 8 before
it balances the branches. The clock check now reads the sign-off run's SPEF
of each corner, with the capacitance scaled by 1.12 at slow and 0.88 at
fast. On those parasitics release 1.2's tree meets the skew limit at slow
with no margin (0.600 ns, run r25), and release 1.3's reaches 0.506 ns.
Releases 1.2, 1.1 (commit 0722b17) and 1.0 (commit 19909f1) are superseded.

The RTL is frozen at commit 5c69d76, and the outline is fixed from its
netlist at 1,996.80 × 1,330.56 µm (2,656,862 µm²).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, cycles per 256-sample block | at most 8,960 | 8,298 (`FIGURE block_cycles`) | r26 sign-off bench, 64f2437 |
| Composite-to-residual delay | constant, at most 19,456 cycles | 17,926, constant | r26 sign-off bench, 64f2437 |
| Residual bit-exact against the model | every run | 12 of 12 runs, RTL and both netlists | r26 bench and gatesim, 64f2437 |
| Echo suppression after convergence (model, white reference) | at least 15 dB | 17.0 dB without drift, 17.0 dB with drift | model tests, 81f5aea |
| Cells | about 39,000 logic cells (planned, measured) | 39,005 logic cells, RF_ENTRIES = 8 | r26 sign-off, 64f2437 |
| Setup at slow, routed | no negative slack | +0.017 ns | r26 sign-off, 64f2437 |
| Hold, routed | no negative slack | +0.020 ns (fast) | r26 sign-off, 64f2437 |
| Clock insertion delay, every corner | at most 2.7 ns | 2.414 ns at slow, 1.575 ns at typical, 1.075 ns at fast | r26 clock check, 64f2437 |
| Clock skew, every corner | at most 0.6 ns | 0.506 ns at slow, 0.356 ns at typical, 0.256 ns at fast | r26 clock check, 64f2437 |
| Clock-pin slew at typical | at most 150 ps | 63 ps | r26 sign-off, 64f2437 |
| Port registers against the mean clock arrival | within 0.5 ns | 0.143 ns at slow | r26 sign-off, 64f2437 |
| Slew, capacitance and fanout limits | none broken | none broken at any corner; worst SRAM pins 0.562 ns against 0.5952 ns and 61.61 fF against 64 fF | r26 sign-off, 64f2437 |
| Starting utilization | 54% | 54.33% | r26 floorplan, 64f2437 |
| Outline | at most 2,656,900 µm², 1.5:1 | 2,656,862 µm², 1.501:1 | r26 sign-off, 64f2437 |
| Routing | no overflow, no DRC marker | 0 global-route overflow, 0 router violations, 0 antenna violations | r26, 64f2437 |
| Coverage of lines and branches | 90% | 99.9% of lines, 99.8% of branches | r26 sign-off coverage, 64f2437 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (one proved equal) | r26 sign-off mutants, 64f2437 |
| Scan shift through every chain | every chain | 8 of 8 chains, 5,000 flip-flops | r26 scan check, 64f2437 |
| Idle power against full load, at slow | at most 15% | 12.0% (3.10 mW against 25.83 mW of standard-cell power; 12.2% at typical) | r26 power check, 64f2437 |
| Static IR drop | at most 3% per rail | 0.12% | r26 sign-off, 64f2437 |
| LVS | clean | clean, with the SRAMs as the kit's black boxes | r26 sign-off, 64f2437 |
| DRC | clean | clean on the kit's main deck; the extra deck is left out (see below) | r26 sign-off, 64f2437 |

The planned size is the measured one, about 39,000 logic cells at
RF_ENTRIES = 8 (37,882 until synthesis kept the carry trees of adders of 20
bits and more out of ABC's generic pass, run r22). The original estimate of
31,000 is exceeded by 26%, and the register file cannot move the size,
because its schedule uses eight entries at fixed addresses (run r01's record
explains).

### Closed

Every check of the `signoff` command and every project check, in release
1.3: setup and hold at every corner in both modes, the clock insertion delay
and skew at every corner on the sign-off parasitics of the corner, clock-pin
slew and port-register skew, the slew, capacitance and fanout limits at every
pin (SRAM pins included), idle power at the slow corner (12.0%), structure,
crossings (with the listed handshake, data and reset schemes), equivalence of
the final netlist with the synthesized one and with the RTL, gate-level
simulation of every run on both netlists, placement, macros, the supply
grid's connectivity, antenna rules, parasitics, power, static IR drop,
routing, LVS, DRC on the main deck, the corners, the constraints checks (sdc,
constrained, exceptions), coverage and mutants, the outline goal, the
committed views against the rebuilt ones, the record, and the project's scan
shift, four-state reset, clock, idle power and floorplan checks.

### Open

- Setup at slow holds with 0.017 ns and hold at fast with 0.020 ns, and the
  clock skew at slow is 0.506 ns against 0.6 ns: little margin is left for a
  change that moves the cells or the tree.
- The tree stage and the global-route repair estimate wire parasitics from
  the kit's nominal per-layer values, so the tree is balanced on a lighter
  load than the slow corner's 1.12 times the extracted capacitance at which
  it is signed off (run r25's record). No run has balanced at the scaled
  load.
- The Makefile's touch of the ECO and fanout databases (commit 1dd3d67),
  which keeps a second `make` from repeating the fourth ECO round and the
  fanout stage, has not run in a first build.
- Release 1.3's Liberty models have not been read in a chip-level session
  as release 1.2's were (run r23's record); the abstract LEF and the model
  pins are the same as release 1.2's.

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
mutants applied by hand), the four-state reset simulation, the clock check's
test of its capacitance scale on small SPEF headers, the testbench with
coverage and mutants through `signoff`, the flow through placement,
`signoff run --early` on the placed database and the floorplan check.

The whole sign-off is

    make signoff

It builds `pcc` from the committed files to GDS and then runs
`scripts/signoff.sh`: the `signoff` command on the final database, and the
project's own checks on the final netlist and database (scan shift, four-state
reset, clock insertion and skew at every corner, idle against full-load
power, floorplan). The clock and power checks read the SPEF files that the
signoff run extracted, and the clock check fails unless each file's
capacitance scale is its corner's (1.12 at slow, 1 at typical, 0.88 at fast).
Its summary is `build/signoff-summary.txt`. This is a single flat level, so
flat timing is the level's own. In run r26 the stages from synthesis to the
views took 79 minutes on eight threads from an empty build folder, and the
sign-off script 26 minutes; run r23 took 323 minutes for the whole on
another machine of the same kind (each record gives the stage times).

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
| `runs/` | run table, run records, layout pictures, and run r24's flow patch (applies at 9e00e93, outside the build; its commits are in the flow) |
| `views/` | abstract LEF and Liberty models of the released layout, written by `make views` |

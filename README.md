# Carambola-PCC

Carambola-PCC is the paired-carrier canceller of a satellite modem ASIC. It
removes the echo of the modem's own carrier from the composite receive signal
by estimating the echo path in the frequency domain from a Doppler-rotated
copy of the transmitted reference, forming a 256-tap replica by overlap-save
and delivering the residual at a constant delay. It is built as one flat hard
macro, `pcc`, on IHP SG13G2 at 117.5 MHz, with eight single-port SRAMs.

![Routed layout of release 1.1, run r21](runs/r21_final.png)

Routed layout of release 1.1 (run r21) from its GDS: Metal1 to Metal5 and the
TopMetal1 supply stripes over the eight SRAMs (north row cross, coefficients
and auto-spectrum; work banks below them at the west and east edges;
reference and composite on the south edge; twiddles in the central band).

## Status

Release 1.1 is commit 0722b17. It is **not signed off**: setup at the slow
corner misses by up to 0.404 ns on 32 endpoints of the spectral unit, so the
`signoff` command ends SIGNOFF OPEN with slack and record open. Its layout
comes from run r21, one `make signoff` from a clean checkout of commit
231aad7 at 8 threads (112 minutes). Commit 0722b17 adds to 231aad7 only
documents, records, pending rows and the views that run r21 wrote, so no
stage's inputs change, and `make signoff` at 0722b17 in the same checkout
reran only the sign-off script; it ended SIGNOFF OPEN with 28 checks
passed. Later commits add documents and write the later ECO rounds' make
rules as one recipe with the same commands. Every figure below is run r21's
unless the row names another run. Release 1.0 (commit 19909f1, run r19) is superseded.

The RTL is frozen at commit 5c69d76, and the outline is fixed from its
netlist at 1,996.80 × 1,330.56 µm (2,656,862 µm²).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, cycles per 256-sample block | at most 8,960 | 8,298 (`FIGURE block_cycles`) | r21 sign-off bench, 231aad7 |
| Composite-to-residual delay | constant, at most 19,456 cycles | 17,926, constant | r21 sign-off bench, 231aad7 |
| Residual bit-exact against the model | every run | 12 of 12 runs, RTL and both netlists | r21 bench and gatesim, 231aad7 |
| Echo suppression after convergence (model) | at least 15 dB | 17.0 dB, 18.0 dB with drift | model tests, 761393b |
| Cells | about 37,900 logic cells (planned, measured) | 37,882 logic cells, RF_ENTRIES = 8 | r21 sign-off, 231aad7 |
| Setup at slow, routed | no negative slack | -0.404 ns, 32 endpoints, TNS -7.572 ns | r21 sign-off, 231aad7 |
| Hold, routed | no negative slack | +0.021 ns | r21 sign-off, 231aad7 |
| Clock insertion delay, every corner | at most 2.7 ns | 2.450 ns at slow, 1.610 ns at typical, 1.137 ns at fast | r21 clock check, 231aad7 |
| Clock skew, every corner | at most 0.6 ns | 0.382 ns at slow, 0.273 ns at typical, 0.228 ns at fast | r21 clock check, 231aad7 |
| Clock-pin slew at typical | at most 150 ps | 90 ps | r21 sign-off, 231aad7 |
| Port registers against the mean clock arrival | within 0.5 ns | 0.134 ns at slow | r21 sign-off, 231aad7 |
| Slew, capacitance and fanout limits | none broken | none broken at any corner; worst SRAM pins 0.5595 ns against 0.5952 ns and 62.64 fF against 64 fF | r21 sign-off, 231aad7 |
| Starting utilization | 54% | 54.01% | r12, 466a0aa |
| Outline | at most 2,656,900 µm², 1.5:1 | 2,656,862 µm², 1.501:1 | r21 sign-off, 231aad7 |
| Routing | no overflow, no DRC marker | 0 global-route overflow, 0 router violations, 0 antenna violations | r21, 231aad7 |
| Coverage of lines and branches | 90% | 99.9% of lines, 99.8% of branches | r21 sign-off coverage, 231aad7 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (one proved equal) | r21 sign-off mutants, 231aad7 |
| Scan shift through every chain | every chain | 8 of 8 chains, 5,000 flip-flops | r21 scan check, 231aad7 |
| Idle power against full load, at slow | at most 15% | 12.9% (3.32 mW against 25.77 mW of standard-cell power; 13.1% at typical) | r21 power check, 231aad7 |
| Static IR drop | at most 3% per rail | 0.08% | r21 sign-off, 231aad7 |
| LVS | clean | clean, with the SRAMs as the kit's black boxes | r21 sign-off, 231aad7 |
| DRC | clean | clean on the kit's main deck; the extra deck is left out (see below) | r21 sign-off, 231aad7 |

The planned size is the measured one, about 37,900 logic cells at
RF_ENTRIES = 8. The original estimate of 31,000 was 22% low, and the register
file cannot move the size, because its schedule uses eight entries at fixed
addresses (run r01's record explains).

### Closed

Hold at every corner, the clock insertion delay and skew at every corner
(run r21, after the tree's own detours were taken out in run r20), the
`signoff` command's clock checks (clock-pin slew and port-register skew),
the slew, capacitance and fanout limits at every pin, SRAM pins included
(run r21), and idle power at the slow corner (12.9%). Structure, crossings
(with the listed handshake, data and reset schemes), equivalence of the
final netlist with the synthesized one and with the RTL, gate-level
simulation of every run on both netlists, placement, macros, the supply
grid's connectivity, antenna rules, parasitics, power, static IR drop,
routing, LVS, DRC on the main deck, the corners, the constraints checks (sdc,
constrained, exceptions), coverage and mutants, the outline goal, the
committed views against the rebuilt ones, and the project's scan shift,
four-state reset, clock, idle power and floorplan checks.

### Open

- Setup at slow misses by up to 0.404 ns on 32 endpoints (TNS -7.572 ns),
  all `u_spectral.cross_term_i` and `u_spectral.replica` registers. Their
  multiply and carry paths take about 8.0 ns at slow (7.6 ns in run r19),
  and with the sign-off's 5% derate their capture clock comes about 0.3 ns
  before their launch clock, since the two sit under gate branches that part
  at the root cluster. Setup repair on the extracted layout only resizes
  them.
  A trial that clocked the capture registers later by chains of buffers
  (not in the flow) mended the `replica` registers and left
  `cross_term_i` at -0.172 ns, because the rest would take the insertion
  delay past 2.7 ns; it also broke hold on three scan inputs by up to
  0.006 ns, which its own check did not look at (run r21's record). The
  best setup figure so far is run r19's -0.037 ns on 3 endpoints (release
  1.0), whose clock tree missed the insertion delay at slow (3.045 ns).
- `runs/signoff.csv` is written only by a whole run that passes.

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
it took about 112 minutes on eight threads in run r21, views and four ECO
rounds included.

The stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`,
`grt` (global routing and repair), `route` (detailed routing and antenna
repair), `eco` (extraction, then repair on the routed database), `eco2` (a
second extraction and the same repair, in `build/pcc/eco2/`), `eco3` and
`eco4` (a third and a fourth round, in `build/pcc/eco3/` and
`build/pcc/eco4/`) and `finish`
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

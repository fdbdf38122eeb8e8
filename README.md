# Carambola-PCC

Carambola-PCC is the paired-carrier canceller of a satellite modem ASIC. It
removes the echo of the modem's own carrier from the composite receive signal
by estimating the echo path in the frequency domain from a Doppler-rotated
copy of the transmitted reference, forming a 256-tap replica by overlap-save
and delivering the residual at a constant delay. It is built as one flat hard
macro, `pcc`, on IHP SG13G2 at 117.5 MHz, with eight single-port SRAMs.

![Routed layout of release 1.0, run r19](runs/r19_final.png)

Routed layout of release 1.0 (run r19) from its GDS: Metal1 to Metal5 and the
TopMetal1 supply stripes over the eight SRAMs (north row cross, coefficients
and auto-spectrum; work banks below them at the west and east edges;
reference and composite on the south edge; twiddles in the central band).

## Status

Release 1.0 is commit 19909f1. It is **not signed off**: the `signoff` command
ends SIGNOFF OPEN, with slack, electrical and record open, and the project's
clock check misses the insertion delay at slow. Its layout comes from run
r19, one `make signoff` from a clean checkout of commit 213d0bc at 8 threads
(about 125 minutes). Commit 19909f1 adds to 213d0bc only documents, records,
pending rows and the views that run r19 wrote, so no stage's inputs change,
and `make signoff` at 19909f1 in the same checkout reran only the sign-off
script (it then also compares the committed views). Every figure below is
run r19's unless the row names another run.

The RTL is frozen at commit 5c69d76, and the outline is fixed from its
netlist at 1,996.80 × 1,330.56 µm (2,656,862 µm²).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, cycles per 256-sample block | at most 8,960 | 8,298 (`FIGURE block_cycles`) | r19 sign-off bench, 213d0bc |
| Composite-to-residual delay | constant, at most 19,456 cycles | 17,926, constant | r19 sign-off bench, 213d0bc |
| Residual bit-exact against the model | every run | 12 of 12 runs, RTL and both netlists | r19 bench and gatesim, 213d0bc |
| Echo suppression after convergence (model) | at least 15 dB | 17.0 dB, 18.0 dB with drift | model tests, 761393b |
| Cells | about 37,900 logic cells (planned, measured) | 37,882 logic cells, RF_ENTRIES = 8 | r19 sign-off, 213d0bc |
| Setup at slow, routed | no negative slack | -0.037 ns, 3 endpoints, TNS -0.044 ns | r19 sign-off, 213d0bc |
| Hold, routed | no negative slack | +0.021 ns | r19 sign-off, 213d0bc |
| Clock insertion delay, every corner | at most 2.7 ns | 3.045 ns at slow, 2.058 ns at typical, 1.489 ns at fast | r19 clock check, 213d0bc |
| Clock skew, every corner | at most 0.6 ns | 0.482 ns at slow, 0.416 ns at typical, 0.368 ns at fast | r19 clock check, 213d0bc |
| Clock-pin slew at typical | at most 150 ps | 126 ps | r19 sign-off, 213d0bc |
| Port registers against the mean clock arrival | within 0.5 ns | 0.261 ns at slow | r19 sign-off, 213d0bc |
| Starting utilization | 54% | 54.01% | r12, 466a0aa |
| Outline | at most 2,656,900 µm², 1.5:1 | 2,656,862 µm², 1.501:1 | r19 sign-off, 213d0bc |
| Routing | no overflow, no DRC marker | 0 global-route overflow, 0 router violations, 0 antenna violations | r19, 213d0bc |
| Coverage of lines and branches | 90% | 99.9% of lines, 99.8% of branches | r19 sign-off coverage, 213d0bc |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (one proved equal) | r19 sign-off mutants, 213d0bc |
| Scan shift through every chain | every chain | 8 of 8 chains, 5,000 flip-flops | r19 scan check, 213d0bc |
| Idle power against full load, at slow | at most 15% | 13.0% (3.39 mW against 25.99 mW of standard-cell power; 13.2% at typical) | r19 power check, 213d0bc |
| Static IR drop | at most 3% per rail | 0.09% | r19 sign-off, 213d0bc |
| LVS | clean | clean, with the SRAMs as the kit's black boxes | r19 sign-off, 213d0bc |
| DRC | clean | clean on the kit's main deck; the extra deck is left out (see below) | r19 sign-off, 213d0bc |

The planned size is the measured one, about 37,900 logic cells at
RF_ENTRIES = 8. The original estimate of 31,000 was 22% low, and the register
file cannot move the size, because its schedule uses eight entries at fixed
addresses (run r01's record explains).

### Closed

Hold at every corner, the `signoff` command's clock checks (clock-pin slew
and port-register skew), clock skew at every corner and the insertion delay
at typical and fast (run r19), and idle power at the slow corner, which the
rebuilt clock tree brought from 19.0% to 14.0% (runs r15 and r17).
Structure, crossings (with the listed handshake, data and reset schemes),
equivalence of the final netlist with the synthesized one and with the RTL,
gate-level simulation of every run on both netlists, placement, macros, the
supply grid's connectivity, antenna rules, parasitics, power, static IR drop,
routing, LVS, DRC on the main deck, the corners, the constraints checks (sdc,
constrained, exceptions), coverage and mutants, the outline goal, the
committed views against the rebuilt ones, and the project's scan shift,
four-state reset, idle power and floorplan checks.

### Open

- Setup at slow misses by 0.037 ns on 3 endpoints in the spectral unit.
  Each ECO round sizes its repairs on estimated wires, and the next
  extraction finds nets rerouted round an SRAM, so the rounds go back and
  forth (-1.507, -0.412, -0.610 ns before each round of run r19).
- Clock insertion delay at slow is 3.045 ns against 2.7 ns; skew passes. The
  tree is balanced to its latest branch, a split one that crosses the north
  street, and extraction adds about 0.3 ns to the tree stage's estimate
  (run r19).
- Electrical limits: two SRAM pins miss by a hair at slow (0.5953 ns of slew
  against 0.5952 ns, and 64.56 fF against 64 fF).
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
it took about 125 minutes on eight threads in run r19, views and three ECO
rounds included.

The stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`,
`grt` (global routing and repair), `route` (detailed routing and antenna
repair), `eco` (extraction, then repair on the routed database), `eco2` (a
second extraction and the same repair, in `build/pcc/eco2/`), `eco3` (a third
round, in `build/pcc/eco3/`) and `finish`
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

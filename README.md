# Carambola-PCC

Carambola-PCC is the paired-carrier canceller of a satellite modem ASIC. It
removes the echo of the modem's own carrier from the composite receive signal
by estimating the echo path in the frequency domain from a Doppler-rotated
copy of the transmitted reference, forming a 256-tap replica by overlap-save
and delivering the residual at a constant delay. It is built as one flat hard
macro, `pcc`, on IHP SG13G2 at 117.5 MHz, with eight single-port SRAMs.

![Routed layout, run r13](runs/r13_final.png)

Routed layout of run r13 from its GDS: Metal1 to Metal5 and the TopMetal1
supply stripes over the eight SRAMs (north row cross, coefficients and
auto-spectrum; work banks below them at the west and east edges; reference
and composite on the south edge; twiddles in the central band). Most routes
between the north and south halves pass through the gap between the two
work banks, since no route can cross an SRAM.

## Status

The block is **not signed off**. `make signoff` has run to its end from a
clean checkout in runs r09 (commit 8e2cf7d), r11 and r12. Run r09's script
failed only because its floorplan check found no placement report, which
make signoff did not yet build (fixed in 38bb1fa); runs r11 and r12 ended
`SIGNOFF SCRIPT DONE`. Run r12's checkout was cloned at 2b5c525 and brought
forward to 466a0aa before its clock-tree stage (the earlier stages have the
same inputs at both commits) and to 61b0e1f, which changes only
`signoff/pending`, before its sign-off script; it took 103 minutes on six
threads. Run r13 brought the same checkout forward to commit 2a7cb8a, which
adds a second ECO round: make ran only that round and the finish stage, and
then, with `signoff/pending` of aef4118, the sign-off script alone, which
ended `SIGNOFF SCRIPT DONE`. The figures below are run r13's unless marked
r12 (stages that r13 did not rerun). In both, the `signoff` command's
verdict was SIGNOFF OPEN: 25 checks passed, and slack, clocks, electrical
and record are open, each with its row in `signoff/pending`. The later
commits change scripts without changing what they do (the tree stage on r12's
placement gives the same figures, and placement the same cell count) and the
records.

The RTL is frozen at commit 5c69d76, and the outline is fixed from its
netlist at 1,996.80 × 1,330.56 µm (2,656,862 µm²).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, cycles per 256-sample block | at most 8,960 | 8,298 (`FIGURE block_cycles`) | r13 sign-off bench, 2a7cb8a |
| Composite-to-residual delay | constant, at most 19,456 cycles | 17,926, constant | r13 sign-off bench, 2a7cb8a |
| Residual bit-exact against the model | every run | 12 of 12 runs, RTL and both netlists | r13 bench and gatesim, 2a7cb8a |
| Echo suppression after convergence (model) | at least 15 dB | 17.0 dB, 18.0 dB with drift | model tests, 761393b |
| Cells | about 31,000 (estimate) | 37,882 logic cells, RF_ENTRIES = 8 | r12 synthesis, 466a0aa |
| Setup at slow, routed | no negative slack | -0.542 ns, 49 endpoints, TNS -5.18 ns (r12: -1.323 ns) | r13 sign-off, 2a7cb8a |
| Hold, routed | no negative slack | +0.008 ns (r12: -0.034 ns at fast) | r13 sign-off, 2a7cb8a |
| Clock insertion delay, every corner | at most 2.7 ns | 2.794 ns at slow, 1.927 ns at typical, 1.424 ns at fast | r13 clock check, 2a7cb8a |
| Clock skew, every corner | at most 0.6 ns | 0.741 ns at slow, 0.587 ns at typical, 0.487 ns at fast | r13 clock check, 2a7cb8a |
| Starting utilization | 54% | 54.01% | r12, 466a0aa |
| Outline aspect ratio | 1.5:1 | 1.501:1 (1,996.80 × 1,330.56 µm) | r12, 466a0aa |
| Routing | no overflow, no DRC marker | 0 global-route overflow (r12), 0 router violations, 0 antenna violations | r13, 2a7cb8a |
| Coverage of lines and branches | 90% | 99.9% of lines, 99.8% of branches | r13 sign-off coverage, 2a7cb8a |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (one proved equal) | r13 sign-off mutants, 2a7cb8a |
| Scan shift through every chain | every chain | 8 of 8 chains, 5,000 flip-flops | r13 scan check, 2a7cb8a |
| Idle power against full load | at most 15% | 19.4% (5.91 mW against 30.46 mW of standard-cell power at typical) | r13 power check, 2a7cb8a |
| Static IR drop | at most 3% per rail | within the limit (the command's ir check passes) | r13 sign-off, 2a7cb8a |
| LVS | clean | clean, with the SRAMs as the kit's black boxes | r13 sign-off, 2a7cb8a |
| DRC | clean | clean on the kit's main deck; the extra deck is left out (see below) | r13 sign-off, 2a7cb8a |

The logic is 22% over the plan's estimate of 31,000 cells. The register file
does not change this: its schedule uses eight entries at fixed addresses, so
RF_ENTRIES = 8 is the size nearest the estimate (run r01's record explains).

### Closed by run r13

Structure, crossings (with the listed handshake, data and reset schemes),
equivalence of the final netlist with the synthesized one and with the RTL,
gate-level simulation of every run on both netlists, placement, macros, the
supply grid's connectivity, antenna rules, parasitics, power, static IR drop,
routing, LVS, DRC on the main deck, the corners, the constraints checks (sdc,
constrained, exceptions), coverage and mutants, hold, and the project's scan
shift, four-state reset and floorplan checks.

### Open

- Setup at slow misses by 0.542 ns on 49 endpoints. The worst paths end on
  the enables of the gate copies (run r10), which take the free-running clock
  about 1.5 ns before the registers that launch their enables, through long
  enable nets (run r13). Before the second ECO round the worst paths lost 1.5
  to 2.2 ns in weak buffers or gates driving nets that detour round a work
  bank: routes cannot cross an SRAM (its obstructions cover Metal1 to Metal4),
  and one ECO round estimates the nets it reroutes from their placement
  (runs r09 to r12).
- Electrical limits: one SRAM data pin over its slew limit at slow (0.612
  against 0.595 ns) and 7 pins over their capacitance limits (up to 321 fF
  against 300, and an SRAM output at 71.6 against 64 fF).
- The clock tree misses insertion (2.79 ns) and skew (0.74 ns) at slow; typical
  and fast pass. Clock-pin slew reaches 492 ps at typical on 23 pins, and 4 of
  768 port registers lie 0.502 ns from the mean arrival (limit 0.5). The
  latest and slowest sinks are the `u_mem_auto` interface registers, whose
  gate takes its clock over a long wire from a padding buffer (runs r11 to
  r13).
- Idle standard-cell power is 19.4% of full load. Nearly all of it is the
  free-running part of the clock tree: buf_16 tree and padding buffers ahead
  of the gates. The gate copies that shortened the tree (run r10) doubled the
  gates on the free-running tree and raised the ratio from 16.8% (run r09).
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
- The flow's own timing figures after the ECO rest on placement estimates for
  the rerouted nets and read up to 2 ns better than the sign-off (run r11).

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
it took 84 minutes on eight threads (run r09) and 103 minutes on six (run
r12), before the second ECO round was added; that round and its finish took
29 minutes more in run r13.

The stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`,
`grt` (global routing and repair), `route` (detailed routing and antenna
repair), `eco` (extraction, then repair on the routed database), `eco2` (a
second extraction and the same repair, in `build/pcc/eco2/`) and `finish`
(final database, netlist and GDS), with `make picture` and
`make final_picture` for the layout pictures. Each saves its database under
`build/pcc/` and is rerun only when the content of its inputs changes.
Every stage runs at 8 threads, fixed in the Makefile, because the placer and
the router repeat their results exactly only at one thread count. Runs r11 to
r13 used 6.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact Python model, case generator, model tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `tests/` | bench cases (generated by `model/gen_cases.py`), unit tests, scan, four-state and power checks |
| `constraints/` | SDC files of the func and shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan, clock-tree and sign-off scripts, layout pictures |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `runs/` | run table and run records |

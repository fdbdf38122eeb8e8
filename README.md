# Carambola-PCC

Carambola-PCC is the paired-carrier canceller of a satellite modem ASIC. It
removes the echo of the modem's own carrier from the composite receive signal
by estimating the echo path in the frequency domain from a Doppler-rotated
copy of the transmitted reference, forming a 256-tap replica by overlap-save
and delivering the residual at a constant delay. It is built as one flat hard
macro, `pcc`, on IHP SG13G2 at 117.5 MHz, with eight single-port SRAMs.

![Routed layout, run r07](runs/r07_final.png)

Routed layout of run r07 from its GDS: Metal1 to Metal5 and the TopMetal1
supply stripes over the eight SRAMs (north row cross, coefficients and
auto-spectrum; work banks below them; reference and composite on the south
edge; twiddles in the central band).

## Status

The block is **not signed off**. Run r07 took it from a clean checkout
through `make signoff` to GDS and ran the `signoff` command (both modes,
slow, typical and fast corners) and the project's own checks. Every check
ended except DRC, whose last two decks were still running after 85 minutes
when the session stopped, so `make signoff` has not yet run to its end. The
checkout was brought forward to commit b38cd90 while the ECO stage and the
sign-off script were mended, and make reran only the stages whose inputs had
changed, so the results are those of b38cd90. The RTL is frozen at commit
5c69d76, and the outline is fixed from its netlist at 1,996.80 × 1,330.56 µm
(2,656,862 µm²). Open items, each with
its figure, are in `signoff/pending`; the main ones are setup timing, the
clock tree's depth, electrical limits on long nets, and the names of the
registers that drive ports, which keep the extracted SPEF from matching the
layout and so stop the power and IR-drop checks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, cycles per 256-sample block | at most 8,960 | 8,298 (`FIGURE block_cycles`) | r07 sign-off bench, b38cd90 |
| Composite-to-residual delay | constant, at most 19,456 cycles | 17,926, constant | r07 sign-off bench, b38cd90 |
| Residual bit-exact against the model | every run | 12 of 12 runs, RTL and both netlists | r07 bench and gatesim, b38cd90 |
| Echo suppression after convergence (model) | at least 15 dB | 17.0 dB, 18.0 dB with drift | model tests, 761393b |
| Cells | about 31,000 (estimate) | 37,895 logic cells, RF_ENTRIES = 8 | r07, b38cd90 |
| Setup at slow, routed | no negative slack | -1.363 ns, 104 endpoints, TNS -32.0 ns | r07 sign-off, b38cd90 |
| Hold, routed | no negative slack | -0.057 ns at fast, 2 endpoints (scan_in[5]) | r07 sign-off, b38cd90 |
| Clock insertion delay, every corner | at most 2.7 ns | 2.981 ns at slow, 2.071 ns at typical, 1.544 ns at fast | r07 clock check, b38cd90 |
| Clock skew, every corner | at most 0.6 ns | 0.746 ns at slow, 0.595 ns at typical, 0.500 ns at fast | r07 clock check, b38cd90 |
| Starting utilization | 54% | 54.02% | r07, b38cd90 |
| Outline aspect ratio | 1.5:1 | 1.501:1 (1,996.80 × 1,330.56 µm) | r07, b38cd90 |
| Routing | no overflow, no DRC marker | 0 global-route overflow, 0 router violations, 0 antenna violations | r07, b38cd90 |
| Coverage of lines and branches | 90% | 99.9% of lines, 99.8% of branches | r07 sign-off coverage, b38cd90 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (one proved equal) | r07 sign-off mutants, b38cd90 |
| Scan shift through every chain | every chain | 8 of 8 chains, 5,000 flip-flops | r07 scan check, b38cd90 |
| Idle power against full load | at most 15% | 18.3% (5.52 mW against 30.17 mW of standard-cell power at typical) | r07 power check, b38cd90 |
| Static IR drop | at most 3% per rail | not measured (SPEF names) | r07 sign-off, b38cd90 |
| LVS | clean | clean, with the SRAMs as the kit's black boxes | r07 sign-off, b38cd90 |
| DRC | clean | not finished: seven of nine decks clean, two still running after 85 minutes | r07 sign-off, b38cd90 |

The logic is 22% over the plan's estimate of 31,000 cells. The register file
does not change this: its schedule uses eight entries at fixed addresses, so
RF_ENTRIES = 8 is the size nearest the estimate (run r01's record explains).

### Closed by run r07

Structure, crossings (with the listed handshake, data and reset schemes),
equivalence of the final netlist with the synthesized one and with the RTL,
gate-level simulation of every run on both netlists, placement, macros, the
supply grid's connectivity, antenna rules, LVS, the corners, the constraints
checks (sdc, constrained, exceptions), coverage and mutants, and the
project's scan shift, four-state reset and floorplan checks.

### Open

- Setup at slow misses by up to 1.36 ns on 104 endpoints, mostly the spectral
  unit's squaring and the SRAM test-port inputs (run r07's record lists the
  paths).
- The clock tree misses insertion delay and skew at slow (run r08 gives the
  cause: two clock gates in series, each followed by three to five buffer
  levels, and padding chains at the root), 55 clock pins exceed 150 ps of
  slew at typical, and four port registers lie 0.50 ns from the mean clock
  arrival.
- Slew and capacitance limits are exceeded on long nets in both modes.
- DRC has not finished: its two slowest decks need more than 85 minutes on
  this layout.
- Power, IR drop and the parasitics check cannot read the extracted SPEF:
  registers that drive ports carry the port's name (`cfg_rdata[0]`,
  `mbist_rdata[22]`), so the SPEF node `mbist_rdata[22]:14` is read as a pin
  of that register. Renaming those registers in synthesis is the next fix.
- Idle standard-cell power is 18.3% of full load, mostly the root-side padding
  of the clock tree, which toggles at idle. The check reads the sign-off
  run's typical SPEF, in which the 94 port nets above are only partly
  annotated.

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
it takes about two hours on eight threads.

The stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`,
`grt` (global routing and repair), `route` (detailed routing and antenna
repair), `eco` (extraction, then repair on the routed database) and `finish`
(final database, netlist and GDS), with `make picture` and
`make final_picture` for the layout pictures. Each saves its database under
`build/pcc/` and is rerun only when the content of its inputs changes.
`THREADS` (default 4) sets the thread count; the recorded runs use 8.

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

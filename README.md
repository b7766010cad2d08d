# polar_decoder

`polar_decoder` is the PDCCH polar list decoder of a 5G handset modem: mother codes of N = 32 to 512, an
eight-path successive-cancellation list decoder with four processing elements per path, and the
distributed CRC24C of the DCI checked in line. It is hardened as one flat ASAP7 block at 850 MHz with
eight SRAM macros, OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and clock hooks.

![Routed block](runs/routed.png)

The picture is run R7b's routed database before its ECO step (`make picture-routed RUN=R7b
FINAL_ODB=...base/6_final.odb` in R7's checkout): the macros, a heat map of the standard-cell area,
and the M5 to M7 signal wiring over faint M8 and M9 straps. R7b's router ended with no marker, so
`runs/routed_markers.png` still draws run R6's markers over R6's layout. `runs/placed.png` is the
placed view of run R1.

## Status

The block is **not signed off**. Run R6 took commit 57d6016 from a clean clone and an empty build
folder through one `make signoff`: the unit clock gates, the two-level clock tree with an own trunk
and balancing, scan re-stitch, global routing with no overflow, one pass of detailed routing, GDS,
the whole `signoff run` in both modes (func and shift) and the own checks. Sign-off read **SIGNOFF
OPEN**: 22 checks passed, and routing, DRC, LVS, slack (hold only), clocks (clock slew) and electrical
(signal slew) stay open on their rows in `signoff/pending`. Setup is met on extracted parasitics
(+4.1 ps at SS). The project's own checks miss SS insertion delay (367.9 ps against 350) and
idle power (16.5 % of full load against 15 %, estimate) (`runs/r6_two_level_tree.rst`). `runs/signoff.csv` holds the figures that R6's `signoff run --record`
wrote.

Run R7 (`runs/r7_padded_routing.rst`), the first whole `make signoff` since R6, was started from a
clean clone of commit 93974a1's files: one site of cell padding in placement, global-route
adjustments of 0.70, 0.55 and 0.35 on M2 to M4, the ECO step, the hand-off views, a balancing that
puts the delay behind the clock gates, leaves of at most 25 um, the ring delay in passes, and the
detailed router at its default iteration limit. It reached the router after 2 h 0 min and was stopped
in the router's third pass when its session ended. Run R7b (`runs/r7b_router_restart.rst`) ran
`make signoff` again in R7's checkout and build folder, so that it went on from R7's global-routed
database: **detailed routing converged with no violation** after seven passes in 4 h 52 min at
12 threads (peak 43.7 GB), for the first time in any run. R7b's ECO step had started when the
session's time ran out; sign-off read R7b's routed database before the ECO step in two partial
runs: routing and LVS passed; setup met by +0.3 ps at SS; hold missed on 55 to 64 endpoints at the macro inputs, worst -100.5 ps at SS into `u_table_port.u_table`; 80 pins over the signal slew limit at SS, 41 at TT and 27 at FF, worst 0.414 ns; DRC found one V1.S.2 marker on the 100 windows it checked (R6: 1,426); the clock check had not ended when the session's time ran out. R7b has no whole verdict, so the targets table below still gives R6's
figures where R7b has none.

By R7's and R7b's times, `make signoff` reached a routed database only after about 6 h 25 min,
over its 6 h limit (the attempts are in the gaps below). Run E10 (`runs/e10_access_cells.rst`)
traced 62 % of the M2 end-of-line markers to three complex cells (`AO221x1`, `OA211x2`, `AO32x1`),
and synthesis and repair now leave out their six families (commit a1c971e).

Run R7c (`runs/r7c_eco_step.rst`) ran R7b's ECO step. Its repair worked, but its router, which walks
the whole routed block even for a few hundred new cells, ran out of the machine's memory at 46.5 GB
a fifth of the way through its first pass. The ECO step now repairs setup by threshold-voltage
swaps alone, which keep the wires, uses margins meant for extracted parasitics, and runs the router
only when cells were added or moved, then in a process of its own (commit 0d56465; that path has
not run yet). Run E11 (`runs/e11_macro_clock_chain.rst`) traced R7b's hold misses at the table
macro to a delay chain that the tree stage's legalization had spread 30 um across the macro channel
(the macro's clock 429.7 ps against a 373.1 ps target); the balancing now places each chain where
there is room and legalizes every pass (commit 81af49f), and on R7's placement every macro clock
then came at 323.8 to 338.4 ps.

Run R8 (`runs/r8_access_cells.rst`) is the first whole `make signoff` with these changes, from a
clean clone at 15 threads. It reached the router after 1 h 58 min. The router's first pass took
56 min and left 28,829 violations (R7: 60.5 min, 38,387), and its second took 76 min and left 2,651
(R7: 85 min, 4,881), with a peak of 45.4 GB. **Detailed routing converged with no violation** after
nine passes in 3 h 33 min (R7b: 4 h 52 min at 12 threads), and the routed database was written 5 h
30 min after the run's start. The steps after the router were stopped when the session ended, so R8
has no ECO step, verdict or own checks yet; its build folder keeps the routed database.

RTL freeze: the RTL of commit 5519c1c was frozen. One change has been made since, with its reason
from a report: the unit clock gates above the register-group gates (merged from branch
`unit-gates`, run E5), because R5's idle power was 24.7 % of full load against 15 %
(`scripts/power_ratio.py` on R5's final netlist). At freeze the floorplan step counted 14,344 um2 of
scan-inserted standard cells and 10,273 um2 of macros, which gives a core of 238.626 x 190.890 um at
54 % and 1.25:1 (`flow/outline.mk`). Run R1 was placed on the earlier outline, 237.276 x 189.810 um.

Known gaps:

- Run time. R7b's router converged in 4 h 52 min at 12 threads (passes of 64, 101, 68, 34, 19, 0.3
  and 5.5 min, the first two slowed by trials beside them), and with R7's 2 h 0 min to reach the
  router, `make signoff` reached a routed database only after about 6 h 25 min, before the ECO step,
  sign-off, hand-off and own checks (about 2 h more by R6's times). Attempts: one site of cell padding
  (T11c, run E7: first pass 73 to 61 min), global-route adjustments kept off M2 to M4 (run E8, in R7:
  first pass 60.5 min, 12 % fewer violations part-way), and synthesis without the six access-hostile
  cell families (run E10; R8 at 15 threads: 1 h 58 min to the router, which converged in 3 h 33 min,
  a routed database after 5 h 30 min). Ruled out on a clip of the block (run E9): a sparse rail via
  array (no change) and a lower placement density (13 to 22 % more CPU time). With the ECO step
  (about 40 min without its router) and sign-off, hand-off and own checks (about 1 h), R8's pace
  still misses the 6 h limit: the third attempt has missed it.
- Router memory. R8's router peaked at 45.4 GB of the machine's 48.3 GB in its second pass, and the
  ECO step's router beside its own timing data needed more than the machine has (run R7c). The ECO
  router now runs alone in its own process, which has not run yet.
- Hold misses on extracted parasitics: -4.6 ps at SS in func on 2 endpoints (scan_in[1] to a chain
  input), and -77.6 ps at SS (-87.5 ps at FF) in shift on 76 ring-to-core data paths. The flow's
  shift-mode hold repair held the scan enable at 1, where OpenSTA passes no clock edge through the
  clock gates. Since R6 the repair leaves the enable free (commit a688a84), the ring clock's delay is
  sized in passes (trial T12e: shift hold before repair -52.7 ps instead of -69.3 ps), and the ECO
  step (`make eco`, inside `make signoff`) repairs slew and hold in both modes and setup on the
  routed block. No whole verdict has used them. R7b missed hold by -100.5 ps at SS on the table
  macro's inputs, behind the late macro clock that run E11 traced and the balancing now avoids; R7c's
  ECO repair took that to +2.3 ps on its own extraction before its router ran out of memory.
- Slew on extracted parasitics came out 1.24 times the placement estimate at the median on R7b's
  routed block and up to 3.3 times on a few long nets (run R7c), past the repairs' 20 % margin
  before routing; R7b had 80 pins over the 0.32 ns limit at SS, 41 at TT and 27 at FF, for the ECO
  step to repair with buffers and so with its router.
- 5 pins at TT and 39 at FF exceed the 0.32 ns signal slew limit (SS passes), and 15 clock pins of
  one leaf of `u_core.u_memories/write_word_128` exceed the 60 ps clock slew at TT (89.3 ps). That
  leaf spread over 19 x 39 um; the tree builder now keeps leaves within 25 um (trial T12d).
- The core clock tree misses insertion at SS on extracted parasitics (R6: 308.9 to 367.9 ps against
  350; skew 59.0 ps meets 80), with the latest sinks on that same leaf. At TT and FF it meets both
  (247.2 to 294.6 ps and 211.7 to 259.0 ps, skew 47.5 and 47.3 ps). After the tree step, on
  placement estimates, the same tree read 308.2 to 352.4 ps. R7's placement put the latest branch
  below the group gate `u_core.u_controller/g_control[2].u_gate` and raised the balancing target to
  373.1 ps, so R7 will miss again. Feeding the gate tap's root from the trunk's port buffer instead
  of the hub (trial T16, run E8, now in the flow) took that target to 342.8 ps on R7's placement;
  R6 read 15 to 18 ps more on extracted parasitics, so this may still not be enough. On R8's
  placement the latest branch moved below the output unit's unit gate and the target came at
  355.5 ps (placement estimates), so R8 is expected to miss insertion at SS.
- Idle power is 16.5 % of full load (R6, estimate), over 15 %; partial load, 42.6 %, meets 45 %.
  At idle most of what is left is clock: 151 delay buffers ahead of the clock gates and on the
  register tap toggle. The flow now puts a gate's delay behind it, which leaves 49 running at idle
  (trial T12d), and 72 once the tap trees' roots sit beside the hub (trial T13f); the ratio has not
  been measured on a final netlist since.
- Only `ELEMENTS_PER_PATH = 4` is implemented, and any other value stops elaboration
  (`make parameter-check`, in CI).
- The synthesized size, about 100,000 cells, is twice the requirements' estimate of 50,000
  (`doc/implementation.rst`, Size, gives the cause).
- The reference model's cycle estimate (1,690) counts one cycle per macro read, while the RTL spends three;
  the bench measures 1,734.
- Three of the 30 drawn mutants survive `make mutants` (commit f72fe2e), and none changes a port
  under the interface's rules: a partial-sum write mask bit whose spill into the high nibble the next
  chunk rewrites before any read, the ring node's receive flag held high, which only a second frame
  during a request would show, and the element array's unit enable stuck at 1. One of the 20 control
  mutants survives, the partial sums' high-half enable stuck at 1, which reloads the same value. The
  bars are met.
- The interface gives no output latency. The bench holds a rejected descriptor on an idle block to
  the RTL's own 8 cycles from input to status beat, and only this check sees a gate that opens a
  cycle late on the output path (the output unit's unit-gate enable term that survived in R6). Mutant
  runs use a flattened design without assertions, so the unit-gate assertions catch no mutant.
- Coverage leaves six branch points: two hold arms reached only with `scan_en` high, ring-node states
  reached only if the master broke the one-request rule, and the short-candidate counter at saturation
  (about 460,000 cycles of stimulus, left out for time).

## Targets

All figures come from the run named beside them (runs are recorded in `runs/`). R6 is the whole
`make signoff` of commit 57d6016 from a clean clone; its slack, clock and electrical figures are
sign-off's, on extracted parasitics. Figures that rest on the SRAM models are estimates.

| Target | Requirement | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 850 MHz, OCV | slack >= 0 | +4.1 ps func at SS; shift +1,142 ps | R6, `signoff run` | met |
| Hold at SS and FF | slack >= 0 | func: -4.6 ps at SS (2 endpoints); shift: -77.6 ps at SS, -87.5 ps at FF (76 endpoints) | R6, `signoff run` | missed |
| Candidate cycles, N = 512 | <= 2,000 | 1,734 | R6, `signoff run` bench `test=full_load` | met |
| Core insertion delay | <= 350 ps | 367.9 ps at SS, 294.6 ps at TT, 259.0 ps at FF (extracted); sign-off's mean arrival 306.5 ps at SS | R6, `scripts/clock_tree.sh` | missed at SS |
| Core skew | <= 80 ps | 59.0 ps at SS, 47.5 ps at TT, 47.3 ps at FF (extracted); sign-off reads 53.7 ps | R6, `scripts/clock_tree.sh` | met |
| Clock gate levels | two (unit and group) | 6 unit gates, 281 group gates | R6 | built |
| SLVT share | <= 35 % | 3.7 % of cells | R6, `scripts/slvt_share.tcl` | met |
| Flops behind clock gates | >= 90 % | 98.8 % | R6, `scripts/gated_flop_share.tcl` | met |
| Idle power / full load | <= 15 % | 16.5 % (estimate) | R6, `scripts/power_ratio.py` | missed |
| Partial-load power / full load | <= 45 % | 42.6 % (estimate) | R6, `scripts/power_ratio.py` | met |
| Full-load power | reported | 62.95 mW, 49.70 mW of it the macros' stated power (estimate) | R6, `signoff run` | reported |
| Utilization | 54 % | 53.82 % at the floorplan, 55.16 % placed | R6, `scripts/floorplan_check.py` | met |
| Outline | 1.25:1 | core 238.626 x 190.890 um | `flow/outline.mk` | fixed |
| Static IR drop | <= 3 % per rail | 1.31 % (estimate, macro powers as specified) | R6, `signoff run` | met |
| Routing layers | M1 to M7, M8 and M9 for power | R8: detailed routing on M2 to M7 converged with no violation after nine passes (3 h 33 min at 15 threads); R7b: the same after seven passes (4 h 52 min), and sign-off's routing check passes on R7b's database before the ECO step | R8 (commit a1c971e to 0d56465), router's count; R7b (commit 93974a1), partial `signoff run` | met before the ECO step; no whole verdict yet |
| DRC and LVS | clean | R7b, before the ECO step: LVS passes, DRC one V1.S.2 marker on 100 of 500 windows; R6: 1,426 DRC markers (100 of 500 windows), 1,578 shorts | R7b, partial `signoff run`; R6, `signoff run` | open |
| Scan | 16 balanced chains at 100 MHz | 16 chains of 938 to 939 flops, shift simulation passes on the final netlist | R6, `scripts/scan_shift.py` | met |
| Reset | no control output unknown after reset | passes | R6, `make reset-four-state` | met |
| Cells | about 50,000 (ceiling 100,000) | 100,521 at synthesis, 101,420 placed and routed | R6 | over the estimate |
| Coverage | 90 % lines and branches | 99.9 % lines, 98.9 % branches | R6, `signoff run` coverage | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | commit f72fe2e, `make mutants` (R6 read 26 and 18) | met |
| Bench | every run passes | 16 of 16 bench items | R6, `signoff run` | met |

## Using it

| Command | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the model's self-test |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant bars and line and branch coverage |
| `make reset-four-state` | four-state Icarus run: no control output unknown after reset |
| `make reset-paths` | no reset pin reaches logic except through its synchronizer, on the synthesized netlist |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow, each from the first stage whose inputs changed |
| `make flow-report` | slack by corner, cells by unit, utilization of the placed design |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | holds the placed design and flow settings to the floorplan and scan targets |
| `make signoff` | the block to GDS, the ECO step, the whole `signoff run`, the hand-off views, then the project's own checks (`make own-checks`) |
| `make eco` | the ECO step on the routed block (`flow/scripts/eco.tcl`), rerun when its inputs' content changes |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff/`, and a reading check of the LEF and Liberty on a wrapper |
| `make power-summary RUN=NAME` | regenerates the tables of `doc/power.rst` from the power-ratio check |
| `make parameter-check` | elaboration passes with `ELEMENTS_PER_PATH = 4` and stops with 2 and 3 |
| `make picture`, `make picture-routed RUN=NAME` | layout pictures of the placed and the routed block, and the router's markers |
| `make ci` | what `.ci/run` runs |

The own checks are: scan shift through every chain (`scripts/scan_shift.py`), the four-state reset
check, the reset-path check, utilization and floorplan (`scripts/floorplan_check.py`), insertion delay and
skew at each corner (`scripts/clock_tree.sh`), SLVT share, gated-flop share, and the idle and
partial-load power ratios (`scripts/power_ratio.py`).

Build products go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF
PASS counts as signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its
built-in `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and
Python 3 with numpy.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the three macro types, for simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, table generator and case writer |
| `tests/` | model self-test and generated cases |
| `flow/` | ORFS configuration, SDC by mode, hook scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, decoding rules, implementation plan, design review, integration notes, power summary |
| `runs/` | run table, run records, layout picture |

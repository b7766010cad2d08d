# polar_decoder

`polar_decoder` is the PDCCH polar list decoder of a 5G handset modem: mother codes of N = 32 to 512, an
eight-path successive-cancellation list decoder with four processing elements per path, and the
distributed CRC24C of the DCI checked in line. It is hardened as one flat ASAP7 block at 850 MHz with
eight SRAM macros, OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and clock hooks.

![Routed block](runs/routed.png)

The picture is run R8's routed database before its ECO step (`make picture-routed RUN=R8
FINAL_ODB=...base/6_final.odb FLOW_WORK=...` on R8's build folder): the macros, a heat map of the
standard-cell area, and the M5 to M7 signal wiring over faint M8 and M9 straps. R8's router ended
with no marker, so `runs/routed_markers.png` shows none; sign-off's one DRC marker on that
database is given below. `runs/placed.png` is the placed view of run R1.

## Status

The block is **not signed off**. The misses below are open, each with its cause as far as it has
been read; the run-time target is missed after three attempts.

Run R9 (`runs/r9_tree_routed.rst`) is the first whole run of the tree and global-route fixes
listed below: `make signoff FLOW_CORES=15` from a clean clone of commit dcafd16. It reached the
router 1 h 31 min after its start (R8: 1 h 58 min), and its global-route stage left setup
+16.3 ps, hold +7.9 ps and no slew or capacitance violation on its own routes. The router's
passes left 30,827, 2,800, 1,612, 59 and 16 violations (R8: 28,829, 2,651, 1,406, 27 and 16), but
the guide-tile passes ran four times slower than R8's, and the session ended in the sixth pass,
before the routed database was written. R9 therefore has no sign-off figures yet; R8's figures
below stand. The same record holds trial T28 of the unit-gate change (commit 7bc88b6), whose tree
stage moved the whole core tree about 50 ps later (balancing target 364.5 ps against R9's
319.2 ps); the added delay lies ahead of the branches and is not fixed yet.

Run R8 (`runs/r8_access_cells.rst`) took the files of commit 0d56465 from a clean clone and an
empty build folder through one `make signoff` at 15 threads, resumed once in the same build
folder after a session's stop. Detailed routing **converged with no violation** after nine
passes (3 h 33 min), and the routed database came 5 h 30 min after the start. The ECO step then
repaired hold, slew and setup on the routed block's extraction, but its router, alone in its own
process, ran out of the machine's memory at 49.0 GB a fifth of the way through its first pass:
on a routed block the router's first pass grows about 1.6 times as fast as from global routes.
Trials with guides only on the changed nets, with jemalloc and with fewer glibc arenas did not
bring it within the machine (same record). R8 therefore has no ECO result. A step of threshold-voltage
swaps alone, which needs no router, failed too: inside the global router's incremental mode the
swap took the wires off its cell's three nets (sign-off's LVS found them open), and outside it the
first swap stopped the tool. The ECO step now reports its violators and refills the block, and
runs its repairs only with `ECO_ADD_CELLS=1`. With that step (commit 969e8f4), `make signoff`'s
own `signoff run` in R8's build folder read `SIGNOFF FAIL polar_decoder (not signed off): 24
passed; failed: record; open: drc, slack, clocks, electrical`: every failure but `record` is on
the pending list, and `record` failed because `runs/signoff.csv` still held R6's figures. Run
again on the same database with `--record` (commit 091a388), it read **`SIGNOFF OPEN
polar_decoder (not signed off): 24 passed; open: drc, slack, clocks, electrical`**, and
`runs/signoff.csv` now holds R8's figures.

The whole `signoff run` on R8's routed database before the ECO step (a copy of the
configuration naming `base/6_final.*`) read **SIGNOFF FAIL**: 24 checks passed, among them
routing and LVS for the first time in a whole verdict, and the bench, equivalence, gate-level
simulation, power and IR drop; DRC (one V1.S.2 marker), slack (setup -6.3 ps at SS; hold -38.8 ps
at FF in func and -96.7 ps at SS in shift), clocks (clock slew 169.65 ps at TT on 114 pins) and
electrical (signal slew on 101 pins at SS) failed, and `record` failed only for the copy's name.
The project's own checks on the same database fail the clock tree (SS insertion 431.2 ps, skew
121.2 ps) and idle power (17.7 %, estimate). Causes read on that database, and what is fixed:

- The ring clock's delay chain drove the ring tree's root over 55 um from a BUFx2 at the port, so
  the ring sinks came 50 to 130 ps late on extraction and shift hold missed. The chain now feeds
  a tree buffer beside the loads (commit 6b5b6ff, trial T20 on R8's placement; not yet routed).
- The flow's and the ECO step's shift views kept the functional maximum delays between the two
  clocks, so hold repair left a -81.3 ps miss alone to protect a false setup miss (fixed in
  commit 6b5b6ff, not yet run).
- Thirteen leaf clock nets are routed through up to 2.5 times their span and up to M7 (the worst:
  170 um of wire and 76 vias for a 32 x 28 um leaf, already so at global routing). They set the
  clock slew, the late insertion and the skew. Run E12 read them as leaves that straddle a macro
  or spread too far, leaves loaded with clock-gate pins (6.38 fF each on the ICGx4DC), leaf
  buffers left far from their sinks, and delay chains that drive long wires. The tree stage now
  splits such leaves, gives the group gates the ICGx4 (2.35 fF), keeps chains beside their loads
  and off the far side of a macro, and holds the clock cells in place after the balancing
  (commit 41da766; trials T22 to T25 on R8's placement, judged on the global-route stage's own
  routes: register clock pins over 60 ps at TT from 128 to 0 in T25, core clock arrival at SS
  290 to 356.5 ps; not yet detailed-routed).
- Hold at FF and signal slew were already in the database that the global-route stage wrote
  (-43.3 ps and 78 slew violations on its own routes), although its repair had reported them
  repaired: legalization and hold buffers undid part of the repair. The stage now reads its
  database again and repairs until it is clean, for up to three passes (commit 5f35dc2; trial
  T22: hold +8.1 ps, 3 slew violations left; T25's stage left setup +16.3 ps, hold +7.9 ps and
  no slew violation, so the hook had nothing to repair; not yet detailed-routed).
- The balancing evens the branches out on placement estimates, which take every clock wire as
  a straight M5 wire; on the block's own global routes the branches came apart by up to 71 ps
  (run E12, trials T24 and T25: -176.6 ps of setup before the global-route stage's repair, from
  the list unit to the stage memory). With the clock cells held in place the stage's repair
  closes it (T25: +16.3 ps), but the tree still costs that repair. Balancing on global routes
  stopped the global router in its incremental mode (trial T26, GRT-0183) or, with a whole new
  route after each pass, left the tree later and the tree stage 34 min longer (trial T27); it is
  not in the flow.

Run R6 (commit 57d6016) was the last `make signoff` that ran end to end, before the ECO step
existed; its record is
`runs/r6_two_level_tree.rst`.

RTL freeze: the RTL of commit 5519c1c was frozen. Two changes have been made since, each with its
reason from a report. The first put six unit clock gates above the register-group gates (merged
from branch `unit-gates`, run E5), because R5's idle power was 24.7 % of full load against 15 %
(`scripts/power_ratio.py` on R5's final netlist). The second gave unit gates to the six units
whose 65 group gates still sat on the root clock (partial sums, decode controller, information
queue, path pointers, CRC syndromes, channel buffer), because R8 read 17.7 % and those gates and
the tree that feeds them toggled at every idle edge (0.420 mW of the tree alone, run E12,
estimate). No run has built the second change yet. At freeze the floorplan step counted 14,344 um2 of
scan-inserted standard cells and 10,273 um2 of macros, which gives a core of 238.626 x 190.890 um at
54 % and 1.25:1 (`flow/outline.mk`). Run R1 was placed on the earlier outline, 237.276 x 189.810 um.

Known gaps:

- Run time (target: a whole `make signoff` within 6 h). Missed after three attempts: one site of
  cell padding (trial T11c, run E7: first router pass 73 to 61 min), global-route adjustments kept
  off M2 to M4 (run E8, in R7: first pass 60.5 min), and synthesis without the six access-hostile
  cell families (run E10, in R8). R8 at 15 threads: 1 h 58 min to the router, which converged in
  3 h 33 min, a routed database after 5 h 30 min, then about 15 min to the GDS, 29 min of ECO step
  before its router, 50 min of sign-off and 30 min of own checks: more than 7 h with no ECO routing
  at all. Ruled out on a clip of the block (run E9): a sparse rail via array and a lower placement
  density.
- ECO routing. The router on R8's routed block grew to 49.0 GB in the first fifth of its first
  pass and was ended by the kernel; with guides only on the changed nets, with jemalloc or with two
  glibc arenas it still grew too fast or stalled (run R8). Without it, the ECO step's hold, slew and
  setup repairs (func hold to +2.1 ps and setup to +11.0 ps on its own extraction) cannot land, and
  the step is left to report them (`ECO_ADD_CELLS=1` runs them).
- Hold on extracted parasitics (R8 before the ECO step): func -10.6 ps at SS, -20.0 ps at TT and
  -38.8 ps at FF (50 endpoints, worst into the table macro's `we_in`); shift -96.7 ps at SS,
  -66.0 ps at TT, -58.9 ps at FF, worst from `scan_in[0]` into a ring register. The shift misses
  follow the late ring clock and a shift view that hid them from the repair (both fixed in commit
  6b5b6ff, not yet routed); the rest needs the ECO step.
- Setup: -6.3 ps at SS on one endpoint before the ECO step (R8). A threshold-voltage swap took it
  to +11.0 ps on the step's own extraction, but lost its cell's wires or stopped the tool (run R8),
  so the ECO step no longer swaps.
- Clock slew: 169.65 ps at TT on 114 of 15,025 clock pins (limit 60 ps) on 13 leaf nets that the
  routers took through up to 2.5 times their span and up to M7 (R8). The same leaves hold the latest
  sinks: core clock insertion 310.1 to 431.2 ps at SS (skew 121.2 ps), 257.8 to 356.7 ps at TT
  (98.8 ps) and 226.8 to 335.9 ps at FF (109.0 ps) against 350 and 80 ps, with a balancing target of
  355.5 ps on placement estimates (`scripts/clock_tree.sh`). Not fixed; R6 read 367.9 ps and 59.0 ps
  at SS.
- Signal slew: 101 pins at SS, 41 at TT and 22 at FF over 0.32 ns (R8, worst 0.4456 ns), from weak
  drivers on long nets; on R7b extracted slew was 1.24 times the placement estimate at the median
  and up to 3.3 times (run R7c), past the repairs' 20 % margin. The repair needs the ECO router.
- DRC: one V1.S.2 marker (corner-to-corner spacing of two V1 vias with M2 end-caps) at
  (33.26, 64.97) um on a leaf clock net among three clock gates (R8); R7b had one of the same rule.
  The router's rules do not hold it. Not fixed.
- Idle power is 17.7 % of full load (R8 before the ECO step, estimate; R6: 16.5 %), over 15 %;
  partial load, 43.4 %, meets 45 %. At idle most of what is left is clock ahead of the gates.
  Commit 7bc88b6 puts 57 of the group gates that sat on the root clock behind six new unit
  gates, whose enables are 0 in every cycle of the bench's idle window (RTL simulation); no run
  has built it yet.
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
  bars are met. Sign-off's own draw in R8 (mutants pass, 2 of 2 items) left those four and a fifth,
  `u_core.u_list.decide_step` stuck at 1 as the condition of the held children's worse-half
  register of paths 4 to 7 (`rtl/list_unit.sv`, line 198). That register's gated clock opens only
  after a step, so the mutant adds loads at frozen steps alone, and its value is read only in the
  decision cycle two cycles after the step that loaded it, while the next step comes three cycles
  later at the earliest; it saves power only and is not seen at the ports with `scan_en` low. A
  hand-made copy of the mutant passed all 12 bench tests, its register differing from the
  original on up to 16,027 cycles of a test but never in a decision cycle (simulation outside the
  sign-off draw).
- The interface gives no output latency. The bench holds a rejected descriptor on an idle block to
  the RTL's own 8 cycles from input to status beat, and only this check sees a gate that opens a
  cycle late on the output path (the output unit's unit-gate enable term that survived in R6). Mutant
  runs use a flattened design without assertions, so the unit-gate assertions catch no mutant.
- Coverage leaves six branch points: two hold arms reached only with `scan_en` high, ring-node states
  reached only if the master broke the one-request rule, and the short-candidate counter at saturation
  (about 460,000 cycles of stimulus, left out for time).

## Targets

All figures come from the run named beside them (runs are recorded in `runs/`). R8 is the
`make signoff` of commit 0d56465's files from a clean clone, at 15 threads; its figures are those
of the whole `signoff run` and the own checks on its routed database before the ECO step, whose
router ran out of memory. Its slack, clock and electrical figures are sign-off's, on extracted
parasitics. Figures that rest on the SRAM models are estimates.

| Target | Requirement | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 850 MHz, OCV | slack >= 0 | func -6.3 ps at SS on 1 endpoint (+194.8 ps at TT); shift +1,128.7 ps; the ECO step's swap reached +11.0 ps on its own extraction, not landed | R8, `signoff run` | missed by 6.3 ps |
| Hold at SS and FF | slack >= 0 | func -10.6 ps at SS (4 endpoints), -38.8 ps at FF (50); shift -96.7 ps at SS (46), -58.9 ps at FF (87) | R8, `signoff run` | missed |
| Candidate cycles, N = 512 | <= 2,000 | 1,734 | R8, `signoff run` bench `test=full_load` | met |
| Core insertion delay | <= 350 ps | 431.2 ps at SS, 356.7 ps at TT, 335.9 ps at FF (extracted) | R8, `scripts/clock_tree.sh` | missed at SS and TT |
| Core skew | <= 80 ps | 121.2 ps at SS, 98.8 ps at TT, 109.0 ps at FF (extracted); sign-off's clock skew figure 93.8 ps | R8, `scripts/clock_tree.sh` | missed |
| Clock slew | <= 60 ps | 169.65 ps at TT on 114 of 15,025 clock pins | R8, `signoff run` | missed |
| Signal slew | <= 0.32 ns | 101 pins at SS, 41 at TT, 22 at FF over; worst 0.4456 ns | R8, `signoff run` | missed |
| Clock gate levels | two (unit and group) | 6 unit gates, 281 group gates (12 unit gates in the RTL since the second change, not yet run) | R6 | built |
| SLVT share | <= 35 % | 4.6 % of cells | R8, `scripts/slvt_share.tcl` | met |
| Flops behind clock gates | >= 90 % | 98.8 % | R8, `scripts/gated_flop_share.tcl` | met |
| Idle power / full load | <= 15 % | 17.7 % (estimate) | R8, `scripts/power_ratio.py` | missed |
| Partial-load power / full load | <= 45 % | 43.4 % (estimate) | R8, `scripts/power_ratio.py` | met |
| Full-load power | reported | 63.30 mW, 49.71 mW of it the macros' stated power (estimate) | R8, `signoff run` | reported |
| Utilization | 54 % | 54.94 % at the floorplan, 56.92 % placed | R8, `scripts/floorplan_check.py` | met |
| Outline | 1.25:1 | core 238.626 x 190.890 um | `flow/outline.mk` | fixed |
| Static IR drop | <= 3 % per rail | 1.31 % (estimate, macro powers as specified) | R8, `signoff run` | met |
| Routing layers | M1 to M7, M8 and M9 for power | detailed routing on M2 to M7 converged with no violation after nine passes (3 h 33 min at 15 threads); sign-off's routing check passes | R8, router's count and `signoff run` | met |
| DRC and LVS | clean | LVS passes; DRC one V1.S.2 marker on 100 of 500 windows | R8, `signoff run` | DRC open |
| Run time | `make signoff` within 6 h | more than 7 h: a routed database after 5 h 30 min, the ECO step's router out of memory | R8 | missed after three attempts |
| Scan | 16 balanced chains at 100 MHz | 16 chains of 938 to 939 flops, shift simulation passes on the final netlist | R8, `scripts/scan_shift.py` | met |
| Reset | no control output unknown after reset | passes | R8, `make reset-four-state` | met |
| Cells | about 50,000 (ceiling 100,000) | 100,928 at synthesis, 105,289 placed and routed | R8 | over the estimate |
| Coverage | 90 % lines and branches | 99.9 % lines, 98.9 % branches | R8, `signoff run` coverage | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 by `make mutants` (commit f72fe2e); 27 of 30, 18 of 20 in R8's draw | `make mutants`; R8, `signoff run` | met |
| Bench | every run passes | 16 of 16 bench items; gate-level simulation 24 of 24 | R8, `signoff run` | met |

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

# polar_decoder

`polar_decoder` is the PDCCH polar list decoder of a 5G handset modem: mother codes of N = 32 to 512, an
eight-path successive-cancellation list decoder with four processing elements per path, and the
distributed CRC24C of the DCI checked in line. It is hardened as one flat ASAP7 block at 850 MHz with
eight SRAM macros, OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and clock hooks.

![Routed block](runs/routed.png)

The picture is run R11's routed database before its ECO step (`base/6_final.odb`, drawn by
`scripts/layout_picture.py` in R11's checkout): the macros, a heat map of the standard-cell area,
and the M5 to M7 signal wiring over faint M8 and M9 straps. R11's router ended with no marker, so
`runs/routed_markers.png` shows none.
`runs/placed.png` is the placed view of run R1.

## Status

The block is **not signed off**, and no whole run of the present files has a verdict. Three
changes came after the last verdict (R9):

- RTL (commit adccc34). The loader rejects every N = 32 candidate with error code 5. Before, an
  N = 32 shape whose size had K <= 32 was queued, and the decode controller, which has no mask
  word to check at N = 32, never left its check state. A table write is now done at the edge
  that raises the acknowledge, a core reset that applies at that edge blocks both, and the
  acknowledge and its answer are held through a core reset until the ring drops the request.
  Before, a core reset near the write edge gave status 1 for a word that was written. The
  `errors` and `resets` bench runs check both, and both fail on the RTL before the change
  (commit fb119fb).
- Floorplan (commit 3e766b7). The mended RTL filled 55.16 % of the frozen core, over the
  floorplan check's 54 +-1 %. The die area is held by the limits, so the core margin is now two
  rows instead of four: core 239.706 x 191.970 um, 54.60 % at the floorplan.
- `make signoff` exits non-zero when `signoff run` does, after the hand-off views and own checks
  (before, a leading dash in the recipe discarded the verdict's exit status).

Run R11 (`runs/r11_mended_rtl.rst`) is `make signoff FLOW_CORES=15 SIGNOFF_ARGS=--record` from a
clean clone of commit 3e766b7, restarted from its tree stage at commit 821a31e. Its first tree
stage left the north hub's six unit gates behind three buffers of the tree builder's wire repair,
so the balancing target rose to 366.3 ps; since commit 821a31e that repair runs after the gates
are back beside the hubs, and the target is 340.3 ps at SS on placement estimates (R10: 329.5 ps).
The global-route stage left setup +6.0 ps, hold +8.0 ps in both modes, no slew violation and no
overflow. The router started 51 min after the tree stage; a clean run of these files would reach
it after about 1 h 15 min (R9: 1 h 31 min). The router converged with no violation after seven
passes in 1 h 54 min (R9: 4 h 16 min; the first pass took half of R10's time for the same count
of violations, which points to a faster machine), so a clean run would have a routed database
after about 3 h 10 min. A partial `signoff run --only
parasitics,slack,clocks,electrical,routing` on the routed database before its ECO step (an
uncommitted copy of the configuration that names `base/6_final`) read setup -3.4 ps at SS on one
endpoint of 31,888 and hold -6.6 ps at FF on two address inputs of the partial-sum register file,
in both modes. R9's shift-mode miss from `scan_in[0]` is gone. Slew, capacitance, extraction and
routing pass, and the clocks check passes (clock skew 50.1 ps, port skew 22.5 ps, clock slew 59.0 ps against 60 ps). The session ended before the ECO step, the whole verdict, the hand-off
views and the own checks, so R11 has no verdict.

The figures below are R9's, on the RTL and floorplan before these changes, where they do not name R11.

Run R9 (`runs/r9_tree_routed.rst`) is `make signoff
FLOW_CORES=15` from a clean clone of commit dcafd16, resumed once after the router in the same
checkout. Its router converged with no violation, and its sign-off leaves **one endpoint open**:
shift-mode hold from `scan_in[0]` into a ring register, -27.0 ps at SS. Beside it, idle power
(17.8 % of full load against 15 %, estimate) and the run time miss their targets.

`make signoff`'s own `signoff run` (with `--record`) on R9's database read `SIGNOFF FAIL
polar_decoder (not signed off): 24 passed; failed: drc, clocks, electrical; open: slack`. Each of
the three failures passed every item but `pending/*`: the pending rows for DRC, clock slew and
signal slew, written for R8, had nothing left to fail, and the check asks for their removal. They
are taken out of `signoff/pending` here. With that file, `signoff run --only
drc,clocks,electrical,slack` on R9's database read `SIGNOFF PARTIAL polar_decoder (not signed off):
3 passed; open: slack`; the whole verdict was not run again.

What R9 changed against R8, on sign-off's extraction:

- Setup at SS +2.5 ps (R8: -6.3 ps), functional hold met at every corner (worst +0.5 ps at FF;
  R8: -38.8 ps).
- Clock slew 52.9 ps at TT, with no pin over 60 ps (R8: 169.65 ps on 114 pins). Signal slew and
  capacitance have no pin over at any corner (worst 0.3056 ns against 0.32 ns; R8: 101 pins over).
- DRC: no judged marker on the 100 windows drawn (R8: one V1.S.2). Routing and LVS pass.
- Core clock insertion 273.7 to 333.6 ps at SS, 219.8 to 272.9 ps at TT and 191.9 to 242.2 ps
  at FF, skew 59.9, 53.1 and 50.3 ps (`scripts/clock_tree.sh`), within 350 and 80 ps at every
  corner (R8: 431.2 ps and 121.2 ps at SS).
- Shift-mode hold -27.0 ps at SS on one endpoint of 31,866 (R8: -96.7 ps on 46).

R9's files differ from R8's by the ring clock's chain beside its loads and the shift view without
the functional maximum delays (commit 6b5b6ff), the tree stage's leaf split, trunk rule, ICGx4 group
gates and held clock cells (commit 41da766), and the global-route stage's repeated repair (commit
5f35dc2). The one shift-mode miss comes from a path that no stage after the tree timed in shift
mode, while the ring tree came 57 ps later on the routed block than its placement estimate; the
global-route stage now repairs shift-mode hold too (commit bd72fd9, run to global routing in R10 and R11).

Run R10, `make signoff FLOW_CORES=15` from a clean clone of commit bd72fd9, is the first whole run
of the twelve unit gates (commit 7bc88b6) and of that commit's tree and global-route changes.
Its record is `runs/r10_unit_gates.rst`. It reached the router 2 h 40 min after its start (R9:
1 h 31 min): the tree stage's setup repair took 38 min against 9, and the global-route stage
67 min against 40. Its balancing target was 329.5 ps (R9: 319.2 ps, placement estimates). The
global-route stage's new shift-mode repair took shift hold from +0.9 to +8.1 ps on the global
routes with two buffers, and left setup +12.0 ps, hold +8.1 ps and no slew violation. The
router's first pass left 31,336 violations in 49 min (R9: 30,827). The session ended in the
second pass, so R10 has no routed database and no verdict. Its build folder keeps every stage
up to global routing, and `make signoff` in its checkout resumes with the router.

Run R8 (`runs/r8_access_cells.rst`, commit 0d56465) was the first run whose router converged; its
ECO step's router ran out of the machine's memory, and the ECO step has only reported its
violators since (commit 969e8f4; `ECO_ADD_CELLS=1` runs its repairs). Run R6 (commit 57d6016) is
recorded in `runs/r6_two_level_tree.rst`.

RTL freeze: the RTL of commit 5519c1c was frozen. Three changes have been made since, each with its
reason from a report or a failing test. The first put six unit clock gates above the register-group gates (merged
from branch `unit-gates`, run E5), because R5's idle power was 24.7 % of full load against 15 %
(`scripts/power_ratio.py` on R5's final netlist). The second gave unit gates to the six units
whose 65 group gates still sat on the root clock (partial sums, decode controller, information
queue, path pointers, CRC syndromes, channel buffer), because R8 read 17.7 % and those gates and
the tree that feeds them toggled at every idle edge (0.420 mW of the tree alone, run E12,
estimate). R9 ran the RTL before the second change; R10 is the first run of it. The third is the
mend of the N = 32 hang and of the table-write answer across a core reset (commit adccc34, above),
first run in R11. At freeze the floorplan step counted 14,344 um2 of scan-inserted standard cells
and 10,273 um2 of macros, which gave a core of 238.626 x 190.890 um at 54 % and 1.25:1 in a die of
240.786 x 193.050 um. The die is kept, and since commit 3e766b7 the core is 239.706 x 191.970 um
(`flow/outline.mk`). Run R1 was placed on the earlier outline, 237.276 x 189.810 um.

Known gaps:

- Shift-mode hold: -27.0 ps at SS, -20.6 ps at TT and -16.2 ps at FF on one endpoint,
  `scan_in[0]` to the scan input of `u_ring/core_data_high[8]` (R9). The ECO step cannot add a
  buffer (below), and the buffer on the path is already in LVT, the slower of the two threshold
  voltages whose cells the block's database holds. Commit bd72fd9 repairs shift-mode hold at the
  global-route stage: R10 and R11 left +8.1 and +8.0 ps on global routes, and neither has been
  routed and extracted.
- Insertion delay on R11's placement: the balancing target is 340.3 ps at SS on placement
  estimates. R9's extracted insertion came 14 ps over its estimate (333.6 against 319.2 ps), which
  would put R11 near the 350 ps limit. Setup after R11's tree was -23.7 ps, on paths into the stage
  registers, and the global-route stage's repair brought it to +6.0 ps.
- The ring clock's tree came 57 ps later on R9's routed block than on placement estimates
  (latest sink 330.2 against 272.8 ps at SS), the core clock's 11 ps. Its three top nets were
  routed round the table macro at about three times their half perimeter, because the point
  chosen for the ring's delay chain lay over the macro and the legalizer put the chain on the
  macro's far side from the port (`runs/r9_tree_routed.rst`). The balancing's choice of a point
  no longer tests macro crossings from a point over a macro (commit 0bba2c9): called on R9's
  placed database with R9's centre and port, it returns (177.5, 187.5) um, east of the macro,
  where it returned the centre before. No tree stage has run it. R10's chain stands east of
  the macro anyway, at (177.5, 182.5) um, because its root loads' centre is not over it.
- Run time (target: a whole `make signoff` within 6 h). Missed after three attempts: one site of
  cell padding (trial T11c, run E7: first router pass 73 to 61 min), global-route adjustments kept
  off M2 to M4 (run E8, in R7: first pass 60.5 min), and synthesis without the six access-hostile
  cell families (run E10, in R8). R9 at 15 threads: 1 h 31 min to the router, which converged in
  4 h 16 min, a routed database after 5 h 53 min, then about 12 min to the GDS, 25 min of ECO step
  (reporting only), 35 min of sign-off and about 35 min of hand-off views and own checks: about
  7 h 40 min in all. R9's guide-tile passes ran four times slower than R8's (18 against 4 min for
  the fifth), for a cause not read. R10, with the twelve unit gates, reached the router only after
  2 h 40 min: its tree stage's setup repair took 38 min (R9: 9 min) and its global-route stage
  67 min (R9: 40 min). A router schedule whose later passes reroute only around violations took
  60 % longer than the stock one on a clip of the placed block (run E13), so the stock schedule
  stays. The stock second and third passes work only on windows that hold violations, and the
  whole block's first pass leaves about 31,000 of them (R9, R10).
- Router memory: R9's routing stage peaked at 47,150,736 KB of resident memory on the 48.3 GB
  machine (R8: 45.4 GB in the router's own count), so nothing large can run beside it.
- ECO routing. The router on R8's routed block grew to 49.0 GB in the first fifth of its first
  pass and was ended by the kernel; with guides only on the changed nets, with jemalloc or with two
  glibc arenas it still grew too fast or stalled (run R8). The ECO step therefore reports its
  violators and changes nothing unless `ECO_ADD_CELLS=1`.
- Idle power is 17.8 % of full load (R9, estimate; R8: 17.7 %), over 15 %; partial load,
  43.4 %, meets 45 %. At idle the clock group is 1.628 of the 2.307 mW. R9 ran the RTL before
  commit 7bc88b6, which puts 57 of the group gates that sat on the root clock behind six new
  unit gates, whose enables are 0 in every cycle of the bench's idle window (RTL simulation);
  R10 is the first run of it.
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
  bars are met. Sign-off's own draws in R8 and R9 (mutants pass, 2 of 2 items) left those four and a fifth,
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

All figures come from the run named beside them (runs are recorded in `runs/`). R9 is the
`make signoff` of commit dcafd16's files from a clean clone, at 15 threads, resumed once after
the router. Its slack, clock and electrical figures are sign-off's, on extracted parasitics, from
the `signoff run` inside that `make signoff`; insertion, skew and the other own checks ran on the
same database and extraction. R11 is the `make signoff` of commit 3e766b7 from a clean clone,
restarted from its tree stage at 821a31e, with the mended RTL; only part of its sign-off ran, on
its routed database before the ECO step. Figures that rest on the SRAM models are estimates.

| Target | Requirement | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 850 MHz, OCV | slack >= 0 | func +2.5 ps at SS (+193.7 ps at TT, +270.9 ps at FF); shift +1,133.6 ps; R11 before its ECO step: -3.4 ps at SS on 1 endpoint | R9, `signoff run`; R11, `signoff run --only` | met (R9); missed by 3.4 ps (R11) |
| Hold at SS and FF | slack >= 0 | func +13.9 ps at SS, +0.5 ps at FF; shift -27.0 ps at SS, -16.2 ps at FF on 1 endpoint (`scan_in[0]` to a ring register); R11 before its ECO step: -6.6 ps at FF on 2 register-file address inputs in both modes, no other miss | R9, `signoff run`; R11, `signoff run --only` | missed in shift mode (R9); missed by 6.6 ps at FF (R11) |
| Candidate cycles, N = 512 | <= 2,000 | 1,734 | R9, `signoff run` bench `test=full_load` | met |
| Core insertion delay | <= 350 ps | 333.6 ps at SS, 272.9 ps at TT, 242.2 ps at FF (extracted) | R9, `scripts/clock_tree.sh` | met |
| Core skew | <= 80 ps | 59.9 ps at SS, 53.1 ps at TT, 50.3 ps at FF (extracted); sign-off's clock skew figure 59.7 ps | R9, `scripts/clock_tree.sh` | met |
| Clock slew | <= 60 ps | 52.9 ps at TT, 0 of 15,025 clock pins over | R9, `signoff run` | met |
| Signal slew | <= 0.32 ns | 0 pins over at any corner; worst 0.3056 ns at SS | R9, `signoff run` | met |
| Clock gate levels | two (unit and group) | 6 unit gates, 281 group gates (12 unit gates in the RTL since commit 7bc88b6, first run in R10) | R9 | built |
| SLVT share | <= 35 % | 5.1 % of cells | R9, `scripts/slvt_share.tcl` | met |
| Flops behind clock gates | >= 90 % | 98.8 % | R9, `scripts/gated_flop_share.tcl` | met |
| Idle power / full load | <= 15 % | 17.8 % (estimate) | R9, `scripts/power_ratio.py` | missed |
| Partial-load power / full load | <= 45 % | 43.4 % (estimate) | R9, `scripts/power_ratio.py` | met |
| Full-load power | reported | 62.67 mW, 49.71 mW of it the macros' stated power (estimate) | R9, `signoff run` | reported |
| Utilization | 54 % | 54.60 % at the floorplan, 54.35 % after global placement (R9 on the frozen core: 54.94 % and 56.64 % placed) | R11, `scripts/floorplan_check.py` | met |
| Outline | 1.25:1 | die 240.786 x 193.050 um, core 239.706 x 191.970 um (1.249:1) since commit 3e766b7 | `flow/outline.mk` | fixed |
| Static IR drop | <= 3 % per rail | 1.31 % (estimate, macro powers as specified) | R9, `signoff run` | met |
| Routing layers | M1 to M7, M8 and M9 for power | detailed routing on M2 to M7 converged with no violation after seven passes (R9: 4 h 16 min at 15 threads; R11: 1 h 54 min); sign-off's routing check passes (R9) | R9, R11, router's count and `signoff run` | met |
| DRC and LVS | clean | LVS passes; DRC no judged marker on 100 of 500 windows | R9, `signoff run` | met |
| Run time | `make signoff` within 6 h | R9: about 7 h 40 min, a routed database after 5 h 53 min. R11: a routed database 2 h 47 min after its tree stage's restart (about 3 h 10 min for a clean run), router 1 h 54 min; not run to its verdict | R9, R11 | not shown |
| Scan | 16 balanced chains at 100 MHz | 16 chains of 938 to 939 flops, shift simulation passes on the final netlist | R9, `scripts/scan_shift.py` | met |
| Reset | no control output unknown after reset | passes | R9, `make reset-four-state` | met |
| Cells | about 50,000 (ceiling 100,000) | 100,920 at synthesis, 104,382 placed and routed | R9 | over the estimate |
| Coverage | 90 % lines and branches | 99.9 % lines, 98.9 % branches | R9, `signoff run` coverage | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 by `make mutants` (commit 7bc88b6); 27 of 30, 18 of 20 in R9's draw | `make mutants`; R9, `signoff run` | met |
| Bench | every run passes | 16 of 16 bench items; gate-level simulation 24 of 24 | R9, `signoff run` | met |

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
| `make signoff` | the block to GDS, the ECO step, the whole `signoff run`, the hand-off views, then the project's own checks (`make own-checks`); it exits non-zero unless the verdict is SIGNOFF PASS (`scripts/verdict.py`) and every later step passes |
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

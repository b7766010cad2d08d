# polar_decoder

`polar_decoder` is the PDCCH polar list decoder of a 5G handset modem: mother codes of N = 32 to 512, an
eight-path successive-cancellation list decoder with four processing elements per path, and the
distributed CRC24C of the DCI checked in line. It is hardened as one flat ASAP7 block at 850 MHz with
eight SRAM macros, OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and clock hooks.

![Routed block](runs/routed.png)

The picture is run R11's final database after its ECO step (`eco/6_final.odb`, drawn by
`make picture-routed RUN=R11`): the macros, a heat map of the standard-cell area, and the M5 to
M7 signal wiring over faint M8 and M9 straps. R11's router ended with no marker, so
`runs/routed_markers.png` shows none. `runs/placed.png` is the placed view of run R1.

## Status

The block is **signed off**. Run R11's `make signoff FLOW_CORES=15 SIGNOFF_ARGS=--record` at
commit 5e20a11 read `SIGNOFF PASS polar_decoder: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, the project's own checks passed on the same database, and
`make signoff` exited 0 (`runs/r11_mended_rtl.rst`). The hand-off views were built from the same
database, and `make handoff-check` passed. The same target at commit eded2ba, whose flow files
differ only in comments, gave the same figures.

R11 started as a clean clone of commit 3e766b7 and was restarted from its tree stage at commit
821a31e on the same placement. Its router converged with no violation after seven passes in
1 h 54 min (peak 45.5 GB). It was then resumed three times in its own checkout, each time from
the first stage whose inputs had changed:

- At commit a815bdb (the same flow files) the flow made the ECO step's GDS, and sign-off read
  `SIGNOFF OPEN`, with slack the only open check: setup -3.4 ps at SS on one endpoint and hold
  -6.6 ps at FF on two register-file inputs in both modes. `make signoff` exited 0, because the
  command exits 0 on OPEN. Since commit 7516f78 the target exits 1 unless the verdict is SIGNOFF
  PASS (`scripts/verdict.py`).
- At commit eded2ba the ECO step repaired both by threshold-voltage swaps, which keep every wire
  (`flow/scripts/eco_vt.tcl`, commit 378a76f): one cell to SLVT for setup (-3.44 to +2.24 ps)
  and eight to RVT for hold (-6.56 to +1.59 ps). At commit 5e20a11 the comments of the step's
  scripts moved, and the step and sign-off ran once more with the same result.

The RTL is that of commit adccc34. The loader rejects every N = 32 candidate with error code 5,
where an N = 32 shape whose size had K <= 32 used to hang the decode controller in its check
state. A table write is done at the edge that raises the acknowledge, a core reset that applies
at that edge blocks both, and the acknowledge and its answer are held through a core reset until
the ring drops the request, where a core reset near the write edge used to give status 1 for a
word that was written. The `errors` and `resets` bench runs check both, and both fail on the RTL
before the change (commit fb119fb). The mended RTL filled 55.16 % of the frozen core, over the
floorplan check's 54 +-1 %, so the core margin is two rows instead of four inside the same die
(commit 3e766b7): core 239.706 x 191.970 um, 54.60 % at the floorplan.

Earlier runs are listed in `runs/runs.rst`. R9 (commit dcafd16) was the last verdict before the
mended RTL: SIGNOFF FAIL, with one shift-mode hold endpoint at -27.0 ps and idle power at 17.8 %
of full load. R10 (commit bd72fd9) was not routed. R8 (commit 0d56465) was the first run whose
router converged, and its ECO step's router ran out of the machine's memory.

RTL freeze: the RTL of commit 5519c1c was frozen. Three changes have been made since, each with its
reason from a report or a failing test. The first put six unit clock gates above the register-group gates (merged
from branch `unit-gates`, run E5), because R5's idle power was 24.7 % of full load against 15 %
(`scripts/power_ratio.py` on R5's final netlist). The second gave unit gates to the six units
whose 65 group gates still sat on the root clock (partial sums, decode controller, information
queue, path pointers, CRC syndromes, channel buffer), because R8 read 17.7 % and those gates and
the tree that feeds them toggled at every idle edge (0.420 mW of the tree alone, run E12,
estimate). R10 is the first run of it, and R11 the first with a power figure. The third is the
mend of the N = 32 hang and of the table-write answer across a core reset (commit adccc34, above),
first run in R11. At freeze the floorplan step counted 14,344 um2 of scan-inserted standard cells
and 10,273 um2 of macros, which gave a core of 238.626 x 190.890 um at 54 % and 1.25:1 in a die of
240.786 x 193.050 um. The die is kept, and since commit 3e766b7 the core is 239.706 x 191.970 um
(`flow/outline.mk`). Run R1 was placed on the earlier outline, 237.276 x 189.810 um.

Known gaps:

- Margins. Hold at FF is +1.59 ps, on `u_core.u_controller/macro_write_address[0]` straight to
  the register file's `wmask_in[59]`, a path with no cell to swap. Setup at SS is +2.24 ps. The
  core clock's latest sink is at 343.0 ps at SS against the 350 ps limit, and clock slew is
  59.0 ps against 60 ps. These paths through the macros rest on their typical-only views and are
  estimates.
- ECO routing. The router on R8's routed block grew to 49.0 GB in the first fifth of its first
  pass and was ended by the kernel; with guides only on the changed nets, with jemalloc or with two
  glibc arenas it still grew too fast or stalled (run R8). The ECO step therefore adds no cell
  unless `ECO_ADD_CELLS=1`, and repairs by threshold-voltage swaps only, which cannot mend a path
  without a cell between its registers.
- Run time (target: a whole `make signoff` within 6 h). Not shown by one run from a clean clone.
  R11's stages add up to about 4 h 30 min on this machine (about 1 h 15 min to the router, 1 h
  54 min of routing, 8 min of fill and final report, 11 min of ECO step, 8 min of report and GDS,
  27 min of sign-off and 24 to 29 min of hand-off views and own checks). R9, on a machine that
  ran about half as fast, took about 7 h 40 min.
- Router memory: R11's router peaked at 45.5 GB and R9's routing stage at 47,150,736 KB of
  resident memory on the 48.3 GB machine, so nothing large can run beside it.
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
  sign-off draw). R11's draw left the same four survivors, set that fifth mutant aside, and found
  one control mutant equivalent (27 of 30 and 19 of 20 caught).
- The interface gives no output latency. The bench holds a rejected descriptor on an idle block to
  the RTL's own 8 cycles from input to status beat, and only this check sees a gate that opens a
  cycle late on the output path (the output unit's unit-gate enable term that survived in R6). Mutant
  runs use a flattened design without assertions, so the unit-gate assertions catch no mutant.
- Coverage leaves six branch points: two hold arms reached only with `scan_en` high, ring-node states
  reached only if the master broke the one-request rule, and the short-candidate counter at saturation
  (about 460,000 cycles of stimulus, left out for time).

## Targets

Every figure comes from run R11 (`runs/r11_mended_rtl.rst`): `make signoff FLOW_CORES=15
SIGNOFF_ARGS=--record` at commit 5e20a11 in R11's checkout, from its ECO step on the routed
database of commit 821a31e's flow files (the pass at eded2ba gave the same figures). Slack, clock, electrical, DRC, LVS, IR and power figures
are sign-off's, on its own extraction, from the `signoff run` inside that `make signoff`.
Insertion, skew and the other own checks ran on the same database and extraction. Figures that
rest on the SRAM models are estimates.

| Target | Requirement | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 850 MHz, OCV | slack >= 0 | func +2.2 ps at SS (+192.8 ps at TT, +270.7 ps at FF); shift +1,134.8 ps | `signoff run` | met |
| Hold at SS and FF | slack >= 0 | +4.0 ps at SS, +5.9 ps at TT, +1.6 ps at FF, in func and shift mode | `signoff run` | met |
| Candidate cycles, N = 512 | <= 2,000 | 1,734 | `signoff run` bench `test=full_load` | met |
| Core insertion delay | <= 350 ps | 343.0 ps at SS, 278.1 ps at TT, 245.6 ps at FF (latest sink) | `scripts/clock_tree.sh` | met |
| Core skew | <= 80 ps | 56.0 ps at SS, 48.5 ps at TT, 45.1 ps at FF; sign-off's clock skew figure 50.1 ps | `scripts/clock_tree.sh`, `signoff run` | met |
| Clock slew | <= 60 ps | 59.0 ps at TT, 0 of 15,032 clock pins over | `signoff run` | met |
| Signal slew | <= 0.32 ns | 0 pins over at any corner; worst 0.3008 ns at SS | `signoff run` | met |
| Clock gate levels | two (unit and group) | 12 unit gates (ICGx8DC), 281 group gates (ICGx4) | final netlist | built |
| SLVT share | <= 35 % | 4.8 % of 105,521 cells | `scripts/slvt_share.tcl` | met |
| Flops behind clock gates | >= 90 % | 98.7 % (14,843 of 15,031) | `scripts/gated_flop_share.tcl` | met |
| Idle power / full load | <= 15 % | 14.5 % at TT (estimate) | `scripts/power_ratio.py` | met |
| Partial-load power / full load | <= 45 % | 41.2 % at TT (estimate) | `scripts/power_ratio.py` | met |
| Full-load power | reported | 62.77 mW at TT, 49.71 mW of it the macros' stated power (estimate) | `signoff run` | reported |
| Utilization | 54 % | 54.60 % at the floorplan, 56.34 % placed | `scripts/floorplan_check.py` | met |
| Outline | 1.25:1 | die 240.786 x 193.050 um, core 239.706 x 191.970 um (1.249:1) since commit 3e766b7 | `flow/outline.mk` | fixed |
| Static IR drop | <= 3 % per rail | 1.31 % on VDD, 1.18 % on VSS (estimate, macro powers as specified) | `signoff run` | met |
| Routing layers | M1 to M7, M8 and M9 for power | detailed routing on M2 to M7 converged with no violation after seven passes (1 h 54 min at 15 threads); 0 nets above M7 | router's count, `signoff run` | met |
| DRC and LVS | clean | DRC passes (258 rules), LVS passes, 0 of 106,356 nets open | `signoff run` | met |
| Run time | `make signoff` within 6 h | about 4 h 30 min as the sum of R11's stages; not shown by one run from a clean clone | R11's stage times | not shown |
| Scan | 16 balanced chains at 100 MHz | 16 chains of 939 to 940 flops, shift simulation passes on the final netlist | `scripts/scan_shift.py` | met |
| Reset | no control output unknown after reset | passes | `make reset-four-state` | met |
| Cells | about 50,000 (ceiling 100,000) | 101,591 at synthesis, 105,521 placed and routed | `signoff run` | over the estimate |
| Coverage | 90 % lines and branches | 99.87 % lines, 98.99 % branches | `signoff run` coverage | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 in R11's draw; 27 of 30, 19 of 20 by `make mutants` (commit 7bc88b6) | `signoff run`; `make mutants` | met |
| Bench | every run passes | 16 of 16 bench items; gate-level simulation 24 of 24 | `signoff run` | met |
| `make signoff` exit status | 0 only on SIGNOFF PASS | 0 after SIGNOFF PASS and own checks PASS (at a815bdb, before commit 7516f78: 0 after SIGNOFF OPEN) | R11's log | met |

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

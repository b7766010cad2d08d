# polar_decoder

`polar_decoder` is the PDCCH polar list decoder of a 5G handset modem: mother codes of N = 32 to 512, an
eight-path successive-cancellation list decoder with four processing elements per path, and the
distributed CRC24C of the DCI checked in line. It is hardened as one flat ASAP7 block at 850 MHz with
eight SRAM macros, OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and clock hooks.

![Placed block](runs/placed.png)

The picture is run R1 after global routing (cells, clock tree and hold buffers placed; wires and
layers M5 and above not drawn): channel buffers at the west corners, the four stage macros in two
columns, the table at the north edge and the partial-sum register file at the south edge.

## Status

The block is **not signed off**, and no `make signoff` run has reached a verdict yet. RTL is frozen at
commit 5519c1c (see below). Run R2 took commit 73361c3 from a clean clone and an empty build folder
through scan, the clock tree and global routing with no overflow and timing met on the flow's own
estimates. Its first pass of detailed routing ended with 45,547 violations (R1: 65,537), and the second
pass was too slow to finish with a sign-off run in the time left, so it was stopped. There is no GDS yet.
Every open item stands in `signoff/pending`. Since R2, the scan chains are stitched again after the tree
(commit 17dad6f, runs E4 and R3), which cut the tree's hold buffers from 14,943 to 5,980; no detailed route
has been run with that change.

RTL freeze: the RTL of commit 5519c1c (files in `rtl/`) is frozen. From here on an RTL change needs a
reason from a report, a review or a failing test. At freeze the floorplan step counted 14,344 um2 of
scan-inserted standard cells and 10,273 um2 of macros, which gives a core of 238.626 x 190.890 um at
54 % and 1.25:1 (`flow/outline.mk`). Run R1 was placed on the earlier outline, 237.276 x 189.810 um.

Known gaps:

- Detailed routing does not converge in the time of a run: R2's first pass took 61 to 68 minutes and
  left 45,547 violations, most of them M2 end-of-line keep-outs, and its second pass reached 30 % in 29 minutes at twelve threads.
  The next run carries the re-stitched chains (9,658 fewer cells at global routing, run R3).
- The core clock tree misses both targets at SS on placement estimates (run R2 after global routing:
  insertion 387.6 ps against 350, skew 103.8 ps against 80); the macro clock pins arrive last.
- Only the register-group clock gates are built. With the tree in the netlist, idle power is 24.8 % and
  partial-load power 48.1 % of full load (R1, estimates), both over their limits, because the tree above
  the group gates runs at idle. Unit gates were built and tested on branch `unit-gates` (run E5), but the
  tree builder then delayed every register to the deepest branch (insertion 527.6 ps at SS) and global
  routing overflowed, so they are not merged.
- `ELEMENTS_PER_PATH` is accepted but only the value 4 is implemented.
- The synthesized size is about twice the plan's 50,000 cells (`doc/implementation.rst`, Size).
- The reference model's cycle estimate (1,690) counts one cycle per macro read, while the RTL spends three;
  the bench measures 1,734.
- Three of the 30 drawn mutants and two of the 20 control mutants survive: clock-gate enables and a
  write mask whose extra loads change no output, a one-cycle later first output beat, which the interface
  does not time, a ring-node flag that only a second frame during a request would show, which the ring
  rule forbids, and a list-unit hold enable. The bars are met.
- Coverage leaves six branch points: two hold arms reached only with `scan_en` high, ring-node states
  reached only if the master broke the one-request rule, and the short-candidate counter at saturation
  (about 460,000 cycles of stimulus, left out for time).
- The `ties` case reaches metric saturation only in candidates that end early.

## Targets

All figures come from the run named beside them (runs are recorded in `runs/`). R2 is the full pass of
commit 73361c3 (RTL 5519c1c) from a clean clone; it reached the first pass of detailed routing and was
stopped in the second. Its timing is the flow's own, with global-route parasitics, not sign-off's.
Figures that rest on the SRAM models are estimates.

| Target | Requirement | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 850 MHz, OCV | slack >= 0 | +0.6 ps after repair at global routing | R2 | open: not routed, not signed off |
| Hold at SS and FF | slack >= 0 | 8 ps or more after repair at global routing | R2 | open: not routed, not signed off |
| Candidate cycles, N = 512 | <= 2,000 | 1,734 | bench `test=full_load`, commit cbd81a4 | met on RTL |
| Core insertion delay | <= 350 ps | 387.6 ps at SS, 260.0 ps at FF (placement estimates) | R2 at global routing, `scripts/clock_tree.sh` | missed at SS |
| Core skew | <= 80 ps | 103.8 ps at SS, 80.4 ps at FF (placement estimates) | R2 at global routing, `scripts/clock_tree.sh` | missed |
| SLVT share | <= 35 % | 2.2 % of cells at global routing | R2, `scripts/slvt_share.tcl` | met so far |
| Flops behind clock gates | >= 90 % | 98.8 % at global routing | R2, `scripts/gated_flop_share.tcl` | met so far |
| Idle power / full load | <= 15 % | 24.8 % with the tree, placement estimates (7.5 % before the tree) | R1 at global routing, `scripts/power_ratio.py` | missed |
| Partial-load power / full load | <= 45 % | 48.1 % with the tree, placement estimates (36.0 % before the tree) | R1 at global routing, `scripts/power_ratio.py` | missed |
| Utilization | 54 % | 54.0 % at the floorplan of R2 on the freeze outline | `flow/scripts/outline.tcl`, R2 | outline fixed at freeze |
| Outline | 1.25:1 | core 238.626 x 190.890 um at freeze | `flow/outline.mk` | fixed |
| Static IR drop | <= 3 % per rail | 1.75 % on VDD at SS (estimate, macro powers as specified) | flow analysis session on P2 | not judged by sign-off yet |
| Routing layers | M1 to M7, M8 and M9 for power | global route on M2 to M7, no overflow; clock nets on M4 to M7; 45,547 violations after the first detailed pass | R2 | detailed routing not converged |
| Scan | 16 balanced chains at 100 MHz | 16 chains of 938 to 939 flops, shift simulation passes at 100 MHz | R1 and R3 at global routing, `scripts/scan_shift.py` | not yet on a final netlist |
| Reset | no control output unknown after reset | passes | `make reset-four-state`, commit 7b5c482 | met on RTL |
| Cells | about 50,000 (ceiling 100,000) | 101,450 at synthesis; 115,818 at global routing in R2, 106,160 with re-stitched chains in R3 | R2, R3 | over the estimate |
| Coverage | 90 % lines and branches | 99.9 % lines, 98.9 % branches | `make coverage`, commit cbd81a4 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make mutants`, commit cbd81a4 | met |
| Bench | every run passes | 12 of 12 | `make bench`, commit cbd81a4 | met |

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
| `make signoff` | the block to GDS, the whole `signoff run`, then the project's own checks (`make own-checks`) |
| `make picture`, `make picture-routed` | layout pictures of the placed and the routed block |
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
| `doc/` | specification, interface, decoding rules, implementation plan, design review |
| `runs/` | run table, run records, layout picture |

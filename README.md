# polar_decoder

`polar_decoder` is the PDCCH polar list decoder of a 5G handset modem: mother codes of N = 32 to 512, an
eight-path successive-cancellation list decoder with four processing elements per path, and the
distributed CRC24C of the DCI checked in line. It is hardened as one flat ASAP7 block at 850 MHz with
eight SRAM macros, OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and clock hooks.

![Routed block](runs/routed.png)

The picture is run R5 after detailed routing and fill, drawn without M8, M9 and their vias. The
placed view of run R1 is `runs/placed.png`.

## Status

The block is **not signed off**. Run R5 took commit be7ff21 from a clean clone and an empty build
folder through one `make signoff`: scan, the clock tree, global routing with no overflow, one pass of
detailed routing, GDS, the whole `signoff run` in both modes (func and shift) and the own checks. The
verdict was SIGNOFF FAIL. Fourteen checks failed only on their own rows in `signoff/pending`, which
had been written before a routed database existed and had nothing left to fail. Those rows are
removed. A second `signoff run` on R5's database with the pending list of commit d120658 then read
SIGNOFF OPEN: 23 checks passed, and routing, DRC, LVS, slack, clocks and electrical stay open on
their pending rows. The misses are in routing, DRC, LVS (shorts), slack, clock slew and
electrical checks, and in the project's insertion, skew and power-ratio targets
(`runs/r5_first_verdict.rst`). `runs/signoff.csv` holds the figures that R5's `signoff run --record`
wrote.

RTL freeze: the RTL of commit 5519c1c (files in `rtl/`) is frozen. From here on an RTL change needs a
reason from a report, a review or a failing test. At freeze the floorplan step counted 14,344 um2 of
scan-inserted standard cells and 10,273 um2 of macros, which gives a core of 238.626 x 190.890 um at
54 % and 1.25:1 (`flow/outline.mk`). Run R1 was placed on the earlier outline, 237.276 x 189.810 um.

Known gaps:

- Detailed routing is capped at one pass (`DETAILED_ROUTE_END_ITERATION = 0` in `flow/config.mk`),
  because R2's second pass was too slow to leave time for a sign-off run. R5's routed database keeps
  29,954 router violations, 13,599 of them M2 end-of-line keep-outs, and the GDS has 1,543 traced
  shorts and 1,327 DRC markers on the windows checked.
- Timing on extracted parasitics misses setup by 35.2 ps at SS (134 endpoints) and hold by 0.3 ps at FF
  in func mode. In shift mode 76 ring-to-core data paths miss hold by up to 119.5 ps, because the
  flow repairs with the func SDC only. There is no ECO stage on the routed database yet.
- 36 pins exceed the 0.32 ns slew limit at SS, 11 clock pins of the core reset synchronizers exceed the
  60 ps clock slew at TT, and 9 scan ports meet logic without a buffer.
- The core clock tree misses both targets at SS on extracted parasitics (R5: insertion 361.8 ps against
  350, skew 87.5 ps against 80); at FF it meets both. Three macro clock pins and the core reset
  synchronizers arrive last.
- Only the register-group clock gates are built. Idle power is 24.7 % and partial-load power 47.9 % of
  full load (R5, estimates), both over their limits, because the tree above the group gates runs at
  idle. Unit gates were built and tested on branch `unit-gates` (run E5), but the tree builder then
  delayed every register to the deepest branch (insertion 527.6 ps at SS) and global routing
  overflowed, so they are not merged. An own trunk with the unit gates at a hub and balanced branches
  (run E6, branch `next`, tree step only) reached 327.3 to 362.5 ps at SS with 35.3 ps of skew on
  placement estimates, 12.5 ps over the insertion target, before repair or routing.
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

All figures come from the run named beside them (runs are recorded in `runs/`). R5 is the whole
`make signoff` of commit be7ff21 (RTL 5519c1c) from a clean clone; its slack, clock and electrical
figures are sign-off's, on extracted parasitics. Figures that rest on the SRAM models are estimates.

| Target | Requirement | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 850 MHz, OCV | slack >= 0 | -35.2 ps, 134 endpoints, TNS -1.011 ns | R5, `signoff run` | missed |
| Hold at SS and FF | slack >= 0 | func: -0.3 ps at FF (1 endpoint); shift: -119.5 ps at SS (76 endpoints) | R5, `signoff run` | missed |
| Candidate cycles, N = 512 | <= 2,000 | 1,734 | R5, `signoff run` bench `test=full_load` | met |
| Core insertion delay | <= 350 ps | 361.8 ps at SS, 243.9 ps at FF (extracted) | R5, `scripts/clock_tree.sh` | missed at SS |
| Core skew | <= 80 ps | 87.5 ps at SS, 70.5 ps at FF (extracted); sign-off reads 82.3 ps | R5, `scripts/clock_tree.sh` | missed at SS |
| SLVT share | <= 35 % | 2.3 % of cells | R5, `scripts/slvt_share.tcl` | met |
| Flops behind clock gates | >= 90 % | 98.8 % | R5, `scripts/gated_flop_share.tcl` | met |
| Idle power / full load | <= 15 % | 24.7 % (estimate) | R5, `scripts/power_ratio.py` | missed |
| Partial-load power / full load | <= 45 % | 47.9 % (estimate) | R5, `scripts/power_ratio.py` | missed |
| Full-load power | reported | 61.74 mW, 49.70 mW of it the macros' stated power (estimate) | R5, `signoff run` | reported |
| Utilization | 54 % | 54.02 % at the floorplan, 55.53 % placed | R5, `scripts/floorplan_check.py` | met |
| Outline | 1.25:1 | core 238.626 x 190.890 um | `flow/outline.mk` | fixed |
| Static IR drop | <= 3 % per rail | 1.31 % (estimate, macro powers as specified) | R5, `signoff run` | met |
| Routing layers | M1 to M7, M8 and M9 for power | one detailed-routing pass on M2 to M7, 29,954 violations | R5 | missed: not converged |
| DRC and LVS | clean | 1,327 DRC markers (100 of 500 windows), 1,543 shorts | R5, `signoff run` | missed |
| Scan | 16 balanced chains at 100 MHz | 16 chains of 938 to 939 flops, shift simulation passes on the final netlist | R5, `scripts/scan_shift.py` | met |
| Reset | no control output unknown after reset | passes | R5, `make reset-four-state` | met |
| Cells | about 50,000 (ceiling 100,000) | 101,442 at synthesis, 106,160 routed | R5 | over the estimate |
| Coverage | 90 % lines and branches | 99.9 % lines, 98.9 % branches | `make coverage`, commit cbd81a4; R5 coverage check passed | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make mutants`, commit cbd81a4; R5 mutants check passed | met |
| Bench | every run passes | 16 of 16 bench items | R5, `signoff run` | met |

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

# polar_decoder

`polar_decoder` is the PDCCH polar list decoder of a 5G handset modem: mother codes of N = 32 to 512, an
eight-path successive-cancellation list decoder with four processing elements per path, and the
distributed CRC24C of the DCI checked in line. It is hardened as one flat ASAP7 block at 850 MHz with
eight SRAM macros, OpenROAD-flow-scripts and the project's own floorplan, power-grid, scan and clock hooks.

![Placed block](runs/placed.png)

The picture is the placed block of run P3 (see `runs/runs.rst`): channel buffers at the west corners,
the four stage macros in two columns, the table at the north edge and the partial-sum register file at
the south edge.

## Status

The block is **not signed off**. This is the trial netlist: the full-size RTL passes its testbench and
mutant bars, and the flow reaches detailed placement with setup within 4 ps at the slow corner. Clock
tree, routing, GDS and the whole sign-off run are the next milestone. Every open item stands in
`signoff/pending`, and no `make signoff` run has been made yet.

Known gaps:

- `ELEMENTS_PER_PATH` is accepted but only the value 4 is implemented.
- The synthesized size is about twice the plan's 50,000 cells (`doc/implementation.rst`, Size).
- The reference model's cycle estimate (1,690) counts one cycle per macro read, while the RTL spends three;
  the bench measures 1,734.
- Two list-unit files do not parse in Icarus, which the four-state reset check will need.
- The first tree trial (run E2) needed 11,524 hold buffers and still missed hold by 50 ps.
- Four of the 30 drawn mutants survive: three clock-gate enables whose extra loads change no output, and
  one that delays the first output beat by a cycle, which the interface does not time. The bar is met
  with no margin.
- The `ties` case reaches metric saturation only in candidates that end early.

## Targets

All figures come from the run named beside them (runs are recorded in `runs/`). P3 is the flow run of
commit 60224de through detailed placement; its timing is before the clock tree, with ideal clocks.
Figures that rest on the SRAM models are estimates.

| Target | Requirement | Measured | Source | Status |
|---|---|---|---|---|
| Setup at SS, 850 MHz, OCV | slack >= 0 | -3.6 ps placed, before the tree | P3, `make flow-report` | open: no tree or routing yet |
| Hold at SS and FF | slack >= 0 | -15.0 ps at FF with ideal clocks | P3 | open: repaired after the tree |
| Candidate cycles, N = 512 | <= 2,000 | 1,734 | bench `test=full_load`, commit 60224de | met on RTL |
| Core insertion delay | <= 350 ps | not measured | | open: no tree yet |
| Core skew | <= 80 ps | not measured | | open: no tree yet |
| SLVT share | <= 35 % | 17.8 % of cells, placed | P3, `scripts/slvt_share.tcl` | met so far, repair after the tree to come |
| Flops behind clock gates | >= 90 % | 99.3 % in the core, 96.7 % in the periphery, counted in the RTL | RTL synthesis counts | not yet measured on the netlist |
| Idle power / full load | <= 15 % | 12 % (estimate from the model's cycle counts) | `doc/specification.rst`, Power ratios | not measured on a netlist |
| Partial-load power / full load | <= 45 % | 39.5 % (estimate from the model's cycle counts) | `doc/specification.rst`, Power ratios | not measured on a netlist |
| Utilization | 54 % | 54.2 % at the floorplan, 53.8 % placed | P3, `scripts/floorplan_check.py` | met |
| Outline | 1.25:1 | core 237.28 x 189.81 um | P3 | met |
| Static IR drop | <= 3 % per rail | 1.75 % on VDD at SS (estimate, macro powers as specified) | flow analysis session on P2 | not judged by sign-off yet |
| Routing layers | M1 to M7, M8 and M9 for power | set in the flow, supply pins on M9 | `scripts/floorplan_check.py` | not routed yet |
| Scan | 16 balanced chains at 100 MHz | 16 chains of 938 to 939 flops | P3 | no shift simulation yet |
| Cells | about 50,000 (ceiling 100,000) | 98,467 at synthesis | P3 | over the estimate, under the ceiling |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `make mutants`, commit 28db7b9 | met |
| Bench | every run passes | 12 of 12 | `make bench`, commit 60224de | met |

## Using it

| Command | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the model's self-test |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the bench and the mutant bars |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow, each from the first stage whose inputs changed |
| `make flow-report` | slack by corner, cells by unit, utilization of the placed design |
| `make early` | `signoff run --early` on the globally placed database |
| `make check-floorplan` | holds the placed design and flow settings to the floorplan and scan targets |
| `make picture` | `runs/placed.png` from the placed database |
| `make ci` | what `.ci/run` runs |

Build products go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF
PASS counts as signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its
built-in `read_slang`, OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`) and Python 3 with
numpy.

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

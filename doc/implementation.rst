Implementation plan
===================

The block is hardened flat in ASAP7 with OpenROAD-flow-scripts and the
project's own hooks under ``flow/``, at four processing elements per path.
Figures measured by a run name that run in ``runs/``. The block is signed
off on run R11 (the mended RTL of commit adccc34, routed with the flow files
of commit 821a31e, ECO step and sign-off at commits eded2ba and 5e20a11). What chip
integration needs from the block is collected in ``doc/integration.rst``.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Setup / hold uncertainty
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - 35 ps / 8 ps
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``
     - 10 ns, same tester edge as ``core_clk``
     - 35 ps / 8 ps

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5 % OCV derates on cells and nets, early and late. The macros have
a typical view only, so their own arcs get 10 % instead, and every path
through a macro is an estimate.

Port budgets count from the mean clock arrival at the registers, as the
limits require. What is left inside the block at the slow corner:

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Left inside (1,176 ps less outside and 35 ps)
     - Consequence
   * - LLR input
     - 530 ps
     - 611 ps
     - inputs go straight into the skid buffer flops, ``llr_in_ready`` from a flop
   * - DCI output
     - 590 ps
     - 551 ps
     - outputs from flops, ``dci_out_ready`` steers one level of muxing
   * - Register ring
     - 2,000 ps of 5,000
     - 2,965 ps
     - no pressure

The two clocks cross only through the ring handshake, whose request and
acknowledge pass two-stage synchronizers and whose data is held while the
other side samples it. The SDC bounds those paths with ``set_max_delay
-ignore_clock_latency`` of one ``core_clk`` period and removes their hold
check, so that the held data settles before the synchronized strobe that
qualifies it.

Cycle-level margins inside the core:

* The stage macros have 218 ps clock-to-output and 50 ps setup. Their read
  data is registered before the crossbar and element array, so a macro read
  path has about 860 ps for routing over the 40 um band between the columns.
* The list decision has three cycles: children metrics and the 120 compares,
  then ranks and slot assignment, then the writes into pointers, syndromes,
  decision bits and partial sums. Each stage fits one period at SS.

Floorplan
---------

The outline is set once from the scan-inserted netlist, so that standard
cells plus macros fill 54 % of the core at a width-to-height ratio of 1.25.
At RTL freeze (RTL of commit 5519c1c) the floorplan step of run R1 counted
14,344 um2 of scan-inserted standard cells and 10,273 um2 of macros, which
gives a core of 238.626 x 190.890 um (54.04 %) in a die of 240.786 x
193.050 um. ``flow/outline.mk`` holds it, written by
``flow/scripts/outline.tcl``. Run R1 itself was placed on the earlier
outline of the trial netlist, 237.276 x 189.810 um, where the same cells
fill 54.7 %. With the unit clock gates added after freeze, the same outline
holds 53.82 % at the floorplan and 55.16 % placed (run R6).

The cells grew after freeze, mostly because synthesis leaves out six
access-hostile cell families (run E10), to about 14,850 um2 with the mended
RTL of commit adccc34, which filled 55.16 % of the frozen core. The die area
is held by the limits, so the core now reaches two rows (0.54 um) from the die
edge instead of four: 239.706 x 191.970 um, 1.249:1, where the same cells fill
54.60 % at the floorplan (commit 3e766b7). The macros take 10,273 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram7_64x256
     - 6
     - 33.25 x 46.80
     - 9,336.6
   * - fakeram_256x64
     - 1
     - 16.72 x 42.00
     - 702.2
   * - fakeregfile_64x64
     - 1
     - 8.36 x 28.00
     - 234.1

Macro placement follows the data flow:

* ``u_chan_lo`` and ``u_chan_hi`` sit flush in the north-west and south-west
  corners, mirrored so that their pins face east. The LLR input pins use the
  west edge between them, with the loader behind.
* The four stage macros stand in two columns, flush with the north and south
  edges, the 256-LLR stage at the north and the 128-LLR stage at the south.
  The ``_lo`` halves form the west column, mirrored with pins east, and the
  ``_hi`` halves the east column with pins west. Each stage computation reads
  a facing pair across the band between the columns, where the element array
  and stage registers sit.
* The middle band holds the list unit, syndromes and decision store east of
  the array, and the output unit at the east edge.
* ``u_table`` sits at the north edge beside the ring node and ``u_psum`` at
  the south edge under the element array.
* Every macro pin edge keeps a channel of about 8 um for hold buffers. No
  macro is rotated, because their pins are on M4.

Pins follow the neighbours: LLR input west between the channel macros, DCI
output east, the ring north-east beside the table, scan north over the band
between the stage columns, ``core_clk`` at the middle of the south edge with
``core_rst_n`` beside it. ``flow/scripts/pins.tcl`` sets each group's region
from the placed macros, and the pin placer puts the pins inside it on M4
(west and east) and M5 (north and south).

Power grid
----------

M1 and M2 carry the rails. Straps on M5 to M7 are sized from the 3 % static
drop limit with the macro powers of the requirements (4.0 mW for each 64 x 256,
2.5 mW for the 256 x 64 and 1.5 mW for the 64 x 64). A mesh on M8 and M9 sits
above, and its M9 straps are the block's supply pins. Macros join the grid
from M5 straps over their M4 rails, at three times the core strap density,
because with the core straps alone ``u_psum`` had the worst drop. Signals
route on M2 to M7.

Sign-off's static analysis of run R6, with ideal supplies at the 11 VDD and
11 VSS straps and the macro powers above, read 1.31 % on VDD and 1.18 % on
VSS, both worst at ``u_psum``. This is an estimate, because the macro powers
are stated rather than modelled.

Clock tree
----------

Clock gates are ICG cells behind ``clock_gate``, with the test enable on
``scan_en``. There are two levels. Twelve unit gates sit near the root, and
269 of the 281 register-group gates sit behind them. Every enable comes
straight from a flop, and ``clock_gate`` ORs it with the domain's
synchronized reset, so gates of both levels are open during reset and during
shift.

A group gate drives 13 to 81 flops on the synthesized netlist of run R6. All
but one stay within the 64 flops of the architecture. The exception is
``u_core.u_controller`` gate ``g_control[2]`` with 81 flops.

The first six unit gates were added after the RTL freeze (branch
``unit-gates``, run E5), because run R5, with group gates only, read an idle
power of 24.7 % of full load against 15 %. Run R6 read 16.5 % with them, and
run R8 17.7 % (estimates). In R8 the 65 ``core_clk`` group gates on the root
clock took every clock edge at idle, and so did the gate tap's tree of 15
buffers that fed them, which alone took 0.420 mW of the 2.401 mW at idle
(run E12, estimate). Six more unit gates now cover the units that had none:
the partial sums, the decode controller, the information queue, the path
pointers, the CRC syndromes and the channel buffer. Run R11, the first
routed run with them, read 14.5 % (estimate).

A unit gate's enable is a flop of its own on the root clock. Its input is the
OR of the inputs of the group enables below, so it is set in every cycle in
which a group gate of the unit opens. Where a group enable is a flop of
another unit, that unit's next-cycle signal is used: ``begin_next`` and
``step_next`` from the decode controller, and ``config_write_next`` from the
core registers. Where the input of a group enable is already a flop, it is
used as it is: ``saved_read`` and ``chan_rd_valid`` of the controller for the
partial sums and the channel buffer, and the queue's own ``request_valid``
for its order and entry gates. The group enable flops and the other ungated
flops of a unit stay on the root clock. An assertion in each unit fails when
a group enable is set while its unit enable is not. These are immediate
assertions in a clocked process, because Icarus, which runs the four-state
reset check, does not support concurrent ones.

.. list-table:: Unit gates, with group gates and flops counted on the synthesized netlist of run R8
   :header-rows: 1

   * - Unit gate
     - Enable input
     - Group gates
     - Flops behind them
   * - ``u_core.u_array_gate``, element array and stage memory registers
     - ``running_next`` and the macro reads
     - 17
     - 952
   * - ``u_core.u_stages.u_unit_gate``
     - ``running_next`` and ``write_next``
     - 131
     - 7,248
   * - ``u_core.u_list.u_unit_gate``
     - start, step, L1 and state enables
     - 10
     - 495
   * - ``u_core.u_decisions.u_unit_gate``
     - ``update_payload_next``
     - 24
     - 1,120
   * - ``u_loader.u_unit_gate``
     - ``active_next`` and ``config_write_next``
     - 20
     - 824
   * - ``u_output.u_unit_gate``
     - ``next_active``
     - 10
     - 479
   * - ``u_core.u_sums.u_unit_gate``
     - ``begin_next``, ``update_next``, ``running_next`` and ``saved_read``
     - 19
     - 1,144
   * - ``u_core.u_controller.u_unit_gate``
     - next state not idle, ``check_read`` and the result load
     - 17
     - 999
   * - ``u_core.u_controller.u_queue.u_unit_gate``
     - ``active_next`` (decoding in the next cycle) and ``request_valid``
     - 6
     - 254
   * - ``u_core.u_pointers.u_unit_gate``
     - ``update_info_next``, the first chunk of ``compute_next``, and
       ``running_next``
     - 5
     - 280
   * - ``u_core.u_syndromes.u_unit_gate``
     - ``begin_next`` and ``update_payload_next``
     - 4
     - 192
   * - ``u_channel.u_unit_gate``, read word pair
     - ``chan_rd_valid``
     - 6
     - 384
   * - total
     -
     - 269
     - 14,371

The last six unit gates are in the RTL only. Their rows count the group
gates and flops that sat on the root clock in R8.

The element array has one group gate of its own, so its unit gate also feeds
the write-word and read-word gates of the stage memories, which sit in the
same band. The list unit and the decision store have a gate each, because
payload updates are rarer than list steps. The information queue has a gate
of its own rather than sitting behind the controller's. Its ``request_valid``
and ``table_read`` sit behind the queue's control gate and hold their values
once decoding stops. A decode that ended in a cycle that issued a table read
would therefore keep the queue's unit gate and one load gate open, and the
table macro enabled, until the next candidate starts. Behind the
controller's gate it would keep the controller's gates open at idle as well.
The bench does not reach that case, and no check rules it out.

In an RTL simulation of the bench, with a probe outside the repository, each
of the twelve unit enables is 0 at every core clock edge of the idle window
of ``doc/power.rst``.

Of the 281 group gates, 12 stay on the root clocks:

* the loader's four skid-buffer gates, whose entries wait open for a beat in
  every idle cycle, so that a unit gate above them would never close at idle,
* the core registers' four gates (request copy and held response), which
  open only on a ring request. A unit gate of the same form would fit them,
  set when the request state machine's next state is ``CAPTURE`` or
  ``RESPOND``, but none has been added,
* the four ``ring_clk`` gates of the ring node.

``clock_trunk.tcl`` and ``clock_balance.tcl`` place the twelve unit gates in
two rows of six, two cell rows above and below the hub at a 4 um pitch. The
trunk step stops on any other count (FLW 961). Since commit bd72fd9 two hub
buffers, one cell row apart at the core centre and both fed by the port
buffer, each drive one row of six. With one hub for all twelve (trial T29 of
run R9's record) the hub drove 71 fF of gate pins with 57.6 ps of slew and
took 46.6 ps, against 35.1 and 40.1 ps for six gates in R9, and the
balancing target was 336.4 ps; with two hubs (trial T30) it was 329.5 ps,
against R9's 319.2 ps (placement estimates at SS). R11 routed it with a
target of 340.3 ps.

The tree builder moves the unit gates to the centres of their trees' sinks,
and the balancing hook moves them back, but only gates still on a hub's net.
On R11's placement the builder's wire repair had put three buffers ahead of
all six north gates, and the target rose to 366.3 ps. Since commit 821a31e the
builder runs without its wire repair, the hook stops on fewer than twelve
gates on the hubs' nets (FLW 986), and ``repair_clock_nets`` runs once the
gates are back. On the same placement the target is 340.3 ps (trial T31 and
R11's tree stage).

The insertion budget at SS is 260 ps for the trunk and leaf buffers, 35 ps for
a unit gate, 45 ps for the group gate and 10 ps of margin, within the 350 ps
target. The one-level tree of run R1 reached 382.0 ps at SS, so the second
level must be paid for in the trunk.

Left to itself, the tree builder delayed every one-gate and ungated branch
past the two-gate branches, and left the unit gates by their enable flops
(run R4: 383.6 to 527.6 ps at SS, run E6). The core clock therefore gets a
trunk of its own before the tree (``clock_trunk.tcl``): a BUFx24 at the port
drives the hub BUFx24s at the core centre; the hubs drive the unit gates
(ICGx8DC, moved beside them) and two BUFx16f taps, one for the group gates on
the root clock and one for the ungated registers. Every group gate moves to
the centre of its registers, or to the register nearest that centre when it
lies over a macro, and takes the SLVT ICGx4 rather than the RTL's ICGx4DC:
the same function and drive with 2.35 fF on the clock pin instead of 6.38 fF
(run E12: with the ICGx4DC the 281 gates put 1.8 pF on their leaves, and a
leaf of 17 pair gates took 110.5 fF). On R8's placement the change took the
balancing target from 342.4 to 319.2 ps and the tree stage's setup repair
from 4,576 to 774 s (trials T22 and T23). The tree builder then builds each
tap net and each gated net on its own (``-clk_nets``), with SLVT BUFx12f and
BUFx16f.

The tree builder ends a branch when a sub-region holds 15 sinks or fewer,
whatever their pin load and whatever lies between them. After it,
``clock_leaves.tcl`` splits every leaf net, by cloning its buffer on the same
input net, until each part spans at most 55 um (width plus height), carries
at most 45 fF of pin load and has no macro inside its sinks' box, and moves a
leaf buffer that the legalizer left more than 8 um from its sinks to them. The
trunk's three nets take the tree's non-default rule. On R8's extracted block
114 register clock pins on 13 leaves were over the 60 ps slew limit (169.65 ps
at worst); on trial T22's global routes 5 were (65.3 ps), against 128
(162.9 ps) on R8's own global routes (run E12).

After the tree (``post_cts.tcl``) the macros' clock pins join the register
tree. The tree builder starts each tap's tree with a buffer of the tap's size
beside it, so ``clock_balance.tcl`` takes the taps out and feeds those buffers
from the hub (one stage less on the latest branch: run E6, trial T9). The
gate tap's buffer is fed from the trunk's port buffer beside the hub
instead, one more stage less while its branch was the latest (run E8, trial
T16: the target fell from 373.1 to 342.8 ps on run R7's placement); since the
twelve unit gates its branch holds eight group gates and takes delay. The
buffers stand where ``clock_trunk.tcl`` placed the taps, 6 um east and west of
the hub, not where the tree builder moved the taps: in trial T28 the gate
tap had moved to its eight gates in the north-west, the port buffer's net ran
60 um past the hub to its buffer, the hub's input saw 131 ps of slew, and the
target rose to 364.5 ps (T29 with the fix: 336.4 ps). It then
puts BUFx2 SLVT delay buffers ahead of every branch that ends early: once
ahead of a unit gate or tap where all the branches below need it, else ahead
of the group gate, the register leaf or the macro clock buffer. The target is
the latest sink before any delay is added, at SS on placement estimates. The
ring clock's tree gets delay at its root up to 40 ps under that target, so
that the shift-mode paths between the two clocks, which the tester clocks
from one edge, need few hold buffers. The ring clock is asynchronous to the
core clock in functional mode, and its port budgets follow its mean arrival.

Each delay chain goes to the nearest 5 um bin within 30 um of its branch
that cells fill to less than 80 %, never to a bin across a macro from the
branch, and each pass is legalized before the next one measures. A chain
behind a clock gate stands beside the gate's loads, so that the gate, not
the chain's last BUFx2, drives the wire to them (run R8: 55 to 73 um from the
unit gates at the hub, 68 and 74 ps of slew; trial T23: the table macro's
chain on both sides of the macro, its clock at 463.4 ps on global routes). In run R7 the chain ahead of the table macro's clock
buffer sat in the packed channel beside the macro, the tree stage's final
legalization spread it 30 um across the channel, and the macro's clock came
at 429.7 ps against a target of 373.1 ps on placement estimates (569 ps
extracted, and hold -100.5 ps at the macro's inputs, run R7b). With the
change, on the same placement every macro clock came at 323.8 to 338.4 ps
against a target of 342.8 ps (run E11, trial T19). In run R6 the balancing added 531 delay buffers in five passes to a target
of 349.3 ps, and 5 at the ring clock's root. Those five took the ring clock's
latest sink from 133.1 ps to 219.9 ps at SS (placement estimates, the second
figure after the tree step's repair), about 17 ps a buffer in a chain at the
port against the 30.7 ps that the balancing had measured on loaded branches.
The ring tree therefore ended 129 ps under the target rather than 40 ps.

Timing repair then runs twice: with the functional SDC, and with the shift
SDC for hold alone, since the functional SDC has no hold check between the
two clocks (run R5 missed shift-mode hold by 119.5 ps on 76 ring-to-core
paths). The shift-mode repair leaves ``scan_en`` free rather than at 1,
because with the enable held OpenSTA passes no clock edge through the clock
gates and the gated ring registers go untimed (run R6 saw 2 of the 76 paths
that sign-off failed). Run R8 ran this change (commit a688a84), but its shift
view still held the functional 1,176 ps maximum delays between the clocks,
against which the repair kept a -81.3 ps hold miss to protect a false setup
miss; those maximum delays now go with the hold exceptions (commit 6b5b6ff,
routed in R9 and later runs). The functional SDC is read back afterwards.

At the end of the global-route stage, ``post_grt.tcl`` reads the stage's
database again with fresh global-route parasitics and repairs setup (when
negative), hold and slew again, each pass ending with legalization and
incremental routing, for up to three passes. The stage's own repair had
reported hold at +8.0 ps in run R8, while its database read -43.3 ps at FF
and 78 slew violations on its own routes, which sign-off's extraction then
confirmed (-38.8 ps, 101 pins): the hold buffers load nets that the slew
repair had left, and legalization moves cells by up to 26.5 um. In trial
T22 the hook took hold from -9.7 to +8.1 ps and the slew violations from 32
to 3; in trial T25, with the tree of commit 41da766, the stage left setup at
+16.3 ps, hold at +7.9 ps and no slew violation, and the core clock on its
routes at 290 to 356.5 ps at SS (run E12).

Repair aims past the limits, because extracted parasitics came out slower
than the global-route estimates (run R5): setup to 25 ps of slack, slew and
capacitance to 20 % and 10 % under their limits, and hold to 8 ps. On run
R7b's routed block, over the 3,357 input pins whose extracted slew was
200 ps or more and whose placement estimate was 100 ps or more, the
extracted slew was 1.24 times the estimate at the median, 1.77 times at the
90th percentile and up to 3.3 times (run R7c), so a few long nets still miss
after routing.

The ECO step (``make eco``, inside ``make signoff``) reads the final report's
extraction of the routed block, which sign-off also reads, and repairs setup
and hold in both modes by threshold-voltage swaps alone
(``flow/scripts/eco_vt.tcl``). The kit's RVT, LVT and SLVT forms of a cell
share footprint, pins and wires, so a swap through the timer's
``replace_cell`` keeps every wire and the block needs no router run. A setup
miss gets SLVT cells on its worst path and a hold miss RVT ones; each swap is
the one of the worst path's data cells that most raises the worst slack of
its side, and is kept only if the other side's worst slack stays at its
margin (2 ps) or where it was, and no slew or capacitance violator is added.
The step fails if a side is still negative. The flow places and repairs with
LVT and SLVT only, so RVT's Liberty, LEF and GDS are listed for the ECO step
alone (``ECO_VT`` in ``flow/flow.mk``), and the filler placer fills beside an
RVT cell with RVT fill.

The repairs that add cells (slew, then hold in both modes, then setup by the
resizer's swaps) run only with ``ECO_ADD_CELLS=1``, because they do not land
on this machine. Slew and hold repairs add cells, and the router then works
over the whole block: alone in its own process (``eco_route.tcl``) it grew
to 49.0 GB a fifth of the way through its first pass on R8's block (run R8).
The resizer's own threshold-voltage swap, inside the global router's
incremental mode, took the wires off the cell's nets, and outside it the tool
stopped at the first swap. Slew, and hold misses that a swap cannot mend, must
therefore close before detailed routing, with margins that cover the
extraction. In run R8 they did not (hold -38.8 ps at FF and 101 slew
violators at SS on the routed block). In run R9, with the global-route stage
repairing its own database again, functional hold came to +0.5 ps at FF with
no slew or capacitance violator, and one shift-mode hold endpoint was left at
-27.0 ps at SS, a path that only the tree stage had timed in shift mode; the
global-route stage has repaired shift-mode hold too since commit bd72fd9. On
R11's routed block the ECO step's swaps took setup from -3.4 to +2.2 ps and
hold from -6.6 to +1.6 ps, with one SLVT and eight RVT swaps
(``runs/r11_mended_rtl.rst``).

The project's ``scripts/clock_tree.sh`` reports insertion and skew over every register and macro clock pin, one
corner to a session. After the tree step of run R6 (placement estimates) the
core clock reached 308.2 to 352.4 ps at SS with 44.2 ps of skew, and 214.2 to
253.2 ps at FF with 39.0 ps; the latest sinks sit behind root-clock group
gates, on the branch of the gate tap's first buffer, which sets the target.

On sign-off's extracted parasitics the same tree reads:

.. list-table:: Core clock on the final database of run R6 (``scripts/clock_tree.sh``)
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Target
   * - SS
     - 308.9 to 367.9
     - 59.0
     - insertion missed (350 ps)
   * - TT
     - 247.2 to 294.6
     - 47.5
     - met
   * - FF
     - 211.7 to 259.0
     - 47.3
     - met

The latest sinks at SS are the registers of one leaf of
``u_core.u_memories/write_word_128``, which also breaks the 60 ps clock slew
limit at TT (89.3 ps on 15 pins).

Run R8 read 310.1 to 431.2 ps at SS (skew 121.2 ps) on extracted parasitics,
against 355.5 ps for the balancing target on placement estimates. Its own
global routes already show the late sinks: the routes of the long branches
from the hub to the block's north-east corner (``u_output``,
``u_registers``, the table macro), where the table macro and the ring ports
crowd the channels, come out longer than the placement estimates assume (run
E12). That corner is not fixed. More generally, the balancing reads placement
estimates, which take every clock wire as a straight M5 wire, and on the
block's own global routes branches that it had made equal came apart by up to
71 ps (trial T25: the list unit's decision gate at 333.5 ps, a pair gate of
the stage memory at 262.2 ps, at SS), which the global-route stage's setup
repair then closes (T25: +16.3 ps). Balancing on global routes stopped the
global router in its incremental mode (trial T26, GRT-0183) and, with a
whole new route after each pass, left the tree later (292.8 to 418.4 ps) and
the tree stage 34 min longer (trial T27), so the balancing still reads
placement estimates.


Run R11, with the twelve unit gates at two hubs, read on sign-off's
extraction (``scripts/clock_tree.sh``), with R9 beside it:

.. list-table:: Clocks on the final databases of runs R11 and R9
   :header-rows: 1

   * - Corner
     - Core clock, R11 (ps)
     - Core skew, R11 (ps)
     - Ring clock, R11 (ps)
     - Core clock, R9 (ps)
     - Ring clock, R9 (ps)
   * - SS
     - 287.0 to 343.0
     - 56.0
     - 285.7 to 301.4
     - 273.7 to 333.6
     - 297.2 to 330.2
   * - TT
     - 229.6 to 278.1
     - 48.5
     - 216.3 to 228.7
     - 219.8 to 272.9
     - 227.8 to 259.1
   * - FF
     - 200.5 to 245.6
     - 45.1
     - 178.7 to 189.2
     - 191.9 to 242.2
     - 191.3 to 221.6

The core clock meets 350 ps and 80 ps at every corner, with 7 ps to spare on
insertion at SS. Its latest sink there is a stage register
(``u_core.u_stages/g_read[1].candidate[245]``), against a balancing target of
340.3 ps on placement estimates. In R9 the ring clock's three top nets were
routed round the table macro at about three times their half perimeter,
because the point chosen for the ring's chain lay over the macro
(``runs/r9_tree_routed.rst``). From a point over a macro the crossing test is
now left out, and the cost alone chooses the bin. R11's ring clock reaches
its latest sink 28.8 ps earlier than R9's at SS; its nets were not read.

Routing
-------

Signals route on M2 to M7 and clock nets on M4 to M7. With M5 as the lowest
clock layer the first global route of run R1 overflowed every leaf cluster.
The global router keeps more room on the pin layers (adjustments of 0.70 on
M2, 0.55 on M3, 0.35 on M4 and 0.15 on M5 to M7). In a global-route trial
on run R1's database 0.60 and 0.45 on the first two took M2 demand down by
44 % and M3 by 23 %; on trial T11c's database the present values took it
down by 26 % and 16 % more, with no overflow, and the router's first pass
counted 12 % fewer violations at 60 % of the block (run E8). Every cell has
one site of padding on each side in placement, which cut the router's pin
access from 10:39 to 3:21 min and its first pass from 73 to 61 min (run
E7, trial T11c). Runs R2 to R6 capped detailed routing at one pass, and R6
left 29,596 violations after it, so routing, DRC and LVS stay open. The
router now runs to its default iteration limit. On T11c its first two passes
took 61 and 85 min at 12 threads, and the third had reached 60 % after
40 min when it was stopped. Its memory grows with the routed share of the
block, about equally at 12 and 15 threads (run E8), and peaked at 45.5 GB in
T11c's second pass.

Two other causes were tried on a 40 x 40 um clip of R7's global-routed
database and ruled out (run E9, ``flow/trials/``). The grid's full via array
between the M1 and M2 rails, as in the platform's own grid, puts 3.8 million
V1 shapes in the router's view; a cut every 0.54 um instead left the
router's counts and time as they were. Spreading the cells to a local
density of about 0.50 cut the violations by 2 to 5 % but raised the
router's CPU time by 13 to 22 %, with 8 % more wire. The router's three
full passes follow the wire and the pins of this netlist, so the grid and
the placement density stay as they are.

The pins of a few complex cells are the cause that remained. On R6's router
report, ``AO221x1``, ``OA211x2`` and ``AO32x1`` held 62 % of the M2
end-of-line keep-outs on 9.8 % of the cell area (0.93 markers a cell on
``AO221x1``, against 0.03 on the scan flops). With
``OA222``, ``AO222`` and ``OA33`` they held 48.6 % of the M2 markers (run
E10). Synthesis and repair now leave these six families out (the flow's
don't-use list). On a clip of the placed block that cut the router's
violations by 57 % after its first pass and by 90 % after its second, and
its CPU time by 15 to 17 %, for 3.9 % more cell area at synthesis. Run R8 is
the first whole run with it.

Scan
----

Every flop but the four reset synchronizer flops is a scan flop from the
first placed run (``scan_swap.tcl`` before the floorplan). Sixteen chains of
balanced length are stitched by location after global placement. The
``ring_clk`` flops come first in the order, so only chain 0 passes between
the clocks, from ``ring_clk`` to ``core_clk``, through one lockup latch on
the ring clock. No chain ends on a synchronizer's first stage. Scan pins are
on the north edge, over the band between the stage columns.

Once the tree is built, the chains are stitched again (``scan_restitch.tcl``
in the hook after the tree): each chain keeps its length, the ``ring_clk``
flops stay first, and the flops are ordered by clock gate, then by leaf, then
by location. A link between two clock gates parts near the root, where the
5 % derate on about 200 ps of clock path finds no reconvergence credit, and
such links took about 10,850 hold buffers in run R1. Stitched by gate and
leaf, the tree step of run R3 needed 5,980 hold buffers in all, against
14,943 in run R2 (run E4).

The re-stitch moves chain ends, so a chain port can meet a flop with no
buffer between (nine ports in run R5, which sign-off's port check failed).
Each such port then gets a BUFx4 at its pin (26 ports in run R6).

.. list-table:: Chains of run R6, traced on the final database
   :header-rows: 1

   * - Chains
     - Flops each
     - Content
   * - 0
     - 939
     - 178 ``ring_clk`` flops, the lockup latch, 761 ``core_clk`` flops
   * - 1 to 11
     - 939
     - ``core_clk`` flops
   * - 12 to 15
     - 938
     - ``core_clk`` flops

The stitch places a DLLx1 as the lockup latch. Placement repair resized it
to DLLx2 in run R6, which changes nothing in its function. The scan shift
simulation (``scripts/scan_shift.py``) passes through all 16 chains on the
final netlist of run R6.

Size
----

The planned size is about 100,000 cells and 15,000 flops at four elements per
path. The architecture estimated about 51,700 cells and 13,200 flops, in line
with the requirement's figure of about 50,000 cells. The first synthesis of
the full RTL gave 111,626 cells (run P1), the RTL of run P3 98,467, and the
RTL of run R6, with the unit gates, 100,521 cells and 15,032 flops. The
limits' ceiling is 100,000 planned cells with a synthesis margin of 1.5.

.. list-table:: Standard cells by unit at synthesis, run R6
   :header-rows: 1

   * - Unit
     - Plan
     - Cells
     - Flops
     - Area (um2)
   * - decision store
     - 6,500
     - 19,702
     - 1,122
     - 2,218
   * - partial sums (without ``u_psum``)
     - 4,500
     - 17,985
     - 1,148
     - 2,054
   * - stage registers
     - 16,000
     - 13,423
     - 7,283
     - 2,973
   * - list unit, with metric compare and survivor select
     - 5,000
     - 11,000
     - 499
     - 1,243
   * - element array
     - 9,000
     - 9,178
     - 57
     - 986
   * - loader
     - 3,000
     - 6,708
     - 1,035
     - 821
   * - decode controller, with its information queue
     - 2,000
     - 6,050
     - 1,282
     - 808
   * - path pointers
     - 800
     - 4,736
     - 282
     - 518
   * - stage memory control
     - (in the array)
     - 3,631
     - 907
     - 471
   * - CRC syndromes
     - 1,500
     - 3,312
     - 201
     - 401
   * - channel buffer, output unit, ring node, core registers and top
     - 3,700
     - 4,796
     - 1,216
     - 668
   * - total
     - 51,700
     - 100,521
     - 15,032
     - 13,160

The counts come from the synthesis statistics of run R6 (``synth_stat.txt``
in the flow reports, before scan flops are swapped in). Most of the
difference from the estimate lies in the decision store and the partial
sums, which are three to four times their estimates:

* Each of the 1,120 payload flops of the decision store (140 bits for each of
  eight paths) loads through an 8:1 copy-on-split multiplexer that takes the
  bit of the parent slot, merged with the new decision at its position, and
  has a synchronous-reset gate in front of D.
* Each of the 1,024 codeword flops of the partial sums has a synchronous
  clear (reset or start of a candidate) and the level multiplexer of the leaf
  update. The 504 flops of levels 0 to 5 also carry the copy-on-split
  multiplexer. Level 6 is copied through a slot pointer instead.

ASAP7 has no flop with a synchronous reset or a load enable, so these
functions become AO and OA gates in front of every flop. Without buffers and
flops, the decision store holds about 13 logic cells per flop and the partial
sums about 14, most of them in these multiplexers and gates. The two units
also hold 3,537 and 2,174 buffers, which synthesis adds on high-fanout nets
such as the parent selects that reach every bit of a path. The stage
registers, which the estimate took as the largest unit, came out smaller than
planned.

Only ``ELEMENTS_PER_PATH`` = 4 is built, and this is a rule: elaboration
stops with an error on any other value. The size is no reason to go lower.
Two elements would halve the element array (9,178 cells) and narrow the
stage read multiplexers, a saving of well under 10,000 cells (estimate),
which leaves the block above 90,000. The cycle budget rules it out. The
bench measures 1,734 cycles for the full-load candidate at four elements
(run R6) against the goal of 2,000, and the model's schedule estimate for
the same candidate rises from 1,690 cycles at four elements to 2,457 at two
(``schedule_estimate`` with two elements). The architecture allows 2 to 4
elements, and 3 does not divide the stage sizes.

Changes against the architecture
--------------------------------

* ``u_psum`` holds 16 words, the left codeword of 128 bits per path for the
  g steps of a 512-LLR root, rather than the planned 48. The other upper-stage
  partial sums are formed from the flop partial sums when they are used,
  because no leaf decision falls between their creation and their use.
* Stage LLRs are held in sign-magnitude form, seven bits, so the list unit
  reads the hard decision and the penalty without a negation.
* The loader's skid-buffer gates sit on the root clock beside the loader's
  unit gate, not behind it (see Clock tree).
* Unit gates also sit above the partial sums, decode controller, information
  queue, path pointers, CRC syndromes and channel buffer, twelve in all
  rather than the six units that the architecture names (see Clock tree).
* The reset synchronizers sample the reset pins on clock edges for assertion
  as well as release, so every synchronous reset and clock-gate enable sees a
  reset that changes only on an edge (design review item S1). Both clocks
  must therefore run while a reset is asserted.
* One group gate, ``g_control[2]`` of the decode controller, drives 81 flops
  where the architecture allows 64.
* The clock tree uses SLVT buffers from the start (BUFx24 trunk, BUFx12f and
  BUFx16f tree, BUFx2 delay buffers) rather than LVT, and its nets route on
  M4 to M7 at default width rather than on M5 and M6 at double width (see
  Clock tree and Routing).
* The core clock has a trunk of its own to a hub at the core centre, with the
  unit gates beside the hub, and the branches are balanced by delay buffers
  after the tree builder (see Clock tree).

Ungated flops
-------------

Of the 15,032 flops in the synthesized netlist of run R6, 14,851
(98.8 %) sit behind a clock gate (``scripts/gated_flop_share.tcl`` on
``1_synth.odb``). The 181 that do not are the ones that must see every edge,
or that decide whether a gate opens. The unit gates added after run R8 bring
six more unit enables, so the RTL has 187 ungated flops of 15,038 (counted on
the RTL, not on a run's netlist). The table includes them:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Why ungated
   * - reset synchronizers (``reset_sync``)
     - 4
     - release the domain's reset
   * - core reset for the ring node (``core_reset_late``)
     - 1
     - follows the core reset in every cycle
   * - crossing synchronizers (``sync_cell``)
     - 8
     - request, acknowledge and the other domain's reset, each way
   * - unit-gate enable registers
     - 12
     - each unit gate's enable comes straight from one of these
   * - group-gate enable registers in the core units
     - about 75
     - each group gate's enable comes straight from one of these
   * - controller state, result handshake and mask load strobes
     - about 25
     - run in every cycle of a candidate
   * - loader skid-buffer control and ``llr_in_ready``
     - about 18
     - take a beat in any cycle
   * - output unit capture and handshake
     - 5
     - follow ``dci_out_ready`` in any cycle
   * - core register handshake and strobes
     - about 17
     - serve a ring request in any cycle
   * - ring node output and frame position
     - about 26
     - pass a ring byte in any cycle

The group counts are read from the script's list (``LIST=1``) and rounded
where a group spans several units. Lockup latches are not counted as flops.
On the final database of run R6 the script counts 14,843 of 15,024 flops
(98.8 %) behind a gate. The flow removed eight flops, all of them gated, and
the same 181 remain ungated.

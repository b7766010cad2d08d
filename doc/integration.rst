Integration notes
=================

``polar_decoder`` is a hard macro of 240.786 x 193.050 um with its own power
grid up to M9, eight SRAM macros inside, two clocks (``core_clk`` at 850 MHz
and ``ring_clk`` at 200 MHz) and one register-ring node. The modem places two
instances. They are identical: the ring addresses a node by its hop count, so
no strap or pin tells the instances apart, and each gets its own clocks,
resets, LLR input, DCI output, ring segment and scan pins.

The figures below come from run R11, read on its final database, unless a
row names another run. The run record (R11: mended RTL on the two-row core
margin) gives its history. The final database was written by the ECO step at
commit 5e20a11 (as at eded2ba, whose pass gave the same figures), which made
nine threshold-voltage swaps on the routed block and kept every wire (one
cell to SLVT for setup, eight to RVT for hold).
``make signoff``'s ``signoff run`` on it read SIGNOFF PASS with 28 checks
passed, so the block is signed off. Figures that rest on the SRAM models,
whose timing view is typical only and whose power is stated rather than
modelled, are estimates and are marked so. The figures that a new run
can change are kept in tables, each with its run, so that they can be
updated after the next run.

Port behaviour, frame formats, registers and the table map are specified in
the Interface of polar_decoder. This page covers what the chip needs on top
of it.

Outline and pins
----------------

The die is 240.786 x 193.050 um and the core is inset by 0.54 um on every
side (239.706 x 191.970 um since commit 3e766b7). Signals route on M2 to M7
inside the block, and M8 and M9 carry its grid. Each signal pin is a
0.084 x 0.024 um shape on M4 on the west and east edges and a
0.024 x 0.084 um shape on M5 on the north and south edges.
``flow/scripts/pins.tcl`` gives each group a region derived from the placed
macros. Within its region the pin placer chooses the positions, which can
move from one run to the next.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Count
     - Region (pins.tcl)
     - Placed span in R11 (um)
   * - west
     - M4
     - ``llr_in_valid``, ``llr_in_ready``, ``llr_in_first``,
       ``llr_in_data[95:0]``
     - 99
     - between ``u_chan_hi`` and ``u_chan_lo``, y 47.376 to 145.680
     - y 132.972 to 145.644
   * - east
     - M4
     - ``dci_out_valid``, ``dci_out_ready``, ``dci_out_first``,
       ``dci_out_last``, ``dci_out_data[63:0]``
     - 68
     - whole edge
     - y 171.468 to 187.980
   * - north
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``
     - 20
     - east of ``u_table``, x 173.010 to 240.786
     - x 173.100 to 174.924
   * - north
     - M5
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - between the stage columns, x 75.040 to 115.040
     - ``scan_out`` x 75.084 to 76.524, ``scan_in`` and ``scan_en`` x
       113.484 to 115.020
   * - south
     - M5
     - ``core_clk``
     - 1
     - die middle, x 119.393 to 121.393
     - x 119.436
   * - south
     - M5
     - ``core_rst_n``
     - 1
     - x 122.393 to 140.393
     - x 122.412

The west and east pins face the demapper and the control processor, and the
ring pins sit next to each other so that the ring segment in and out of the
block stays short. The regions are those that ``pins.tcl`` derived from the
macros placed in run R11, and the pin centres in the last column were read
from R11's final DEF.

Supplies and IR drop
--------------------

The supply pins are the M9 straps of the block's grid (``flow/scripts/pdn.tcl``).
Each net has 11 straps, 1.6 um wide on a 21.6 um pitch, running north to
south over the core height (y 0.531 to 192.519 um in R11). The parent's
grid must feed every strap. M1 and M2 rails, straps on M5 to M7 and a mesh on
M8 and M9 make up the block's grid, and the macros join it through M5 straps
over their M4 rails.

.. list-table:: Supply pins in R11
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Strap centres x (um)
   * - VDD
     - M9
     - 11
     - 5.74 + 21.6 k, k = 0 to 10 (last at 221.74)
   * - VSS
     - M9
     - 11
     - 2.54 + 21.6 k, k = 0 to 10 (last at 218.54)

The limits give each rail of the block a static drop of at most 3 %, counted
from its M9 pins with ideal supplies there. Because the drops of the levels
add, the chip grid from its supply to these straps must hold its own drop to
the chip's total budget less the block's 3 %. R11 uses less than half of the
block's share, but that figure rests on the stated macro powers, so the
block's share should stay at 3 % until a sign-off run with modelled macro
power.

.. list-table:: Drop and power of one instance
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - static drop limit per rail
     - 3 % (specification's limits)
     -
   * - VDD drop
     - 1.31 % (9.19 mV), worst at ``u_psum`` (estimate)
     - R11, ``signoff run``
   * - VSS drop
     - 1.18 % (8.25 mV), worst at ``u_psum`` (estimate)
     - R11, ``signoff run``
   * - macro powers used for the drop
     - 4.0 mW per 64 x 256, 2.5 mW for the 256 x 64, 1.5 mW for the
       64 x 64 (specification's limits)
     -
   * - power at full load, TT
     - 62.77 mW, of which 49.71 mW the macros' stated power (estimate)
     - R11, ``signoff run``
   * - standard cells at full load, partial load and idle, TT
     - 13.036, 5.366 and 1.886 mW (estimates)
     - R11, ``scripts/power_ratio.py``

Clocks and insertion delay
--------------------------

``core_clk`` enters at the middle of the south edge and drives a trunk of its
own to two hub buffers at the core centre, north and south, each with six of
the twelve unit clock gates beside it, and the tree below them
(``flow/scripts/clock_trunk.tcl``, ``clock_balance.tcl``).
``ring_clk`` enters on the north edge and drives a small tree for the ring
node, with delay buffers at its root for shift mode. In functional mode the
two clocks are asynchronous, and they meet only in the ring handshake. In
shift mode the tester drives both at 100 MHz from the same edge.

The demapper and the control processor exchange data with the block on
``core_clk``, so their clock must be balanced against the block's insertion
delay. The port budgets count from sign-off's mean arrival at the block's
registers (see Port budgets), so that mean is the figure to balance
against. The range gives the spread inside the block, which the chip's skew
budget must hold.

.. list-table:: Insertion delay from the clock pin, extracted parasitics, R11
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest to latest sink (ps)
     - Mean, own check (ps)
     - Mean arrival, sign-off (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 287.0 to 343.0
     - 315.3
     - 290.5
     - 56.0
   * - ``core_clk``
     - TT
     - 229.6 to 278.1
     - 252.8
     - 233.2
     - 48.5
   * - ``core_clk``
     - FF
     - 200.5 to 245.6
     - 220.9
     - 204.0
     - 45.1
   * - ``ring_clk``
     - SS
     - 285.7 to 301.4
     - 293.7
     - 274.1
     - 15.7
   * - ``ring_clk``
     - TT
     - 216.3 to 228.7
     - 222.4
     - 207.9
     - 12.4
   * - ``ring_clk``
     - FF
     - 178.7 to 189.2
     - 183.6
     - 172.0
     - 10.5

The ranges and the own mean are ``scripts/clock_tree.sh`` over every register
and macro clock pin, one corner to a session, on R11's final database with
sign-off's parasitics of that corner. The mean arrival is the one that
``signoff run`` reported for R11 and used for the port budgets. In R11 the
core clock meets the 350 ps insertion target and the 80 ps skew target at
every corner, and its latest sink at SS is 7.0 ps under the target. R11's
ring clock reaches its latest sink at SS at 301.4 ps, 6.4 ps after the tree
step's placement estimate of 295.0 ps. The tree step of R11 put the ring
clock's delay chain at (177.5, 182.5) um, east of the table macro and near the
``ring_clk`` pin at (174.9, 193.0) um. In R11 the registers at the core ports
are within 22.5 ps of the mean at SS (sign-off's port skew, limit 58.8 ps),
and those at the ring ports within 6.9 ps (limit 250 ps).

Port budgets and constraints
----------------------------

Sign-off reads ``flow/constraints/func.sdc`` as mode ``func`` and
``flow/constraints/shift.sdc`` as mode ``shift``. The port budgets come from
the specification's limits, and the scan port budgets from
``signoff/polar_decoder.toml`` (``[[timing.port]]``). Each input and output
delay is set against the register clock pin nearest the clock's mean arrival
(``-reference_pin``), which the SDC finds through the sign-off command's
``sdc.tcl``. The chip-level budget for a port therefore starts and ends at
the clock edge as the block's registers see it.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside, max and min
     - Left inside at SS
   * - ``llr_in_*``
     - func
     - ``core_clk``, 1,176
     - 530 and 0, each way
     - 611
   * - ``dci_out_*``
     - func
     - ``core_clk``, 1,176
     - 590 and 0, each way
     - 551
   * - ``ring_in_*``, ``ring_out_*``
     - func
     - ``ring_clk``, 5,000
     - 2,000 and 0
     - 2,965
   * - ``scan_in``, ``scan_out``
     - func
     - ``core_clk``, 1,176
     - 390 and 0
     - 751
   * - ``scan_en``
     - func
     -
     - held at 0 (``set_case_analysis``)
     -
   * - every data port
     - shift
     - both, 10,000 from one edge
     - 3,000 and 0
     -
   * - ``scan_en``
     - shift
     -
     - held at 1
     -

"Left inside" is the period less the outside budget and the 35 ps of setup
uncertainty. Every input is driven by a BUFx4_ASAP7_75t_L and every output
loads 4 fF in both modes. Hold uncertainty is 8 ps, and cells and nets carry
5 % OCV derates, with 10 % on the macros' own arcs.

The exceptions, each with its reason in the SDC:

* ``core_rst_n`` and ``ring_rst_n`` reach only the first flop of their
  synchronizers. Each gets ``set_max_delay 1176 -ignore_clock_latency`` from
  the pin and no hold check, in both modes, so the chip may drive them from
  any clock or none.
* In ``func`` the paths between the two clocks (the ring handshake, with held
  data) get ``set_max_delay 1176 -ignore_clock_latency`` each way and no hold
  check. In ``shift`` they are timed as one clock.

The flow itself reads ``func.sdc`` with ``SCAN_ENABLE_FREE`` set, which
leaves ``scan_en`` free with a 390 ps budget, so that placement and repair
also see the shift paths. Integration must read it as sign-off does, with
that variable unset.

Resets
------

Each clock domain has its own active-low reset pin, sampled by a two-stage
synchronizer of that domain with no asynchronous clear. Assertion and release
both take effect on clock edges, so both clocks must run while either reset
is asserted. The behaviour during and after each reset is specified in the
Interface of polar_decoder (Resets).

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum length
     - While asserted
   * - ``core_rst_n``
     - ``core_clk``
     - 40 ns
     - ``llr_in_ready`` and ``dci_out_valid`` low from the third ``core_clk``
       edge, ring requests to this node answered with status 1
   * - ``ring_rst_n``
     - ``ring_clk``
     - 40 ns
     - ``ring_out_valid`` low from the third ``ring_clk`` edge, the decoder
       goes on

The two resets are independent and may be released in either order. The
bench run ``reset_random`` asserts them with random lengths of 40 to 100 ns
and random offsets, in mid-traffic, and passed in R11's ``signoff run`` on
the RTL, the synthesized netlist and the final netlist. A bring-up after
power-on runs:

#. Start both clocks and hold both resets low for at least 40 ns.
#. Release the resets in either order.
#. Start the first ring frame at least three ``ring_clk`` cycles after
   ``ring_rst_n`` rises. A frame that starts earlier can be lost whole and is
   repeated by the master after its time-out.
#. Load the table and set ``DECODE_ENABLE`` (next section).

The demapper may offer candidates at any time after the release. The loader
takes the first descriptor and at most one beat after it, and then holds
``llr_in_ready`` low until ``DECODE_ENABLE`` is set.

Register ring and table load
----------------------------

The ring master keeps at most one request outstanding on the whole ring. A
request to a node carries the number of nodes that lie between the master's
output and that node as its hop count, so the two instances differ only in
where they sit on the ring. Every request is answered by a response frame
with a status (Interface of polar_decoder, Register ring).

The table image is data. The project's image, built by ``model/tables.py``,
uses the polarization-weight reliability order and a decode order derived
from the CRC generator in place of the NR sequence and interleaver
(Specification of polar_decoder, Code tables), so a DCI encoded with the NR
sequence will not decode with it. The modem's software loads the NR tables
into the same words, which needs no change to the block.

After power-on:

#. Read ``STATUS`` (0x01) until ``IDLE`` is set. After a core reset it is
   set at once, because the queue is empty and ``DECODE_ENABLE`` is 0.
#. Write table words 0 to 163 (decode orders and frozen masks) and 180 to
   249 (CRC columns). Each write answered with status 2 was refused because
   the decoder was not idle.
#. Write the configuration words 164 to 179, with their valid bits.
#. Write ``CONTROL`` (0x00) with ``DECODE_ENABLE`` set.

After a core reset alone the table macro keeps its words, and a table read
returns them as written, but ``STATUS`` shows every configuration as not valid
and descriptors that use one are rejected until it is written again, so steps
3 and 4 are enough. To change the tables while decoding, clear
``DECODE_ENABLE``, wait for ``IDLE`` (every queued candidate is decoded first,
and the next descriptor waits at the input), and repeat steps 2 to 4.

Scan
----

Every flop but the four reset synchronizer flops is a scan flop, in 16
chains between ``scan_in[i]`` and ``scan_out[i]``. The chains were stitched
after placement and again after the clock tree, by clock gate, leaf and
location (``flow/scripts/scan_stitch.tcl``, ``scan_restitch.tcl``), so the
order of the flops in a chain follows the layout and comes from the final
netlist.

.. list-table:: Chains of R11, traced on the final netlist
   :header-rows: 1

   * - Chains
     - Flops each
     - Content
     - ``scan_out`` against ``scan_in``
   * - 0
     - 940
     - 178 ``ring_clk`` flops, the lockup latch ``scan_lockup_0``, then 762
       ``core_clk`` flops
     - non-inverting
   * - 1 to 2
     - 940
     - ``core_clk`` flops
     - non-inverting
   * - 3 to 15
     - 939
     - ``core_clk`` flops
     - inverting

The kit's scan flops have only an inverted output (QN), which feeds the next
scan input, so a chain of an odd number of flops shifts out the complement
of its input, as the last column gives (``scripts/scan_shift.py`` on R11's
final netlist). Chain 0 is
the only one that passes between the clocks. The stitch puts a
DLLx1 lockup latch there, clocked from the leaf of the last ``ring_clk``
flop, and it is a DLLx2 in R11's final netlist. The latch is open while
``ring_clk`` is low, so the first ``core_clk`` flop after it takes the ring
flop's bit half a shift cycle after the ring edge, which covers the skew
between the two trees on that link.

In shift mode ``scan_en`` is 1 and the tester drives ``core_clk`` and
``ring_clk`` at 100 MHz from the same edge, with 3 ns on every data port each
way. Every clock gate is open with ``scan_en`` high. The ring tree has delay
at its root, so that its sinks come closer to the core tree's and the paths
between the two clocks need fewer hold buffers. The scan shift simulation
(``scripts/scan_shift.py``) passes through all 16 chains on R11's final
netlist. Sign-off's timing of the same database in shift mode, with both
clocks on the tester's edge, meets setup and hold at every corner in R11.
R11's worst shift-mode hold is 1.6 ps at FF, on the register file path of
Open items, and 4.0 ps at SS, from ``scan_in[12]`` into a scan input of
``u_core.u_list``. In functional mode ``scan_en`` must be held at 0,
``scan_in`` should be tied, and ``scan_out`` toggles with the last flop of its
chain. No test patterns are delivered with the block.

Views
-----

``make handoff`` writes the views of the final database into
``build/handoff/``. None of them is committed. They were built from R11's
final database and sign-off's parasitics of it. R11's LEF has 222 signal pins
on the edges (99 on M4 west, 68 on M4 east, 53 on M5 north, 2 on M5 south)
and the 11 M9 straps of each supply as its pins, and each of R11's Liberty
files has the same 222 pins. ``make handoff-check`` read R11's LEF with each
Liberty file on a wrapper that instantiates the block and passed. It gave
the setup of ``llr_in_valid`` as 172.5 ps at SS, 110.0 ps at TT and 78.0 ps
at FF, and the arc from ``core_clk`` to ``llr_in_ready`` at 4 fF as 440.7 ps
at SS, 336.8 ps at TT and 280.9 ps at FF (R9: 489.3, 362.3 and 293.3 ps).

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - How to read it
   * - GDS
     - the final layout, with each SRAM macro as a black box: an empty cell
       with the macro's LEF outline on the boundary layer and its name as a
       label
     - the SRAM layouts are merged at chip level. The kit has no layout for
       the 64 x 64 register file at all.
   * - LEF abstract
     - the outline, the signal pins on M4 and M5, and the M9 straps as the
       VDD and VSS pins
     - place as a block. M8 and M9 over it belong to its grid.
   * - Liberty at SS, TT and FF
     - a timing model of the block in mode ``func``, each corner written in
       its own session with that corner's cells and sign-off's parasitics,
       from the functional SDC without ``set_driving_cell`` on the clock
       ports, so that the clock arcs start at the pins
     - the port arcs are taken from the clock pins, so they include that
       corner's insertion delay. Every arc through a macro rests on the
       macros' typical-only view with a 10 % derate, so the Liberty's macro
       timing is an estimate.
   * - netlist
     - the scan-inserted netlist of the final database, with the stitched
       chains, the lockup latch, the clock tree and the repair buffers
     - the macro behavioural models are in ``models/``
   * - SPEF at SS, TT and FF
     - sign-off's extracted parasitics of the final database
     - with the netlist, for flat timing at chip level
   * - SDC, func and shift
     - the block's constraints by mode
     - as in Port budgets and constraints

Open items
----------

The block is signed off. ``make signoff``'s ``signoff run`` on R11's final
database read SIGNOFF PASS with 28 checks passed, among them slack, clocks,
electrical, IR, power, DRC, LVS and routing. Six checks (frozen, antenna,
rebuilt, levels, faults and record) do not apply, and ``signoff/pending`` is
empty. The items below are among the README's known gaps.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in R11
     - What it means for integration
   * - hold at FF, ``func`` and ``shift``
     - +1.59 ps from ``u_core.u_controller/macro_write_address[0]`` straight
       to the register file's ``wmask_in[59]`` (estimate)
     - the smallest margin in the block, inside it and not at a port. It
       rests on the register file's typical-only view, and the path has no
       cell that the ECO step could swap.
   * - setup at SS, ``func``
     - +2.24 ps from ``u_core.u_stages/choice[101]`` to
       ``u_core.u_memories/write_word_128[49]``
     - inside the block. The ports keep their budgets (output setup
       +326.7 ps at SS).
   * - ECO step
     - nine threshold-voltage swaps, which keep every wire. The step adds no
       cell, because its router needs more memory than the build machine
       has (R8).
     - a miss after routing that needs a new cell stays until a run repairs
       it before routing.

In R11 setup at TT and FF (+192.8 and +270.7 ps), hold at SS and TT
(+4.0 and +5.9 ps in both modes), shift setup (+1,134.8 ps at SS), clock
slew (59.0 ps at TT against 60 ps), signal slew (worst 0.3008 ns against
0.32 ns), idle power (14.5 % of full load against 15 %, estimate), DRC, LVS,
core insertion delay (latest sink 343.0 ps at SS against 350 ps) and skew
meet their limits. Paths through the macros rest on their typical-only
views, so their slack is an estimate.

The block is built with four processing elements per path only
(Implementation plan, Size), and it is about twice the requirement's
estimate of 50,000 cells. In R11's sign-off draw, three of the 30 mutants and
one of the 20 control mutants survive, and six branch points are not
covered, as the README lists.

Integration notes
=================

``polar_decoder`` is a hard macro of 240.786 x 193.050 um with its own power
grid up to M9, eight SRAM macros inside, two clocks (``core_clk`` at 850 MHz
and ``ring_clk`` at 200 MHz) and one register-ring node. The modem places two
instances. They are identical: the ring addresses a node by its hop count, so
no strap or pin tells the instances apart, and each gets its own clocks,
resets, LLR input, DCI output, ring segment and scan pins.

The figures below come from run R9, the build of commit dcafd16's files
recorded in ``runs/r9_tree_routed.rst``, read on its routed database after the
ECO step, which only reported and left the routing as it was, unless a row
names another run. R9 is not signed off (see Open items). Figures that rest on the SRAM
models, whose timing view is typical only and whose power is stated rather
than modelled, are estimates and are marked so. The figures that a new run
can change are kept in tables, each with its run, so that they can be
updated after the next run.

Port behaviour, frame formats, registers and the table map are specified in
``doc/interface.rst``. This page covers what the chip needs on top of it.

Outline and pins
----------------

The die is 240.786 x 193.050 um and the core is inset by 1.08 um on every
side. Signals route on M2 to M7 inside the block, and M8 and M9 carry its
grid. Each signal pin is a 0.084 x 0.024 um shape on M4 on the west and east
edges and a 0.024 x 0.084 um shape on M5 on the north and south edges.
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
     - Placed span in R6 (um)
   * - west
     - M4
     - ``llr_in_valid``, ``llr_in_ready``, ``llr_in_first``,
       ``llr_in_data[95:0]``
     - 99
     - between ``u_chan_hi`` and ``u_chan_lo``, y 47.904 to 145.152
     - y 117.900 to 143.052
   * - east
     - M4
     - ``dci_out_valid``, ``dci_out_ready``, ``dci_out_first``,
       ``dci_out_last``, ``dci_out_data[63:0]``
     - 68
     - whole edge
     - y 101.484 to 121.068
   * - north
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``
     - 20
     - east of ``u_table``, x 173.550 to 240.786
     - x 173.580 to 175.404
   * - north
     - M5
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - between the stage columns, x 75.580 to 115.580
     - ``scan_out`` x 75.660 to 77.100, ``scan_in`` and ``scan_en`` x
       113.964 to 115.500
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
block stays short. The positions in the last column were read from the final
DEF of run R6.

Supplies and IR drop
--------------------

The supply pins are the M9 straps of the block's grid (``flow/scripts/pdn.tcl``).
Each net has 11 straps, 1.6 um wide on a 21.6 um pitch, running north to
south over the core height (y 1.071 to 191.979 um). The parent's grid must
feed every strap. M1 and M2 rails, straps on M5 to M7 and a mesh on M8 and M9
make up the block's grid, and the macros join it through M5 straps over their
M4 rails.

.. list-table:: Supply pins in R6
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Strap centres x (um)
   * - VDD
     - M9
     - 11
     - 6.28 + 21.6 k, k = 0 to 10 (last at 222.28)
   * - VSS
     - M9
     - 11
     - 3.08 + 21.6 k, k = 0 to 10 (last at 219.08)

The limits give each rail of the block a static drop of at most 3 %, counted
from its M9 pins with ideal supplies there. Because the drops of the levels
add, the chip grid from its supply to these straps must hold its own drop to
the chip's total budget less the block's 3 %. R9 uses less than half of the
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
     - 1.31 % (9.18 mV), worst at ``u_psum`` (estimate)
     - R9, ``signoff run``
   * - VSS drop
     - 1.18 % (8.25 mV), worst at ``u_psum`` (estimate)
     - R9, ``signoff run``
   * - macro powers used for the drop
     - 4.0 mW per 64 x 256, 2.5 mW for the 256 x 64, 1.5 mW for the
       64 x 64 (specification's limits)
     -
   * - power at full load, TT
     - 62.67 mW, of which 49.71 mW the macros' stated power (estimate)
     - R9, ``signoff run``
   * - standard cells at full load, partial load and idle, TT
     - 12.938, 5.617 and 2.307 mW (estimates)
     - R9, ``scripts/power_ratio.py``

Clocks and insertion delay
--------------------------

``core_clk`` enters at the middle of the south edge and drives a trunk of its
own to a hub at the core centre, the six unit clock gates beside it (twelve, at
two hubs, since commit bd72fd9; not yet signed off) and the tree
below them (``flow/scripts/clock_trunk.tcl``, ``clock_balance.tcl``).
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

.. list-table:: Insertion delay from the clock pin, extracted parasitics, R9
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest to latest sink (ps)
     - Mean, own check (ps)
     - Mean arrival, sign-off (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 273.7 to 333.6
     - 296.7
     - 273.6
     - 59.9
   * - ``core_clk``
     - TT
     - 219.8 to 272.9
     - 238.4
     - 220.1
     - 53.1
   * - ``core_clk``
     - FF
     - 191.9 to 242.2
     - 208.7
     - 192.9
     - 50.3
   * - ``ring_clk``
     - SS
     - 297.2 to 330.2
     - 311.2
     - 291.0
     - 33.0
   * - ``ring_clk``
     - TT
     - 227.8 to 259.1
     - 240.8
     - 225.4
     - 31.3
   * - ``ring_clk``
     - FF
     - 191.3 to 221.6
     - 203.8
     - 191.0
     - 30.3

The ranges and the own mean are ``scripts/clock_tree.sh`` over every register
and macro clock pin, one corner to a session, on R9's final database with
sign-off's parasitics of that corner. The mean arrival is the one that
``signoff run`` reported for R9 and used for the port budgets. The core clock
meets the 350 ps insertion target and the 80 ps skew target at every corner.
The ring clock's sinks come up to 57 ps later than the tree step estimated,
because its top nets were routed round the table macro (see the run record).
The registers at the core ports are within 20.0 ps of the mean at SS
(sign-off's port skew, limit 58.8 ps), and those at the ring ports within
18.7 ps (limit 250 ps).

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
is asserted. The behaviour during and after each reset is specified in
``doc/interface.rst`` (Resets).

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
and random offsets, in mid-traffic, and passed in R6 on the RTL, the
synthesized netlist and the final netlist. A bring-up after power-on runs:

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
with a status (``doc/interface.rst``, Register ring).

The table image is data. The project's image, built by ``model/tables.py``,
uses the polarization-weight reliability order and a decode order derived
from the CRC generator in place of the NR sequence and interleaver
(``doc/specification.rst``, Code tables), so a DCI encoded with the NR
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

.. list-table:: Chains of R9, traced on the routed database
   :header-rows: 1

   * - Chains
     - Flops each
     - Content
   * - 0
     - 939
     - 178 ``ring_clk`` flops, the lockup latch ``scan_lockup_0``, then 761
       ``core_clk`` flops
   * - 1 to 11
     - 939
     - ``core_clk`` flops
   * - 12 to 15
     - 938
     - ``core_clk`` flops

Chain 0 is the only one that passes between the clocks. The stitch puts a
DLLx1 lockup latch there, clocked from the leaf of the last ``ring_clk``
flop. Placement repair resized it to DLLx2 in R6. The latch is open while
``ring_clk`` is low, so the first ``core_clk`` flop after it takes the ring
flop's bit half a shift cycle after the ring edge, which covers the skew
between the two trees on that link.

In shift mode ``scan_en`` is 1 and the tester drives ``core_clk`` and
``ring_clk`` at 100 MHz from the same edge, with 3 ns on every data port each
way. Every clock gate is open with ``scan_en`` high. The ring tree has delay
at its root, so that its sinks come closer to the core tree's and the paths
between the two clocks need fewer hold buffers. The scan shift simulation
(``scripts/scan_shift.py``) passes through all 16 chains on R9's routed
netlist. Sign-off's timing of the same netlist in shift mode still misses
hold on one endpoint, with both clocks on the tester's edge, from
``scan_in[0]`` into the first ring register of chain 0 (see Open items). In functional mode ``scan_en`` must
be held at 0, ``scan_in`` should be tied, and ``scan_out`` toggles with the
last flop of its chain. No test patterns are delivered with the block.

Views
-----

``make handoff`` writes the views of the final database into
``build/handoff/``. None of them is committed. They were built from R9's
final database, and ``make handoff-check`` read the LEF
with each Liberty file on a wrapper that instantiates the block, without an
error or a warning: 222 signal pins on the edges (99 on M4 west, 68 on M4
east, 53 on M5 north, 2 on M5 south), the 11 M9 straps of each supply as its
pins, and the same 222 pins in each Liberty file. On these views the arc from
``core_clk`` to ``llr_in_ready`` at 4 fF is 489.3 ps at SS, 362.3 ps at TT
and 293.3 ps at FF (R8: 560.5, 415.4 and 336.6 ps).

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

The block is not signed off. ``make signoff``'s ``signoff run`` on R9's
database read SIGNOFF FAIL: 24 checks passed, among them routing and LVS;
DRC, clocks and electrical failed only on pending rows left from R8, which
have been removed (with the new pending file, ``signoff run --only`` passes
all three on the same database); slack is open. The items below stand in
``signoff/pending`` or in the README's known gaps.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in R9
     - What it means for integration
   * - hold in ``shift``
     - -27.0 ps at SS, -20.6 ps at TT, -16.2 ps at FF on one endpoint,
       ``scan_in[0]`` into the first ring register of chain 0
     - a tester that drives ``scan_in[0]`` with no hold margin after the
       shift edge can corrupt the first bit of chain 0; the shift simulation
       passes
   * - idle power
     - 17.8 % of full load against 15 % (estimate)
     - a larger idle share in the modem's power budget
   * - ECO step
     - reports only; its buffers need more memory for the router than the
       build machine has
     - misses left after routing stay until a run repairs them before
       routing

Setup (+2.5 ps at SS, output setup +295.2 ps), functional hold (+0.5 ps at
FF), clock slew (52.9 ps at TT), signal slew (worst 0.3056 ns), DRC, core
insertion delay and skew meet their limits in R9.

The block is built with four processing elements per path only
(``doc/implementation.rst``, Size), and it is about twice the requirement's
estimate of 50,000 cells. In R9's sign-off draw, three of the 30 mutants and two of the
20 control mutants survive, and six branch points are not covered, as the
README lists.

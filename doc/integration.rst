Waitsburg-MTB integration notes
===============================

The block ``mtb`` is handed to chip integration as a hard macro, in the same way as the tile ``mtb_tile`` is handed
to the block. It holds ten instances of the tile (``g_tile[0].u_tile`` to ``g_tile[9].u_tile``) in two rows of five
around a spine that carries the top's own logic, its 18 SRAMs and the texture bus. Ports, word formats, credit depths
and the behaviour behind each port are specified in the Waitsburg-MTB interface (``doc/interface.rst``), and the
floorplan, clocks and scan structure are derived in the Waitsburg-MTB plan (``doc/plan.rst``). This document gives
what the chip needs around the macro. Measured figures of the block come from its layout of commit 0b8bac5 and the
hand-off made from it at commit efcc2a7 (``make handoff``, ``make liberty-compare``, and ``make flat-timing`` with
``CHECKS_DIR`` set to the hand-off's working folder). Figures that have not been measured are marked so, and figures
that rest on the SRAM's typical-only view are marked as estimates.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - block outline
     - 367.254 x 367.200 um (134,856 um2), aspect 1.00:1
   * - tile outline
     - 68.58 x 137.16 um, five tiles and four channels of 5.004 um in a row
   * - south row
     - tiles 0 to 4 from west to east, placed R0, pins facing the spine
   * - north row
     - tiles 5 to 9 from east to west, placed MX, pins facing the spine
   * - spine
     - 86.40 um tall, from 140.4 to 226.8 um above the south edge
   * - layers used
     - signals on M1 to M7 (M1 to M5 inside the tiles), supply on M8 and M9
   * - abstract
     - every layer from M1 to M9 is blocked over the whole outline, with the signal pins and the M9 supply straps open

The plan's floorplan section derives these sizes. The channels are the narrowest step of at least 5 um that keeps
the tiles on the tracks of the top, and the spine takes the height that the specification's die area ceiling of
135,000 um2 leaves, since on the smaller spines tried the routes over the SRAM row left a read path of triangle queue
0 short of setup. The LEF abstract in the hand-off carries the outline, and release 1.2's is byte-identical to
release 1.1's, so the outline and the pins below are unchanged.

The block is square rather than the 3:2 of the requirements, because the requirements accept ten tiles and ten 1:2
tiles in two rows of five are 1.41:1 before the spine is added. A 3:2 block at this height would be 551 um wide, far
above the area ceiling. The spine is also shorter than that of a block with rows of six, so the texture bus ports sit
lower on the west and east edges, spread over the spine's stretch of each edge.

.. list-table:: Pin sides, positions measured in the hand-off's LEF
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position along the edge, um from the west or south corner
   * - ``tri0_*``
     - north
     - M7
     - 84.4 to 153.7
   * - ``ovs_*``
     - north
     - M7
     - 153.8 to 225.1
   * - ``tri1_*``
     - north
     - M7
     - 225.2 to 279.3
   * - ``stamp3_*``, ``stamp0_*``, ``stamp2_*``, ``stamp1_*``
     - south
     - M7
     - 3.3 to 46.0, 74.2 to 182.9, 183.4 to 316.1, 316.5 to 340.4, each nearest its stamp queue, clear of the
       chain ports
   * - ``gclk``, ``rclk``, ``grst_n``, ``rrst_n``, ``ring_*``
     - west
     - M4, M6
     - 141.0 to 144.4
   * - ``tex_in_*``
     - west
     - M4, M6
     - 144.5 to 226.2
   * - ``tex_out_*``
     - east
     - M4, M6
     - 141.0 to 226.2
   * - ``scan_en``
     - west
     - M6
     - 119.9, below the spine
   * - ``test_mode``
     - west
     - M6
     - 247.3, above the spine
   * - the top's chains 320 to 385
     - south
     - M7
     - in a 12 um stretch of each tile column west of its tile's chain ports (46.6 to 352.3 in all), each chain
       beside the column that holds its flops
   * - chains 32t to 32t + 31 of tile t
     - south for tiles 0 to 4, north for tiles 5 to 9
     - M7
     - over the east end of tile t and the channel beside it (about 59 to 72 for tiles 0 and 9)

The tiles' chain wires run from these ports to the tile's own scan pins over the tile on M7 or down the channel
beside it, and the triangle, oversize and stamp wires cross the tile rows on M6 and M7. The block uses every layer
up to M9, so the chip routes nothing over it.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's port registers, not from the clock port. A
neighbouring block whose registers are clocked at that mean arrival therefore meets the budgets below. Minimum delays
are 0 on every port. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.

.. list-table:: Maximum delay outside the block, ps
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input, func
     - Output, func
     - shift
   * - triangle ports
     - ``triK_valid``, ``triK_data`` in, ``triK_ready`` out
     - gclk
     - 355
     - 445
     - 2,500
   * - oversize port
     - ``ovs_valid``, ``ovs_data`` out, ``ovs_credit`` in
     - gclk
     - 445
     - 445
     - 2,500
   * - stamp ports
     - ``stampK_valid``, ``stampK_data`` out, ``stampK_credit`` in
     - gclk
     - 445
     - 445
     - 2,500
   * - texture bus
     - ``tex_in_*`` in, ``tex_out_*`` out
     - gclk
     - 400
     - 400
     - 2,500
   * - ring
     - ``ring_in_*`` in, ``ring_out_*``, ``ring_ready`` out
     - rclk
     - 5,000
     - 5,000
     - 5,000
   * - test controls
     - ``scan_en``, ``test_mode``
     - gclk
     - 355
     -
     - 2,500
   * - scan chains
     - ``scan_in``, ``scan_out`` of each chain
     - the chain's clock
     - hold only
     - hold only
     - 2,500

In shift mode both clocks run at 10 ns and every port but the ring has 25% of the period each way. In functional
mode the scan ports carry no data that any register or port uses, so only their hold is checked there. ``grst_n``
and ``rrst_n`` reach only the reset synchronizers (and every register while ``test_mode`` bypasses them). They are
held to one gclk period of the mode from the port, without a hold check.

Clocks
------

``gclk`` (889 ps, 1.125 GHz) and ``rclk`` (10 ns) are asynchronous to each other and enter at the west edge of the
spine. A trunk on M6 and M7 carries gclk to a tap in each tile column, which drives the two tiles' clock pins and the
top's trees of that column. Each tile adds its own tree of about 200 ps at SS, and the top's trees are balanced to
the mean arrival at the tiles' registers, so the port registers of both levels are clocked close to one time. rclk is
a small tree of its own.

.. list-table:: gclk through both levels, flat timing without OCV derates, ps, run B15
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - insertion from the ``gclk`` port to the latest flop
     - 595
     - 468.1
     - 291.4
   * - skew over the flops of both levels
     - 100
     - 62.7
     - 50.1
   * - mean arrival at the top's own registers, to which the budgets count (run B12's layout)
     -
     - 423.6
     - not measured
   * - insertion inside a tile alone (run T4)
     - about 250
     - 203
     -

The SRAMs' clock pins lie outside the tree's balance and are left out of these figures. The flat timing reports
stand in ``build/h_handoff/checks/flat_timing/``, and the mean arrival in the log of the block's ``func``
constraints in ``build/h_handoff/mtb/``.

The chip's gclk tree must deliver the edge to the ``gclk`` port early enough that the block's mean arrival at its
port registers lines up with the registers of its neighbours on the triangle, stamp, oversize and bus interfaces.
The handed-off constraints name the register whose arrival lies nearest that mean (the ``-reference_pin`` of each
``set_input_delay`` and ``set_output_delay``).

Resets
------

``grst_n`` and ``rrst_n`` are active low. Each may be asserted at any time without a clock and is released
synchronously inside, through one synchronizer in the top and equal register stages to every tile, so every register
of a domain leaves reset in the same cycle. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Ready again
   * - ``grst_n`` alone
     - queues, tiles, credit counts, collector, the three counts and the gclk side of an apply under way. Triangles
       inside and outputs not yet sent are lost.
     - the configuration in use (gclk shadows), the acknowledge of a finished apply, the ring and the texture bus,
       which has no reset
     - ``triK_ready`` within 16 gclk cycles of the release, or after a pending apply has finished
   * - ``rrst_n`` alone
     - ring transport, staging registers and top registers. Ring bytes in flight are lost.
     - committed configuration, shadows and all gclk traffic
     - ``ring_ready`` within 8 rclk cycles of the release, or once an apply under way has finished
   * - both together (power-on)
     - all of the above
     - the texture bus
     - ``ring_ready`` and ``triK_ready`` once the block has committed and applied the reset values on its own

The receivers downstream of the stamp and oversize ports must be reset with ``grst_n``, since the block sets its
credit counts to their depths in the same reset. The interface's section on requests that meet gives the full
outcome of each reset in mid-traffic.

Scan and test
-------------

The block has 386 scan chains, ten tiles of 32 chains followed by the top's 66, on ``scan_in[385:0]`` and
``scan_out[385:0]``. Every chain holds flops of one clock only and at most 300 flops. ASAP7's scan flop has only an
inverted output, so a chain inverts when it holds an odd number of such stages, and the scan shift simulation
(``make scan-sim-tile scan-sim-top``) checks each chain's length and inversion.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Clock
     - Flops a chain
     - Ports on the edge
   * - 32t to 32t + 28
     - tile t
     - gclk
     - 272 or 273 (run T14)
     - beside tile t, south for t = 0 to 4, north for t = 5 to 9
   * - 32t + 29 to 32t + 31
     - tile t
     - rclk
     - 229 (run T14)
     - as above
   * - 320 to 384
     - top
     - gclk
     - 260 to 275, by tile column (run B40)
     - south, beside the tile column that holds the chain
   * - 385
     - top
     - rclk
     - 126
     - south, beside the west column

The chain lengths are those of release 2.1 (runs T14 and B40), from each layout's own chain listing
(``scan_chains.txt`` of its scan stage). The flops of the reset synchronizers have an asynchronous set or reset,
have no scan twin and are on no chain, and so are the spare scan flops of release 2.0, whose clock, data, scan input
and scan enable are tied.

.. list-table:: Test controls
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Behaviour
   * - functional
     - 0
     - 0
     - normal operation, constraints mode ``func``
   * - shift
     - 1
     - 1
     - every chain shifts and every clock gate is open, both clocks at 10 ns, reset synchronizers bypassed,
       constraints mode ``shift``
   * - capture
     - 0
     - 1
     - flops take their functional inputs, clock gates follow their enables and the reset synchronizers are
       bypassed. The constraints have no mode for capture, so capture at speed is not timed.

Power
-----

The block's grid is a mesh of M6 to M9 straps over the whole outline, tiles included, which reaches the tiles' M5
supply straps and the spine's own M5 straps and rails. Its supply pins are the M9 straps of ``VDD`` and ``VSS``
(1.6 um wide, a pair every 5.4 um, running north to south). The block's sign-off feeds it from bumps on a 30 um
square grid with ``VDD`` and ``VSS`` in a checkerboard, each with a 16 um pad, and one bump row on the SRAMs' centre
line. Each bump feeds the M9 straps of its net under its pad at four points along the pad. The points are listed in
``signoff/mtb_power.toml``, a committed copy of the file that the grid stage writes. A chip grid that feeds the block
at fewer or weaker points must show its own drop, and the drop is shared between the levels, since drops add.

.. list-table:: Static IR drop, per rail, 4 mW counted for each SRAM
   :header-rows: 1

   * - Level
     - Share of 2%
     - Signed off with
     - Run
   * - ``mtb_tile``
     - 0.5%
     - 0.30%
     - T6
   * - ``mtb`` without the tiles' own drop
     - 1.5%
     - 1.26% on ``VDD`` and 1.19% on ``VSS``
     - B15

The block's worst points are SRAMs of the stamp queues, whose pairs draw 8 mW in 17 um. Together with the tile's
0.30% the block drops about 1.56% on ``VDD``, within the 2% a rail of the specification, which leaves 0.44% for any
drop above the block's M9 feed points. All drop figures rest on the SRAM's 4 mW of the specification and are
estimates.

Configuration ring
------------------

The ring runs in ``rclk`` from ``ring_in`` at the west edge through the top node, then the south tiles from west to
east and the north tiles from east to west, and back to ``ring_out`` at the west edge. A packet is six bytes (header,
address, four data bytes), each node adds one ``rclk`` cycle, and the host must take every byte that leaves. The host
may start a packet only while ``ring_ready`` is high.

Writes land in the staging registers of the addressed tile, or of every tile for a broadcast. A commit copies
staging to committed in each tile as it passes. When the commit has returned to the top, the top stops accepting
triangles, lets both queues and lanes drain until every tile has returned all its credits and reports idle, and then
pulses ``cfg_apply`` to all ten tiles in the same cycle. Every triangle taken before the commit uses the old values and
every triangle taken after the apply uses the new ones. ``status`` counts the applies. Packet format, node numbering,
registers and the cases where requests meet are specified in the interface's ring and register sections.

Texture bus
-----------

``tex_out_valid``, ``tex_out_tag`` and ``tex_out_data`` (530 bits in all) equal the ``tex_in`` bits of exactly two
gclk cycles before, whatever ``tex_in_valid`` is. The two stages have no reset, so neither reset disturbs the bus.
The first stage is held in a 12 um region at one third of the block's width (116.4 to 128.4 um from the west edge)
and the second at two thirds (238.8 to 250.8 um), so each segment spans about a third of the block. Both ports have 400 ps outside the block against the
mean clock arrival, and ``targets-check`` traces every output bit to its input through exactly two gclk flops.

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff/mtb_tile/`` and ``build/handoff/mtb/``,
with ``build/handoff/MANIFEST.txt`` listing each file's level, corner, size and SHA-256. It depends on the final
databases that ``make pnr-tile pnr-top`` build, and builds them first from a clean checkout. ``make handoff-tile``
writes the tile's views alone. Its working files and logs go to ``build/h_handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - ``mtb_tile``
     - ``mtb``
     - Made by
   * - GDS
     - ``mtb_tile.gds``
     - ``mtb.gds``, with the tiles' layout merged in
     - the GDS stage of each level, copied
   * - LEF abstract
     - ``mtb_tile.lef``
     - ``mtb.lef``
     - ``flow/tile/abstract.tcl``, ``flow/top/abstract.tcl``
   * - Liberty at SS, TT, FF
     - ``mtb_tile_ss.lib`` and so on
     - ``mtb_ss.lib`` and so on
     - ``flow/tile/timing_model.tcl``, ``flow/top/timing_model.tcl``
   * - netlist
     - ``mtb_tile.v``
     - ``mtb.v``, tiles as instances of ``mtb_tile``
     - the final stage of each level, copied
   * - SPEF at SS, TT, FF
     - ``mtb_tile_ss.spef`` and so on
     - ``mtb_ss.spef`` and so on, the top alone
     - the final stage of each level, copied
   * - SDC, modes func and shift
     - ``mtb_tile_func.sdc``, ``mtb_tile_shift.sdc``
     - ``mtb_func.sdc``, ``mtb_shift.sdc``
     - ``flow/handoff_sdc.tcl``
   * - walker loop report
     -
     - ``mtb_walker_loop.rpt``
     - ``scripts/loop_report.tcl``

The tile's views are those that the block was built with, so they are copied rather than written again. Each Liberty model is written in a session with its own corner alone, from the final database and that
corner's parasitics, and without the port drivers of the constraints, since the model would count the clock port's
driver into every arc. At the block the SRAM's arcs are derated to the corner (1.5 late at SS, 0.7 early at FF), so
every figure of the block's models that rests on an SRAM path is an estimate. The models leave out the exceptions
that end on a pin (the bounds on the synchronizers' first stages), which can only make them tighter.

The kit has one set of extraction rules, so the three SPEF files of a level hold the same values and differ only in
their names. A flat analysis of the chip reads ``mtb.v`` and ``mtb_tile.v``, the block's SPEF, and the tile's SPEF
once for each instance (``read_spef -path g_tile[N].u_tile``). A flat analysis also needs the tile's two crossing
exceptions in every instance, which the block's constraints cannot name: from the ``u_ring_node.committed*``
registers to the D pins of the ``u_ring_node.shadow*`` registers, and to the D pin of every synchronizer's first
stage, each bounded to one gclk period with ``set_max_delay -ignore_clock_latency`` and without a hold check.

The constraints of each mode are those of ``constraints/mtb.sdc`` and ``constraints/mtb_tile.sdc``, read against the
routed clock trees and SS parasitics and written out resolved, so they need neither the mode variable nor the clock
arrival helper. They name no corner, so the SRAM carries both of its derates at once, as in any session with several
corners. Each written file is read back in a session of its own and must give the same worst and total slack as its
source, or the target fails. The manifest fails on a missing, empty, unlisted or misnamed view and writes nothing
then. ``make handoff-faults`` shows the manifest, the constraints' read-back and the walker loop report each
failing on a bad input (a missing GDS, a dropped case analysis line, gclk at 400 ps), and it passed on this hand-off.

Walker loop report
------------------

The walker loop sets the clock. The requirements ask for its worst setup slack in each tile instance from flat timing,
positive in every instance, with no exception on the loop. ``mtb_walker_loop.rpt`` holds it at SS and at FF, one
session a corner, from the handed-off netlists and parasitics. The block's netlist is linked with each of the ten
instances bound to the tile's routed netlist, the block's SPEF is read at the top and the tile's SPEF at each
instance, and ``constraints/mtb.sdc`` is applied in mode ``func``. For each instance the report gives the worst path
from any walker register to any walker register of the same instance, with its slack, arrival, required time,
startpoint and endpoint. The report is written only when all ten instances are positive at both corners. A missing
input, an instance missing or added, or an instance without walker registers or without a timed path also fails the
target, and the reasons stand in ``build/h_handoff/loop/``.

Each level's parasitics are extracted alone, so the capacitance between the block's wires over a tile and the tile's
own nets is in neither SPEF and in no timing figure above. Over every tile lie the block's M6 to M9 supply grid and
its triangle, oversize, stamp and scan wires on M6 and M7. ``make coupling-estimate`` (``scripts/coupling_estimate.py``)
estimates what they add to the tile's paths. It places the tile's routed nets in each of the ten instances, finds the
block's shapes above them, and takes the capacitance of each crossing and of each run above or beside a wire from
the kit's extraction rules for that pair of layers, except where a shape on a layer in between shields the wire. The
added capacitance becomes delay through each driver's Liberty tables at the slew and load of the flat timing report
and through the wire resistance of the tile's SPEF. The block's signal wires count twice where the added delay hurts
the check, as for a neighbour switching the other way, and not at all where it would help, while its supply shapes
count once everywhere. The paths come from flat timing of the release's layouts (runs T8 and B34), the 200 worst
walker paths and up to 1,200 hold paths of each kind in each instance (``runs/excerpts/coupling_b34.txt``).

.. list-table:: Coupling of the block's wires onto the tile's paths, runs T8 and B34, slack in ps
   :header-rows: 1

   * - Paths
     - Corner
     - Worst slack without
     - Worst slack, factor 2
     - Worst slack, factor 1
     - Largest change
   * - walker loop, setup
     - SS
     - +96.9
     - +75.1 (tile 7)
     - +82.1
     - -41.0 (tile 6)
   * - from the tile's inputs, hold
     - FF
     - +32.8
     - +19.6 (tile 8)
     - +26.9
     - -17.1 (tile 8)
   * - to the tile's outputs, hold
     - FF
     - +33.4
     - +32.9 (tile 2)
     - +36.1
     - -9.1 (tile 7)
   * - inside the tile, hold
     - FF
     - +10.0
     - +5.1 (tile 8)
     - +7.6
     - -6.8 (tile 8)

Every check stays positive. The walker loop keeps 75.1 ps at SS in its worst instance, and the thinnest hold is inside
the tile, where the capture clock's branches run under the block's wires. These are upper estimates: on the nets of
four paths of run B15, the flow's own extraction of the same geometry added only 35 to 51% of the estimate's
capacitance. The estimate leaves out the coupling onto the block's own wires (the clock taps of tiles 2 and 7 run
about 17 um on M6 over each of those tiles to their clock pins), the block's wires on the tile's own layers near its
pins (11 to 16 um a tile), via pads, and any timing window that would keep a neighbour quiet.

.. list-table:: Walker loop, worst setup slack, ps
   :header-rows: 1

   * - Source
     - SS
     - FF
   * - tile alone, its own routed netlist and SPEF (run T4)
     - +96.9
     - not measured
   * - each of the ten instances, flat (``mtb_walker_loop.rpt``)
     - +96.9
     - +470.9

Every instance has the same slack and the same path, from ``u_walker.head[1]`` to ``u_walker.tout_data[86]`` at SS.
The loop lies wholly inside the tile, whose netlist and parasitics are the same in every instance, and the spread of
the tiles' clock arrivals (about 36 ps at SS) falls on launch and capture alike.

Liberty models against flat timing
----------------------------------

``make liberty-compare`` times a few port paths of each level twice at SS and at FF, once through the level's
Liberty model in a wrapper of its ports and once through the flat netlists with their SPEF (``scripts/port_paths.tcl``).
Both sessions get the same clocks, propagated from the clock port, the same OCV, uncertainty, SRAM derates of the
corner, drivers and loads, and an input or output delay of 0 against the clock port on each port timed. The slacks
are therefore not those of the port budgets, which count from the mean arrival at the port registers, and only the
difference between the two views means anything. That difference is the error that the model brings into chip
timing.

At the block the ports are a triangle input to its first register (``tri0_data[0]``, ``tri0_valid``), a credit input
(``stamp0_credit``), registers to outputs (``tri0_ready``, ``stamp0_valid``, ``stamp0_data[0]``, ``ovs_valid``), and
the texture bus into its first stage (``tex_in_data[0]``) and out of its second (``tex_out_data[0]``). None of these
paths passes an SRAM, so none of the figures below is an estimate.

.. list-table:: Block model minus flat timing, slack in ps, runs T8 and B34
   :header-rows: 1

   * - Port
     - Register at the other end
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``tri0_data[0]``
     - ``u_tri_queue0.pending_data[0]``
     - -1.0
     - -0.8
     - +0.4
     - -0.5
   * - ``tri0_valid``
     - ``u_tri_queue0.u_input_gate.u_icg_column1``
     - +0.7
     - -0.8
     - +0.4
     - -0.5
   * - ``stamp0_credit``
     - ``g_group[0].u_stamp_queue.credit_in``
     - +0.6
     - -0.7
     - +0.3
     - -0.5
   * - ``tex_in_data[0]``
     - ``u_tex_stage1.out_data[0]``
     - +0.7
     - -0.5
     - +0.4
     - -0.5
   * - ``tri0_ready``
     - ``u_tri_queue0.in_ready``
     - -1.1
     - +0.4
     - -0.8
     - +0.4
   * - ``stamp0_valid``
     - ``g_group[0].u_stamp_queue.stamp_valid``
     - -1.1
     - +0.2
     - -0.8
     - +0.2
   * - ``stamp0_data[0]``
     - ``g_group[0].u_stamp_queue.stamp_data[0]``
     - -1.2
     - +0.3
     - -0.9
     - +0.2
   * - ``ovs_valid``
     - ``u_ovs_port.ovs_valid``
     - -1.1
     - +0.3
     - -0.8
     - +0.2
   * - ``tex_out_data[0]``
     - ``u_tex_stage2.out_data[0]``
     - -1.0
     - +0.3
     - -0.7
     - +0.3

The block's first model, as written, timed each input path 4 to 9 ps later than flat timing (release 1.0), which is
optimistic for hold. The model puts each input pin's whole port net on the pin as one capacitance, while the block's
first cell behind a port can stand 75 to 150 um inside it, since the triangle and stamp pins lie on the die edge
beyond a tile row. In flat timing the wire's resistance hides part of that load from the driver, and in the model
the driver charges all of it, for 5 to 11 ps more delay at SS with a BUFx4 driver. Clock latency, CRPR, the check
times and the derates are the same in both views. 1,565 of the block's 1,578 inputs have their first cell more than
20 um from the pin, so the error was block-wide, up to 14.6 ps at ``tri1_data[51]``. The hand-off therefore times
every input check of the block and of the model under six drivers (an ideal step, BUFx16f, BUFx8, BUFx3, BUFx2 and
INVx1), and moves each check table of the model by the difference, read at the slew that each driver gives at the
model's pin (``scripts/port_loads.tcl``, ``scripts/port_loads.py``, reports in ``build/h_handoff/mtb/loads_*``).
``grst_n`` and ``rrst_n`` check against both clocks, have no hold tables and are left as written. With the moved
tables, the inputs above agree with flat timing within 1.0 ps, and the model is slightly pessimistic for hold. On
the layouts of release 1.0, drivers outside the six and 33 pins drawn from every input bus left at most 1.6 ps of
hold optimism, so chip timing that reads the block's Liberty should keep 2 ps of hold margin at the block's inputs.
At the outputs the models agree with flat timing within 1.2 ps.

.. list-table:: Tile model minus flat timing, slack in ps
   :header-rows: 1

   * - Port
     - Path
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``tin_data[0]``
     - input to input buffer entry
     - +0.1
     - -0.2
     - +0.1
     - -0.1
   * - ``tin_valid``
     - input to clock gate enable
     - +0.1
     - -0.2
     - +0.1
     - -0.2
   * - ``tout_credit``
     - input to walker credit count
     - +0.1
     - -0.2
     - +0.1
     - 0.0
   * - ``tout_valid``
     - walker register to output
     - -0.3
     - -0.1
     - -0.2
     - +0.1
   * - ``tout_data[0]``
     - walker register to output
     - -0.3
     - -0.1
     - -0.2
     - 0.0
   * - ``tin_credit``
     - input buffer register to output
     - -0.3
     - +0.1
     - -0.1
     - +0.1
   * - ``cfg_idle``
     - input buffer register to output
     - -0.4
     - +0.1
     - -0.2
     - +0.1

The tile's models agree with flat timing within 0.4 ps on every path at both corners. At both levels the FF model's
clock to output is that of the fast corner (the register-to-output setup slack is 205 to 230 ps larger at the tile
and 310 to 350 ps larger at the block than at SS), which shows that each model was written with its corner alone.

Release 1.3
-----------

Release 1.3 changes the tile by a functional ECO and keeps the block's own layout (``doc/plan.rst``, release 1.3).
The tile's abstract is byte-identical to release 1.2's, so the outline, the pins and the blockages above stay as
given, and the block's DEF is release 1.2's byte for byte. The tile's netlist, parasitics, Liberty models and GDS are
new, and so is the block's GDS, which merges the new tile. ``make eco-handoff`` writes the hand-off of release 1.3
into ``build/eco/handoff/`` with the same 23 views and manifest as above, from the ECO's folders, and runs
``make liberty-compare`` on them. The figures below come from the release run of release 1.3 (runs T10 and B36 in
``runs/runs.rst``, commit ceb9aca).

.. list-table:: Release 1.2 and release 1.3 on the same block layout
   :header-rows: 1

   * - Figure
     - Release 1.2 (T8, B34)
     - Release 1.3 (T10, B36)
   * - walker loop at SS, flat, worst of the ten instances
     - +96.9 ps
     - +63.2 ps
   * - walker loop at SS with the top's wires' coupling
     - +75.1 ps
     - +40.0 ps
   * - flat hold at FF, worst
     - +10.0 ps
     - +10.0 ps
   * - hold with coupling: from the tile's inputs, to its outputs, inside it
     - +19.6, +32.9, +5.1 ps
     - +16.8, +33.2, +4.8 ps
   * - block model minus flat timing, inputs and outputs
     - within 1.2 ps
     - within 1.2 ps
   * - tile model minus flat timing
     - within 0.4 ps
     - within 0.4 ps
   * - block power on the workload (sign-off)
     - 294.4 mW
     - 312.7 mW

The walker loop lost 33.7 ps. Its path is unchanged and its clocks moved by under 3 ps, but the router drew two of
the walker's select nets again as neighbours of the ECO's wires (the fanout of ``u_walker.head``, 1.8 and 3.5 fF
more), and the data arrived 34 ps later. The loop stays positive in every instance, with and without the coupling
estimate.

Release 2.0
-----------

Release 2.0 builds both levels from the sources again (``doc/plan.rst``, release 2.0). Outlines, pins, blockages,
clocks, constraints and port budgets are those of release 1.2 and stand as given above; every view of both levels
is new, written by ``make handoff`` into ``build/handoff/`` with the same 23 views and manifest. The figures below
come from the release run of release 2.0 (runs T12 and B38 in ``runs/runs.rst``, commit 3c96d5a).

.. list-table:: Releases 1.2, 1.3 and 2.0 at the block's ports and inside its tiles
   :header-rows: 1

   * - Figure
     - Release 1.2 (T8, B34)
     - Release 1.3 (T10, B36)
     - Release 2.0 (T12, B38)
   * - walker loop at SS, flat, worst of the ten instances
     - +96.9 ps
     - +63.2 ps
     - +119.8 ps
   * - walker loop at SS with the top's wires' coupling
     - +75.1 ps
     - +40.0 ps
     - +77.1 ps
   * - flat hold at FF, worst
     - +10.0 ps
     - +10.0 ps
     - +6.1 ps
   * - hold with coupling: from the tile's inputs, to its outputs, inside it
     - +19.6, +32.9, +5.1 ps
     - +16.8, +33.2, +4.8 ps
     - +16.8, +37.0, +5.3 ps
   * - block model minus flat timing, inputs and outputs
     - within 1.2 ps
     - within 1.2 ps
     - within 1.3 ps
   * - tile model minus flat timing
     - within 0.4 ps
     - within 0.4 ps
     - within 0.5 ps
   * - block power on the workload (sign-off)
     - 294.4 mW
     - 312.7 mW
     - 310.7 mW
   * - tile chains, gclk and rclk (flops a chain)
     - 268 or 269, 186 or 187
     - 268 to 290, 191 to 290
     - 272 or 273, 229
   * - the top's chains, gclk and rclk
     - 260 to 274, 126
     - 260 to 274, 126
     - 250 to 276, 126

The port budgets and the chip's clock arrival rule above stand unchanged. The block's worst flat hold fell from
+10.0 to +6.1 ps, still positive at FF with the 8 ps uncertainty; the chip's own hold margin at the block's ports
is that of the hand-off constraints, which did not change.

Each level carries spare cells for a later fix in metal (38 clusters of nine cells in the spine and 32 in each
tile). Their names start with ``spare_``, their inputs are tied through a TIELO cell of their cluster and their
outputs are open, so a netlist reader sees unloaded outputs and tied inputs on them. The spare scan flops are on
no chain, their clock tied, so they add nothing to the chain lengths or to the scan ports, and a chip-level scan
check should leave out ``spare_*`` as the project's checks do. They draw leakage only.

Release 2.1
-----------

Release 2.1 changes the RTL of the stamp and oversize ports, the apply control and the simulation checks
(``doc/plan.rst``), and lays out the top again; the tile's netlist and layout are release 2.0's. The stamp and
oversize ports now send in the cycle after a returned credit, so a receiver whose credit loop spans its depth keeps
one item a cycle. Ports, budgets and views are as in release 2.0. The figures below come from the release run of
release 2.1 (runs T14 and B40 in ``runs/runs.rst``, commit 549a847).

.. list-table:: Releases 2.0 and 2.1 at the block's ports and inside its tiles
   :header-rows: 1

   * - Figure
     - Release 2.0 (T12, B38)
     - Release 2.1 (T14, B40)
   * - block setup at SS (sign-off), worst path
     - +87.0 ps
     - +45.1 ps, ``stamp0_credit`` to its stamp queue's count
   * - walker loop at SS, flat, without and with the top's wires' coupling
     - +119.8 ps, +77.1 ps
     - +119.8 ps, +77.0 ps
   * - flat hold at FF, worst
     - +6.1 ps
     - +10.0 ps
   * - hold with coupling: from the tile's inputs, to its outputs, inside it
     - +16.8, +37.0, +5.3 ps
     - +20.8, +36.7, +5.6 ps
   * - block model minus flat timing; tile model minus flat timing
     - within 1.3 ps; within 0.5 ps
     - within 1.3 ps; within 0.5 ps
   * - block power on the workload (sign-off)
     - 310.7 mW
     - 310.9 mW
   * - the top's chains, gclk and rclk
     - 250 to 276, 126
     - 260 to 275, 126

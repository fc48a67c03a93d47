Waitsburg-MTB plan
==================

Waitsburg-MTB is the microtriangle bound and stamp front end of a raster engine. It takes assembled triangles on two
320-bit ports, projects each vertex, snaps it to signed 16.8 fixed point and computes a subpixel bounding box, which is
clamped to the scissor and tightened against the MSAA sample region. A box that covers at most four aligned 2x2
stamps, laid out 2x2, 4x1 or 1x4, leaves as stamps on one of four stamp ports. A larger box leaves whole on the
oversize port for the classic setup path. An empty box is culled, and a triangle with w <= 0 is counted and dropped.
A 530-bit texture return bus crosses the block with exactly two register stages.

The bounding box tightening follows "Microtriangle shader rasterization", Section 3.2 (Microtriangle bounding box
optimization), and the stamp layouts follow its Section 3.1. Ports, formats and registers are specified in
``doc/interface.rst``.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - top level
     - ``mtb``
     - tile instances, 18 SRAMs, top logic
   * - hardened partition
     - ``mtb_tile``
     - one netlist and layout, placed NUM_TILES times, no parameter override
   * - functional clock
     - ``gclk``
     - 889 ps, setup at SS (0.63 V, 100 C) with 5% OCV, hold at FF and SS
   * - ring clock
     - ``rclk``
     - 10 ns, asynchronous to gclk
   * - modes
     - ``func``, ``shift``
     - shift runs both clocks at 10 ns with ``scan_en`` = 1 and ``test_mode`` = 1
   * - corners
     - SS, TT, FF
     - SS for setup, FF and SS for hold, TT for power and IR drop

Other clock periods are not specified.

Arithmetic
----------

All floating-point operations are binary32 with these rules.

* A denormal input is taken as zero of the same sign.
* A NaN input, or an invalid operation (zero times infinity, or infinity minus infinity in the FMA), gives the quiet
  NaN 0x7FC00000.
* Infinities follow IEEE 754.
* A finite nonzero exact result v is rounded once to a 24-bit significand, to nearest with ties to even, with an
  unbounded exponent, giving r. If the magnitude of r is at least 2^128 the result is infinity of the sign of v. If it is
  below 2^-126 the result is zero of the sign of v, so denormal results are flushed after rounding.
* An exact zero result follows IEEE 754: a product of zero has the exclusive OR of the signs, and the FMA gives +0 for
  an exact zero sum of operands of opposite signs.

The sign of a zero and the payload of a NaN never reach a port, since the snap treats every zero alike and every NaN
as out of range.

For each vertex i the tile computes, with one rounding in each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Result
   * - reciprocal
     - ``mtb_recip``
     - r_i = 1 / w_i, correctly rounded
   * - projection
     - ``mtb_fmul``
     - x'_i = x_i r_i, y'_i = y_i r_i
   * - viewport
     - ``mtb_fma``
     - X_i = x'_i scale_x + offset_x, Y_i = y'_i scale_y + offset_y, fused
   * - snap
     - ``mtb_snap``
     - Xs_i = X_i x 256 rounded to the nearest integer, ties to even

The snap marks a coordinate bad when it is a NaN or an infinity, or when the rounded Xs_i lies outside -2^23 to
2^23 - 1, the range of signed 16.8. So 2^23 - 0.5 rounds to 2^23 and is out of range, while -2^23 + 0.5 rounds to
-2^23 and is in range.

Outcome of a triangle
---------------------

The tests below are taken in this order, and the first that applies decides the outcome.

#. **Drop.** Some w_i, after the flush of denormals, is a zero of either sign, or has its sign bit set and is not a
   NaN. The triangle is dropped and ``drop_count`` of its tile is incremented. A w of +infinity is not dropped (its
   reciprocal is +0), nor is a NaN w of either sign.
#. **Forced.** flags[0] is set. The triangle leaves on the oversize port.
#. **Not representable.** Some of the six snapped coordinates is bad. Oversize.
#. **Empty.** The box is empty after the scissor clamp and the tightening below. The triangle is culled.
#. **Too large.** The stamp range is not one of the allowed layouts. Oversize.
#. **Offsets.** Some vertex offset from some live stamp does not fit signed 5.8. Oversize.
#. Otherwise the triangle leaves as its live stamps.

Box, clamp and tightening
~~~~~~~~~~~~~~~~~~~~~~~~~

All quantities in this section are integers in 1/256 pixel, with enough bits that nothing overflows.

#. xmin, xmax, ymin and ymax are the extremes of Xs_i and Ys_i.
#. With the scissor registers (first and last column sx0 and sx1, first and last row sy0 and sy1, inclusive), the box
   is clamped to xlo = max(xmin, 256 sx0), xhi = min(xmax, 256 sx1 + 255), and likewise in y.
#. The inclusive pixel range is px0 = floor(xlo / 256) and px1 = floor(xhi / 256), and likewise py0 and py1.
#. With the sample region (x low sl_x, x high sh_x, and likewise in y, from 0 to 255), px0 is incremented when
   xlo mod 256 > sh_x, because no sample of that pixel column can lie inside the box. px1 is decremented when
   xhi mod 256 < sl_x. Rows are treated alike.
#. The box is empty when px0 > px1 or py0 > py1.

Equality does not tighten, since a sample exactly on a box edge may be covered. A clamped edge lies on a pixel edge
(fraction 0 or 255) and so is never tightened, which keeps the rule exact at the scissor and viewport borders. The
sample region of each MSAA mode is that of the standard sample positions:

.. list-table::
   :header-rows: 1

   * - Mode
     - Positions from the pixel centre, 1/16 pixel
     - ``sample_region``
   * - 1x
     - (0, 0)
     - 0x80808080
   * - 2x
     - (4, 4), (-4, -4)
     - 0xC040C040
   * - 4x
     - (-2, -6), (6, -2), (-6, 2), (2, 6)
     - 0xE020E020
   * - 8x
     - from -7 to 7 in both axes
     - 0xF010F010
   * - 16x
     - from -8 to 7 in both axes
     - 0xF000F000

Stamps and layouts
~~~~~~~~~~~~~~~~~~

Stamp columns run from c0 = floor(px0 / 2) to c1 = floor(px1 / 2), and rows from r0 = floor(py0 / 2) to r1, with
nx = c1 - c0 + 1 and ny = r1 - r0 + 1. The layout is chosen in this order:

.. list-table::
   :header-rows: 1

   * - Condition
     - Layout
     - Slot s = 0..3 lies at
   * - nx <= 2 and ny <= 2
     - 2x2
     - (c0 + s mod 2, r0 + floor(s / 2))
   * - ny = 1 and nx <= 4
     - 4x1
     - (c0 + s, r0)
   * - nx = 1 and ny <= 4
     - 1x4
     - (c0, r0 + s)
   * - otherwise
     - none
     - oversize

A slot is live when its column is at most c1 and its row at most r1. The live slots form a 4-bit mask, and the walker
sends them from slot 0 upward. The shape of a stamp at (c, r) has bit (dx + 2 dy) set when px0 <= 2c + dx <= px1 and
py0 <= 2r + dy <= py1, so every live stamp has at least one bit set.

The offsets of a stamp are Xs_i - 512 c and Ys_i - 512 r for the three vertices, from the unclamped snapped
coordinates. Each must lie in -4096 to 4095 for every live stamp, or the triangle leaves on the oversize port.

Tile
----

A tile takes one triangle every six cycles, since its reciprocal accepts a w every second cycle, and emits at most one
item a cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - input buffer
     - ``TILE_DEPTH`` entries of 320 bits with their results. An entry is freed, and its credit returned, when its
       triangle is culled or dropped, when its last stamp leaves, or when the last beat of its oversize word leaves.
   * - sequencer
     - issues w0, w1 and w2 of the oldest waiting entry on cycles 0, 2 and 4, then x and y of each vertex as its
       reciprocal returns, onto the multiplier and the FMA
   * - ``mtb_recip``, ``mtb_fmul``, ``mtb_fma``, ``mtb_snap``
     - the arithmetic above, fully pipelined, the reciprocal at one operand every second cycle
   * - ``mtb_bounds``
     - box, clamp, tightening, cull, layout, mask, shapes, offsets and the outcome, written into the entry
   * - ``mtb_walker``
     - picks the next live stamp from the mask, clears it, checks and updates the output credit count, and loads the
       next entry on the last stamp, in one cycle. Sends an oversize word as three beats.
   * - ``mtb_ring_node``
     - staging and committed registers in rclk, the gclk shadow loaded by ``cfg_apply``, and ``drop_count``

Entries are processed and sent in the order in which they were written. The depth ``TILE_DEPTH`` is the round trip
from a send by the distributor to the return of its credit at the distributor, in cycles, divided by six and rounded up.

.. list-table:: Latency of one triangle, gclk cycles, cycle 0 being the cycle ``tin_valid`` is high at the tile
   :header-rows: 1

   * - Step
     - Cycle
   * - send decided by the distributor (two register stages on the lane)
     - -2
   * - entry written
     - 0
   * - w0, w1 and w2 into the reciprocal (latency 9, one operand every second cycle)
     - 2, 4, 6
   * - x0 to y2 into the multiplier (latency 3)
     - 12 to 17
   * - FMA results (latency 5)
     - 20 to 25
   * - snap results (latency 2)
     - 22 to 27
   * - bounds: clamped extremes, tightening, ranges and layout
     - 28 to 31
   * - first item at the tile port
     - 33
   * - last item of a four-item triangle, and its ``tin_credit``
     - 36
   * - credit usable again by the distributor
     - 38 to 43

The round trip is 37 cycles at least and 43 on average under the workload, when the walker waits for the items of
earlier triangles, so ``TILE_DEPTH`` is 8, which covers 48 cycles. With twelve tiles, seven entries gave 1948
triangles per 1000 cycles on the workload and eight gave 1980.2 (run S1).

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - triangle queues
     - one per port, 128 entries of 320 bits in five 128x64 two-port SRAMs, with a registered ready
   * - distributor
     - two lanes, lane 0 along the south row (tiles 0 to 4) and lane 1 along the north row (tiles 5 to 9). Each cycle
       each lane may send one queue head to the next tile of its row, in round-robin order over the row's five tiles,
       that holds a credit. Either queue can feed either lane.
   * - lane segments
     - one per group, with one register for each of the group's tiles beside that tile's pins, and the first return
       stage of its credits and ``cfg_idle``
   * - collectors
     - one per group, with a staging buffer of ``OUT_DEPTH`` entries for each of the group's tiles. A round-robin
       arbiter moves one item a cycle into the group's stamp queue or oversize assembler, and holds its grant on one
       tile from the first beat of an oversize word to its last.
   * - stamp queues
     - one per group and stamp port, 128 entries of 128 bits in two 128x64 two-port SRAMs. A credit returned in a
       cycle allows a send in that cycle. The SRAMs read ahead of the pop, and the port register takes each stamp once
       as it reaches the head, so the credit input reaches registers only, never an SRAM or a clock gate.
   * - oversize assemblers
     - one per group, each collecting the three beats of one word. The oversize port takes finished words in
       round-robin order over the four groups. Its register takes the picked word in every cycle that has one, so
       that its clock gate does not wait for the credit, which is counted in the cycle it returns.
   * - texture bus
     - two register stages without reset, at one third and two thirds of the block's width
   * - ring top node
     - at the head of the ring, the top registers and commit control. At the tail, the detection of a returning
       commit and the apply request into gclk.
   * - reset synchronizers
     - one per domain and one for power-on, then equal register stages to every tile

Each row of five tiles is split into a group of three and a group of two neighbouring tiles, and each group has its
own stamp port. The tile count is fixed at ten in the RTL, and another count stops elaboration.

.. list-table:: Groups
   :header-rows: 1

   * - Group and stamp port
     - Tiles
     - Row and lane
     - Positions on the lane
   * - 0
     - 0, 1, 2
     - south, lane 0
     - 0 to 2 (west)
   * - 1
     - 3, 4
     - south, lane 0
     - 3 and 4 (east)
   * - 2
     - 5, 6, 7
     - north, lane 1
     - 0 to 2 (east)
   * - 3
     - 8, 9
     - north, lane 1
     - 3 and 4 (west)

The block has 10 x ``TILE_CHAINS`` + ``TOP_CHAINS`` = 10 x 32 + 66 = 386 scan chains. Synthesis of the top at commit
609b8f7 (``make synth-top``) gives 33,185 cells and 17,389 flops besides its 18 SRAMs and ten tile instances, which is
264 flops a chain over the 66 chains of the top before scan growth. At twelve tiles the top had 36,974 cells and
19,111 flops.

Rate
~~~~

The block takes ten triangles every six cycles, 1,667 per 1000 cycles, since each tile takes one every six cycles. The
specification's limit for the sustained workload is 1,650 (99%). Each lane sends at most one triangle a cycle into a
row that takes 5 / 6. Each group moves one item a cycle into its stamp port, so the rate holds while the triangles of
a three-tile group average at most two items (stamps, or three beats for an oversize word), and those of a two-tile
group at most three. The oversize port sends one word a cycle for all four groups.

The sustained workload uses a mix of one quarter each of one-stamp, two-stamp and four-stamp triangles and culled
triangles (1.75 items on average). The testbench first holds every output credit until both triangle queues are full,
so that the measuring window sees the block's own rate rather than its buffers, and then returns every credit in the
cycle after its item. At commit 549a847 the workload run of ``signoff run signoff/mtb.toml --only lock,design,bench``
measures 1661.2 triangles per 1000 cycles over a window of 4000 cycles that starts 300 cycles after the credits are
released, 99.7% of the peak and 11.2 above the limit.

At commit 609b8f7, whose stamp ports still restarted two cycles after a credit, the same run measured 1659.0. Its
0.5% of loss was traced by counting, in a simulation of the same workload run, the cycles in which each tile's
sequencer could start a triangle and found none, the cycles in which each walker had no output credit, and each
collector's grants (a probe bench outside the repository, not part of the testbench).

.. list-table:: Workload window of 4000 cycles, commit 609b8f7
   :header-rows: 1

   * - Tiles
     - Group size
     - Collector busy
     - Walker without output credit, cycles a tile
     - Start cycles lost, a tile
     - Triangles started, a tile (peak 666.7)
   * - 0, 1, 2
     - 3
     - 88.1%
     - 408 to 516
     - 13 to 34
     - 661 to 665
   * - 3, 4
     - 2
     - 57.7%
     - 15 and 17
     - 0
     - 667
   * - 5, 6, 7
     - 3
     - 86.6%
     - 425 to 506
     - 33 to 48
     - 659 to 661
   * - 8, 9
     - 2
     - 58.5%
     - 11 and 24
     - 0
     - 666 and 667

The whole loss, 7.7 triangles per 1000 cycles, falls in the six tiles of the three-tile groups. Under the workload's
mix a three-tile group offers its collector 0.875 items a cycle. When its tiles emit their items in the same cycles,
items wait in the staging buffers, a walker runs out of its ``OUT_DEPTH`` = 4 output credits, and the entry stays in
the tile until its last item has left. The round trip of an entry then reaches 65 to 73 cycles, against the 48 cycles
that eight entries cover at one triangle every six cycles (51 to 54 at most in the two-tile groups), and the sequencer
waits for its next entry to be refilled. The collectors never idle while an item waits, and the stamp queues never
refuse one, so the cause is the collector's occupancy under bursts, not its arbitration.

The same counts on the twelve-tile RTL of commit d08b97a reproduce its 1980.2 and show the same cause in every tile:
all four collectors were 84% to 89% busy and each tile lost 21 to 73 start cycles. There each lane was also 99% busy,
since a row of six tiles takes one triangle a cycle, so a late credit could not be made up on the lane.

Configuration
-------------

The host writes the staging registers of one tile node, or of all of them by broadcast, and then sends a commit. The
commit copies staging to committed in every tile node as it passes. When it has returned to the top, the top raises an
apply request into gclk through a four-phase handshake. The gclk side lowers both ``triK_ready`` and lets the
distributor empty both queues. The apply must then wait until both lanes are empty and every tile's input credits have
all returned before it samples ``cfg_idle`` and pulses ``cfg_apply`` to every tile in the same cycle, through equal
register stages. Each tile loads its shadow from the committed registers, which cannot change at that time because no
new commit can start before the apply has finished. The apply count in ``status`` then increments and ``ring_ready``
and ``triK_ready`` rise again.

So every triangle taken before the apply request uses the old configuration and every triangle taken after the apply
uses the new one, whatever queue, lane or tile it passes.

The drained flags that the apply control waits for enforce this order. The distributor's flag requires both lane
launch registers to be empty and its credit count for every tile to be back at ``TILE_DEPTH``, together with
``cfg_idle`` of every tile, and each lane segment's flag requires its tile registers to be empty. A credit returns
only when the tile frees the entry, so a triangle still on a lane or in a tile keeps its credit away and the flag low,
even while its tile's ``cfg_idle`` is still high (its fall reaches the distributor four cycles after the send). Every
flag is registered once at its unit and once in the apply control, so that they describe one cycle in which the queues
are empty and ready is low, and no triangle can be sent after it. The top asserts in simulation that, in every cycle
of ``cfg_apply``, no queue head is taken, both lanes and every tile input are empty, and every tile reports
``cfg_idle``.

Resets
------

Each reset is synchronized once in the top and reaches every tile through the same number of register stages, so every
register of a domain leaves reset in the same cycle. At the tile, ``grst_n`` and ``rrst_n`` are synchronous inputs. The
committed registers and the shadows have no reset, so that neither reset alone can change the configuration in use.
When both resets are low at the same time (power-on), a third synchronizer in each domain marks it, and after release
the top sends a commit of the staging reset values on its own, which the normal apply then loads into every shadow.
``triK_ready`` stays low until that apply has finished. In test mode the synchronizers are bypassed.

An apply is never started while the synchronized ring reset is asserted, because the request is a ring register that
the ring reset clears. An apply already under way in gclk finishes, since the committed registers that it loads are
complete once the commit has returned.

A gclk reset alone returns an apply under way to idle, and the apply then runs again for the request that the ring
side still holds. An apply that has finished keeps its acknowledge and busy flag through the reset until the ring side
drops its request, since a gclk side cleared at that point would see the request still high and repeat the apply,
and ``ring_ready`` would fall again after it had risen. Only the power-on reset clears that state.

The simulation checks of every unit are off while ``test_mode`` is high, because shift and capture leave the
registers in any state. Functional operation after test mode starts with a reset.

Floorplan
---------

Size
~~~~

The first synthesis (run S1) gave 26,699 cells for the tile with seven input entries and 28,030 with eight. The top
without its tiles had 32,180 cells in S1 and 36,974 in run B6, after a lane register was added beside each tile, and
its lane registers and collector staging scale with the tile count. Twelve tiles make about 373,000 cells (372,870 in
B6), eleven about 342,000 and ten about 311,000, against about 306,000 in the specification, so ``NUM_TILES`` is 10. The tile itself
does not change, and its RTL, netlist, layout and sign-off (run T4) carry over.

Tile
~~~~

The tile's core holds the synthesized cells and the area that the scan swap will add, at the starting utilization of
58%. Each DFFHQN flop becomes its SDFH twin of the same drive, which is 0.073 um2 larger at x1. The die is k x 0.27 um
wide and k x 0.54 um tall, so its width is a whole number of 0.054 um sites, its height a whole number of 0.27 um
rows, and its aspect 1:2. The core lies 1.08 um (four rows) inside each die edge, and k is the smallest whole number
whose core holds this area:

    core area = (cell area + scan growth) / 0.58

.. list-table:: Tile die, from the floorplan of run T4
   :header-rows: 1

   * - Item
     - Value
   * - cell area
     - 4,565.9 um2
   * - scan growth
     - 607.7 um2 (8,336 flops)
   * - core area needed
     - 8,920.0 um2
   * - k
     - 254 (a k of 253 gives a core of only 8,894.5 um2)
   * - die
     - 68.58 x 137.16 um

From release 2.0 the floorplan fixes the die at 68.58 x 137.16 um, the locked outline, instead of deriving k. With
the counts in the RTL the cell area is 4,699.8 um2 and the rule above would step k to 257, a die of 69.39 x
138.78 um over the locked area (design review, Z2). The floorplan reports the starting utilization against 58 +- 2
points instead, 59.4% for release 2.0's netlist.
   * - core
     - 66.42 x 135.00 um, 8,966.7 um2
   * - starting utilization
     - 57.7% on the floorplan, 64% in the final stage after repair, the clock tree and hold buffers

The tile has 544 signal pins: 322 for the triangle input, 132 for the output channel, 2 for the configuration, 4 for
the clocks and resets, 18 for the ring, 2 test controls and 64 scan ports. They sit on the north edge, which faces the
spine, in the order of the data flow from west to east (triangle in, output channel, configuration, clocks and
resets, ring, test), with the bits of ``scan_in`` and ``scan_out`` interleaved. They are spread evenly from 0.5 um
inside the core's west edge to 0.5 um inside its east edge, 1.58 to 67.00 um, which gives one pin every 0.120 um, and
alternate between M3 and M5. Every pin keeps at least two tracks from the last pin on its layer (0.072 um on M3 and
0.096 um on M5), against the 0.240 um between two pins of one layer. An M5 pin must stay 0.1 um clear of each strap
pair, which blocks 0.512 um of every 4.32 um of M5 (12%), so a pin that falls there takes M3 or moves along the
edge, whichever moves it less.

The supply is M1 and M2 rails of 0.018 um along the rows, crossed by M5 straps that are also the tile's supply pins.
A strap pair (VSS, then VDD) is 0.312 um wide (two straps of 0.12 um, 0.072 um apart) and repeats every 4.32 um from
1.08 um inside the core's west edge. The top reaches the straps with M6 straps. Taps stand every 25 um along each row,
as the kit requires, with an endcap at both ends. Signals route on M2 to M5 and clocks on M4 and M5. The tile's
abstract blocks M1 to M5 over the whole die, so the top crosses a tile on M6 and above only.

.. list-table:: Tile implementation margins
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - setup margin of each repair
     - 5 ps
     -
   * - hold margin of each repair
     - 10 ps
     - In run T2 extraction took 6.1 ps of the margin at FF (10 ps at repair, 3.9 ps extracted), so hold is repaired
       after the clock tree, on the global routes and again on extracted wires. The margin also allows for the
       tile's hold paths reading worse in flat timing than in the tile alone, about 5 ps, a figure that no run
       record holds.
   * - clock wire estimate before the tree
     - M5
     - The kit's average layer is far more resistive than M5, on which the tree is built.
   * - port buffers
     - BUFx2_ASAP7_75t_R on each port, kept through repair
     - The top sees one known load and driver at each pin. The port budgets leave room for a regular-threshold
       buffer, and a faster one would take hold margin from inputs with a minimum delay of 0. Repairs must not move
       logic onto a port's net, which the setup repair after the clock tree once did to ``ring_in_data[0]``.

The kit has one set of extraction rules, so the tile's SS, TT and FF parasitics hold the same values under three
names, and only the cells differ between corners.

The south row is placed R0 and the north row MX, so every tile's pins face the spine.

Block
~~~~~

The block is five tiles and four channels wide and two tiles and the spine tall. The north row is mirrored (MX)
and runs east to west, so that every tile's pins face the spine and the ring passes the tiles in index order. The
channels between tiles carry nothing that needs them wide (the tiles' scan wires cross the tiles on M7), so each
is the narrowest step of at least 5 um that keeps every tile on the 0.144 um grid on which the tile's tracks and
the top's agree, 5.004 um, which makes the die 367.25 um wide. The spine takes the height that the specification's
die area ceiling of 135,000 um2 leaves, 86.40 um, which makes the die 367.25 x 367.20 um, 134,856 um2. Its starting
utilization is 31.6%, against the 52% of the specification, which would need a spine of 59.1 um. The smallest spine
that routed clean, 73.44 um (39.2%, run B18), could not take the repairs of the ECO on the routed top, as the
attempts below show.

The spine must carry only the wires that have to run along it. An upright SRAM obstructs M1 to M4 over 33.6 um, so
every west-to-east wire that passes an SRAM column crosses it on M6 above the SRAM or on M2 and M4 in the rows beside
it. The first routed block (twelve tiles) needed a 95 um spine because some 3,250 such wires crossed the SRAM
columns: the bus (530), both lanes (640), the tiles' scan wires from the west edge (768) and the top's own logic.
The tiles' scan wires leave the spine here. Each tile's 64 scan ports stand on the block edge beside that tile,
over its scan pins and the channel east of them, and reach the tile's pins on M7 over the tile. The top's own 66
chains are stitched in stripes inside one tile column each, with their ports on the south edge beside that column,
so that no chain runs along the spine. The lanes were first held to M6 and M7, so that they would run on M6 over the
spine-side band of their own tile row, where the tile leaves M6 free. Their via stacks down to the lane registers
and repeaters then crowded M6 and V6 in one band and left 9,000 detailed-route violations there (run B10), so the
lanes are held to M4 to M7 and run in the spine. The bus stays in the spine.

.. list-table:: Track budget across the worst SRAM column, west-to-east wires
   :header-rows: 1

   * - Wires
     - Estimate before the first run
     - Global route of run B8 (58.32 um spine)
   * - texture bus
     - 530
     - 340 to 510 in the spine, the rest on M6 over the tile rows' spine-side edge
   * - triangle queue read and write data
     - 256
     - 110 to 200
   * - oversize words and beats
     - 512
     - 100 to 210
   * - distributor lanes
     - 0
     - 80 to 140 (held to M6 and M7, mostly over the tiles)
   * - collectors, tile outputs, control, credits, ring, clocks and resets
     - 200
     - the rest
   * - total
     - 1,500
     - 1,330 to 1,980 at seven cuts, 1,790 mean

The B8 budget left about half of the crossings to "the rest". ``flow/top/cut_table.py`` now counts them from the
global route segments of every run, at the same seven cuts and at the centre of every SRAM column, and puts each net
to the units at its ends by walking through unnamed cells to the named registers, macros and ports. It counts route
segments, so a net that branches is counted once for each branch that crosses. The table below is the worst SRAM
column of release 1.0 and of the spine that release 1.1 takes (``runs/excerpts/cuts_b15.txt`` and ``cuts_b18.txt``).

.. list-table:: Crossings of the worst SRAM column by unit, global route
   :header-rows: 1

   * - Wires
     - B15, 86.40 um, column at 193.8 um
     - B18, 73.44 um, column at 92.7 um
     - Why they cross
   * - distributor to lane registers
     - 620
     - 430
     - Each lane runs from the distributor at the middle to the tiles at both ends of its row.
   * - texture bus
     - 522
     - 486
     - The bus runs the length of the spine with its stages at one and two thirds.
   * - triangle queues, their ports and the distributor
     - 485
     - 289
     - The ten banks flank the distributor, so their data runs to the queue logic beside it.
   * - collectors to oversize assemblers (beats)
     - 244
     - 189
     - The assemblers stand together below the oversize pins in the middle and each collector stands in its own
       group, so beats of 130 bits cross from the outer groups.
   * - tile outputs to collectors
     - 88
     - 231
     - A group of three tiles spans three columns, and its collector stands in one of them.
   * - oversize assemblers and port, to the pins
     - 232
     - 144
     - The port's words run to the pins in the middle of the north edge.
   * - collectors, stamp queues and their ports
     - 8
     - 145
     - Within each group's span, near the ends of the spine.
   * - clock, scan enable, resets, control and the rest
     - 211
     - 166
     - Trees and control that reach every column.
   * - total
     - 2,410
     - 2,080
     -

The bus and the lanes take over 900 of every column's wires at any height. No finished oversize word runs along the
spine: the wires from the assemblers to the port are at most 66 at any cut of these runs.

Release 1.1 tried three ways to a smaller spine, each judged at global route by overflow, the worst column's count,
the share of the die that asks for more than detailed routing can fill, and timing after the repair on the routes.

.. list-table:: Spine attempts of release 1.1
   :header-rows: 1

   * - Run
     - Spine
     - Change
     - Worst column
     - Over capacity
     - Setup at global route
     - Detailed route
   * - B15
     - 86.40 um
     - release 1.0
     - 2,410
     - 6.2%
     - +81.0 ps
     - clean
   * - B16
     - 66.96 um
     - attempt 1, the flow of release 1.0 with every later fix
     - 2,032
     - 14.1%
     - -296.1 ps
     - not tried
   * - B17
     - 66.96 um
     - attempt 2, the top's chains in column stripes
     - 2,012
     - 12.6%
     - -24.7 ps
     - 49,656 violations after nine passes, stopped
   * - B19
     - 69.12 um
     - attempt 3, beats and tile outputs held to M6 and M7
     - 2,016
     - 11.8%
     - -183.0 ps
     - not tried
   * - B22
     - 69.12 um
     - attempt 2
     - 1,993
     - 11.4%
     - -208.7 ps
     - not tried
   * - B23
     - 71.28 um
     - attempt 2
     - not counted
     - 9.9%
     - -36.6 ps
     - about 5,800 violations after five calls, stopped
   * - B18
     - 73.44 um
     - attempt 2
     - 2,080
     - 9.5%
     - +22.5 ps
     - clean, but the ECO left 2,716
   * - B24
     - 75.60 um
     - attempt 2, ring strip
     - not counted
     - 8.5%
     - +27.0 ps
     - about 16,500 violations, stopped
   * - B25
     - 79.92 um
     - attempt 2, ring strip
     - not counted
     - 7.8%
     - +21.2 ps
     - about 9,000 violations, stopped

Attempt 1 found one more cause. The trunk's wires at twice the width and spacing did not fit the full M6 over the
SRAM row, so the router left their layers and ran 110 um of the trunk on M2, and the tiles' clock pins came 40 to
90 ps late. The trunk now routes first on M6 and M7 at the default width. Even so the top's trees spread to 304 ps
of skew on the detoured routes, and repair left -296 ps. Attempt 2 stitched the top's chains inside their columns.
It took 3.5% of the wire out of the spine (1,127,711 um against 1,168,816 um at 66.96 um) and brought setup within
25 ps at global route, but at 66.96 um detailed routing fell only slowly, and 66.96 um is the height at which run
B9 failed too. Attempt 3 held the beats and the tile outputs to M6 and M7 so that they would cross over the tile
rows, whose M6 is nearly free. The router kept the beats on the spine's own M6 (212 to 263 crossings against 182 to
242), only the tile outputs moved (144 against 231 at the worst column), and the beats' detours cost 183 ps, so
attempt 3 was dropped. With attempt 2, 69.12 um missed setup by 209 ps on the lanes and the beats, and 73.44 um met
setup at global route and routed clean after six calls of the detailed router, with its last violations on M6 over
the SRAMs of triangle queue 0, west of bus stage 1, where the cut table's worst column is. The ECO on that routed top
then added 49 hold buffers and repaired 387 nets whose slew the detours had raised (346 pins over the cells' 320 ps
at SS, against 129 in B15). The router could not place their wires: calls with new seeds stayed between 3 and 313
violations beside the SRAM pins, and a full route of every net from its guides ended at 2,716, again mostly on M6
over the SRAM row. At 71.28 um detailed routing did not close at all, and spines of 75.60 and 79.92 um were stopped
in detailed routing at 16,500 and 9,000 violations for lack of time. Release 1.1 therefore keeps the 86.40 um spine
with attempt 2's chains. A spine under 80 um needs fewer wires over the SRAM row's M6, or the ECO's repairs made
before detailed routing, and not a different height. No spine under 60 um was tried, so the lane band of the review
case W4 was never short.

Release 1.2 rebuilt 73.44 um with the repairs ahead of detailed routing. Placement repairs the slew of the nets
that came out over 1.3 times their pins' spanning tree in B18's routes, against 270 ps divided by that ratio. The
clock tree stage repairs the ``scan_en`` nets of the clock gates' copies, which case analysis had hidden from every
repair. Global route repairs slew on the nets over 270 ps alone and hold to the ECO's margins, keeps 15% of M6 free
over the worst column, and holds the input ports' cones through its last setup repair. The ECO swaps threshold
flavours and grows drives before it adds any buffer, and stops above 600 cells or 1,300 nets.

.. list-table:: Spine attempts of release 1.2
   :header-rows: 1

   * - Run
     - Spine
     - Change
     - Worst column
     - Setup at global route
     - Detailed route and ECO
   * - B27
     - 73.44 um
     - repairs ahead of routing
     - 2,040
     - +11.0 ps
     - clean in six calls; the ECO (561 cells, 1,225 nets) over its ceiling
   * - B31
     - 73.44 um
     - input cones held, the ECO by swaps
     - 2,041
     - +18.2 ps
     - clean in six calls; the ECO (252 cells, 605 nets) clean after a full route; setup -69.8 ps, hold -13.6 ps
   * - B32
     - 75.60 um
     - as B31
     - not counted
     - -53.0 ps
     - 7,020 violations in the sixth call, most on M6 over queue 1's banks, stopped
   * - B34
     - 86.40 um
     - as B31
     - 2,331
     - +78.5 ps
     - clean in three calls; the ECO (29 cells, 68 nets) clean in one

The repairs did what the review asked of them: the 73.44 um ECO routed. The routes themselves did not hold timing.
The read data of triangle queue 0 crosses the worst column from bank 4 to the slot registers over more than 400 um
of wire, met setup by 18 ps at global route and missed by 23 ps on the detailed routes. With a further 47 ps
lost in the ECO's full route, release 1.2 keeps 86.40 um. A smaller spine needs that read path shortened in
the floorplan, with the queue's banks nearer its slot registers, before the height can fall.

The die is 367.25 x 367.20 um, 134,856 um2, with an aspect of 1.00:1. The requirements' 3:2 belongs to rows of six
tiles. Ten 1:2 tiles in two rows of five are 1.41:1 before any spine, and 3:2 at this height would need 551 um of
width, far over the area ceiling, so the aspect follows from the tile count that the requirements accept.

SRAMs are placed R0, R180, MX or MY only, since turning one by 90 degrees would put its fins across those of the
rows. All 18 stand in one row on the spine's centre line, so that full M2, M4 and M6 channels run the whole width
above and below them. The ten of the triangle queues flank the distributor at the middle, queue 0 to the west with
its pins east and queue 1 to the east with its pins west, 5.4 um apart. The two texture bus stages are held in 12 um
regions of the spine at one third and two thirds of the width (122.4 and 244.8 um), which fall inside the span of
the triangle queues, so the bank that would cover a stage moves outward past it and the stage stands in the gap.
Each stamp queue's pair stands back to back with its pins outward beyond the triangle queues, on the side of its
group's tiles, the group nearer the middle first: groups 0 and 3 west, groups 2 and 1 east, 41 um apart centre to
centre so that the facing pin edges keep about 20 um between them. Each stamp port's pins lie on the stretch of the
south edge nearest its queue.

Each tile's last lane register stands in a 12.96 um band of the spine's rows beside the tile's ``tin_data`` pins,
which lie over the west 41 um of the tile's spine edge. Triangle and oversize ports are on the north edge and stamp
ports on the south edge, on M7 over the tile rows, clear of the M7 straps and of the tiles' scan stretches. The
triangle and oversize pins stand within the middle 200 um of the north edge, over the triangle queues, so that
their wires come down over the north tiles to the queues instead of along the spine. Nets longer than 80 um get
repeaters at placement. The bus
enters west and leaves east at the spine on M4 and M6, beside the ring, clocks and resets on the west edge. The test
controls are on the west edge on M6, beside the tile rows next to the spine. Each tile column's share of the top's
own chains has its ports in a 12 um stretch of the south edge west of the tiles' chain ports there. Placement gives
each column chains in proportion to its scan flops, stitches them in stripes from west to east, and moves the ports
to the columns that took them, so that each chain lies inside its column and ends near its ports.

.. list-table:: Block implementation margins
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - setup and hold margin of each repair before routing
     - 5 ps, 10 ps
     - as at the tile
   * - longest net without a repeater at placement
     - 80 um
     - In run B9 the global routes put a 130 um bus segment on M2 and M4 through the crowded spine, where it reached
       790 ps of slew against the 320 ps limit.
   * - hold margin of the ECO on the routed top
     - 12 ps, 20 ps on paths from input ports
     - The ECO lists hold in OpenROAD's timer on the flow's extraction. Sign-off's own extraction read the worst hold
       1.4 and 6.2 ps under the ECO's former 8 ps (runs B13 and B14), and 13 ps less on a bus input, whose path has
       no common clock path with its register to cancel the difference on the trunk's wires (run B5).
   * - slew limit of the ECO's list
     - 270 ps against the cells' 320 ps
     - Sign-off's extraction read two pins at 325 and 331 ps that the ECO's timer put under 300 ps (run B12).

Repairs carried over from run B18
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The release flow keeps two repairs that were measured on run B18 at a 73.44 um spine. Placement tightens the slew
limit of the nets in ``flow/top/detours_b18.txt``, and global route holds back 15% of M6 over x 85 to 114 um, where
B18's worst column stood. Their effect on the 86.40 um layout was measured on run B34. Its placement was run again
from B34's scan database with an empty detour list, and its global route from B34's clock tree database without the
reserve, and each rerun was carried through detailed routing, the ECO and the final stage with the flow otherwise
unchanged. Run the same way with both repairs in place, placement and global route reproduce B34's databases byte
for byte. A reserve of 0% is not the same as none, since the router still took 0.08% of M6 at the region's edges and
left 9 gcell edges over capacity there, so the rerun leaves the reserve's command out. ``flow/top/detour_slew.tcl``
gives the slew at the listed load pins at SS, and ``flow/top/column_use.py`` the M6 wires across the spine at every
1.08 um column of the global route, against the tracks that the supply stripes leave.

The list names each net by its load pins, since 1,851 of its 2,416 net names were made by B18's own repairs. Of the
listed nets, 2,397 reach a load pin in B34, and at placement those pins lie on 2,936 nets, which get limits of 130
to 200 ps (475 of them at the 130 ps floor). The repair against these limits resized 307 cells and added 422 buffers
on 410 nets (``4_place.log`` of B34), and the placement without the list has 422 cells fewer than B34's. At the
placement's estimate 117 of the 4,432 listed pins are over their tightened limit without the list and 6 with it, and
none is over 270 ps either way (243 ps at the worst without the list). On B34's routes only 202 of the listed nets
come out 50 um long and 1.3 times their spanning tree or more (``flow/top/detours.tcl``), among 515 such nets.

The worst SRAM column of B34 is at 193.8 um, the column of queue 1's bank 0 with 2,331 wires
(``runs/excerpts/cuts_b34.txt``), 80 um east of the reserve. The reserve covers queue 0's banks 4 and 3, whose
columns carry 2,086 and 2,198 wires. Inside the reserve M6 carries 60.5% of its free tracks on average and 70.8% in
its busiest column, against 57.2% over 56 to 85 um, 58.2% over 114 to 143 um and 79.2% over the worst column. All 50
gcell edges that B34's global route left over the router's adjusted capacity lie inside the reserve, each with
tracks free. Without the reserve M6 in those columns rises to 67.8% and 79.2%, no gcell edge is over capacity, and
the worst column stays at 193.8 um.

.. list-table:: Run B34 and its reruns without each repair
   :header-rows: 1

   * - Figure
     - B34
     - Without the detour list
     - Without the M6 reserve
   * - setup at SS after global route
     - +78.5 ps
     - +54.6 ps
     - +69.9 ps
   * - gcell edges over capacity after global route
     - 50, all in the reserve
     - 99, all in the reserve
     - none
   * - M6 use in the reserve's columns, mean and busiest
     - 60.5%, 70.8%
     - 61.5%, 71.8%
     - 67.8%, 79.2%
   * - worst SRAM column at global route
     - 2,331 at 193.8 um
     - 2,386 at 193.8 um
     - 2,324 at 193.8 um
   * - detailed route: violations after the first call, calls to 0
     - 2,008, 3
     - 2,012, 3
     - 2,161, 2
   * - listed load pins over 270 ps at SS on the routes
     - 11 on 7 nets
     - 21 on 18 nets
     - 17 on 11 nets
   * - ECO lists: hold endpoints, nets over 270 ps
     - 23, 19
     - 80, 45
     - 34, 34
   * - ECO: cells added, nets rerouted
     - 29, 68
     - 92, 211
     - 45, 102
   * - setup at SS, hold at FF after the ECO
     - +73.5 ps, +12.0 ps
     - +62.7 ps, +11.9 ps
     - +78.5 ps, +12.0 ps

The release layout needs neither repair. In each rerun detailed routing closes in at most three calls, the ECO
stays far under its ceiling of 600 cells and 1,300 nets and routes in one call, and timing after it meets in the
flow's own extraction (sign-off was not run on the reruns). One rerun cannot separate what the list does after
placement from the spread that any change ahead of the clock tree brings, since every later repair moves with it.
The global route added 8,628 hold buffers without the list against 5,415 in B34, and the rerun without the reserve,
which keeps the list, also raised the ECO's nets over 270 ps from 19 to 34 and the listed pins over 270 ps from 11
to 17. The reserve holds back M6 over columns that are not the worst at this height, it is the only place where
B34's global route runs over capacity, and the router named queue 0's bank 2 (141 to 150 um) or queue 1's bank 0
(190 to 198 um) as the place of most of its last violations in all three runs. Release 1.2 keeps both repairs,
since its flow is frozen. A later base release can drop the reserve or move it to the worst column of its own
layout, and a spine under 86.40 um needs a detour list measured on its own routes.

Top wires over the tiles
~~~~~~~~~~~~~~~~~~~~~~~~

The tile routes on M1 to M5 and its abstract obstructs those layers, so the top crosses a tile on M6 and M7 only.
Over the north tiles run the triangle and oversize wires (about 960) on M7, over the south tiles the stamp wires
(about 520) on M7, over every tile its own 64 scan wires on M7, and near the spine's edges some M6 of the spine's
own nets (the congestion map of run B15 in ``doc/pictures/mtb_congestion.png`` and the view of tile 7 in
``doc/pictures/mtb_tile_under_top.png``). Neither level's extraction sees the other's wires, so this coupling is in
no timing figure of sign-off. ``make coupling-estimate`` estimates it from the kit's extraction rules on the routed
layouts of both levels, with the block's wires switching against the victim (integration notes, Walker loop). On the
release's layouts the walker loop, the tile's critical path, falls from 96.9 to 75.3 ps of setup slack at SS in its
worst instance, the hold of the tile's input paths from 29.1 to 15.3 ps at FF, and the thinnest hold inside the
tile from 10.0 to 5.0 ps, so the tile's own margins cover it.

Clocks, power and scan
----------------------

gclk insertion is at most 595 ps and skew at most 100 ps across both levels in flat timing, about 250 ps for the trunk
and 250 ps inside a tile. Static IR drop is at most 2% a rail in total, 0.5% in the tile and 1.5% in the top, with
4 mW for each SRAM. Full scan uses chains of at most 300 flops inside one tile or the top.

The top's grid has M1 and M2 rails along the spine's rows, M5 straps every 4.32 um, M6 every 10.8 um, M7 every
5.4 um, and M8 and M9 every 5.4 um over the whole core, tiles included. The tiles join it where the top's M6 crosses
their M5 straps. The 18 SRAMs draw 72 mW at the specification's 4 mW each, all in one row 34 um tall, so each
SRAM gets a grid of its own, designed with the floorplan: M5 straps every 4.32 um
down to its M4 bars, M6 every 5.4 um, and M7 every 2.7 um up to the core's M8. Over one SRAM, sign-off's current
files count 12 M5-to-M6 and 18 M6-to-M7 via sites carrying its 5.7 mA (12 of the latter with M7 every 5.4 um, runs
B13 and B14). The block is fed from bumps on M9, 30 um apart in a checkerboard
of VDD and VSS, with two rows over the SRAM row, 20 um apart about its centre line, whose bumps stand 20 um apart.
Each bump feeds the M9 straps under its 16 um pad at four points. The grid reached this form in three steps, each
measured by sign-off: one bump row on the SRAMs' centre line dropped 1.93% (run B12), two rows 1.65% (B13), and
the denser bumps over the SRAMs with twice the SRAMs' M7 straps 1.26% (B14), against the top's 1.5%.

gclk enters at the west end of the spine, and a trunk of buffers on M6 and M7 carries it to the middle of the block
and from there, in three branches (the two west columns, the middle column and the two east columns), to a tap in
each tile column. The trunk's layers are set again at each routing stage, since the database does not keep them. A tap drives the clock pins of its column's two tiles and two roots of
the top's own tree, one for the clock gates and one for the free-running registers. A clock gate whose registers lie
in several columns is copied into each of them with the same enable, so that no gated tree spans the
block. The tile's registers are clocked their own tree's latency after the pin, about 200 ps at SS, and this
arrival, taken as the mean over the tiles, is the time to which the top's trees are balanced. Each tree below
a clock gate or a register root is measured at SS after the tree is built. An early tree gets delay buffers ahead
of its gate or root until it lies within 20 ps of that time, and a late gate is moved from its leaf onto its
column's gate root. The SRAMs' clock pins hang on the nearest leaf of the free-running tree, each pair behind a
buffer of its own.

The tile's tree is built of low-threshold buffers (BUFx4 to BUFx16f, with a BUFx16f root), which keep it inside the
tile's 250 ps. Run T4 measured 203 ps of insertion at SS with 21.5 ps of skew. Its skew bound of 30 ps stops the
tree builder from spending skew on timing, because the port registers must stay near the mean arrival from which
the port budgets count. The constraints are read again once the tree stands, so that the budgets take that arrival.

Before placement each DFFHQN flop is swapped for its SDFH twin under the same name, with SE on ``scan_en``. The
chains are stitched after global placement from the flops' places, never mix clocks, and hold at most 300 flops.
Each clock gets chains in proportion to its flops, at least enough for 300 a chain, and a chain left over goes to
the clock whose chains are longest on average. The tile's 32 chains are fixed in its RTL, and its settings fix their
numbering by clock, because the constraints time each scan port on its chain's clock. Placement stops when a scan
port is timed on another clock (run T1).

.. list-table:: Tile scan chains, run T4
   :header-rows: 1

   * - Clock
     - Flops
     - Proportional share of 32
     - Chains for 300 a chain
     - Chains
     - Ports
     - Longest chain
   * - gclk
     - 7,777
     - 29.85
     - 26
     - 29
     - 0 to 28
     - 269
   * - rclk
     - 559
     - 2.15
     - 2
     - 3
     - 29 to 31
     - 187

The 32nd chain goes to rclk, whose two chains would average 279.5 flops against gclk's 268.2. A tile chain takes a
stripe of the die from west to east, and runs down the west half of the stripe and back up its east half, so that
both ends lie at the north edge beside the scan pins. The top's chains are shared among the five tile columns in
proportion to each column's scan flops, and each takes a stripe of its column from west to east, running north up
the west half of the stripe and back south down its east half, so that both ends lie at the south edge beside its
ports. A chain
never ends on the first stage of a synchronizer, since a scan port driven by a flop that samples another clock fails
the crossing check.

Spare scan flops (release 2.0) stand on no chain. Their clock, data, scan input and scan enable are on their
cluster's tie net, and the scan checks and the flow's constraint check leave out cells named ``spare_``.

The gclk count and Gray registers of ``drop_count``, ``cull_count`` and ``oversize_count`` sit behind one clock gate,
``u_ring_node.u_count_gate``, whose enable is the three outcome pulses or the gclk reset (release 2.0). In shift mode
its test input holds it open, so these registers shift on their chains like the rest.

``scan_en`` and ``test_mode`` are on the west edge, and the top's own chain ports on the south edge beside their
columns. Each tile's 64 chain ports are on the
block's edge beside that tile, the south edge for tiles 0 to 4 and the north edge for tiles 5 to 9 (320 on each), and
their wires reach the tile's scan pins over the tile on M7 or down the channel beside it. The tile's pins do not
move.

Verification
------------

A Python model (``model/mtb_model.py``) defines the outcome of each triangle for a configuration, bit for bit. Its
generator (``model/gen_cases.py``) writes the vector sets in ``tests/cases/``, which the top-level testbench
(``tb/mtb_tb.sv``) reads with ``$readmemh``. Every file of a set starts with a comment line naming its generator. The
testbench checks every stamp, oversize word and drop count against the set, by sequence number. From release 1.3 it
also checks the sums of ``cull_count`` and ``oversize_count`` over the ten tiles after every set and around each reset
alone, since which tile takes a triangle depends on credits and stalls.

.. list-table:: Files of one vector set, ``tests/cases/SET/``
   :header-rows: 1

   * - File
     - One line per
     - Content, in hex, most significant digit first
   * - ``meta.hex``
     - item
     - line 0 the number of triangles T, line 1 the number of configurations C (32 bits each), then three lines for
       each configuration: its drop, cull and oversize totals
   * - ``triangles.hex``
     - triangle
     - the 320-bit triangle word, in the order the testbench offers them. seq is the line number modulo 2^16.
   * - ``configs.hex``
     - configuration
     - 224 bits: register 0x00 in bits 31:0 up to register 0x06 in bits 223:192
   * - ``expect.hex``
     - configuration and triangle, line c x T + t
     - 520 bits: bits 519:516 outcome (0 culled, 1 dropped, 2 oversize, 3 stamps), bits 515:512 the number of stamps,
       stamp s in bits 128 s + 127 to 128 s, zero where there is no stamp

.. list-table:: Vector sets
   :header-rows: 1

   * - Set
     - Content
   * - ``workload``
     - 4096 triangles in the mix of the rate section, one configuration with a 1920x1080 viewport, 4x MSAA
   * - ``random``
     - 2048 triangles of every outcome with random flags, two configurations
   * - ``oversize``
     - 1024 triangles, mostly oversize by each of the four causes
   * - ``corners``
     - arithmetic corner values: zeros, denormals, infinities and NaNs in every field, w near zero and negative,
       snap ties and the 16.8 limits, offsets at the 5.8 limits, reciprocal and FMA rounding ties
   * - ``msaa``
     - every MSAA mode, layout (2x2, 4x1 and 1x4 with one to four live stamps) and scissor edge, one configuration for
       each mode and scissor case
   * - ``config``
     - random triangles with three configurations that differ in viewport, scissor and sample region

A second bench of the block, ``tests/units/mtb_block_tb.sv``, drives and reads the ports alone, keeps its own credit
count for each output port and reads the same vector sets. Sign-off runs it in its coverage and mutants checks, and
``make block-bench`` runs it on the simulator. The patches ``credit_registered``, ``apply_ack_reset`` and
``checks_in_test_mode`` in ``tests/faults/`` put back the three faults that it was written for, and the block's
sign-off requires each to fail it.

.. list-table:: Runs of the block bench
   :header-rows: 1

   * - Run
     - Set
     - Checks
   * - ``stamp_credit``
     - ``workload``, four-stamp triangles
     - Each stamp port sends in the cycle after the credit that ends a stall, and in every cycle while its count is
       above zero and stamps are due. With each credit returned 6 or 7 cycles after its stamp, one stamp a cycle. No
       send without a credit, and every stamp as the set gives it.
   * - ``ovs_credit``
     - ``oversize``
     - The same for the oversize port, with credits returned 1 to 3 cycles after their words.
   * - ``apply_reset``
     - ``config``
     - A gclk reset of 3 cycles 0 to 40 gclk cycles after the commit's last byte leaves ``ring_out``, and resets of
       30 cycles before the apply has finished. ``ring_ready`` never falls without a new packet, ``status`` counts
       one apply for each commit, and the triangles that follow show the new configuration.
   * - ``scan``
     - ``corners``
     - Traffic, then 400 cycles of shift with random ``scan_in`` and two capture cycles at 10 ns, a power-on reset
       and 1,500 triangles with credit stalls, checked against the set.

Release 1.3: event counts by functional ECO
-------------------------------------------

Release 1.3 (commit ceb9aca, runs T10 and B36) added ``cull_count`` (0x11) and ``oversize_count`` (0x12) to each
tile's ring node as a functional ECO on the routed databases of release 1.2. The RTL, model, vector set and testbench
changes were patches in ``eco/``, applied to a copy of release 1.2's sources. A scripted stage copied the patched
registers' cones into the routed tile, swept the dead gates, hung the 258 new registers on 16 new leaf buffers,
stitched them into chains of their own clock and repaired setup and hold on the endpoints that the edits reached,
with 1,310 cells added, none moved and 2,676 nets rerouted. The top kept its layout and took the changed tile as a
block. Both ECO configurations signed off with [frozen] tables against release 1.2. Its scripts and this section in
full stand in that commit, and the run record keeps its figures. Release 2.0 takes the change into the sources.

Release 2.0: base for the next tape-out, with spare cells
---------------------------------------------------------

Release 2.0 builds both levels from the sources again, as the next tape-out would be built, with the floorplans,
pins, outlines, clocks, constraints and limits of release 1.2. The run record gives its runs and figures beside
releases 1.2 and 1.3.

Sources
~~~~~~~

Release 1.3's change is in the sources: ``rtl/mtb_event_count.sv`` and the ring node's registers 0x11 and 0x12, the
model, the vector sets and the testbench. ``tb/`` and ``tests/cases/`` equal the locked copies, and ``make cases``
writes the sets again unchanged. The ECO's patches, stages, make targets and configurations have left main; release
1.3's commit builds them. The counts behave as ``doc/interface.rst`` specifies, the undefined read window after a
gclk reset included.

Count gate
~~~~~~~~~~

The gclk count and Gray registers of ``drop_count``, ``cull_count`` and ``oversize_count`` (160 flops) sit behind
one ``mtb_clock_gate``, ``u_ring_node.u_count_gate``, whose enable is

    ``drop_pulse || cull_pulse || oversize_pulse || !grst_n``

The counts reset synchronously and the pulses are held at 0 during a gclk reset, so a gate enabled by the pulses
alone would give the registers no edge in a reset, and a count would keep its value or, at power-on, stay unknown
(design review, Z1). A tile decides at most one outcome in six cycles, so outside reset these registers see at most
one edge in six. ``scan_en`` drives the gate's test input, so in shift mode the registers are clocked and shift on
their chains. The rclk synchronizers and the read decode stay on the free-running rclk, since their enable would come
from the other domain. The gate's enable check is timed by sign-off in both modes at SS and FF, and
``make count-gate-report`` lists it from the tile's sign-off.

Power split and target
~~~~~~~~~~~~~~~~~~~~~~

Before the gate went into the RTL, the tile's power on the workload at TT was split by instance for T8 and T10
(``scripts/power_split.py``, ``make power-split``; run record, "Power split of T8 and T10"). The counts took
0.30 mW of T10's 9.92 mW, nearly all of it the clock pins of the 160 gclk registers and their leaf buffers. With
the gate open in 3.4% of the workload's cycles, the estimate is 0.032 mW a tile, and the target is 0.04 mW a tile
for the count registers, their gate and leaf buffers, their logic, and the rclk synchronizers and decode together,
measured by instance in the release run (design review, Z4). The gate's RTL was committed just before the split;
the target was stated before any release 2.0 layout was measured.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` adds spare clusters at both levels after global placement and the scan stitch, each at the free
row nearest its point, found by querying the database's rows and macros; detailed placement then legalizes them
with the rest. A cluster holds nine RVT cells side by side: a TIELO, a NAND2, a NOR2, an INVx1, an INVx2, an AOI22,
an OAI22, a BUFx2 and an SDFH scan flop. Every input is on the net of the cluster's own tie cell and every output is
open. The logic cells and the tie net are dont_touch, so that no repair sizes, buffers or removes them. The flop is
not, since the clock tree builder stops on a dont_touch flop (Z3); no stage removes it, and with its clock, data,
scan input and scan enable tied it is on no chain and in no clock tree. The names start with ``spare_cNN_``, and
the floorplan check, the scan shift simulation and the flow's constraint check leave out ``spare_*`` with that
reason written. Both checks were seen to fail on a bad input: the floorplan check on a spare flop renamed
``extra_``, and the floorplan stage on a flop with a tied clock that is not a spare.

The grid follows from the size and the reach:

.. list-table:: Spare grids
   :header-rows: 1

   * - Level
     - Synthesized cells, 1%
     - Clusters
     - Grid
     - Reach of the plan
     - Largest distance by construction
   * - tile
     - 29,032, 290
     - 32 (288 cells)
     - 4 columns by 8 rows over the 66.42 x 135.00 um core, a cluster in the middle of each 16.6 x 16.9 um cell
     - 20 um
     - 11.8 um, a cell's corner from its middle
   * - spine
     - 33,185, 332
     - 38 (342 cells)
     - 14 along each side of the SRAM row, 4 um outside the SRAMs' halo, at a pitch of 26.2 um, and one at the
       mean place of each bus stage, collector and oversize assembler after global placement
     - 30 um
     - about 27 um, at the spine's edges beside the tile rows

Nine cells a cluster make 32 clusters the nearest grid to 1% in the tile, and a 4 by 8 grid matches the core's
aspect of 1:2. In the spine the SRAM row takes the middle 33.6 um of the 86.4 um, so the clusters stand in two
lines beside it, where they also lie near the collectors and the SRAMs' pins; 14 a line with the ten unit clusters
come to about 1%. Lines just outside the halo left the spine's edges 29.5 um from a cluster at placement, too
close to the reach, so they stand 4 um further out. ``make spare-report`` measures the largest distance from every
point of the rows (macros and their halo left out) to the nearest spare of each kind on the final layout, and fails
over the reach; the run record gives the figures and the inventory.

A metal-only fix takes the spares as they stand. The placement and the base layers stay frozen, a spare's input is
cut from its tie net at the via above the pin and joined to the new net, and its output is wired where the fix needs
it; every other net keeps its wires, so the router is given only the nets that the fix changes (release 1.3 lost
33.7 ps on the walker loop to neighbours drawn again). The inventory names the nearest clusters to the units that a
fix is likely to touch: in the tile the ring node (its counts and registers, with the count gate), the walker and
the count gate itself; in the spine the collectors, the oversize assemblers, both bus stages and the ring. A spare
flop is brought into service by cutting its clock pin from the tie net and joining it to the nearest leaf net of
its clock, whose arrival the flop then shares, and by wiring D and QN; it stays off the chains, so its SI and SE
stay tied and the scan checks need no change. A flop that must be scanned is joined into the nearest chain by
cutting that chain between two neighbours, wiring SI from the first and QN to the second, and moving SE to the
nearest ``scan_en`` buffer; the chain then grows by one, which the 300-flop limit allows (the longest chain is 273
in the tile). Either way the chain listing and the scan checks are run again.

Tile die
~~~~~~~~

The tile's floorplan fixes the die at 68.58 x 137.16 um (Z2), which was the one change to the floorplan scripts,
and reports its starting utilization against 58 +- 2 points (section "Tile" of the floorplan above).

Release 2.1: three faults of release 2.0
----------------------------------------

Release 2.1 changes the RTL in three places and lays out the top again. The stamp and oversize ports count a
returned credit in the cycle it arrives and may send on it at once (units table). A gclk reset keeps the
acknowledge of a finished apply until the ring side drops its request (configuration, resets). The simulation checks
are off while ``test_mode`` is high. The tile's netlist and layout are release 2.0's, since its change touches only
the checks. The block bench (verification) covers the three, and the run record gives the runs, the first top layout
that was stopped on the credit paths, and the figures beside release 2.0.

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
earlier triangles, so ``TILE_DEPTH`` is 8, which covers 48 cycles. Seven entries gave 1948 triangles per 1000 cycles
on the workload and eight give more than 1980.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - triangle queues
     - one per port, 128 entries of 320 bits in five 128x64 two-port SRAMs, with a registered ready
   * - distributor
     - two lanes, lane 0 along the south row (tiles 0 to 5) and lane 1 along the north row (tiles 6 to 11). Each cycle
       each lane may send one queue head to the next tile of its row, in round-robin order, that holds a credit.
       Either queue can feed either lane.
   * - collector
     - stamp port K serves tiles 3K to 3K + 2 through a staging buffer of ``OUT_DEPTH`` entries per tile. A
       round-robin arbiter moves one item a cycle into the port's stamp queue or oversize assembler, and holds its
       grant on one tile from the first beat of an oversize word to its last.
   * - stamp queues
     - one per stamp port, 128 entries of 128 bits in two 128x64 two-port SRAMs
   * - oversize assemblers
     - one per group, each collecting the three beats of one word. The oversize port takes finished words in
       round-robin order over the four groups.
   * - texture bus
     - two register stages without reset, at one third and two thirds of the block's width
   * - ring top node
     - at the head of the ring, the top registers and commit control. At the tail, the detection of a returning
       commit and the apply request into gclk.
   * - reset synchronizers
     - one per domain and one for power-on, then equal register stages to every tile

Rate
~~~~

The block takes two triangles a cycle, one on each port, which is 12 tiles / 6. Each group of three tiles moves one
item a cycle into its stamp port, so the rate holds while the triangles of a group average fewer than two items
(stamps, or three beats for an oversize word), and while the oversize port, which sends one word a cycle, keeps up with
the four groups. The sustained workload uses a mix of one quarter each of one-stamp, two-stamp and four-stamp
triangles and culled triangles (1.75 items on average). The testbench first holds every output credit until both
triangle queues are full, so that the measuring window sees the block's own rate rather than its buffers, and then
returns every credit in the cycle after its item. The measured rate is 1980.2 triangles per 1000 cycles, 99.0% of
the peak of 2000 and 0.2 above the goal. Where the last 1% goes has not been traced yet. A group's collector is
87.5% busy under this mix, which makes its output bursts the first suspect.

Configuration
-------------

The host writes the staging registers of one tile node, or of all of them by broadcast, and then sends a commit. The
commit copies staging to committed in every tile node as it passes. When it has returned to the top, the top raises an
apply request into gclk through a four-phase handshake. The gclk side lowers both ``triK_ready``, lets the distributor
empty both queues, waits until every tile has returned all its credits and reports ``cfg_idle``, and then pulses
``cfg_apply`` to every tile in the same cycle, through equal register stages. Each tile loads its shadow from the
committed registers, which cannot change at that time because no new commit can start before the apply has finished.
The apply count in ``status`` then increments and ``ring_ready`` and ``triK_ready`` rise again.

So every triangle taken before the apply request uses the old configuration and every triangle taken after the apply
uses the new one, whatever queue, lane or tile it passes.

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

Floorplan
---------

Size
~~~~

The first synthesis gave 26,699 cells for the tile with seven input entries and 28,030 with eight, and 31,871 for
the top without its tiles, at a mean of 0.161 um2 a cell rather than the 0.11 of the first estimate. Twelve tiles
make 368,000 cells, 20% above the planned 306,000. Ten tiles would come nearer, but the rate is the tile count over
six and the specification asks for two triangles a cycle, so ``NUM_TILES`` stays 12.

Tile
~~~~

The tile's core holds its synthesized cells and the area that the scan swap adds (each DFFHQN becomes its SDFH
twin) at 58%, on a die twice as tall as wide whose sides are whole multiples of the row height and the site width:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells and scan growth
     - 4,309 + 563 um2 (seven entries); the same rule gives the die below with eight
   * - die
     - 68.58 x 137.16 um, core margin 1.08 um
   * - starting utilization
     - 57.5% measured on the floorplan, 64.3% after placement, repair, the clock tree and hold buffers
   * - signal pins
     - 544 on the north edge in the order of the data flow (triangle in, output channel, configuration and clocks,
       ring, scan), on M3 and M5, off the M5 supply straps
   * - supply
     - M1 and M2 rails, and M5 straps in VSS and VDD pairs every 4.32 um, which are the tile's supply pins
   * - routing
     - signals on M2 to M5, clocks on M4 and M5

The south row is placed R0 and the north row MX, so every tile's pins face the spine.

Block
~~~~~

The block is six tiles and five channels wide and two tiles and the spine tall. Channels between tiles are
9.9 um, so that every tile lands on the 0.144 um grid on which the tile's tracks and the top's agree. The spine's
height comes from a track budget through an SRAM column, since an SRAM obstructs M1 to M4 and leaves only M6 as a
horizontal layer over it. The bus alone needs 530 M6 tracks, which a 47.5 um spine holds, but the first global route
of the top counted about 3,250 tracks across the SRAM columns, from the bus, both lanes, the tiles' scan wires from
the west edge and the top's own logic, and detailed routing failed over the SRAMs at 75.6 um (run B1). The
floorplan script derives the spine from that count with 80% of the tracks in reach usable, and the run record gives
the height that each floorplan used. The spine's utilization is therefore well below the 52% start of the
specification.

SRAMs are placed R0, R180, MX or MY only, since turning one by 90 degrees would put its fins across those of the
rows. They stand upright with their pin edges facing the logic: the ten of the triangle queues at the middle beside
the distributor, and each stamp queue's two below the middle of its three tiles. The two texture bus stages are held
in regions of the spine at one third and two thirds of the width. Triangle and oversize ports are on the north edge,
stamp ports on the south edge, the bus enters west and leaves east at the spine, and the ring, clocks, resets and
test ports are on the west edge, test ports beside their tile rows.

Clocks, power and scan
----------------------

gclk insertion is at most 595 ps and skew at most 100 ps across both levels in flat timing, about 250 ps for the trunk
and 250 ps inside a tile. Static IR drop is at most 2% a rail in total, 0.5% in the tile and 1.5% in the top, with
4 mW for each SRAM. Full scan uses chains of at most 300 flops inside one tile or the top.

gclk enters at the west end of the spine, and a trunk of buffers on M6 and M7 carries it to the middle of the block
and from there to a tap in each of the six tile columns. A tap drives the clock pins of its column's two tiles and
two roots of the top's own tree, one for the clock gates and one for the free-running registers. A clock gate whose
registers lie in several columns is copied into each of them with the same enable, so that no gated tree spans the
block. The tile's registers are clocked their own tree's latency after the pin, about 200 ps at SS, and this
arrival, taken as the mean over the twelve tiles, is the time to which the top's trees are balanced. Each tree below
a clock gate or a register root is measured at SS after the tree is built. An early tree gets delay buffers ahead
of its gate or root until it lies within 20 ps of that time, and a late gate is moved from its leaf onto its
column's gate root. The SRAMs' clock pins hang on the nearest leaf of the free-running tree, each pair behind a
buffer of its own.

Verification
------------

A Python model (``model/mtb_model.py``) defines the outcome of each triangle for a configuration, bit for bit. Its
generator (``model/gen_cases.py``) writes the vector sets in ``tests/cases/``, which the top-level testbench
(``tb/mtb_tb.sv``) reads with ``$readmemh``. Every file of a set starts with a comment line naming its generator. The
testbench checks every stamp, oversize word and drop count against the set, by sequence number.

.. list-table:: Files of one vector set, ``tests/cases/SET/``
   :header-rows: 1

   * - File
     - One line per
     - Content, in hex, most significant digit first
   * - ``meta.hex``
     - item
     - line 0 the number of triangles T, line 1 the number of configurations C (32 bits each)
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

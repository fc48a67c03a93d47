Waitsburg-MTB interface
=======================

This document specifies what is seen at the ports of ``mtb`` and ``mtb_tile`` and in the ring registers, fully enough
to verify the block from. Functional rules (projection, snapping, bounds, stamps) are in the plan, ``doc/plan.rst``.
All gclk ports are sampled and driven on the rising edge of ``gclk``, all ring ports on the rising edge of ``rclk``.

Block ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 48

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``tri0_valid``, ``tri0_data[319:0]``
     - in
     - gclk
     - north
     - Triangle port 0. A triangle is transferred in a cycle where ``tri0_valid`` and ``tri0_ready`` are both high.
   * - ``tri0_ready``
     - out
     - gclk
     - north
     - Registered. Low in reset, until the power-on configuration has been applied, while an apply is pending, and
       while queue 0 cannot take a triangle.
   * - ``tri1_valid``, ``tri1_data[319:0]``, ``tri1_ready``
     - in, in, out
     - gclk
     - north
     - Triangle port 1, as port 0, into queue 1.
   * - ``ovs_valid``, ``ovs_data[319:0]``
     - out
     - gclk
     - north
     - Oversize port. One whole triangle word a cycle, sent only while a credit is held.
   * - ``ovs_credit``
     - in
     - gclk
     - north
     - One credit returned for each cycle it is high.
   * - ``stampK_valid``, ``stampK_data[127:0]``, K = 0..3
     - out
     - gclk
     - south
     - Stamp port K. One stamp a cycle, sent only while a credit is held.
   * - ``stampK_credit``
     - in
     - gclk
     - south
     - One credit returned for each cycle it is high.
   * - ``tex_in_valid``, ``tex_in_tag[16:0]``, ``tex_in_data[511:0]``
     - in
     - gclk
     - west
     - Texture return bus in.
   * - ``tex_out_valid``, ``tex_out_tag[16:0]``, ``tex_out_data[511:0]``
     - out
     - gclk
     - east
     - Texture return bus out: the inputs of exactly two cycles earlier.
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - rclk
     - west
     - Ring bytes in.
   * - ``ring_ready``
     - out
     - rclk
     - west
     - Registered. High when the host may start a ring packet.
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - rclk
     - west
     - Ring bytes out. The host must take every byte.
   * - ``gclk``, ``rclk``
     - in
     -
     - west
     - Clocks, asynchronous to each other.
   * - ``grst_n``, ``rrst_n``
     - in
     - async
     - west
     - Active-low resets of the gclk and rclk domains, asserted asynchronously, released synchronously inside.
   * - ``scan_en``, ``test_mode``
     - in
     -
     - west
     - Scan shift enable and test mode. Both are 0 in functional operation.
   * - ``scan_in[385:0]``, ``scan_out[385:0]``
     - in, out
     - both
     - north, south, west
     - Scan chains, 10 x ``TILE_CHAINS`` + ``TOP_CHAINS`` = 10 x 32 + 66 = 386. Tile t owns bits 32t to 32t + 31,
       on the north or south edge beside that tile. The top owns bits 320 to 385, on the west edge.

The ``ring_ready`` port is an addition to the port list of the first plan (see the design review, case S4).

Credit depths
-------------

Every credit sender sets its count to the receiver's depth in reset and may send while the count is above zero.
The downstream receivers of the stamp and oversize ports are reset with ``grst_n``.

.. list-table::
   :header-rows: 1

   * - Link
     - Sender
     - Depth
   * - ``stampK``
     - block
     - 8 (``STAMP_PORT_CREDITS``)
   * - ``ovs``
     - block
     - 4 (``OVS_PORT_CREDITS``)
   * - distributor to tile
     - top
     - ``TILE_DEPTH`` (input buffer entries of the tile)
   * - tile to collector
     - tile
     - ``OUT_DEPTH`` = 4 (collector staging entries of that tile)

Word formats
------------

Triangle word, 320 bits, on ``triK_data`` and ``ovs_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - v0.x, v0.y, v0.w (binary32)
   * - 127:96, 159:128, 191:160
     - v1.x, v1.y, v1.w
   * - 223:192, 255:224, 287:256
     - v2.x, v2.y, v2.w
   * - 303:288
     - seq, the triangle's sequence number
   * - 319:304
     - flags. flags[0] forces the oversize path. The other bits have no function in the block.

The oversize word is the triangle word exactly as it was accepted.

Stamp word, 128 bits, on ``stampK_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - seq
   * - 30:16
     - stamp column c, two's complement. The stamp covers pixel columns 2c and 2c + 1.
   * - 45:31
     - stamp row r, two's complement. The stamp covers pixel rows 2r and 2r + 1.
   * - 49:46
     - shape. Bit (dx + 2 dy) is set when pixel (2c + dx, 2r + dy) lies inside the tightened box.
   * - 62:50, 75:63
     - x0, y0: vertex 0 minus the stamp origin (512c, 512r), signed 5.8 (13 bits)
   * - 88:76, 101:89
     - x1, y1
   * - 114:102, 127:115
     - x2, y2

Rows grow downward, so the stamp origin is its upper-left corner.

Triangle ports
--------------

``triK_ready`` is a register and does not depend on ``triK_valid`` in the same cycle. A triangle offered while ready is
low is not taken and must be held or offered again. Each port feeds its own queue of 128 entries. Two more triangles are read ahead, so a port takes up to 130 while
nothing leaves its queue. The two queues feed
both tile rows, so the order in which triangles of the two ports, or of one port, are processed is free. The outcome of
a triangle depends only on its word and the configuration that it sees (plan, configuration), never on its port or tile.

Output ports
------------

Each stamp port carries the stamps of one group of neighbouring tiles.

.. list-table::
   :header-rows: 1

   * - Port
     - Tiles
   * - ``stamp0``
     - 0, 1, 2 (south row, west)
   * - ``stamp1``
     - 3, 4 (south row, east)
   * - ``stamp2``
     - 5, 6, 7 (north row, east)
   * - ``stamp3``
     - 8, 9 (north row, west)

The stamps of one triangle all leave on one port, in walker order. Stamps of different triangles may interleave on a
port and their order is free. The oversize port carries finished words of all four groups, in an order that is free. A
culled triangle and a dropped triangle produce nothing on any port.

The block never sends on a port without a credit. A credit returned in the same cycle as a send is counted, so the
count after that edge is unchanged. A stamp port whose queue holds stamps sends one in every cycle in which it holds a
credit, also right after a stall for credits.

Texture bus
-----------

``tex_out_valid``, ``tex_out_tag`` and ``tex_out_data`` equal the inputs of two ``gclk`` cycles before, in every cycle,
whatever ``tex_in_valid`` is. The two stages have no reset, so neither reset affects the bus and no return is lost when
``grst_n`` is asserted.

Ring
----

The ring carries packets of six bytes. Each byte moves with ``valid`` high. Bytes of one packet may be separated by
idle cycles. The host may present the first byte of a packet only in a cycle where ``ring_ready`` is high; a first byte
presented while ``ring_ready`` is low is ignored and not forwarded. Once the first byte is taken, the rest of the
packet is taken whatever ``ring_ready`` does.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bits 7:4 node, bits 3:0 opcode
   * - 1
     - register address
   * - 2 to 5
     - data bits 7:0, 15:8, 23:16, 31:24

Node 0 is the top node. Node n from 1 to 10 is the tile at ring position n, which is tile n - 1 (tiles 0 to 4 are the
south row from west to east, tiles 5 to 9 the north row from east to west). Node 15 is a broadcast to every tile.
A tile node acts on a header whose node is 1 and forwards it with node 0, decrements a node from 2 to 14, and forwards
0 and 15 unchanged, so one tile netlist serves every position. A packet comes back to the host with node 0 when it was
taken by its node, and with node n - 10 when n named no tile. Broadcast and top packets come back unchanged. A commit,
or a header with opcode 3 to 15, is routed by its node field like any header, so it comes back unchanged only with
node 0 or 15.
The commit that the top sends after power-on does not leave on ``ring_out``.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Effect
   * - 0
     - write
     - The addressed node writes bytes 2 to 5 into the register. Read-only and unused addresses ignore it.
   * - 1
     - read
     - The addressed node replaces bytes 2 to 5 with the register, sampled when byte 1 passes. Unused addresses read
       0. For a broadcast read the bytes come back from the last tile on the ring.
   * - 2
     - commit
     - Every tile node copies its staging registers to its committed registers as byte 5 passes, whatever the node
       field. When byte 5 returns to the top, the top applies the committed values in the gclk domain.
   * - 3 to 15
     - none
     - No node acts on it.

Each node adds one ``rclk`` cycle, so a byte leaves ``ring_out`` 12 cycles (NUM_TILES + 2) after it entered.

``ring_ready`` is low while the ring is in reset, and from the cycle after a commit header is taken until the apply of
that commit has finished in the gclk domain. A second commit therefore cannot reach the tiles while one is pending.
Triangle traffic does not need ``rclk``, which may stop between ring packets.

Tile registers (node 1 to 10, 15)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``scale_x``
     - RW
     - 0x3F800000
     - viewport scale x, binary32
   * - 0x01
     - ``scale_y``
     - RW
     - 0x3F800000
     - viewport scale y
   * - 0x02
     - ``offset_x``
     - RW
     - 0x00000000
     - viewport offset x
   * - 0x03
     - ``offset_y``
     - RW
     - 0x00000000
     - viewport offset y
   * - 0x04
     - ``scissor_x``
     - RW
     - 0x7FFF8000
     - bits 15:0 first pixel column, bits 31:16 last pixel column, two's complement, inclusive
   * - 0x05
     - ``scissor_y``
     - RW
     - 0x7FFF8000
     - bits 15:0 first pixel row, bits 31:16 last pixel row
   * - 0x06
     - ``sample_region``
     - RW
     - 0x80808080
     - bits 7:0 x low, 15:8 x high, 23:16 y low, 31:24 y high, in 1/256 pixel
   * - 0x08 to 0x0E
     - committed copies
     - RO
     - none
     - the committed values of 0x00 to 0x06
   * - 0x10
     - ``drop_count``
     - RO
     - 0
     - bits 15:0 triangles dropped for w <= 0 since the last gclk reset, modulo 2^16. Bits 31:16 read 0.
   * - 0x11
     - ``cull_count``
     - RO
     - 0
     - bits 31:0 triangles culled as empty boxes since the last gclk reset, modulo 2^32 (from release 1.3)
   * - 0x12
     - ``oversize_count``
     - RO
     - 0
     - bits 31:0 triangles sent on the oversize port since the last gclk reset, modulo 2^32, flags[0] and
       out-of-range cases included (from release 1.3)

The addresses 0x00 to 0x06 are the staging registers, reset by ``rrst_n``. The committed registers have no reset of
their own. They are loaded by each commit, including the one that the top sends after a power-on reset, so they hold
the staging reset values until the host commits.

Every triangle that a tile accepts ends in exactly one of four outcomes, in the precedence of the plan: dropped for
w <= 0, culled as an empty box, sent whole on the oversize port, or sent as stamps. The first three are counted once,
in the ``gclk`` cycle in which the tile writes the bounds result of the triangle, whatever the stalls before or after
it. Which tile takes a triangle depends on credits and stalls, so only the sum of a count over the ten tiles follows
from the triangles offered.

The three counts are kept in ``gclk`` and cross into ``rclk`` as Gray codes through two-stage synchronizers, so a read
may lag the count by three ``rclk`` cycles. A gclk reset alone clears them, and a ring reset alone leaves them counting.

A gclk reset clears a whole Gray word in one edge, so the word can change in many bits at once, and the first
synchronizer stage can capture a mix of the old and the cleared word at the first ``rclk`` edge after the clear.
Such a mix decodes to a value that the count never held (at 65,536 the word is 0x0001_8000, and a capture of
0x0001_0000 decodes to 131,071). A read of ``drop_count``, ``cull_count`` or ``oversize_count`` is therefore undefined
when the node takes its address byte (byte 1) at any of the first five ``rclk`` edges at the tile after the gclk reset
is asserted there. At the tile the reset asserts with the block's ``grst_n`` (the reset tree clears its stages
asynchronously), and the counts clear at the next ``gclk`` edge, within 1.2 ns. Only the third ``rclk`` edge after
the assertion can take a mixed value into a read (first stage at the first edge, second stage at the second, read
register at the third); the window adds two edges on each side for clock skew and the settling of the first stage.
Every other read returns a value that the count held at most three ``rclk`` cycles before.

Top registers (node 0)
----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``status``
     - RO
     - 0
     - bit 0 commit pending (taken, not yet applied), bits 15:8 count of finished applies modulo 256, counting the
       apply after power-on, so ``status`` reads 0x00000100 once the block is ready
   * - 0x01
     - ``scratch``
     - RW
     - 0
     - 32 bits with no function

Both are reset by ``rrst_n``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Triangle offered in the cycle ``triK_ready`` falls
     - Taken, since ready was high at that edge. It uses the old configuration.
   * - SRAM read and write of one queue entry in one cycle
     - Never happens. An entry is read at the earliest one cycle after it was written, and never written while unread.
   * - Credit returned in the cycle of a send, on any link
     - Both count. The count never exceeds the receiver's depth.
   * - Apply requested while triangles are queued, on a lane or in tiles
     - Both ``triK_ready`` fall. Every triangle already taken is processed with the old configuration. ``cfg_apply``
       pulses only after both queues and both lanes are empty and every tile has returned all its input credits, and
       then only if every tile reports ``cfg_idle``. A triangle sent to a tile in the last cycle before the queues
       run empty therefore finishes before the apply. The first triangle taken after the apply uses the new
       configuration.
   * - Ring access during a commit
     - Reads and writes of staging registers taken before the commit are done before it reaches the node. A new
       packet cannot start until the apply has finished (``ring_ready``).
   * - Write to a staging register after the commit has passed its node
     - Affects the next commit only.
   * - ``grst_n`` alone
     - Both ``triK_ready`` and every output valid fall at the first gclk edge after ``grst_n`` falls. Queues, tiles, credits, collector, the three counts and the gclk side of an apply under way are cleared. An apply
       that has finished keeps its acknowledge until the ring side takes it, so it never runs twice. Triangles in the
       block and outputs not yet sent are lost. The gclk shadows of the configuration keep their values, and the ring
       is not affected. An apply still pending on the ring side is carried out after the reset. ``triK_ready`` rises
       within 16 cycles of the release of ``grst_n`` unless such an apply is pending.
   * - ``rrst_n`` alone
     - Ring transport, staging registers and top registers are reset, bytes in flight are lost. Committed registers,
       shadows, the three counts and all gclk traffic are unchanged. An apply not yet started is abandoned. An apply already under way in gclk
       finishes, and ``status`` does not count it. ``ring_ready`` rises within 8 ``rclk`` cycles of the release of
       ``rrst_n``, or once such an apply has finished. The top's own commit after power-on is sent again if it was on
       its way, and ``status`` counts its apply.
   * - Read of ``drop_count``, ``cull_count`` or ``oversize_count`` that meets a gclk reset
     - Undefined if the node takes the address byte at any of the first five ``rclk`` edges after the reset's
       assertion at the tile (see the tile registers). A read after that window returns the cleared count.
   * - ``grst_n`` and ``rrst_n`` low at the same time (power-on)
     - As both of the above. After release the top sends a commit of the staging reset values on its own and applies
       it. ``ring_ready`` and ``triK_ready`` rise when that apply has finished.

Tile ports (``mtb_tile``)
-------------------------

Every port is on the spine-facing edge. ``grst_n`` and ``rrst_n`` arrive already synchronized and are sampled as
synchronous resets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``tin_valid``, ``tin_data[319:0]``
     - in
     - gclk
     - one triangle word, sent only while the top holds a credit for this tile
   * - ``tin_credit``
     - out
     - gclk
     - pulses once for each input buffer entry freed
   * - ``tout_valid``, ``tout_kind``, ``tout_last``, ``tout_data[127:0]``
     - out
     - gclk
     - one output item. ``tout_kind`` is 0 for a stamp and 1 for an oversize beat. ``tout_last`` marks the last item of
       a triangle (its last stamp or third beat)
   * - ``tout_credit``
     - in
     - gclk
     - one collector staging entry freed
   * - ``cfg_apply``
     - in
     - gclk
     - one-cycle pulse: load the shadows from the committed registers
   * - ``cfg_idle``
     - out
     - gclk
     - registered, high when the tile holds no triangle
   * - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``
     - in, out
     - rclk
     - ring, one register stage
   * - ``gclk``, ``rclk``, ``grst_n``, ``rrst_n``
     - in
     -
     - clocks and synchronized resets
   * - ``scan_en``, ``test_mode``, ``scan_in[TILE_CHAINS-1:0]``, ``scan_out[TILE_CHAINS-1:0]``
     - in, in, in, out
     -
     - scan

An oversize word leaves the tile as three beats: bits 127:0, then 255:128, then 319:256 with 64 zero bits above them.
The beats of one word leave in consecutive items of that tile, and the collector holds its grant on the tile from the
first beat to the last.

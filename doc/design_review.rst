Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. Each fault
below was fixed in the plan, and the last column names the test, assertion or run that shows the fix. Rows R1 to R12
come from the first review and S1 to S5 from a second one. Test names refer to runs of the top-level testbench
(``tb/mtb_tb.sv``, ``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Two tiles of one group send oversize words together. A plain round-robin arbiter interleaves their beats, and
       the assembler builds a word from two triangles.
     - high
     - The tile marks the last beat with ``tout_last`` and the collector keeps its grant on one tile from the first
       beat to the last.
     - ``oversize`` run, every word compared with its triangle; assertion on beat order in the collector
   * - R2
     - Four input entries cover 24 cycles, less than the round trip of the credit, so twelve tiles reach only about
       1.8 triangles a cycle.
     - medium
     - The plan carries a latency table, and ``TILE_DEPTH`` is the round trip over six, rounded up, counting the
       oversize lifetime.
     - ``workload`` run, ``FIGURE tri_per_kcycle`` at least 1980
   * - R3
     - An oversize entry freed when its outcome is known, while the walker waits for credits, is overwritten by the
       next triangle, whose word then leaves in its place.
     - high
     - An entry is freed only when its triangle is culled or dropped or its last stamp or beat has left.
     - ``credit`` run with output credits withheld; assertion in the input buffer that no occupied entry is written
   * - R4
     - Four-stamp triangles need two items a cycle from a group, and one assembler sends a word only every third
       cycle.
     - medium
     - One assembler per group, and the oversize port takes words round-robin. The plan states the mix for which the
       rate holds.
     - ``oversize`` run prints its rate; ``workload`` states its mix
   * - R5
     - A sliver of four stamps in a row was sent to the oversize port, though the paper allows it.
     - medium
     - Boxes of at most four stamps laid out 2x2, 4x1 or 1x4 leave as stamps.
     - ``msaa`` set covers every layout with one to four live stamps; model self-check
   * - R6
     - Tiles load a new configuration as the ring reaches them, about 124 gclk cycles apart, so one draw uses two
       viewports and a triangle can mix scale and offset.
     - high
     - Staging and committed registers, a ring commit, a drain and one ``cfg_apply`` pulse to every tile.
     - ``ring`` run with commits under traffic, every triangle checked against its configuration
   * - R7
     - After a gclk reset alone the tiles lose the programmed configuration or hold unknown shadows.
     - high
     - Superseded by S3: the shadows have no reset and keep their values through a gclk reset alone.
     - ``greset`` run; four-state reset simulation
   * - R8
     - A ring reset alone corrupts a shadow load or loads reset values.
     - medium
     - A ring reset alone keeps committed registers and shadows, and clears a pending apply request before it starts.
     - ``rreset`` run with the ring reset during a commit under traffic
   * - R9
     - Credits are lost when the ends of a link leave reset in different cycles, and an outside port gets no credits
       back after a gclk reset.
     - high
     - One synchronizer per domain and equal register stages to every tile. Every sender starts at the receiver's
       depth, and the outside receivers share ``grst_n``.
     - ``greset`` and ``credit`` runs; assertions that no credit count exceeds its depth
   * - R10
     - The bus and both lanes do not fit on M6 over an upright SRAM column.
     - high
     - Each lane runs on M6 over its own tile row. The spine height comes from a track budget on M2, M4 and M6.
     - track budget in the plan; top global route without overflow
   * - R11
     - Against an ideal outside clock, outputs launched late in the tree miss their budget, and zero-delay inputs need
       hold buffers.
     - medium
     - Budgets count from the mean clock arrival at the port registers. Hold buffers are allowed for in the top's
       cell count.
     - full sign-off timing in ``func``, hold at FF
   * - R12
     - The SRAM has a typical view only, and a 10% derate credits its reads with too little delay.
     - medium
     - The SDC derates the SRAM by the kit's cell ratios between corners, and figures that rest on it are estimates.
     - sign-off timing at SS and FF with those derates
   * - S1
     - An apply that only waits for idle tiles projects triangles still queued with the new viewport, though they
       were accepted first.
     - high
     - On an apply request both ready signals fall, both queues and all tiles drain, and only then ``cfg_apply``
       pulses.
     - ``ring`` run: triangles taken before the request use the old configuration
   * - S2
     - A second commit sent while an apply is pending changes committed registers as they are loaded, so tiles load
       a mixture.
     - high
     - ``ring_ready`` stays low from a commit until its apply has finished, so no second commit reaches the tiles.
     - ``ring`` run with back-to-back commits
   * - S3
     - A ring reset during a commit leaves half the tiles committed, and a later gclk reset applies the mixture.
     - high
     - Shadows have no reset and no apply follows a gclk reset alone. Only a commit that returned, or the power-on
       commit, leads to an apply.
     - ``rreset`` run followed by a gclk reset alone
   * - S4
     - The ring and the bus have no ready. Bytes sent right after a ring reset are lost or misparsed, and a gclk
       reset clears bus returns.
     - medium
     - A ``ring_ready`` output, and bus stages without reset.
     - ``rreset`` run with a packet in the first ready cycle; ``bus`` run across a gclk reset
   * - S5
     - The fallback of laying SRAMs down (R90) turns their transistors across the fin direction.
     - medium
     - SRAMs are placed R0, R180, MX or MY only, and the spine grows to close the track budget.
     - floorplan check in CI (macro orientation)

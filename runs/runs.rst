Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack is in ps at the slow corner (setup)
and the fast corner (hold), area is the standard-cell area without fill and taps. A record of each run follows the
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS setup
     - TNS setup
     - WNS hold
     - Overflow
     - DRC
     - Area (um2)
   * - T1
     - ``mtb_tile``
     - 3ed8071 (``TILE_DEPTH`` 7)
     - placement
     - +2.5 (ideal clocks)
     - 0
     -
     -
     -
     - 4,309 (synthesis)
   * - T2
     - ``mtb_tile``
     - 009cfa2 (``TILE_DEPTH`` 8)
     - sign-off, first
     - +25.9
     - 0
     - +3.9
     - 0
     - 0
     - 5,683
   * - T3
     - ``mtb_tile``
     - 009cfa2
     - sign-off, second
     - +27.3
     - 0
     - +9.2
     - 0
     - 0
     - 5,726

T1: first placement of the tile
-------------------------------

The first placement, with ideal clocks and the kit's wire estimates at SS, gave +2.5 ps register to register, all in
the reciprocal's recurrence stages, and +87.7 ps on the walker loop. The worst figure of the run was -625 ps, on the
scan ports of the three rclk chains, which the constraints timed on gclk. The chains are now numbered by clock (0 to
28 on gclk, 29 to 31 on rclk) and the constraints time each port on its chain's clock; placement stops when a scan
port is timed on another clock than its chain's.

T2: first full sign-off of the tile
-----------------------------------

All layout, decks and timing checks passed on the first routed tile: no router or DRC marker, setup +25.9 ps at SS
and hold +3.9 ps at FF. It failed on these items.

.. list-table::
   :header-rows: 1

   * - Item
     - Report
     - Cause and fix
   * - ``electrical``
     - 99 ports meet logic with no buffer
     - Every port now gets a buffer in placement, kept through repair.
   * - ``crossings``
     - 240 crossings with no entry
     - Entries for the Gray-coded drop count (synchronizer) and the committed-to-shadow loads (static, since the
       committed registers cannot change until the apply has finished).
   * - ``structure``
     - ``test_mode`` unread
     - The tile has no reset synchronizer to bypass. Listed as an allowed unread input.
   * - ``gatesim``
     - an assertion of the top's triangle queue fires at time 0 from every random start
     - The reset stages after each synchronizer ran for a few cycles from their random state, so the top's
       checks saw a queue that was not in reset. The stages are now cleared by the port reset as well.
   * - ``rtl``
     - 196 of 8194 registers differ, all behind the reciprocal's staged arrays
     - Synthesis names these arrays apart from the RTL's reading. The equivalence run of the synthesized and the
       placed tile proves them, so the unit is listed as retimed.
   * - ``coverage``, ``mutants``
     - 86.7% of branches, 20 of 30 mutants caught
     - The configuration named only the workload run of the testbench.

The hold margin at FF fell from the 10 ps of the repair to 3.9 ps after extraction, so the router's stage now
repairs hold once more on extracted wires.

T3: second full sign-off of the tile
------------------------------------

With the fixes above in the flow, electrical, crossings and structure passed, and hold at FF rose to +9.2 ps. Setup
at SS is +27.3 ps, gclk insertion 203 ps at SS with 21.5 ps of skew, static IR drop 0.30% against the tile's share of
0.5%, and power 8.63 mW on the workload. The testbench fixes of T2 were not yet in, so gatesim, rtl, coverage and
mutants failed as before.

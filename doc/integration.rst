Integration notes
=================

Hand-off views
--------------

``make pnr-tile pnr-top`` builds both levels from a clean checkout. The views that chip integration takes are these.

.. list-table::
   :header-rows: 1

   * - View
     - Tile (``build/pnr/mtb_tile/``)
     - Block (``build/pnr/mtb/``)
   * - GDS
     - ``6_final.gds``
     - ``6_final.gds``, merged with the tiles' GDS and the kit's cells
   * - LEF abstract
     - ``mtb_tile.lef``
     - written from the routed block
   * - Liberty, SS, TT and FF
     - ``mtb_tile_ss.lib``, ``mtb_tile_tt.lib``, ``mtb_tile_ff.lib``, each written in a session with one corner
     - as for the tile
   * - netlist
     - ``mtb_tile.v``
     - ``mtb.v``
   * - SPEF, per corner
     - ``mtb_tile_ss.spef`` and so on
     - ``mtb_ss.spef`` and so on
   * - constraints
     - ``constraints/mtb_tile.sdc``
     - ``constraints/mtb.sdc``

The SRAM (the kit's ``fakeregfile_128x64``) has no GDS and only a typical timing view. Figures that rest on it are
estimates, and its arcs are derated by 1.5 late at SS and 0.7 early at FF in the constraints.

Clocks and resets
-----------------

``gclk`` and ``rclk`` enter at the west edge of the spine and are asynchronous to each other. Port budgets count from
the mean clock arrival at the port registers, so a neighbour that lines up with the block's mean arrival meets the
budgets of the specification. ``grst_n`` and ``rrst_n`` may be asserted at any time without a clock. A power-on
reset is both resets low together, and the block is ready when ``ring_ready`` and both ``triK_ready`` are high.

The downstream receivers of the stamp and oversize ports must be reset with ``grst_n``, since the block starts its
credit counts at their depths in the same reset.

Power
-----

The block's grid is on M8 and M9 and must be fed from bumps on M9 at a 30 um pitch in a checkerboard of VDD and VSS.
The tile takes 0.5% of the static drop budget and the top 1.5%, so a feed that adds drop above M9 is outside the 2%
that the specification allows.

Scan
----

Scan ports are on the west edge beside the tile rows. Chains 0 to 383 belong to the tiles (32 each, in tile order, the
last three of each tile on ``rclk``), and chains 384 to 447 to the top (447 on ``rclk``). Each chain holds at most
300 flops. ASAP7's scan flop has an inverting output, so a chain inverts when it holds an odd number of stages
with that output; the scan shift simulation (``make scan-sim-tile scan-sim-top``) checks each chain's length and
parity. The eight flops of the reset synchronizers have asynchronous set and reset and no scan twin, and are not on a
chain.

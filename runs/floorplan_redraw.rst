Partition floorplans redrawn
============================

Runs trial-2 and trial-3 took ``cce_bank`` and ``cce_rx`` from synthesis
through placement with setup repair and a trial global route, four threads
each, on new SRAM arrangements. They follow trial-1
(``trial_placement.rst``), whose trial routes overflowed.

Cause
-----

Over an SRAM only M5 is free in a partition, and M5 runs north and south.
No wire can cross an SRAM row sideways. Trial-1 placed logic on both sides of
SRAMs at the same height, and the placer, which only sees wire length, tied
the two sides together. The congestion report of trial-1 lists 8,545 of the
bank's 12,617 overflow on global-route cells of zero horizontal capacity,
over the SRAMs.

Trial-2
-------

The receive partition got one facing pair of SRAMs on its north edge and one,
flipped, on its south edge, with the logic band across the middle and every
pin on the band. The pairs hold the two halves of a cell (``u_sram0`` with
``u_sram2``, ``u_sram1`` with ``u_sram3``), so the two SRAMs that share write
data and meet in the read select face each other. The band and the two
channels form a cross, and no logic stands level with an SRAM outside its
own channel.

The bank kept rows on its north and south edges but with the grant SRAMs of
each row facing across a narrow channel and the status SRAMs facing a logic
column along the spine edge.

.. code-block:: none

   cce_rx    route_overflow 834    route_func_wns_slow_ps 0.0
   cce_bank  route_overflow 20131  route_func_wns_slow_ps -155.7

The receive partition's remaining overflow sat at the mouths of its two
channels, vertical, with capacity left. A trial route of the same placement
with the vertical layers' global-route adjustment at 0.15 in place of 0.25
left 42. The bank got worse: 10,069 of its overflow was horizontal over the
SRAMs, between the grant channels and the spine column, which again stood
level with SRAMs.

Trial-3
-------

The bank's four grant SRAMs now fill its north edge as two facing pairs,
and the two status SRAMs stand in the south corners facing inward. The logic
is the band across the middle and the space between the status SRAMs, and
every pin is on the band at the east edge. M3 and M5 keep 0.15 of their
capacity back in global routing (``flow/common/fastroute.tcl``), the other
layers 0.25. The packer's and the ring node's assertions changed, which
synthesis drops, so both partitions were synthesized again.

.. code-block:: none

   cce_bank  cells 20306  utilization_pct 49.3  place_func_wns_slow_ps 0.0
             route_overflow 0   route_func_wns_slow_ps 0.0
   cce_rx    cells 17154  utilization_pct 51.5  place_func_wns_slow_ps 0.0
             route_overflow 60  route_func_wns_slow_ps 0.0

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Overflow
     - Routed-estimate WNS (ps)
     - Utilization
   * - ``cce_bank``
     - trial-1
     - 12,617
     - -231.8
     - 52.4%
   * - ``cce_bank``
     - trial-2
     - 20,131
     - -155.7
     - 52.1%
   * - ``cce_bank``
     - trial-3
     - 0
     - 0.0
     - 49.3%
   * - ``cce_rx``
     - trial-1
     - 28,026
     - -159.0
     - 52.1%
   * - ``cce_rx``
     - trial-2
     - 834
     - 0.0
     - 51.5%
   * - ``cce_rx``
     - trial-3
     - 60
     - 0.0
     - 51.5%

Both misses of trial-1 were a wide select over a long wire, which the
congestion had stretched. With the congestion gone both partitions meet
1,176 ps at the trial route, so the selects stay as they are in the RTL.

The bank's utilization fell from 52.4% to 49.3% because its repair inserted
fewer buffers, and both partitions are below their targets (53% and 55%)
before the clock tree and hold repair. The outlines stay as they were
(bank 83.16 x 126.36 um, receive 96.12 x 126.36 um).

Still open: the receive partition's 60 overflow at its channel mouths,
which the flow's global route, with 100 rip-up rounds, must clear.

Route-1
-------

Run route-1 took both trial-3 placements on through the clock tree, and the
bank on into detailed routing, six threads each.

- With each SRAM's clock on the leaf of the nearest register, the SRAMs were
  clocked about 100 ps after their input registers (a gated branch), and
  hold repair put up to twelve buffers on each SRAM input. The receive
  partition stopped with RSZ-0060 (buffer limit) at 3,624 hold buffers.
  Each SRAM is now clocked from the net ahead of its input registers' clock
  gate (``flow/common/post_cts.tcl``). The bank's hold buffers fell from
  2,868 to 732.
- The tree builder balanced the always-on clock's registers against the
  gated core tree with chains of up to eleven delay buffers, and the clock
  gates on those chains put their registers 50 to 66 ps after the mean.
  ``flow/common/clock_balance.tcl`` moves each such gate up the chain by the
  excess (twelve gates in the bank, 33 to 39 ps each).
- The bank's global route after the tree left 20 vertical overflow at the
  grant channels' mouths, at 48% usage over the partition, and the router
  asked for 9% reserve there. At 0.10 on M3 and M5 it closed with no
  overflow.
- The detailed route stopped with DRT-0255 at the pins of the two status
  SRAMs. A flipped SRAM's pins fall half an M4 pitch off the tracks unless
  its origin is 0.024 um past the grid, which the macro scripts now give.

.. code-block:: none

   [ERROR DRT-0255] Maze Route cannot find path of net u_slice1.sram_data[27]
   in worker of routeBox ( 63840 31920 ) ( 67830 35910 ).

The receive partition's global route did not close in 30 rounds after its
tree, with about 3,400 hold buffers, most at the fabric input registers.

Trial-4 and the top's trial route
---------------------------------

With the flipped SRAMs on the tracks, both partitions were placed again
(trial-4). Both trial routes close with no overflow and no setup miss.

.. code-block:: none

   cce_bank  cells 20306  utilization_pct 49.3  route_overflow 0  route_func_wns_slow_ps 0.0
   cce_rx    cells 17019  utilization_pct 51.3  route_overflow 0  route_func_wns_slow_ps 0.0

The top's trial route on the trial-3 placement ended after 1 h 35 min
with 5,177 overflow, 3,618 of it on M6, and most of it beside the receive
partition's fabric pins at the east edge:

.. code-block:: none

   M6              785283        175678           22.37%             9 /  0 / 3618
   Total          4927669        894188           18.15%            16 / 15 / 5177

The lower row of partitions stood at y = 1.08 um, which is half an M4
pitch off the top's tracks, so no partition pin of that row met a track
straight. The partitions now stand on a 2.16 um grid, which serves the
tracks and the rows, and the top is being placed again. Its flow-mode
worst slack at that route was -721 ps, which was not read further, since
the detours behind it come from the same cause.

.. image:: cce_bank_placed.png

.. image:: cce_rx_placed.png

Route to GDS, route-5
=====================

Run route-5 tried three placements of the receive partition's sequence
table against its SRAM channels, moved the partitions' clock pins at the
top to the top's mean register arrival, and took the top to its first
detailed route. The receive partition ran on eight threads, the top on
four.

Receive partition: where the sequence table goes
------------------------------------------------

Route-4's detailed route failed only in the first-beat channel (x 35 to
60 um, y 75 to 115 um), where 7,692 of its violations after four passes
lay, while the second-beat channel, with the same pin spans, was nearly
clean. Counting the cells of the route-4 global route by region shows why:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (um²)
     - Of which
   * - first-beat channel
     - 751
     - sequence table registers 318, first-beat registers 56
   * - second-beat channel
     - 540
     - unpacker 161, second-beat registers 82
   * - band
     - 1,777
     - sequence table registers 351

The table (128 sources of 13 bits, about 1,700 registers behind 128 clock
gates) had spread from the band up into the first-beat channel. Three ways
of keeping it out were tried, each judged by the global route:

.. list-table::
   :header-rows: 1

   * - Placement
     - Trial route at placement
     - Global route after the tree
   * - route-4: columns and escape lanes
     - 0
     - 49
   * - fence in the band for the table's registers only (669 um²)
     - 15,725
     - not run
   * - partial blockage, 45% of the channels' sites between the lanes
     - 0 after 30 extra rounds
     - 428
   * - fence for the table's whole cone (registers, clock gates, write
       decode and read select: 4,224 cells, 952 um²), 54 um of the band
     - 0
     - 676
   * - route-4's placement again, with this run's scripts
     - not run
     - 29

The register-only fence left the read select (1,700 inputs) outside it,
so every register output crossed the band. The partial blockage pushed the
table into the channels' far ends, from where its wires crossed the pin
spans. The whole-cone fence is compact, but it fills the band between the
channel mouths and the west pins, and the unpacker, pushed into the
channels, then reached its 156 output registers at the west edge across
the fence (overflow in a column at x 20 to 30 um and over the upper-left
SRAM, on nets such as ``_05274_`` from ``_17433_`` at (43.0, 94.9) to
``icm_entry[71]_reg`` at (1.6, 67.4)).

The band between the SRAM pairs is 29.9 um tall and holds about 3,080 um²
of sites. The table's cone (952 um²), the input stage and CRC, and the
unpacker with the output registers need more than that at any density that
routes, and whatever spills goes into the channels' pin spans. The table
needs a taller band on the present 36.5 um channels, which changes the
partition's outline and the top's floorplan; that is the next step.
Route-2 tried a taller band only with the 28 um channel, whose mouths then
limited the route (2,896 overflow), so height alone has not been judged
with the wider channel. The placement of route-4 stays, and its route was
run again with this run's scripts.

.. note: figures of the last receive route are added below when it ends.

The ``core_reset`` budget
-------------------------

Route-4's sign-off found setup -74.7 ps from ``core_reset`` to the receive
partition's root clock gate. The gate is clocked about 500 ps before the
registers' mean, and the reset opens it directly. The reset comes from a
register with nothing behind it, so its budget is now 400 ps instead of the
500 ps that top registers with a select get (``doc/constraints.rst``).

Top: partition clock pins
-------------------------

The tree builder balances a hardened block's clock pin against the latest
register in its view (``max_clock_tree_path``), while port budgets and
sign-off count from the mean arrival. With the receive partition's tree
views its pin came late and all 259 fabric inputs took a 100 ps delay cell
for hold. With its routed views, whose latest register is a sequence-table
register behind a 758 ps slew, the pin came 155 ps early and its inputs
missed setup by 196 ps:

.. code-block:: none

   u_rx/clk at 321.2 ps from clknet_1_1_0_clk, target 468.3 ps:
   input hold 71.6 ps, setup -196.3 ps.

Each partition's view now comes with its mean clock arrival
(``flow/common/abstract.tcl``), and after the tree the top takes each
partition's pin from the ungated trunk net whose arrival puts the
partition's mean on the top's mean at the slow corner
(``flow/cce_top/partition_clocks.tcl``). A first version that only
buffered the pin beside the partition made it later (337 to 385 ps),
because the wire from the tree to the pin, not the pin's load, is the
delay.

.. list-table::
   :header-rows: 1

   * - Top, after the tree
     - route-4
     - route-5
   * - receive clock pin, slow corner
     - 337 ps (inputs: hold -57.6 ps)
     - 418 ps, target 424 ps (inputs: hold +25.8 ps)
   * - hold buffers
     - 332
     - 9
   * - global route overflow
     - 64 (east edge)
     - 0

The top's flow mode also held the free scan enable to one core period into
the ring clock's registers through the clock-crossing bound, and setup
repair after the global route worked on that path (-704 ps) for as long as
it ran. The top's SDC now bounds ``scan_en`` from its pin in that mode only
(``doc/constraints.rst``); sign-off's modes never read it.

The top then routed globally with no overflow (9.1% usage). Repair after
the global route left one setup miss and a few hold misses at the receive
partition's fabric pins:

.. code-block:: none

   setup: final |       9 |     135 |       31 |      0 |     5 |    +0.0% |  -84.860 |     -280.7 |      -84.9 |      1 | u_root_gate.u_icg/ENA
   hold:  final |       1 |      16 |            0 |    +0.1% | -12.124 | -70.769 | u_rx/frx_data[68]

Its first detailed route, on four threads, left 7,631 violations after the
first pass (47 minutes) and 1,892 after the second (50 minutes), then 1,830,
700, 621, 599, 588, 564, 549, 544, 544 and 525 in passes of one to thirteen
minutes, and it was stopped there. Every one of the last 544 reported lies
in the 1.08 um strip between the receive partition's east edge and the
die's (x 300 to 309 um, y 40 to 80 um): shorts and end-of-line spacing on
M3 to M7, on fabric receive nets. The 16 hold buffers that the repair after
the global route put on those nets were placed above the partition at the
die's edge, since no row runs beside it, so each net runs from its pin up
about 60 um to the buffer and back:

.. code-block:: none

   net5394: u_rx/frx_data[159] at (308.0, 66.8), hold5397/Y at (307.9, 133.8)
   frx_data[219]: port, hold5443/A at (305.8, 132.2)

The fabric receive nets must take no top buffer: their hold has to be met
by the partition's clock pin with margin at the global route's parasitics
(+25.8 ps after the tree became -12.1 ps after the global route), or inside
the partition.

Receive partition: route-4's placement again
--------------------------------------------

With this run's scripts (the ``core_reset`` budget, the scan port buffer
that keeps the port on its own net) route-4's placement gave 29 overflow
after the tree. Its detailed route, on eight threads in a scratch build
with the committed scripts, went 23,360, 12,565, 12,723, 7,110, 5,623,
4,739, 4,483, 4,318, 3,888 and 3,315 in ten passes, about 20 minutes a
pass, and was stopped there, against 22,654,
13,734, 13,021 and 7,692 in route-4: the same plateau in the first-beat
channel.

What was not run or is open
---------------------------

- The receive partition has no converged route, so its views and GDS stay
  those of route-4.
- The top's root clock gate misses setup at its enable by 99 ps after the
  tree and 84.9 ps after the global route: the gate is clocked from the
  trunk while the wake registers that drive its enable are clocked at the
  top's mean.
- The top has no GDS, so neither level but the bank has a sign-off run of
  this run's scripts, and flat timing, idle power and the reset check on
  final netlists were not run. The ECO revision waits for the routed top.

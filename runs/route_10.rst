Route to GDS, route-10 and route-11
===================================

Route-10 built the receive partition again with its clock gates split and
kept clear of the supply via columns, and it is signed off. The top was
taken again from its placement three times. Route-10 and route-11 ran on
route-7's partition views: route-10 let the balance give delay buffers to
early leaf buffers, and route-11 placed the tree's repeaters at their
loads' pins and narrowed the early band of port subtrees. Both ran the
closure stage on extracted parasitics to the end. Route-12 repeated
route-11 on the new receive views, and its closure stage failed in its
incremental route, so the committed top is route-12 without closure. The
ECO revision ran on route-10's closed top but was not signed off. The top
ran on six to eight threads.

Receive partition
-----------------

Route-9's scratch iteration of the gate split ended its route with 16
violations in a column at x = 45.6 um. That column is an M5 supply strap
pair whose via stacks reach every rail, and cell density under it had
risen from 0.57 (route-7) to 0.76. The tree builder first gives every
small gate a subtree of its own, about 1,900 buffers, and the legalizer
made room for them among the sequence table's registers, pushing cells
7,567 um in all (up to 12.2 um) and whole register columns 1.35 um west
onto the stack. The flattening after the tree removed most of those
buffers, but the registers stayed where they had been pushed, and 123
gates and clones stood under a via column (38 in route-7).

The partition's tree scripts now keep every cell's position from before
the tree and give it back after it, move the gates, clones and scan enable
buffers clear of the via columns, and split every scan enable net of more
than 40 loads by 20 um squares (60 nets, 123 buffers). Its repair after the
global route works to a slew margin of 35%, since the split gates' enable
nets came out of the detailed route up to 1.5 times their global-route
slew.

.. list-table::
   :header-rows: 1

   * - Receive partition
     - route-7 (committed before)
     - route-10
   * - Route
     - 2 violations after 22 passes
     - 0 after 22 passes (38 min, 6 threads)
   * - Setup, SS
     - -39.1 ps
     - +47.6 ps
   * - Hold
     - +1.0 ps
     - +0.9 ps (TT)
   * - Port skew, SS
     - met
     - 22.0 ps
   * - Clock slew, TT
     - 215.5 ps on 1,416 pins
     - 57.7 ps, no pin over 60
   * - Slew over 320 ps
     - none
     - none, worst 244 ps
   * - Sign-off
     - OPEN, 24 passed
     - PASS, 27 passed

``signoff run signoff/cce_rx.toml -j 4 --record``:

.. code-block:: none

   PASS  slack        setup/func/SS: 0.047627 ns, esq_ready to clock_gate_1/ENA
   PASS  clocks       port_skew/func/SS/clk: 0.022017 ns (at most 0.0588); slew/func/TT: 57.717 ps (at most 60)
   PASS  ir           drop/VSS 0.17643 % (at most 0.5), drop/VDD 0.172 % (at most 0.5)
   SIGNOFF PASS cce_rx: 27 passed

The view's mean clock arrival at the slow corner fell from 556.9 to
452.7 ps, which is why the top was built again on it (route-12). Its LEF is
the same file as route-7's, pin for pin. Utilization is 39.2% against 55%
(``scripts/check_floorplan.py --final``), still listed. One comment in the
partition's tree script was corrected after the run, and the stage's digest
was written again for the corrected file.

The procedures that find port registers and SRAM input registers moved from
``flow/common/post_cts.tcl`` to ``flow/common/pre_cts.tcl``, so that the
partition's tree script can use them before the tree. The bank runs the
same commands in the same session as before, so its tree stage was not run
again and its digest was written for the moved files.

Top: clock tree
---------------

Route-9's sign-off left four port registers over the port skew limit, all
of them early ones under leaf buffers of the ungated tree
(``held_valid_reg`` 66.6 ps before the mean). The balance had left leaf
buffers out of its subtree roots after they climbed onto their gate's net
in an earlier version. In route-10 they are roots again, but only for
delay buffers: a leaf buffer never climbs. The tree stage added delay
buffers in front of 24 subtrees, 17 of them leaf buffers (for example
``clkbuf_leaf_17_clk_regs``, 5 registers 62 ps early, 2 buffers).

The global route left 3,114 overflowing cells (M4 1,479, M6 1,104, M2 435)
after five rounds. Its repair went from -26.8 to +17.3 ps setup, and
inserted 48 hold buffers for a hold miss of 95.9 ps at ``u_bank2``'s ring
data input. The detailed route went 9,306, 1,038, 834, 35, 17, 4, 4 and 0
violations in 24 minutes on eight threads.

Closure stage
-------------

The closure stage (``flow/common/close.tcl``) extracts the routed top in a
session of its own, repairs slew, setup and hold on those parasitics with
the clock tree held, and routes the changed nets again. On route-10's top
it first ran as committed:

.. code-block:: none

   Extracted slack before repair
     slow   setup     18.4 ps, total       0.0 ps   hold      4.0 ps
     fast   setup    296.1 ps                       hold     -7.4 ps, total     -20.2 ps
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 73 slew violations.
   [INFO RSZ-0038] Inserted 67 buffers in 71 nets.
   [INFO RSZ-0046] Found 35 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   [INFO FLW-1025] Incremental route took 1018 s and left 0 violations.
   Extracted slack after routing
     slow   setup     21.6 ps   hold 15.6 ps
     fast   hold      -0.5 ps, total -0.5 ps

Its sign-off left hold at -0.5 ps on one endpoint. The warning is the
cause: with the extraction read from a SPEF, the resizer had no
parasitics source for the nets that it changed, and read each of them as
a bare pin. The stage now sets the global route as the source before it
reads the SPEF and estimates the changed nets after each repair, as the
ECO script does (``estimate_nets`` in ``flow/common/eco.tcl``):

.. code-block:: none

   [INFO RSZ-0034] Found 72 slew violations.
   [INFO RSZ-0038] Inserted 77 buffers in 69 nets.
   [INFO RSZ-0046] Found 30 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Estimated slack after repair
     slow   setup     38.7 ps   hold 26.2 ps
     fast   hold      10.3 ps
   [INFO FLW-1024] Repair added 104 cells and resized or moved 4.
   [INFO FLW-1025] Incremental route took 1504 s and left 0 violations.
   Extracted slack after routing
     slow   setup     24.7 ps   hold 17.0 ps
     fast   hold       0.6 ps

``CLOSED_LEVELS`` now names the top.

Top: sign-off of route-10
-------------------------

``signoff run signoff/cce_top.toml -j 3`` on route-10's closed top, before
the receive partition was built again:

.. code-block:: none

   OPEN  electrical   slew/func/SS: 1 pins over; worst clock_repeater_2/A 0.3489 ns (at most 0.32)
   PASS  slack        (every mode and corner; the run failed the item only for its stale pending row)
   OPEN  clocks       port_skew/func/SS/clk: 0.061346 ns (at most 0.0588), ftx_valid_reg/CLK at 0.7156, mean 0.7769; 4 of 314 port registers over
   PASS  drc, lvs, ir, routing
   SIGNOFF FAIL cce_top (not signed off): 25 passed; failed: slack, record; open: clocks, electrical, levels

Setup and hold passed at every corner for the first time, hold by 0.6 ps at
the fast corner. The first version of the closure (hold -0.5 ps) gave the
same picture with one hold miss.

Route-11: repeater placement and port subtrees
----------------------------------------------

The one slew miss of route-10 is the input of ``clock_repeater_2`` on the
ring clock. The repeater step put the repeater for the ring clock pins of
``u_bank2`` and ``u_bank3`` (at x = 96 and 108 um, y = 50.7 um) at the
location of the load nearest the group's middle, and a partition's
location is its origin, so the repeater stood at (10.2, 2.2) um, the far
corner of ``u_bank2``. Its input net ran about 190 um from the driver at
(105.4, 94.0) um, and its output net back again. Repeaters now stand at
the load's pin. The balance still leaves the ring clock's tree as built,
after a second repeater on that branch had made the same pins 150 ps later
in route-9's trials; whether that repeater stood at the same corner was
not checked.

The port register over the limit, ``ftx_valid_reg``, came 61.3 ps before
the mean at sign-off, under a leaf buffer whose subtree the tree stage's
estimate had put inside the 40 ps early band of port subtrees (a 25 ps
band around a target 15 ps ahead of the mean). The estimate's error on
route-8's clock arrivals was 15 ps RMS and 38 ps at worst, so port
subtrees now take a delay buffer once they come 25 ps before the mean.

Route-11 on route-7's views: the repeater stood at (96.1, 50.7) um, 27
subtrees took delay buffers, the detailed route went to 0 violations, and
the closure stage went from +5.9 ps setup and -14.9 ps hold to +20.4 and
+2.8 ps after its incremental route (0 violations). A partial sign-off
(``--only slack,clocks,electrical``) passed slack and electrical, and port
skew read 59.8 ps against 58.8 ps, again at ``ftx_valid_reg``.

Route-12: the top on route-10's receive views
---------------------------------------------

Route-11's scripts on the new receive views. The partition pin of
``u_rx`` now takes its clock at 281.2 ps against a target of 245.6 ps. The
global route left 3,547 overflowing cells (M4 1,677, M6 1,531) and its
repair ended at +23.3 ps setup. The detailed route went 8,659, 915, 661,
25, 4, 1, 1 and 0 violations in 20 minutes on eight threads. The closure
stage started from +15.6 ps setup and -2.9 ps hold (4 endpoints), inserted
71 buffers for slew and 21 for hold, and estimated +30.4 and +10.2 ps, but
its incremental route stood at 208 violations from its eighth pass to its
64th:

.. code-block:: none

   Viol/Layer          M2     M3     V4     M5     M6     V6
   CutSpcTbl            0      0      2      0      0     53
   Metal Spacing        2     85      0      0      1      0
   Short                5     29      0      3      0      0
   [INFO FLW-1025] Incremental route took 1931 s and left 208 violations.
   [ERROR FLW-1026] The route after repair has 208 violations.

Of the 208, 99 name a supply net and 136 lie in the spine (x = 80 to
120 um, y = 80 to 160 um), as in route-9's failed attempt with the larger
hold margin. The cause was not found in this run. ``CLOSED_LEVELS`` is
empty again, and the committed top is route-12's base.

``signoff run signoff/cce_top.toml -j 12 --record`` on route-12's base:

.. code-block:: none

   OPEN  electrical   slew/func/SS: 42 pins over; worst _19325_/B1 0.3492 ns (at most 0.32)
                      slew/func/FF: 33 pins over; worst ftx_data[166]_reg/SE 0.3579 ns (at most 0.32)
   OPEN  slack        setup/func/SS: 0.015622 ns, u_bank3/nonempty[5] to bank_read_valid[0]_reg/D (met)
                      hold/func/FF: -0.002904 ns, ...incoming[89]_reg/QN to present[101]_reg/SI; 4 of 5335 endpoints miss
   OPEN  clocks       port_skew/func/SS/clk: 0.061178 ns (at most 0.0588), ftx_valid_reg/CLK at 0.6331, mean 0.6943; 4 of 314 port registers over
   PASS  ir           drop/VSS 1.7309 % (at most 2.5), drop/VDD 2.01 % (at most 2.5)
   PASS  drc, lvs, routing
   PASS  levels       cce_bank: PASS, cce_rx: PASS
   SIGNOFF OPEN cce_top (not signed off): 26 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Top sign-off
     - Setup, SS
     - Hold, FF
     - Slew over 320 ps
     - Port skew, SS
     - Levels
   * - route-9
     - -45.4 ps, 10 endpoints
     - -2.1 ps, 3 endpoints
     - 14 pins (SS), 25 (FF), worst 356 ps
     - 66.6 ps
     - open (receive OPEN)
   * - route-10, closed
     - met
     - met (+0.6 ps)
     - 1 pin, 349 ps
     - 61.3 ps
     - open (receive OPEN)
   * - route-11, closed (partial run)
     - met
     - met
     - none
     - 59.8 ps
     - not run
   * - route-12, base
     - met
     - -2.9 ps, 4 endpoints
     - 42 pins (SS), 33 (FF), worst 358 ps
     - 61.2 ps
     - pass

Own checks on route-12's final netlists
---------------------------------------

.. code-block:: none

   FLOORPLAN PASS cce_top (final), FLOORPLAN PASS cce_bank (final), FLOORPLAN FAIL cce_rx (final): utilization 39.2% against 55%
   PASS scan shift: 12 chains, 21629 flops
   PASS reset: every control output known after reset
   PASS idle power: idle 4.219 mW, full load 35.806 mW, ratio 11.8% against at most 15% (typical corner, extracted parasitics)

   Flat, ps                setup wns   viol   hold wns
     slow  func             -139.9       1       2.4
     fast  func              118.0       0      -2.9

The flat setup miss is still ``scan_in[8]`` into ``u_bank3``'s first scan
register in the functional mode: the bank's own hold buffer on its scan
input (HB4xp67, 560 ps at the slow corner) lies on it, and the flat run's
reference register is the whole design's mean, later than the top's own.
The flat hold miss is the top's own.

ECO revision on route-10's top
------------------------------

``make eco-cce_top`` on route-10's closed top:

.. code-block:: none

   [INFO FLW-0990] 88 repeaters of the west route removed, 80 port buffers moved to the south pins.
   [INFO FLW-0978] u_rx/frx_valid after the splits: -15.6 ps.
   ECO CELLS 15727 own cells in the base: 8 added, 83 moved, 146 resized, 88 removed
   ECO SHARE 0.58% added or moved, limit 2.00%

It was not signed off, and it does not stand on the committed base
(route-12), so the ECO's last sign-off is still route-9's. The fabric input
``frx_valid`` again fell short at the estimate, on the old receive views.

Not run or not checked
----------------------

- The ECO on route-12's top and its sign-off.
- The closure stage's route failure on route-12's top: the violations were
  located but not diagnosed.
- Route-11's port skew and route-12's were not traced further than the
  tree stage's log.

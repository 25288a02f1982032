Route to GDS, route-9
=====================

Run route-9 took the top again from its placement, on route-7's partition
views, with three changes: clock wire values fitted to extraction for the
tree stage, a balance that works on every subtree of the core clock, and
the closure stage on extracted parasitics with an incremental route that
no longer detours. The ECO revision ran on route-8's routed top, and the
receive partition's clock gate split was taken to sign-off in a scratch
build. The top ran on four to six threads.

Clock wire values
-----------------

Route-8's sign-off put the top's registers between 765 and 994 ps (5th and
95th percentile) at the slow corner, where the tree stage had estimated 738
to 884 ps. The tree stage estimates clock wires at M5's values (19 ohm/um),
which the extraction of the routed clock nets does not bear out. Route-8's
final database was estimated again with several clock wire values and each
register's clock arrival compared with the extracted one (2,384 core
registers, slow corner):

.. list-table::
   :header-rows: 1

   * - Clock wire values
     - Mean error
     - RMS error
     - Worst
   * - 19 ohm/um, 0.172 fF/um (M5, the tree stage's)
     - -59.1 ps
     - 65.0 ps
     - -132.6 ps
   * - 25 ohm/um, 0.170 fF/um
     - -30.2 ps
     - 35.8 ps
     - -83.4 ps
   * - 30 ohm/um, 0.170 fF/um
     - -3.1 ps
     - 15.0 ps
     - -38.3 ps
   * - 35 ohm/um, 0.170 fF/um
     - +24.0 ps
     - 28.1 ps
     - +53.2 ps
   * - 51 ohm/um, 0.145 fF/um (the platform's)
     - +74.7 ps
     - 80.5 ps
     - +159.5 ps

The top's tree stage now uses 30 ohm/um and 0.170 fF/um
(``flow/cce_top/pre_cts.tcl``). The global route's own estimate, with the
platform's layer values, read the same registers 15.9 ps early on average
(26.4 ps RMS), so the stages after the tree keep them.

Top: clock tree
---------------

With the fitted values, route-8's tree database reads 769 to 971 ps. The
late tail is the event router's queue registers in the spine, under 32
small clock gates, which the tree builder had hung off delay buffers in the
east channel. The balance had taken sixteen of them onto
``delaynet_16_clk``, whose driver stands about 140 um away, and routed,
their clock pins saw 490 ps of slew and their registers came 160 ps after
the mean. The repeater step had not seen that net, because it ran before
the balance.

The balance (``flow/cce_top/partition_clocks.tcl``) now:

- takes every clock gate and every tree buffer above the leaves as a
  subtree root, in the order of its clock arrival, so that a branch moves
  before its leaves;
- gives a root whose registers come more than 25 ps early delay buffers;
- takes back a move that does not bring its own registers at least half
  the expected saving earlier, since the new net's load slows the others on
  it (a first version without this took leaf buffers onto their gate's net
  one by one, and the last came 656 ps late);
- adds repeaters again after its first rounds, for the core clock only,
  and runs once more with the repeaters as roots. On the ring clock a
  second repeater took the ring clock pins of ``u_bank2`` and ``u_bank3``
  150 ps later, and the scan inputs from the ports missed hold by 27 ps at
  the global route.

.. list-table::
   :header-rows: 1

   * - Tree database, fitted wire values, slow corner
     - 5th percentile
     - Median
     - 95th percentile
     - Latest
   * - route-8
     - 768.7 ps
     - 845.9 ps
     - 970.8 ps
     - 976.5 ps
   * - route-9
     - 765.6 ps
     - 846.6 ps
     - 880.5 ps
     - 909.9 ps

The tree stage now takes 26 minutes, against 4.5, most of it in the
parasitics estimates of the balance's trial moves.

Top: global and detailed route
------------------------------

The global route left 3,024 overflowing cells (M4 1,486, M6 1,321, M2
145) after five rounds, and its repair ended at +21.3 ps setup under the
20 ps margin with hold met. The detailed route went 8,588, 1,090, 727, 30,
4, 4 and 0 violations in 36 minutes on six threads.

Closure stage
-------------

In route-8 the closure's incremental global route took the repair's new
nets round the banks. That route starts from the routed wires as its
usage, and over a bank only M6 and M7 are free, where the global route had
left the overflow that the detailed router cleared. The closure now routes
with the router's capacity taken as unlimited (``-infinite_cap``), and the
detailed router finds the tracks. A trial on route-8's routed top:

.. code-block:: none

   Extracted slack before repair
     slow   setup    -60.9 ps, total    -169.5 ps   hold     40.5 ps
     fast   setup    268.9 ps                       hold     -9.0 ps, total    -41.8 ps
   [INFO FLW-1024] Repair added 148 cells and resized or moved 8.
   Estimated slack after repair
     slow   setup      0.8 ps   hold 42.7 ps
     fast   hold      10.0 ps
   [INFO FLW-1025] Incremental route took 2084 s and left 0 violations.
   Extracted slack after routing
     slow   setup    -19.4 ps, total     -87.3 ps   hold     42.8 ps
     fast   setup    268.9 ps                       hold     -7.0 ps, total    -31.3 ps

The extraction before repair gives sign-off's figures exactly, and no net
detoured, but the estimate of the repaired nets was 20 ps optimistic for
setup and 17 ps for hold, so both repairs now work to a margin of 25 ps.

On route-9's routed top the closure started from the same figures as
sign-off (setup -45.4 ps on 10 endpoints, hold -2.1 ps on 3 at the fast
corner). With the 25 ps margin on hold as well, the hold repair inserted
1,396 buffers, most of them in the spine, and the incremental route stood
at 370 violations from its fourth pass to its 64th (spacing, end-of-line
and shorts against the supply at x = 105 um), so the stage failed:

.. code-block:: none

   [INFO RSZ-0032] Inserted 1396 hold buffers.
   [INFO FLW-1024] Repair added 1506 cells and resized or moved 10.
   [INFO FLW-1025] Incremental route took 3058 s and left 370 violations.
   [ERROR FLW-1026] The route after repair has 370 violations.

Hold now keeps the flow's 10 ps margin. The next attempt inserted 40 hold
buffers and 107 cells in all, and estimated +23.0 ps setup and +10.1 ps
hold, but its detailed route was killed in its first pass when the
machine ran out of memory beside the ECO's route, so its result is not
known. Route-9's top is therefore signed off without the closure stage
(``CLOSED_LEVELS`` stays empty).

Top: sign-off
-------------

``signoff run signoff/cce_top.toml -j 6 --record`` on route-9's routed
top, without closure, after no partition was built again:

.. code-block:: none

   OPEN  electrical   slew/func/SS: 14 pins over; worst _11872_/A 0.356 ns (at most 0.32)
                      slew/func/FF: 25 pins over; worst ftx_data[156]_reg/SE 0.3366 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.04542 ns, u_bank3/nonempty[5] to bank_read_valid[1]_reg/D; 10 of 5356 endpoints miss
                      hold/func/FF: -0.002129 ns, ...dest_entry[6]_reg/QN to ...queue_entry[526]_reg/D; 3 of 5335 endpoints miss
   OPEN  clocks       port_skew/func/SS/clk: 0.066587 ns (at most 0.0588), u_event_router.u_fst_lane.held_valid_reg/CLK at 0.7133, mean 0.7799; 4 of 314 port registers over
                      port_skew/func/TT/clk: 0.06042 ns (at most 0.0588); 2 of 314 port registers over
   PASS  ir           drop/VSS 1.7307 % (at most 2.5), drop/VDD 2.0099 % (at most 2.5)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  levels       cce_rx: build/signoff/cce_rx/report.json says OPEN
   SIGNOFF OPEN cce_top (not signed off): 25 passed; open: slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Top sign-off
     - Setup, SS
     - Hold, FF
     - Slew over 320 ps
     - Port skew, SS / TT
   * - route-8
     - -60.9 ps, 9 endpoints
     - -9.0 ps, 15 endpoints
     - 144 pins (SS), 160 (FF), worst 527 ps
     - 97.7 / 80.1 ps
   * - route-9
     - -45.4 ps, 10 endpoints
     - -2.1 ps, 3 endpoints
     - 14 pins (SS), 25 (FF), worst 356 ps
     - 66.6 / 60.4 ps

The port registers still over the limit are early ones under leaf buffers
of the ungated tree (``held_valid_reg`` 66.6 ps before the mean). The
balance gives delay buffers to early subtrees above the leaves only, since
leaf buffers were left out of its roots after they had climbed onto their
gate's net; a leaf may take delay buffers without that risk, which is the
next change.

Own checks on route-9's final netlists
--------------------------------------

.. code-block:: none

   FLOORPLAN PASS cce_top (final), FLOORPLAN PASS cce_bank (final), FLOORPLAN FAIL cce_rx (final): utilization 37.9% against 55%
   PASS scan shift: 12 chains, 21629 flops
   PASS reset: every control output known after reset
   PASS idle power: idle 3.953 mW, full load 34.018 mW, ratio 11.6% against at most 15% (typical corner, extracted parasitics)
   PASS idle gating: 6 root clock gates and 28 SRAM chip enables after a drain of 32 cycles, 0 faults

   Flat, ps                setup wns   viol   hold wns
     slow  func              -92.1       7       8.1
     fast  func              164.4       0      -2.1
     fast  shift                         0      -0.8

The flat setup miss is route-8's path (``scan_in[8]`` into ``u_bank3``'s
first scan register), 29 ps worse: the port's buffer ``wire2064`` drives
57.8 fF to the partition's pin. The flat hold at the receive partition's
fabric inputs, -12.2 ps in route-8, now passes (+7.0 ps).

Receive partition: gate split with enable copies (scratch)
----------------------------------------------------------

Route-8's scratch split of the sequence table's clock gates cleared the
clock slew, but the root gate's enable then missed setup by 62 ps. The
balance was not the cause: 3,726 of the 4,057 registers sit under the root
gate, so their mean moves with it. The enable path shared the
``core_reset`` port net, where hold repair for the reset's registers put an
HB4xp67 (157 ps at the slow corner), and a 26-load inverter. A scratch
build copied every cell of more than four loads on the root gate's enable
path for the enable alone, and held the port net from repair, so that the
hold delay lands off the enable's path:

.. list-table::
   :header-rows: 1

   * - Root gate enable, slow, func
     - Tree
     - Global route
     - After route
   * - split only (route-8)
     - -141.5 ps
     - not measured
     - -62.2 ps
   * - path held, no copies
     - +13.0 ps
     - -39.4 ps
     - route stopped
   * - copies, port net held
     - +15.6 ps
     - +37.8 ps
     - +35.4 ps at sign-off

Its detailed route went from 12,032 to 3 violations in 22 passes (64
minutes on five threads), all of them signal wires against a supply at
x = 45.7 um. Sign-off (FAIL, 20 passed) passed setup and equivalence with
the cloned gates, and the clock slew, but found new misses: the clones'
scan enable pins up to 512 ps of slew (each clone sits on its gate's scan
enable net, and nothing buffers it), port skew 96.2 ps at ``beat_valid_reg``,
and an LVS and DRC result on a GDS that did not match the database
("50196 cells differ").

A second scratch iteration found the GDS fault in the merge: the layer
map ``klayout.lyt``, copied with its date from the build folder, names the
LEF files by paths relative to the results folder, which in a deeper
working folder resolve to nothing (156 "creating dummy macro" warnings;
route-8's scratch top merge had failed the same way). Merged again, the
cells matched. It also gave the clones' scan enable pins a BUFx4 for each
group of gates within a 20 um square (30 buffers) and moved the head
buffer of each port register tree up its chain:

.. list-table::
   :header-rows: 1

   * - Receive partition, scratch sign-off
     - First iteration
     - Second iteration
   * - Port skew, SS / TT / FF
     - 96.2 / 66.2 / 46.7 ps
     - 20.8 / 17.2 / 16.0 ps
   * - Slew over 320 ps, SS
     - 40 pins, worst 512 ps
     - 20 pins, worst 341 ps
   * - Setup, SS
     - +35.4 ps
     - +38.0 ps
   * - Hold
     - met
     - -0.3 ps at one scan chain start
   * - Route after 22 passes
     - 3 violations
     - 16 violations

The route's violations all stand on the M5 supply strap's via stack column
at x = 45.6 um, through the dense sequence table. None of this is in the
committed flow, and the committed receive partition is route-7's.

ECO revision
------------

The ECO script was first run on route-8's routed top, where it failed and
was fixed in four places (``doc/eco.rst``):

- The channel below ``u_bank3`` and ``u_rx`` is 7.7 um wide since the east
  strip, and held 74 of the 80 status pins at 0.096 um (FLW-0981). The
  pins now take the densest pitch that fits and spread over the free
  slots.
- After the first incremental route, an estimate from global routes
  covered only that round's nets, and 17,488 drivers, the clock tree among
  them, read as bare pins: the repair saw 351 hold misses down to -95 ps
  against sign-off's 15 down to -9 ps, and added 604 cells (4.27%). The
  base is now extracted in a session of its own and only the changed nets
  are estimated.
- The fabric setup repair stopped on the base's own worst endpoints; paths
  that neither start at a fabric input nor end at a fabric output, and
  clock gate enables launched inside, are cut from it in the session.
- A gate with more than one load and the slowest output on a fabric path
  within 10 ps of a miss is copied for that path, and a last hold repair
  follows the setup repair within what the 2% share leaves.

On route-8's top the sign-off of the ECO then left only the base's misses.
On route-9's top (``make eco-cce_top``, 37 minutes on four threads):

.. code-block:: none

   [INFO FLW-0984] 80 status pins on the south edge from 191.388 to 198.828 um.
   [INFO FLW-0990] 84 repeaters of the west route removed, 80 port buffers moved to the south pins.
   [INFO FLW-0978] u_rx/frx_valid after the splits: -23.5 ps.
   [INFO FLW-0972] 682 nets to route again, 0 of them had wires.
   ECO CELLS 15703 own cells in the base: 27 added, 82 moved, 207 resized, 84 removed
   ECO SHARE 0.69% added or moved, limit 2.00%

The detailed route went 347, 23, 3 and 0 violations. ``signoff run
signoff/cce_top_eco.toml -j 8 --record``:

.. code-block:: none

   FAIL  electrical   slew/func/SS: 16 pins over; worst _11872_/A 0.356 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.024277 ns, core_reset_reg/QN to present[38]_reg/D; 4 of 5356 endpoints miss
   PASS  equiv        6 of 6 items passed
   PASS  frozen       11 of 11 items passed
   FAIL  clocks       port_skew/func/SS/clk: 0.066111 ns (at most 0.0588), u_event_router.u_fst_lane.held_valid_reg/CLK
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       1 of 2 items passed
   SIGNOFF FAIL cce_top_eco (not signed off): 26 passed; failed: slack, clocks, electrical; open: levels

Hold passes at every corner, where the base misses by 2.1 ps, and setup
improves from -45.4 to -24.3 ps, because the ECO's repair also resized
cells on the base's paths. The ECO's own miss is ``frx_valid`` into
``u_rx`` at -6.5 ps: the fabric input meets the partition's pin with no top
logic between them, so only the partition's input path, which the ECO may
resize, could close it. The items read FAIL rather than OPEN because the
pending list had no rows for ``cce_top_eco`` at the time of the run. They
are listed now, and the run was not repeated.

Route to GDS, route-8
=====================

Run route-8 took the top on route-7's partition views through its tree,
global route, detailed route and closure stage, and tried a clock gate
split for the receive partition in a scratch build. The partitions were not
built again: their databases and views are route-7's. The top ran on eight
threads, the scratch receive partition on six.

Top: clock tree
---------------

Route-7's worst path had its launch clock behind a leaf buffer of 296 ps.
Listing every clock net whose driver stands far from its loads showed the
cause. The tree builder puts each branch point at the middle of its
sub-region, which on this floorplan lies over a bank, and the branch buffer
is then moved to the nearest channel. In the root gate's register tree the
nine leaf buffers of the spine's upper half (x = 100 um, y = 148 to 244 um)
were driven by one buffer in the east channel, at (192.4, 186.3) um:

.. code-block:: none

   net4584  BUFx16f  drv (192.4,186.3)  loads 9  centroid (101.8,192.0)  96.3 um away
   clknet_2_0_0_gated_clk_regs  drv (192.4,166.9)  loads 2  centroid (150.1,116.6)  92.5 um away

The top now adds, right after the tree and before any clock gate is
balanced, a BUFx24 repeater for each group of a tree net's loads whose
middle lies more than 40 um from the driver (loads are grouped by channel,
with a new group wherever x jumps by more than 30 um), placed at the load
nearest that middle (``flow/cce_top/post_cts.tcl``). The tree step added
14 repeaters. Read on the tree database with placement parasitics and the
platform's clock wire values, as in route-7:

.. list-table::
   :header-rows: 1

   * - Tree database
     - Worst setup, SS
     - Launch clock at ``bank_read_peer[1]_reg``'s worst path
   * - route-7
     - -179.1 ps
     - 296 ps in ``clkbuf_leaf_4_gated_clk_regs``
   * - route-8, repeaters
     - -69.8 ps
     - 117 ps in ``clock_repeater_1``

With the tree's own wire setting (M5) the same database reads +25.5 ps
setup and +5.3 ps hold. The top's 2,384 registers are clocked between
738 and 884 ps at the slow corner (5th and 95th percentile).

Top: global route
-----------------

The global route with the flow's 30 congestion rounds ended with 34
overflowing cells, and its repair started from -445.7 ps at the same
endpoint and stalled near -292 ps, as in route-7. A plain global route of
the same tree database with three rounds read -41.8 ps before any repair,
and -9.3 ps after the slew repair. Read on the 30-round database:

.. code-block:: none

   worst slack max -568.76
   1   79.9  357.7   64.6 1193.4 v place4297/Y (BUFx2_ASAP7_75t_L)
            1242.4  415.1 1608.5 v _11969_/C (AND3x1_ASAP7_75t_R)

A BUFx2 drove 80 fF, about 460 um of wire. Over a bank only M6 and M7 are
free, and the rounds that clear the overflow send nets that cross a bank
round it through the channels instead. The slew and capacitance violations
rose from 290 to 747. The top now runs five rounds
(``GLOBAL_ROUTE_ARGS`` in ``flow/cce_top/config.mk``) and leaves the
remaining overflow to the detailed router:

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Worst setup, SS (no repair)
     - Slew and capacitance violations
   * - 30 rounds
     - 34
     - -568.8 ps
     - 747
   * - 5 rounds (committed)
     - 2,882 (M4 1,257, M6 1,288, M2 290)
     - -46.8 ps
     - 320

On the 30-round database the flow's repair after the global route took 34
minutes for 951 buffers and stalled near -292 ps. On the five-round one it
took five minutes:

.. code-block:: none

   [INFO RSZ-0038] Inserted 244 buffers in 126 nets.
   Took 101 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
       final |       0 |      11 |        4 |      0 |     7 |    +0.0% |   16.177 | ... bank_read_peer\[1\]_reg/D
   [INFO RSZ-0032] Inserted 90 hold buffers.
   Took 167 seconds: repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose

(The setup figure is the slack left under the 20 ps repair margin.)

Receive partition: clock gate split (scratch)
---------------------------------------------

Route-7's receive partition misses clock slew (215.5 ps against 60 ps on
1,416 pins) under the sequence table's 129 gates, which drive their 9 to
12 registers directly from their placed positions. One gate's registers
lie far apart, because the placer puts each bit beside its read
multiplexer: ``clock_gate_90``'s twelve registers span x 30 to 59 um and y
60 to 136 um, about 150 um of clock wire for one ICGx5.

A scratch build split each such gate before the tree into one copy for
each group of its registers within 30 um of each other (Manhattan), placed
at the group's middle on the gate's own clock, enable and scan enable
nets, and left every gate of more than 12 registers where the tree builder
put it. The 129 gates became 398. Figures from the scratch build's own
timing script, which on route-7's routed database gives sign-off's clock
slew exactly but -6.0 ps setup against sign-off's -39.1 ps:

.. list-table::
   :header-rows: 1

   * - Receive partition
     - route-7
     - gates split
   * - Clock slew at the global route, TT
     - 196.4 ps, 1,336 pins over 60 ps
     - 56.1 ps, none over
   * - Clock slew after detailed route, extracted, TT
     - 215.5 ps, 1,416 pins over
     - 52.8 ps, none over
   * - ``clock_gate_7/ENA`` setup at the global route
     - -26.5 ps
     - +30.9 ps
   * - Worst setup after detailed route, SS
     - -6.0 ps (``clock_gate_7``)
     - -62.2 ps (root gate enable from ``core_reset``)
   * - Hold buffers after the tree
     - 1,570
     - 763
   * - Detailed route
     - 2 violations after 22 passes, 54 min
     - 13 after 22 passes (1 after 18 to 20), 47 min

The split clears the clock slew and the gate enable miss, but the root
gate's enable now misses: with the sequence table's registers no longer
late, the mean arrival moves earlier, the balance takes the root gate's
clock 47 ps earlier, and hold repair put one more buffer on the
``core_reset`` trunk that the enable shares. Fill, the final database and
sign-off were not run on it, and equivalence with 269 gate copies is still
to be judged. The split is not in the committed flow.

Top: detailed route
-------------------

On the five-round global route the detailed route went 8,734, 1,033, 738,
17, 1, 1 and 0 violations in 22 minutes on eight threads (route-6: 58
minutes), peak memory 18 GB.

Top: closure stage
------------------

The closure stage first stopped in its slew repair, on the scan enable net
of the root clock gate, which it held with the tree (RSZ-3006 at
``u_root_gate.u_icg/SE``). Clock gates are now left free there, and the
stage's check of the frozen cells still fails it if one of them changes.
The second attempt repaired and routed:

.. code-block:: none

   Extracted slack before repair
     slow   setup   -101.5 ps, total    -530.9 ps   hold      5.2 ps
     fast   setup    268.8 ps                       hold    -78.7 ps, total   -8885.6 ps
     endpoints failing: 13 setup, 331 hold
   [INFO RSZ-0032] Inserted 627 hold buffers.
   Estimated slack after repair
     slow   setup      2.3 ps   hold     40.4 ps
     fast   setup    268.8 ps   hold     10.1 ps
   [INFO FLW-1024] Repair added 850 cells and resized or moved 37.
   [INFO FLW-1025] Incremental route took 1828 s and left 0 violations.
   Extracted slack after routing
     slow   setup  -1305.1 ps, total  -50662.9 ps   hold    -31.2 ps
     fast   setup   -688.0 ps, total  -12052.2 ps   hold    -27.1 ps
     endpoints failing: 219 setup, 4 hold

The worst path runs from ``core_reset_reg`` to the root gate's enable
through a repair buffer that drives 118 fF:

.. code-block:: none

     1  118.2  584.3   62.4 1045.8 ^ wire5132/Y (BUFx2_ASAP7_75t_L)
              3128.8 1050.3 2096.0 ^ _22777_/B (AND4x1_ASAP7_75t_SL)

Its driver stands in the east channel at (192.5, 149.1) um and its load in
the spine at (100.2, 155.9) um, across ``u_bank1``. The incremental global
route gave the net 165 guides that climb the spine on M3 to M5 instead of
crossing the bank on M6, the only horizontal layer over it, which the
five-round global route had left with 1,288 overflowing cells. A second
attempt with the incremental route held to five congestion rounds gave the
same guides (the same violation counts pass for pass), so it was stopped
and that change dropped. The top is therefore built without the closure
stage in route-8 (``CLOSED_LEVELS`` in the ``Makefile`` is empty), and its
final database is the flow's route, with no repair after the global route.
A closure for the top needs the repair's new nets routed without the
detour, for example with M6 capacity kept free over the banks.

Top: first sign-off, without repair after the global route
-----------------------------------------------------------

The flow's route without any repair after the global route was signed off
first (``signoff run signoff/cce_top.toml``):

.. code-block:: none

   PASS  routing      6 of 6 items passed
   OPEN  slack        setup/func/SS: -0.10152 ns, u_packer.last_peer[5]_reg/QN to bank_read_valid[0]_reg/D; 13 of 5356 endpoints miss
                      hold/func/FF: -0.078714 ns, u_event_router.u_fst_lane.held_valid_reg/QN to ...g_queue[1].u_queue.entry[16]_reg/D; 331 of 5335 endpoints miss
   OPEN  electrical   slew/func/SS: 423 pins over; worst _13120_/Y 0.6048 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/clk: 0.091803 ns (at most 0.0588), u_packer.cells_in_flight[0]_reg/CLK; 14 of 314 port registers over
   lvs    shorts pass 0 shorts; opens pass 0 of 17070 nets open
   drc    deck pass ran 258 rules
   ir     drop/VSS pass 0.60729 %, drop/VDD pass 0.71114 %
   SIGNOFF FAIL cce_top (not signed off): 22 passed; failed: ir, drc, lvs, levels, record; open: slack, clocks, electrical

Route-6's VDD to VSS short is gone with route-7's receive GDS, and the DRC
markers of route-4's receive GDS with it; ``ir``, ``drc`` and ``lvs``
failed only on their pending rows, which had nothing left to hold. The
drop figures are not the top's, though: the run counted 2.8 mW, the top's
own cells, because each partition's power comes from its own sign-off run
on the same GDS, and the ``make`` that copied the top's database had
streamed both partitions' GDS again (the flow's GDS rule has a phony
prerequisite, so every ``make final-*`` writes a new file with a new date).
The partitions' runs were repeated on the new files before the next top
run.

Top: route with the flow's repair
---------------------------------

With the flow's repair after the five-round global route back in place
(the committed configuration), the global route stage took 7.5 minutes
(244 buffers for 137 slew violations, setup to +16.2 ps under the repair's
20 ps margin, 90 hold buffers), and the detailed route went 9,093, 1,172,
968, 29, 2, 2 and 0 violations in 33 minutes on six threads. This build
ran in a scratch folder and its databases were copied into the build
folder.

Its first GDS came from the scratch folder's merge, whose layer map named
the partitions' LEF files by a path that did not resolve there
(``Macro not found in LEF file: cce_bank - creating dummy macro``), so the
mirrored banks stood at the wrong place in the GDS and sign-off's ``lvs``
failed on ``gds/cells``. The GDS was merged again in the build folder,
which has no such warning, before the sign-off run below.

Own checks on the final netlists
--------------------------------

``make checks`` ran on route-8's final databases (the top's of the build
with the flow's repair). Two script faults showed up first and were fixed:

- ``scripts/scan_shift.py`` and ``scripts/reset_sim.py`` write a netlist
  for each database under the database's own name, and every level's is
  ``final.odb``, so the three netlists overwrote each other and the top's
  scan check simulated the receive partition alone ("2 chains, 4057
  flops"). The netlist now takes the folder's name too, and a netlist
  written twice fails the run; given the receive partition's database
  twice, it prints ``FAIL build/cce_rx/final.odb gives the netlist
  .../cce_rx_final.v a second time``.
- ``scripts/check_floorplan.py`` measured the 1.08 um gap between the upper
  and lower banks, seen from ``u_rx``'s west side, as a 197.9 um channel
  to the core edge. A strip longer across than along a partition's side is
  now taken as the mouth of a channel that runs the other way, which is
  measured from its own sides. The self-test's eight bad floorplans still
  fail.

.. code-block:: none

   PASS scan shift: 12 chains, 21629 flops
   PASS reset: every control output known after reset
   PASS idle power: idle 3.998 mW, full load 33.959 mW, ratio 11.8% against at most 15% (typical corner, extracted parasitics)
   PASS idle gating: 6 root clock gates and 28 SRAM chip enables after a drain of 32 cycles, 0 faults
   FLOORPLAN PASS cce_top (final), FLOORPLAN PASS cce_bank (final), FLOORPLAN FAIL cce_rx (final): utilization 37.9% against 55%

   Flat, ps                setup wns      tns  viol   hold wns      tns  viol
     slow  func              -63.1   -232.5    10       15.7      0.0     0
     slow  shift             985.1      0.0     0       57.5      0.0     0
     fast  func              187.3      0.0     0      -12.2  -2104.1   304
     fast  shift            1085.7      0.0     0        0.1      0.0     0

The worst flat setup path runs from ``scan_in[8]`` into ``u_bank3``'s
first scan register, and the worst flat hold path from the fabric inputs
into the receive partition's input registers. The idle power figure
replaces route-4's placement estimate (6.6%).

Top: sign-off
-------------

``signoff run signoff/cce_top.toml --record`` on the build with the flow's
repair, after both partitions' runs had been made again on their current
GDS:

.. code-block:: none

   PASS  ir           drop/VSS 1.731 % (at most 2.5), 12.1 mV at u_bank0 (51.933, 192.776)
                      drop/VDD 2.01 % (at most 2.5), 14.1 mV at u_bank2 (52.125, 65.34)
   PASS  power        each cce_bank counts with the 30.45 mW of its own run, each cce_rx with 26.02 mW
   PASS  drc          deck ran 258 rules
   PASS  lvs          7 of 7 items passed
   OPEN  slack        setup/func/SS: -0.060946 ns, ...g_queue[1].u_queue.full_reg/QN to fst_ready_reg/D; 9 of 5356 endpoints miss
                      hold/func/FF: -0.00904 ns, u_packer.u_cell_builder.incoming[89]_reg/QN to present[101]_reg/SI; 15 of 5335 endpoints miss
   OPEN  electrical   slew/func/FF: 160 pins over; worst clock_gate_16/CLK 0.5273 ns (at most 0.32)
   OPEN  clocks       port_skew/func/SS/clk: 0.097745 ns (at most 0.0588), u_packer.cells_in_flight[0]_reg/CLK; 14 of 314 port registers over
   OPEN  levels       cce_rx: build/signoff/cce_rx/report.json says OPEN
   figures: ... cell_area_um2=2572.6 wire_length_um=3.1642e+05 power_mw=150.68 setup_slack_ns=-0.060946 hold_slack_ns=-0.00904
   SIGNOFF OPEN cce_top (not signed off): 25 passed; open: slack, clocks, electrical, levels

The drop on the committed grid, 1.73% and 2.01% at 150.7 mW, is within
0.01% of route-7's floorplan model. Against the first run without repair:

.. list-table::
   :header-rows: 1

   * - Top sign-off
     - Setup, SS
     - Hold, FF
     - Slew over 320 ps
     - Port skew, SS
   * - route-6 (old grid, route-4's receive views)
     - -18.8 ps, 2 endpoints
     - -49.1 ps, 160 endpoints
     - 22 pins
     - 108.8 ps
   * - route-8, no repair after the global route
     - -101.5 ps, 13 endpoints
     - -78.7 ps, 331 endpoints
     - 423 pins (SS)
     - 91.8 ps
   * - route-8, the flow's repair (committed)
     - -60.9 ps, 9 endpoints
     - -9.0 ps, 15 endpoints
     - 144 pins (SS), 160 (FF)
     - 97.7 ps

The slew misses are now mostly the clock pins of the clock gates that the
gate balance moved onto ``delaynet_16_clk``, whose driver stands in the
east channel, about 90 um from the gates in the spine. The repeater step
runs before the balance and does not see those moves.

Not run in route-8: the ECO revision and its sign-off, and the receive
partition's rebuild with the gate split.

.. image:: cce_top_routed.png

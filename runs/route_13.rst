Route to GDS, route-13
======================

Route-13 took the top again from its clock tree, on the same placement as
route-12 and on the same partition views (the bank's route-7 and the
receive partition's route-10). Three changes went into the tree and global
route stages, each from a figure of route-12's sign-off, and the closure
stage gained a clock trim on the extracted tree. The base top met setup,
hold and the electrical limits at sign-off, and missed only port skew and
one clock pin's slew; the closure stage then routed clean, and its result
is the committed top. The top ran on eight threads.

The flow's make rule for the floorplan and placement compares dates, and
the receive views, copied in after route-10, were newer than the top's
placement. Their dates were set back before the run, as for route-12, so
that the flow kept the placement made on the earlier receive views. A
clean ``make`` places the top again on the current views.

Changes
-------

Scan enable nets (``flow/cce_top/pre_cts.tcl``)
   Of the 43 pins over the slew limit in route-12's sign-off, 35 were
   register scan enables, on nets of up to 118 loads from one BUFx24 about
   14 x 9 um across (``ftx_data[166]_reg/SE`` 344 ps at SS, 358 ps at FF,
   against 320). The global route's estimate had read them within the
   limit, and the slew was as large at the fast corner as at the slow one,
   so the resistance of the net's own narrow wires sets it. A net of more
   than 32 scan enable loads is now halved across its longer side until
   each part holds 24 loads at most, and each part gets a BUFx6f at its
   middle: 31 nets, 138 buffers.

Clock wire estimate (``flow/cce_top/pre_cts.tcl``)
   The tree stage's estimate at 30 ohm/um and 0.17 fF/um read route-12's
   registers 18.4 ps later than the slow corner's extraction on average
   (15.1 ps standard deviation, 2,317 registers), and the fabric output
   registers 26 ps later: ``ftx_valid_reg``, balanced inside the port
   band, came 61.2 ps before the mean. The same comparison on route-12's
   tree stage database gave a mean difference of 0.7 ps at 26 ohm/um (15.5
   ps standard deviation), the value now used. The error by group stays:
   the packer and fabric registers on the east side read 3 to 7 ps late,
   the event router on the west side 9 to 10 ps early.

Repair margins (``flow/cce_top/pre_global_route.tcl``)
   Eight pins over the slew limit were on signal nets that the repair
   after global routing had put under 80% of the limit (``_19325_/B1``
   349 ps, on 88 um from a BUFx2). The top's repair now works to 65% of
   it, as the receive partition's does. Hold had missed by 2.9 ps on four
   scan paths in the packer after the repair had met its 10 ps margin on
   global-route parasitics; the top keeps 20 ps.

Base top
--------

.. code-block:: none

   [INFO FLW-0956] 31 scan enable nets of more than 32 loads split by 138 buffers.
   tree stage 35 min 45 s
   global route: overflow 3,673 after five rounds (M4 1,914, M6 1,254)
   repair_design -slew_margin 35: 277 slew violations, 560 buffers in 264 nets
   repair_timing: setup -24.2 to +6.8 ps (estimate), 69 hold buffers, hold +20.1 ps
   detailed route: 9,290, 1,052, 850, 8, 5, 5, 0 violations, 21 min

``signoff run signoff/cce_top.toml -j 6 --record`` on the base (figures
in ``runs/signoff.csv``): the items of slack and electrical all passed,
and each check failed only on its own pending row, written for route-12's
misses, which the run found gone.

.. code-block:: none

   slack      setup/func/SS 0.016658 ns, core_reset_reg/QN to present[38]_reg/D
              hold/func/FF  0.002919 ns, reg_wdata[2]_reg/QN to token_depth[2]_reg/D
   electrical slew/func/SS  0 pins over; worst wire5468/A 0.2914 ns (at most 0.32)
   clocks     port_skew/func/SS/clk: 0.061384 ns (at most 0.0588),
              u_event_router.u_gnt_lane.g_queue[0].u_queue.push_data[9]_reg/CLK
              at 0.759, mean 0.6976; 15 of 314 port registers over
              slew/func/TT: 62.048 ps (at most 60), present[34]_reg/CLK; 1 of 2384 pins over
   ir         drop/VSS 1.731 %, drop/VDD 2.01 % (at most 2.5)
   SIGNOFF FAIL cce_top (not signed off): 26 passed; failed: slack, electrical; open: clocks

The 15 late port registers are the ones behind ``clock_gate_17`` on the
west edge. Its clock came from a delay chain in the spine
(``delaybuf_23_clk`` at x = 97.3 um) over 93 um of wire, which the tree
stage's estimate read faster than the routed wire. ``present[34]_reg``
stood alone among eight tree buffers on a trunk net 126 um tall, the
output of ``wire4588``, and came 89 ps before the mean with 62 ps of
clock slew.

Closure stage with the clock trim
---------------------------------

The closure stage (``flow/common/close.tcl``) now plans a clock trim
(``flow/common/clock_trim.tcl``) before its repairs, in a session of its
own with the slow corner alone, where a pin's latency is the mean of its
early and late arrivals as in sign-off's port skew. A first version read
the late arrival in the closure's own session with both corners loaded:
its distances from the mean were 9 ps short of sign-off's for
``clock_gate_17``'s registers (53.0 against 61.4 ps), and would have added
a delay buffer for a register that sign-off had inside the band. It also
moved the branch up onto the clock gate's own output, which the estimate
then read 17 ps later, since the ICGx1 drives the extra load weakly. The
committed version keeps such cells below a gate where they are, and takes
the gate itself one buffer higher. Applied before the parasitics are
estimated, since edits that the estimator had not seen stopped the repair
with EST-0104.

.. code-block:: none

   [INFO FLW-1040] present\[34\]_reg/CLK: on the trunk net net4585, to join the leaf net clknet_leaf_1_gated_clk_regs, 4.3 um away.
   [INFO FLW-1043] clock_gate_17: 15 port registers up to 61.4 ps after the mean, to skip delaybuf_23_clk (45.1 ps).
   Extracted slack before repair, the trimmed nets estimated
     slow   setup     16.7 ps   hold      9.5 ps
     fast   setup    276.9 ps   hold    -22.3 ps, total -75.6 ps (6 endpoints)
   [INFO RSZ-0034] Found 175 slew violations.        (against 65% of the limit)
   [INFO RSZ-0038] Inserted 197 buffers in 167 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-1024] Repair added 275 cells and resized or moved 9.
   [INFO FLW-0972] 520 nets to route again, 0 of them had wires.
   violations by pass: 6,821, 833, 532, 92, 13, 13, 0
   [INFO FLW-1025] Incremental route took 1474 s and left 0 violations.
   Extracted slack after routing
     slow   setup     12.6 ps   hold     20.3 ps
     fast   setup    270.0 ps   hold     14.4 ps

The slew repair here reads the top's global-route margin of 35%, which the
level's hook sets for the session as well; on extracted wires that margin
is wider than needed, and it cost 197 buffers. The incremental route did
not meet the pin without access point that stopped route-12's closure.

Sign-off of the closed top
--------------------------

A run of slack, electrical and clocks alone, with the pending rows of the
base (``--only slack,electrical,clocks``), found every item met:

.. code-block:: none

   slack      setup/func/SS 0.012644 ns, u_bank3/nonempty[5] to u_packer.last_peer[2]_reg/D
              hold/func/FF  0.014359 ns, ftx_data[55]_reg/QN to u_packer.u_cell_builder.queue_entry[570]_reg/SI
   electrical slew/func/SS  0 pins over; worst load_slew5609/A 0.2892 ns (at most 0.32)
   clocks     port_skew/func/SS/clk 0.047886 ns (at most 0.0588), u_packer.u_cell_builder.queue_write[0]_reg/CLK
              at 0.6414, mean 0.6893; 0 of 314 port registers over
              slew/func/TT 21.853 ps (at most 60); 0 of 2384 pins over

With the three cce_top rows taken out of ``signoff/pending``,
``signoff run signoff/cce_top.toml -j 6 --record`` (figures in
``runs/signoff.csv``):

.. code-block:: none

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           drop/VSS 1.731 %, drop/VDD 2.01 % (at most 2.5), 151.4 mW
   PASS  routing      0 of 17993 signal nets open, 0 violations
   PASS  drc          ran 258 rules (162 of 806 windows)
   PASS  lvs          7 of 7 items passed
   PASS  levels       build/signoff/cce_bank and cce_rx say PASS
   SIGNOFF PASS cce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partitions' GDS were not streamed again for this run (their make
targets were kept out with ``make -o``), so their sign-off runs of
route-7 and route-10 stand for ``levels``.

ECO revision
------------

``make eco-cce_top`` on the closed top: 80 status pins on the south edge,
121 repeaters of the west route removed, the route after repair 350, 23,
12 and 0 violations.

.. code-block:: none

   ECO CELLS 16376 own cells in the base: 6 added, 81 moved, 58 resized, 121 removed
   ECO SHARE 0.53% added or moved, limit 2.00%

With the three cce_top_eco rows, route-9's misses, taken out of
``signoff/pending`` after a run of slack, electrical, clocks and frozen
alone had found them gone, ``signoff run signoff/cce_top_eco.toml -j 6
--record``:

.. code-block:: none

   slack      setup/func/SS 0.009078 ns, ftx_ready to clock_gate_37/ENA
              hold/func/FF  0.0144 ns
              frx_valid to u_rx at the 647 ps budget: +43.2 ps (-6.5 ps on route-9's ECO)
   clocks     port_skew/func/SS/clk 0.047662 ns (at most 0.0588)
   frozen     0 changes to ports, logic, clock tree, outline, pins and layers V7 to M9
   SIGNOFF PASS cce_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

An ECO run on route-13's base before its closure (45 added, 81 moved,
0.78%) was not signed off; the closed top replaced that base.

Own checks on the final netlists
--------------------------------

``make checks-scan checks-reset checks-layout checks-flat checks-power
checks-eco`` on the closed top and the partitions' final databases:

.. code-block:: none

   PASS scan shift: 12 chains, 21629 flops
   RESULT PASS: 8 control outputs over 666 core cycles, core reset released at cycle 32
   FLOORPLAN PASS cce_top (final)      slvt share 2661 of 16376 cells, 16.2%
   FLOORPLAN FAIL cce_rx (final)       utilization 39.2% against 55% (listed)
   flat-slow-func: setup slack -66.6 ps (2 endpoints), scan_in[8] to u_bank3/u_slice5.read_address[6]_reg/SI
   flat-fast-func: hold slack +6.0 ps
   PASS idle power: idle 4.113 mW, full load 35.972 mW, ratio 11.4% against at most 15%
   ECO CELLS PASS

The flat miss is the one listed since route-9, smaller now: the scan
input's path into ``u_bank3`` runs through the bank's own hold buffer
(HB4xp67, 479 ps at the slow corner), and the flat run takes the whole
design's reference register, later than the top's.

Route-15: every level from a clean build folder, top tree and closure reworked
===============================================================================

Route-15 rebuilt every level from RTL in an empty build folder, with the
thread counts that the Makefile now pins (7 for each partition, side by
side, and 8 for the top). The partitions signed off again. The top's tree
stage gives every partition clock pin a buffer of its own and moves the
partitions' ring clock pins to the top's mean, and the closure stage now
keeps to the router's capacity, pads the cells it adds, and repairs again
after its route. Route-16 is a scratch trial of the top with the received
word ports spread along the west edge. Both are described below with what
was run and what was not.

Reproducibility
---------------

Before this run each stage of the flow was redone by file dates, the GDS
was streamed again at every ``make`` (the flow's GDS rule names a phony
check as a prerequisite, and each stream carries a new date in its header),
and the thread count came from the command line (clean-1 mixed 7, 10 and
12). Now:

- ``threads_cce_bank``, ``threads_cce_rx`` and ``threads_cce_top`` in the
  Makefile fix each level's thread count, and ``NUM_CORES`` on the command
  line no longer reaches the flow;
- the project's own steps (partition views, GDS, closure, ECO, hand-off
  views, the netlist copy) run when the SHA-1 digest of their inputs differs
  from the one in their stamp file, and a result that comes out the same is
  not replaced, so its date does not restart the steps that read it;
- the GDS is streamed by the project when the routed DEF or a partition's
  GDS has changed, not by the flow's ``finish`` target.

A second ``make abstract-cce_bank`` after the first did nothing (20 s of
up-to-date checks). The top was then built twice from the same committed
inputs and the same partition views, once in the build folder and once in
a scratch clone, through placement at 8 threads. Every database is the
same file:

.. code-block:: none

   stage                   SHA-1 (build)   SHA-1 (clone)
   1_2_yosys.v             1984d91fe6f9    1984d91fe6f9
   1_synth.odb             123899dad70a    123899dad70a
   2_floorplan.odb         4fb423aca59a    4fb423aca59a
   3_3_place_gp.odb        bdd3c97a9333    bdd3c97a9333
   3_4_place_resized.odb   338611db3e26    338611db3e26
   3_5_place_dp.odb        264663acad7c    264663acad7c
   3_place.odb             264663acad7c    264663acad7c

The first build's synthesis ran on one thread and the clone's on eight,
so synthesis does not depend on the thread count either.

Partitions
----------

Both partitions were built side by side in 36 and 53 minutes. Their
sign-off gives the same figures as route-7 and route-10:

.. code-block:: none

   SIGNOFF PASS cce_bank: 28 passed        setup +45.0 ps, hold +7.7 ps
   SIGNOFF PASS cce_rx: 28 passed          setup +47.6 ps, hold +0.9 ps (typical)

The bank's first run failed only ``lock``, before the locked limits with
the outline goal were copied in; it passed when run again.

The receive partition's +0.9 ps hold margin is at the typical corner, on
register-to-register paths inside the sequence table, where the fast
corner has more margin: the table's clock gates keep their placed
positions through the tree (route-6), so their leaves differ by more than
the flow's 10 ps hold margin covers at the corner that the repair does not
time. It passes, and the figure is the same in route-10, clean-1 and here.

Top: tree stage
---------------

Every partition clock pin now takes a BUFx24 beside it, even where no tap
brings the arrival nearer its target. In route-13 and clean-1 ``u_rx/clk``
had stayed on a tree net with 285 ps of slew:

.. code-block:: none

   [INFO FLW-0994] u_rx/clk at 293.4 ps from net4370 with 0 delay buffers, slew 21.9 ps: input hold -41.6 ps, setup 138.6 ps.
   [INFO FLW-0994] u_bank2/clk at 277.1 ps from net4370 with 0 delay buffers, slew 19.5 ps: input hold 42.2 ps, setup 149.1 ps.

Every pin's slew is now 15 to 22 ps at the slow corner estimate. The
arrivals still miss their targets where no trunk net comes early enough:
``u_rx/clk`` at 293.4 ps against 142.4 ps, ``u_bank2`` and ``u_bank3`` at
277 and 280 ps against 171.8 ps.

The partitions' ``ring_clk`` pins are moved to the top's mean as their
``clk`` pins are. Route-14's flat hold miss at ``ring_in_data[7]`` came from
the two references: the top's SDC counts the ring ports from the mean
arrival of the top's own ring registers, and the flat analysis from the
mean over the whole design, whose partition registers stood elsewhere. The
pins now arrive at 330 to 363 ps against a target of 342 ps.

A register left on a trunk net joins the nearest leaf below the same clock
gate, within 20 um, when its estimated slew is over 50 ps. The first try of
this step compared only the clock's name, and moved 803 registers, some of
them from the ungated clock onto leaves below the root gate, which would
have stopped their clock whenever the gate closed. The run was stopped
at the tree stage and the step now follows each leaf up to its gate; the
closure's clock trim had the same fault and has the same fix. In route-15
one register moved (``device_id[3]_reg``, 93.0 ps estimated, the register
that route-14's trim had moved after its route).

The placement report's trial route took the flow's 30 congestion rounds
and held the top's report for over 20 minutes; it now takes the level's own
count (5 on the top), and gave no overflow.

Top: global and detailed route
------------------------------

.. code-block:: none

   Layer   Resource   Demand   Usage   Overflow
   M2       729254     90843   12.46%     290
   M4       680989     71350   10.48%    1802
   M6       726846    134201   18.46%     857
   Total   4726404    537682   11.38%    2954

Nearly all of the overflow is horizontal, over the right bank column, where
M6 is the only horizontal signal layer and the supply straps leave three
tracks in a 0.57 um routing cell. Of the 2,634 congested cells, 1,292 lie
over ``u_bank1`` (the cell builder's ``merged_next`` buses from the spine to
the packer) and 1,091 over ``u_bank3``, where the 160 received-word wires
leave ``u_rx``'s pins in a 15 um band (y = 51 to 67 um) and cross to the
west ports at 0.192 um (y = 51 to 82 um). The spine holds 58. The repair
after global routing added 595 slew buffers, 14 setup buffers and 101 hold
buffers (route-14: 563 and 563), and met setup (+20.0 ps) and hold on its
estimate. The detailed route cleared the overflow: 10,453, 1,345, 860, 23,
5 and 0 violations in six passes (23 min).

Route-16 (scratch) spread the 160 received-word ports at 0.576 um over
y = 24 to 117 um, so that each wire can turn on M7 near the partition and
cross at its port's height. Its global route overflowed 2,415 (M4 1,109,
M6 1,011); the congested cells over ``u_bank3`` fell from 1,091 to 456, and
those over ``u_bank1`` stayed (1,435). Its detailed route ended with none
after eight passes. It is not adopted: its closure was stopped (see
below), and the ``merged_next`` crossing, which it leaves, is the larger
part.

Top: closure stage
------------------

The closure stage now:

- keeps to the router's capacity in its incremental global route
  (route-14's took it as unlimited and its detailed route stood at 2,822
  violations in the spine);
- repairs slew and capacitance to a 10% margin on the extraction instead
  of the global route's 35%;
- keeps a site free on each side of every cell it adds or changes, and
  moves such cells further off a pin that has no access point
  (DRT-1231) instead of ripping up the pin's whole net;
- bounds each detailed route to 30 passes;
- reads its own extraction after the route and repairs again, up to three
  rounds, while setup, hold, slew or capacitance fail.

Three further faults showed on route-15 and were fixed in turn. The
padding call took the database's cells, which the command does not accept
(STA-0126), and now pads each cell directly. The second round stopped in
the resizer (RSZ-0074), whose buffer trees came from global routes that no
longer covered every net after the detailed route; later rounds now build
them from the placement, with the extraction read over it. And the second
round's setup repair crashed OpenROAD (signal 11 in its buffer removal), so
later rounds skip buffer removal. The hold repair's 516 ``BUFx2`` for 331
endpoints showed that the kit's hold cells were barred in the stage; they
are now allowed there, as after the tree.

.. code-block:: none

   Extracted slack before repair, the trimmed nets estimated
     slow   setup    -20.8 ps   hold  -21.5 ps
     fast   setup   +262.5 ps   hold  -54.9 ps, total -1,044.8 ps
   first try, BUFx2 alone:
   [INFO FLW-1024] Repair added 520 cells and resized or moved 15.
     violations by pass: 2,386, 249, 150, 0
     Round 1: slow setup -12.6 ps, fast hold +14.3 ps, 23 pins over the slew limit
     round 2 stopped (RSZ-0074)
   with the hold cells (the run that gave route-15's top):
   [INFO FLW-1024] Repair added 312 cells and resized or moved 15.
     violations by pass: 1,245, 120, 80, 6, 3, 2, 2, 0
     Round 1: slow setup -27.2 ps (9 endpoints), fast hold +14.3 ps, 3 pins over
   [INFO FLW-1024] Repair added 6 cells and resized or moved 23.
     violations by pass: 642, 53, 13, 4, 3, 3, 0
     Round 2: slow setup +21.7 ps, fast hold +14.3 ps, 3 pins over
   [INFO FLW-1024] Repair added 0 cells and resized or moved 4.
     Round 3: slow setup +13.1 ps, fast hold +14.3 ps, 3 pins over
   [WARNING FLW-1030] The closure ends with misses on the extraction, which sign-off will report.

Every round's incremental route ended with no violation, and the spine no
longer stalls it. The three pins that the repair leaves over the 320 ps
limit are:

.. code-block:: none

   esq_entry[20]          323.41 ps   output port
   clock_gate_26/CLK      321.01 ps
   clock_gate_27/CLK      320.64 ps

``esq_entry[20]`` is driven by ``wire1910``, a ``BUFx16f`` at x = 194.8 um
beside ``u_rx``, over 195 um of wire to its west port, and no repair split
that net; route-14 had the same two ``esq_entry`` pins over. Clock gates 11,
12, 26 and 27 stand in the spine (x = 101 to 105 um) and take their clock
from ``delaybuf_18_clk`` in the east channel (x = 192 um): the second
balance of the top's subtrees moved them up the tree after the clock
repeaters had been placed, so no repeater serves them. The closure holds
the clock nets, so it cannot mend the gates' net, and its slew repair left
the port's net as it was.

Sign-off and own checks of the closed top
-----------------------------------------

``signoff run signoff/cce_top.toml -j 8``, not recorded:

.. code-block:: none

   SIGNOFF FAIL cce_top (not signed off): 27 passed; failed: clocks, record; open: electrical
     slack       setup +13.1 ps (SS), hold +14.3 ps (FF), every mode
     clocks      slew/func/TT: 34.8 ps (at most 60), 0 of 2384 pins over
                 port_skew/func/SS/clk: 72.3 ps (at most 58.8), u_event_router.u_fst_lane.g_queue[2].u_queue.entry[48]_reg; 1 of 314
     electrical  slew/SS: esq_entry[20] 323.4 ps; slew/FF: clock_gate_26/CLK 321.0 ps, clock_gate_27/CLK 320.6 ps
     ir          VSS 1.73%, VDD 2.01% (at most 2.5%)
     record      cell_area_um2 2746.2, recorded as 2672.8 (route-13)
     PASS        lvs, drc, routing, levels, gatesim, equiv, bench, mutants, coverage, crossings and the rest

The root clock gate's enable, route-14's -6.7 ps, meets setup here, so
the RTL is not changed. The clock slew at the registers, 138.8 ps in
clean-1 and 106.5 ps in route-14, is within its limit.

Own checks on the final databases (``make checks``, less the ECO's):

.. code-block:: none

   FLOORPLAN PASS cce_bank (final), FLOORPLAN PASS cce_top (final)
   FLOORPLAN FAIL cce_rx (final): utilization 39.2% against 55%
   PASS scan shift: 12 chains, 21629 flops
   PASS reset: every control output known after reset
   PASS idle power: idle 4.059 mW, full load 36.322 mW, ratio 11.2% against at most 15%
   FAIL flat timing: setup +7.1 ps (slow, func), hold +7.7 ps (fast, func),
        3 pins over their transition limit, worst place4069/A 400.9 ps (slow)

Flat setup and hold are met across the hierarchy. The ring input's hold,
-24.6 ps in route-14's flat analysis, is +43.5 ps at the slow corner in
shift mode. The pins over the limit lie on the net from
``u_bank2/scan_out[0]`` to ``place4069`` 180 um away: the bank's timing view
drives that pin more strongly than the bank's own output cell, so the top's
repair saw no need to buffer the net.

Not run
-------

The ECO revision on route-15's top and its sign-off, ``make handoff`` on
the tops, and a clean ``make signoff`` of this commit. Route-16's closure
was stopped after its first round, because the script it ran was replaced
under it; its result is not claimed. The tree stage's check of clock slew
at the registers reports the slow corner estimate (worst 47.0 ps at
``core_reset_reg/CLK``) and does not act on leaf nets: route-16 had
``u_packer.in_flight[87]_reg`` at 129.4 ps, with no leaf of its gate within
20 um, which the closure's trim then moved 32.5 um. The procedure that
finds a net's clock gate is written twice, in the tree stage and in the
closure's clock trim, which run in separate sessions.


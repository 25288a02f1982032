Route-19: the receive partition on the current tree stage, and the top
======================================================================

Route-19 finishes the receive partition that route-18 left at one route
violation, signs it off, and builds the top on route-18's bank and
route-19's receive partition. Figures come from the build folder of this
machine, at the commit named in each section.

Receive partition: the supply via gap (3e8933f)
-----------------------------------------------

Route-18's detailed route of the receive partition stood at one violation
from its 14th pass to its last:

.. code-block:: none

   violation type: Metal Spacing
     srcs: net:_02606_ net:VDD
     bbox = (51.1020, 116.0830) - (51.1110, 116.1170) on Layer M3

The route repair before the fill stopped on DRT-1231 at
``u_seq_check.expected[631]_reg/SE``, a pin of a net that it had not
touched, and began a full route again, which was stopped. A read of the
routed database near the violation:

.. code-block:: none

   VSS  M5 strap     50.904 to 51.024
   VDD  M5 strap     51.096 to 51.216
   VSS  M3 via pad   50.919 to 51.009   on the VSS rows (y 115.83, 116.37)
   VDD  M3 via pad   51.111 to 51.201   on the VDD rows (y 116.10)

Each M5 strap pair leaves 102 nm of M3 between the two via columns. Of its
three tracks, the outer two pass 3 and 9 nm from the pads of the other
net's rows, so a wire there is legal only between pads. The router ended
a wire of ``_02606_`` on such a track beside a VDD pad. 3e8933f blocks M3
in the gap of each pair, over the columns' height, ahead of the detailed
route (19 blockages, one track in 150). The detailed route, at 11 threads
by ``ORFS_ARGS``, went to 0 in 15 passes and 53 minutes:

.. code-block:: none

   [INFO FLW-1087] 19 M3 blockages in the gaps between the VSS and VDD via columns of the M5 strap pairs.
   13,057  5,417  4,477  1,355  767  498  367  267  182  61  10  8  7  7  0
   [INFO FLW-1071] The detailed route left no violation; no net is routed again.

The tree stage was also run again in this session and gave the same move
as route-18's (``clkbuf_0_clk_regs``, 9 registers, 66 ps earlier).

Receive partition: hold on the routed wires
-------------------------------------------

``signoff run signoff/cce_rx.toml -j 3 --record`` on that layout, whose
record the run below replaced:

.. code-block:: none

   FAIL  slack        34 of 36 items passed
         fail hold/func/SS: -8.4e-05 ns (at least 0), scan_in[0] to u_seq_check.expected[241]_reg/SI
         fail hold/shift/SS: -8.4e-05 ns (at least 0), scan_in[0] to u_seq_check.expected[241]_reg/SI

Every other check passed. The port's hold budget starts at the port
registers' mean clock arrival (449.3 ps), and the chain's first register
is clocked through three delay buffers that the tree stage's balance had
added, at 509.3 ps. The flow's repair had left every hold endpoint at
+10.0 ps or more on global-route parasitics, at both corners.

The receive partition now takes the post-route closure that the top has
(1cf5a44, ``CLOSED_LEVELS``). The clock trim planned no change, and the
first round's repair added 9 hold buffers:

.. code-block:: none

   Round 1: extracted, before repair   slow hold  2.0 ps   fast hold  2.6 ps
            after the route (775 s, 0 violations)    11.6 ps              7.3 ps
   Round 2: 1 cell added, 1 resized; route 769 s, 0 violations
   Round 3: no change; route 860 s, 0 violations
   [WARNING FLW-1030] The closure ends with misses on the extraction, which sign-off will report.

The closure judges the flow's SDC, which bounds ``scan_en`` to the ring
clock's registers (-213.5 ps at 47 endpoints, which no sign-off mode
times), so its rounds 2 and 3 ran without a miss to repair and took 27
minutes.

``signoff run signoff/cce_rx.toml -j 3 --record``:

.. code-block:: none

   SIGNOFF PASS cce_rx: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
     setup       +44.1 ps
     hold        +10.3 ps
     port skew   23.5 ps (at most 58.8)
     clock slew  57.0 ps
     IR drop     0.178% (1.24 mV)
     record      23 figures written to runs/signoff.csv: synth_cells 14764, cell_area_um2 3252.3,
                 wire_length_um 242,980, power_mw 26.54
   FLOORPLAN FAIL cce_rx (final): utilization 39.2% against 55%, outside 54% to 56%
   PASS slvt share: 2975 of 17897 cells, 16.6%, at most 35%

The receive partition of this commit is signed off. Its utilization stays
pending, as before. The mutant check passed and listed three survivors,
one in ``cce_unpacker`` and two in ``cce_seq_check``.

The closure changed the partition's Liberty views and not its LEF. The
flow restarts the top by the dates of the partitions' LEFs, not of their
Liberty views, so a top that had been placed on the views before the
closure was not placed again. The top now restarts at its floorplan when
the content of any partition view changes (1cf5a44), and was built again
from there.

Top on route-18's bank and route-19's receive partition (ec304af)
-----------------------------------------------------------------

The top was built from its floorplan on the partitions' final views, with
the root gate of 79bfeeb and the scan enable split:

.. code-block:: none

   [INFO FLW-0956] 31 scan enable nets of more than 32 loads split by 137 buffers.
   [INFO FLW-1082] Root clock gate u_root_gate.u_icg: ICGx1_ASAP7_75t_R swapped for ICGx5_ASAP7_75t_R.

The tree stage took 47.6 minutes and the global route stage 12.3. The
global route overflowed 2,705 (M6 1,680, M4 714, M2 290), against 3,915 on
route-17's top, whose detailed route cleared it. The repair at the global
route:

.. code-block:: none

   repair_design   275 slew and 1 capacitance violations, 564 buffers in 264 nets, 59 resized
   setup           -89.0 ps (scan_out[8]) to +0.9 ps, 63 resized, 8 buffers
   hold            -10.2 ps (u_packer.u_cell_builder.queue_entry[467]_reg/SI) to +20.1 ps, 36 buffers

Route-17's top had read -64.5 ps after the same repair.

The detailed route cleared the overflow and went to 0 in five passes and
44 minutes, and the route repair had nothing to do:

.. code-block:: none

   7,592  1,172  918  27  0
   [INFO FLW-1071] The detailed route left no violation; no net is routed again.

The closure's clock trim, on the extraction of that top:

.. code-block:: none

   [INFO FLW-1043] clkbuf_leaf_6_clk_regs: 1 port registers up to 101.6 ps after the mean, to skip clock_repeater_14 (33.2 ps).
   [INFO FLW-1043] clkbuf_leaf_7_clk_regs: 2 port registers up to 123.5 ps after the mean, to skip clock_repeater_14 (33.2 ps).
   [INFO FLW-1044] clkbuf_leaf_25_gated_clk_regs: 8 port registers up to 61.2 ps before the mean, to take a delay buffer.
   [INFO FLW-1045] Clock trim for clk: 4 changes planned, band 48.8 ps about 681.2 ps.

and its first round's repair:

.. code-block:: none

                                       slow setup   slow hold   fast setup   fast hold
   extracted, trimmed nets estimated     +10.9        +42.7       +241.3    -15.9 (34 endpoints)
   after repair, 52 cells added           +7.4        +54.1       +266.3    +20.0

The root gate of 79bfeeb has done what route-17's probe asked: the
extracted top meets setup before any closure (route-17's closure read
-54.2 ps after its first round).

Top closure and its first sign-off (51b34bd)
--------------------------------------------

The closure was run again from the routed base, with the same trim and
the same first repair. Its two rounds:

.. code-block:: none

   Round 1: incremental route took 1689 s and left 0 violations.
     slow   setup    -21.7 ps   (token_depth[2]_reg/D)       fast hold   +1.1 ps
   Round 2: 2 VT swaps, 1 hold buffer; incremental route took 1629 s, 0 violations.
     slow   setup    +37.7 ps                                fast hold   +1.0 ps

``signoff run signoff/cce_top.toml -j 3 --record`` on that top failed,
so its record was not written:

.. code-block:: none

   FAIL  electrical   fail pending/*: nothing fails under the pending row cce_top:electrical: remove the row
   FAIL  slack        fail pending/*: nothing fails under the pending row cce_top:slack: remove the row
   OPEN  clocks       fail port_skew/func/SS/clk: 0.097474 ns (at most 0.0588),
                        u_packer.cells_in_flight[0]_reg/CLK at 0.7788, mean 0.6814; 3 of 314 port registers over
                      fail port_skew/func/TT/clk: 0.074022 ns (at most 0.0588); 2 of 314 port registers over

Every other check passed, with LVS, DRC, IR drop, equivalence, the bench
and coverage among them. Slack and electrical pass on their own, so their
pending rows were removed. The three late port registers stand below
``clkbuf_leaf_7_clk_regs`` in the east channel (203, 164 um). A read of its
branch on the extraction before the closure:

.. code-block:: none

   pin                        at (um)         arrival (ps, SS)
   clock_repeater_11/A        192.5 126.6     517.6
   clock_repeater_15/Y        192.5 126.4     604.4   net clock_repeater_15_net, 127 um north
   clock_repeater_5/A         193.1 252.7     628.5
   clock_repeater_13/A        193.1 253.3     681.9
   clock_repeater_14/A        193.1 253.5     713.6
   clkbuf_leaf_7_clk_regs/A   203.1 164.4     759.4   99 um back south from clock_repeater_14
   port registers             203 164         +123.5 after the mean (681.2)

The leaf took its clock at the north edge, beside ``clkbuf_leaf_6_clk_regs``
and its two reset synchronizer flops, over 99 um of wire back down, while
the trunk below passed 49 um from it. The trim skipped one repeater (33.2
ps), which left the registers 97.5 ps late. The path from ``ftx_ready`` to
``u_packer.cells_in_flight[0]_reg`` passed two ``HB4xp67`` hold buffers
(104.6 and 159.8 ps), placed for that late capture.

f2400b7 lets a late branch tap the nearest pin of a net higher in its tree,
below the same gate and within 60 um, whose arrival brings its port
registers within the band. Planned on the same base:

.. code-block:: none

   [INFO FLW-1051] clkbuf_leaf_6_clk_regs: 1 port registers up to 101.6 ps after the mean, to tap clock_repeater_5_net 0.3 um away (-66.0 ps).
   [INFO FLW-1051] clkbuf_leaf_7_clk_regs: 2 port registers up to 123.5 ps after the mean, to tap clock_repeater_15_net 48.8 um away (-155.0 ps).

The same base's ECO revision, run on that first closed top, stopped in its
detailed route on ``[ERROR DRT-1231] Pin ftx_data\[122\]_reg/D does not
have access point``. The ECO's call of the route had left out the cell
record, without which the route does not legalize the changed cells beside
such a pin and try again; 1f2d1df passes it.

Top closure with the tap (f2400b7)
----------------------------------

The closure ran again from the same routed base, at 12 threads, beside
the receive partition's closure, whose stamp also names the trim's script.
Its first round:

.. code-block:: none

   [INFO FLW-1051] clkbuf_leaf_6_clk_regs: 1 port registers up to 101.6 ps after the mean, to tap clock_repeater_5_net 0.3 um away (-66.0 ps).
   [INFO FLW-1051] clkbuf_leaf_7_clk_regs: 2 port registers up to 123.5 ps after the mean, to tap clock_repeater_15_net 48.8 um away (-155.0 ps).
   Extracted slack before repair, the trimmed nets estimated
     slow   setup    -90.7 ps (2 endpoints, u_packer.cells_in_flight[1]_reg/D)
     fast   hold     -18.1 ps (35 endpoints)
   repair: 4 slew buffers, 2 VT swaps (setup to +27.9 ps), 5 hold buffers; 53 cells added
   Round 1: incremental route took 2980 s and left 0 violations.
     slow   setup    +27.6 ps   hold   +43.2 ps
     fast   setup   +266.2 ps   hold    +0.8 ps
     pins over their limit: 0 slew, 0 capacitance

The early capture of the tapped leaf cost the fabric paths into its
registers 125 ps of setup, and two VT swaps of the hold buffers on them
gave it back. The closure met every check after one round. The leaf's
registers now stand 12 ps before the mean (``cells_in_flight[0]_reg``,
669.6 ps at SS).

The receive partition's closure ran all three rounds again with no trim
change and the same slacks as before (round 1 after routing: hold +11.6 ps
slow, +7.3 ps fast). Its database file differs from the earlier one, but
the views made from it, LEF, three Liberty views and three clock files,
are the same bytes as route-19's, so the top was not placed again. Its
GDS, streamed again with a new date in its header, made the top's GDS
stamp stale, and through the base GDS in the closure's inputs would have
restarted the top's closure. The closure's stamp now leaves out the GDS,
and the closed top's GDS is streamed again on its own when a partition's
GDS changes (Makefile, ``close_gds_inputs``).

Sign-off of the closed top
--------------------------

``signoff run signoff/cce_top.toml -j 8 --record`` after the pending rows
for slack, electrical and clocks were removed:

.. code-block:: none

   SIGNOFF FAIL cce_top (not signed off): 28 passed; failed: levels
     fail cce_rx: no run of its own has judged this GDS; see 'signoff help levels'
   slack       setup +27.8 ps (SS, ftx_ready to ftx_data[233]_reg/D), hold +0.8 ps (FF,
               u_packer.u_cell_builder.incoming[223]_reg to queue_entry[751]_reg/D), every mode
   clocks      port_skew/func/SS/clk: 48.6 ps (at most 58.8), 0 of 314 port registers over; mean 680.4 ps
               slew/func/TT: 37.4 ps (at most 60), 0 of 2384 pins over
   electrical  slew/SS: 0 pins over, worst wire4879/A 286.7 ps
   ir          VSS 1.73%, VDD 2.01% (at most 2.5%)
   mutants     27 of 30, control 18 of 20
   PASS        drc, lvs, routing, equiv, rtl, gatesim, bench, coverage, crossings and the rest

The receive partition's closure had streamed its GDS again after that
partition's sign-off, so the top's level check found a GDS that no run of
the partition had judged. The partition's layout and views are those that
were signed off.

Own checks on the final databases (``make -k checks-layout checks-scan
checks-reset checks-flat checks-power``):

.. code-block:: none

   FLOORPLAN PASS cce_top (final)           slvt share 3015 of 16064 cells, 18.8%
   FLOORPLAN FAIL cce_bank (final), FLOORPLAN FAIL cce_rx (final): utilization, as pending
   PASS scan shift: 12 chains, 21821 flops
   PASS reset: every control output known after reset
   PASS idle power: idle 4.001 mW, full load 35.938 mW, ratio 11.1% against at most 15%
   FAIL flat timing: setup -33.8 ps (slow, func), scan_in[6] -> u_bank2/u_slice5.read_address[6]_reg/SI
        hold +0.1 ps (fast, func), u_rx/resync_mark_reg/QN -> bank_resync_mark_reg/D; no pin over its limit

The flat run names a register of ``u_rx`` at 763.4 ps as the reference of
the port budgets, the mean over every register of the flattened design,
while the top's sign-off counts from its own registers' mean, 680.4 ps.
The flat path also passes ``u_bank2/hold3759``, an ``HB4xp67`` of 194 ps
on the bank's scan input. The check stays failed and pending.

ECO revision on the closed top
------------------------------

The ECO ran on the closed top with the route retry of 1f2d1df. Its cell
count passed before the route (10 added, 184 moved, 134 resized, 147
removed; 1.21%), and its detailed route stopped again:

.. code-block:: none

   [ERROR DRT-1231] Pin ftx_data\[234\]_reg/SI does not have access point
   [ERROR FLW-0974] 1 pins without access point, ftx_data\[234\]_reg/SI first, and no changed cell beside them.

The nearest changed cell, ``_16509_`` (a VT swap that the legalizer moved
by 54 nm), stood 2.5 um away in the same row. 8e22f12 moves such a pin's
own cell within its row. In the next run the retry moved the register by
one site and routed its five nets again, but the detailed route that
followed began over the whole design:

.. code-block:: none

   [INFO FLW-0979] 1 cells of pins without access moved within their rows.
   [WARNING FLW-0978] Detailed route attempt 1 stopped at 1 pins without access.
   [INFO DRT-0199]   Number of violations = 7172.

It was stopped in its second pass to give the sign-off runs the machine.
The ECO revision of the current RTL is therefore not built or signed off.

The receive partition's sign-off was run again on its present GDS
(``signoff run signoff/cce_rx.toml -j 4 --record``): SIGNOFF PASS with 27
checks, setup +44.1 ps and hold +10.3 ps as before, and its figures in
``runs/signoff.csv`` came out unchanged.

A run of the top begun while the partition's run had emptied its folder
failed on ``levels`` again, since the check reads the partition's report
when the run starts. ``signoff run signoff/cce_top.toml -j 14 --record``
after the partition's run:

.. code-block:: none

   SIGNOFF PASS cce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the figures above, which are now the top's record in
``runs/signoff.csv``. The top of the current RTL is signed off.

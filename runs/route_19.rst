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
-54.2 ps after its first round). The session ended in the closure's first
incremental route (108 nets), so the routed and closed top, its sign-off,
the own checks and the ECO revision on it were not reached. The base top's
routed database is kept in the build folder, and the closure starts again
from it.

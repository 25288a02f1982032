Clean build, clean-2
====================

Clean-2 rebuilds every level from RTL in an empty build folder, at the
Makefile's thread counts: the bank and the receive partition side by side
on seven threads each, then the top and its ECO on twelve. The levels were
built with the scripts of d9b0e0e, and the ECO with those of c0e64e5,
which change only the ECO's own script. The stages were run as ``make final-cce_bank``,
``make final-cce_rx``, ``make final-cce_top`` and ``make eco-cce_top``,
with ``signoff run LEVEL --record`` on each level, which are the steps that
``make signoff`` takes.

The ECO's route retry
---------------------

A clean ``make signoff`` of 03ce280 stopped after the ECO:

.. code-block:: none

   FAIL clock: clock cell ftx_data\[234\]_reg moved
   ECO CELLS FAIL
   make[1]: *** [Makefile:235: eco-cce_top] Error 1
   make: *** [Makefile:267: signoff] Error 2

The ECO's detailed route had stopped on DRT-1231 at
``ftx_data[234]_reg/SI``, and the retry of 8e22f12 moved that register one
site, which the cell count rejects: the ECO may move no clock cell. The
target then ran no sign-off at all, since the ECO came first.

In the detailed router, DRT-1231 is raised when none of a pin's access
points lies inside the routing window that holds the pin's net, which
the existing wire of an untouched net can cause once the access points
are computed again. The retry now destroys the wire of the pin's own net
(a signal net of at most 8 pins, once a pin) before any cell moves, so
the router reaches the pin again from the net's guide. The ECO's clock
cells are never moved (``eco_is_clock_cell``, the cell count's own
definition). For a held register, the cells that abut it in its row may
move once instead. ``make test-eco-retry`` (in CI) runs these rules on a
small top, and fails when the ECO's register is let move.

``make signoff`` now runs every sign-off and own check after the ECO,
whatever the ECO's build and count gave, and a failed ECO build leaves no
database from an earlier one for its sign-off.

Partitions
----------

Both partitions routed with no violation at seven threads (bank 1,697 s
of detailed route). The receive partition's closure ran its three rounds
as in route-19 (9 hold buffers, then one cell added and one resized).

.. code-block:: none

   SIGNOFF PASS cce_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cce_rx: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Both records came out the same as route-18's and route-19's in
``runs/signoff.csv`` (bank setup +55.8 ps, port skew 23.4 ps, IR 0.23%;
receive setup +44.1 ps, port skew 23.5 ps, IR 0.18%), so the partitions'
layouts at the Makefile's seven threads give the signed-off figures.
``make handoff-cce_bank handoff-cce_rx`` wrote all 16 views of each.

Top
---

The tree stage took 1,872 s, the global route 585 s and the detailed route
1,540 s, with no violation. The closure's trim planned the same four
changes as route-19, the tap of ``clock_repeater_15_net`` among them, and
the first round met timing on the extraction:

.. code-block:: none

   [INFO FLW-1051] clkbuf_leaf_7_clk_regs: 2 port registers up to 123.5 ps after the mean, to tap clock_repeater_15_net 48.8 um away (-155.0 ps).
   [INFO FLW-1024] Repair added 53 cells and resized or moved 2.
   [INFO FLW-1025] Round 1: incremental route took 1279 s and left 0 violations.
     slow   setup     27.6 ps, total       0.0 ps   hold     43.2 ps, total       0.0 ps
     fast   setup    266.2 ps, total       0.0 ps   hold      0.8 ps, total       0.0 ps

``signoff run signoff/cce_top.toml -j 3 --record`` on that top:

.. code-block:: none

   SIGNOFF PASS cce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     setup      +27.8 ps (SS), ftx_ready to ftx_data[233]_reg/D
     hold       +0.8 ps (FF)
     port skew  48.6 ps, 0 of 314 port registers over; ring clock 95.3 ps (at most 500)
     clock slew 37.4 ps (TT), 0 of 2,384 pins over
     slew       286.7 ps worst (SS), 0 pins over
     IR drop    1.73% (VSS), 2.01% (VDD)

Its record, like the partitions', came out the same as route-19's, so the
signed-off top is rebuilt from a clean checkout.

ECO
---

The first ECO on this top, with the retry of 3a2d7a9, passed its cell
count (1.21%, 10 added and 184 moved, no clock cell changed). Its detailed
route stopped on DRT-1231 at ``ftx_data[234]_reg/SI`` in the second pass,
as before. The retry routed the pin's net again and left the register in
place:

.. code-block:: none

   [ERROR DRT-1231] Pin ftx_data\[234\]_reg/SI does not have access point
   [INFO FLW-1088] ftx_data\[234\]_reg/SI: its net _02072_ is routed again from its guide.
   [WARNING FLW-0978] Detailed route attempt 1 stopped at 1 pins without access.

The second attempt passed that pin, but stood at 37 violations from its
seventh pass to its 30th, the same count as the first attempt's second
pass (10 shorts, 18 end-of-line keep-outs, 6 spacing and
3 end-of-line spacing, on M2 and M3). Every one lay in the east region
(x 263 to 297 um, y 166 to 200 um), at an ``OA211x2_ASAP7_75t_SL`` that
the fabric setup repair had swapped from ``_R``, or at its neighbour. The
repair had made 119 such swaps. Each counted as a changed cell, so it was
legalized with padding, moved by up to one row, and its nets were routed
again in congested rows.

A swap between threshold voltages keeps the footprint and the pin shapes
(the same in the LEFs), so the routed wires still connect. c0e64e5 holds
such cells in place and keeps their wires. The second ECO:

.. code-block:: none

   [INFO FLW-1091] 127 cells that only changed threshold voltage keep their place and wires.
   [INFO FLW-0971] Legalized with 15830 cells held in place, 97 padded.
   ECO CELLS 16064 own cells in the base: 10 added, 86 moved, 134 resized, 147 removed
   ECO SHARE 0.60% added or moved, limit 2.00%
   [INFO FLW-0972] 196 nets to route again, 0 of them had wires.
   detailed route: 472, 20, 16, 0 violations

No pin lacked an access point, and the ECO took 22 minutes to its GDS.

.. list-table::
   :header-rows: 1

   * - Item
     - First ECO (3a2d7a9)
     - Second ECO (c0e64e5)
   * - Cells added, moved
     - 10, 184 (1.21%)
     - 10, 86 (0.60%)
   * - Nets routed again
     - 558
     - 196
   * - DRT-1231
     - once, cured by the retry
     - none
   * - Route violations
     - 37 after 30 passes
     - 0 after 4 passes

``signoff run signoff/cce_top_eco.toml -j 14 --record`` on the second ECO:

.. code-block:: none

   SIGNOFF FAIL cce_top_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record
     fail pin_order: 1 changes: icm_valid (was left edge after esq_entry[77], is left edge after the corner)
     setup      +26.7 ps (SS), ftx_ready to ftx_data[133]_reg/D
     hold       +1.1 ps (FF)
     port skew  50.3 ps, 0 of 314 port registers over
     slew       285.6 ps worst (SS), 0 pins over
     IR drop    1.73% (VSS), 2.01% (VDD)
     DRC, LVS   pass

The status pins ``esq_*``, which the frozen table excepts, stood below
``icm_valid`` in the base's west column. With them on the south edge,
``icm_valid`` is the first pin above the corner, which the pin order
counts as a change although the pin keeps its place and shape. Listing it
under ``frozen.except`` would also take its shape out of the pins item,
so the miss stands in ``signoff/pending`` and the ECO is not signed off.
The run wrote its figures to ``runs/signoff.csv`` in place of route-13's ECO.

Own checks
----------

``make -k checks`` on clean-2's databases, run beside the ECO's sign-off:
the floorplan check failed on the bank's and the receive partition's
utilization, as listed, and passed the top; scan shift passed on 12
chains (21,821 flops); the reset check passed; flat timing failed at
-33.8 ps from ``scan_in[6]`` into ``u_bank2``, as listed. The idle power
check and the ECO's count and budget had not finished when this record
was written.

Not run
-------

``make signoff`` was not run as one command, ``make handoff`` was run on
the partitions only, and CI was last run on d9b0e0e (9 min 30 s), whose
CI path c0e64e5 does not change.

Transition limit at the partition pins, route-14
================================================

Clean-1 missed setup at the receive partition's ``core_reset`` pin, where
the partition's view charged 162 ps of setup against a clock pin with
285 ps of slew (``runs/clean_1.rst``). Reading the top's nets into the
partitions showed that no transition limit reached any partition pin. The
partitions' Liberty views, written by ``write_timing_model``, carry no
``max_transition`` on their inputs, and the top's SDC set none, so neither
the top's repair nor its sign-off judged the slew of a top net where it
enters a partition.

On route-13's closed top, with ``set_max_transition 320`` on the whole
design, sign-off's electrical check finds 38 partition input pins over the
limit at the slow corner:

.. code-block:: none

   fail slew/func/SS: 38 pins over; worst u_bank3/scan_in[0] 0.5921 ns (at most 0.32), u_bank2/refresh 0.5534 ns
   fail slew/func/TT: 17 pins over; worst u_bank3/scan_in[0] 0.5808 ns (at most 0.32), u_bank2/refresh 0.5142 ns
   fail slew/func/FF: 17 pins over; worst u_bank3/scan_in[0] 0.5757 ns (at most 0.32), u_bank2/refresh 0.4955 ns

``u_bank3/scan_in[0]`` is driven by one BUFx16f (``wire2064``) over
56.5 fF of wire, 194 ps of wire delay at the slow corner. That pin was the
flat timing miss of route-13. Inside the bank it feeds the hold buffer
``hold3668`` (HB4xp67), which takes 107 ps with the bank's own input
driver and 479 ps with 592 ps of slew at its input, and the flat path
missed setup by 66.6 ps. The other pins are the ring reset, ``refresh``,
``device_id`` and scan nets, which run to every partition.

Changes
-------

- ``flow/sdc/cce_top.sdc`` sets the kit's 320 ps limit on the whole
  design, and ``signoff/cce_top.toml`` and ``signoff/cce_top_eco.toml``
  name it as ``max_slew_ns``.
- ``scripts/flat_timing.tcl`` lists the pins over their limit in every
  flat session and fails on any. On route-13's final netlists it reports
  38 pins at the slow corner, the worst ``u_bank3/hold3668/A`` at 592 ps.
  Its self-test now also sets a 40 ps limit and sees the check fail.
- ``flow/common/close.tcl`` loads the global route guides before the clock
  trim. The trim's delay buffer drives a new net without a guide, and the
  router loads the guides of a routed design only while every net has one,
  so route-14's closure first stopped with EST-0005.

Route-14
--------

Route-14 built the top from synthesis with these changes, on the
partition views of route-7 (bank) and route-10 (receive partition), on
four threads.

.. code-block:: none

   placement repair: 103 slew violations, 248 buffers in 103 nets   (route-13: 73, 188)
   tree stage 40 min 52 s; u_rx/clk moved to net4370, 293 ps against a 142 ps target
   global route 10 min 49 s: overflow 2,925 (M6 942), left to the detailed route
   repair_design: 274 slew violations, 563 buffers; repair_timing: 193 hold endpoints, 563 hold buffers
   detailed route: 9,340, 1,284, 890, 63, 2, 1, 1, 0 violations, 55 min 53 s

Sign-off of the base (``signoff run signoff/cce_top.toml -j 6`` in a
scratch folder, not recorded):

.. code-block:: none

   FAIL  electrical  slew/func/SS: 2 pins over; worst esq_entry[20] 0.338 ns, esq_entry[44] 0.3352 ns
   FAIL  slack       setup/func/SS: -0.00667 ns, u_event_router.u_fst_lane.g_queue[2].u_queue.head_valid_reg/QN
                     to u_root_gate.u_icg/ENA; 2 of 5356 endpoints
                     hold/func/FF: -0.019898 ns, u_packer.in_flight[9]_reg/QN to present[21]_reg/SI; 34 endpoints
   FAIL  clocks      port_skew/func/SS/clk: 0.089703 ns, u_event_router.u_fst_lane.g_queue[2].u_queue.entry[48]_reg
                     slew/func/TT: 106.54 ps, device_id[3]_reg/CLK; 1 of 2384 pins over
   PASS  ir, lvs, routing, gatesim, rtl, equiv, bench and the rest that had finished

Every partition pin now meets the limit. The two pins over are the top's
own ``esq_entry`` outputs, 338 ps at the slow corner on extracted wires.
Flat timing on the base's netlists (``scripts/flat_timing.tcl``) gives
setup -6.7 ps, the top's own miss above, and the path from ``scan_in[8]``
into ``u_bank3`` no longer limits: the worst setup path through
``u_bank3``'s pins has +11.3 ps. Flat hold is -24.6 ps at the slow corner
(``ring_in_data[7]`` into the ring node, against the whole design's
reference register) and -19.9 ps at the fast corner, and the three
``esq_entry`` pins are over the limit.

Closure stage
-------------

.. code-block:: none

   [INFO FLW-1040] device_id\[3\]_reg/CLK: on the trunk net net4377, to join the leaf net clknet_leaf_11_gated_clk_regs, 4.6 um away.
   [INFO FLW-1043] clock_gate_1: 1 port registers up to 89.7 ps after the mean, to skip wire4379 (27.7 ps).
   [INFO FLW-1044] clkbuf_leaf_7_clk_regs: 1 port registers up to 54.9 ps before the mean, to take a delay buffer.
   Extracted slack before repair, the trimmed nets estimated
     slow   setup     -6.7 ps, total     -12.8 ps   hold    -14.5 ps, total    -169.9 ps
     fast   setup    257.9 ps, total       0.0 ps   hold    -49.0 ps, total   -1016.2 ps
   Estimated slack after repair
     slow   setup     30.0 ps   hold     53.0 ps;   fast   setup    253.2 ps   hold     20.1 ps
   [INFO FLW-1024] Repair added 508 cells and resized or moved 28.
   [INFO FLW-0972] 1066 nets to route again, 0 of them had wires.
   [ERROR DRT-1231] Pin present\[41\]_reg/SE does not have access point
   [WARNING FLW-0974] Detailed route attempt 1 stopped at 1 pins without access.
   violations by pass: 10,027, 4,148, 3,644, 2,921, 2,854, 2,839, 2,827, then 2,823 to 2,822 for 57 passes
   [INFO FLW-1025] Incremental route took 3544 s and left 2822 violations.
   [ERROR FLW-1026] The route after repair has 2822 violations.

The trim planned the three changes that sign-off's clock misses call for,
and the repair met setup and hold on its estimate. The incremental route
did not converge. Its first attempt stopped on a scan enable pin without
access point, and the retry destroyed that pin's whole net, 101 pins.
From the fifth pass the count stood still. Of the 2,822 violations left
(1,745 shorts, 691 end-of-line keep-outs), 2,233 lie in a 40 um strip
about the spine between the banks, x = 80 to 120 um, y = 40 to 220 um, and
the nets most often named are the repair's new nets (``net6164``,
``net6170`` and the like) and the supplies. The repair had added 508
cells (the resizer reported 161 slew buffers, 8 setup buffers and 76 hold
buffers), and the incremental global route, which takes the routed design's capacity as
unlimited so that new nets keep their direct path, sent their nets through
the spine, which the base route had already filled. Route-13's closure
added 275 cells and routed clean, and route-12's stalled at 208 violations
in the same spine. The stage stopped on its own check, and no closed
route-14 top exists. The ECO revision was not run on route-14.

Not run
-------

Route-14's base was signed off in a scratch folder and is not recorded,
and its flat timing is on the base's netlists. Neither the scan, reset nor
idle power checks were run on route-14.

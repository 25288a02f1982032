Route to GDS, route-3
=====================

Run route-3 took both partitions from their placements to GDS
(``make final-cce_bank final-cce_rx``, six threads each) and placed the top
level again on the 309.10 x 257.04 um die. Three faults stopped or slowed
the earlier runs, and each was traced to its cause before the next run.

Buffers over macros
-------------------

In the receive partition the flow's repair after global routing stopped on
a buffer without a site in both outlines of route-2 (DPL-0036). The
partition was taken through global routing and ``repair_design`` in a
scratch session, and every new long-wire buffer was listed with its
position. The resizer puts them on the Steiner path of their net, and 17 of
them stood inside an SRAM, at up to 34 um from the nearest row. The
legalizer looks for a site within 500 sites (27 um) and 100 rows (27 um),
and the one that failed stood on the core's top edge over ``u_sram0``:

.. code-block:: none

   WIREBUF wire3849 BUFx6f_ASAP7_75t_L at 3.78 125.55 inside {}
   WIREBUF wire3822 BUFx12f_ASAP7_75t_R at 102.924 44.01 inside {u_buffer.u_sram3.u_macro}
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire3849

The top's placement stopped the same way after the wider die was drawn:
its repair had put 398 buffers over the partitions, the farthest 42.9 um
from a row. ``flow/common/legalize.tcl`` now moves every standard cell that
stands over a macro or outside the core to the nearest row that can hold
it, before each ``detailed_placement`` of the clock-tree and global-route
stages and of the top's detailed placement. On the saved databases the
same legalization then passed in both cases.

Incremental routes under congestion
-----------------------------------

With the buffers legalized, the receive partition's first incremental
global route after ``repair_design`` ran for over 40 minutes on one thread
without a message, in the router's maze stage. Its first route had ended
with 70 overflow at the mouths of the SRAM channel (47% usage), which the
first call allows (``-allow_congestion``). Each ``global_route`` call sets
the router's congestion rule from its own flags, so the flow's
``-start_incremental`` and ``-end_incremental`` calls cleared it, and the
update kept widening its search around the overflow. For the receive
partition and the top, ``flow/common/congested_route.tcl`` adds the flag to
every incremental call. The bank's routes end with no overflow and keep
the common hook. The receive partition was started again from its
floorplan, because its configuration names the new hook.

Top placement and the round-robin path
--------------------------------------

On the wider die the top's placement read -100.4 ps at the slow corner, on
the path from the packer's pick registers through the in-flight decode and
the 128-wide round-robin search to ``bank_read_valid``. The global placer
had spread that cone between the spine, where the banks' flags arrive, and
the packer in the east column, so the path crossed ``u_bank1`` five times
(x 105 to 264 um). The in-flight mask is now a register, loaded from the
first two pick stages, and no peer decode lies ahead of the arbiter. The
newest pick needs no mask bit, since no pick follows a pick, and the RTL
assertion ``no_pick_in_flight`` checks that a peer is never picked while any
of the three stages holds it. It fired in five bench runs when the mask was
left out of the requests.

.. list-table::
   :header-rows: 1

   * - Top, placed, slow corner, func
     - WNS (ps)
     - Worst clk endpoint
   * - trial-5, 300.46 um die
     - -42.8
     - ``bank_read_valid``
   * - 309.10 um die
     - -100.4
     - ``bank_read_valid[1]``
   * - registered in-flight mask
     - 0.0 (+112.5 on clk)
     - ``bank_read_peer[2]``

Bank partition
--------------

The bank's clock tree added 323 hold buffers, its global route closed with
no overflow (43.9% usage), and the detailed route ended with no violation
after 8 passes in 59 minutes (11,696, 2,550, 2,130, 102, 18, 1, 1, 0).

The bank's first sign-off run on that database (``signoff run
signoff/cce_bank.toml``) passed 23 checks, among them slack (setup
+38.6 ps, hold +5.1 ps), routing, DRC, LVS, equivalence, the bench on the
gate netlists and power, and failed five:

.. code-block:: none

   FAIL  ir           drop/VSS: 1.4131 % (at most 0.5), 9.89 mV at sram_clock_buffer_2 (19.224, 125.55)
   FAIL  clocks       port_skew/func/SS/clk: 0.08138 ns (at most 0.0588), u_slice5.read_address[0]_reg/CLK
                      slew/func/TT: 158.77 ps (at most 60), u_peer_state.sequence_number[7]_reg/CLK; 429 of 3797 pins over
   FAIL  electrical   slew/func/SS: 20 pins over; worst slice_read_data[252]_reg/SI 0.3729 ns (at most 0.32)
                      port_buffers: scan_out[1]
   FAIL  mutants      control: 65 % (at least 70), 13 of 20 caught
   ERROR record       runs/signoff.csv has no row for cce_bank

- The VSS drop lay in the west grant channel alone (3.3 mV at its mouth,
  9.9 mV at the top row, against 1.3 mV for VDD anywhere). The channel has
  5.3 um of rows between two SRAM halos, and the M5 straps (5.4 um pitch)
  put a VDD strap over it but both VSS straps in the halos, with no M3
  strap there either. Every SRAM channel of 2 to 12 um now gets an M3
  pair on its centre line (``flow/common/pdn_partition.tcl``).
- The 429 clock pins over 60 ps were the registers of the 46 clock gates
  that drive up to 12 registers without a tree. ``ICGx1`` gives 103 ps of
  output slew at 11.5 fF. Such gates are now swapped to ``ICGx5``
  (0.32 um² against 0.26). The early slice register was in such a group
  too, and a gate of input port registers now keeps its tree.
- The slew misses were scan inputs on the longer steps of the restitched
  chain and a few logic pins, which global-route parasitics had shown
  within the limit. The repair after global routing now works to 80% of
  the slew and capacitance limits.
- ``scan_out[1]`` came straight from the chain's last flop. The restitch
  now buffers each ``scan_out`` port that lacks a buffer.

Both partitions were started again at their power grid with these
changes. In the receive partition the flow's antenna repair after a
congested incremental route then left no routes behind, and its next
parasitics estimate stopped the run (EST-0005). The kit has no antenna
rules and no diode cell, so that repair is skipped in the congested-route
hook.

Second bank route
-----------------

With those changes the bank routed clean again (8 passes, 61 minutes:
11,899, 2,497, 2,057, 90, 17, 16, 16, 0) at 53.2% utilization, and its
sign-off run passed 25 checks, electrical and the clock slew among them,
with setup +18.7 ps and hold +7.7 ps. Two failed:

.. code-block:: none

   FAIL  clocks       port_skew/func/SS/clk: 0.075959 ns (at most 0.0588), u_slice5.read_address[0]_reg/CLK at 0.4083, mean 0.4842; 1 of 394 port registers over
   FAIL  ir           drop/VSS: 1.8131 % (at most 0.5), 12.7 mV at sram_clock_buffer_5 (63.936, 125.55)
                      drop/VDD: 1.8289 % (at most 0.5), 12.8 mV at sram_clock_buffer_3 (59.94, 125.28)

.. list-table::
   :header-rows: 1

   * - Bank, worst static drop (mV)
     - West channel VSS
     - East channel VSS
     - East channel VDD
   * - first route
     - 9.9
     - 0.6
     - 1.3
   * - M3 pair in each channel
     - 8.4
     - 12.7
     - 12.8

- The M3 pairs made the drop worse. M3 and M5 both run north and south,
  so an M3 strap meets the M5 pins nowhere and only ties rails together,
  and in the east channel the new pair stood beside both M5 straps and
  pushed their stacked vias to the rails off. A channel now gets one more
  M5 pair on its centre line where its rows miss a net's straps, which is
  the west channel alone.
- The early register is not behind an input port: its data comes from the
  slice's own address register, and it drives the SRAM's address. Sign-off
  counts registers that launch into an SRAM among the port registers (394
  of them: 102 behind input ports, 292 in front of outputs and SRAMs). A
  gate of any such register now keeps its tree.

The bank was started again at its power grid with both fixes. The receive
partition's detailed route had started on the scripts of commit c502b43,
before them. Its power grid is the same under both versions (it has no
channel under 12 um), but its clock tree still flattens the gates of
port-path and SRAM-input registers, so it is built again once it has shown
its own sign-off misses.

Top global route and the bus merge
----------------------------------

The top was taken through its clock tree and global route in scratch
builds of this commit's scripts, on the bank's first routed views and the
receive partition's placed ones. The first global route (30 rounds) still
had 1,061 overflow after 10 rounds and 1,013 after 20, nearly all
horizontal, in the spine at y 140 to 200 um: 475 of the nets named there
were bits of ``bank_bus_data``. The four banks' buses met one OR4 merge
beside the upper pin band (x 106 um, y 160 to 173 um), so the lower
banks' 512 bits ran up the spine, and two banks' buses crossed
``u_bank1`` on M6 within its 39 um pin band. The RTL now merges the upper
pair (``u_bank0``, ``u_bank1``) and the lower pair (``u_bank2``,
``u_bank3``) separately, each pair facing across the spine at its own pin
band, and keeps the two pair buses through synthesis, so that one bus
crosses each of ``u_bank1`` and ``u_bank3``. The next scratch route had
156 overflow after 10 rounds, all of it horizontal over ``u_bank1`` at
y 160 to 180 um. It was stopped there to free the cores. The top's route
to GDS waits for both partitions' routed views.

.. list-table::
   :header-rows: 1

   * - Top global route, scratch
     - Overflow after 10 rounds
     - After 20 rounds
   * - one merge of four buses
     - 1,061
     - 1,013
   * - merged pairwise at the pin bands
     - 156
     - not reached

Receive partition route
-----------------------

The receive partition's global route after the tree ended at 67 overflow
(46.4% usage), at the mouth of its upper SRAM pair (x 30 to 70 um,
y 70 to 90 um), where the sequence-check table fills the channel between
the SRAM pins. Its detailed route converged slowly: 26,372 violations after
the first pass, 16,742 after the second and 16,972 after the third,
against 11,899, 2,497 and 2,057 in the bank, and it was stopped there.

A scratch run of the first two passes on the same global route, with
its violation report written, put them in the channel's middle rather than
at the SRAMs' pin edges: of 16,742 violations, 10,150 lay within
x 40 to 70 um and y 70 to 100 um, where the sequence-check table stands,
and 1,667 within 2.5 um of a pin edge. Most were end-of-line keep-outs
(7,040), shorts (4,486) and spacing (1,921), on M3 (5,384), M4 (5,188) and
M2 (3,402). The next attempt therefore takes cell density out of the
channel's middle, and is judged at a detailed-route pass.

Third bank route
----------------

With the M5 channel pair and the kept trees the bank routed clean once
more (9 passes, 72 minutes: 11,854, 2,653, 2,137, 101, 9, 8, 8, 8, 0).
Its GDS was being written when this record was committed, and its
sign-off run is still to come.

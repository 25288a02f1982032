Route to GDS, route-4
=====================

Run route-4 signed off the bank's third route, took the bank through two
more routes for what that sign-off found, tried two placements of the
receive partition's SRAM channels, and routed the top globally on views of
routed or clock-tree partitions. Each level ran on six threads (the top on
four).

Bank sign-off
-------------

The third bank route (M5 pair in the SRAM channels, trees kept for gates of
SRAM-launching registers) passed 23 checks. The static drop passed, against
1.81% (VSS) and 1.83% (VDD) on the second route, and on the fourth route it
read 0.19% and 0.16%, so the channel pair is what the west channel missed.
Three checks still failed, all on one register:

.. code-block:: none

   fail port_skew/func/SS/clk: 0.07887 ns (at most 0.0588),
        u_slice5.read_address[0]_reg/CLK at 0.4081, mean 0.487
   fail hold/func/FF: -0.004446 ns (at least 0),
        scan_in[0] to u_slice5.read_address[0]_reg/SI
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

The register is the bypass compare's read address, which launches into no
SRAM and takes no input port. It is the first register of scan chain 0, so
sign-off counts it among the port registers, and its gate of 8 registers
had lost its tree. The tree rework now counts registers on scan port paths
and registers that drive output ports as port registers
(``flow/common/post_cts.tcl``), and the chain restitch buffers a ``scan_in``
port that meets a flop (``flow/scan/restitch.tcl``).

The fourth bank route with both fixes passed every timing check (setup
+45.0 ps, hold +7.6 ps, port skew 54.0 ps against 58.8 ps, drop 0.19%) and
failed ``structure``:

.. code-block:: none

   fail undriven: 2 undriven nets and pins not listed under [[allow]]
        what = "undriven": hold3668.A, hold3670.A
   fail drivers: 2 nets with drivers that can fight not listed under
        [[allow]] what = "drivers": scan_in[0], scan_in[1]

The new buffer had moved each ``scan_in`` port onto a new net and left the
old net, which bears the port's name, on the chain side, and in the netlist
that net is the port itself. The buffer now leaves the port on its own net
and moves the loads. The fifth bank route with that change routed clean in
8 passes (11,735, 2,693, 2,138, 115, 18, 1, 1, 0; 61 minutes), with 0
global-route overflow at 44.1% usage. Its sign-off run gave SIGNOFF PASS
with 27 checks passed, and ``runs/signoff.csv`` records it:

.. code-block:: none

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cce_bank: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Bank route
     - Setup
     - Hold
     - Port skew
     - Drop (VSS, VDD)
     - Failed checks
   * - third (route-3)
     - +54.1 ps
     - -4.4 ps (scan_in)
     - 78.9 ps
     - passed (figure not kept)
     - slack, electrical, clocks
   * - fourth
     - +45.0 ps
     - +7.6 ps
     - 54.0 ps
     - 0.19%, 0.16%
     - structure
   * - fifth
     - +45.0 ps
     - +7.7 ps
     - 51.3 ps
     - 0.19%, 0.16%
     - none (SIGNOFF PASS, 27 checks)

Receive partition channels
--------------------------

The global route after the tree in route-3 had left 67 overflow at the
mouth of the upper SRAM pair. Its congestion report named the east SRAM's
read nets crossing the channel:

.. code-block:: none

   srcs: ... net:u_buffer.high_rdata1\[142\] net:u_buffer.high_rdata1\[143\] ...
   comment: capacity:11 usage:12 overflow:1
   bbox = (60.4200, 85.5000) - (60.9900, 86.0700)

Both SRAMs of a pair put their 256 read pins on every M4 track of the same
12.2 um span (pitch 0.048 um, against 0.288 um for the bank's SRAMs), and
the placer had put every bit's select gates (``AND2``, ``AO21``) and read
data register beside the west SRAM. Each east read net then crossed 32 um
of channel on tracks that the west pins already hold. In the first attempt
(``flow/cce_rx/pre_global_place.tcl``) each bit's three cells were held on
the bit's own row halfway across the channel during global placement. The
sequence-check table then packed against the west SRAM's pin edge, and the
global route overflowed 1,615 there (53.7% usage), so the run was stopped.
The second attempt added soft placement blockages, 7 um wide beside each
SRAM's data pins, for the global placement only. Its global route ended
with 49 overflow at 49.7% usage, and its detailed route went 22,654 and
13,734 violations after two passes (26,372 and 16,742 in route-3, 11,825
and 2,484 in the bank).

.. list-table::
   :header-rows: 1

   * - Receive placement
     - Overflow after the tree
     - Usage
     - Violations, passes 1 and 2
   * - route-3 (select beside the west SRAM)
     - 67
     - 46.4%
     - 26,372, 16,742
   * - read select columns
     - 1,615 (stopped)
     - 53.7%
     - not run
   * - columns and escape lanes
     - 49
     - 49.7%
     - 22,654, 13,734

Top global route
----------------

The top's global route with the pairwise bus merge ended with no overflow
once M6 and M7 keep a tenth of their capacity back instead of a quarter
(``flow/cce_top/fastroute.tcl``): over the partitions those layers carry
only wires that pass over, and the buses across ``u_bank1`` had met a
capacity of 3 tracks a cell between the grid's straps. The repair that
follows stopped on a buffer between ``u_bank0`` and ``u_bank2``, where the
partitions stand 1.08 um apart inside their row halos and no row runs:

.. code-block:: none

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire5506

``flow/cce_top/pre_global_route.tcl`` moves every cell that stands on no
row to the nearest row before each detailed placement of the stage (545
cells, farthest 43.1 um).

That run's tree was built on a view of the receive partition's placement,
whose clock pin read 5,053 ps of insertion at the slow corner, and the tree
builder matched it with a chain of ``BUFx24`` delay buffers of about 5.4 ns
ahead of the top's registers (-4.9 ns of setup slack at the tree stage). A view of a placement has no tree, so
partition views are now written from the routed database by default
(``ABSTRACT_STAGE`` = ``6_final``), and the top's tree was built again on a
view of the receive partition's clock-tree database (clock pin 488 to
595 ps) and of the fourth bank route.

On those views the top's tree needed no delay chain. Its repair after the
tree left -17.9 ps of hold at ``u_rx/frx_valid`` after 332 hold buffers,
and the flow-only ``scan_en`` bound read -424 ps at ``u_bank2/scan_en``.
The global route then ended with 64 overflow (55 on M6, 9 on M4) after 30
rounds and 41 minutes, all at the east edge (x 300 to 309 um, y 40 to
80 um). The fabric receive nets run from the die's pins to their hold
buffers in the east channel and back to the receive partition's pins,
1.08 um from the die's edge. The repair after that route ran for over 80
minutes on one thread, and the session ended there: the top has no
detailed route or GDS, and nothing that needs them (the top's sign-off,
flat timing, idle power and the reset check on final netlists) was run.
A hold report on the top's tree database shows the cause. The receive
partition's view asks 199.9 ps of hold at ``frx_data[10]`` against its
clock pin, which the top's tree reaches at 272.1 ps, while the port's data
leaves at the top's mean arrival (434.6 ps in that report), so each of
the 259 fabric nets takes a hold buffer of about 100 ps:

.. code-block:: none

   434.6   input external delay
    22.7   457.3 ^ frx_data[10] (in)
   103.6   560.9 ^ hold4810/Y (HB4xp67_ASAP7_75t_R)
   128.9   272.1 ^ u_rx/clk (cce_rx)
   199.9   480.0   library hold time

The partition's registers behind its fabric pins are clocked about 45 ps
after the top's mean arrival. Either the top's tree reaches ``u_rx/clk``
that much earlier, or the partition takes the hold margin of its fabric
inputs itself, beside its own input registers; that is the next change.

Receive partition GDS
---------------------

To give the receive partition a GDS and a first sign-off run, its detailed
route was run again from the same global route with the router's end
iteration set to 3 on the command line (``DETAILED_ROUTE_END_ITERATION=3``,
four passes), and the flow finished it with the violations left. The
committed flow leaves the router's own limit.

The route ended at 7,692 violations after the fourth pass. The first
sign-off run of the receive partition passed 20 checks, the static drop
among them (0.18%), and failed seven:

.. code-block:: none

   FAIL  routing      4 of 27 items passed   (7,580 router violations)
   FAIL  drc          3 of 12 items passed   (634 markers, M4 spacing and bends)
   FAIL  lvs          6 of 7 items passed    (185 shorts)
   FAIL  structure    scan_in[0], scan_in[1] on two drivers
   FAIL  slack        setup -74.7 ps, core_reset to u_clock_gate.u_icg/ENA
   FAIL  clocks       slew 758 ps at u_seq_check.expected[1106]_reg/CLK
   FAIL  electrical   slew over the limit on 60 pins

Routing, the deck and LVS follow from the unfinished route. The structure
miss is the first ``scan_in`` buffer, whose tree stage ran before its fix.
The clock slew sits on the sequence-check table's registers, whose small
gates drive them without a tree, on the far side of the congested channel;
the setup miss is the root gate's enable, and both are to be read again on
a converged route. Its scan shift (``scripts/scan_shift.py``) passes through
both chains (4,057 flops), and it is 46.9% utilized with 17.7% SLVT cells.

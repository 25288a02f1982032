Timing constraints
==================

Dovecote-CCE has two clocks, the core clock ``clk`` and the register ring
clock ``ring_clk``, which are asynchronous to each other. Each level has one
SDC that serves both modes: ``flow/sdc/cce_top.sdc``, ``flow/sdc/cce_bank.sdc``
and ``flow/sdc/cce_rx.sdc``. Sign-off picks the mode through ``SIGNOFF_MODE``.
The flow leaves it unset and gets the functional clocks with ``scan_en``
free, so that placement and hold repair also see the shift paths. The SDC is
in ps and fF, as the ASAP7 libraries are.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - Port budgets
   * - func
     - 1,176 ps
     - 10 ns
     - 0 by case analysis
     - per interface, below
   * - shift
     - 10 ns
     - 10 ns
     - 1 by case analysis
     - 4 ns at the top, 4.5 ns at a partition
   * - flow
     - 1,176 ps
     - 10 ns
     - free, with the scan budget, eight core periods for setup
     - as func

Uncertainty is 35 ps for setup and 8 ps for hold on both clocks in both
modes. Every level derates cells and nets by 5% early and late. The SRAM
views (``fakeram_256x64`` in ``cce_bank`` and ``fakeram7_64x256`` in
``cce_rx``) are typical only, so their delays and checks get 10%.

Port budgets count from the mean clock arrival at the level's own registers.
Each SDC takes that reference from ``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``. Before the clock tree it gives the ideal clock, and
the flow must read the SDC again after the tree is built (with
``clock_tree_built`` set) to move the reference onto a register.

Top-level budgets
-----------------

These are the specification's and are locked.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output delay, func
   * - Events and received words
     - ``gnt_*``, ``fst_*``, ``icm_*``, ``esq_*``
     - ``clk``
     - 470 ps
   * - Fabric
     - ``ftx_*``, ``frx_*``
     - ``clk``
     - 530 ps, 647 ps after the ECO
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
   * - Scan
     - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - even chains ``clk``, odd chains ``ring_clk``
     - 470 ps (4 ns in shift)

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF. The partitions use the same driver and load, except that their
Liberty views are written with ``LIBERTY_VIEWS`` set, which leaves the clock
ports undriven. Otherwise ``write_timing_model`` would count the driver into
every arc, and the top drives those pins itself. The ECO revision reads the
same top SDC with ``FABRIC_DELAY=647`` set as a mode variable.

The top also sets the kit's 320 ps transition limit on the whole design.
The partitions' views carry no limit on their inputs, so without it neither
the top's repair nor its sign-off looked at the slew of a top net where it
enters a partition. Route-13's top had 38 such pins over 320 ps at the slow
corner, the worst 592 ps at ``u_bank3/scan_in[0]``, where the bank's own
hold buffer then took 479 ps instead of 107 ps (``runs/route_14.rst``).

Partition budgets
-----------------

Every partition port is driven by a flop or registered inside, so a partition
budget is the top's part of the path at the partition pin. We estimate the
top's wires from the floorplan with repeated M6 and M7 wire, measured in
OpenSTA at SS with the platform's layer RC. ``BUFx8`` repeaters every 100 um
take 73 ps a stage in RVT (0.57 ps/um in LVT), so we count 0.77 ps/um with the
derate. A top register adds about 80 ps of clock-to-output and a port or
driving buffer about 30 ps.

Ports that go straight to or from the top's pins take the top's budget plus
the top's wire and buffers:

- ``frx_*`` enter ``u_rx`` on its east edge, under 20 um from their pins.
  The port buffer and that wire take about 45 ps, and we allow 53 ps on the
  ECO's 647 ps, 700 ps in all. The same hardened ``u_rx`` then serves both
  revisions, and the base revision's 530 ps leaves it 117 ps to spare.
- ``icm_*`` and ``esq_*`` leave ``u_rx`` on its west edge and cross about
  200 um of the top to the west pins: two repeated stages (155 ps) and the
  port buffer make 185 ps, and we allow 200 ps, so 670 ps. After the ECO,
  ``esq_*`` leave at the south edge beside ``u_rx`` and have more room.
- ``scan_*`` come from the north pins, at most about 240 um away. That is
  about 215 ps with the port buffer, and 230 ps on the top's 470 ps gives
  700 ps. In shift mode we add 0.5 ns to the tester's 4 ns on every port.
- Ring links pass from node to node on ``ring_clk``. A hop crosses at most
  about 300 um (230 ps), and we allow 0.5 ns on the top's 4 ns.

Ports that meet a top register split the period. The top's part is its
clock-to-output, its logic, up to 250 um of wire (190 ps) and its buffers,
plus 100 ps for the offset between the top's launch or capture clock and the
partition's own mean. We sized the logic from our synthesis of the present
RTL (RVT, before placement):

- inputs from top registers: clock-to-output (80 ps), an event queue's head
  select (about 100 ps), the wire and a driving buffer come to 400 ps, and
  with the offset 500 ps.
- outputs into top registers: the wire, up to about 270 ps of logic (the
  event lanes' ready, the merge of the four bank buses, the resync router)
  and 40 ps of setup come to 500 ps, and with the offset 600 ps.
- ``nonempty`` feeds the round-robin choice and its pointer update in one
  cycle. The wire from the farthest bank, about 600 ps of choice logic and
  setup come to 820 ps, which leaves only 30 ps of offset at 850 ps. The bank
  keeps 291 ps, enough for clock-to-output, an output buffer and 170 ps of
  lateness at the flag registers, and the top must speed up its choice logic.

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Clock
     - Budget
     - Left in the partition
   * - ``cce_bank``
     - ``core_reset``, ``gnt_*``, ``fst_*``, ``device_id``, ``refresh``,
       ``resync_*``, ``read_*`` in
     - ``clk``
     - 500 ps
     - 641 ps
   * - ``cce_bank``
     - ``gnt_ready``, ``fst_ready``, ``bus_*`` out
     - ``clk``
     - 600 ps
     - 541 ps
   * - ``cce_bank``
     - ``nonempty`` out
     - ``clk``
     - 850 ps
     - 291 ps
   * - ``cce_rx``
     - ``frx_*`` in and out
     - ``clk``
     - 700 ps
     - 441 ps
   * - ``cce_rx``
     - ``icm_*``, ``esq_*`` in and out
     - ``clk``
     - 670 ps
     - 471 ps
   * - ``cce_rx``
     - ``refresh`` in
     - ``clk``
     - 500 ps
     - 641 ps
   * - ``cce_rx``
     - ``core_reset`` in
     - ``clk``
     - 400 ps
     - 741 ps
   * - ``cce_rx``
     - ``resync_*`` out
     - ``clk``
     - 600 ps
     - 541 ps
   * - both
     - ``ring_*``, ``ring_reset``
     - ``ring_clk``
     - 4.5 ns
     - 5.47 ns
   * - both
     - ``scan_*`` (chain 0 ``clk``, chain 1 ``ring_clk``)
     - per chain
     - 700 ps
     - 441 ps
   * - both, shift
     - every port
     - as func
     - 4.5 ns
     - 5.47 ns

The minimum delay is 0 everywhere, as at the top. A partition's
``core_reset`` and ``ring_reset`` come from top registers in their own
domains, so they are timed as ordinary inputs and are no crossings there.
The budgets stand as ``[[timing.port]]`` entries in each partition's sign-off
configuration, so sign-off holds the SDC to them.

Note that ``core_reset`` reaches every flop of a partition and the root clock
gate's enable. The time left for it in a partition must hold the reset's
buffer tree, and the gate's enable must arrive before the gate's own early
clock edge. The bank registers the reset before its gate. In ``u_rx`` the
reset opens the gate directly, and the gate is clocked about 500 ps ahead of
the registers' mean, so with 500 ps at the pin the enable missed setup by
75 ps. The reset comes from a register with no select behind it, so its top
part is clock-to-output, wire and buffer (300 ps) plus the 100 ps offset,
and ``u_rx`` takes it with a 400 ps budget.

Fabric budget after the ECO
---------------------------

At 647 ps the top has 1,176 − 647 − 35 = 494 ps between the clock edge at
its mean register arrival and the fabric pins. For the fabric output
registers and ``frx_ready`` this covers the register's insertion beyond that
mean, its clock-to-output (about 80 ps) and the pin buffer (about 30 ps).
The registers may therefore be clocked at most about 380 ps later than the
top's mean, and the clock tree is frozen in the ECO, so the base layout must
already meet it. For ``frx_ready`` the 494 ps is shared as 441 ps inside
``u_rx`` (its 700 ps budget) and 53 ps of top wire and pin buffer. The same
494 ps holds the ``frx_*`` input registers: pin buffer, wire, setup and any
early clock at those registers.

The frame-valid input is the tightest case inside ``u_rx``. ``frx_valid``
enables the load of both 256-bit beat registers, over 500 flops, so its
buffer tree has the 441 ps that the partition keeps.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
     - Proof or assertion
   * - ``set_case_analysis 0`` on ``scan_en``
     - func, every level
     - scan shift is off in functional operation
     - equivalence holds ``scan_en`` at 0 (``[[inserted]]``), and the scan
       enable changes only with the clocks stopped
   * - ``set_case_analysis 1`` on ``scan_en``
     - shift, every level
     - every scan flop takes its scan input and every clock gate is open
     - the shift simulation through every chain
   * - ``set_max_delay 1176 -ignore_clock_latency`` between ``clk`` and
       ``ring_clk``, both ways, with ``set_false_path -hold``
     - every level
     - the clocks are asynchronous and meet only in the ring nodes'
       four-phase handshakes
     - the ``crossings`` check finds the two-flop synchronizers on request
       and acknowledge and the qualified capture of the held bits. The held
       bits are launched no later than their qualifier and are sampled at
       least one destination period after it reaches the first stage, so
       one core period bounds their skew
   * - ``set_max_delay 1176 -ignore_clock_latency`` from ``rst_n`` and
       ``ring_rst_n``, with ``set_false_path -hold``
     - top
     - the reset pins are asynchronous
     - the ``crossings`` check's reset scheme finds each pin only on the
       first stage of a two-flop synchronizer in its own domain

   * - ``set_multicycle_path -setup 8`` and ``-hold 7`` from ``scan_en``
     - flow, every level (not read by sign-off)
     - the flow leaves ``scan_en`` free so that hold repair sees the shift
       paths, and ``scan_en`` only changes between shift and capture at
       the 10 ns shift rate; eight core periods are the shift period rounded
       down, and hold stays at the launch edge
     - sign-off's modes hold ``scan_en`` by case analysis, so the exception
       reaches no sign-off path; the shift mode times the chains at 10 ns
   * - ``set_input_delay 0`` on ``rst_n`` (``clk``) and ``ring_rst_n``
       (``ring_clk``)
     - top
     - gives the reset pins' bound above a start, so that no synchronizer
       input is unconstrained
     - as for the reset bound

There are no false paths inside a clock and no clock groups. The one
multicycle path is the flow-only exception on ``scan_en`` above. In the
flow's mode, ``scan_en`` also reaches the ring clock's registers, where the
one-period clock-crossing bound would hold it because that bound names the
clocks. In the partitions this pessimism stays in the flow's figures (about
-220 ps). At the top, setup repair after the global route spent hours on it
(-704 ps), so the top's SDC gives ``scan_en`` in the flow's mode a
``set_max_delay`` of eight core periods from the pin, which takes
precedence over the clock-level bound. Sign-off's modes hold ``scan_en``
constant and never read either.

Checks run
----------

We ran ``signoff run --early`` on each level's netlist from our own Yosys
synthesis (RVT at SS). Each level gives SIGNOFF PARTIAL with ``sdc``,
``constrained`` and ``exceptions`` passing in both modes. The top was run
with the partitions as black boxes, and again with Liberty views that
``write_timing_model`` made from the partitions' netlists, so that the paths
through them were judged too. The ``crossings`` check passed on the same
netlists, the top's flattened with its partitions. Slack, clock trees and
the final reference registers are judged only by a whole run on a routed
layout, which has not been run yet.

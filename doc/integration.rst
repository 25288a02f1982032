Dovecote-CCE integration notes
==============================

Dovecote-CCE is placed on the chip as one hard block, ``cce_top``, in ASAP7
at 850 MHz. It contains four bank partitions (``u_bank0`` to ``u_bank3``,
module ``cce_bank``) and one receive partition (``u_rx``, module
``cce_rx``), each hardened on its own, and 28 SRAM macros inside them. We
deliver two revisions of the top: the base, and the ECO revision for the
next chip floorplan. The partitions are the same in both.

The partitions of the current RTL are signed off (bank route-18, receive
partition route-19), and so is the top, closed on them in route-19.
``make signoff`` on a clean checkout (clean-3) gives the same sign-off
figures for all three. The ECO revision on that top is built and routed,
and its sign-off is open only on the frozen pin order at ``icm_valid``.
Figures below name the run that made them. Those that rest on the SRAMs'
typical-only views are estimates.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - Die
     - 309.096 x 257.04 um (1.20:1)
     - same
   * - Core
     - 1.08 to 308.016 um by 1.08 to 255.96 um
     - same
   * - Signal routing
     - M1 to M7
     - same
   * - Supply
     - M8 and M9 mesh, bumps on M9
     - same
   * - North edge
     - clocks, resets, ring, scan (M5)
     - same
   * - East edge
     - ``ftx_*``, ``frx_*`` (M4)
     - same
   * - West edge
     - ``gnt_*``, ``fst_*`` in the upper half; ``esq_*`` and ``icm_*``
       in the lower half (M4)
     - ``gnt_*``, ``fst_*``, ``icm_*`` (M4)
   * - South edge
     - no pin
     - ``esq_valid``, ``esq_ready``, ``esq_entry[77:0]`` (M5)

The banks stand in a 2 x 2 around a 12 um spine, with an 11.88 um strip of
rows along the west edge. The east column holds the packer above ``u_rx``,
and a 4.32 um strip of rows along the east edge holds the fabric receive
port buffers. The abstract LEF blocks every layer that the block occupies.

Pins
----

West and east pins stand in columns on M4 at a 0.192 um pitch, and the
north pins in one column on M5 at 0.192 um, centred on the edge. The exact
positions are those of the hand-off LEF. Every output is driven from a flop
through buffers only, and every port that switches has a buffer beside its
pin (sign-off's electrical check, route-19).

Events and received words, ``clk``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget, func
   * - ``gnt_valid``, ``gnt_ready``
     - in, out
     - 1, 1
     - west, upper
     - 470 ps
   * - ``gnt_peer``, ``gnt_flow``
     - in
     - 7, 10
     - west, upper
     - 470 ps
   * - ``fst_valid``, ``fst_ready``
     - in, out
     - 1, 1
     - west, upper
     - 470 ps
   * - ``fst_peer``, ``fst_flow``, ``fst_status``
     - in
     - 7, 10, 1
     - west, upper
     - 470 ps
   * - ``esq_valid``, ``esq_ready``, ``esq_entry``
     - out, in, out
     - 1, 1, 78
     - west, lower (base); south (ECO)
     - 470 ps
   * - ``icm_valid``, ``icm_ready``, ``icm_entry``
     - out, in, out
     - 1, 1, 78
     - west, lower
     - 470 ps

Fabric links, ``clk``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget, func
   * - ``ftx_valid``, ``ftx_ready``, ``ftx_sop``
     - out, in, out
     - 1, 1, 1
     - east, above ``u_rx``
     - 530 ps (ECO 647 ps)
   * - ``ftx_dest``, ``ftx_data``
     - out
     - 7, 256
     - east, above ``u_rx``
     - 530 ps (ECO 647 ps)
   * - ``frx_valid``, ``frx_ready``, ``frx_sop``
     - in, out, in
     - 1, 1, 1
     - east, level with ``u_rx``
     - 530 ps (ECO 647 ps)
   * - ``frx_data``
     - in
     - 256
     - east, level with ``u_rx``
     - 530 ps (ECO 647 ps)

Clocks, resets, ring and scan, all on the north edge:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``rst_n`` asynchronous
     - ``rst_n`` 1,176 ps to its synchronizer, no hold
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - ``ring_rst_n`` asynchronous
     - ``ring_rst_n`` 1,176 ps to its synchronizer, no hold
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - 4 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - 4 ns
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 470 ps (4 ns in shift)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - even chains ``clk``, odd chains ``ring_clk``
     - 470 ps (4 ns in shift)

The block has 771 signal pins: 199 on the west edge, 525 on the east and 47
on the north. The ECO moves 80 of the west pins to the south edge.

Clocks
------

``clk`` runs at 1,176 ps in the functional mode and 10 ns in shift.
``ring_clk`` runs at 10 ns in both, and is asynchronous to ``clk``. The two
meet only in the ring nodes' four-phase handshakes, which the SDC bounds
with ``set_max_delay 1176 -ignore_clock_latency`` both ways and no hold
check. Uncertainty is 35 ps for setup and 8 ps for hold, and every level
derates cells and nets by 5% early and late (10% on the SRAMs, whose views
are typical only).

Both clocks enter at the middle of the north edge, and each has its own
tree inside the block. ``clk`` passes a root clock gate in the top and in
every partition. The chip drives each clock pin as an ordinary input. The
insertion delay below is from the clock pin to the mean arrival at the
top's own registers, and the port skew is the largest distance of a port
register from that mean, against sign-off's limit of 58.8 ps (5% of the
period).

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Value
     - Run
   * - ``clk`` mean register arrival
     - 680.4 ps
     - route-19, closed top
   * - ``clk`` port skew
     - 48.6 ps (0 of 314 port registers over 58.8 ps)
     - route-19, closed top
   * - ``clk`` slew at a register, TT
     - 37.4 ps (limit 60 ps)
     - route-19, closed top
   * - ``ring_clk`` mean register arrival
     - 417.4 ps
     - route-19, closed top
   * - ``clk`` mean arrival at TT and FF
     - not recorded
     -

The hand-off folder carries the mean arrival of both clocks at each corner
for the delivered database (``cce_top_CORNER.clock``, in ps), which
supersedes these figures once it is built.

Inside, each partition's clock pin is driven so that the partition's mean
register arrival meets the top's at the slow corner. For reference, the
partitions' own figures:

.. list-table::
   :header-rows: 1

   * - Partition
     - Mean arrival, ``clk``, SS
     - Port skew, SS
     - Run
   * - ``cce_bank``
     - 464.4 ps
     - 23.4 ps (394 port registers)
     - route-18
   * - ``cce_rx``
     - 453.3 ps
     - 23.5 ps
     - route-19

Port budgets
------------

A budget is the external delay, given to ``set_input_delay -max`` and
``set_output_delay -max``. The minimum delay is 0 on every port. Budgets
count from the mean clock arrival at the top's own registers, not from the
clock pin: the SDC names the register nearest that mean at every corner as
the reference pin of each delay. A chip register that launches into the
block must therefore have its data at the pin no later than the budget
after the clock edge as it arrives at the block's registers, 680.4 ps after
the ``clk`` pin on route-19's closed top.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF in the block's SDC. The top's SDC also sets the kit's 320 ps
transition limit on the whole design. The budgets of the top are the
specification's. The partitions' own budgets at their pins, which the top's
wiring must meet, are derived in the timing constraints note, section
"Partition budgets".

In shift mode every port of the top has 4 ns.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each passes a
two-flop synchronizer in its own domain and then one register, and reaches
every partition as a synchronous reset of equal depth. The flops have no
asynchronous reset, so the clocks must run while a reset pin is low. Each
reset pin must stay low for at least two cycles of its own clock, so that at
least one rising edge samples it clear of the flops' setup and hold window.
The interface specification, section "Resets", gives the edges of each
pin's clock at which its reset takes effect and ends. The testbench judges
the outputs held low from 8 core cycles after ``rst_n`` falls.

Core reset alone (``rst_n``):

- While it lasts, ``gnt_ready``, ``fst_ready``, ``frx_ready``,
  ``ftx_valid``, ``icm_valid`` and ``esq_valid`` are low, and a ring access
  that reaches the core is answered with an error.
- From the first cycle after it, the input stage takes events into its
  per-bank queues while each bank clears its SRAMs (256 cycles). With
  events offered to the four banks in turn, exactly 17 of each type are
  taken before the clear ends. ``gnt_ready`` and ``fst_ready`` fall once
  the input register holds an event whose queue is full.
- ``CONTROL.TX_ENABLE`` is cleared, so no cell leaves until the ring sets
  it. The first cell to each present peer then carries a resync request,
  a resync start and two status words.
- Every source is dropping after it, so the state words of received cells
  are dropped until that source's resync start arrives.

Ring reset alone (``ring_rst_n``):

- It clears the ring nodes and leaves every core register as it was.
  ``ring_out_valid`` is low during it.
- An access that the core had already seen completes once and is not
  repeated, and its response is lost. A new access can start once the
  reset has ended. The testbench starts one 8 ``ring_clk`` cycles after
  the pin rises.

Both resets alone in mid-traffic, with an access right after each, are the
bench runs ``core_reset`` and ``ring_reset``, which pass in sign-off's
bench. The four-state reset check on route-19's final netlists found every
control output known after reset.

Scan
----

The block has 12 chains, from ``scan_in[N]`` to ``scan_out[N]``. Even
chains run on ``clk`` and odd chains on ``ring_clk``. Chains 0 and 1 are
the top's own, 2 and 3 pass through ``u_bank0``, and so on up to 10 and
11 through ``u_rx``. Chains 2 to 11 meet only port buffers at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Run
   * - top's own
     - 0, 1
     - 2,384
     - route-19
   * - each bank
     - 2, 3 (``u_bank0``) to 8, 9 (``u_bank3``)
     - 3,845
     - route-18
   * - ``u_rx``
     - 10, 11
     - 4,057
     - route-19
   * - whole block
     - 0 to 11
     - 21,821
     - route-19

In shift mode ``scan_en`` is held high and both clocks run at 10 ns. Every
scan flop takes its scan input, and every clock gate, whose SE pin is on
``scan_en``, is open. ``scan_en`` must change only while the clocks are
stopped, since no timing check covers its change against a running
clock. Shift through every chain passed in a zero-delay simulation of
route-19's final netlists, and sign-off timed the shift mode at the slow
and fast corners on route-19's closed top.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, whose pins in the LEF
are the M9 straps. The chip feeds them at bumps on those straps: 30 bumps a rail, 50 um apart for each rail, each a
16 um pad over two or three M9 straps of its rail. The positions are
generated from the grid by ``make bumps`` into
``signoff/cce_top.bumps.toml``, which sign-off's drop analysis reads.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, pitch a rail
     - Level
   * - M1, M2
     - rails
     - partitions and top
   * - M3, M5
     - straps, M5 also over every SRAM's M4 supply pins; the partitions'
       supply pins are their M5 straps
     - partitions
   * - M5
     - 0.12 um, 5.4 um, over the top's own rows
     - top
   * - M6
     - 0.288 um, 2.7 um
     - top
   * - M7
     - 0.544 um, 2.7 um
     - top
   * - M8, M9
     - 1.6 um, 6.25 um
     - top

The specification's 3% static drop a rail is shared as 2.5% at the top and
0.5% in each partition, because the drops of the levels add. The analysis
takes the SRAMs at the specification's 4 mW for each 256x64 macro (24 in
the banks) and 5 mW for each 64x256 macro (4 in ``u_rx``), 116 mW in all.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop, VSS
     - Drop, VDD
     - Limit
     - Power
     - Run
   * - top
     - 1.73%
     - 2.01%
     - 2.5%
     - 151.3 mW
     - route-19
   * - ``cce_bank``
     - 0.19%
     - 0.16%
     - 0.5%
     - 30.5 mW
     - route-7
   * - ``cce_rx``
     - 0.18%
     - 0.17%
     - 0.5%
     - 26.5 mW
     - route-10

Standard-cell power with no events and no cells was 11.1% of full load
(4.001 against 35.938 mW, typical corner) on route-19's final netlists,
against the specification's 15%.

ECO revision
------------

The ECO revision differs from the base in these points only:

- The fabric budget (``ftx_*``, ``frx_*``, functional mode) is 647 ps in
  place of 530 ps.
- ``esq_valid``, ``esq_ready`` and ``esq_entry[77:0]`` stand on the south
  edge on M5, below the 7.7 um channel between ``u_bank3`` and ``u_rx``
  (pin centres from 191.388 to 198.828 um in clean-3). Every other pin, the outline
  and the supply layers V7 to M9 are those of the base, as the ECO's
  sign-off checks against the base database.
- The clock tree is frozen, and the partitions are untouched. Clean-3's
  ECO added 10 and moved 86 of the base's 16,064 own cells (0.60%),
  resized 134 (127 of them threshold-voltage swaps that keep their wires)
  and removed 147, the repeaters of the old west route.

In clean-3 the ECO revision passes 30 sign-off checks, with setup
+27.3 ps at SS and hold +1.1 ps at FF. Its frozen check fails the pin
order at ``icm_valid``, whose neighbour on the west edge in the base is
``esq_entry[77]``, so the revision is not signed off.

Hand-off views
--------------

``make handoff`` builds every view of both revisions from the final
databases, which it does not build itself: ``make signoff``, or the
``final-*`` and ``eco-cce_top`` targets, must have made them. A view is
made again only when the digest of its database, GDS, scripts or SDC has
changed, and a target that cannot make a view fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Folder
     - Levels
   * - ``make handoff-base``
     - ``build/handoff/base``
     - ``cce_top``, ``cce_bank``, ``cce_rx``
   * - ``make handoff-eco``
     - ``build/handoff/eco``
     - the ECO's ``cce_top``, and copies of the partitions' base views
   * - ``make handoff-LEVEL``
     - as above
     - one of ``cce_bank``, ``cce_rx``, ``cce_top``, ``cce_top_eco``

Each folder holds, for every level ``NAME``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``NAME.gds``
     - the final GDS; the top's holds the partitions' layouts
   * - ``NAME.lef``
     - abstract LEF, pins and blockages of every occupied layer
   * - ``NAME.v``
     - netlist without fill, taps or decaps; the top's instantiates
       ``cce_bank`` and ``cce_rx``
   * - ``NAME_all_corners.spef``
     - extracted parasitics of the level's own nets
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing model, one corner a session
   * - ``NAME_slow.clock`` and so on
     - mean register arrival of ``clk`` and ``ring_clk`` at that corner, in ps
   * - ``NAME_func_slow.sdc`` to ``NAME_shift_fast.sdc``
     - the level's SDC as sign-off reads it, one file a mode and corner

The ASAP7 extraction rules have one process corner, so a single SPEF
serves the slow, typical and fast corners, as in sign-off. The SDC is
written in the kit's units, ps and fF, with every Tcl variable resolved.
Its port budgets name the register nearest the mean clock arrival as their
reference pin, and that register can differ from corner to corner, so the
SDC comes a mode and a corner, as sign-off reads it. The ECO's functional
SDC has the 647 ps fabric budget.

Read back into OpenSTA, the partitions' netlists, SPEF and SDC give the
setup and hold slack that sign-off reports for them at each corner.

The partitions' views are made once, in the base folder, and copied into
the ECO's, so that each folder holds the whole block. The ECO never
changes a partition: its cell count fails if one changed.

The SRAMs are the kit's abstract models (``fakeram_256x64``,
``fakeram7_64x256``), with LEF and a typical Liberty view but no layout.
They stand in the GDS as empty cells, and their views come from the kit.

Open items
----------

- The ECO revision is not signed off: its frozen pin order fails at
  ``icm_valid`` (clean-3).
- The ECO's 647 ps fabric budget is checked by ``scripts/eco_budget.tcl``,
  since sign-off's ``sdc`` check holds those ports to 530 ps.
- Flat timing of the whole block missed on route-19 (setup -33.8 ps from
  ``scan_in[6]`` into ``u_bank2`` at the slow corner). The flat run counts
  port budgets from the mean over every register of the flattened design,
  83 ps after the top's own mean.
- The bank is 55.1% utilized against 53% (route-18), and the receive
  partition 39.2% against 55% (route-19).
- The top's SDC drives its clock pins with ``BUFx4_ASAP7_75t_R``, as it
  does every input, so the top's timing model counts that driver into its
  clock arcs. The partitions' models leave their clock pins undriven.
- The insertion delay of ``clk`` at the typical and fast corners has not
  been recorded for any top.

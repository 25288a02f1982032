Dovecote-CCE plan
=================

Dovecote-CCE is the credit and flow-status control-cell engine of a VOQ
chassis switch device. It is built in ASAP7 at 850 MHz (1,176 ps) as four
identical bank partitions (``cce_bank``), one receive partition (``cce_rx``)
and a top level (``cce_top``), with 28 SRAM macros. The ports and the
behaviour seen at them are in ``doc/interface.rst``. This note covers the
micro-architecture, the partition boundaries, clocking, floorplan and the
budgets derived from them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Job
   * - top
     - ``cce_event_router``
     - input registers, per-bank event queues, out-of-range drop
   * - top
     - ``cce_packer``
     - round-robin peer choice, cell slots, merged entry bus, CRC, beats
   * - top
     - ``cce_token_bucket``
     - one token every six cycles, up to ``TOKEN_DEPTH``
   * - top
     - ``cce_resync_router``
     - receive-side resync commands to the bank of the named peer
   * - top
     - ``cce_top_regs``
     - ring node 0 registers, refresh timer
   * - all
     - ``cce_ring_node``
     - ring frame forwarding and the four-phase crossing into the core
   * - all
     - ``cce_reset_sync``, ``cce_sync2``, ``cce_clock_gate``
     - wrappers for synchronizers and the ICG cell
   * - bank
     - ``cce_grant_pipe``, ``cce_status_pipe``
     - read-modify-write of one event every two cycles
   * - bank
     - ``cce_sram_slice``
     - the SRAM's pin registers, read register and bypass
   * - bank
     - ``cce_peer_state``
     - dirty vectors, sequence numbers, resync flags, non-empty flags
   * - bank
     - ``cce_bank_reader``
     - word choice, clear and the two bus halves of a cell
   * - rx
     - ``cce_rx_input``
     - beat registers, framing, CRC and format checks
   * - rx
     - ``cce_seq_check``
     - per-source sequence state, resync commands
   * - rx
     - ``cce_rx_buffer``
     - 128-cell burst buffer in four SRAMs
   * - rx
     - ``cce_unpacker``
     - entries onto ``esq_*`` and ``icm_*`` behind skid registers
   * - all
     - ``cce_sram_256x64``, ``cce_sram_64x256``
     - SRAM wrappers

Partition boundaries
--------------------

Every partition port is driven by a flop and every input is registered
inside, except where a row below says otherwise. Clock, reset and scan ports
are common to all partitions:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``core_reset``
     - in
     - 1
     - synchronous reset, active high, registered in the top's clk domain
   * - ``ring_reset``
     - in
     - 1
     - synchronous reset, active high, registered in the top's ring_clk domain
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - chain 0 on clk, chain 1 on ring_clk
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring input, ring_clk
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring output, ring_clk

Bank partition ``cce_bank``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``gnt_valid``, ``gnt_ready``
     - in, out
     - 1
     - grant events from the bank's queue
   * - ``gnt_peer``, ``gnt_flow``
     - in
     - 5, 10
     - local peer (global ``div 4``) and flow
   * - ``fst_valid``, ``fst_ready``
     - in, out
     - 1
     - status events from the bank's queue
   * - ``fst_peer``, ``fst_flow``, ``fst_status``
     - in
     - 5, 10, 1
     - local peer, flow, status
   * - ``device_id``
     - in
     - 7
     - ``DEVICE_ID``, static between writes
   * - ``refresh``
     - in
     - 1
     - one-cycle refresh tick
   * - ``resync_valid``
     - in
     - 1
     - resync command, no backpressure
   * - ``resync_mark``, ``resync_request``
     - in
     - 1, 1
     - mark all status words dirty and set the start flag; set the request flag
   * - ``resync_peer``
     - in
     - 5
     - local peer of the command
   * - ``read_valid``, ``read_peer``
     - in
     - 1, 5
     - the packer's read of one peer
   * - ``nonempty``
     - out
     - P
     - per local peer, registered, low while the SRAMs are cleared
   * - ``bus_valid``, ``bus_sop``, ``bus_data``
     - out
     - 1, 1, 256
     - the cell's two halves; ``bus_data`` is zero when ``bus_valid`` is low

Receive partition ``cce_rx``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``frx_valid``, ``frx_ready``, ``frx_sop``, ``frx_data``
     - in, out, in, in
     - 1, 1, 1, 256
     - fabric receive, straight from the top's pins
   * - ``icm_valid``, ``icm_ready``, ``icm_entry``
     - out, in, out
     - 1, 1, 78
     - received grant words, straight to the top's pins
   * - ``esq_valid``, ``esq_ready``, ``esq_entry``
     - out, in, out
     - 1, 1, 78
     - received status words, straight to the top's pins
   * - ``refresh``
     - in
     - 1
     - one-cycle refresh tick
   * - ``resync_valid``, ``resync_mark``, ``resync_request``, ``resync_peer``
     - out
     - 1, 1, 1, 7
     - resync command for a global peer, at most one a cycle

Packer read timing
------------------

The bank's SRAM ports alternate between read and write slots, counted from
the end of core reset in each bank. A read op is loaded into a slice's pin
registers at an even edge and the SRAM reads at the next, odd, edge. The read
data is registered one edge later, with the bypass from the write that the
SRAM performs at that same edge. The write of an op whose read the SRAM
performed at edge ``e`` is performed at edge ``e + 3``. Each pipe issues one
read every two cycles, so an event takes one read slot and one write slot,
and a packer read takes one read slot of every SRAM (and the write slot of
each grant SRAM for the zero write-back), from both pipes. The bypass covers
every write, the packer's zero write-back included.

A pipe sets a word's dirty bit no earlier than the load of its read op (the
grant pipe) or with its SRAM write (the status pipe, only if the bit
changed). A pipe that set it earlier, while stalled behind a packer read,
would leave a count that no cell carries.

A packer read, counted in edges from ``r``, where the bank registers
``read_valid``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - ``p = r - 1``
     - top: pick register loaded from the round-robin choice
   * - ``r``
     - bank: ``read_valid`` and ``read_peer`` registered
   * - ``r + 1``
     - word choice registered; read op loaded if ``r + 1`` is a read-load edge
   * - ``r + 2``
     - dirty bits, flags and sequence number cleared and advanced; otherwise
       the read op is loaded here
   * - ``r + 3`` or ``r + 4``
     - read data registered; it holds until the next read's data, at
       ``r + 5`` at the earliest
   * - ``r + 5``
     - both halves formed from the read registers; ``bus_sop`` half driven
   * - ``r + 6``
     - second half driven from its hold register
   * - ``r + 6``, ``r + 7``
     - top: merged bus registered; CRC of the first half
   * - ``r + 7``, ``r + 8``
     - top: beat 0 at the pins, beat 1 with the CRC one cycle later

Both halves are taken at ``r + 5``, the one edge at which the read registers
hold the packer's words in either slot phase. The bank therefore emits its
halves at the same cycles after ``read_valid``, and halves from two banks
read two cycles apart never meet on the merged bus. Beat 0 leaves 8 cycles
after the pick register is loaded, 9 counted from the cycle of the choice,
inside the limit of 10.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - ring_clk
     - scan_en
   * - func
     - 1.176 ns
     - 10 ns
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1

Every partition has a root clock gate (``cce_clock_gate``, ``ICGx1_ASAP7_75t_R``
with SE on ``scan_en``) just after its ``clk`` port. Its enable comes from a
wake stage of always-clocked flops that registers the partition's inputs one
cycle ahead of the gated logic. The root gate of the core is enabled while any
input is valid or any unit is busy.

The top synchronizes ``rst_n`` on ``clk`` and ``ring_rst_n`` on ``ring_clk``
with two flops each, and distributes each as a registered synchronous reset
of equal depth to every partition. Flops have a synchronous reset or none.

The clock trees are built by the flow and then reworked before timing
repair. A clock gate with at most 12 registers drives them itself, without
a tree of its own, and is sized up to ``ICGx5_ASAP7_75t_R`` for the clock
slew limit of 60 ps. The gates of port registers keep their trees, since
those registers are held near the mean arrival. Port registers include the
first and last register of every scan chain, which stand on timed paths to
the scan ports in the functional mode, and registers that launch into an
SRAM. Each SRAM takes its clock from the tree net ahead of its
input registers' clock gate, through a buffer beside its clock pin, so it is
clocked a little before them and its inputs need few hold buffers. Clock
gates whose registers arrive late on the always-on clock's delay chains are
moved up the chain, and the gates of registers that take an input port are
moved until those registers are clocked just ahead of the mean.

At the top, each partition's ``clk`` pin is driven so that the
partition's mean register arrival meets the top's mean at the slow corner.
The tree builder would balance the pin against the partition's latest
register instead. Each partition's views therefore come with its mean
arrival, and after the tree the pin takes its clock from the ungated trunk
net that gives the nearest arrival, through buffers in the spine and one
beside the pin. The receive partition's fabric inputs come from the top's ports through
their port buffers alone, with no top register to share the clock's error,
so its pin is taken 30 ps ahead of that target and those nets take no
buffer beyond the port buffer in the east strip.

At the top the tree builder puts its branch points over the banks, and
each branch buffer is moved to the nearest channel, from where it can drive
leaves across a bank. Right after the tree, every group of a tree net's
loads (grouped by channel) whose middle lies more than 40 um from its
driver gets a repeater at the pin of the load nearest that middle, before
any gate is balanced.

The tree builder also balances the top's own registers against the
partitions' latest registers rather than the top's mean: the ungated
registers came about 170 ps after the mean, and the root gate's enable,
launched from them, missed setup. Before the partition pins are set, every
clock gate and every tree buffer roots a subtree, taken from the root down.
A subtree whose registers come more than 25 ps after the mean takes its
clock from further up its chain, and one whose registers come more than
25 ps before it takes delay buffers. A leaf buffer takes delay buffers but
never climbs. A subtree with port registers aims 15 ps ahead of the mean and
takes a delay buffer once it comes 25 ps before it, because the port skew
limit is 58.8 ps and the tree stage's estimate misses the routed arrivals
by up to about 38 ps. A move that does not
bring its own registers at least half the expected saving earlier is taken
back, because the new net's load slows every other subtree on it. After
these rounds the repeater step runs again for ``clk``, and the rounds once
more, with the repeaters as roots.

The top's tree stage estimates clock wires at 26 ohm/um and 0.17 fF/um.
On route-12's tree this read the top's registers 0.7 ps off the slow
corner's extraction on average, with a standard deviation of 15.5 ps; 30
ohm/um had read them 18.4 ps late. The M5 values that the partitions use
read the top's registers 59 ps early on average and up to 133 ps early on
the longest branches. Since the error of a single subtree can still reach
about 40 ps, the closure stage on the routed top trims the extracted tree:
a register left on a trunk net joins the nearest leaf net, a late port
register's branch takes its clock from the nearest pin higher in its tree
(within 60 um) whose arrival brings it within the limit, or else one
buffer higher up its chain, and an early one takes a delay buffer, each
planned at the slow corner within 10 ps of the port skew limit
(``flow/common/clock_trim.tcl``).

Before the tree, the top's register scan enable nets of more than 32 loads
are halved across their longer side until each part holds 24 loads at
most, and each part takes a BUFx6f at its middle: routed nets of over 100
loads from one BUFx24 had reached 358 ps of slew against 320, at every
corner. The top's repair after the global route works to 65% of the slew
limit and a 20 ps hold margin.

In the receive partition the sequence table's small gates drive registers
spread over up to 30 by 76 um. Each is split before the tree into one copy
for each group of its registers within 30 um, placed at the group's middle,
and the root gate's enable path is copied for the enable alone, so that the
hold buffers on the reset trunk do not lie on it. The copies' scan enables
take a buffer for each 20 um square that holds two or more of them, and a
scan enable net of more than 40 registers takes a buffer for each square of
eight or more. These gates and buffers are moved clear of the M5 supply
straps' via columns, whose M3 and M4 pads leave no track out of a pin
beneath them, and every other cell goes back to its position from before
the tree once the tree is built.

Scan uses ``SDFHx1`` flops, swapped at the floorplan and stitched in
placement order at global placement. Once the clock tree is built, each
chain is stitched again with the flops of one clock leaf together, because
a shift path between two leaves has no logic to absorb their skew. Each
level has one chain on ``clk`` and one on ``ring_clk``. Top scan ports are
``scan_in[11:0]`` and ``scan_out[11:0]``: chains 0 and 1 are the top's own,
2 and 3 ``u_bank0``, up to 10 and 11 for ``u_rx``.

Throughput and latency
----------------------

- Events. Each bank pipe reads in one slot and writes three edges later, so
  it applies one event every two cycles. The input stage takes one event of
  each type a cycle, so four banks absorb events spread over them at the
  input rate, and one bank alone at one every two cycles. A packer read takes
  one slot from both pipes of its bank, about one slot in 24 at the average
  cell rate, and the four-entry queues absorb it.
- Cells. The token bucket sets the average at one cell every six cycles, the
  fabric's control-cell budget. Two beats a cell set the peak at one every two
  cycles. From pick to the transfer of beat 1 a cell holds a slot for about
  11 cycles, so two slots sustain one cell every 5.5 cycles, just above the
  bucket's rate.
- Pick to first beat. The table in "Packer read timing" gives beat 0 in
  cycle 9 after the choice, one cycle inside the limit of 10.
- Receive. A cell holds at most two status words (SRAMs 0 and 1) and four
  grant words (SRAMs 2 to 5). The two outputs run in parallel, so a cell
  drains in four cycles, inside the six-cycle average.

Sizes
-----

With ``PEERS_PER_BANK`` = 32, a bank's SRAMs hold 32 peers x 8 words at
addresses ``8q + (w mod 8)``, which fills the 256 words exactly. Per peer the
bank keeps 48 dirty bits, a 12-bit sequence number and two flags in flops,
1,984 flops for 32 peers. The receive partition keeps a 12-bit expected
number and a dropping flag for each of the 128 sources, 1,664 flops.

Floorplan
---------

.. code-block:: none

                    north: clocks, resets, ring, scan
   +----+----------------+----+----------------+----+------------+
   | TW |  u_bank0  R0   | S  |  u_bank1  MY   |    |  packer    |  east: ftx_*
   |    |  pins east     | P  |  pins west     |    |            |
   |    +----------------+ I  +----------------+    +------------+
   |    |  u_bank2  MX   | N  |  u_bank3  R180 |    |  u_rx      |
   |    |                | E  |                |    |            |  east: frx_*
   +----+----------------+----+----------------+----+------------+
   west: gnt_*, fst_* upper; icm_*, esq_* lower     south: free for the ECO

- The banks face a central spine channel of 12 um with all their signal
  pins, so each bank is the same distance from the arbiter. Events cross
  from the west strip over ``u_bank0`` and ``u_bank2`` on M6 and M7, and the
  merged entry bus crosses ``u_bank1`` and ``u_bank3`` to the packer.
- A bank is 83.16 x 126.36 um. Its six SRAMs (16.72 x 42 um each,
  4,213 um²) cannot be crossed sideways, since only M5, which runs north and
  south, is free over them. The four grant SRAMs fill the north edge as two
  facing pairs, each pair's pins in a 7.3 um channel that opens into a logic
  band across the middle, and the two status SRAMs stand in the south
  corners facing inward. No logic is cut off from the band by an SRAM: the
  grant channels and the space between the status SRAMs open straight into
  it. Every pin is on the east edge within the
  band. The 5,945 um² outside the SRAMs take about 3,150 um² of cells at 53%.
- ``u_rx`` is 104.76 x 143.64 um. Its four SRAMs (33.25 x 46.8 um each)
  stand as two facing pairs, one on the north edge and one, flipped, on the
  south edge, each across a 36.5 um channel that opens into the logic band
  across the middle. A pair holds one half of every cell (``u_sram0`` with ``u_sram2``,
  ``u_sram1`` with ``u_sram3``), so the SRAMs that share write data and meet
  in the read select face each other. The pins stand on the band, fabric
  cells on the east edge and received words on the west, status words
  lowest. The south edge has no pin. The read pins of both SRAMs of a pair
  stand at the same heights, one on every M4 track over 12.2 um, so each
  bit's read select and read data register are set halfway across the
  channel on the bit's own row, and a 7 um lane beside each SRAM's data
  pins is kept free of other cells during global placement, for the pins'
  escapes (``runs/route_4.rst``). The band between the pairs' keep-outs
  is 47.2 um tall. At 126.36 um tall (a 29.9 um band) the sequence table
  packed beside the west SRAMs and the detailed route did not converge;
  the band is 64 rows taller and the placement density 0.52
  (``runs/route_6.rst``). The 8,823 um² outside the SRAMs hold about
  3,100 um² of cells (35%), below the 55% target: at 96.12 um wide (a 28 um
  channel) the channel mouths, where both pairs' buses turn into the band,
  overflowed after the clock tree (``runs/route_2.rst``), and 55% would
  need an outline about 113 um tall.
- The die is 309.10 x 257.04 um (1.20:1): an 11.9 um west strip, two banks
  and the 12 um spine, a channel, the 105 um east column and a 4.32 um
  strip of rows along the east edge across, and two banks up. The strip
  holds the fabric receive ports' buffers beside ``u_rx``, and the channel
  between ``u_bank3`` and ``u_rx`` is 7.7 um. The packer's rows above
  ``u_rx`` are 109 um tall.
- Partitions route on M1 to M5 and bring their supplies out on M5. The top
  routes signals on M1 to M7, and M8 and M9 carry power.
- These outlines replace the plan's first estimates (banks 85 x 112 um,
  ``u_rx`` 80 x 140 um with its logic along the south edge), which did not
  route: ``runs/trial_placement.rst`` and ``runs/floorplan_redraw.rst`` give
  the runs, and ``doc/design_review.rst`` the review of the change (F1, F2).

Power
-----

The SRAMs are taken at 4 mW (256x64) and 5 mW (64x256), 116 mW in all, about
1.5 W/mm² over the die before any standard cell. Each partition has M1 and M2
rails and M3 and M5 straps, with M5 straps over every SRAM's M4 supply pins.
An SRAM channel of 2 to 12 um whose rows miss the M5 straps of one net gets
one more M5 pair on its centre line.
The top adds M6 and M7 straps and an M8/M9 mesh, fed at bumps 50 um apart for
each rail, given as pad outlines on the M9 straps. The 3% static drop limit
is shared as 2.5% at the top and 0.5% in each partition, because the drops of
the levels add.

The top's drop analysis takes a partition as one current drawn at the middle
of each of its M5 pin straps, so the top's grid must carry a bank's current
(about 44 mA a rail at the typical corner's 0.7 V) away from one line across
the bank. We size the top's grid for that case:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, pitch a rail
     - Tracks taken
   * - M6
     - 0.288 um, 2.7 um
     - 36%
   * - M7
     - 0.544 um, 2.7 um
     - 52%
   * - M8, M9
     - 1.6 um, 6.25 um
     - 51%

Over a bank, M6 is the top's only horizontal signal layer and carries the
buses to the packer, so it keeps about two thirds of its tracks. Few signals
cross a bank on M7, which takes more of the current. A bump's 16 um pad
covers two or three M9 straps of its rail, and feeds them all. In a model of
the top's floorplan with 31 mW a bank and 28 mW for ``u_rx`` (OpenROAD's
analyzer, no top cells), the worst drop is 1.7% on VSS and 2.0% on VDD, at
the banks' middle. The earlier grid (M6 at 5.4 um, M7 at 10.8 um, one M8
and M9 strap a rail every 25 and 50 um) gave 9.2% and 6.7% at 35 mW a bank,
and its VSS straps on M8 passed under no VSS bump.

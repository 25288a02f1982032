Dovecote-CCE verification
=========================

The top-level testbench (``tb/cce_tb.sv`` with ``tb/cce_tb_pkg.sv``) drives
``cce_top`` only at its ports and judges it only there, against the interface
specification. It was written from the specification and the design review,
without the RTL. The Python model ``model/cce_ref.py`` is a second,
independent reading of the same specification: it checks itself with
``python3 model/cce_ref.py --selftest`` and writes the replayed case in
``tests/cases`` with ``python3 model/cce_ref.py --generate tests/cases``.

Bench structure
---------------

The bench samples and drives every core port on the falling edge of ``clk``,
so gated clocks inside the design cannot race it. ``clk`` runs at the period
given by ``+period_ns`` and ``ring_clk`` at 10 ns from an offset that no core
edge meets. ``scan_en`` and ``scan_in`` are held at zero. Outputs are judged
only after the first reset has acted, and every variable is set at time zero,
so the runs also hold for netlists that start from random state.

We keep a model of what the design must hold, updated at each accepted
event and each observed cell:

- per flow, the status bit and the grants given and not yet delivered;
- per peer, the dirty words, the resync-request and resync-start flags that a
  reset, a gap or a received request owes, the transmit sequence number and
  the status words a received request asks for;
- per source, the receive sequence state, and the exact esq and icm entries
  that each accepted cell must give, in order.

Every transmitted cell is decoded and checked: CRC (bits 511:32, MSB first,
from ``0xFFFFFFFF``), sequence number per destination, destination present
and the transmit enable set, source equal to ``DEVICE_ID`` in every entry,
control entries first and request before start, state words in SRAM order,
empty slots last and never in entry 0, no word index from 48 to 124. A status
word must equal a value that the word held since its previous send; a grant
count may not exceed the grants given to that flow and not yet delivered. A
resync request or start needs a cause (reset, gap, received request, or a
refresh tick while the source is dropping). The rate is held to the token
bucket: any run of cells at the pins fits ``TOKEN_DEPTH`` + 3 + one per six
cycles, which allows for the two cell slots. A beat must stay valid and
unchanged until taken; the same holds for esq and icm entries.

In quiescent phases the bench also predicts each cell exactly from its model
(control flags, the word choice from sequence bits 2:0, data, CRC) and, where
the last choice is known, the round-robin order.

After each drain the bench checks that no word was lost: no dirty word and no
owed resync entry remains for a present peer, each status word's last sent
value equals its final value, and ``SATURATED`` of each bank equals the
grants given less those delivered (for an absent peer, the grants beyond the
three a count holds). The receive counters and ``GNT_DROPS``/``FST_DROPS``
are read and compared with the model.

Runs
----

Each run is one ``+test=NAME`` entry of the bench in ``designs/cce_top.json``.
An entry can name several tests, separated by commas, which run in turn,
each from a power-on reset. The sign-off takes at most 12 entries, so
``resync_sweep`` runs after ``resync_load`` and ``refresh_restart`` after
``absent_refresh``.
The findings are those of the design review table. Runs that cover a
counterexample of the bank pipeline model are listed in the protocol models
note, section "Counterexamples and fixes".

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Findings
   * - ``workload``
     - 24 present peers spread over the banks with 32 active flows each, a
       grant and a status event offered every cycle, received cells at one
       every six cycles on average,
       ``ftx_ready`` high; then received cells back to back; then 3,000 idle
       cycles
     - ``FIGURE event_interval_cycles`` (at most 2), ``cell_interval_cycles``
       (6.0 to 6.1), ``rx_cell_interval_cycles`` (at most 6, from the 300th to
       the 450th cell at full offered load), ``saturated_grants`` against the
       bench's own count; the load and idle windows for the power scripts
     - R1, R13
   * - ``core_reset``
     - core reset alone in mid-traffic with random stalls; an event, a
       received cell with a resync start and a ring write waiting as it ends
     - ports held off during reset, ring errors during reset, exactly 17
       events of each type taken during the SRAM clear (four queues of four
       and the input register), a cell numbered 0 without a resync start
       dropped, register reset values and no replayed ring write, no cell
       before ``TX_ENABLE``; then every peer present with every grant word
       dirty, and every cell exact (request, start, state, new
       ``DEVICE_ID``, round-robin order from peer 0); then a second core
       reset in mid-traffic with ``PRESENT`` written as it ends and
       ``TX_ENABLE`` right after, and the first cells exact (request, start,
       status words ``s`` and ``8+s``, zero data, so no word left from
       before the SRAM clear). The bench's model forgets the sequence
       numbers at a core reset, so numbering across a reset is not checked
     - R5, R9
   * - ``ring_reset``
     - ring reset alone at twelve points of a ``REFRESH_INTERVAL`` write, an
       access right after each, traffic running
     - the register holds the old or new value (new if answered), a later
       write is not undone, ``DEVICE_ID`` and ``CONTROL`` unchanged, no
       response appears after the reset
     - R9
   * - ``backpressure``
     - random and long stalls on ``ftx_ready`` (including between beats),
       ``esq_ready`` and ``icm_ready`` under full load; then outputs stalled
       and cells offered every two cycles
     - no word lost after the drain; the burst taken at one cell every two
       cycles, 128 to 132 cells taken before ``frx_ready`` falls,
       ``BUFFER_LEVEL`` 128, every entry then delivered in order
     - R4, R12
   * - ``errors``
     - bad CRC, lone second beat, cut first beat, word index 48 to 124, a
       gap, a lost resync request and a lost resync start with
       ``REFRESH_INTERVAL`` = 1, a resync start in entry 4, the highest
       source IDs, every source in turn, ring errors on every node, 260 bad
       cells
     - counters (saturating at 255), requests repeated at the refresh tick,
       a source that never answers asked at every tick, out-of-range sources
       dropped (or, at P = 32, source 127 taken)
     - R3, R10
   * - ``restart``
     - a remote restarts mid-traffic with a request and a start at number 0;
       then the remote is reset twice, and its first cell after the second
       reset has a bad CRC
     - words kept, ``GAPS`` unchanged, a resync start and then all 16 status
       words sent to it; after the lost cell ``CRC_DROPS`` and ``GAPS`` one
       higher, a resync request to the remote, and each of its status words
       last seen on ``esq`` equal to the remote's value once it answers
     - R3, M1
   * - ``resync_load``
     - grants and status events for one peer at its bank's full rate, resync
       requests from it in and out of sequence; then all 128 peers present
       and served in groups of 16, each given a gap and then the remote's
       request and start
     - a start reaches it within 60 cycles, with the request when both are
       due, no word is lost, and the bank takes at most one event of each
       type every two cycles; for every peer, after its gap the next cell
       carries a request and no start, after the remote's request a start
       and its status words, with per-destination numbers in sequence and
       the word index of every slot exact
     - R2
   * - ``resync_sweep``
     - peer 77 alone present and kept dirty by status events, so a cell to
       it is chosen every six cycles; 18 resync requests from it, each
       arriving at a later cycle of the pick cycle than the one before
     - every status word leaves in the resync start cell or after it, each
       of the six arrival phases met at least twice, and the model owes no
       word afterwards
     - cell contents rule
   * - ``hot_words``
     - two grant words and two status words of one SRAM kept dirty; exact
       rounds with both slots held
     - exact cells and round-robin order, no cell for a status event that
       changes no bit, both words sent often, grants all accounted for
     - R7, R4
   * - ``pipeline_edges``
     - both cell slots held by waiting cells, then one grant offered at each
       cycle from 6 before to 7 after the rise of ``ftx_ready`` that lets the
       next peer be read, to a clean word or to the word being read, with the
       rise at both cycle parities; then a changed word in all six SRAMs of
       the peer and events for 20 other peers of its bank in the slots
       around its read
     - every grant arrives in a cell and none is counted twice, the offsets
       straddle the read in both slot phases, beat 0 a fixed time after the
       rise; every cell exact while the pipes are busy after the read
     - bank model counterexamples
   * - ``latency``
     - saturation before the enable, single events to idle peers, a freed
       slot after a stall, ``TOKEN_DEPTH`` 1 and 0, ``TX_ENABLE`` cleared
       and set again under load
     - exact cells, ``SATURATED`` = 4 after seven grants to one flow,
       ``FIGURE event_to_beat_cycles`` (at most 24),
       ``release_to_beat_cycles`` (at most 12), one cell every six cycles at
       depth 1, no cell once the chosen ones have left with the enable
       cleared
     - R1, R8, R13
   * - ``absent_refresh``
     - events, gaps and requests for absent peers under full load; then
       ``REFRESH_INTERVAL`` = 1 in an idle device; then one absent peer made
       present
     - no cell to an absent peer, present peers still get one cell every six
       cycles, ``SATURATED`` stops at 255, refresh cells carry status word 0
       alone about 1,024 cycles apart, the new peer then gets all it held
     - R1
   * - ``refresh_restart``
     - one present peer and no traffic; ``REFRESH_INTERVAL`` written 0 and
       then 1 at eight phases of the 1,024-cycle grid that starts at core
       reset
     - the first cell with status word 0 leaves 1,025 to 1,180 cycles after
       the write's frame (the write is performed inside the ring's crossing,
       and the cell within 12 cycles of the tick), and at the same distance
       within one cycle in every trial
     - refresh rule
   * - ``replay``
     - the received stream of ``tests/cases/rx_replay_beats.hex``
     - esq and icm entries, counters, and the peers asked for a request or a
       start, all exactly as the Python model gives them
     - R3, R10

R6 and R11 are physical and are covered by the floorplan, power-grid and IR
runs, not by the bench.

Reading of the specification
----------------------------

Where the interface specification leaves a value open, the bench reads it as
follows.

- Core reset keeps the transmit sequence numbers, and they are undefined
  after power-up, so the first cell to each peer after a reset sets the
  number the bench expects next. Its words then follow the word-choice rule
  from that number's bits 2:0: the first cell holds status words ``s`` and
  ``8 + s``, which are words 0 and 8 only when ``s`` is 0.
- The specification bounds the choice of a peer to its beat 0 at 10 cycles
  but not the time from an event to the choice. The bench allows 14 cycles
  for the event to reach the non-empty flags, so 24 from event to beat 0.
  From the beat 1 that frees a slot, the next beat 0 must follow within 12
  cycles; two slots at one cell every six cycles need that.
- A received resync request must be answered within 60 cycles when the peer
  is kept busy.
- With the outputs stalled, the buffer SRAMs fill (``BUFFER_LEVEL`` 128).
  The bench's cells each carry one status and one grant word, so the cells
  outside the count (being read, being unpacked and waiting at the outputs)
  bring the cells taken to between 128 and 132. Cells of one kind of word
  alone can leave up to six outside, which this bound does not cover.
- Outputs are judged held low from 8 cycles after ``rst_n`` falls, and a
  ring access starts 8 ``ring_clk`` cycles after ``ring_rst_n`` rises.
- With events offered to the four banks in turn from the first cycle after a
  core reset, exactly 17 of each type are taken before the SRAM clear ends:
  four queues of four and the input register.
- Received cells carry the same source in every entry; only entry 0's is
  read.
- With both cell slots held by cells waiting at the pins, a peer is chosen
  a fixed number of cycles after the beat 1 that frees a slot, and the
  plan's read timing is fixed from that choice. The bench therefore places
  events relative to the rise of ``ftx_ready`` and judges from the cells
  where the read fell, without looking inside the design.

Layout checks
-------------

``scripts/check_floorplan.py`` holds a level's placed or routed database and
its flow settings to the floorplan and scan targets that ``signoff`` does not
measure. It starts ``openroad -python`` itself. CI runs the self-test and the
check of the bank's placement.

.. code-block:: none

   scripts/check_floorplan.py cce_bank build/cce_bank/placed.odb
   scripts/check_floorplan.py --final cce_top build/cce_top/final.odb
   scripts/check_floorplan.py --self-test

Each check prints PASS or FAIL with its figure or its faults, and the last
line is ``FLOORPLAN PASS`` or ``FLOORPLAN FAIL``. A database that cannot be
read fails, and so does a check that stops on an error.

.. list-table::
   :header-rows: 1

   * - Check
     - Levels
     - Rule
   * - utilization
     - bank, rx
     - Standard-cell area, taps and buffers in and fill and decap out, over
       the core less the SRAM outlines: 53% in the bank and 55% in rx. A
       placed database may stand 6 points below the target and 1 above it,
       because the clock tree and hold repair add cells later. With
       ``--final`` it must be within 1 point.
   * - keep-outs
     - all
     - Every SRAM or partition has a halo, and no row or placed cell enters it.
   * - pin sides
     - all
     - Bank: every pin on the east (spine) edge. rx: ``frx_*`` east and the
       rest west, each pin inside the band between the keep-outs of the SRAM
       rows, and on the west edge ``esq_*`` lowest, then ``icm_*``, then the
       rest. Top: ``ftx_*`` in the upper half of the east edge, ``frx_*`` in
       the lower half, ``gnt_*`` and ``fst_*`` in the upper half of the west
       edge, ``icm_*`` and ``esq_*`` in the lower half, and ring, clocks,
       resets and scan on the north edge. A port that the targets do not
       name fails, and every pin must touch the die edge.
   * - macro orientation
     - bank, rx
     - From west to east, the SRAMs of each row have their pins on the east,
       west and east sides (bank) or the east and west sides (rx), so the
       grant SRAMs and the rx pairs face each other. The read data pins of
       every SRAM are at its edge nearest the band, and its pins face at
       least 5 um of core.
   * - macro rows
     - bank, rx
     - Three SRAMs (bank) or two (rx) along each of the north and south core
       edges, within 0.1 um. The bank's rows start at the west core edge and
       leave a spine column of at least 18 um, wider than the 15 um strip
       that overflowed in the first trial placement. The rx rows reach both
       side edges. The band between the rows' keep-outs is at least 27 um in
       the bank, where the 556 wires of the grant SRAMs turn toward the spine
       on M4 tracks of 0.048 um, and 25 um in rx, where the 259 fabric pins
       stand at 0.096 um.
   * - grant channels
     - bank
     - The channel between the grant SRAMs of each row, from the SRAMs to the
       core edge, lies inside a hard placement blockage and holds no cell
       other than taps, fill and decap.
   * - partition orientation
     - top
     - Every bank has its pins toward the spine and its bus pins in the half
       nearest the die's middle. ``u_rx`` has ``frx_*`` on its east side and
       ``esq_*`` and ``icm_*`` on its west side.
   * - channels
     - top
     - From every side of every partition, the free core across to the next
       partition or to the core edge is at most 12 um, in x and in y. The
       packer's area, the east column above ``u_rx``, is logic and not a
       channel.
   * - outline
     - top
     - Die width over height from 1.15 to 1.25.
   * - scan chains
     - all
     - Each chain of ``SCAN_CHAIN_CLOCKS`` runs from its ``scan_in`` to its
       ``scan_out`` through scan flops of its own clock, with no plain flop
       left and no chain that branches, loops or ends on a synchronizer's
       first stage. At the top, chains 2 to 11 run through buffers only to
       and from ``u_bank0`` to ``u_bank3`` and ``u_rx``.
   * - routing layers
     - all
     - ``MAX_ROUTING_LAYER`` and every pin up to M5 in a partition and M7 at
       the top, with supplies up to M5 and M9.
   * - slvt share
     - all
     - Cells whose master contains ``_ASAP7_75t_SL`` are at most 35% of the
       standard cells. Taps, fill and decap have no threshold choice and are
       not counted.

The self-test reads the DEF cases ``tests/cases/cce_*.def`` with stand-in
partition views in ``tests/cases/floorplan_partitions.lef``, all written by
``python3 tests/cases/floorplan_cases.py``. Each case breaks one or a few
rules. The check must report every fault that the case lists and pass the
rules that it keeps, and the test also fails when some check of a level
fails in no case. The cases are far too small to reach the utilization
targets, so only a real database shows that check passing.

Gate-level checks
-----------------

Two checks of our own run on netlists in Icarus Verilog with the kit's cell
models: a scan shift through every chain, and a four-state simulation of the
reset in which no control output may be unknown. Each level's netlist is
written from its database by OpenROAD, or read as synthesis wrote it.

Cell models
~~~~~~~~~~~

The kit has Verilog models for its RVT cells only. The LVT and SLVT cells
have the same functions, so every cell is simulated with its RVT model, read
from the kit's folder at run time. The models have no delays. A flop behind a
clock gate or a clock buffer then sees its edge one simulation step after a
flop on the root net, and in a shift it would take its neighbour's new value.
Each flop is therefore wrapped with a 20 ps clock-to-output delay
(``tb/gate/flop_delay.v``). The 256x64 SRAM has a model of its own
(``tb/gate/fakeram_256x64.sv``) because the kit's model ORs writes into the
word and its timing block does not parse in Icarus. The 64x256 SRAM uses the
testbench's model. Tap, filler and decap cells are left out.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` first counts the scan flops of each clock domain.
Each flop's clock pin is traced back through buffers and the CLK pins of
clock gates to a port, and every flop must reach a chained clock. Each
``scan_in`` port is followed through buffers to the first flop or block pin
that it reaches, which gives the chain's domain and its expected length. The
chains together must hold every scan flop of the design.

The simulation holds ``scan_en`` high, gives every clock port the 100 MHz
shift clock and drives each ``scan_in`` with 8 zeros, 64 pseudo-random bits
(a different pattern for each chain) and zeros after that. SDFH flops have
only QN, so a chain of N flops returns its input N cycles later, inverted
when N is odd. The shifted length is the delay at which the pattern comes out
whole with that inversion, every later bit known and matching. It must equal
the flop count. A chain that is cut anywhere gives unknown or constant bits
instead, and the pattern is not seen.

At the top, chains 0 and 1 are the top's own, and chains 2 to 11 run from the
top's ports through port buffers to the scan ports of ``u_bank0`` to
``u_rx`` (the plan, Clocks, resets and test). The top's stitching ends at the
block ports, and so does its check: each block is replaced by one shift
register a chain, of the length and clock found in the block's netlist, and
the blocks' own runs shift their real chains. With ``--flat`` the blocks'
netlists are simulated inside the top instead. That run passed on the placed
databases too, but takes 7 minutes against under one.

Results on the placed databases of trial 1:

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Domain
     - Flops
     - Shifted
     - Result
   * - ``cce_bank``
     - 0, 1
     - clk, ring_clk
     - 3,743, 54
     - 3,743, 54
     - pass (60 s)
   * - ``cce_rx``
     - 0, 1
     - clk, ring_clk
     - 4,010, 47
     - 4,010, 47
     - pass (67 s)
   * - ``cce_top``
     - 0, 1
     - clk, ring_clk
     - 2,197, 67
     - 2,197, 67
     - pass (34 s)
   * - ``cce_top``
     - 2 to 9
     - ``u_bank0`` to ``u_bank3``, clk and ring_clk
     - 3,743 and 54 each
     - 3,743 and 54 each
     - pass
   * - ``cce_top``
     - 10, 11
     - ``u_rx``, clk and ring_clk
     - 4,010, 47
     - 4,010, 47
     - pass

The 12 chains of the device hold 21,509 flops. The self-test
(``--self-test``) leaves the SI pin of the middle flop of the level's first
chain open, bypasses the middle flop of its second chain, and at the top
ties one block chain low at the block's pin. It passes only when the
first and the tied chain lose the pattern and the second comes out exactly
one flop short. On the bank, chain 0 lost the pattern and chain 1 shifted 53
of its 54 flops. On the top, chains 0 and 2 lost the pattern and chain 1
shifted 66 of 67.

Reset
~~~~~

``scripts/reset_sim.py`` simulates the netlists, not the RTL. In RTL
simulation an unknown ``if`` condition takes the else branch, so an unknown
enable or state can vanish where the gates would carry it on. In the netlist,
flops without reset start unknown and every gate passes unknowns on as the
kit's models do. Icarus would also have to drop the RTL's concurrent
assertions. The top's synthesized netlist holds the blocks as black
boxes, so the blocks' netlists are read with it and the whole device is
simulated, about 109,000 cells in under 1.5 minutes.

The harness (``tb/gate/reset_tb.sv``) runs ``clk`` at 1.176 ns and
``ring_clk`` at 10 ns from 333 ps, so that no edges of the two meet. Both
reset pins are low from power-up. ``rst_n`` rises 32 core cycles later and
``ring_rst_n`` 8 ring cycles later, each away from an edge of its clock. The
other inputs are idle from the start:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Value
   * - ``gnt_valid``, ``fst_valid``, ``frx_valid``, ``ring_in_valid``, ``scan_en``
     - 0
   * - ``ftx_ready``, ``icm_ready``, ``esq_ready``
     - 1
   * - payloads, ``frx_sop``, ``ring_in_data``, ``scan_in``
     - 0

From 8 cycles of its own clock after its reset pin falls, the delay that the
testbench also allows, until 600 core cycles after both pins have risen
(past the SRAM clear and about 60 ring cycles), every output below must be 0
or 1 at each falling core edge. The ports that the interface specification
(Resets) holds low during a reset must also be low while that reset lasts.

.. list-table::
   :header-rows: 1

   * - Output
     - Known
     - Low in reset
   * - ``gnt_ready``, ``fst_ready``, ``frx_ready``, ``ftx_valid``, ``icm_valid``, ``esq_valid``
     - yes
     - core
   * - ``ftx_sop``
     - yes
     - no
   * - ``ring_out_valid``
     - yes
     - ring

The data outputs are only reported. ``ftx_dest``, ``ftx_data``,
``icm_entry`` and ``esq_entry`` carry unknown bits throughout, which is
allowed since they are read only with their valid (for ``ftx_data`` see
Protocol models, Core reset restarts the transmit numbers). ``ring_out_data``
is known. ``scan_out`` is known in the synthesized netlists and unknown in
the placed ones, where it is the output of a data flop.

The check passed on the synthesized netlists (54 s) and on the placed
databases of trial 1 (84 s). Its self-test (``--self-test``) traces
``ftx_valid`` back to its flop (``ftx_valid_reg`` in the top) and leaves that
flop's D pin open. The run then reported ``ftx_valid`` unknown from core
cycle 9 and failed, as it must.

Commands
~~~~~~~~

Each command takes netlists (``.v``) or databases (``.odb``), the top's
blocks included, and writes its run folder under ``build/gate``:

.. code-block:: none

   scripts/scan_shift.py build/cce_bank/final.odb
   scripts/scan_shift.py build/cce_rx/final.odb
   scripts/scan_shift.py build/cce_top/final.odb build/cce_bank/final.odb build/cce_rx/final.odb
   scripts/scan_shift.py --self-test build/cce_bank/final.odb
   scripts/reset_sim.py build/cce_top/synth.v build/cce_bank/synth.v build/cce_rx/synth.v
   scripts/reset_sim.py build/cce_top/final.odb build/cce_bank/final.odb build/cce_rx/final.odb
   scripts/reset_sim.py --self-test build/cce_top/synth.v build/cce_bank/synth.v build/cce_rx/synth.v

The last line of each is ``PASS`` or ``FAIL``, and a failure exits with 1.
A run that cannot read a netlist, finds a cell without a model or gets no
result from the simulator fails too.

Limits
~~~~~~

- Both simulations are zero-delay. Shift timing, hold at the shift clock and
  the ``scan_en`` tree are left to the sign-off's shift mode.
- Only shift is simulated. Capture is not, and the clock gates' SE pins are
  covered only in that gated flops must shift for their chain to pass.
- The shift run gives both clocks the same edges.
- Chains are checked by length, not by member. A chain that held one flop of
  the other domain in place of one of its own would still pass.
- The top's default run takes the blocks' chains from their netlists, so the
  blocks' runs must be made on the same databases.
- The reset run covers one reset of both domains from power-up with idle
  inputs. A reset of one domain alone, in traffic, is the testbench's.
- The kit's gate models pass unknowns on pessimistically where paths
  reconverge, so a reported unknown needs a look at its cone before it is
  taken as a design fault. None has been reported so far.

Flat timing
-----------

Each level is signed off on its own, and the top sees the partitions only
through their Liberty views. ``scripts/flat_timing.tcl`` times the device
flat instead: the top's netlist with the netlists of ``cce_bank`` and
``cce_rx`` linked under it, the top's SPEF, and each partition's SPEF read
once for every copy under that copy's path (``read_spef -path u_bank0`` to
``u_bank3``, ``-path u_rx``). The copies are found by querying the top for
instances of the partition modules. The top's SDC is read as sign-off reads
it, with ``SIGNOFF_MODE`` set to ``func`` and then to ``shift``, after
``clock_tree_built`` is set, so that ``at_mean_arrival`` picks its reference
registers from propagated clock arrivals across the whole device. The clocks
are then propagated.

The slow corner reads the kit's SS views and the fast corner its FF views,
for RVT, LVT and SLVT, with the two SRAM views. The lists are the flow's own
``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` for ``cce_top``, printed by the
flow's makefile. The SRAM views are typical only, and the partitions'
constraints derate them by 10% for delay and checks. The top's constraints
do not name them, so the flat session applies the same derates. Every corner
and mode runs in its own ``sta`` process, because with several corners
loaded the reference registers and derates would mix. The processes run
single-threaded, four at a time.

For comparison, every level is also timed alone in ``func`` at both corners:
each partition from its own netlist, SPEF and constraints, and the top on the
partitions' Liberty views, as its own sign-off sees it.

Output
~~~~~~

The check prints, for each corner and mode, the worst setup and hold slack,
their totals and violating endpoints, with the start and end of the worst
paths. For every copy of a partition it gives the worst path through the
copy's pins and the worst path ending inside it. The last table sets each
level alone against the flat run and says whether hold inside a partition is
worse flat than alone. The full path reports, with nets, loads and slews,
are in ``NAME.paths`` in the run folder, next to each session's log.

Each flat session also lists the pins over their transition limit. A
partition's Liberty view gives its inputs no limit, so the top's repair and
its sign-off only see a top net's slew at a partition pin through the SDC's
``set_max_transition``. Flat, the same net ends on the partition's own
cells and their Liberty limits.

The last line is ``PASS`` or ``FAIL``, and a failure exits with 1. The check
fails when:

- setup or hold slack is negative in either mode at either corner,
- a pin of the flat design is over its transition limit, or a line of the
  slew report is not read,
- an input is missing, a session stops, or the flow gives no Liberty list,
- an instance other than a tap, fill or decap cell has no timing model, or
  the top has no copy of a partition,
- more than 10 loaded nets have no parasitics, or more than 10 SPEF names
  are not in the netlist (drivers without a load, such as unused SRAM
  outputs, are not counted),
- a constraint matches nothing, a session finds no constrained path, or no
  path crosses the pins of some copy.

Without SPEF files the check fails and names the missing ones. With
``--estimate`` it writes each level's netlist and placement parasitics from
its database (``--db``) with ``estimate_parasitics -placement`` and the
platform's wire RC, and every heading says the figures are estimates.
``--ideal-clocks`` is accepted only with ``--estimate``, for placements
without a clock tree.

Commands
~~~~~~~~

By default the check reads ``6_final.v`` and ``6_final.spef`` from each
level's flow results and the views ``build/cce_bank/cce_bank_slow.lib`` and
so on. Any of them can be given instead.

.. code-block:: none

   scripts/flat_timing.tcl
   scripts/flat_timing.tcl --self-test
   scripts/flat_timing.tcl --netlist cce_bank=FILE --spef cce_bank=FILE ...
   scripts/flat_timing.tcl --estimate --ideal-clocks \
       --db cce_top=build/snap/cce_top.placed.odb \
       --db cce_bank=build/snap/cce_bank.placed.odb \
       --db cce_rx=build/snap/cce_rx.placed.odb \
       --view cce_bank=build/snap/cce_bank --view cce_rx=build/snap/cce_rx

``--out DIR`` sets the run folder (``build/flat_timing`` by default),
``--corners slow`` limits the corners and ``--jobs N`` the processes.

Trial figures
~~~~~~~~~~~~~

No level is routed yet. The figures below are estimates from the trial
placements (an older floorplan, without a clock tree), with placement
parasitics and ideal clocks, so the hold figures say little.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold violations
   * - slow, func
     - 115.1
     - -7.9
     - 2
   * - slow, shift
     - 992.2
     - -7.9
     - 2
   * - fast, func
     - 264.7
     - -10.2
     - 845
   * - fast, shift
     - 1088.6
     - -10.2
     - 2

The worst setup path in ``func`` crosses from ``u_rx``, the last flop of a
scan chain to ``scan_out[10]`` against its 470 ps output budget. The worst
hold path at both corners is the top's own, from ``scan_in[1]`` to the SI pin
of ``ring_out_data[6]_reg``, and the top alone shows the same figure. Nearly all of the 845
fast hold violations lie inside the partitions, which alone have 173 in each
bank and 157 in ``u_rx``, since the trial placements have no hold repair.
Hold inside a partition was nowhere worse flat than alone. Alone, the bank's
worst hold path at the slow corner enters its ``scan_in[1]`` with the
constraints' zero minimum input delay and has 0.6 ps. Flat, the same pin is
driven from the top's ``scan_in`` port through a buffer and has 55.3 ps.

.. list-table::
   :header-rows: 1

   * - Level, func
     - Setup alone / flat, slow (ps)
     - Hold alone / flat, slow (ps)
     - Hold alone / flat, fast (ps)
   * - ``cce_top``
     - 153.1 / 115.1
     - -7.9 / -7.9
     - -10.2 / -10.2
   * - ``cce_bank``
     - 118.0 / 207.9
     - 0.6 / 55.3
     - -5.9 / -5.9
   * - ``cce_rx``
     - 170.0 / 236.8
     - -8.6 / 48.6
     - -10.6 / -9.3

The run took 2 min 49 s for both corners (125,280 cells): each flat session
94 s to 130 s, the levels alone 21 s to 27 s. With propagated clocks on the
same placements, where every clock net is still one unbuffered net, a flat
session took 9.5 min. A routed database with its tree should fall between
the two. The check failed on the negative hold slack, as it must.

The self-test (``--self-test``) times the slow corner in ``func`` with the
last copy of the bank read without its SPEF, 835 ps of setup uncertainty
on ``clk``, 800 ps over the constraints' own, and a transition limit of
40 ps on the whole design. On the trial placements the run reported 20,682
loaded nets without parasitics, first ``u_bank3/_19057_/Y``, and setup
slack of -684.9 ps, so both faults failed the check and the self-test
passed (2 min 1 s). The slew fault was added after route-13. On route-13's
final netlists the self-test reported 20,090 nets without parasitics,
setup slack of -783.8 ps and 262,540 pins over 40 ps, and passed.

Limits
~~~~~~

- Setup, hold and slew are checked. Recovery, removal, pulse width,
  capacitance and fanout are left to each level's sign-off.
- The SRAM derates are repeated in the script, so a change in the
  partitions' constraints must be made there too.
- ``sta`` has no database, so ``at_mean_arrival`` counts the SRAMs' clock
  pins among the registers when it takes the mean, where sign-off's
  OpenROAD session leaves them out. That is 28 pins among more than 21,000
  flops.
- The parasitics of a net that crosses a partition's pins are joined at the
  hierarchical pin by the timer. So far this has been seen only with
  estimated SPEF files, where no driver was left partly annotated.
- The comparison with each level alone is made in ``func`` only.

Idle power
----------

The specification allows standard-cell power with no events and no cells of
at most 15% of the power at full load. ``scripts/idle_power.py`` measures
both on the netlists, in the two windows that the ``workload`` run prints:
the load window (``load_start_ns`` to ``load_end_ns``, 3,000 cycles with a
grant and a status event offered every cycle and received cells at one every
six cycles) and the idle window (``idle_start_ns`` to ``idle_end_ns``, 3,000
cycles after the drain).

Standard-cell power is the internal, switching and leakage power of every
standard cell, in OpenSTA's sequential, combinational and clock groups, so
the clock gates and the clock tree are counted. The SRAM macros (the macro
group) are left out, because the specification takes them at a fixed power.
The switching power of the nets into their pins stays in, since the standard
cells that drive those nets draw it. Power is taken at the typical corner
(the kit's TT views at 0.70 V and 25 C, RVT, LVT and SLVT, with the SRAM
views), because the requirement names no corner and sign-off's own power
check uses the typical one.

Method
~~~~~~

The activity comes from gate-level simulation of the three netlists with
the kit's cell models. The testbench itself does not compile in Icarus
(unpacked structs among other things), and Verilator was far too slow to
build the device from the kit's gate models: its front end took 20 minutes
and the C++ compile had not finished 10 minutes later. The run is therefore
recorded on the RTL and replayed on the gates:

1. Verilator runs the ``workload`` entry of ``designs/cce_top.json`` on the
   RTL from a zero start (``+verilator+rand+reset+0``), with ``+period_ns``
   from the first clock, beside a second top
   (``tb/gate/power_record.sv``) that dumps the testbench's port signals.
   The run must end with ``BENCH PASS`` and print the four window figures.
2. Every change of a ``cce_top`` input, the clocks included, goes into a
   stimulus file at its recorded time. The outputs 1 ps before every falling
   core edge, from 8 cycles after the core reset, go into an expected file.
3. Icarus simulates the netlists in ``tb/gate/power_tb.sv``, which applies
   the stimulus and compares every sample: the control outputs always, data
   only with its valid, and ring outputs not within 100 ps after a
   ``ring_clk`` edge. A single mismatch fails the check, because the
   activity would then not be the workload's. The nets of each netlist
   module (top, four banks, rx) are dumped in the two windows.
4. The script counts the time high and the toggles of every net bit in each
   window, gives each cell pin the activity of its net, and writes a SAIF
   file for each window.
5. ``sta`` links the netlists flat, reads the top's SPEF and each
   partition's SPEF under every copy's path, the top's SDC in ``func`` and
   the SAIF file, and reports power. Clocks are propagated, except with
   placement estimates: a placed database has no clock tree yet, and every
   flop would see the slew of a clock net without buffers.

The flops of the replay start at 0 (``tb/gate/power_flops.v``), as the
registers of the RTL run do, and the other cells use the kit's models. With
the kit's flop models they start unknown, and then every bank's root clock
gate stayed unknown for the whole run. Its enable ORs busy flags that no
reset clears and that are clocked through the same gate, so in four-state
simulation the gate never opens, where silicon settles within a cycle. In
that run 88,000 of the 115,000 net bits were unknown throughout the load
window, the replay failed on the data outputs, and the simulation took 28
minutes. From a zero start every output sample matches the RTL run, data
included, and no net bit is unknown in either window.

The same replay also checks the gating that the idle figure rests on. From
32 cycles after the idle window opens to its end, the output of every
level's root clock gate must not toggle and no SRAM chip enable may be high
(an unknown value counts as activity). The root gate of a level is the gate
fed from its ``clk`` port, through buffers and inverters only, that clocks
more than half of the level's flops and SRAMs, because synthesis also puts
small gates of its own on ``clk``. The SRAM enables are the ``ce_in`` pins.
The gates stopped at most 18 cycles after the last valid at the ports (the
top's gate after a ring access, whose wake crosses from ``ring_clk``), and
the 32 cycles keep that with margin. These are the gate and SRAM enables
that the mutant check's survivors change, which no port shows.

The bank partition's own mutant draw (``signoff run signoff/cce_bank.toml
--only mutants``, through the same bench) leaves five survivors that no
port of ``cce_top`` shows:

- ``issue_sram_q`` or ``issue_status_q`` inverted in the status pipe. The
  flop toggles on every edge while idle, and the modify registers read it
  exactly two edges after an issue, which only comes in a read slot while
  ``busy`` keeps the clock running, so it is read inverted twice.
- ``dirty_valid`` left out of the status pipe's ``busy``. It is loaded at
  the same edge as the slice's write enable, from the same condition, so
  the slice already holds the partition's gate open.
- The root gate's enable held at 1, which only adds clock edges in which
  no gated register changes.
- The reader's ``bus_sop`` reset value inverted. It differs only while
  ``bus_valid`` is low, and its one user qualifies it with ``bus_valid``.

The last two lines are ``PASS`` or ``FAIL``, one with both powers in mW and
their ratio and one for the gating, and a failure exits with 1. The check
fails when:

- a netlist or its SPEF (``6_final.spef`` beside ``6_final.v``) is missing;
  only ``--placement-estimate`` takes placement estimates instead, from
  placed databases, and the last line then says so;
- the RTL run does not pass or prints no window;
- a replayed sample differs from the recording, or fewer samples than
  recorded were compared;
- a window has no toggle, or a cell pin has no simulated activity;
- ``sta`` stops on an error, or annotates fewer than 95% of the pins;
- idle power is above 15% of full-load power;
- a level has no root clock gate, or no SRAM enable is found;
- a root gate toggles, or an SRAM enable is high, in the idle window after
  the drain.

Commands
~~~~~~~~

By default the check reads ``6_final.v`` and ``6_final.spef`` of each level
from the flow results. Netlists (``.v``, with the ``.spef`` beside) or
databases (``.odb``) can be given instead, in any order.

.. code-block:: none

   scripts/idle_power.py
   scripts/idle_power.py --self-test
   scripts/idle_power.py --placement-estimate build/snap/cce_top.placed.odb \
       build/snap/cce_bank.placed.odb build/snap/cce_rx.placed.odb

``--out DIR`` sets the run folder (``build/power/idle`` by default). The RTL
recording and the gate-level simulation are reused from the run folder when
the digest of their inputs is unchanged, so a self-test after a run only
repeats the power sessions. Verilator builds with 4 jobs, and at most 3
OpenROAD or 2 ``sta`` processes run at once.

Trial figures
~~~~~~~~~~~~~

No level is routed yet. The figures below are estimates from the trial
placements (an older floorplan, without a clock tree), with placement
parasitics and ideal clocks. The windows were 6,379.212 to 9,907.212 ns and
15,442.644 to 18,970.644 ns. The idle window can start some cycles apart
from the one in a sign-off run of the bench (15,463 ns there), because the
drain before it depends on traffic drawn with ``$urandom``. Both windows are
3,000 cycles long.

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells (mW)
     - Internal
     - Switching
     - Leakage
     - Sequential
     - Combinational
     - Clock
     - SRAMs, not counted
   * - load
     - 8.329
     - 4.378
     - 3.681
     - 0.270
     - 3.046
     - 4.611
     - 0.672
     - 8.999
   * - idle
     - 0.682
     - 0.309
     - 0.044
     - 0.329
     - 0.299
     - 0.372
     - 0.011
     - 3.609

Idle power is 8.2% of full load, within the 15%. Every one of the 16,056
output samples matched the RTL run, and ``sta`` annotated all 429,751 pins.
The run took 8 min 18 s: 4 min of gate-level simulation, 1.5 min to build
and run the RTL recording, and the rest for the databases, the activity and
the two power sessions. Leakage is about half of the idle figure.

With the same placements read as netlists with their estimated SPEF and
propagated clocks, the figures were 14.641 mW and 1.308 mW (8.9%), because
each flop then sees the slew of an unbuffered clock net.

The self-test (``--self-test``) holds every clock gate open in the idle
window: the output of each of the 463 gates, and every buffer, inverter and
gate behind it, takes the activity of the gate's clock input. The check
must then fail. On the trial placements idle power rose to 16.414 mW, 197%
of full load, so the check failed and the self-test passed (3 min 9 s with
the simulation reused).

For the gating item the self-test writes a copy of the netlists in which
the top's root gate has its enable tied high and the first bank SRAM takes
its chip enable from a tie-high cell, and simulates it beside the others.
The replay still matches every port sample, so only the gating item sees
the change, and it must name all five tied instances (the top's gate and
the SRAM in each bank copy). On the current placements (6.6% idle power)
the six root gates stayed quiet and the 28 SRAM enables low, and the tied
copy failed with the gate toggling 5,936 times after the drain. The
self-test took 12 minutes from scratch, with the two simulations side by
side.

Limits
~~~~~~

- The simulation has no delays, so glitch power is not counted.
- The flops start at 0, the state of the RTL run. The SRAMs start unknown,
  but no net bit was unknown in either window.
- The activity of a port of the device is that of the testbench, with the
  drivers and loads of the top's SDC.
- The harness names the ports of ``cce_top`` and the instances ``u_bank0``
  to ``u_bank3`` and ``u_rx``. A change of either must be made there and in
  the script's port lists.
- The trial figures have no clock tree and estimated wires. The figure that
  counts is the one from the final netlists with their extracted SPEF.

Protocol models
===============

Two Murphi models check the cell link protocol and one bank's
read-modify-write pipeline. ``model/link.m`` covers the sequence numbers,
lost cells and resync entries between two devices. ``model/bank_pipe.m``
covers one word of each pipe in one bank, edge by edge, with both pipes, the
packer's read and the dirty bits, at the timing of the plan's section
"Packer read timing". Both are checked by rumur (Debian package ``rumur``,
version 2025.02.02). ``make -C model`` generates each verifier, compiles it
with ``cc -O2 -mcx16``, runs it with four threads and then runs the fault
variants listed below. The runs are not part of CI. Outputs go to
``build/model``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
     - Result
   * - ``link``
     - 13,955,974
     - 150,770,620
     - 160 to 170 s
     - 0.66 GB
     - no error
   * - ``bank_pipe``
     - 252,792
     - 3,377,808
     - 12 to 13 s
     - 13 MB
     - no error

A state takes 92 bits in the link model and 123 bits in the bank model.
Times were measured with four verifier threads on a shared 15-core Xeon at
2.0 GHz, and they vary with the load of the machine. The whole of ``make -C
model`` from a clean build folder, compiles and fault runs included, takes
about four minutes. Every ``cover`` of both models is reached.

Each fault run changes one constant of a model to a reading that the
specification rules out, and the run must fail with the named property. The
make target fails if it does not. The fault runs use one verifier thread, so
the search order and the trace are the same at every run. Each fails within
600 states and well under a second.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Fails with
   * - ``link_restart_at_zero``
     - core reset restarts the transmit numbers at zero
     - a receiver in sequence holds the sender's word
   * - ``link_controls_in_sequence``
     - control entries acted on only in sequence
     - no recovery once losses and resets stop
   * - ``bank_pipe_half_early``
     - the ``bus_sop`` half is formed at ``r + 4``
     - cell built from a read register the packer does not hold
   * - ``bank_pipe_half_late``
     - the second half is taken from the read registers at ``r + 6``
     - cell built from a read register the packer does not hold
   * - ``bank_pipe_dirty_at_accept``
     - a grant sets its dirty bit when the bank accepts it
     - grants left unsent
   * - ``bank_pipe_pipe_bypass_only``
     - the slice bypasses only pipe writes, not the packer's zero write-back
     - read returns a value that misses an earlier op

Link model
----------

Devices A and B each have a transmit side toward the other (next sequence
number, request and start flags, dirty bits) and a receive side for the
other (expected number, dropping flag). Each direction has a channel of two
cells, delivered in order or lost, as the interface specification states
for the fabric. The rules are any interleaving of:

- a status change of the sender's word
- sending a cell when a flag or a dirty bit is set, with the request and
  start entries first and the word if it is dirty, which clears them all
- delivering the oldest cell, with the five rules of the interface
  specification, section Sequence check, in their order
- losing the oldest cell, which also stands for a cell dropped for its CRC
- a refresh tick, which marks status word 0 dirty and sets the request flag
  again while the source is dropping
- a core reset of either device, which sets both flags, marks every status
  word dirty, changes the word to its reset value, makes the source dropping
  and keeps the transmit number

The checks are:

- Data. While B is not dropping, expects A's next number and has no cell of
  A in flight, and A's word is clean, B's copy equals A's word
  (invariant). This is the stale word after a resync that looks successful.
- Unexpected cells. A cell kept in sequence must come from the reset epoch
  of A that B last took a resync start from (assertion). An epoch is a
  ghost field that counts A's resets modulo 2.
- Order. A word kept in sequence is never older than B's copy (assertion).
- Recovery. From every state, once losses and resets stop, both directions
  get back in sequence with all flags and dirty bits clear. A rule runs one
  fair schedule from each state (deliver every cell, then send one cell from
  each device with work, or give both a refresh tick when neither has work)
  and asserts recovery within seven rounds. Six rounds are not enough. We
  use this rule instead of rumur's ``liveness`` property, whose proof runs
  past five minutes already with one cell per channel.
- Deadlock, by rumur's own check.

Decisions made for the model:

- The numbers run modulo 4 instead of 4096, and at most three cells in a row
  are lost in one direction, so a gap is never hidden by the modulus. In the
  device the same aliasing takes 4096 consecutive lost cells to one peer,
  which a long link outage can reach. The refresh does not repair such a
  case, because it re-sends status word 0 only.
- Numbers are stored as offsets from the sender's next number, so states
  that differ only by a rotation of the numbers are one state. A reset that
  restarts at zero is then a rotation by any amount, which is how the fault
  run ``link_restart_at_zero`` is written.
- A's word is abstracted to whether a copy equals A's present value, which
  is the comparison a version number would give. The checked word stands for
  status words 1 to 15, which the refresh does not mark. B's words only make
  its cells non-empty, and the ghost checks watch the direction from A to B.
  Both directions run the same rules.
- A cell always has room for the word, so a resync start and the words that
  it resyncs travel together. In the device a start cell carries at most four
  status words, and the rest follow in sequence.

Left out:

- the cell format, the CRC, word indices and out-of-range sources
- grant words, which a resync does not re-send
- ``PRESENT``, the transmit enable, the token bucket and all timing
- the receive buffer and the outputs
- cells inside the sender when it resets, which behave as lost cells
- power-up, where the numbers have no value yet

Bank pipeline model
-------------------

The model follows one grant word in SRAM 2 and one status word in SRAM 0 of
the same peer, edge by edge from the end of the SRAM clear after core reset.
The clear takes 256 edges, so edge parity is the same as counted from
reset. Each SRAM has its slice: read pins loaded at even edges, the SRAM
read at odd edges, the read register loaded at even edges with the bypass
from the write that the SRAM performs at that edge, write pins loaded at odd
edges and the SRAM write at even edges, three edges after the op's SRAM
read. The grant pipe and the status pipe each take one event every two
cycles from their input register. A grant adds one to the count and
saturates at 3. A status event writes its bit.

A packer read is counted in edges from ``r``, where the bank registers
``read_valid``, and ``r`` may have either parity:

.. list-table::
   :header-rows: 1

   * - Edge
     - Model step
   * - ``r + 1``
     - word choice from the dirty bits and start flag as they stood after
       ``r``; read op loaded if ``r + 1`` is even
   * - ``r + 2``
     - dirty bits and start flag of the chosen entries cleared, a set at the
       same edge winning; otherwise the read op is loaded here
   * - ``r + 3`` or ``r + 4``
     - the packer's data in the read register
   * - ``r + 4`` or ``r + 5``
     - zero write-back of the grant word loaded into the write pins
   * - ``r + 5``
     - both halves taken from the read registers

A packer read takes the read slot of both SRAMs from both pipes and the
write slot three edges after its SRAM read. Reads of other peers of the bank
take slots too. Each edge may bring a grant, a status event, a packer read
of this peer or of another one, and a resync mark, which sets the start flag
and the status dirty bit. The grant pipe sets the grant word's dirty bit at
the edge that loads its read op, and the status pipe sets the status word's
bit with its SRAM write, only if the bit changes.

The checks are:

- Every read of a word, by a pipe or by the packer, returns the value that
  every earlier op in slot order left (assertion at each read register
  load). This is the bypass check.
- The packer's read op is loaded only in a read slot reserved for it, and
  both halves are taken only from read registers that hold the packer's
  data (assertions).
- Grants given equal grants sent plus the count in the word plus saturated
  grants, whenever no grant op is in flight (invariant).
- A grant word holding a count is dirty, and a status word that differs from
  the one last sent is dirty, except while the packer's own read of that
  word is in flight (invariants).
- From every state, with no new events, the pipes drain and the packer sends
  every dirty word, every grant and the start flag within 40 edges
  (assertions in a rule that runs that schedule). This is the deadlock check,
  together with rumur's own.

The covers show reads in both slot phases, the bypass in both directions
(a pipe write into the packer's read and the packer's zero into a grant
read), a status set meeting the read's clear, and the packer's word taken at
``r + 5`` while the next read's data is one edge away.

Decisions made for the model:

- An even edge with no read of the modelled word leaves the read register
  empty, because a read of another word can take that slot. The check on
  the halves therefore holds for any traffic on the other words.
- A saturated grant still writes 3 and sets the dirty bit.
- The status change is found by comparing the event's bit with the
  registered read data after the bypass. The write is performed either way.
- Reads of one bank are registered at least two edges apart, and the same
  peer is read again at ``r + 4`` at the earliest, because the top masks it
  until the registered non-empty flags show the clear.
- A packer read of the modelled peer may come while it is clean. The top
  only picks non-empty peers, so this covers its choices.
- The input register takes a new event when it is empty or when its event
  is loaded into the read pins at that edge. The bank's registered ready is
  stricter, so this covers it.

Left out:

- the other words of each SRAM and events for them, which only take slots
- the word search order and the cell layout
- the sequence number, the request flag and the non-empty flags, which
  follow the same set-and-clear rule as the start flag
- the queue behind the input register
- the top's merge of the halves and the CRC
- the SRAM clear after reset

The grant word and the status word each hold one flow. That is enough,
because every read is checked against the value that all earlier ops left.

Counterexamples and fixes
-------------------------

Edges in the bank traces are counted from the end of the SRAM clear.

Core reset restarts the transmit numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace (``link_restart_at_zero``), in the device's numbers:

1. Both devices leave reset and exchange their first cells. A's cell 0
   carries a request, a start and A's word, and B then expects 1.
2. A is reset. Its numbering restarts at 0 and it sends a new cell 0
   (request, start, A's word at its reset value).
3. The new cell 0 is lost.

A's next number is 1, which B expects, so B keeps A's later cells in sequence
and never asks for a resync. The word of the lost cell stays stale at B
until it changes again. In the device this happens whenever B's expected
number equals the number of A's first cell that arrives after a reset,
which is likely when a device is reset twice in quick succession, because
every peer then expects 1.

Fix: core reset leaves each peer's transmit sequence number as it is
(interface specification, section Core reset), and the sequence flops in
``cce_peer_state`` have no reset. The first cell after a reset continues A's
numbering, so a lost start cell is a gap at B, which drops the cells that
follow and requests a resync. The model passes with this rule
(``RESET_KEEPS_SEQUENCE``). The numbers are unknown after power-up, so the
testbench takes each peer's first number from its first cell, and the
four-state reset check must accept unknown sequence and CRC bits in
``ftx_data`` before the first cell. A device that powers up while its peers
run can still be taken in sequence if its first cell is lost, with a chance
of 1 in 4096. Closing that case needs an identity of the reset in every
cell, which the cell format has no room for.

Testbench case: the remote device model sends one cell after a reset, is
reset again, and its first cell after the second reset arrives with a bad
CRC. The device under test must count a gap, request a resync and end with
the remote device's words. The bench run ``restart`` does this after its
restart at number 0. It checks that ``CRC_DROPS`` and ``GAPS`` each rise by
one and that a resync request goes to the remote. The remote then answers
with a resync start and its 16 status words in sequence, and the last
``esq`` entry of each word must equal the remote's value.

A grant sets the dirty bit when it is accepted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace (``bank_pipe_dirty_at_accept``):

1. Edge 0: a grant for the clean grant word enters the bank's input
   register and sets the dirty bit.
2. Edge 1: ``read_valid`` is registered (``r`` = 1). The word choice at
   edge 2 takes the grant word, and the packer's read op takes the read slot
   at edge 2, so the grant waits.
3. Edge 3: the dirty bit is cleared. The SRAM reads count 0 for the packer.
4. Edge 4: the grant's read op is loaded. At edge 6 the packer writes 0
   back and the grant's read register takes it by the bypass. At edge 8 the
   grant writes count 1.

The count stays in the word with its dirty bit clear, and no cell carries
it. Fix: the plan's section "Packer read timing" states that the grant pipe
sets the dirty bit no earlier than the load of its read op, and the status
pipe with its SRAM write. ``cce_grant_pipe`` sets it at the read-op load
(edge 4 in this trace, after the clear), and the model passes with that
timing (``GRANT_DIRTY_AT_ISSUE``).

Testbench case: a grant to a clean word of a peer in the cycle before the
bank registers that peer's read, in both slot phases, then no further
events, and a check that the grant arrives. The bench run
``pipeline_edges`` does this from the ports. Two waiting cells hold both
cell slots while ``ftx_ready`` is low, so the peer's read follows the rise
of ``ftx_ready`` by a fixed number of cycles. The grant is offered in every
cycle from 6 before to 7 after the rise, and the rise comes at both cycle
parities, which puts the read in both slot phases. Every grant must arrive
in a cell. The run also checks that early grants ride in the read's cell and
later ones in the next, so that the offsets straddle the read in each phase.

Both halves are taken at r + 5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packer read's op is loaded at ``r + 1`` or ``r + 2``, depending on the
slot phase, so its data reaches the read registers at ``r + 3`` or
``r + 4``. The next read's data replaces it at ``r + 5`` or ``r + 6`` at
the earliest. Edge ``r + 5`` is the only edge that samples the packer's data
in both phases.

Trace (``bank_pipe_half_early``): the status word is dirty after reset.
``read_valid`` is registered at edge 0, so the read op is loaded at edge 2,
the SRAM reads at edge 3 and the read register takes the data at edge 4. A
``bus_sop`` half formed at ``r + 4`` = edge 4 samples the register before
that load.

Trace (``bank_pipe_half_late``): ``read_valid`` is registered at edge 1, the
read op is loaded at edge 2 and the read register takes the data at edge 4.
An op of another word loaded at edge 4 replaces it at edge 6, so a second
half taken from the read registers at ``r + 6`` = edge 7 carries that op's
data.

Fix: the plan takes both halves at ``r + 5``, the ``bus_sop`` half into the
bus register and the second half into its own hold register, which drives
it at ``r + 6``. ``cce_bank_reader`` does this, and packer reads come in
either slot phase. The model passes with both halves at ``r + 5``
(``FIRST_HALF_AGE``, ``SECOND_HALF_AGE``).

Testbench case: reads at both edge parities after reset, each with a grant
and a status change on words of the chosen peer and events for other words
of the same SRAMs in the following slots, and a check of every word against
the reference model. The bench run ``pipeline_edges`` gives the chosen peer
a changed word in each of the six SRAMs and then offers ten grants and ten
status events for other peers of its bank, one of each per cycle, so the
pipes take every slot after the read. The burst starts at six points around
the read in each phase, and every cell is compared with the bench's
prediction.

Bypass of the packer's zero write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This confirms a rule of the plan. Trace (``bank_pipe_pipe_bypass_only``):

1. Edge 2: a grant's read op is loaded. It reads count 0 at edge 3 and
   writes count 1 at edge 6. A second grant enters the input register.
2. Edge 3: ``read_valid`` is registered. The packer's read op takes the slot
   at edge 4 and reads at edge 5, and its read register takes the count 1
   by the bypass at edge 6.
3. Edge 6: the second grant's read op is loaded. It reads count 1 at edge 7,
   before the packer writes 0 back at edge 8.
4. Edge 8: the second grant's read register must take the packer's zero. A
   bypass from pipe writes alone gives it 1, and it writes 2, so a grant
   already sent is counted again.

The slice's bypass covers every write of the SRAM, the packer's write-back
included (``BYPASS_ZERO_WRITE``).

Testbench case: a grant to a word in the first read slot after a packer read
of that word. The bench run ``pipeline_edges`` sweeps a second grant to the
word that the read takes over the same cycles as the clean-word case, in
both phases. A grant counted twice shows as a cell that carries more grants
than were given.

Resync after a lost cell each way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link_controls_in_sequence`` acts on control entries only in sequence, the
rule before design review finding R3. Both devices leave reset and send
their first cells (request and start). Both cells are lost. Each device is
dropping the other and drops the other's cells whole, including the requests
that the refresh repeats, so no start is ever sent and the recovery check
fails. The specification's rules pass. The run shows that the recovery check
can fail.

Dovecote-CCE interface
======================

Dovecote-CCE keeps per-peer flow state for a VOQ chassis switch device and
exchanges it with the other devices of the chassis as 512-bit control cells.
This note gives everything that is seen at the top-level ports and registers,
cycle by cycle where it matters, and the outcome wherever two requests can
meet on one word, flag or port. It is the reference for the testbench and the
Python model in ``model/cce_ref.py``.

All signals in the core are sampled on the rising edge of ``clk``. Ring
signals are sampled on the rising edge of ``ring_clk``. Every link is
valid/ready: a transfer happens in a cycle where both are high, and a source
holds valid and its payload until the transfer.

Parameters
----------

``PEERS_PER_BANK`` (P) is set in ``rtl/cce_pkg.sv``. The device serves
``4P`` peers, numbered 0 to ``4P-1``. Peer IDs are 7 bits on every port.
With P = 32 every 7-bit ID is a peer, so the out-of-range rules below only
act when P is smaller.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asynchronous
   * - ``gnt_valid``, ``gnt_ready``
     - in, out
     - 1
     - clk
     - grant event handshake
   * - ``gnt_peer``
     - in
     - 7
     - clk
     - destination peer of the grant
   * - ``gnt_flow``
     - in
     - 10
     - clk
     - flow within that peer
   * - ``fst_valid``, ``fst_ready``
     - in, out
     - 1
     - clk
     - flow-status event handshake
   * - ``fst_peer``
     - in
     - 7
     - clk
     - peer
   * - ``fst_flow``
     - in
     - 10
     - clk
     - flow
   * - ``fst_status``
     - in
     - 1
     - clk
     - new status bit of the flow
   * - ``ftx_valid``, ``ftx_ready``
     - out, in
     - 1
     - clk
     - fabric transmit handshake, one beat per transfer
   * - ``ftx_sop``
     - out
     - 1
     - clk
     - high on beat 0 of a cell
   * - ``ftx_dest``
     - out
     - 7
     - clk
     - destination peer, valid with beat 0
   * - ``ftx_data``
     - out
     - 256
     - clk
     - beat data
   * - ``frx_valid``, ``frx_ready``
     - in, out
     - 1
     - clk
     - fabric receive handshake
   * - ``frx_sop``
     - in
     - 1
     - clk
     - high on beat 0 of a cell
   * - ``frx_data``
     - in
     - 256
     - clk
     - beat data
   * - ``icm_valid``, ``icm_ready``
     - out, in
     - 1
     - clk
     - received grant words, to the ingress credit manager
   * - ``icm_entry``
     - out
     - 78
     - clk
     - one entry
   * - ``esq_valid``, ``esq_ready``
     - out, in
     - 1
     - clk
     - received status words, to the egress scheduler
   * - ``esq_entry``
     - out
     - 78
     - clk
     - one entry
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - register ring output
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - per chain
     - scan chains (see the plan)

Every output is driven from a flop, through buffers only. ``gnt_ready``,
``fst_ready`` and ``frx_ready`` are flops and never depend on the payload.
``*_ready`` inputs only feed flops.

Flow state
----------

Each peer has 1,024 flows. A flow has a status bit and a 2-bit saturating
grant count. A peer's state is held as 48 words of 64 bits:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0 to 15
     - status bits: flow ``f`` is bit ``f mod 64`` of word ``f div 64``
   * - 16 to 47
     - grant counts: flow ``f`` is bits ``2(f mod 32)+1 : 2(f mod 32)`` of word ``16 + f div 32``

A word ``w`` is stored in SRAM ``w div 8`` of the peer's bank. Each word has
a dirty bit, which is set when the word must be sent.

Grant events
~~~~~~~~~~~~

A grant event for flow ``f`` of peer ``p`` adds one to the flow's count and
sets the word's dirty bit. A count of 3 stays at 3, the grant is lost, and
the bank's ``SATURATED`` counter counts it. The count is the number of grants
since the word was last read for a cell, because the read clears every count
of the word to zero.

Status events
~~~~~~~~~~~~~

A status event writes ``fst_status`` into the flow's status bit. The word's
dirty bit is set only when the bit changes. Status bits are levels and are
not cleared by a read.

Out-of-range events
~~~~~~~~~~~~~~~~~~~

An event for a peer at or above ``4P`` is accepted, has no effect, and is
counted in ``GNT_DROPS`` or ``FST_DROPS``.

Event acceptance
~~~~~~~~~~~~~~~~

The input stage accepts at most one grant and one status event per cycle. An
event goes to a queue of four entries for its bank (peer ``p`` lives in bank
``p mod 4`` as local peer ``p div 4``) and type. Each bank applies at most one
grant and one status event every two cycles. ``gnt_ready`` falls while the
input register holds an event whose queue is full, so a stream of events for
one bank runs at one every two cycles, and events spread over the four banks
run at one a cycle. Events of one type for one peer are applied in arrival
order. The order between a grant and a status event is free, because they
never touch the same word.

Cell format
-----------

A cell is 512 bits. Beat 0 carries bits 511:256 with ``sop`` high, and beat 1
carries bits 255:0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 511:500
     - sequence number, counted per destination peer
   * - 499:422
     - entry 0
   * - 421:344
     - entry 1
   * - 343:266
     - entry 2
   * - 265:188
     - entry 3
   * - 187:110
     - entry 4
   * - 109:32
     - entry 5
   * - 31:0
     - CRC-32

An entry is 78 bits, ``{word[6:0], source[6:0], data[63:0]}``, with ``word``
in bits 77:71 and ``data`` in bits 63:0. ``source`` is the sending device's
``DEVICE_ID`` in every entry, control and empty entries included.

.. list-table::
   :header-rows: 1

   * - ``word``
     - Meaning
     - ``data``
   * - 0 to 47
     - state word of the receiving device's flows at the sender
     - the word
   * - 48 to 124
     - not used; a received cell that holds one is dropped
     -
   * - 125
     - resync request: the sender asks the receiver for its full state
     - zero
   * - 126
     - resync start: the sender restarts its sequence with this cell
     - zero
   * - 127
     - empty slot
     - zero

Control entries come first, a resync request before a resync start. State
words follow, then empty slots. Entry 0 is never empty.

The CRC is CRC-32 with the IEEE 802.3 polynomial ``0x04C11DB7``, computed
most significant bit first over cell bits 511 down to 32, from an initial
value of ``0xFFFFFFFF``, with no reflection and no final inversion. For each
bit ``b``: ``fb = crc[31] ^ b``, then ``crc = (crc << 1) ^ (fb ? 0x04C11DB7 : 0)``.
The result is placed in bits 31:0 as it stands.

Transmit
--------

Cell contents
~~~~~~~~~~~~~

A peer is non-empty when it is present (``PRESENT``), and it has a dirty word,
a pending resync request or a pending resync start. The packer visits
non-empty peers round-robin by peer ID, from peer 0 after reset. For the
chosen peer the bank builds
one cell:

1. ``k`` control entries: a resync request if its request flag is set, then a
   resync start if its start flag is set (``k`` is 0, 1 or 2). Both flags are
   cleared.
2. State words from the first ``6 - k`` SRAMs, in SRAM order 0 to 5, that hold
   a dirty word of the peer. In each such SRAM one dirty word is taken: the
   search runs over the SRAM's eight words ``8j + i`` for ``i = s, s+1, ...,
   s+7`` (mod 8), where ``s`` is bits 2:0 of the cell's sequence number, and
   the first dirty one is taken. Its dirty bit is cleared. A grant word is
   written back as zero.
3. Empty slots fill the rest.

The cell carries the peer's current sequence number, which then advances by
one (modulo 4096). The cell goes to ``ftx_dest`` equal to the peer.

A word changed by an event whose SRAM read comes before the cell's read is
carried by the cell. An event that comes after it is applied to the word as
the cell left it (for a grant word, zero) and sets the dirty bit again. The
cell's words are chosen from the dirty bits as they stand before the edge of
the choice. A dirty bit set at that edge or later, by an event, a resync mark
or the refresh, survives the cell's clear, and its word goes in a later cell.
A word can therefore be sent twice but never lost.

Rate
~~~~

A token bucket allows one cell every six cycles on average. It gains one token
every six cycles, up to ``TOKEN_DEPTH`` tokens (default 4), and each cell takes
one. Core reset empties it, and the first token comes six cycles after reset.
A token gained in the cycle of a spend is kept, and a lowered ``TOKEN_DEPTH``
caps the count at the next edge. Cells leave no closer than two cycles apart. The
block keeps at most two cells between the choice of a peer and the transfer
of beat 1, so ``ftx_ready`` held low for any time loses no cell. A beat waits
with ``ftx_valid`` high until it is taken. Beat 1 follows beat 0 of the same
cell, and both are presented in order.

With ``ftx_ready`` high and a token available, the first beat of a cell
leaves at most 10 cycles after the peer is chosen.

Transmit enable
~~~~~~~~~~~~~~~

No peer is chosen while ``CONTROL.TX_ENABLE`` is 0. Core reset clears it, so
no cell ever leaves with the reset value of ``DEVICE_ID``. A cell already
chosen when the enable is cleared still leaves.

Refresh
~~~~~~~

Every ``REFRESH_INTERVAL`` x 1024 cycles the refresh tick marks status word
0 of every peer dirty. The cell that follows carries a sequence number, so a
receiver that lost the last cell from us sees a gap and asks for a resync.
The same tick makes the receive side repeat its resync requests (see below).

The interval counts from the end of core reset. A write of 0 stops the timer
and clears it. After a write of a nonzero value N to a stopped timer, the
first tick comes N x 1024 cycles after the write. A write of another nonzero
value while the timer runs lets the period in progress run to the new
interval, or ends it at the next 1024-cycle step if it has already run that
long.

An interval of 0 is meant for tests. With the timer stopped, a resync request
that the fabric loses is never repeated, so its source can stay dropping for
good, and a receiver that lost our last cell sees no gap until another cell
follows.

Receive
-------

Input and checks
~~~~~~~~~~~~~~~~

A cell arrives as two beats, ``sop`` high on the first. A beat without
``sop`` while a first beat is awaited is discarded and counted in
``FORMAT_DROPS``. A beat with ``sop`` while a second beat is awaited discards
the first beat (counted in ``FORMAT_DROPS``) and starts a new cell.

The source of a cell is the ``source`` field of entry 0. A complete cell is
dropped whole and counted:

- in ``CRC_DROPS`` when its CRC is wrong;
- otherwise in ``FORMAT_DROPS`` when its source is at or above ``4P`` or any
  entry's word index lies from 48 to 124.

The data of control and empty entries, and the ``source`` field of entries 1
to 5, are not checked.

Sequence check
~~~~~~~~~~~~~~

The fabric delivers the cells from one device to another in the order they
were sent, or loses them. Each source has an expected sequence number and a
dropping flag. Core reset
sets every source's dropping flag. The expected number is not read while a
source is dropping, and the resync start that ends the dropping state sets
it. Control entries are recognized in any entry position. For a cell that
passed the checks, in this order:

1. A resync request entry marks all 16 status words of the source dirty and
   sets the source's resync-start flag in its bank.
2. If the cell holds a resync start, the expected number becomes the cell's
   number plus one, the dropping flag is cleared and the cell's state words
   are kept.
3. Otherwise, if the source is dropping, the cell's state words are dropped.
4. Otherwise, if the number is the expected one, the expected number
   advances and the state words are kept.
5. Otherwise (a gap), the state words are dropped, the source becomes
   dropping, ``GAPS`` counts one, and the source's resync-request flag is set
   in its bank.

At every refresh tick, the request flag is set again for every source that
is still dropping, one source per cycle. A request is therefore repeated at
the refresh interval until a resync start arrives. Resync requests and
starts are only sent to present peers, so absent peers cost nothing.

Output
~~~~~~

Kept state words go through a buffer of 128 cells. Status words (0 to 15)
leave on ``esq_*`` and grant words (16 to 47) on ``icm_*``, one entry per
cycle on each, as the full 78-bit entry. Each output keeps the order in which
its words arrived. ``frx_ready`` falls when the buffer cannot take another
cell in flight. The buffer takes one cell every two cycles in a burst and
drains at least one cell every six cycles when both outputs are ready.

Register ring
-------------

Frames
~~~~~~

A ring frame is three bytes on three consecutive ``ring_clk`` cycles with
``valid`` high:

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - ``{type[1:0], hop[5:0]}``, type 0 read, 1 write
     - ``{type[1:0], 6'd0}``, type 2 done, 3 error
   * - 1
     - register address
     - register address
   * - 2
     - write data (zero for a read)
     - read data, or the request's write data for a write, and zero on error

Nodes are passed in the order top (hop 0), ``u_bank0`` (1), ``u_bank1`` (2),
``u_bank2`` (3), ``u_bank3`` (4), ``u_rx`` (5). A node forwards a request with
a hop count above zero, one lower, and forwards responses as they are. A node
takes a request with a hop count of zero, performs it, and sends the response
on. A request to an address that the node does not have is answered with an
error. The ring master sends one request at a time and waits for its response
at ``ring_out``. A request that reaches a node while the node is still busy
with an earlier one is dropped, and gets no response.

Each node crosses into the core domain by a four-phase handshake. The core
acts on a rising request. While the core is in reset, it acknowledges a
request with an error and performs nothing.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Node
     - Address
     - Name
     - Access
     - Core reset
     - Meaning
   * - 0
     - 0x00
     - ``DEVICE_ID``
     - rw
     - 0
     - bits 6:0, the source field of every sent entry
   * - 0
     - 0x01
     - ``CONTROL``
     - rw
     - 0
     - bit 0 ``TX_ENABLE``
   * - 0
     - 0x02
     - ``TOKEN_DEPTH``
     - rw
     - 4
     - bits 2:0, the bucket depth; 0 reads back as written and acts as 1
   * - 0
     - 0x03
     - ``REFRESH_INTERVAL``
     - rw
     - 64
     - refresh period in units of 1024 cycles, 0 off (for tests only, see
       Refresh)
   * - 0
     - 0x10 to 0x1F
     - ``PRESENT``
     - rw
     - 0
     - bit ``b`` of register ``0x10 + n`` is peer ``8n + b``; bits of peers at or above ``4P`` read 0
   * - 0
     - 0x20
     - ``GNT_DROPS``
     - ro
     - 0
     - grant events for peers at or above ``4P``, saturating at 255
   * - 0
     - 0x21
     - ``FST_DROPS``
     - ro
     - 0
     - status events for peers at or above ``4P``, saturating at 255
   * - 1 to 4
     - 0x00
     - ``BANK_STATUS``
     - ro
     - 0
     - bit 0 high once the SRAM clear after reset is done
   * - 1 to 4
     - 0x01
     - ``SATURATED``
     - ro
     - 0
     - grants lost to a saturated count, saturating at 255
   * - 5
     - 0x00
     - ``CRC_DROPS``
     - ro
     - 0
     - cells dropped for their CRC, saturating at 255
   * - 5
     - 0x01
     - ``FORMAT_DROPS``
     - ro
     - 0
     - beats and cells dropped for their framing, source or word index,
       saturating at 255 (a framing drop and a format drop in one cycle
       add two)
   * - 5
     - 0x02
     - ``GAPS``
     - ro
     - 0
     - sequence gaps, saturating at 255
   * - 5
     - 0x03
     - ``BUFFER_LEVEL``
     - ro
     - 0
     - cells in the buffer SRAMs whose read for unpacking has not started,
       0 to 128. Up to six more kept cells are not counted: one being read,
       one being unpacked, and up to four whose last words wait at the two
       outputs, which hold two entries each.

A write to a read-only register is answered with an error and changes
nothing. Bits outside a register's field are ignored on a write and read as
0.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is synchronized in
its own domain, and the clocks run during reset. Below, edges are the rising
edges of the pin's own clock, and edge 1 is the first one that samples the
pin's new level. A low pulse that no rising edge samples has no effect.

Core reset
~~~~~~~~~~

Core reset takes effect at edge 4 after ``rst_n`` falls and lasts until edge
3 after it rises. While the core is in reset, ``gnt_ready``, ``fst_ready``,
``frx_ready``, ``ftx_valid``, ``icm_valid`` and ``esq_valid`` are low.
``gnt_ready``, ``fst_ready`` and ``frx_ready`` rise at edge 4 after the rise,
so the first event or beat is taken at edge 5. After the reset, every
register above has its reset value, the queues, buffers and cells in flight
are empty, and:

- each bank clears its SRAMs in 256 cycles. Events wait in the queues
  meanwhile, so ``gnt_ready`` and ``fst_ready`` fall once the input register
  holds an event whose queue is full.
- every status word of every peer is dirty, every grant word is clean, and
  every peer's resync-request and resync-start flags are set. The transmit
  sequence numbers keep their values, and are undefined after power-up.
  With a reset value, a device reset twice in quick succession sends a
  second cell 0, which a peer still holding the first one would take as in
  sequence, keeping stale words. The first cell to a peer, once it is present and the
  transmit enable is set, carries a resync request, a resync start and two
  status words, one from each status SRAM (words ``s`` and ``8 + s``, where
  ``s`` is bits 2:0 of its sequence number).
- every source is dropping.
- a ring access that reaches the core from edge 2 after the fall until edge
  3 after the rise is answered with an error and performs nothing. One that
  reached it earlier completes.

Ring reset
~~~~~~~~~~

Ring reset takes effect at edge 4 after ``ring_rst_n`` falls and lasts until
edge 3 after it rises. It clears the ring nodes and the ring side of every
handshake, and leaves every core register alone. ``ring_out_valid`` is low
while it lasts. An access that the core has already seen completes once and
is not repeated, and its response is lost. A frame whose first byte is
sampled at edge 4 after the rise or later is taken. The ring master must not
start one earlier, because such a frame is lost and its last bytes can come
out at ``ring_out`` as a fragment.

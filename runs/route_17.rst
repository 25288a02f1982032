Route-17: the bank and the top on the corrected RTL
===================================================

Route-17 is the first layout of the RTL after its change at d5e760b. Two
faults showed at the top-level ports: a resync mark that landed at the edge
of a bank read's choice had its status words cleared by that read, so one
status word left only in the cell before the resync start, and a write of 0
to ``REFRESH_INTERVAL`` left the refresh prescaler running, so the first
tick after a write of 1 came up to 982 cycles early in the bench's trials. The bench's new tests
``resync_sweep`` and ``refresh_restart`` fail on the previous RTL (6 and 9
errors) and pass on the new one. The bank and the top change; the receive
partition's netlist does not. The machine's build folder was empty, so
every level was built again from RTL at the Makefile's thread counts, with
the scripts of 0673678 for the partitions.

Bank synthesis
--------------

The bank keeps every status dirty bit of the read peer that is set at the
edge of the choice through the read's clear, in a 48-bit register. ABC's
result moves by more than the change itself, so three forms of the same
logic were synthesized with the flow's script:

.. code-block:: none

   form                                              cells    area (um2)
   previous RTL                                      19,040   6,729.8
   48-bit register, sets of the read peer gathered   19,785   6,805.3   (committed)
   48-bit register, per-peer sets written inline     20,784   6,952.8
   16-bit register for the status words alone        20,204   6,864.1

The committed form is the smallest. The 16-bit form relies on a grant set
never meeting a choice, which holds because a grant event issues only into
a read slot that no read has taken.

Bank layout and sign-off
------------------------

The bank's detailed route started at 14,208 violations and reached 0 in
nine passes, where route-15's took eight passes. The whole bank took 97
minutes beside the receive partition, against 36 in route-15.

``signoff run signoff/cce_bank.toml -j 4``, not recorded:

.. code-block:: none

   SIGNOFF FAIL cce_bank (not signed off): 26 passed; failed: clocks, record
     slack     setup +26.4 ps (SS), hold +8.0 ps (FF)
     clocks    port_skew/func/SS/clk: 68.2 ps (at most 58.8), resync_peer_q[3]_reg/CLK
               at 569.7 ps, mean 501.5 ps; 25 of 394 port registers over
     record    cell_area_um2 3202.3 (3124.7), synth_cells 19779 (19034),
               wire_length_um 214,491 (201,970): the RTL changed
     ir        0.27%
     PASS      lvs, drc, routing, equiv, gatesim, bench, mutants, coverage and the rest
   FLOORPLAN FAIL cce_bank (final): utilization 54.6% against 53%, outside 52% to 54%

The registers over the port skew limit are the always-on input registers,
which the tree builder hangs at the foot of its delay chain
(``clkbuf_0_clk_regs`` below ``delaybuf_37`` to ``delaybuf_47``). The tree
stage balanced clock gates only, and route-15's placement had left these
registers inside the band by chance. The tree stage now also balances the
buffer at the foot of the chain, found before any gate moves.

A first try gave the bank the top's closure stage, whose clock trim took
four branch buffers up past ``clkbuf_0_clk_regs``. That moved every
register below them, the estimate read -217.1 ps of setup, and the
incremental global route stopped on congestion (GRT-0116). The closure is
not a fix for the bank.

Bank-18 is a scratch build of the bank from its tree stage with the new
balance, at 4 threads:

.. code-block:: none

   [INFO FLW-0961] clkbuf_0_clk_regs: 29 registers 88 ps late, clock taken 99 ps earlier from delaynet_45_clk.

The port registers' clock on the placement estimate of the global-route
database, against the mean of the bank's 3,845 registers (the same probe
read route-17's bank 12.9 ps later than its sign-off):

.. code-block:: none

                            route-17     bank-18
   mean                     518.9 ps     518.2 ps
   resync_peer_q[3]_reg     +81.1 ps     -16.1 ps
   read_valid_q_reg         +80.0 ps     -17.2 ps

The repair after the tree and the global route inserted 354 hold buffers
in bank-18 against 368 in route-17. Bank-18's detailed route went from
14,062 violations to 143 in four passes and then stood at one violation
from its eighth pass to its eleventh and later, so it was not finished and
its sign-off was not run.

The utilization miss is the RTL change's area (+77.6 um² of cells at the
final stage). It is listed as pending.

Receive partition
-----------------

``signoff run signoff/cce_rx.toml -j 3`` gives SIGNOFF PASS with 28 checks,
setup +47.6 ps and hold +0.9 ps (typical), and its record passes.

Top
---

The top was built on route-17's partition views with the flow of 5ae97aa.

- 77 port buffers stood more than 40 um from their pins after global
  placement and were moved beside them: 36 ``esq_entry`` and 16
  ``icm_entry`` bits, ``icm_ready``, the ring outputs, resets, five scan
  and five ``ftx_data`` ports.
- The 10 partition scan outputs take a ``BUFx4`` beside their pins.
- Every partition clock pin meets its target within 10 ps at the tree
  stage (route-15 missed ``u_rx/clk`` by 151 ps), and the third repeater
  pass after the second balance added 2 repeaters.

.. code-block:: none

   [INFO FLW-0994] u_bank0/clk at 367.3 ps from delaynet_45_clk with 0 delay buffers, slew 19.3 ps: input hold 81.5 ps, setup 181.3 ps.
   [INFO FLW-0994] u_bank2/clk at 360.2 ps from clock_repeater_11_net with 0 delay buffers, slew 19.3 ps: input hold 96.0 ps, setup 69.0 ps.
   [INFO FLW-0994] u_rx/clk at 343.4 ps from delaynet_41_clk with 0 delay buffers, slew 21.9 ps: input hold 0.7 ps, setup 74.2 ps.

The global route overflows 3,915 (M6 2,554, M2 725, M4 620), against
route-15's 2,954 (M4 1,802, M6 857, M2 290). Its repair inserted 591 slew
buffers and 128 hold buffers and left setup at -64.5 ps on the path from
the ``esq_ready`` port to ``u_rx/esq_ready``: two buffers over 200 um, with
43.7 and 53.3 ps of wire delay and 133 to 163 ps of slew, counted from the
input's reference register at 888 ps. That port's buffer was already beside
its pin, so the move above did not make the path.

The detailed route went from 6,845 violations to 0 in eight passes. The
closure's clock trim then found port registers up to 114 ps before the
clock's mean on the extraction, planned 12 delay buffers, and found no
register that a nearby leaf of its own gate could take:

.. code-block:: none

   [INFO FLW-1044] clkbuf_1_0__f__11796_: 8 port registers up to 113.8 ps before the mean, to take a delay buffer.
   [INFO FLW-1044] clkbuf_leaf_1_clk_regs: 3 port registers up to 76.5 ps before the mean, to take a delay buffer.
   [INFO FLW-1045] Clock trim for clk: 12 changes planned, band 48.8 ps about 843.6 ps.
   Extracted slack before repair, the trimmed nets estimated
     slow   setup    -90.8 ps, total    -239.5 ps   hold      1.9 ps
     fast   setup   +237.2 ps                       hold     -5.8 ps
   Estimated slack after repair
     slow   setup    -28.5 ps, total     -64.2 ps   hold     20.3 ps
     fast   setup   +245.4 ps                       hold      2.2 ps

The closure's route and later rounds had not finished when this record was
written, so the top of the current RTL has no sign-off. Route-15's trim
planned changes for port registers after the mean; here they stand before
it, which the partition clock pins' new arrivals (all within 10 ps of
their targets) may explain and which was not checked.

Not run
-------

The top's closure and sign-off on route-17, the ECO revision on the new
base and its sign-off, the own checks on the top, ``make handoff`` on the
tops, and a clean ``make signoff``.

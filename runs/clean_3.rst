Clean build, clean-3
====================

Clean-3 is ``make signoff SIGNOFF_JOBS=14``, run once as one command with
an empty build folder, on the tree of e60bba1. The comment edits of
a482913 and the pending row of e60bba1 were committed while the run
built the partitions, before the closure, the ECO and the sign-offs that
read those files had started. It built every level from
RTL at the Makefile's thread counts, built the ECO revision, ran
``signoff run`` on the four configurations without ``--record`` (so the
``record`` item compared each run with ``runs/signoff.csv``), ran each own
check and wrote the hand-off views. It took 4 h 44 min (17,045 s).

The target's last lines:

.. code-block:: none

   make signoff: verdicts cce_bank PASS, cce_rx PASS, cce_top PASS, cce_top_eco OPEN
   make signoff: failed: checks-layout checks-flat
   make: *** [Makefile:272: signoff] Error 1

Build
-----

The bank and the receive partition were built side by side on seven
threads each, then the top and its ECO on twelve.

.. list-table::
   :header-rows: 1

   * - Step
     - clean-2 (s)
     - clean-3 (s)
   * - Bank detailed route
     - 1,697
     - 1,398
   * - Top tree stage
     - 1,872
     - 1,488
   * - Top global route
     - 585
     - 420
   * - Top detailed route
     - 1,540
     - 1,058
   * - Top closure, incremental route
     - 1,279
     - 946

Every level routed with no violation. The receive partition's closure ran
its three rounds, as in clean-2 (9 hold buffers, then one cell added and
one resized, then none). The top's closure planned the same trim, with the
tap of ``clock_repeater_15_net`` among its changes, and met timing in its
first round:

.. code-block:: none

   [INFO FLW-1051] clkbuf_leaf_7_clk_regs: 2 port registers up to 123.5 ps after the mean, to tap clock_repeater_15_net 48.8 um away (-155.0 ps).
   [INFO FLW-1024] Repair added 53 cells and resized or moved 2.
   [INFO FLW-1025] Round 1: incremental route took 946 s and left 0 violations.
     slow   setup     27.6 ps, total       0.0 ps   hold     43.2 ps, total       0.0 ps
     fast   setup    266.2 ps, total       0.0 ps   hold      0.8 ps, total       0.0 ps

The ECO took 18 minutes from the routed base to its GDS. Its cell count
and routes:

.. code-block:: none

   [INFO FLW-1091] 127 cells that only changed threshold voltage keep their place and wires.
   ECO CELLS 16064 own cells in the base: 10 added, 86 moved, 134 resized, 147 removed
   ECO SHARE 0.60% added or moved, limit 2.00%
   ECO CELLS PASS
   [INFO FLW-0972] 196 nets to route again, 0 of them had wires.
   detailed route: 460, 22, 16, 0 violations

No pin lacked an access point. The detailed route's counts differ from
clean-2's (472, 20, 16, 0) in the first two passes, and end at 0 in both.

Sign-off
--------

Each level's verdict, and the ECO's open item:

.. code-block:: none

   SIGNOFF PASS cce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cce_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cce_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
   OPEN  frozen       10 of 11 items passed, 89 s
           fail pin_order: 1 changes: icm_valid (was left edge after esq_entry[77], is left edge after the corner)
           note: pins: frozen.except allows 80 changes

The ``record`` item passed at every level, so each figure lies within 2%
of ``runs/signoff.csv``. The figures against clean-2's:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-2
     - clean-3
   * - Bank setup, hold
     - +55.8, +1.5 ps
     - +55.8, +1.5 ps
   * - Bank port skew, IR drop
     - 23.4 ps, 0.23%
     - 23.4 ps, 0.23%
   * - Receive setup, hold
     - +44.1, +10.3 ps
     - +44.1, +10.3 ps
   * - Receive port skew, IR drop
     - 23.5 ps, 0.18%
     - 23.5 ps, 0.18%
   * - Top setup (SS), hold (FF)
     - +27.8, +0.8 ps
     - +27.8, +0.8 ps
   * - Top port skew, slew, IR drop
     - 48.6 ps, 286.7 ps, 2.01%
     - 48.6 ps, 286.7 ps, 2.01%
   * - ECO setup (SS), hold (FF)
     - +26.7, +1.1 ps
     - +27.3, +1.1 ps
   * - ECO port skew, slew, IR drop
     - 50.3 ps, 285.6 ps, 2.01%
     - 50.3 ps, 285.6 ps, 2.01%
   * - ECO verdict
     - FAIL, 29 passed
     - OPEN, 30 passed

The ECO's worst setup path is ``ftx_ready`` to ``ftx_data[133]_reg/D`` in
both. Its 0.6 ps gain comes with the different detailed route. Clean-2 ran
with ``--record``, so its ``record`` item was not applicable, and its ECO
ran before the frozen row was pending, so the ECO's verdict was FAIL.

The pin order item fails because every ``esq_*`` pin, which
``frozen.except`` lists, leaves the west edge, and ``icm_valid``, which
stood above ``esq_entry[77]``, is then the first pin after the corner. The
pins item passes with no change outside the except. A run of the frozen
check alone (``--only frozen``) on a copy of the configuration with
``icm_valid`` added to ``frozen.except`` passed all 11 items, with notes
that the pins item allows 80 changes and the pin order 81. The except
would also let a change of that pin's shape pass the pins item, so the
configuration keeps the specification's except and the miss stays in
``signoff/pending``.

Own checks and hand-off
-----------------------

The own checks ran one by one after the sign-offs, and two of them failed
on the misses that ``signoff/pending`` lists:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``checks-layout``
     - FAIL: bank utilization 55.1% against 53%, receive 39.2% against 55%; the top passed (channels 11.988 um, outline 1.203:1, SLVT 18.8%)
   * - ``checks-scan``
     - PASS: 12 chains, 21,821 flops (bank 3,845, receive 4,057)
   * - ``checks-reset``
     - PASS: every control output known after reset
   * - ``checks-flat``
     - FAIL: setup -33.8 ps at the slow corner, ``scan_in[6]`` to ``u_bank2/u_slice5.read_address[6]_reg/SI``; hold +0.1 ps
   * - ``checks-power``
     - PASS: idle 4.001 mW against 35.938 mW at full load, 11.1%; idle gating with 0 faults
   * - ``checks-eco``
     - PASS: cell count 0.60%; 525 fabric ports held to 647 ps
   * - ``handoff``
     - PASS: 48 files in ``build/handoff/base`` and 48 in ``build/handoff/eco``

Every self-test failed on its bad input, as it must. Each figure is the
same as route-19's and clean-2's. The hand-off views of both tops were
built in this run, beside the partitions'.

Not run
-------

``signoff run --release`` was not run, since the ECO's sign-off is open.
The own CI was run on a clean clone of the commit that adds this record.

Clean make signoff, clean-1
===========================

Clean-1 is ``make signoff`` on a fresh clone of commit a08feb6, in a build
folder that started empty. It rebuilt every level from RTL, the ECO
revision on the rebuilt top, ran the four sign-off configurations without
``--record`` and then ``make checks``. The bank and the receive partition
signed off. The top and its ECO did not: the top, placed afresh on the
rebuilt views, missed setup by 41.3 ps on one partition input, hold by
5.2 ps on nine endpoints and the clock slew limit at one register. The
route-13 top that a08feb6 records is therefore not reproduced by a clean
build.

The run was stopped once, by the end of a session, while the top's tree
stage was running. ``make signoff`` was then started again in the same
folder, and the flow redid only the stages whose results were missing.
Both partitions were built first on seven threads each, side by side, the
top's synthesis, floorplan and placement on ten threads, and everything
from the top's tree stage on, including the ECO, on twelve
(``make signoff NUM_CORES=12``). The second part took 3 h 22 min.

Results
-------

.. code-block:: none

   SIGNOFF PASS cce_bank: 28 passed
   SIGNOFF PASS cce_rx: 28 passed
   SIGNOFF FAIL cce_top (not signed off): 27 passed; failed: slack, clocks, record
     fail setup/func/SS: -0.041307 ns, core_reset_reg/QN to u_rx/core_reset; 1 of 5356 endpoints
     fail hold/func/FF: -0.005199 ns, reg_addr[4]_reg/QN to tx_enable_reg/D; 9 of 5335 endpoints
     fail slew/func/TT: 138.81 ps (at most 60), u_packer.in_flight[27]_reg/CLK; 1 of 2384 pins
   SIGNOFF FAIL cce_top_eco (not signed off): 28 passed; failed: slack, clocks, record
     fail setup/func/SS: -0.091201 ns, core_reset_reg/QN to u_rx/core_reset; 2 of 5356 endpoints
     fail slew/func/TT: 138.81 ps (at most 60), u_packer.in_flight[27]_reg/CLK

The ``record`` failures compare the run's figures with ``runs/signoff.csv``,
written from route-13 (top setup +12.6 ps, cell area 2,672.8 um², wire
length 316,010 um), and follow from the other misses and the new
placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Route-13 (landed)
     - Clean-1
   * - Bank sign-off
     - PASS, setup +45.0 ps, hold +7.7 ps
     - PASS, setup +45.0 ps, hold +7.7 ps, IR 0.19%
   * - Receive sign-off
     - PASS, setup +47.6 ps
     - PASS, setup +47.6 ps, hold +0.9 ps, IR 0.18%
   * - Top setup, SS
     - +12.6 ps
     - -41.3 ps (1 endpoint)
   * - Top hold, FF
     - +14.4 ps
     - -5.2 ps (9 endpoints)
   * - Top port skew
     - 47.9 ps
     - 56.5 ps (limit 58.8)
   * - Top clock slew, TT
     - 21.9 ps
     - 138.8 ps at one register (limit 60)
   * - Top IR drop
     - 1.73% / 2.01%
     - 1.73% / 2.01%
   * - Top DRC, LVS, routing
     - clean
     - clean
   * - ECO share
     - 0.53%
     - 1.04% (77 added, 86 moved)
   * - ECO setup, SS
     - +9.1 ps
     - -91.2 ps (2 endpoints)

Own checks (``make checks``): every self-test passed. Scan shift passed on
all 12 chains (21,629 flops), the four-state reset check passed, idle power
was 11.2% (3.956 of 35.396 mW) with every root gate and SRAM enable quiet,
the ECO cell count passed at 1.04%, and the floorplan check passed for the
bank and the top. The receive partition's utilization failed at 39.2%, as
listed. Flat timing failed: setup -31.0 ps at the slow corner
(``scan_in[8]`` into ``u_bank3``'s first scan register) and hold -12.2 ps
at the fast corner (``frx_data[253]`` into ``u_rx``), -14.1 ps in shift.

Causes
------

The setup miss ends at the receive partition's ``core_reset`` pin. Its
view charges 162 ps of setup there, because the partition's clock pin is
driven straight from the top's tree buffer ``clkbuf_1_1_0_clk`` over
48 fF of wire, with 285 ps of slew at the pin. The top's tree stage left
that pin on the tree, since none of the nets it tried as a tap came
nearer to the target arrival, and the pin's view gives it no transition
limit. The closure stage's repair had met setup on its estimate, and its
own extraction after the incremental route read the same -41.3 ps and
-5.2 ps that sign-off then found, but the stage does not repair again
after routing.

The clock slew miss is a register at the end of a leaf net that the
closure's clock trim does not treat, since it moves only registers on
trunk nets.

Reading the partitions' pins from the top also showed that no transition
limit reached them at all: on route-13's top, 38 partition input pins were
over 320 ps at the slow corner, up to 592 ps at ``u_bank3/scan_in[0]``
(``runs/route_14.rst``). Clean-1's top was built before that was found.

Not run
-------

Nothing was recorded with ``--record`` from this run, and no figure of it
replaces a landed one in the README except where the README names
clean-1.

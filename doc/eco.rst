Top-level ECO
=============

The ECO revision of ``cce_top`` tightens the fabric's input and output
delays (``ftx_*``, ``frx_*``, functional mode) from 530 to 647 ps and moves
the received status words (``esq_valid``, ``esq_ready``,
``esq_entry[77:0]``) from the west edge to the south edge, with no added
cycle. The RTL, the scripts and the SDC of the base revision stay as they
are, so that ``make final-cce_top`` still rebuilds the base, and the ECO is
a script on the routed base database. The clock tree is frozen, at most 2%
of the top's own cells are added or moved, and the partitions take nothing:
their layouts and pins are those of the base.

Constraints
-----------

The top's SDC already takes the fabric budget from ``FABRIC_DELAY`` (see
the constraints note, section "Top-level budgets"), so the ECO needs no
patch: its flow run and its ``func`` mode set ``FABRIC_DELAY=647``, and the
SDC and its exceptions, each with its reason, are those of the base. The
status ports keep their 470 ps budget.

The script
----------

``make eco-cce_top`` copies ``build/cce_top/final.odb`` into the variant
``eco`` under ``build/cce_top_eco`` and runs ``flow/cce_top/eco.tcl`` there.
The procedures of the round are in ``flow/common/eco.tcl``.

1. Fill is removed and the incremental global route opened. The status
   pins go on M5 along the south edge below the channel between
   ``u_bank3`` and ``u_rx``, whose west edge holds the partition's own
   ``esq_*`` pins. The channel's edges and its M5 straps are found in the
   database. The pins are spread evenly over the free slots of the widest
   pitch that holds all 80. Since the east strip, the channel is 7.7 um
   wide and holds 74 slots at 0.096 um, so on route-8's top the pins stand
   on M5 tracks 0.048 or 0.096 um apart, from 191.388 to 198.828 um. They
   are ordered by the height of the partition pins, from east to west, so
   that the wires turn down the channel without crossing.
2. Each status port met ``u_rx`` through its port buffer at the west pin
   and repeaters across the lower banks (84 on route-8's top). The
   repeaters are removed, each partition pin joins its port buffer's inner
   net, and the 80 port buffers move beside the new pins. With every other
   cell LOCKED, the placer legalizes them, and the first incremental route
   closes.
3. The routed base is extracted in a session of its own, and its SPEF is
   read for each corner, so that the repair sees the timing that sign-off
   sees. The nets that the ECO changes are estimated from their global
   routes. An estimate from global routes alone is wrong here: after the
   first round's incremental route it covered only that round's nets, and
   the rest of the top, its clock tree included, read as bare pins (351
   hold misses down to -95 ps, against sign-off's 15 down to -9 ps).
4. The resizer works behind dont_touch on all else: slew and load on the
   status route alone, then hold wherever it fails, with only the clock
   nets held, since hold buffers stand before register and clock gate
   inputs. Hold buffers are capped at what the 2% share leaves, less forty
   for the passes that follow. Setup is repaired next, on the cells between
   the fabric ports and their first register or partition pin. For that
   repair every setup path that neither starts at a fabric input nor ends
   at a fabric output is cut, clock gate enables included, because the
   base's own misses outside the scope, as the worst endpoints, ended it
   with the fabric paths short. The SDC is written before the cuts, which
   stay in the session. No buffer is removed, no register is resized, and
   no clock net or clock cell is touched.
5. A fabric path still within 10 ps of a miss can pass a gate at its
   largest size that drives several loads, which the resizer fails to
   buffer. On route-8's top the AOI21x1 ahead of the enables of
   ``clock_gate_35`` to ``clock_gate_37`` had a slew of 85 ps, and
   ``clock_gate_37/ENA`` missed setup by 4.9 ps at sign-off. The gate on
   such a path with the slowest output and more than one load is copied,
   and the copy drives the path's load alone. Each endpoint is split once,
   eight at most.
6. Hold is repaired once more, within the share less five. The setup
   repair speeds paths that the first hold repair had left with little
   slack: without this pass, ``ftx_ready`` to ``ftx_data[65]_reg`` missed
   hold by 6.9 ps at SS and ``ftx_valid_reg`` to
   ``u_packer.cells_in_flight[1]_reg`` by 4.2 ps at FF. The setup cuts still
   stand in this pass, so a cut register-to-register path through a new
   hold buffer is not checked for setup here. Sign-off checks it.
7. The new and resized cells are legalized with all others LOCKED and
   PLACED again after it. A cell that only changed threshold voltage has
   the same footprint and pin shapes as before (checked against the
   LEF), so it is held like an unchanged cell and its wires stay. On the
   clean-2 top, legalizing and routing the fabric repair's 119 OA211x2
   swaps again left 37 route violations in the east region. ``scripts/eco_cells.py`` counts the placed ECO
   against the base before the long route and stops the run if it fails.
8. The wires of every net whose pins changed or moved, or that has a new,
   moved or resized cell other than such a swap, are destroyed. Global and detailed routes follow.
   An ECO's detailed route on a routed block can stop with DRT-1231 (a pin
   without access point) at a cell that it did not change. Each such pin
   is then cleared in the first way that applies: the changed cells beside
   its cell are legalized again with a wider clearance; or the wire of the
   pin's own net, a signal net of at most eight pins, is destroyed so that
   the router reaches the pin again from the net's guide (once a pin); or
   the pin's cell moves to the nearest free sites of its row, unless it is
   a clock cell (a register, latch, clock gate or a cell on a clock net),
   which the ECO never moves; or, for such a cell, the cells that abut it
   in its row move instead, where they are not clock cells (once a pin).
   The nets of every legalized or moved cell are
   routed again, and the route starts over, at most three times. A pin
   that none of these reaches is reported, and the stage stops when no pin
   could be cleared. ``make test-eco-retry`` (in CI) runs these rules on a
   small top (``tests/eco_retry.tcl``) and is seen to fail when the ECO's
   registers are let move. The closure uses the same retry, but there only
   a cell that drives a clock net stays in place. Fill and the supply
   connections follow, and the result is written as the variant's
   ``6_1_fill.odb``.
9. The flow's own steps finish it (``do-6_report do-gds``), and the target
   copies ``final.odb``, ``final.gds`` and the base's synthesis netlist,
   which the ECO shares, into ``build/cce_top_eco``.

On route-9's base the scan enable nets stood at the slew limit at FF, and
the ECO's routes nearby took a pin of them just over it (0.01 and 0.11 ps
on two ``queue_entry`` scan enables of ``u_packer``, from 0.1 fF more
wire). Since route-13 the base splits those nets before its tree, and its
worst slew is 289 ps. The ECO does not repair them. The resizer builds its trees from the session's
global routes, which do not reach the pins of unchanged nets, and
``repair_design`` on the wide unchanged nets stopped with RSZ-0074 ("found
route to 1 pins, expected 43").

Cell count
----------

``scripts/eco_cells.py BASE ECO`` matches cells by name. Own cells are the
standard cells with a function: fill, decap and taps are left out, so new
fill does not count. It reports the cells added, moved, resized and
removed, and fails when the added and moved cells exceed 2% of the base's
own cells, when a clock cell (a cell on a clock net, a register, latch or
clock gate) is added, removed, resized or moved, or when a partition or
macro changed. The target writes its count to ``build/cce_top_eco/cells.txt``.
``make checks-eco`` runs its self-test on the cases made by
``tests/cases/eco_cases.py`` (a base of 254 own cells, one ECO within the
share and three that break one rule each) and then counts the built ECO.

Sign-off
--------

``signoff/cce_top_eco.toml`` has the base's includes, limits, macros,
crossings and scan settings, the ECO's files, ``FABRIC_DELAY=647`` in the
``func`` mode, and 647 ps port targets for ``ftx_*`` and ``frx_*``. Sign-off
holds each port to the first entry that names it, which is the locked 530 ps
one, so its ``sdc`` check takes 530 ps as the bar. An early run of a copy of
the configuration with ``FABRIC_DELAY=530`` passed the ``sdc`` check, and so
did the same copy with the 647 ps entry in a file of its own included ahead
of the locked one; with 400 ps it failed against 0.53 ns. The tool therefore
cannot hold the ECO to its own budget, which stands as a ``tool:`` row in
``signoff/pending``. ``scripts/eco_budget.tcl`` checks it instead: it reads
the top's netlist and SDC in ``sta`` with the ``FABRIC_DELAY`` of the ECO's
``func`` mode, writes the constraints back and requires a ``-max`` of at
least 647 ps and a ``-min`` of at most 0 against ``clk`` on every fabric
port (525 ports). Its self-test fails at 530 ps and passes at 647 ps, and
``make checks-eco`` runs both.

Its ``[frozen]`` table starts from the base's ``build/cce_top/final.odb``.
It keeps the ports, the logic, the clock tree, the outline, the pins with
their edges and order, and the supply layers above M7 (V7 to M9). The only
exception is ``esq_*``: every ``icm_*`` pin stays where the base has it.
Placement is not kept, since
the ECO removes and moves cells by design; the cell count covers it.

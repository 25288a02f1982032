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
   pitch that holds all 80. The channel is 7.7 um wide and holds only 74
   slots at 0.096 um, so the pins stand on free M5 tracks 0.048 or
   0.096 um apart. They are ordered by the height of the partition pins,
   from east to west, so that the wires turn down the channel without
   crossing.
2. Each status port met ``u_rx`` through its port buffer at the west pin
   and repeaters across the lower banks. The repeaters are removed, each partition pin joins its port buffer's inner
   net, and the 80 port buffers move beside the new pins. With every other
   cell LOCKED, the placer legalizes them, and the first incremental route
   closes.
3. The routed base is extracted in a session of its own, and its SPEF is
   read for each corner, so that the repair sees the timing that sign-off
   sees. The nets that the ECO changes are estimated from their global
   routes. An estimate from global routes alone is wrong here, because
   after the first round's incremental route it covers only that round's
   nets, and the rest of the top, its clock tree included, reads as bare
   pins with hold misses that sign-off does not see.
4. The resizer works behind dont_touch on all else: slew and load on the
   status route alone, then hold wherever it fails, with only the clock
   nets held, since hold buffers stand before register and clock gate
   inputs. Hold buffers are capped at what the 2% share leaves, less forty
   for the passes that follow. Setup is repaired next, on the cells between
   the fabric ports and their first register or partition pin. For that
   repair every setup path that neither starts at a fabric input nor ends
   at a fabric output is cut, clock gate enables included, because the
   base's own worst endpoints outside the scope would stop it with the
   fabric paths short. The SDC is written before the cuts, which
   stay in the session. No buffer is removed, no register is resized, and
   no clock net or clock cell is touched.
5. A fabric path still within 10 ps of a miss can pass a gate at its
   largest size that drives several loads, which the resizer fails to
   buffer, such as an AOI21x1 ahead of several clock gate enables. The
   gate on such a path with the slowest output and more than one load is copied,
   and the copy drives the path's load alone. Each endpoint is split once,
   eight at most.
6. Hold is repaired once more, within the share less five. The setup
   repair speeds paths that the first hold repair had left with little
   slack, such as ``ftx_ready`` into ``ftx_data`` and ``ftx_valid_reg``
   into ``u_packer``. The setup cuts still
   stand in this pass, so a cut register-to-register path through a new
   hold buffer is not checked for setup here. Sign-off checks it.
7. The new and resized cells are legalized with all others LOCKED and
   PLACED again after it. A cell that only changed threshold voltage has
   the same footprint and pin shapes as before (checked against the
   LEF), so it is held like an unchanged cell and its wires stay. Such
   swaps, padded, moved and routed again in the congested east region,
   leave violations that the detailed route does not clear.
   ``scripts/eco_cells.py`` counts the placed ECO against the base before
   the long route and stops the run if it fails.
8. The wires of every net whose pins changed or moved, or that has a new,
   moved or resized cell other than such a swap, are destroyed. Global and
   detailed routes follow.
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
   The nets of every legalized or moved cell are routed again, and the
   route starts over, at most three times. A pin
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

The ECO does not repair the slew of nets that it leaves unchanged. The
resizer builds its trees from the session's global routes, which do not
reach the pins of unchanged nets, and ``repair_design`` on the wide
unchanged nets stops with RSZ-0074 ("found route to 1 pins, expected 43").
The base splits its scan enable nets before its tree, which leaves them
margin for the ECO's routes beside them: the clean-3 ECO's worst slew is
285.6 ps at SS against 320 ps, with no pin over.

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
one, so its ``sdc`` check takes 530 ps as the bar. A copy of the
configuration with ``FABRIC_DELAY=530`` passes the ``sdc`` check, and so
does the same copy with the 647 ps entry in a file of its own included
ahead of the locked one. With 400 ps it fails against 0.53 ns. The tool therefore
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
Placement is not kept, since the ECO removes and moves cells by design,
and the cell count covers it.

The pin order item fails at one pin, so the ECO is not signed off. In the
base, ``esq_entry[77]`` stands below ``icm_valid`` on the west edge. With
every ``esq_*`` pin on the south edge, ``icm_valid`` comes first after the
corner, and the item counts that as a change of order although the pin
keeps its edge, place and shape. Adding ``icm_valid`` to
``frozen.except`` passes the item, but it would also let a change of that
pin's shape pass the pins item, so the miss stands in
``signoff/pending``.

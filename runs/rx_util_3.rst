Receive utilization, third attempt (rx-3)
=========================================

The receive partition is signed off at 104.76 x 143.64 um, where its
routed utilization is 39.2% against the specification's 55% (route-10).
The two earlier attempts at a lower outline (route-5 and route-6) failed in
the detailed route: the sequence table packed beside the west SRAMs, and
the channel mouths where both SRAM pairs' buses turn into the band
overflowed. Rx-3 changed both causes, in a scratch build of the partition
alone, with the same pin edges, pin order and pitch. The top was not built
on it.

Outline
-------

The 259 ``frx_*`` pins at 0.096 um need a band at least 25.3 um tall. At
the old width of 104.76 um, the lowest outline that holds that band
(122.58 um, 448 rows) leaves 6,238 um² beside the SRAMs, which puts the
routed partition's 3,252 um² of cells at 52.1%, so 55% also needs a
narrower partition. The channel between the SRAM pairs was cut to 34.09 um,
as wide as its two 7 um escape lanes and the 20 um read select column
between them. The best candidate, B3, is 102.33 x 123.66 um (452 rows, a
26.39 um band). In the top it would leave the channel between the right
banks and ``u_rx`` at 10.10 um instead of 7.67 um, within the 12 um limit.

Placement and global route
--------------------------

A soft placement blockage at 70% over the strip of the band between the two
channels' mouths kept the sequence table out of it while the cells are
spread (``pre_global_place.tcl`` in the trial), with the placement density
at 0.60.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Outline (um)
     - Density, mouth screen
     - Utilization placed
     - Global route after the tree
     - Utilization at global route
   * - route-10 (signed off)
     - 104.76 x 143.64
     - 0.45, none
     - 34.2%
     - 0 overflow
     - 39.2% routed
   * - A
     - 102.33 x 122.58
     - 0.60, none
     - 48.2%
     - 33 (M2 9, M4 23, M5 1)
     - 55.7%
   * - B1
     - 102.33 x 122.58
     - 0.60, 70%
     - 48.3%
     - 0, 55.8% usage
     - 56.2% (over the 56% bound)
   * - B2
     - as B1, routability from the global router
     - 0.60, 70%
     - OpenROAD stopped (signal 8 in the resizer)
     - not run
     - not run
   * - B3
     - 102.33 x 123.66
     - 0.60, 70%
     - 47.3%
     - 0, 53.0% usage
     - 54.4%

Detailed route of B3
--------------------

Six threads, 22 passes allowed. The run was stopped after 17 passes:

.. code-block:: none

   violations by pass: 24,368 14,329 14,096 7,955 6,235 5,596 4,909 4,361
                       4,090 3,780 3,054 2,516 1,822 1,446 1,307 1,188 1,139

At pass 15, 1,154 of the 1,188 violations lay in the north channel at
x = 40 to 55 um, y = 85 to 115 um, across the north SRAMs' write data pins,
where every M4 track carries a write data wire (end-of-line keep-outs and
shorts on M2 to M4). The mouth screen had pushed the sequence table out of
the band into that span, which it filled to 64% of its area when placed
and 78% after the tree, against 46% in route-10's routed partition. Global
routing does not see it: B3 had no overflow there.

Result
------

The attempt is not adopted, because its route did not converge. It is the
third attempt at the target, so the item stays in ``signoff/pending`` with
route-10's 39.2% as its best routed figure. The cause now found is local
cell density over the write data pins of the north channel, which a next
attempt would screen as the band's mouths were screened. Not run: passes 18
to 22, the GDS, sign-off and the top on this outline.

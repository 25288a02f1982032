# Dovecote-CCE

Dovecote-CCE is the credit and flow-status control-cell engine of a VOQ
chassis switch device. Grant events from the egress credit scheduler and
flow-status events from the ingress queue manager update per-peer flow state
held in 24 SRAMs across four bank partitions. A packer sends the changed
state to the other devices of the chassis as CRC-protected 512-bit control
cells, and a receive partition checks the cells that arrive, keeps them in
sequence per source and unpacks their words for the local ingress credit
manager and egress scheduler. It is built in ASAP7 at 850 MHz as four
identical bank partitions (`cce_bank`), a receive partition (`cce_rx`) and a
top level (`cce_top`), with 28 SRAM macros.

![Top level routed on the 309.10 x 257.04 um die (route-9): four banks around the spine, the packer upper right, the receive partition lower right](runs/cce_top_routed.png)

**Status: not signed off.** The partitions are route-7's, and the top was
routed again on their views in route-9. The bank partition is signed off:
SIGNOFF PASS with 28 checks passed. The receive partition's sign-off run
is OPEN with 24 checks passed (routing and DRC at two spots, setup -39.1 ps
on two endpoints, clock slew at the sequence table's registers). The top's
tree now takes its clock wire values from the extraction of route-8's
routed clock nets, and its balance works on every subtree of the core
clock, with repeaters again after it. Its sign-off run is OPEN with 25
passed: setup -45.4 ps (10 endpoints), hold -2.1 ps (3 endpoints), port
skew 66.6 ps against 58.8 ps (4 port registers) and slew at 14 data pins,
with IR drop, DRC and LVS passing. The ECO revision ran on route-9's
top (0.69% of the top's cells added or moved) and its sign-off run passes
frozen, equivalence, IR drop and LVS, with setup -24.3 ps on 4 endpoints
(one of them the fabric input `frx_valid` at the ECO's 647 ps budget) and
the base's port skew and slew. Every miss stands in
`signoff/pending`. Flat timing, idle power, the reset check and scan shift
ran on the final netlists. Figures come from the runs named in the table
and in `runs/runs.rst`, `runs/route_7.rst` and `runs/route_9.rst`; route-9's
top and ECO were built with the scripts of commit f949b16.
The RTL is frozen (see below).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Event rate | one grant and one status event every 2 cycles | 1.000 cycle | bench `workload` |
| Cell rate, full load | 6.0 to 6.1 cycles | 6.000 | bench `workload` |
| Receive rate | at most 6.0 cycles a cell | 4.007 | bench `workload` |
| Pick to first beat | at most 10 cycles | 9 (8 from the pick register) | RTL assertion, bench `latency` |
| Bench | every run passes | 12 runs, 16 of 16 items | `signoff --only lock,design,bench` |
| Coverage | 90% lines and branches | 100%, 100% | `signoff --only coverage`, in CI |
| Mutants, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff --only mutants`, in CI |
| Mutants, bank | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | `signoff run signoff/cce_bank.toml` |
| Bank cells (synthesis) | about 20,000 | 19,040 | route-3 |
| Receive cells (synthesis) | about 18,500 | 14,768 | route-3 |
| Top's own cells (synthesis) | about 15,500 | 13,408 | route-3 |
| Bank utilization | 53% | 53.3% routed | route-4, `scripts/check_floorplan.py --final` |
| Receive utilization | 55% | 37.9% routed at 104.76 x 143.64 um; listed in `signoff/pending` | route-7, `scripts/check_floorplan.py --final` |
| Bank route | no DRC violation | 0 after 8 passes (61 min, 6 threads) | route-4, fifth bank route |
| Receive route | no DRC violation | 2 after 22 passes (54 min, 7 threads), where the route stops; 2 deck markers at one of them | route-7 |
| Top route | no DRC violation | 0 after seven passes (36 min, 6 threads), on route-7's views | route-9 |
| Bank setup and hold, every mode and corner | not negative | setup +45.0 ps, hold +7.7 ps | route-7 sign-off (as route-4) |
| Static IR drop, partitions | 0.5% | bank 0.19% (VSS), 0.16% (VDD); receive 0.17% | route-7 sign-off |
| Static IR drop, top | 2.5% | VSS 1.73%, VDD 2.01% at 150.6 mW, the partitions counted at their own runs' power | route-9 sign-off |
| Bank port skew | 5% of the period (58.8 ps) | 51.3 ps (394 registers) | route-4 sign-off |
| Scan shift | every chain | bank 2 chains, 3,797 flops; receive 2 chains, 4,057 flops; top 12 chains, 21,629 flops through every partition | route-9 final netlists, `scripts/scan_shift.py` |
| Top setup and hold, every mode and corner | not negative | setup -45.4 ps (10 endpoints, SS), hold -2.1 ps (3 endpoints, FF) | route-9 sign-off |
| Top port skew | 5% of the period (58.8 ps) | 66.6 ps at SS (4 of 314 port registers), 60.4 ps at TT (2), met at FF | route-9 sign-off |
| Flat timing, whole design | not negative | setup -92.1 ps (7 endpoints, slow, func, from `scan_in[8]` into `u_bank3`), hold -2.1 ps (fast, func, the top's own paths) and -0.8 ps (fast, shift) | route-9 final netlists, `scripts/flat_timing.tcl` |
| Global route overflow after the tree | none | bank 0 (44.1% usage, route-4), receive 0 (route-7); top 3,024 after five rounds, left to the detailed route, which ends with none (route-9) | route-7, route-9 |
| Outline | about 1.2:1 | 309.10 x 257.04 um (1.20:1) | `flow/cce_top/config.mk` |
| Plain channels | at most 12 um | 11.99 um (spine); 7.7 um east channel since the east strip | `scripts/check_floorplan.py` |
| SLVT share | at most 35% | bank 6.3%, receive 16.5%, top 16.9% (2,646 of 15,703 cells), routed | route-4, route-7, route-9 |
| Idle standard-cell power | at most 15% of full load | 11.6% (3.953 mW idle, 34.018 mW full load, typical corner, extracted parasitics); every root gate closed and every SRAM disabled in the idle window | route-9 final netlists, `scripts/idle_power.py` |
| Sign-off, every level | SIGNOFF PASS | bank: PASS (28 checks); receive: OPEN, 24 passed (routing, drc, slack, clocks open); top: OPEN, 25 passed (slack, clocks, electrical, levels open); ECO: FAIL, 26 passed, its misses not yet on the pending list in that run (slack, clocks, electrical; levels open) | route-9 runs, on route-7's partitions |

Figures that rest on the SRAMs' typical-only views or on placement
parasitics are estimates.

## RTL freeze

The RTL is frozen from commit 1bee66d. Its last changes came from the top's
placement on the wider die: the packer's in-flight mask is a register, so
that no peer decode stands ahead of the round-robin search (placed WNS
-100.4 ps before), and the bank buses are merged pairwise at their pin bands
(`runs/route_3.rst`). CI runs coverage from here on. A later RTL change needs
a reason from a report, a review or a failing test.

## Open items

- Receive partition: built at 104.76 x 143.64 um and density 0.45 with its
  clock gates kept at their placed positions (route-7). Its route stops
  after 22 passes with two violations, a signal wire against a supply via
  stack each, at the upper SRAM pair's read columns. Giving every gate back
  its position leaves the sequence table's registers with clock slew up to
  215 ps against 60 ps, and the gate of 257 registers with a setup miss of
  39.1 ps on its enable. Its utilization is 37.9% against 55% (review
  findings F8 to F10). A scratch build in route-8 split each small gate
  into one copy for each group of its registers within 30 um, and left the
  large gates where the tree builder put them: clock slew 52.8 ps with no
  pin over the limit, and the gate enable met, but the root gate's enable
  then missed setup by 62 ps and the route ended with 13 violations. A
  second scratch build in route-9 copied the cells of the root gate's
  enable path for the enable alone, so that hold delay on the reset trunk
  no longer lies on it: setup passed at sign-off (+35.4 ps) and
  equivalence passed with the copies, but the clones' scan enable pins
  reached 512 ps of slew, port skew rose to 96.2 ps, three router
  violations were left, and the GDS and database did not match in
  sign-off's LVS. A second iteration traced the mismatch to the scratch
  folder's GDS merge (a copied layer map whose LEF paths did not resolve),
  buffered the clones' scan enables (worst slew 341 ps) and brought port
  skew to 20.8 ps, but its route ended with 16 violations on the M5 supply
  strap's via column. It is not in the committed flow (`runs/route_9.rst`).
- Top: route-9's sign-off run is OPEN on setup (-45.4 ps, 10 endpoints),
  hold at the fast corner (-2.1 ps, 3 endpoints), port skew (66.6 ps
  against 58.8 ps, early registers under leaf buffers, which the balance
  does not give delay buffers yet) and slew at 14 data pins (356 ps
  against 320 ps). The closure stage on extracted parasitics
  (`make close-cce_top`) now routes its new nets with the router's
  capacity taken as unlimited, and on route-8's top it routed 148 new
  cells with no detour (setup -60.9 to -19.4 ps, hold -9.0 to -7.0 ps).
  On route-9's top a 25 ps hold margin gave 1,396 hold buffers and 370
  violations in the spine; with the flow's 10 ps margin (107 cells) its
  route was stopped by the machine's memory, so it is not used yet. Flat
  timing misses by 92.1 ps (setup, `scan_in[8]` into `u_bank3`), 2.1 ps
  and 0.8 ps (hold).
- Every `make final-*` streams the partitions' GDS again, because the
  flow's GDS rule has a phony prerequisite, and the new file's date makes
  the top's `levels` check and the partitions' power at the top depend on a
  partition sign-off run made after the last `make`, as `make signoff`
  does. Note that `make -n` on these targets still runs their recursive
  steps, copies included.
- The ECO revision (`make eco-cce_top`, `signoff/cce_top_eco.toml`,
  `doc/eco.rst`) ran on route-9's routed top in 37 minutes: 80 status pins
  on the south edge, 84 repeaters of the old west route removed, 27 cells
  added and 82 moved (0.69% of 15,703, against 2%), 207 resized, and a
  detailed route of 682 nets to no violation. Its sign-off run passes
  frozen, equivalence, routing, IR drop and LVS. Its own miss is the fabric
  input `frx_valid`, which meets the receive partition's pin with no top
  logic between them and misses by 6.5 ps at the 647 ps budget; the rest
  (setup from `core_reset_reg`, port skew, slew) are the base's. The run
  was made before `signoff/pending` had rows for `cce_top_eco`, so those
  items read FAIL in it; the rows are now listed and the run was not
  repeated.
- The flow's own timing mode bounds `scan_en` to the ring clock's registers
  by the clock-crossing limit of one core period, which sign-off's modes do
  not see; in the partitions its repair reports about -220 ps there, to no
  effect. The top's SDC bounds `scan_en` from its pin instead.
- The root clock gates' enables include busy flags without a reset, so a
  four-state gate simulation from power-up keeps them unknown, and the idle
  power check starts its flops at zero. The four-state reset check passes
  on the synthesized and on route-9's final netlists (8 control outputs
  known after reset).
- Five mutant survivors in the bank's draw change only clock-gate enables, a
  flag read twice inverted or a value that no user reads, which no port
  shows (`doc/verification.rst`). The idle power check holds those gates
  closed and those enables low in the idle window on the gate netlists.

## Building

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog and the ASAP7 kit. `make model` also needs
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with mutants, the bank's flow through global placement with its checks, every level's synthesis and `signoff --early`, and the floorplan check |
| `make bench` | `signoff run signoff/cce_top.toml --only lock,design,bench` |
| `make model` | the two Murphi models and their deliberate-fault runs |
| `make place-cce_bank`, `make place-cce_rx` | a partition through placement and a trial global route |
| `make final-cce_bank`, `make final-cce_rx` | a partition through its clock tree, route and GDS |
| `make abstract-cce_bank`, `make abstract-cce_rx` | a partition's LEF and its Liberty view a corner, from its routed database |
| `make final-cce_top` | the top on the partitions' views through its clock tree, route and GDS |
| `make close-cce_top` (any level) | the closure stage on a routed level: repair with extracted parasitics and an incremental route; `final-*` runs it for the levels in `CLOSED_LEVELS`, which is empty in route-9 |
| `make eco-cce_top` | the ECO revision, a script on the routed base top (`doc/eco.rst`) |
| `make signoff` | every level from a clean checkout, `signoff run` on each, then `make checks` |
| `make checks` | the own checks on the final databases: floorplan, scan shift, four-state reset, flat timing, idle power and gating |
| `make bumps` | the top's bump feed points for sign-off's drop analysis (`signoff/cce_top.bumps.toml`, generated) |

A stage is made again when the content of one of its scripts changes.
CI runs `.ci/run`, which installs what is missing and runs `make ci`.

## Documents

- `doc/plan.rst`: the plan, with partition boundaries, read timing,
  floorplan and power.
- `doc/interface.rst`: ports, registers and behaviour, fully enough to
  verify from.
- `doc/constraints.rst`: clocks, modes, port budgets and exceptions.
- `doc/verification.rst`: the bench runs, the layout and gate-level checks,
  flat timing and idle power.
- `doc/eco.rst`: the top-level ECO revision and how it is built and counted.
- `doc/models.rst`: the Murphi models and what they found.
- `doc/design_review.rst`: the review findings and their tests.
- `runs/`: the table of runs and a record of each run that decided something.

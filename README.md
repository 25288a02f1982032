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

![Top level routed on the 309.10 x 257.04 um die (route-13, closed): four banks around the spine, the packer upper right, the receive partition lower right](runs/cce_top_routed.png)

**Status: the partitions are signed off, the top is not.** The bank
(route-7) has SIGNOFF PASS with 28 checks passed and the receive partition
(route-10) SIGNOFF PASS with 27, and a clean `make signoff` of commit
a08feb6 (clean-1, `runs/clean_1.rst`) rebuilt both and signed them off
again. The top's SDC now sets the kit's 320 ps transition limit on the
whole design, because the partitions' timing views give their inputs no
limit and neither the top's repair nor its sign-off had judged the slew of
a top net where it enters a partition. Under that limit route-13's closed
top, which a08feb6 had signed off, has 38 partition input pins over at the
slow corner (592 ps at `u_bank3/scan_in[0]`), and its ECO revision 36;
both stand in `signoff/pending`, and their other checks pass. Clean-1
placed the top afresh and missed setup by 41.3 ps at `u_rx/core_reset`,
hold by 5.2 ps and the clock slew limit at one register. Route-14 built the
top with the limit: every partition pin now meets it and the flat
`scan_in[8]` miss is gone, but its base misses setup by 6.7 ps, hold by
19.9 ps, port skew and clock slew, and its closure stage stalled at 2,822
route violations in the spine (`runs/route_14.rst`). Open in
`signoff/pending`: the top's and the ECO's electrical items, the receive
partition's utilization (39.2% against 55%) and flat timing. Figures come
from the runs named in the table and in `runs/runs.rst`; route-10's
receive partition was built with the scripts of commit 81397d3, route-13's
top and its ECO with those of commit 689a735, clean-1 from a08feb6, and
route-14 from a08feb6 with this commit's SDC and closure fix.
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
| Receive utilization | 55% | 39.2% routed at 104.76 x 143.64 um; listed in `signoff/pending` | route-10, `scripts/check_floorplan.py --final` |
| Bank route | no DRC violation | 0 after 8 passes (61 min, 6 threads) | route-4, fifth bank route |
| Receive route | no DRC violation | 0 after 22 passes (38 min, 6 threads) | route-10 |
| Top route | no DRC violation | route-13: 0 after seven passes (21 min, 8 threads), closure's incremental route 0 after seven passes (25 min); clean-1: 0 after seven, closure 0 after fifteen; route-14: 0 after eight passes (56 min, 4 threads), closure 2,822 after 64 passes | route-13, clean-1, route-14 |
| Bank setup and hold, every mode and corner | not negative | setup +45.0 ps, hold +7.7 ps | route-7 sign-off (as route-4) |
| Static IR drop, partitions | 0.5% | bank 0.19% (VSS), 0.16% (VDD); receive 0.18% (VSS), 0.17% (VDD) | route-7 and route-10 sign-off |
| Static IR drop, top | 2.5% | VSS 1.73%, VDD 2.01% at 151.4 mW, the partitions counted at their own runs' power | route-13 sign-off |
| Bank port skew | 5% of the period (58.8 ps) | 51.3 ps (394 registers) | route-4 sign-off |
| Scan shift | every chain | bank 2 chains, 3,797 flops; receive 2 chains, 4,057 flops; top 12 chains, 21,629 flops through every partition | route-13 final netlists, `scripts/scan_shift.py` |
| Top setup and hold, every mode and corner | not negative | route-13 closed: setup +12.6 ps (SS), hold +14.4 ps (FF); its ECO revision setup +9.1 ps, hold +14.4 ps, `frx_valid` +43.2 ps at the 647 ps budget. Clean-1: setup -41.3 ps, hold -5.2 ps; its ECO setup -91.2 ps. Route-14 base: setup -6.7 ps, hold -19.9 ps | route-13, clean-1 and route-14 sign-off |
| Top slew, every pin | 320 ps (the kit's limit, set in the SDC) | route-13 closed: 38 partition input pins over at SS, 592 ps at `u_bank3/scan_in[0]`; listed in `signoff/pending`. Route-14 base: 2 pins over, 338 ps at `esq_entry[20]` | route-13 and route-14 sign-off |
| Top port skew | 5% of the period (58.8 ps) | route-13 closed: 47.9 ps at SS (`queue_write[0]_reg`, 0 of 314 over), clock slew 21.9 ps against 60; clean-1: 56.5 ps, clock slew 138.8 ps at one register; route-14 base: 89.7 ps at one register, clock slew 106.5 ps | route-13, clean-1 and route-14 sign-off |
| Flat timing, whole design | not negative, no pin over its transition limit | route-13 closed: setup -66.6 ps (2 endpoints, slow, func, `scan_in[8]` into `u_bank3`), hold +6.0 ps (fast), 38 pins over (592 ps); clean-1: setup -31.0 ps, hold -12.2 ps; route-14 base: setup -6.7 ps (the top's own path), hold -24.6 ps (slow) and -19.9 ps (fast), 3 pins over (338 ps) | route-13, clean-1 and route-14 netlists, `scripts/flat_timing.tcl` |
| Global route overflow after the tree | none | bank 0 (44.1% usage, route-4), receive 0 (route-10); top 3,673 after five rounds, left to the detailed route, which ends with none (route-13) | route-10, route-13 |
| Outline | about 1.2:1 | 309.10 x 257.04 um (1.20:1) | `flow/cce_top/config.mk` |
| Plain channels | at most 12 um | 11.99 um (spine); 7.7 um east channel since the east strip | `scripts/check_floorplan.py` |
| SLVT share | at most 35% | bank 6.3%, receive 16.6%, top 16.2% (2,661 of 16,376 cells), routed | route-4, route-10, route-13 |
| Idle standard-cell power | at most 15% of full load | 11.4% (4.113 mW idle, 35.972 mW full load, typical corner, extracted parasitics); every root gate closed and every SRAM disabled in the idle window | route-13 final netlists, `scripts/idle_power.py` |
| Sign-off, every level | SIGNOFF PASS | bank: PASS (28 checks, route-7; clean-1 PASS); receive: PASS (27 checks, route-10; clean-1 PASS, 28); top: OPEN (28 passed, electrical pending) on route-13's closed top under the transition limit, FAIL on clean-1 (27 passed); ECO: OPEN (29 passed, electrical pending) on route-13's ECO, FAIL on clean-1 (28 passed) | route-7, route-10, route-13 runs recorded at this commit, `runs/clean_1.rst` |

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

- Receive partition: signed off at 104.76 x 143.64 um (route-10), where
  its utilization is 39.2% against 55% (review findings F8 to F10). Hold
  passes by 0.9 ps at the typical corner.
- The top is not signed off. Route-13's closed top misses only the new
  transition limit at 38 partition pins. The top is not reproduced by a
  clean build: clean-1's misses setup, hold and clock slew, and route-14's
  base, built with the limit, misses setup by 6.7 ps, hold by 19.9 ps, port
  skew (89.7 ps at one register) and clock slew (106.5 ps at
  `device_id[3]_reg`), all of which its closure stage planned and repaired
  on its estimate.
- The closure stage's incremental route did not converge on route-14's
  top: 508 added cells, 2,822 violations left in the spine, as route-12's
  stalled at 208 there. Its slew repair on extracted wires reads the
  global-route margin of 35% (161 buffers on route-14's top), and its
  retry of a pin without access point destroys that pin's whole net (101
  pins on route-14's). The stage also does not repair again after its
  route: on clean-1 it read the -41.3 ps and -5.2 ps that sign-off found.
- The receive partition's clock pin was left on a tree net of the top in
  route-13 and clean-1, 48 fF of wire from its driver with 285 ps of slew
  at the pin, because no tap that the tree stage tried came nearer the
  target arrival; the view then charges 162 ps of setup at `core_reset`.
  The transition limit does not catch it, as 285 ps is under 320.
- The closure's clock trim moves registers off trunk nets but not a
  register with high slew at the end of a leaf net (clean-1's
  `u_packer.in_flight[27]_reg`, 138.8 ps).
- Flat timing on route-13 missed by 66.6 ps at `scan_in[8]` into
  `u_bank3`'s first scan register: the top's net into the bank had 592 ps
  of slew, and the bank's hold buffer behind it took 479 ps instead of
  107 ps. On route-14's base that path has margin.
- Route-13's top was placed on route-7's receive views: the flow's make
  rules compare dates, and the newer receive views were dated back so that
  route-12's and route-13's runs kept that placement. Clean-1 placed the
  top again on the current views.
- Every `make final-*` streams the partitions' GDS again, because the
  flow's GDS rule has a phony prerequisite, and the new file's date makes
  the top's `levels` check and the partitions' power at the top depend on a
  partition sign-off run made after the last `make`, as `make signoff`
  does. Note that `make -n` on these targets still runs their recursive
  steps, copies included.
- The flow's own timing mode bounds `scan_en` to the ring clock's registers
  by the clock-crossing limit of one core period, which sign-off's modes do
  not see; in the partitions its repair reports about -220 ps there, to no
  effect. The top's SDC bounds `scan_en` from its pin instead.
- The root clock gates' enables include busy flags without a reset, so a
  four-state gate simulation from power-up keeps them unknown, and the idle
  power check starts its flops at zero. The four-state reset check passes
  on the synthesized and on route-13's final netlists (8 control outputs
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
| `make close-cce_top` (any level) | the closure stage on a routed level: a clock trim, repair with extracted parasitics and an incremental route; `final-*` runs it for the levels in `CLOSED_LEVELS` (`cce_top`) |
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

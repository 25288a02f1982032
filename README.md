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

**Status: every level signed off.** The bank (route-7) has SIGNOFF PASS
with 28 checks passed, the receive partition (route-10) SIGNOFF PASS with
27, the top (route-13, on those partitions' views, through its closure
stage) SIGNOFF PASS with 29, `levels` among them, and the ECO revision on
that top SIGNOFF PASS with 30 (6 cells added and 81 moved, 0.53% against
2%). The top's closure stage repairs the routed top on its extraction and
first trims its clock tree there, which took the last port skew and clock
slew misses of route-13's base. Two items stay open in `signoff/pending`,
both from the project's own checks: the receive partition's utilization
(39.2% against 55%) and flat timing across the hierarchy (setup -66.6 ps
at `scan_in[8]` into `u_bank3` in the functional mode). Flat timing, idle
power, the reset check and scan shift ran on the final netlists. Figures
come from the runs named in the table and in `runs/runs.rst`,
`runs/route_7.rst`, `runs/route_10.rst` and `runs/route_13.rst`;
route-10's receive partition was built with the scripts of commit 81397d3,
and route-13's top and its ECO with those of commit 689a735.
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
| Top route | no DRC violation | 0 after seven passes (21 min, 8 threads); closure's incremental route 0 after seven passes (25 min) | route-13 |
| Bank setup and hold, every mode and corner | not negative | setup +45.0 ps, hold +7.7 ps | route-7 sign-off (as route-4) |
| Static IR drop, partitions | 0.5% | bank 0.19% (VSS), 0.16% (VDD); receive 0.18% (VSS), 0.17% (VDD) | route-7 and route-10 sign-off |
| Static IR drop, top | 2.5% | VSS 1.73%, VDD 2.01% at 151.4 mW, the partitions counted at their own runs' power | route-13 sign-off |
| Bank port skew | 5% of the period (58.8 ps) | 51.3 ps (394 registers) | route-4 sign-off |
| Scan shift | every chain | bank 2 chains, 3,797 flops; receive 2 chains, 4,057 flops; top 12 chains, 21,629 flops through every partition | route-13 final netlists, `scripts/scan_shift.py` |
| Top setup and hold, every mode and corner | not negative | setup +12.6 ps (SS), hold +14.4 ps (FF); ECO revision setup +9.1 ps, hold +14.4 ps, `frx_valid` +43.2 ps at the 647 ps budget | route-13 sign-off (closed top and ECO) |
| Top port skew | 5% of the period (58.8 ps) | 47.9 ps at SS (`queue_write[0]_reg`, 0 of 314 over); clock slew 21.9 ps against 60 | route-13 sign-off |
| Flat timing, whole design | not negative | setup -66.6 ps (2 endpoints, slow, func, `scan_in[8]` into `u_bank3`), hold +6.0 ps (fast); every partition crossing met | route-13 final netlists, `scripts/flat_timing.tcl` |
| Global route overflow after the tree | none | bank 0 (44.1% usage, route-4), receive 0 (route-10); top 3,673 after five rounds, left to the detailed route, which ends with none (route-13) | route-10, route-13 |
| Outline | about 1.2:1 | 309.10 x 257.04 um (1.20:1) | `flow/cce_top/config.mk` |
| Plain channels | at most 12 um | 11.99 um (spine); 7.7 um east channel since the east strip | `scripts/check_floorplan.py` |
| SLVT share | at most 35% | bank 6.3%, receive 16.6%, top 16.2% (2,661 of 16,376 cells), routed | route-4, route-10, route-13 |
| Idle standard-cell power | at most 15% of full load | 11.4% (4.113 mW idle, 35.972 mW full load, typical corner, extracted parasitics); every root gate closed and every SRAM disabled in the idle window | route-13 final netlists, `scripts/idle_power.py` |
| Sign-off, every level | SIGNOFF PASS | bank: PASS (28 checks); receive: PASS (27 checks); top: PASS (29 checks); ECO: PASS (30 checks) | route-7, route-10 and route-13 runs |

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
- Flat timing misses by 66.6 ps at `scan_in[8]` into `u_bank3`'s first
  scan register in the functional mode, where `scan_en` is held low: the
  bank's hold buffer on its scan input takes 479 ps at the slow corner, and
  the flat run's reference register, the whole design's, comes later than
  the top's own. Sign-off, which times the top on the partitions' views,
  passes that path.
- Route-13's top was placed on route-7's receive views: the flow's make
  rules compare dates, and the newer receive views were dated back so that
  route-12's and route-13's runs kept that placement. A clean `make`
  places the top again on the current views.
- The closure stage's slew repair on extracted wires reads the top's
  global-route slew margin of 35%, wider than the extraction needs (197
  buffers on route-13's top). Its detailed route retries a pin without
  access point by destroying that pin's whole net, which left route-12's
  closure at 208 violations; route-13's did not meet it.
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

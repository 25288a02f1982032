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

![Top level routed and closed on the 309.10 x 257.04 um die (route-19): four banks around the spine, the packer upper right, the receive partition lower right](runs/cce_top_routed.png)

**Status: the bank, the receive partition and the top are signed off,
and `make signoff` on a clean checkout gives them; the ECO revision is
built and routed but not signed off.** Clean-3 (`runs/clean_3.rst`) ran
`make signoff` once, as one command, on e60bba1 in an empty build folder.
It rebuilt every level from RTL and gave SIGNOFF PASS for the bank with 28
checks (setup +55.8 ps, hold +1.5 ps), the receive partition with 28
(setup +44.1 ps, hold +10.3 ps) and the top with 30 (setup +27.8 ps at SS,
hold +0.8 ps at FF, port skew 48.6 ps, IR drop 2.01%, DRC and LVS), each
within 2% of `runs/signoff.csv`. The ECO revision adds 10 and moves 86 of
the top's 16,064 own cells (0.60%), changes no clock cell and routes with
no violation. Its sign-off is OPEN: 30 checks pass (setup +27.3 ps at SS,
hold +1.1 ps at FF, port skew 50.3 ps, IR drop 2.01%, DRC and LVS), and
the frozen pin order fails at one pin. The target exits with an error
because two own checks fail on listed misses, the floorplan check on the
bank's and the receive partition's utilization and flat timing. Every open
item stands in `signoff/pending` and is listed below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Event rate | one grant and one status event every 2 cycles | 1.000 cycle | bench `workload` |
| Cell rate, full load | 6.0 to 6.1 cycles | 6.000 | bench `workload` |
| Receive rate | at most 6.0 cycles a cell | 4.007 | bench `workload` |
| Pick to first beat | at most 10 cycles | 9 (8 from the pick register) | RTL assertion, bench `latency` |
| Coverage | 90% lines and branches | 100%, 100% | `signoff --only coverage`, in CI |
| Mutants | top 26 of 30, 14 of 20; bank the same | top 27 of 30, 18 of 20 (route-19 top); bank 29 of 30, 15 of 20 | `signoff --only mutants`, in CI; sign-off |
| Register clock slew | 60 ps at the typical corner | 37.4 ps, 0 of 2,384 pins over | route-19 top sign-off, clean-3 |
| Cells (synthesis) | bank about 20,000, receive 18,500, top 15,500 | 19,785, 14,768, 13,417 | route-17 |
| Bank utilization | 53% | 55.1% routed (pending) | route-18, clean-3, `scripts/check_floorplan.py --final` |
| Receive utilization | 55% | 39.2% routed (pending; rx-3 reached 54.4% at global route but did not route) | route-19, clean-3, `runs/rx_util_3.rst` |
| Outline | about 1.2:1, die at most 79,500 um² | 309.10 x 257.04 um, 1.203:1, 79,450 um² | route-15 |
| Plain channels | at most 12 um | 11.99 um | route-15, `scripts/check_floorplan.py` |
| SLVT share | at most 35% | bank 10.1% (route-18), receive 16.6% (route-19), top 18.8% (route-19) | `scripts/check_floorplan.py --final` |
| Routing | no DRC violation | bank 0 (route-18), receive 0 (route-19), top 0 after the closure (route-19); the same in clean-3 | sign-off |
| Partition setup and hold | not negative | bank +55.8 / +1.5 ps (route-18), receive +44.1 / +10.3 ps (route-19); the same in clean-3 | sign-off |
| Top setup and hold | not negative | setup +27.8 ps (SS), hold +0.8 ps (FF), closed, extracted | route-19 top sign-off, clean-3 |
| Top slew | 320 ps | 286.7 ps worst (SS), 0 pins over | route-19 top sign-off, clean-3 |
| Port skew | 58.8 ps | top 48.6 ps, 0 of 314 over (route-19); bank 23.4 ps, 0 of 394 over (route-18); receive 23.5 ps (route-19); the same in clean-3 | sign-off |
| Static IR drop | 0.5% a partition, 2.5% at the top | bank 0.23% (route-18), receive 0.18% (route-19); top 1.73% (VSS), 2.01% (VDD) (route-19); the same in clean-3 | sign-off |
| Flat timing | not negative, no pin over its limit | setup -33.8 ps at `u_bank2` from `scan_in[6]` (func, slow), hold +0.1 ps, no pin over (pending) | route-19, clean-3, `scripts/flat_timing.tcl` |
| Scan shift | every chain | 12 chains, 21,821 flops through every partition | route-19, clean-3, `scripts/scan_shift.py` |
| Reset | no control output unknown after reset | every control output known | route-19, clean-3, `scripts/reset_sim.py` |
| Idle standard-cell power | at most 15% of full load | 11.1% (4.001 of 35.938 mW, typical, extracted) | route-19, clean-3, `scripts/idle_power.py` |
| Sign-off | SIGNOFF PASS at every level | bank PASS (28); receive PASS (28); top PASS (30); ECO OPEN on the frozen pin order only (pending) | clean-3, `make signoff` |

Figures that rest on the SRAMs' typical-only views are estimates.

## RTL freeze

The RTL is frozen from commit 1bee66d, and a later change needs a reason
from a report, a review or a failing test. One was made since, at d5e760b:
a dirty bit set at the edge of a bank read's choice now survives the read's
clear, and a refresh interval of 0 holds the refresh prescaler at zero.
The tests `resync_sweep` and `refresh_restart` fail on the RTL before it.

## Open items

- The ECO's frozen pin order: `icm_valid` keeps its edge, place and
  shape, but its predecessor on the west edge, `esq_entry[77]`, moves
  south with the other status pins, so sign-off counts its order as
  changed. Adding it to `frozen.except` passes the item, but would also
  let a change of its shape pass the pins item, so it is not done.
- The ECO's fabric budget: sign-off's `sdc` check holds each port to the
  first entry that names it, the specification's 530 ps, so it cannot
  hold the ECO to 647 ps (a `tool:` row). `scripts/eco_budget.tcl`
  (`make checks-eco`) checks the 647 ps budget on every fabric port
  instead.
- Flat timing: setup -33.8 ps from `scan_in[6]` into `u_bank2` at the slow
  corner. The flat run counts port budgets from the mean over every
  register of the flattened design, 83 ps after the top's own mean that
  sign-off counts from, and the path passes a 194 ps hold buffer inside the
  bank.
- The bank's utilization, 55.1% against 53%, after the RTL change and the
  scan enable split.
- Receive utilization (third attempt missed, `runs/rx_util_3.rst`).
- The closure judges the flow's SDC, whose `scan_en` bound to the ring
  clock's registers no sign-off mode times, so on the receive partition it
  runs all three rounds (27 minutes more) with nothing left to repair.
- The route repair before the fill (`flow/common/route_repair.tcl`) does
  not cure a stalled route. Where it ran, on the bank and on the receive
  partition, it stopped on DRT-1231 at a pin that it had not touched and
  then routed the whole design again. Blockages ahead of the detailed
  route keep those routes from stalling instead.
- The flow-only `scan_en` bound and the bank mutant survivors are unchanged
  (`doc/verification.rst`).

## Building

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog and the ASAP7 kit. `make model` also needs
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with mutants, the bank's flow through global placement with its checks, every level's synthesis and `signoff --early`, the floorplan check and the route retry's test (`make test-eco-retry`) |
| `make bench` | `signoff run signoff/cce_top.toml --only lock,design,bench` |
| `make model` | the two Murphi models and their deliberate-fault runs |
| `make place-cce_bank`, `make place-cce_rx` | a partition through placement and a trial global route |
| `make final-cce_bank`, `make final-cce_rx` | a partition through its clock tree, route and GDS |
| `make abstract-cce_bank`, `make abstract-cce_rx` | a partition's LEF and its Liberty view a corner, from its routed database |
| `make final-cce_top` | the top on the partitions' views through its clock tree, route and GDS |
| `make close-cce_top` (any level) | the closure stage on a routed level: a clock trim, repair with extracted parasitics and an incremental route; `final-*` runs it for the levels in `CLOSED_LEVELS` (`cce_rx`, `cce_top`) |
| `make eco-cce_top` | the ECO revision, a script on the routed base top (`doc/eco.rst`) |
| `make signoff` | every level from a clean checkout, the ECO revision, `signoff run` on each level and on the ECO, each own check, then `make handoff`; every step runs whatever an earlier one gave, the last lines name each level's verdict and the failed steps, and the target fails if any step failed |
| `make handoff` | the hand-off views of both revisions in `build/handoff/` (`doc/integration.rst`) |
| `make checks` | the own checks on the final databases: floorplan, scan shift, four-state reset, flat timing, idle power, the ECO's cell count and fabric budget |
| `make bumps` | the top's bump feed points for sign-off's drop analysis (`signoff/cce_top.bumps.toml`, generated) |

Each level runs on the thread count that the Makefile fixes for it, and a
stage is made again when the content of its inputs changes, not their dates.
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
- `doc/integration.rst`: integration notes for the chip team, with the hand-off views.
- `doc/models.rst`: the Murphi models and what they found.
- `doc/design_review.rst`: the review findings and their tests.
- `runs/`: the table of runs and a record of each run that decided something.

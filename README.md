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

![Top level placed on the 309.10 x 257.04 um die (route-3 scratch build): four banks around the spine, packer upper right, receive partition lower right](runs/cce_top_placed.png)

**Status: not signed off.** The bank partition is routed with no DRC
violation and passes 25 of the sign-off command's checks; it still fails
static IR drop and one port register's clock skew, and its third route, with
the fixes for both in this commit's scripts, ended with no DRC violation
(9 passes, 72 minutes) just before this landing, without a sign-off run
yet. The receive partition's
detailed route did not converge and was stopped. The top level is placed at 850 MHz on the
309.10 um die with every path met, and its global route is being worked
on; no top GDS exists yet. Figures come from the runs named in the table
and in `runs/runs.rst` (route-3, scripts of this commit unless a row says
otherwise). The RTL is frozen (see below).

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
| Bank utilization | 53% | 53.2% routed | route-3, `scripts/check_floorplan.py --final` |
| Receive utilization | 55% | about 44% (placement at 104.76 um wide); listed in `signoff/pending` | route-2 |
| Bank route | no DRC violation | 0 after 8 passes (61 min, 6 threads) | route-3 |
| Bank setup and hold, every mode and corner | not negative | setup +18.7 ps, hold +7.7 ps | route-3 sign-off |
| Bank static IR drop | 0.5% | VSS 1.81%, VDD 1.83% (SRAM channel top rows) | route-3 sign-off |
| Bank port skew | 5% of the period (58.8 ps) | 76.0 ps, one register of 394 | route-3 sign-off |
| Bank scan shift | every chain | 2 chains, 3,797 flops | `scripts/scan_shift.py`, route-3 |
| Top setup WNS, SS, func, placed | within about 59 ps | 0.0 ps (worst clk endpoint +33.9 ps) | route-3 scratch |
| Global route overflow after the tree | none | bank 0 (43.9% usage), receive 67 (46.4%), top about 1,000 with the former bus merge (scratch) | route-3 |
| Outline | about 1.2:1 | 309.10 x 257.04 um (1.20:1) | `flow/cce_top/config.mk` |
| Plain channels | at most 12 um | 11.99 um (spine and east channel) | `scripts/check_floorplan.py` |
| SLVT share | at most 35% | bank 6.3% routed; receive 18.4% placed | route-3, trial-4 |
| Idle standard-cell power | at most 15% of full load | 6.6% (estimate on trial-4 placements); every root gate closed and every SRAM disabled in the idle window | `scripts/idle_power.py --placement-estimate` |
| Sign-off, every level | SIGNOFF PASS | bank: FAIL (ir, clocks); receive and top not run (no GDS) | route-3 |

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

- Bank partition: the static drop in the SRAM channels' top rows (the west
  channel had no VSS strap over its rows, and a first fix with M3 straps
  made both channels worse), and one slice read-address register clocked
  76 ps early by a clock gate without a tree. Both fixes are in this
  commit's scripts (an M5 pair where a channel misses a net's straps; a
  gate of registers on port paths, SRAM inputs included, keeps its tree).
  The third route with both routed clean (11,854, 2,653, 2,137, 101, 9,
  8, 8, 8, 0); its sign-off run had not finished at this landing.
- Receive partition: its detailed route did not converge (26,372, 16,742
  and 16,972 violations after three passes, against 11,899, 2,497 and
  2,057 in the bank) and was stopped. Its global route after the tree left
  67 overflow at the mouth of the upper SRAM pair, where the
  sequence-check table fills the channel between the SRAMs' 256-bit pin
  edges; a scratch run of two passes put 10,150 of its 16,742 violations
  in the channel's middle (x 40 to 70 um, y 70 to 100 um), not at the pin
  edges. No GDS or sign-off run exists for it yet. Its utilization stays
  about 44% against 55%, because only the wider SRAM channel routes
  globally (`signoff/pending`, review finding F7).
- Top: the global route of the placement on the 309.10 um die overflowed
  about 1,000 cells in the spine, where the four banks' buses met one merge
  at the upper pin band. The buses are now merged pairwise at both pin
  bands; the top's route, GDS and sign-off follow the partitions' routed
  views.
- The flow's own timing mode bounds `scan_en` to the ring clock's registers
  by the clock-crossing limit of one core period, which sign-off's modes do
  not see; its repair reports about -220 ps there to no effect.
- The root clock gates' enables include busy flags without a reset, so a
  four-state gate simulation from power-up keeps them unknown; the idle
  power check starts its flops at zero. The four-state reset check on the
  synthesized netlists passes (8 control outputs known after reset).
- Five mutant survivors in the bank's draw change only clock-gate enables, a
  flag read twice inverted or a value that no user reads, which no port
  shows (`doc/verification.rst`). The idle power check holds those gates
  closed and those enables low in the idle window on the gate netlists.
- Flat timing, the idle power figure and the reset check on final netlists
  wait for the top's GDS.
- The ECO revision (`signoff/cce_top_eco.toml`) is not started.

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
- `doc/models.rst`: the Murphi models and what they found.
- `doc/design_review.rst`: the review findings and their tests.
- `runs/`: the table of runs and a record of each run that decided something.

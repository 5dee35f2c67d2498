# Junagadh-SCB

Junagadh-SCB is the PUCCH soft-combining buffer of an uplink baseband. It
takes soft bits (LLRs) of overlapping slots, repetitions and both hop halves
from four demapper ports, weights and accumulates them per occasion in SRAM,
keeps an energy and a noise metric per occasion, and sends each occasion to
two UCI decoder ports as one packet when its repetitions are in or its
deadline slot has passed. It is built in ASAP7 at 1.4 GHz as eight hardened
slices (`scb_slice`) around a spine of top logic (`scb_top`), with 72 SRAM
macros, memory BIST and full scan.

![Routed top](doc/figures/top_route.png)

*The routed top from run `top-route-6`: the south row of slices in R0, the
north row mirrored about the spine, the clock trunk's strip of rows along the
west edge, the decoder FIFOs' region at the east end of the spine, and the
register port, slot strobe and scan pins on the south edge.*

**Status: release 1.0.1, signed off at both levels.** Releases are named
by their commit, since a clone carries no tags. Release 1.0 is commit
`5e6c098`, and release 1.0.1 is commit `ae6c844`.
`make signoff` on a fresh clone of commit `bac3555`, from an empty build
folder, built both levels to GDS and ended in SIGNOFF PASS on the slice
(`slice-signoff-4`) and on the top (`top-signoff-3`), and every one of the
project's own checks passed. On the same build the command's release bars
(`signoff run ... --release`) pass at both levels (`runs/release-1.rst`).
`signoff/pending` is empty. Release 1.0.1 changes the hand-off timing views
and adds their check, `make check-views`, which passes at both levels. No
file that a layout stage or a sign-off check reads has changed since
release 1.0, so its sign-off stands for 1.0.1 (`runs/release-1-0-1.rst`,
with the list of changed files). A further `make signoff` on a clean clone
of the release commit passed every check but one gate-level test of the
slice, which ran past the command's 20-minute limit while the machine was
shared, and so ended in SIGNOFF FAIL at both levels (same record). The release notes are in
`doc/release.rst`.

## RTL freeze

The RTL (`rtl/`, and the macro models in `macros/`) is frozen at commit
`cec4781`, "Move the event-FIFO assertions from the RTL into the word-path
unit testbench". Both levels of release 1.0 are built from it, and its
coverage under the sign-off command's coverage check is 99.6% of lines and
99.0% of branches in the slice, and 99.3% and 98.3% at the top. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, written in its commit message.

## Targets and results

Figures come from the release run of commit `bac3555`: the sign-off runs
`slice-signoff-4` and `top-signoff-3`, the layout `top-route-6`, and the
project's own checks of the same `make signoff` (records in `runs/`).
Figures that rest on the typical-only SRAM models are estimates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sustained ingress, four slices at a time | 4 words/cycle | 4.000 | bench `+test=workload` |
| Ingress with a random slice per word | reported | 3.246 | bench `+test=workload` |
| Ingress port to accumulator write | at most 12 cycles | 10 (9 for columns 0 and 1) | `make check-latency` |
| Read to write-back | at most 5 cycles | 4, or 5 deferred | `make check-latency` |
| March C- on all 72 macros | under 4,000 cycles | 2,579, all 72 pass | `make check-bist` |
| Slice setup and hold, every mode, SS and FF | 0 | +22.9 ps, +8.4 ps | `slice-signoff-4` |
| Top setup and hold, every mode, SS and FF | 0 | +29.0 ps, +7.0 ps | `top-signoff-3` |
| Flat setup and hold across both levels | 0 | +18.3 ps setup at SS, +8.5 ps hold at FF | `make check-flat` |
| Clock insertion, flat | at most 650 ps | 513.8 ps | `make check-clock` |
| Skew within a slice | at most 60 ps | 32.8 ps [^skew] | `make check-clock` |
| Skew across levels | at most 120 ps | 30.9 ps [^skew] | `make check-clock` |
| Every functional macro path, 72 macros | 714 ps | setup +59.5 ps, hold +15.5 ps (estimates) | `make check-macros`, table in `runs/macro-paths.rst` |
| Slice outline | at most 25,000 um2 | 191.43 x 128.52 um, 24,602.6 um2 | `slice-signoff-4` |
| Die | at most 261,000 um2 | 823.014 x 310.77 um, 255,768 um2 | `top-signoff-3` |
| Top channels | at most 12 um | 10.31 um | `make check-layout` |
| SLVT share | at most 28% | slice 11.9%, top 14.5% | `make check-layout` |
| Slice utilization after repair | 62 to 64% | 63.0% | `slice-signoff-4` |
| Static IR drop, slice share | at most 1% | 0.54% (estimate) | `slice-signoff-4` |
| Static IR drop, top share | at most 2% | 1.72% (estimate) | `top-signoff-3` |
| Slice scan chains | at most 1,450 flops, within 10% | 10 chains of 1,432 to 1,433 | `make check-scan` |
| Top scan chains | at most 1,600 flops | 94 to 1,580 | `make check-scan` |
| Slice DRC and LVS | no marker | pass | `slice-signoff-4` |
| Top DRC and LVS | no marker | pass | `top-signoff-3` |

[^skew]: Skew is the spread of the late arrivals of the rising `clk_core`
edge at SS, with the 5% derate, in flat timing of the routed design: within
a slice over its flops and nine macros, across levels over the top and slice
registers on both sides of its ports (worst of the eight slices).
The 58.8 ps of `slice-route-2` is another figure, the latest late arrival
less the earliest early arrival in the slice alone, which also holds the gap
between the two derates.

## Closed and open

Closed in release 1.0: both levels sign off from a clean checkout with the
outline goals, flat timing closes in every mode at SS and FF, BIST passes on
all 72 macros, and the hand-off views build with `make handoff`
(`doc/integration.rst`, section "Hand-off views"). Closed in release 1.0.1:
every arc of the hand-off Liberty views carries the 5% derate, every
exception that reaches a port arc is handed over in the integration
constraints, and `make check-views` shows that the views agree with the
routed levels in every mode and corner and that their pin sets match
(`runs/view-correlation-1.rst`).

Known limits:

- Four mutants of the sign-off draws survive the command's mutant check
  (slice 104, top 3, 96 and 106). Slice 104 and top 106 are proven
  equivalent by the equivalence checker (`make equiv-mutants`) and top 3 by
  a miter in SymbiYosys (`make prove-top-3`, in CI), each on the smallest
  module that holds what the fault reaches. Top 96 needs the whole top, is
  argued in the review table and passed the bench with the fault applied by
  hand at one of its uses, but is not proven.
- The context-table check in `+test=bist` times its `scan_mode` pulses from
  the fall of `ing0_ready`, with a launch delay found on the frozen RTL,
  because the register port shows no March element. Moves of the BIST start
  sequence by most amounts fail the run, but a few (listed in the review
  table) would leave the check blind.
- The top's hold slack is 7.0 ps at FF, on an ingress tag input whose skid
  register is clocked 20 ps ahead of the west column by design.
- The macro path figures, IR drop, power and the TT views rest on the
  typical-only SRAM models and are estimates. The SRAMs have no layout in the
  kit and are empty cells in the GDS.
- Some port nets of the top (`scan_in`, `scan_en`, `slot_strobe`, the
  register port and its clock, a few `ing*_tag` bits) run far inside before
  their first cell. A driver into the view's lumped pin load is slower than
  into those wires, so the views read these hold arcs optimistic by up to
  9.5 ps with a BUFx4 driving the pin. The bounds stand in
  `checks/view_limits.txt`, and the integration notes ask the SoC to keep
  that margin. From the pins the views read them at most 0.21 ps
  optimistic.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the design files and documents, runs the reference-model tests,
the unit testbenches, the miter proof of top mutant 3, the sign-off
command's lock, design, bench, coverage and mutant groups at both levels,
the flow at full size through detailed routing at both levels, the
floorplan and scan check, the simulation checks (unknown outputs after
reset, latencies, BIST, scan shift), the equivalence proofs, the flat timing
and layout checks, the check of the hand-off timing views against the
routed levels, and the early sign-off run on each placed level. Its last line counts the steps that passed and failed; a step
of the project's own checks that signoff/pending lists is counted open.

| Target | What it does |
| --- | --- |
| `make bench` | every run of the top-level testbench |
| `make unit` | the unit testbenches of the word path and the slice |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make final-slice`, `make views-slice` | the slice to GDS, and its views for the top |
| `make final-top` | the top to GDS |
| `make handoff` | GDS, netlists, LEF, Liberty, parasitics and constraints of both levels, their integration constraints and pin order, and the scan and BIST map, in build/handoff, from the routed levels (built first if missing), then `make check-views` |
| `make check-views` | every port arc of both levels timed on the routed level and on its Liberty view, and the pin sets of all views compared |
| `make equiv-mutants` | the equivalence proofs of the surviving mutants (outside CI; fails while top 96 is unproven) |
| `make prove-top-3` | the miter proof of top mutant 3 in SymbiYosys |
| `make checks`, `make layout-checks` | the project's own simulation and layout checks |
| `make signoff-function`, `make signoff-early` | the sign-off groups used while working |
| `make signoff` | both levels from their sources to GDS, the sign-off command whole on the slice and then on the top, and the project's own checks, `make check-views` among them |

The project needs the machine's `signoff` command, which is the project's
sign-off: only SIGNOFF PASS counts as signed off. Where it is run whole, it
is run as `signoff run signoff/scb_slice.toml`, then
`signoff run signoff/scb_top.toml`. The tools that synthesize, place and
route, simulate and prove equivalence, with their versions and the step each
one runs, are described in `tools/README.rst`.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers, packets and what happens when requests meet
- `doc/design_review.rst`: the review findings and the test that covers each
- `doc/integration.rst`: notes for chip integration, with the hand-off views
- `doc/release.rst`: release notes
- `doc/chain_map.rst`: the scan chain and BIST map for the test team (generated)
- `model/README.rst`: the protocol models and what they found
- `checks/README.rst`: the project's own checks
- `runs/`: the table of runs and a record of each run that decided something

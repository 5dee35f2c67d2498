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

*The routed top from run `top-route-5`: the south row of slices in R0, the
north row mirrored about the spine, the clock trunk's strip of rows along the
west edge, and the register port, slot strobe and scan pins on the south
edge.*

**Status: signed off at both levels.** Whole runs of the sign-off command
end in SIGNOFF PASS on the slice (`slice-signoff-3`) and on the top
(`top-signoff-2`), both built to GDS at full size from the committed
scripts, and `signoff/pending` is empty. The project's own checks, for what
the command does not measure, pass in CI.

## RTL freeze

The RTL (`rtl/`, and the macro models in `macros/`) is frozen at commit
`cec4781`, "Move the event-FIFO assertions from the RTL into the word-path
unit testbench". Both levels are built from it, and its coverage under the
sign-off command's coverage check, which CI runs, is 99.6% of lines and
99.0% of branches in the slice, and 99.3% and 98.3% at the top. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, written in its commit message.

## Targets and results

Figures come from the run named in the last column (`runs/runs.csv` and the
records beside it) or from the named check. Figures that rest on the
typical-only SRAM models are estimates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sustained ingress, four slices at a time | 4 words/cycle | 4.000 | bench `+test=workload` |
| Ingress with a random slice per word | reported | 3.246 | bench `+test=workload` |
| Ingress port to accumulator write | at most 12 cycles | 10 (9 for columns 0 and 1) | `make check-latency` |
| Read to write-back | at most 5 cycles | 4, or 5 deferred | `make check-latency` |
| March C- on all 72 macros | under 4,000 cycles | 2,579, all 72 pass | `make check-bist` |
| Slice setup and hold, every mode, SS and FF | 0 | +22.9 ps, +8.4 ps | `slice-signoff-3` |
| Top setup and hold, every mode, SS and FF | 0 | +15.5 ps, +9.6 ps | `top-signoff-2` |
| Flat setup and hold across both levels | 0 | +2.0 ps setup at SS, +7.5 ps hold at FF | `make check-flat` on `top-route-5` |
| Clock insertion, flat | at most 650 ps | 519 ps | `make check-clock` on `top-route-5` |
| Skew within a slice | at most 60 ps | 32.8 ps [^skew] | `make check-clock` on `top-route-5` |
| Skew across levels | at most 120 ps | 33.4 ps [^skew] | `make check-clock` on `top-route-5` |
| Every functional macro path, 72 macros | 714 ps | worst input slack +59.5 ps (estimate) | `make check-macros` |
| Top channels | at most 12 um | 10.31 um | `make check-layout` |
| SLVT share | at most 28% | slice 11.9%, top 18.2% | `make check-layout` on `top-route-5` |
| Slice utilization after repair | 62 to 64% | 63.0% | `slice-route-2` |
| Static IR drop, slice share | at most 1% | 0.54% (estimate) | `slice-signoff-3` |
| Static IR drop, top share | at most 2% | 1.72% (estimate) | `top-signoff-2` |
| Slice scan chains | at most 1,450 flops, within 10% | 10 chains of 1,432 to 1,433 | `make check-scan` |
| Top scan chains | at most 1,600 flops | 94 to 1,580 | `make check-scan` |
| Slice DRC and LVS | no marker | pass | `slice-signoff-3` |
| Top DRC and LVS | no marker | pass | `top-signoff-2` |

[^skew]: Skew is the spread of the late arrivals of the rising `clk_core`
edge at SS, with the 5% derate, in flat timing of the routed design: within
a slice over its flops and nine macros, across levels over the top and slice
registers on both sides of its functional ports (worst of the eight slices).
The 58.8 ps of `slice-route-2` is another figure, the latest late arrival
less the earliest early arrival in the slice alone, which also holds the gap
between the two derates.

## Known limits

- Flat timing across both levels keeps 2.0 ps of setup at SS, on a decoder
  output port path that it reads against a mean arrival that includes the
  slices' registers. The top alone keeps 15.5 ps.
- Four mutants of the sign-off draws survive (slice 104, top 3, 96 and 106).
  Slice 104 and top 106 are proven equivalent to the RTL by the equivalence
  checker (`make equiv-mutants`). Top 3 is proven equivalent by a miter in
  SymbiYosys (`make prove-top-3`) on the combine unit joined with the bank
  collars and the March engine, from a common power-up state, a reset in the
  first cycle and resets held for 16 cycles, with the macros as black boxes
  that return the same data to both copies. The equivalence checker gave no
  answer on it within 1,800 s, so `make equiv-mutants` leaves it out.
  Top 96 is argued in the review table and passed the bench with the fault
  applied by hand at one of its uses, but it stays unproven. It needs the
  whole top, and its proof was not run, because the checker gave no answer
  on a whole slice within 600 s.
- The context-table check in `+test=bist` times its `scan_mode` pulses from
  the fall of `ing0_ready`, with a launch delay found on the frozen RTL,
  because the register port shows no March element. A change to the BIST
  start sequence fails the run, and the delay must then be found again.
- IR drop and power rest on the typical-only SRAM models and are estimates.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the design files and documents, runs the reference-model tests,
the unit testbenches, the sign-off command's lock, design, bench, coverage
and mutant groups at both levels, the flow at full size through detailed
routing at both levels, the floorplan and scan check, the simulation checks
(unknown outputs after reset, latencies, BIST, scan shift), the equivalence
proofs, the flat timing and layout checks, and the early sign-off run on each
placed level. Its last line counts the steps that passed and failed; a step
of the project's own checks that signoff/pending lists is counted open.

| Target | What it does |
| --- | --- |
| `make bench` | every run of the top-level testbench |
| `make unit` | the unit testbenches of the word path and the slice |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make final-slice`, `make views-slice` | the slice to GDS, and its views for the top |
| `make final-top` | the top to GDS |
| `make handoff` | GDS, netlists, LEF, Liberty, parasitics and constraints of both levels, the top's pin order and the scan and BIST map, in build/handoff |
| `make prove-top-3` | the miter proof of top mutant 3 in SymbiYosys |
| `make checks`, `make layout-checks` | the project's own simulation and layout checks |
| `make signoff-function`, `make signoff-early` | the sign-off groups used while working |
| `make signoff` | both levels from their sources to GDS, the sign-off command whole on the slice and then on the top, and the project's own checks |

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
- `doc/integration.rst`: notes for chip integration
- `doc/chain_map.rst`: the scan chain and BIST map for the test team (generated)
- `model/README.rst`: the protocol models and what they found
- `checks/README.rst`: the project's own checks
- `runs/`: the table of runs and a record of each run that decided something

# Junagadh-SCB

Junagadh-SCB is the PUCCH soft-combining buffer of an uplink baseband. It
takes soft bits (LLRs) of overlapping slots, repetitions and both hop halves
from four demapper ports, weights and accumulates them per occasion in SRAM,
keeps an energy and a noise metric per occasion, and sends each occasion to
two UCI decoder ports as one packet when its repetitions are in or its
deadline slot has passed. It is built in ASAP7 at 1.4 GHz as eight hardened
slices (`scb_slice`) around a spine of top logic (`scb_top`), with 72 SRAM
macros, memory BIST and full scan.

![Placed slice](doc/figures/slice_place.png)

*The placed slice from run `slice-place-2`: eight bank macros along the far
edge as facing pairs with blocked channels between their pin edges, the
context table at the pin edge, and the pins on the north edge, which faces
the spine.*

**Status: not signed off.** Both levels are synthesized and placed at full
size; clock trees, routing, GDS and the whole sign-off run are still open.

## Targets and results

Figures come from the run named in the last column (see `runs/runs.csv`).
Figures that rest on the typical-only SRAM models are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained ingress, four slices at a time | 4 words/cycle | 4.000 | bench `+test=workload` at aa6aeaa |
| Ingress with a random slice per word | reported | 3.246 | bench `+test=workload` at aa6aeaa |
| March C- on all 72 macros | < 4,000 cycles | 2,579 | bench `+test=bist` at aa6aeaa |
| Slice setup at placement, SS, ideal clocks | within 36 ps of 714 ps | -27.9 ps | `slice-place-2` |
| Top setup at placement, SS, ideal clocks | within 36 ps of 714 ps | +32.1 ps | `top-place-1` |
| Clock insertion, trial trunk to the far slice | top share 400 ps | 531 ps (open) | `top-trunk-1` |
| Slice scan chains | at most 1,450 flops, within 10% | 10 chains of 1,432 to 1,433 | `slice-place-2` |
| Top scan chains | at most 1,600 flops | 94 to 1,580 | `top-place-1` |
| Setup and hold in every mode, routed | 0 ps | not yet run | |
| Clock skew, slice and across levels | 60 ps, 120 ps | not yet run | |
| Top channels | at most 12 um | 9.99 um | `top-place-1` |
| SLVT share | at most 28% | slice 7.0%, top 8.4% | `slice-place-2`, `top-place-1` |
| Static IR drop | 3% per rail | not yet run | |
| Read to write-back, ingress to write | 5 and 12 cycles | 4 or 5, 9 to 10 by design; not yet measured | |

## Using the repository

The test command, which CI runs, is

    make ci

It checks the design files and documents, runs the reference-model tests,
the unit testbenches, the sign-off command's lock, design and bench groups
at both levels, the flow at full size through detailed placement at both
levels, the floorplan and scan check, and the early sign-off run on each
placed level. Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | every run of the top-level testbench |
| `make unit` | the unit testbenches of the word path and the slice |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make place-slice`, `make place-top` | the flow to detailed placement |
| `make signoff-function`, `make signoff-early` | the sign-off groups used while working |

The project needs the machine's `signoff` command, which is the project's
sign-off: only SIGNOFF PASS counts as signed off. The tools that synthesize,
place and route, simulate and prove equivalence, with their versions and the
step each one runs, are described in `tools/README.rst`.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers, packets and what happens when requests meet
- `doc/design_review.rst`: the review findings and the test that covers each
- `doc/integration.rst`: notes for chip integration
- `model/README.rst`: the protocol models and what they found
- `runs/`: the table of runs and a record of each run that decided something

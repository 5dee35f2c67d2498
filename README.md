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

*The routed top from run `top-route-14` (release 1.3): the south row of slices in R0, the
north row mirrored about the spine, the clock trunk's strip of rows along the
west edge, the decoder FIFOs' region at the east end of the spine, and the
register port, slot strobe and scan pins on the south edge, with their
buffers in a band of rows below the south slices.*

**Status: release 1.3 is signed off (commit `f2f2386`).** From a fresh clone of that commit and an empty build folder, with nothing else running on the machine, `make signoff SIGNOFF_FLAGS=--release` built both levels, ran the sign-off command whole with its release bars on the slice (`slice-signoff-8`) and on the top (`top-signoff-7`), and ran the project's own checks: both levels ended in SIGNOFF PASS, every own check passed, and `signoff/pending` is empty (`runs/release-1-3.rst`). The commits after `f2f2386` change documents and run records only. Release 1.3 mends the behaviour at a
core reset, on the register port and in the row state where release 1.2
broke rules of *Junagadh-SCB interface*: the ingress and decoder ports stop
on the second `clk_core` edge after `rst_core_n` asserts and move nothing
after a short reset, strobes count from the third edge after a core reset,
an access that the core never took waits through a core reset and is served
once, and a row answers register accesses while its events keep coming.
Both levels are laid out again from the RTL, with the counter clears of
release 1.2 folded in, and ID reads 0x5CB0_0102 (`doc/release.rst`). The
project's bench is the locked bench with the patches of `tests/patches`
applied to a copy (`make bench-sources`).

Release 1.2 (ECO 1 of release 1.1, ID 0x5CB0_0101) is signed off at both
levels at commit `c249321` (`runs/release-1-2.rst`, `runs/eco-1.rst`). Its
ECO scripts, RTL patch, make include and sign-off configurations
(`eco/`, `signoff/scb_slice_eco1.toml`, `signoff/scb_top_eco1.toml`) stay in
the tree, outside the build and CI, and run at that commit, where `make
signoff` builds release 1.1 and applies the ECO.

Release 1.1 is signed off (commit `7de4cd7`). Both levels are
rebuilt from the frozen RTL with most of the back end's added cells
recovered. From a fresh clone of commit `7de4cd7` and an empty build folder,
with nothing else running on the machine, `make signoff
SIGNOFF_FLAGS=--release` built both levels, ran the sign-off command whole
with its release bars on the slice (`slice-signoff-6`) and on the top
(`top-signoff-4`), and ran the project's own checks: both levels ended in
SIGNOFF PASS, every own check passed, and `signoff/pending` is empty
(`runs/release-1-1.rst`). Release 1.0.1 (commit `ae6c844`) is the release
before it.

Release 1.1 recovers most of the cells that the back end added to both
levels, at their cause, and buffers every port of the top at its pin. The
slice has 43,162 cells in place of 49,236 and the top 34,612 in place of
44,021. The classification of the added cells before and after is in
`runs/cell-classes-1-0-1.rst` and `runs/cell-classes-1-1.rst`, the trials
and decisions in `runs/back-end-recovery.rst`, and the release notes in
`doc/release.rst`. Releases are named by their commit, since a clone carries
no tags. Release 1.0 is commit `5e6c098`, release 1.0.1 commit `ae6c844` and
release 1.1 commit `7de4cd7`, release 1.2 commit `c249321` and release 1.3 commit `f2f2386`.

## RTL freeze

The RTL (`rtl/`, and the macro models in `macros/`) is frozen at commit
`cec4781`, "Move the event-FIFO assertions from the RTL into the word-path
unit testbench". Every release is built from it. Its coverage under the
sign-off command's coverage check is 99.6% of lines and 99.0% of branches in
the slice, and 99.3% and 98.3% at the top. After the freeze an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message. Release 1.3 changes the RTL for the reasons given in the
message of commit `c4ac359`. The testbench and its data (`tb/`, `tb/unit/`,
`tests/cases/`) are locked as well, and the project's own tests are patches
on a copy of them (`tests/patches`).

## Targets and results

Release 1.3 figures come from its release run (`runs/release-1-3.rst`): the
layouts `slice-route-4` and `top-route-14`, the sign-off runs
`slice-signoff-8` and `top-signoff-7`, and the project's own checks in the
same run. Release 1.2 figures are release 1.1's layout with ECO 1, from its
release run (`runs/release-1-2.rst`). Figures that rest on the typical-only
SRAM models are estimates.

| Target | Limit | Release 1.3 | Release 1.2 | Source |
| --- | --- | --- | --- | --- |
| Sustained ingress, four slices at a time | 4 words/cycle | 4.000 | 4.000 | bench `+test=workload` |
| Ingress with a random slice per word | reported | 3.246 | 3.246 | bench `+test=workload` |
| Ingress port to accumulator write | at most 12 cycles | 10 (9 for columns 0 and 1) | same | `make check-latency` |
| Read to write-back | at most 5 cycles | 4, or 5 deferred | same | `make check-latency` |
| March C- on all 72 macros | under 4,000 cycles | 2,579, all 72 pass | same | `make check-bist` |
| Slice setup and hold, every mode, SS and FF | 0 | +21.5 ps, +7.3 ps | +34.8 ps, +2.3 ps | `slice-signoff-8` |
| Top setup and hold, every mode, SS and FF | 0 | +26.4 ps, +2.9 ps | +24.4 ps, +2.0 ps | `top-signoff-7` |
| Flat setup and hold across both levels | 0 | +3.2 ps at SS (the port `dec1_data[34]`), +5.2 ps at FF | +24.7 ps, +5.2 ps | `make check-flat` |
| Clock insertion, flat | at most 650 ps | 532.9 ps | 529.7 ps | `make check-clock` |
| Skew within a slice | at most 60 ps | 33.3 ps [^skew] | 24.9 ps | `make check-clock` |
| Skew across levels | at most 120 ps | 41.7 ps [^skew] | 23.5 ps | `make check-clock` |
| Every functional macro path, 72 macros | 714 ps | setup +85.0 ps, hold +9.1 ps (estimates) | +79.8 ps, +5.2 ps | `make check-macros` |
| Slice outline | at most 25,000 um2 | 189.216 x 126.90 um, 24,011.5 um2 | 189.162 x 126.90 um, 24,004.7 um2 | `slice-signoff-8` |
| Die | at most 261,000 um2 | 814.374 x 309.69 um, 252,203 um2 | 814.266 x 309.69 um, 252,170 um2 | `top-signoff-7` |
| Top channels | at most 12 um | 10.37 um | 10.42 um | `make check-layout` |
| SLVT share | at most 28% | slice 9.5%, top 11.0% | 9.9%, 11.3% | `make check-layout` |
| Slice utilization after repair | 62 to 64% | 63.3% | 63.1% | `make check-layout` |
| Static IR drop, slice and top shares | 1%, 2% | 0.55%, 1.96% on VDD at `u_slice3` (estimates) | 0.59%, 1.96% | sign-off runs |
| Slice scan chains | at most 1,450 flops, within 10% | 10 chains of 1,432 to 1,433 | same | `make check-scan` |
| Top scan chains | at most 1,600 flops | 96 to 1,580 | 94 to 1,580 | `make check-scan` |
| DRC and LVS, both levels | no marker | clean | clean | sign-off runs |
| Router DRC markers, both levels | 0 | 0 and 0 (the top's first route left 1, cleared by its timing ECO) | 0 and 0 | flow stage reports |
| Timing views against the layout | 1 ps, no bound | optimism at most 0.71 ps (slice) and 0.14 ps (top) with driving cells, 0.01 ps from the pins, no bound | pass | `make check-views` |
| Workload power at SS: block, slice | falls or stays | 412.09 mW, 49.25 mW (estimates; up 0.2%) | 411.24 mW, 49.17 mW | sign-off runs |

[^skew]: Skew is the spread of the late arrivals of the rising `clk_core`
edge at SS, with the 5% derate, in flat timing of the routed design: within
a slice over its flops and nine macros, across levels over the top and slice
registers on both sides of its ports (worst of the eight slices).

## Closed and open

Closed in release 1.1: both levels are built again from the frozen RTL with
196 hold cells in the slice for 5,587 and 998 at the top for 5,808 (the scan chains are stitched again along the
clock tree and hold repair pads only the ends that miss its margin), without
the router's own crosstalk cures, with every top port buffered at its pin,
and with a slice outline derived again from the recovered area. The hand-off
views agree with the routed levels within 1 ps with and without driving
cells, and `checks/view_limits.txt` keeps no row.

Known limits of release 1.3:

- The port guards sample the raw `rst_core_n` in one flop, so a metastable
  sample at the assertion moves the stop of the ports by one cycle. The
  sign-off crossing check takes that crossing on its written reason and does
  not verify it, as it does the scan-mode reset crossings.
- A register access that the block first samples on the first `clk_reg` edge
  after `rst_core_n` asserts may be aborted or may wait; the bench sees both.
  Only a row commit makes "served once" visible after a core reset, since the
  other registers are back at their reset values.
- The cancelled write-back of an event whose row a commit has rewritten
  cannot be reached from the slice's ports, because a row drains only once
  its events are applied. It was exercised only by a scratch check of the
  timeline against a model (five seeds of 100,000 accesses), which is not in
  the repository.
- The bench takes "until every slice is ready" after a short core reset as
  256 cycles, and the bound on REG_STATUS[1] after the ports reopen (four
  `clk_reg` edges) is the bench's own.
- The global route writes no congestion report when no congestion remains,
  so a missing congestion report still reads as no overflow; the detailed
  route's DRC report is required. The top's first detailed route is judged
  only through the timing ECO's route, which routes it again.
- The reference model (`model/scb_ref.py`) still models the register page of
  release 1.1 (ID 0x5CB0_0100, no counter clears); no vector reads either.
- Workload power at SS rose again, to 49.25 mW in the slice and 412.09 mW
  in the block (estimates, 0.2% above release 1.2), so the "falls or
  stays" target stays open; the mends aimed at function only.
- Flat setup is +3.2 ps at SS, on the output port `dec1_data[34]` under its
  360 ps budget, counted in flat timing from the mean arrival over both
  levels' registers; the top's sign-off reads the same port at +47.3 ps.

The limits of release 1.2 below stand in release 1.3 unchanged.

Known limits of release 1.2:

- DONE_COUNT and TIMEOUT_COUNT have no test past 65,536 events, which would
  take as many occasions or timeouts; the three drop counters are driven
  past it. The slice's surviving mutant of the first release-bar run (the
  carry into DROP_CLOSED's high half, *Junagadh-SCB design review*, section
  "Mutant survivors") is caught by that test.
- The clears that meet the end of BIST (ECO-5) follow one another about
  three register accesses apart, so the bench checks the outcome on either
  side of the end of BIST but not in each cycle around the core's decode.
- The rule that an event in the clear's own cycle counts after it cannot be
  seen at the ports, since the clear's cycle is known only to within a
  register round trip, and the flags' clear needs 65,536 events. Hand-made
  mutants that break either passed every run of the top-level bench and
  failed only the slice unit bench (RTL), so on the ECO'd netlists these
  rules rest on the equivalence proofs. The mutants were tried with the
  counter tests as a run of their own, before they were moved ahead of
  `+test=regport`.
- A read followed by a clear loses the events counted between the two, which
  appear in neither value (about 49 dropped words in one bench run at one
  word a cycle). A clear that returns the value it cleared would avoid this;
  the interface as specified does not.
- The layout holds no spare cells, so a later change cannot be metal-only.

The limits of release 1.1 below stand in releases 1.2 and 1.3 unchanged.

Known limits:

- Workload power at SS rose in the slice, from 48.2 to 49.2 mW, while the
  top's own power fell from 18.5 to 17.9 mW; the block went from 404.4 to
  411.2 mW (estimates, by the sign-off power check). The chains ordered along
  the clock tree add 37.5 mm of scan wire to the slice (402.7 to 440.2 mm),
  which hangs on the flops' outputs, and the slice's register and clock tree
  power rose by 0.7 and 0.5 mW. This target is open: no change in this
  release aimed at it, and no order of the chains was judged by its power.
- Hold slack is thinner than in release 1.0.1, since hold repair now pads
  only the ends that miss its margin: +2.4 ps at FF in the slice and
  +2.0 ps at the top in sign-off, +5.2 ps in flat timing.
- The top's slew and repair buffers fell by 33.9%, just over the third that
  was asked: the timing ECO's setup repair aims at 20 ps and adds 331
  buffers, since at its earlier 10 ps a drain-buffer-to-arbiter path read
  7.5 ps in flat timing, under half of release 1.0's +18.3 ps.
- The top's static IR drop is 1.96% on VDD (estimate), worst at the supply
  pins of `u_slice3`, within its 2% share by 0.04 points; release 1.0.1 read
  1.72%. The grid keeps the pitches of release 1.0.1, and the rise was not
  analysed further.
- The ingress ports keep about 900 hold cells at the top. Their minimum
  input delay of 0 counts from the mean register's early arrival, while the
  skid registers take the late one with the 5% derate on some 300 ps of
  unshared clock path, and sign-off reads them 17.6 ps worse at FF than the
  flow's ECO. Both ends are fixed by the port budget and the port-skew rule.
- The long spine nets keep about 4,600 buffers, most of them from the
  timing-driven placement's own repair, where the plan derives one repeater
  per 183 um on M6. The nets were not given layers of their own.
- `clk_reg` now enters a buffer at its pin, and its tree puts 167 to 213 ps
  at SS between the pin and the register front end, in place of 77 to 98 ps
  without a tree.
- Survivor 96 of the top's mutant draw (97 in release 1.3) is argued equivalent but not proven,
  and the context-table check in `+test=bist` has a few start sequences that
  would leave it blind (listed in the review table).
- The macro path figures, IR drop, power and the TT views rest on the
  typical-only SRAM models and are estimates. The SRAMs have no layout in the
  kit and are empty cells in the GDS.
- The slice views that the top's own flow and sign-off read keep the
  writer's convention, with their delay arcs derated by the top's
  constraints. Only the hand-off copies carry the derate in every arc.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the design files and documents, runs the reference-model tests,
the unit testbenches, the miter proof of top mutant 3, the sign-off
command's lock, design, bench, coverage and mutant groups at both levels
(side by side, and beside the flow, since they need no layout), the flow at
full size through detailed routing at both levels, the
floorplan and scan check, the simulation checks (unknown outputs after
reset, latencies, BIST, scan shift), the equivalence proofs, the flat timing
and layout checks, the check of the hand-off timing views against the
routed levels, and the early sign-off run on each placed level. The routing
stages stop the flow on router DRC markers that signoff/pending does not
list, and on a missing DRC report. Its last line counts the steps that
passed and failed; a step of the project's own checks that signoff/pending
lists is counted open.

| Target | What it does |
| --- | --- |
| `make bench` | every run of the top-level testbench (the copy in build/bench) |
| `make bench-sources` | the project's bench: the locked bench with `tests/patches` applied, in build/bench |
| `make unit` | the unit testbenches of the word path and the slice |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make final-slice`, `make views-slice` | the slice to GDS, and its views for the top |
| `make final-top` | the top to GDS |
| `make handoff` | GDS, netlists, LEF, Liberty, parasitics and constraints of both levels, their integration constraints and pin order, and the scan and BIST map, in build/handoff (the levels are built first if missing), then `make check-views` on them |
| `make check-views` | every port arc of both levels timed on the routed level and on its Liberty view, and the pin sets of all views compared |
| `make equiv-mutants` | the equivalence proofs of the surviving mutants (outside CI; fails while top 97 is unproven) |
| `make prove-top-3` | the miter proof of top mutant 3 in SymbiYosys |
| `make checks`, `make layout-checks` | the project's own simulation and layout checks |
| `make cell-classes` | the cells that the back end added to both routed levels, sorted by cause, with their area and workload power (an analysis, not a check) |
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
- `runs/`: the table of runs and a record of each run that decided something,
  among them the classification of the added cells and the back-end recovery

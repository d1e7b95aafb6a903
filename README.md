# Rottnest-MSHR

Rottnest-MSHR is the miss-status and victim buffer of one slice of an
automotive SoC's shared L2 cache. It takes misses and dirty victim lines from
the slice's tag pipeline, merges misses to lines already in flight, reads lines
and writes victims back over a 256-bit AXI4 manager port, and returns each
filled line to the slice with the requesters that wait on it. Every entry
belongs to one of four criticality levels (level 0 is ASIL D), and no level
can take an entry, buffer line or write slot of another. Blocked cycles are
charged to the level ahead in interference counters that a 16-bit register
ring reads. The block is one flat level in ASAP7 at 1.11 GHz with 32
`fakeregfile_32x46` macros (16 fill and 16 victim buffers).

![floorplan](doc/images/floorplan.png)

The picture is the released layout `route-09`, drawn by `make
floorplan-picture`: eight groups of four macros along the strip, with the
fill macros west and the victim macros east in each group, the allocation
and match logic in the centre, the slice pins on the north edge, the AXI
pins on the south edge and the ring and scan pins on the west edge. The
clock tree, the placement density and the static drop of each rail are
drawn beside it in [doc/images](doc/images) by `make pictures`.

## Status

Release 1.1 is commit `72a6ec3` (tag `release-1.1`, record
`runs/release-1.1.rst`), and its configuration is **signed off**: SIGNOFF
PASS. It adds a report of corrected ECC errors (registers `CORR_FILL`,
`CORR_VICTIM` and `CORR_FIRST`, `ID` revision 2) as a functional ECO on the
routed database of release 1.0, which stays as it is: release 1.0 is commit
`daba594` (tag `release-1.0`, RTL of `19c053f`, layout `route-09`), and
`make` still rebuilds its final DEF to the same checksum (sha256
`5e17116c`). The ECO's RTL and bench changes are patches in `eco/`, applied
to a copy under `build/eco`, and its stage script `eco/eco1.tcl` turns the
released routed database into the layout `eco-08` (final DEF sha256
`3bf9cab9`, record `runs/eco-08.rst`, picture `doc/images/eco.png`).

The whole run `signoff-12` (record `runs/signoff-12.rst`) judged a clean
checkout of `a1ef491`, which gives every tool of both configurations six
hours, as `make signoff` does, with `--record` on release 1.0's run. Both
final DEFs kept the checksums above:

| configuration | verdict | passed | failed | open |
|---|---|---|---|---|
| release 1.1, `signoff/rottnest_mshr_eco1.toml` | SIGNOFF PASS | 30 | - | - |
| release 1.0, `signoff/rottnest_mshr.toml` | SIGNOFF PASS | 28 | - | - |

In release 1.1's run every check passed, the constraint audit's four and
record among them. Its 18 recorded figures, written by `record-02` and
`signoff-11`, were compared by a whole run for the first time, and every
one equals its row. The audit's functional session took 4 h 00 min, more
than the four hours that `signoff-11` gave it and inside this run's six, and
its shift session 3 h 37 min. Its goals passed 9 of 9 and its frozen check
6 of 6, and every figure equals `signoff-11`'s.

Release 1.0's run gave SIGNOFF PASS for the first time: its constraint
audit ended, after 5 h 05 min (functional) and 4 h 42 min (shift), and
passed, so the four 'tool:' rows of `signoff/pending` are gone and the
pending list is empty. The run wrote release 1.0's 18 figures: 14 equal to
the committed rows and the audit's four, which `4002922` adds to
`runs/signoff.csv`. Release 1.0 at `a1ef491` and release
1.1 are therefore both signed off, each with six hours a tool; with the four
hours of the tagged commits, release 1.0's audit and release 1.1's
functional session would time out.

Commits after `a1ef491` mend the testbench's seeding and correct the
reference model's bounds on `ARQOS` and `AWQOS` (record `runs/bench-03.rst`),
add the seed check and both releases' seed sweeps to CI, and add the trial
at 800 ps (record `runs/trial-01.rst`). They change the testbench of both
configurations but no input of synthesis or layout. Sign-off's design,
bench, coverage, mutants and gatesim checks passed on both configurations at
`da038f6` with the same figures; the whole run judged the testbench of
`a1ef491`.

CI (`.ci/run` on a clean clone of `7be77ea` with an empty HOME) passed: 35
steps passed and none failed, in 899 s (15 minutes), with the seed check and
both releases' seed sweeps beside the flow and the ECO built through routing
in a lane of its own. Later commits change records, the recorded rows and
the pending list only.

The outline was frozen with the RTL of `2ff03d7` at 233 rows of 6,940 sites:
core 374.76 x 62.91 um (23,576 um2), die 376.92 x 65.07 um (24,526 um2).
Since then the macros' clocks were gated and the power grid and hold margin
changed, as recorded in `runs/route-07.rst` and C4 of the design review.

| target | limit | release 1.1 | run | release 1.0 (`route-09`; `signoff-07`, audit `signoff-12`) |
|---|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | +16.8 / +172.8 / +224.7 ps | `signoff-12` | +60.6 / +174.3 / +222.2 ps |
| hold, func, SS / TT / FF | >= 0, and +6 ps at FF for the top | +31.7 / +20.7 / +6.4 ps | `signoff-12` | +36.1 / +20.5 / +7.4 ps |
| setup and hold, shift, worst corner | >= 0 | +481.7 ps, +6.4 ps | `signoff-12` | +505.3 ps, +7.4 ps |
| setup and hold, flow's extraction | >= 0 | +0.6 ps SS, +8.3 ps FF | `eco-08` | +39.1 ps SS, +10.2 ps FF |
| clock insertion delay at SS | <= 380 ps | 370.7 ps | `eco-08` | 369.2 ps |
| clock skew, flops and 64 SRAM clock pins | <= 60 ps | 50.6 ps | `eco-08` | 50.1 ps |
| SLVT share of cells | <= 28% | 14.6% | `eco-08` | 13.8% |
| hold buffers, share of cell area | < 7% | 4.43% | `eco-08` | 4.45% |
| cells added, nets rerouted by the ECO | <= 3,000, <= 15,000 | 1,282, 7,684 | `signoff-12` | - |
| released cells moved or resized, ports and pins changed | none | none (frozen: 6 of 6, 279 removed cells listed) | `signoff-12` | - |
| utilization | 62% at the start | routed 70.6% | `eco-08` | 62.0%, routed 70.0% |
| die area | <= 24,527 um2 | 24,526.2 um2 | `signoff-12` | 24,526.2 um2 |
| router violations, DRC, LVS | 0, clean, clean | 0, pass, pass | `eco-08`, `signoff-12` | 0, pass, pass |
| static IR drop per rail at SS | 2.5% | 0.74% VDD, 0.73% VSS | `signoff-12` | 0.77% VDD, 0.76% VSS |
| power at SS, workload activity | none | 140.3 mW (120.0 mW in the macros) | `signoff-12` | 146.2 mW (125.5 mW in the macros) |
| fill and writeback interval, workload | <= 2.0 cycles | 2, 2 | `signoff-12` | 2.000, 2.000 |
| fill latency | <= 6 cycles | 4 | `signoff-12` | 4 |
| level-0 cycles lost to lower levels | <= 4 | at most 1 (inherited at most 1) | `signoff-12` | at most 1 |
| coverage of lines and branches | 90% | 99.4%, 98.0% | `signoff-12` | 99.5%, 98.5% |
| mutants caught, all modules / control | 85% / 70% | 29 of 30 / 100% | `signoff-12` | 29 of 30 / 100% |
| scan flush, reset from unknown | no error | 18,520 bits, 0 unknown; both reset runs pass | CI at `a108c28` | 18,670 bits, 0 unknown |
| constraint audit: sdc, constrained, exceptions, clocks | pass | pass (21, 19, 3 and 16 items) | `signoff-12` | pass (21, 19, 3 and 16 items) |
| equivalence of the routed netlist | equivalent | equivalent to the patched RTL's synthesis | CI at `a108c28` | equivalent |
| Liberty views against the block | at most 1 ps kinder | at most 0.23 ps (func), 0.66 ps (shift) kinder | `eco-08` views | 0.23 ps, 0.67 ps |
| size | about 80,000 cells | 70,902 synthesized logic cells, 93,984 placed without fillers and taps | `signoff-12`, `eco-08` | 70,596, 92,981 |

Open items: no whole run has yet compared release 1.0's four audit rows;
the ECO's patch logic has a mutant that no port-level run can reach (C16 of the design review; the white-box run
catches it); the ECO's hold at FF meets the top's 6 ps by 0.4 ps; the
release's surviving mutant stays; the clock tree stage stops when it
shortens a macro clock chain (ODB-0372, seen in `trial-01`), which neither
released layout does, so the flow was left as it is; and the other checks
that were not run or not complete are listed in `runs/release-1.1.rst`,
`runs/release-1.0.rst` and under Not checked in `doc/integration.rst`.

The trial `trial-01` laid out release 1.1's RTL at 800 ps (1.25 GHz) through
the clock tree: placed WNS -22.1 ps with 5 failing endpoints, and after the
tree 192 failing endpoints (WNS -55.2 ps), mostly inputs from the AXI ready
and the slice's miss level, with the tree at 372.9 ps of insertion and
54.0 ps of skew before routing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: synthesis and its equivalence, the flow through detailed routing and the final stage with the placed and routed slack checks, the floorplan check and the clock and cell-mix reports; then, side by side, the early sign-off run on the final DEF, the scan flush and reset runs of the routed netlist with their negative runs, equivalence of the routed netlist, and the hand-off views with their checks and the port latency table; sign-off's design, bench, coverage and mutant checks, the seed check and both releases' seed sweeps run beside it all |
| `make sim TEST=workload` | one bench run in the simulator (`SEED=n` for the random runs) |
| `make seed-check`, `make seed-sweep`, `make eco-seed-sweep` | two seeds of a run give different traffic; the random and backpressure runs at seeds 1 to 24 on each release's RTL, held to the failing runs listed in `tb/pending_runs` (in CI) |
| `make trial-place trial-cts TRIAL_PERIOD=800` | release 1.1's RTL synthesized and laid out through the clock tree at another core period, in `build/trial-800` (`runs/trial-01.rst`) |
| `make synth`, `make place`, `make route`, `make final` | the flow stage by stage, each saving its database under `build/`; `LAYOUT_DIR=build/NAME` builds a trial layout beside it |
| `make clock-report`, `make cell-mix` | insertion delay, skew, port register latencies, SLVT share, hold-buffer area |
| `make scan-flush`, `make reset-x` | a pattern through every scan chain, and the reset run from unknown, on the routed netlist |
| `make equiv-routed` | equivalence of the routed netlist with the synthesized one, which `make equiv` proves equal to the RTL |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, Liberty and SPEF for the slow and fast corners, netlist and SDC |
| `make views-check`, `make port-latency` | each Liberty view against the block's own timing, the abstract against the DEF and GDS, the views' manifest, and the clock arrival at every port's registers (`LAYOUT_RUN=name`) |
| `make pictures` | the floorplan, clock tree, density and static drop pictures (`PICTURE_RUN=name`, and `PICTURE_SIGNOFF_RUN=name` for the drop) |
| `make model` | the Murphi protocol models (outside CI; needs Debian's `rumur`) |
| `make eco-final`, `make eco-checks`, `make eco-views`, `make eco-picture` | release 1.1: the ECO's layout from the released routed database, its equivalence, scan flush, reset and early runs, its hand-off views with their checks, and its picture |
| `make signoff` | the whole sign-off runs of the release and the ECO side by side (five hours or more, most of them in the constraint audit, which may take six); `signoff run signoff/rottnest_mshr.toml -D layout=build/NAME` judges a trial layout |

`build/` should be a link to a folder under `/var/cache`. The tools that run
each step, with their versions, are listed in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the macro's behavioural model and the protocol models |
| `tb/`, `tests/cases/` | the self-checking testbench, its reference model and the directed cases |
| `constraints/` | `func.sdc`, `shift.sdc` and `views.sdc` for the hand-off timing views |
| `flow/` | the layout scripts, one per stage, and their settings |
| `scripts/` | own checks of the floorplan, the clock tree, the cell mix and the hand-off views, the port latency table and the pictures |
| `tb/gate/` | the gate-level scan flush and reset benches of the routed netlist |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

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

The picture is the layout `route-11`, drawn by `make floorplan-picture`:
eight groups of four macros along the strip, with the fill macros west and
the victim macros east in each group, the allocation and match logic in the
centre, the slice pins on the north edge, the AXI pins on the south edge and
the ring and scan pins on the west edge. The clock tree, the placement
density and the static drop of each rail are drawn beside it in
[doc/images](doc/images) by `make pictures`.

## Status

The RTL has release 1.1's function, the corrected-error report (registers
`CORR_FILL`, `CORR_VICTIM` and `CORR_FIRST`, `ID` revision 2), with the
ECO's patches folded into `rtl/`, `tb/` and `tests/cases/`, and three
defects mended: R beats were taken for an MSHR whose AR had not
transferred, a level blocked for want of an MSHR was not charged in the
first cycle after one freed, and after a core reset the answer word of the
ring handshake was reloaded while the ring node could still capture it
(C18 to C20 in `doc/design_review.rst`). The block was laid out anew by the
flow: `route-11` is RTL `dccff6d` with the flow of `1559b15`, final DEF
sha256 `097e9cad` (record `runs/route-10.rst`). Its routed ECO stage takes
16 early macro clock gates to RVT, which brought the skew from 61.2 ps in
`route-10` to 57.0 ps.

The whole run `signoff-13` (record `runs/signoff-13.rst`) judged a clean
checkout of `1559b15` with `--record`, six hours a tool, and gave **SIGNOFF
PASS**: 28 checks passed and none failed or was open (not applicable:
frozen, antenna, rebuilt, levels, faults, and record, which wrote the 18
figures of `runs/signoff.csv`). The constraint audit ended after 3 h 56 min.
The project's own checks of `route-11` pass (clock report, cell mix,
floorplan check, scan flush, reset from unknown, the views and their
checks), so the design is **signed off** at `1559b15`. The bench case added
after it for two mutants that the run's mutation check left
(`beats_in_every_mshr`, `f498ccc`) was judged by the partial run
`bench-04` (bench, coverage, mutants and gatesim, all passed).

CI (`.ci/run` on a clean clone of the tree of `5f90f99`, with an empty HOME) passed: 24
steps and none failed, in 9 min 45 s, with the final DEF `097e9cad` built
again. Later commits change records and documents only.

Releases 1.0 and 1.1 stay signed off as they were: release 1.0 is commit
`daba594` (tag `release-1.0`, layout `route-09`) and release 1.1 is commit
`72a6ec3` (tag `release-1.1`, the functional ECO `eco-08` on `route-09`).
The ECO's patches, stage scripts and sign-off configuration stay in `eco/`
and `signoff/` outside the build and CI; they run, and `make signoff`
judges both releases, at commit `fb9004d`.

The outline was frozen with the RTL of `2ff03d7` at 233 rows of 6,940 sites:
core 374.76 x 62.91 um (23,576 um2), die 376.92 x 65.07 um (24,526 um2).

| target | limit | `route-11` | run |
|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | +34.3 / +163.1 / +216.7 ps | `signoff-13` |
| hold, func, SS / TT / FF | >= 0, and +6 ps at FF for the top | +35.1 / +23.6 / +7.0 ps | `signoff-13` |
| setup and hold, shift, worst corner | >= 0 | +429.4 ps, +7.0 ps | `signoff-13` |
| setup and hold, flow's extraction | >= 0 | +32.1 ps SS, +9.0 ps FF | `route-11` |
| clock insertion delay at SS | <= 380 ps | 377.7 ps | `route-11` |
| clock skew, flops and 64 SRAM clock pins | <= 60 ps | 57.0 ps (61.2 ps before the routed ECO stage) | `route-11` |
| SLVT share of cells | <= 28% | 12.0% | `route-11` |
| hold buffers, share of cell area | < 7% | 4.13% | `route-11` |
| utilization | 62% at the start | 66.1% placed, 70.8% routed | `route-11` |
| die area | <= 24,527 um2 | 24,526.2 um2 | `signoff-13` |
| router violations, DRC, LVS | 0, clean, clean | 0, pass, pass | `route-11`, `signoff-13` |
| static IR drop per rail at SS | 2.5% | 0.74% VDD, 0.73% VSS | `signoff-13` |
| power at SS, workload activity | none | 140.4 mW (120.0 mW in the macros) | `signoff-13` |
| fill and writeback interval, workload | <= 2.0 cycles | 2, 2 | `signoff-13` |
| fill latency | <= 6 cycles | 4 | `signoff-13` |
| level-0 cycles lost to lower levels | <= 4 | at most 1 (inherited at most 1) | `signoff-13` |
| coverage of lines and branches | 90% | 99.4%, 98.6% | `bench-04` |
| mutants caught, all modules / control | 85% / 70% | 29 of 30 / 100% | `bench-04` |
| scan flush, reset from unknown | no error | 18,480 bits, 0 wrong or unknown; both reset runs pass | CI at `5f90f99` |
| constraint audit: sdc, constrained, exceptions, clocks | pass | pass (21, 19, 3 and 16 items; 68,514 timed endpoints, 13 exceptions) | `signoff-13` |
| equivalence of the RTL, the synthesized and the routed netlists | equivalent | equivalent | `signoff-13`, CI at `5f90f99` |
| Liberty views against the block | at most 1 ps kinder | at most 0.21 ps (func), 0.72 ps (shift) kinder | `route-11` views |
| size | about 80,000 cells | 71,617 synthesized cells, 94,007 placed without fillers and taps | synthesis, `route-11` |

Open items: the white-box check of the handshake words and its run
`+test=answer_word` run only in the four-state simulator (`make white-box`,
in CI), since sign-off's bench holds no white-box run; mutant survivor 13
stays (C16 of the design review; the white-box run catches it); the wait of
the stale ring answer (16 `clk` cycles) holds for the specified clocks only;
the margins are small: skew 3.0 ps under 60, hold at FF 1.0 ps over the
top's 6 ps; six ring-node flops sit east of macro group 0, so a ring clock
wire crosses the group; and the other checks that were not run or not
complete are listed under Not checked in `doc/integration.rst`.

The trial `trial-01` laid out release 1.1's RTL at 800 ps (1.25 GHz)
through the clock tree: placed WNS -22.1 ps with 5 failing endpoints, and
after the tree 192 failing endpoints (WNS -55.2 ps), with the tree at
372.9 ps of insertion and 54.0 ps of skew before routing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: synthesis and its equivalence, the flow through detailed routing and the final stage with the placed and routed slack checks, the floorplan check and the clock and cell-mix reports; then, side by side, the early sign-off run on the final DEF, the scan flush and reset runs of the routed netlist with their negative runs, equivalence of the routed netlist, and the hand-off views with their checks and the port latency table; sign-off's design, bench, coverage and mutant checks, the white-box runs, the seed check and the seed sweep run beside it all |
| `make sim TEST=workload` | one bench run in the simulator (`SEED=n` for the random runs) |
| `make white-box` | the runs that look inside the block, `+test=corrected` and `+test=answer_word` (the handshake words held under the other side's synchronized level), at seeds 1 and 2 |
| `make seed-check`, `make seed-sweep` | two seeds of a run give different traffic; the random and backpressure runs at seeds 1 to 24, held to the failing runs listed in `tb/pending_runs` (in CI) |
| `make trial-place trial-cts TRIAL_PERIOD=800` | the RTL synthesized and laid out through the clock tree at another core period, in `build/trial-800` |
| `make synth`, `make place`, `make route`, `make eco`, `make final` | the flow stage by stage, each saving its database under `build/`, with the routed ECO stage that takes early macro clock gates to RVT; `LAYOUT_DIR=build/NAME` builds a trial layout beside it |
| `make clock-report`, `make cell-mix` | insertion delay, skew, port register latencies, SLVT share, hold-buffer area |
| `make scan-flush`, `make reset-x` | a pattern through every scan chain, and the reset run from unknown, on the routed netlist |
| `make equiv-routed` | equivalence of the routed netlist with the synthesized one, which `make equiv` proves equal to the RTL |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, Liberty and SPEF for the slow and fast corners, netlist and SDC |
| `make views-check`, `make port-latency` | each Liberty view against the block's own timing, the abstract against the DEF and GDS, the views' manifest, and the clock arrival at every port's registers (`LAYOUT_RUN=name`) |
| `make pictures` | the floorplan, clock tree, density and static drop pictures (`PICTURE_RUN=name`, and `PICTURE_SIGNOFF_RUN=name` for the drop) |
| `make model` | the Murphi protocol models (outside CI; needs Debian's `rumur`) |
| `make signoff` | the whole sign-off run (four hours or more, most of them in the constraint audit, which may take six); `signoff run signoff/rottnest_mshr.toml -D layout=build/NAME` judges a trial layout |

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
| `signoff/` | the sign-off configuration, the locked limits (with those of the 1250 MHz grade) and the pending list; release 1.1's ECO configuration and frozen table |
| `eco/` | release 1.1's ECO: its RTL and bench patches and stage scripts, which run at commit `fb9004d` and are outside the build |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

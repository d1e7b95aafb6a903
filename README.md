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

Release 1.0 is commit `daba594`. The RTL is that of `19c053f`, the layout
is `route-09`, and a clean checkout of `daba594` gave the figures below with
`make signoff` (run `signoff-07`). Later commits change only documents,
pictures, the views' manifest and the order of CI's steps.

The block is **not signed off**, because only SIGNOFF PASS signs off. The
verdict of `signoff-07` is SIGNOFF OPEN with 25 checks passed and no check
of the design failed: every check of function, equivalence, crossings,
timing in both modes at every corner, electrical rules, placement, routing,
power, static drop, DRC and LVS passed, and the run's figures matched
`runs/signoff.csv`. The run is recorded in `runs/signoff-07.rst`, and the
release in `runs/release-1.0.rst`.

Four checks stay open as rows of `signoff/pending` whose reason starts with
'tool:'. Sign-off's constraint audit (sdc, constrained, exceptions and
clocks) traces each of the 2,146 port bits on its own, twice. With four
hours a tool (`signoff-08`, clean checkout of `ba58f1c`) every other check
passed again, while the audit traced 19 to 20 s a bit with nothing else on
the machine, so a session would need about 23 hours; the run was stopped
and is recorded in `runs/signoff-08.rst`.
Two own runs stand in, both in CI on the layout that is signed off: the
early sign-off run on the final DEF, which traces the bits of a bus together
and passes sdc, constrained and exceptions, and `make clock-report` for the
clock targets. They are weaker than the whole audit would be. This is a
limit of the sign-off command as it runs here, not a miss of the design.

Release 1.1, which adds a report of corrected ECC errors (registers
`CORR_FILL`, `CORR_VICTIM` and `CORR_FIRST`, `ID` revision 2), is in
progress as a functional ECO on the routed database of release 1.0, which
stays as it is and is still rebuilt by `make`. The RTL and bench changes are
patches in `eco/`, applied to a copy under `build/eco`, and the ECO stage is
`eco/eco1.tcl`. Its layout `eco-03` (commit `48f2107`, record
`runs/eco-03.rst`) routes clean with no released cell moved and is proved
equal to the patched RTL, but misses setup at SS by 31.7 ps in sign-off's
timing (39 endpoints), so the ECO is listed in `signoff/pending` and 1.1 is
not released. `make signoff` judges the release
and the ECO side by side.

CI (`.ci/run` on a clean clone with an empty HOME) passed at `be7876a`: 30
steps passed and none failed, in 33 minutes beside other runs on the
machine, with the ECO built through routing and checked in a lane of its
own. It rebuilt the final DEF of `route-09` to the same checksum (sha256
`5e17116c`).

The outline was frozen with the RTL of `2ff03d7` at 233 rows of 6,940 sites:
core 374.76 x 62.91 um (23,576 um2), die 376.92 x 65.07 um (24,526 um2).
Since then the macros' clocks were gated and the power grid and hold margin
changed, as recorded in `runs/route-07.rst` and C4 of the design review.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | +60.6 / +174.3 / +222.2 ps | `signoff-07` |
| hold, func, SS / TT / FF | >= 0, and +6 ps at FF for the top | +36.1 / +20.5 / +7.4 ps | `signoff-07` |
| setup and hold, shift, worst corner | >= 0 | +505.3 ps, +7.4 ps | `signoff-07` |
| setup and hold, flow's extraction | >= 0 | +39.1 ps SS, +10.2 ps FF | `route-09` |
| clock insertion delay at SS | <= 380 ps | 369.2 ps | `route-09` |
| clock skew, flops and 64 SRAM clock pins | <= 60 ps | 50.1 ps | `route-09` |
| SLVT share of cells | <= 28% | 13.8% | `route-09` |
| hold buffers, share of cell area | < 7% | 4.45% | `route-09` |
| starting utilization | 62% | 62.0% (routed 70.0%) | `route-09`, `signoff-07` |
| die area | <= 24,527 um2 | 24,526.2 um2 | `signoff-07` |
| router violations, overflow, DRC, LVS | 0, 0, clean, clean | 0, 0, pass, pass | `route-09`, `signoff-07` |
| static IR drop per rail at SS | 2.5% | 0.77% VDD, 0.76% VSS | `signoff-07` |
| power at SS, workload activity | none | 146.2 mW (125.5 mW in the macros) | `signoff-07` |
| fill interval, workload | <= 2.0 cycles | 2.000 | `signoff-07` |
| writeback interval, workload | <= 2.0 cycles | 2.000 | `signoff-07` |
| fill latency | <= 6 cycles | 4 | `signoff-07` |
| level-0 cycles lost to lower levels | <= 4 | at most 1 (inherited writes at most 1) | `signoff-07` |
| coverage of lines and branches | 90% | 99.5%, 98.5% | `signoff-07` |
| mutants caught, all modules / control | 85% / 70% | 29 of 30 / 100% | `signoff-07` |
| scan flush, reset from unknown | no error | 18,670 bits, 0 unknown | CI at `cd99017` |
| equivalence of the routed netlist | equivalent | equivalent, through the synthesized netlist | CI at `cd99017` |
| Liberty views against the block | at most 1 ps kinder | at most 0.23 ps kinder of 8,336 checks a corner | `route-09` views |
| size | about 80,000 cells | 70,884 synthesized, 92,981 placed with fill and taps | `signoff-07` |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: synthesis and its equivalence, the flow through detailed routing and the final stage with the placed and routed slack checks, the floorplan check and the clock and cell-mix reports; then, side by side, the early sign-off run on the final DEF, the scan flush and reset runs of the routed netlist with their negative runs, equivalence of the routed netlist, and the hand-off views with their checks and the port latency table; sign-off's design, bench, coverage and mutant checks run beside it all |
| `make sim TEST=workload` | one bench run in the simulator (`SEED=n` for the random runs) |
| `make synth`, `make place`, `make route`, `make final` | the flow stage by stage, each saving its database under `build/`; `LAYOUT_DIR=build/NAME` builds a trial layout beside it |
| `make clock-report`, `make cell-mix` | insertion delay, skew, port register latencies, SLVT share, hold-buffer area |
| `make scan-flush`, `make reset-x` | a pattern through every scan chain, and the reset run from unknown, on the routed netlist |
| `make equiv-routed` | equivalence of the routed netlist with the synthesized one, which `make equiv` proves equal to the RTL |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, Liberty and SPEF for the slow and fast corners, netlist and SDC |
| `make views-check`, `make port-latency` | each Liberty view against the block's own timing, the abstract against the DEF and GDS, the views' manifest, and the clock arrival at every port's registers (`LAYOUT_RUN=name`) |
| `make pictures` | the floorplan, clock tree, density and static drop pictures (`PICTURE_RUN=name`, and `PICTURE_SIGNOFF_RUN=name` for the drop) |
| `make model` | the Murphi protocol models (outside CI; needs Debian's `rumur`) |
| `make signoff` | the whole sign-off run on the final layout (about two hours); `signoff run signoff/rottnest_mshr.toml -D layout=build/NAME` judges a trial layout |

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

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

![routed block](doc/images/routed.png)

The picture is the routed block of the run `route-06` (RTL `2ff03d7`), drawn
by `make routed-picture`: eight 2 x 2 macro groups along the strip, fill
macros west and victim macros east in each group, with the allocation and
match logic in the centre.

## Status

The RTL is frozen at commit `2ff03d7`. The outline is frozen with it at 233
rows of 6,940 sites: core 374.76 x 62.91 um (23,576 um2), die 376.92 x
65.07 um (24,526 um2), from 62% starting utilization of the frozen netlist.

The design is **not signed off**. The whole sign-off run `signoff-04`, on
the layout of `route-06`, ended in SIGNOFF OPEN with 22 checks passed and
every failure listed. Every check of function, equivalence, crossings,
timing in both modes and at every corner, electrical rules, placement,
routing, DRC and LVS passed. The open items stand in
`signoff/pending`:

* Static IR drop is 5.5% on VDD and 5.7% on VSS against 2.5%. Sign-off adds
  the limits' 1.2 mW for each SRAM to the internal power of the macro's
  Liberty view, 6.0 mW a macro, where the requirements give 1.2 mW in all,
  and draws each macro's current at one node. The worst standard cell drops
  1.4% (`route-05`).
* sdc, clocks, exceptions and constrained: the whole run's constraint audit
  traces each of the 2,146 port bits alone, at about 12 s a bit, and ends at
  its time limit (`signoff-02`). The early run on the routed DEF passes sdc,
  constrained and exceptions, and `make clock-report` stands in for clocks.
  This is a limit of the sign-off command, not a design miss.
* The placed slack is negative (-34.2 ps at worst, from the east fill macro
  to the fill output register) before the clock tree; it is met from the
  tree on.

The block is flat, so there is no hierarchy to time flat. Figures come from
commit `dc029b1` (layout `route-06`) unless a row names another run. Slack
at sign-off is from its extracted timing with one corner per session.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | +44.2 / +163.9 / +215.7 ps | `signoff-04` |
| hold, func, SS / TT / FF | >= 0 | +21.3 / +12.3 / +3.2 ps | `signoff-04` |
| setup and hold, shift, worst corner | >= 0 | +501.9 ps, +3.2 ps | `signoff-04` |
| setup and hold, flow's extraction | >= 0 | +40.5 ps SS, +6.1 ps FF | `route-06` |
| clock insertion delay at SS | <= 380 ps | 359.4 ps | `route-06` |
| clock skew, flops and 64 SRAM clock pins | <= 60 ps | 49.1 ps | `route-06` |
| SLVT share of cells | <= 28% | 14.1% | `route-06` |
| hold buffers, share of cell area | < 7% | 2.45% | `route-06` |
| starting utilization | 62% | 62.0% (routed 69.2%) | `route-06` |
| router violations, overflow, DRC, LVS | 0, 0, clean, clean | 0, 0, pass, pass | `route-06`, `signoff-04` |
| static IR drop per rail at SS | 2.5% | 5.5% VDD, 5.7% VSS (open, see above) | `signoff-04` |
| power at SS, workload activity | none | 256.2 mW (234.8 mW in the macros) | `signoff-04` |
| fill interval, workload | <= 2.0 cycles | 2.000 | bench `test=workload` |
| writeback interval, workload | <= 2.0 cycles | 2.000 | bench `test=workload` |
| fill latency | <= 6 cycles | 4 | every bench run |
| level-0 cycles lost to lower levels | <= 4 | at most 1 (inherited writes at most 1) | `bench-02` |
| coverage of lines and branches | 90% | 99.5%, 98.5% | `signoff-04` |
| mutants caught, all modules / control | 85% / 70% | 29 of 30 / 20 of 20 | `bench-02` |
| scan flush, reset from unknown | no error | 18,670 bits, 0 unknown | `gatesim-01`, CI |
| equivalence of the routed netlist | equivalent | equivalent, through the synthesized netlist | `views-01`, CI |
| size | about 80,000 cells | 70,824 synthesized, 81,220 placed before the tree | `signoff-04`, `route-06` |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's design, bench, coverage and mutant checks, synthesis, the flow through detailed routing and the final stage with the placed and routed slack checks, the early sign-off run on the placed DEF, equivalence of the synthesized and of the routed netlist, the floorplan check, the clock and cell-mix reports, the scan flush and reset runs of the routed netlist with their negative runs, and the hand-off views |
| `make sim TEST=workload` | one bench run in the simulator (`SEED=n` for the random runs) |
| `make synth`, `make place`, `make route`, `make final` | the flow stage by stage, each saving its database under `build/`; `LAYOUT_DIR=build/NAME` builds a trial layout beside it |
| `make clock-report`, `make cell-mix` | insertion delay, skew, port register latencies, SLVT share, hold-buffer area |
| `make scan-flush`, `make reset-x` | a pattern through every scan chain, and the reset run from unknown, on the routed netlist |
| `make equiv-routed` | equivalence of the routed netlist with the synthesized one, which `make equiv` proves equal to the RTL |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, Liberty and SPEF for the slow and fast corners, netlist and SDC |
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
| `scripts/` | own checks of the floorplan, the clock tree and the cell mix |
| `tb/gate/` | the gate-level scan flush and reset benches of the routed netlist |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

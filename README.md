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

![placed block](doc/images/placed.png)

The picture is the placed block of the run `place-04` (RTL `1d788b6`): eight
2 x 2 macro groups along the strip, fill macros west and victim macros east in
each group, with the allocation and match logic in the centre.

## Status

The design is **not signed off**. The RTL, testbench, protocol models and the
layout flow through a routed database and GDS are in place. The first whole
sign-off run, on an earlier layout (`aea8f8c`), ended in SIGNOFF FAIL:
DRC, LVS, routing, grid and placement passed, but a setup miss of -58.9 ps,
the `scan_en` slew and an unbuffered input stand in `signoff/pending`, and
the netlist checks, power and IR drop could not read a netlist whose macro
clock buffers share their nets' names (`runs/signoff-01.rst`). The
figures below come from commit `66fcd1d` (RTL `1d788b6`) unless a row names
another run; the flow's timing is its own, with both corners in one session.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS (flow's extraction) | 901 ps, WNS >= 0 | +26.6 ps | `route-02` |
| hold at FF (flow's extraction) | >= 0 | +5.8 ps | `route-02` |
| setup at sign-off, func SS | >= 0 | -58.9 ps (older layout) | `signoff-01` |
| clock insertion delay at SS | <= 380 ps | 348.0 ps | `route-02` |
| clock skew, flops and 64 SRAM clock pins | <= 60 ps | 44.7 ps | `route-02` |
| SLVT share of cells | <= 28% | 14.2% | `route-02` |
| hold buffers, share of cell area | < 7% | 2.38% | `route-02` |
| starting utilization | 62% | 62.0% (final 68.7%) | `place-04`, `route-02` |
| router violations, overflow | 0 | 0, 0 | `route-02` |
| fill interval, workload | <= 2.0 cycles | 2.000 | bench `test=workload` |
| writeback interval, workload | <= 2.0 cycles | 2.000 | bench `test=workload` |
| fill latency | <= 6 cycles | 4 | every bench run |
| level-0 cycles lost to lower levels | <= 4 | at most 2 | every bench run |
| mutants caught, all modules / control | 85% / 70% | 29 of 30 / 18 of 20 | `make ci` on `66fcd1d` |
| size | about 80,000 cells | 70,933 synthesized, about 81,000 placed | `synth-01`, `place-04` |
| static IR drop per rail at SS | 2.5% | 1.4% VDD, 1.6% VSS (placement estimate) | `place-02` |
| DRC, LVS / power, IR drop | clean / 2.5% | pass / did not run | `signoff-01` |

Open items stand in `signoff/pending` with their figures. Not yet run or not
yet written: coverage (joins CI at RTL freeze), the scan shift simulation
through every chain, the four-state check of control outputs after reset,
equivalence of the routed netlist, and the hand-off views (LEF, Liberty,
SPEF). The block is flat, so there is no hierarchy to time flat.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's design, bench and mutant checks, synthesis, the flow through detailed routing with the placed and routed slack checks, the early sign-off run on the placed DEF, equivalence of the synthesized netlist, and the floorplan check |
| `make sim TEST=workload` | one bench run in the simulator (`SEED=n` for the random runs) |
| `make synth`, `make place`, `make route`, `make final` | the flow stage by stage, each saving its database under `build/` |
| `make clock-report`, `make cell-mix` | insertion delay, skew, port register latencies, SLVT share, hold-buffer area |
| `make model` | the Murphi protocol models (outside CI; needs Debian's `rumur`) |
| `make signoff` | the whole sign-off run on the final layout |

`build/` should be a link to a folder under `/var/cache`. The tools that run
each step, with their versions, are listed in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the macro's behavioural model and the protocol models |
| `tb/`, `tests/cases/` | the self-checking testbench, its reference model and the directed cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout scripts, one per stage, and their settings |
| `scripts/` | own checks of the floorplan, the clock tree and the cell mix |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

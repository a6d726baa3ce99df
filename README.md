# Kereru-DCMP

Kereru-DCMP is the inline decompression read aggregator of an all-flash
array controller. It collects the fragments of compressed 8 KB extents from
the flash back end, reassembles them in a 64 KB buffer, expands each block in
one of four decoder lanes and returns the 8 KB blocks to the host DMA. It is
built in ASAP7 at 1.0 GHz as a top level (`dcmp_top`) and a hardened lane
partition (`dcmp_lane`) placed four times, with 24 SRAM macros.

![Routed top level, cells over M5 to M7, macros outlined](doc/img/top_routed.png)

The routed top of the clean sign-off build at 1bbdca1, drawn from its GDS by
`make picture-top-routed`: cells in grey over the M5 (yellow), M6 (red) and
M7 (violet) wires, with the eight banks in the north row, the spine below
them and the four lanes with their history banks in the south row outlined
in white. Supply straps, fill and taps are left out.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the plan review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at commit c6ae662, the last RTL change (the flash-reset
command hold and the seven-stage core reset pipeline, review rows R20 and
R21). The lane (`dcmp_lane`) and the top (`dcmp_top`) are routed, with
GDS, and both levels are signed off. `make signoff`, run as one command
from a clean checkout at commit 1bbdca1, rebuilt both levels from synthesis
to GDS and passed every step (runs/clean_signoff.rst): the lane's full
sign-off ends in SIGNOFF PASS with 28 checks and the top's with 30, with
the same figures as the recorded runs. Every measurement below meets its
target. Both testbenches pass with their mutants, the Murphi models and the
reference model run by `make model`, and `signoff/pending` lists what stays
open: the second flush condition of review row R21, the clear state's
margin, which no check holds. `make ci` passed 12 of 12 steps at 80ad457
in a fresh clone.

The targets and the measured results are listed below. "Lane run" and
"top run" are the two full sign-off runs of `make signoff` at 1bbdca1,
whose layouts are those of runs/lane_route.rst and runs/top_signoff.rst;
"flow" is the flow's own clock report of that routed top; "measure" is
`make measure-lane` or `make measure-top` in the same command. The lane's
mutant figures hold for its bench at 80ad457 too, run with the sign-off's
`--only bench,coverage,mutants,gatesim`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 28 checks | lane run |
| Lane setup / hold slack, SS and FF, both modes | >= 0 | +93.1 ps / +9.4 ps | lane run |
| Lane clk_core insertion from its port, SS | <= 280 ps | 201.6 ps | lane run, clock report |
| Lane skew, SS | <= 80 ps | 14.1 ps (sign-off 13.6) | lane run |
| Lane clock-pin slew, TT | <= 60 ps | 27.2 ps | lane run |
| Lane hold-buffer area | < 8% | 5.42% | lane run |
| Lane SLVT share | <= 35% | 2.91% | lane run |
| Lane static IR drop | <= 1.0% | 0.77% | lane run |
| Lane utilization | 54% at RTL freeze | 54.5% placed, 59.6% routed | measure |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks | top run |
| Top setup / hold, func, SS to FF | >= 0 | +6.2 ps / +0.4 ps (hold at FF, a scan link) | top run |
| Top setup / hold, shift | >= 0 | +3,806 ps / +0.4 ps | top run |
| clk_core insertion, block port to any clock pin, SS | <= 600 ps | 430.8 ps (a top register; lane registers at most 399.3) | measure |
| Lane ports reached, SS | about 200 ps | 208.6 to 224.7 ps | flow |
| Bank offset (scheduled -100 ps) | within 15 ps | -101.4 to -103.0 ps | measure |
| Skew among top registers, SS | <= 80 ps | clk_core 44.7, clk_flash 13.5, clk_fab 3.3 ps | flow |
| Top hold-buffer area | < 10% | 8.82% | flow |
| Top SLVT share | <= 35% | 7.0% | flow |
| Top static IR drop | <= 2.0% | 1.52% VDD, 1.43% VSS (at the lanes) | top run |
| Lane plus top IR drop | <= 3.0% | 2.30% VDD, 1.86% VSS | measure |
| Channels between lanes | <= 12 um | 11.88 um | measure |
| Flat timing, both modes, SS and FF, lanes by their own SPEF | >= 0 | setup +5.7 ps, hold +0.4 ps (func) | measure |
| Skew across the hierarchy, flat timing | <= 100 ps | 43.1 ps (clk_core, 33,389 sinks) | measure |
| Egress while four lanes are busy | >= 26.0 B/cycle | 28.79 B/cycle (bound of the stream 28.83) | top run |
| One lane alone | 8 B/cycle | 8.00 B/cycle | top run |
| Mutants caught, lane | >= 26/30, 14/20 control | 28/30, 20/20 | lane run |
| Mutants caught, top | >= 26/30, 14/20 control | 29/30, 20/20 | top run |
| Coverage, lines / branches | >= 90% | lane 97.4% / 92.8%, top 97.9% / 95.4% | lane run, top run |
| Scan shift through every chain, final netlists | every bit | lane 12 chains, top 72 chains (longest 541) | `make scan-sim-lane`, `scan-sim-top` on the final netlists |
| Four-state power-up, no unknown control output | none | 0 errors at both levels | `make xcheck` |
| Lane cells, synthesis | 22,000 (estimate) | 18,839 (`OUT_FIFO_DEPTH` 24) | lane run |
| Top's own cells, synthesis | 18,000 (estimate) | 24,250, 35% over (runs/synth_first.rst) | top run |

The lane's outline is 87.9 by 113.1 um and the top's 414.9 by 250.3 um,
larger than the plan's because a third of the lane's cells are flops
(doc/spec.rst, section 12, which lists both outlines at the freeze).

## Running

The project needs the installed `signoff` command (the sign-off checks), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and the ASAP7 platform of
OpenROAD-flow-scripts. `build/` may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off groups `lock`, `design`, `bench`, `coverage` and
`mutants` at both levels, synthesis and placement of both levels, the
equivalence check of the placed lane against the RTL, `signoff run --early`
at both levels and the settings check of the placed layouts, and ends with
a line `N passed, N failed`.

The sign-off of the design is

    make signoff

It builds the lane and the top from synthesis to GDS and the lane's views,
runs the full `signoff run` of each level, the measurements of
`flow/check/measure.mk`, the scan shift simulation on the final netlists
and the four-state power-up runs, and ends with a line `N passed, N
failed`. From a clean checkout it took 2 h 22 min on 15 cores at
1bbdca1 (runs/clean_signoff.rst), most of it in the top's sign-off run.
Other targets are listed by `make help`; `make model` runs the Murphi
models (Debian package rumur) outside CI.

## Layout

| Path | Content |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `lane/`, `top/`, and `sim/` models for simulation |
| `tb/` | testbenches of both levels |
| `model/` | reference model and Murphi models |
| `tests/cases/` | directed cases written by the reference model |
| `constraints/` | SDC of both levels and both modes |
| `flow/` | floorplan, power grid, scan and placement scripts, settings check |
| `tools/` | synthesis, layout, simulation and equivalence tool steps |
| `signoff/` | sign-off configurations, locked limits, `signoff/pending` |
| `doc/` | specification, interface, plan review |
| `runs/` | run table and run records |

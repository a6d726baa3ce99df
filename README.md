# Kereru-DCMP

Kereru-DCMP is the inline decompression read aggregator of an all-flash
array controller. It collects the fragments of compressed 8 KB extents from
the flash back end, reassembles them in a 64 KB buffer, expands each block in
one of four decoder lanes and returns the 8 KB blocks to the host DMA. It is
built in ASAP7 at 1.0 GHz as a top level (`dcmp_top`) and a hardened lane
partition (`dcmp_lane`) placed four times, with 24 SRAM macros.

![Placed top level](doc/img/top_placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the plan review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The lane (`dcmp_lane`) is routed and its full sign-off run ends in
SIGNOFF PASS (run "lane, hold ECO", commit 7114bce). The top (`dcmp_top`)
is routed with its designed clock trees and a GDS, and its first full
sign-off run (commit 408839b, database of runs/top_route.rst) passes most
checks. It fails IR drop, hold-buffer area, six unbuffered ports and one
shift-mode crossing whose bound has since been corrected, and its DRC was
still running at this landing. The design is therefore not signed off. Both testbenches pass with their mutants, the
Murphi models and the reference model run by `make model`, and
`signoff/pending` lists every open item with its figure.

The targets and the measured results are listed below. "Lane run" is the
lane's recorded full sign-off at 7114bce (runs/lane_route.rst); "top place"
is the top's placement at d95481d (runs/top_place.rst); "top run" is the
top's first full sign-off at 408839b (runs/top_route.rst); "bench" is
`signoff run --only design,bench` at d95481d.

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
| Lane utilization | 54% at RTL freeze | 56% placed, 59.6% routed | lane run |
| Top placed clk_core WNS, SS | >= -50 ps at placement | -9.6 ps | top place |
| Top placed clk_flash / clk_fab WNS, SS | >= 0 | +47.9 ps / +1,457 ps | top place |
| Top sign-off | SIGNOFF PASS | not passed: ir, electrical open; drc running | top run |
| Top setup / hold, func, SS to FF | >= 0 | +26.0 ps / +3.5 ps | top run |
| Top setup, shift | >= 0 | -2.56 ns on one crossing (bound changed in c948d03, not re-timed) | top run |
| clk_core insertion, block port to any clock pin, SS | <= 600 ps | 438.1 ps (top registers); lanes about 390 ps mean inside | top run, clock report |
| Lane ports reached, SS | about 200 ps | 211.4 to 217.2 ps | top run, clock report |
| Bank offset (scheduled -100 ps) | within 15 ps | -95.1 to -101.9 ps | top run, clock report |
| Skew among top registers, SS | <= 80 ps (clk_flash, clk_fab) | clk_core 61.0, clk_flash 15.0, clk_fab 3.3 ps | top run, clock report |
| Top hold-buffer area | < 10% | 10.15% (fails) | top run |
| Top SLVT share | <= 35% | 8.4% | top run |
| Top static IR drop | <= 2.0% | 6.84% VDD, 8.97% VSS (fails) | top run |
| Skew across the hierarchy, flat timing | <= 100 ps | not measured on the routed top | open |
| Egress while four lanes are busy | >= 26.0 B/cycle | 28.79 B/cycle (bound of the stream 28.83) | bench |
| One lane alone | 8 B/cycle | 8.00 B/cycle | bench |
| Mutants caught, lane | >= 26/30, 14/20 control | 28/30, 20/20 | lane run |
| Mutants caught, top | >= 26/30, 14/20 control | 28/30, 20/20 | `signoff run --only design,bench,mutants` at 82d7a71 |
| Coverage, lane lines / branches | >= 90% | 97.4% / 92.8% | lane run |
| Lane cells, synthesis | 22,000 (estimate) | 18,839 (`OUT_FIFO_DEPTH` 24) | lane run |
| Top's own cells, synthesis | 18,000 (estimate) | 24,263, 35% over (runs/synth_first.rst) | top place |
| Longest scan chain | about 600 flops | 541 (lane), 449 (top's own) | top place |

The lane's outline is 87.9 by 113.1 um and the top's 414.9 by 250.3 um,
larger than the plan's because a third of the lane's cells are flops
(doc/spec.rst, section 12).

## Running

The project needs the installed `signoff` command (the sign-off checks), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and the ASAP7 platform of
OpenROAD-flow-scripts. `build/` may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off groups `lock`, `design`, `bench` and `mutants` at both
levels, synthesis and placement of both levels, the equivalence check of the
placed lane against the RTL, `signoff run --early` at both levels and the
settings check of the placed layouts, and ends with a line `N passed, N
failed`. Other targets are listed by `make help`; `make model` runs the
Murphi models (Debian package rumur) outside CI.

## Layout

| Path | Content |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `lane/`, `top/`, and `sim/` models for simulation |
| `tb/` | testbenches of both levels, `tb/pending` |
| `model/` | reference model and Murphi models |
| `tests/cases/` | directed cases written by the reference model |
| `constraints/` | SDC of both levels and both modes |
| `flow/` | floorplan, power grid, scan and placement scripts, settings check |
| `tools/` | synthesis, layout, simulation and equivalence tool steps |
| `signoff/` | sign-off configurations, locked limits, `signoff/pending` |
| `doc/` | specification, interface, plan review |
| `runs/` | run table and run records |

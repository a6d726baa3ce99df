# Kereru-DCMP

Kereru-DCMP is the inline decompression read aggregator of an all-flash
array controller. It collects the fragments of compressed 8 KB extents from
the flash back end, reassembles them in a 64 KB buffer, expands each block in
one of four decoder lanes and returns the 8 KB blocks to the host DMA. It is
built in ASAP7 at 1.0 GHz as a top level (`dcmp_top`) and a hardened lane
partition (`dcmp_lane`) placed four times, with 24 SRAM macros.

![Routed top level, cells over M5 to M7, macros outlined](doc/img/top_routed.png)

The routed top of the layout of 36ec9ba, drawn from its GDS by
`make picture-top-routed`: cells in grey over the M5 (yellow), M6 (red) and
M7 (violet) wires, with the eight banks in the north row, the spine below
them and the four lanes with their history banks in the south row outlined
in white. Supply straps, fill and taps are left out. The lane alone is
drawn in its run record ("Decoder lane: clock tree to GDS").

The design is described in the
[Kereru-DCMP specification](doc/spec.rst), its ports and registers in
[Kereru-DCMP interface](doc/interface.rst), the faults found in the plan in
[Kereru-DCMP plan review](doc/design_review.rst), what the chip needs in
[Kereru-DCMP integration notes](doc/integration.rst) and the clock offsets
in [Kereru-DCMP clock schedule](doc/skew_schedule.rst). The tools and the
steps that each runs are listed in [Tools](tools/README.rst), and the runs
in [Runs](runs/index.rst).

## Status

Release 1.0.1 (commit c17858c) is signed off. `make signoff
SIGNOFF_RUN_ARGS=--release`, run as one command from a clean checkout at
c17858c, rebuilt both levels from synthesis to GDS and passed every step
(`10 passed, 0 failed`, 2 h 38 min): the lane's release run ends in SIGNOFF
PASS with 29 checks and the top's with 30, the locked outline goals
included, and their figures match `runs/signoff.csv`. `make handoff`,
`make handoff-compare` and `make handoff-bad` passed in the same clone,
and `make ci` passed 12 of 12 steps at c17858c in a fresh clone with an
empty HOME (16 min 51 s). `signoff/pending` is empty ("Release 1.0.1: the
runs").

Release 1.1, the AHB-Lite ERROR response made as a functional ECO on the
routed top of 1.0.1, is in progress and not released. The RTL and
testbench changes are patches in `eco/` that make applies to copies of the
frozen sources; the ECO stage (`flow/eco/`, `make eco-layout`) adds 18
cells beside the register slave, removes the two tie cells and moves no
cell; and the ECO has its own sign-off configuration
(`signoff/dcmp_top_eco.toml`) with a frozen table and goals on the cells
and nets that the change needs. Its state is given in the record "Aggregator
top: release 1.1 ECO, AHB-Lite ERROR response" (sections 8 and 9) and in
the open list below.

The RTL was frozen at c6ae662 and changed once since, at c38992a (review
row R21). The layout flow last changed at 36ec9ba, whose layouts both
releases carry.

Open and listed:

- release 1.1, which is not released: on the main checkout's build the
  ECO's whole sign-off run ends in SIGNOFF PASS with 30 checks (frozen
  with 0 changes, its four goals met exactly, equivalence, RTL
  comparison, gate simulation, the twelve bench runs, DRC), its benches,
  scan shift and power-up pass, and its hand-off views pass their checks,
  but `make signoff` from a clean checkout with the ECO's steps, the
  release bars of 1.1, a release run of its hand-off and its release
  record have not been made;
- the banks' clock offsets at FF, built at -57.7 to -53.2 ps against the
  -100 ps schedule, 46.8 ps off where the tolerance of 15 ps is stated at
  SS (Kereru-DCMP integration notes, section 3);
- the kit's clock-gate views, under which OpenSTA passes no clock edge
  through a gate whose SE is held at 1: the hand-off's own checks read a
  run-time copy without that condition, as sign-off's timer does, a chip
  team must do the same, and the project's flat timing in shift
  (`make measure-top`) reads the views unchanged, so the gated registers
  are untimed there, while sign-off times them;
- the top's 13,342 repair buffers from placement, which follow from the
  bank row's width and were not reduced (the record "Both levels: hold
  repair at its cause, and the placed size", section 5), so the top's own
  placed cells are 41,165 against the estimate of 18,000;
- the flush take check, which runs in the project's own reset runs
  (`make bench-flush`) and not in the sign-off bench, and does not catch
  the take level's removal, since the release then still has 7.25 ns of
  margin;
- three surviving mutants, one at the top and two in the lane ("Both
  levels: make signoff from a clean checkout", section 4);
- the banks and register files, whose timing views are typical only, so
  every figure that rests on them is an estimate;
- sign-off's DRC deck, which ran on 219 of the top's 1,092 windows and 36
  of the lane's 108;
- the layout tool's timer, which the flow's repair and reports use: it
  takes an output's reference arrival early for `-max`, where sign-off's
  timer takes it late, and its extraction carries 10% more capacitance
  than sign-off's.

## Results

The targets and the measured results of release 1.0.1 are listed below.
"Lane run" and "top run" are the two release runs of `make signoff
SIGNOFF_RUN_ARGS=--release` at c17858c (layout of 36ec9ba), "measure" is
`make measure-lane` or `make measure-top` in the same command, "hand-off"
is `make handoff` and `make handoff-compare` in the same clone, and "flow"
the flow's own clock report of that routed top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS, 29 checks | lane run |
| Lane setup / hold slack, SS and FF, both modes | >= 0 | +22.7 ps / +12.7 ps | lane run |
| Lane clk_core insertion from its port, SS (FF) | <= 280 ps | 203.5 ps (122.3 ps) | measure |
| Lane skew, SS (FF) | <= 80 ps | 23.4 ps (16.9 ps) | measure |
| Lane hold-buffer area | < 8% | 1.58% (928 buffers) | measure |
| Lane SLVT share | <= 35% | 2.46% | measure |
| Lane static IR drop | <= 1.0% | 0.82% VDD, 0.64% VSS | measure |
| Lane utilization | 54% at RTL freeze | 54.5% placed, 57.7% routed | measure |
| Lane outline | <= 9,946 um2 | 9,945.5 um2 | lane run |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks | top run |
| Top setup / hold, func, SS to FF | >= 0 | +34.2 ps (SS) / +8.1 ps (FF) | top run |
| Top setup / hold, shift | >= 0 | +3,856.2 ps (SS) / +8.1 ps (FF) | top run |
| Top outline | <= 103,855 um2 | 103,854 um2 | top run |
| clk_core insertion, block port to any clock pin, SS (FF) | <= 600 ps | 462.9 ps (290.8 ps) | measure |
| Bank offset (scheduled -100 ps), SS | within 15 ps | -108.5 to -103.5 ps (flat, all 8 banks) | measure |
| Bank offset at FF, against the same tolerance | within 15 ps (stated at SS) | -57.7 to -53.2 ps, 46.8 ps off: beyond | measure |
| Skew across the hierarchy, flat timing, SS (FF) | <= 100 ps | 57.0 ps (46.1 ps) over 33,391 sinks | measure |
| Top hold-buffer area | < 10% | 1.67% (1,905 buffers, 114.8 um2) | measure |
| Top SLVT share | <= 35% | 6.22% (block 3.65%) | measure |
| Top static IR drop | <= 2.0% | 1.53% VDD, 1.44% VSS | top run |
| Lane plus top IR drop | <= 3.0% | 2.34% VDD, 2.08% VSS | measure |
| Channels between lanes | <= 12 um | 11.88 um | measure |
| Flat timing, both modes, SS and FF, lanes by their own SPEF | >= 0 | +22.7 ps setup (SS), +8.1 ps hold (FF) | measure |
| `scan_en` settling in shift, SS | >= 0 | lane +4,096.5 ps, top +3,621.9 ps | measure |
| Top power | -- | 270.6 mW at TT, four lanes at 40.89 mW and eight banks at 8 mW included | top run |
| Lane power counted by the top | >= the lane's own 40.889 mW | 40.89 mW | measure |
| Hand-off port slacks against sign-off's reading, both levels, both modes, SS, TT, FF | within 1 ps | 0.001 ps at most, worst slacks equal | hand-off |
| Top's model against flat timing, every port | within 2 ps | 1.8 ps at most, 2,760 figures | hand-off |
| Egress while four lanes are busy | >= 26.0 B/cycle | 28.79 B/cycle (bound of the stream 28.83) | top run |
| One lane alone | 8 B/cycle | 8.00 B/cycle | top run |
| Mutants caught, lane | >= 26/30, 14/20 control | 28/30, 20/20 | lane run |
| Mutants caught, top | >= 26/30, 14/20 control | 29/30, 20/20 | top run |
| Coverage, lines / branches | >= 90% | lane 97.4% / 92.8%, top 97.9% / 95.4% | lane run, top run |
| Scan shift through every chain, final netlists | every bit | lane 12 chains, top 72 chains, 36,312 scan flops | `make scan-sim-lane`, `scan-sim-top` |
| Four-state power-up, no unknown control output | none | 0 errors at both levels | `make xcheck` |
| Placed cells, lane | 22,000 (estimate) | 22,190 | flow, `make census-lane` |
| Placed cells, top's own | 18,000 (estimate) | 41,165 | flow, `make census-top` |
| Placed cells, block | 106,000 (estimate) | 129,925 | four lanes and the top |

Placed cells leave out taps, fill and decap, the macros and, at the top,
the lanes. The top is over its estimate because its synthesized netlist is
35% over (its registers: the packer's 12 words a lane, the ingress FIFO's
16 beats and the reassembly datapath) and because placement buffers the
wires of the 390 um bank row (the specification, section 12).

## Release 1.0.1

Release 1.0.1 is commit c17858c. Its layouts are those of release 1.0.
Since 1.0 it hands off each level's SPEF from the extraction that sign-off
times on (OpenROAD on the final DEF, stage 8 of the flow, in place of the
layout tool's), writes the lane's timing views that the top's sign-off
reads, the top's Liberty model and the stand-alone constraints on it, and
checks every port of both levels against sign-off's reading within 1 ps.
It measures the clock figures at FF beside SS, counts each lane at the
lane's own 40.89 mW in the top's power and drop (a check in `make
measure-top` fails on a lower figure), drops the hand-off include's make
warning, and writes the lane's views before the top's runs in CI. The runs
are recorded in "Release 1.0.1: the runs", and the hand-off in "Hand-off
views of both levels". Later commits add release 1.1's work in progress,
the documents and the run records. The repository holds no tag for either
release.

## Release 1.0

Release 1.0 is commit 2427a65. At that commit `make
signoff` passed every step from a clean checkout, `signoff run --release`
passed at both levels (SIGNOFF PASS, lane 29 checks, top 30), and `make
handoff` wrote every hand-off view of both levels. The runs are recorded
in "Release 1.0: the runs".

## Repository

| Path | Content |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `lane/`, `top/`, and `sim/` models for simulation |
| `tb/` | testbenches of both levels, and the flush take checker |
| `model/` | reference model and Murphi models |
| `tests/cases/` | directed cases written by the reference model |
| `constraints/` | SDC of both levels and both modes |
| `flow/` | floorplan, power grid, scan and placement scripts, settings check, measurements |
| `tools/` | synthesis, layout, simulation, equivalence and hand-off tool steps |
| `signoff/` | sign-off configurations, locked limits, `signoff/pending` |
| `doc/` | specification, interface, plan review, integration notes, clock schedule |
| `runs/` | run table and run records |

## Running

The project needs the installed `signoff` command (the sign-off checks), the
synthesis, layout, simulation and equivalence tools named in
[Tools](tools/README.rst), OpenROAD and the ASAP7 platform of
OpenROAD-flow-scripts. `build/` may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off groups `lock`, `design`, `bench`, `coverage` and
`mutants` at both levels, synthesis and placement of both levels, the
equivalence check of the placed lane against the RTL, `signoff run --early`
at both levels, the settings check of the placed layouts, and the ECO's
benches (the twelve runs on the patched copies, and the new run's failure
on the release RTL), and ends with a line `N passed, N failed`.

The sign-off of the design is

    make signoff

It builds the lane and the top from synthesis to GDS, extracts both as
sign-off does and writes the lane's views on that extraction, runs the
full `signoff run` of each level, the measurements of
`flow/check/measure.mk`, the scan shift simulation on the final netlists
and the four-state power-up runs, then release 1.1's ECO (its layout on
the routed top, its benches, its own sign-off run, and the scan shift and
power-up on it), and ends with a line `N passed, N failed`.
`SIGNOFF_RUN_ARGS=--release` applies the release bars in the sign-off
runs. At c17858c, before the ECO's steps were added, it took 2 h 38 min
from a clean checkout on 15 cores ("Release 1.0.1: the runs"), most of it
in the top's sign-off run.

The hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, stand-alone SDC of each mode and corner, and a manifest) are
written into `build/handoff/` by

    make handoff

and `make handoff-compare` times the top's Liberty model against the
routed top; `make handoff-bad` feeds the constraint check three bad inputs
("Hand-off views of both levels"). `make handoff-eco` and `make
handoff-eco-compare` do the same for the ECO's top of release 1.1, into
`build/handoff_eco/`. Other targets are listed by
`make help`; `make model` runs the Murphi models (Debian package rumur)
and `make bench-flush` the flush take check, both outside CI.

# Kereru-DCMP

Kereru-DCMP is the inline decompression read aggregator of an all-flash
array controller. It collects the fragments of compressed 8 KB extents from
the flash back end, reassembles them in a 64 KB buffer, expands each block in
one of four decoder lanes and returns the 8 KB blocks to the host DMA. It is
built in ASAP7 at 1.0 GHz as a top level (`dcmp_top`) and a hardened lane
partition (`dcmp_lane`) placed four times, with 24 SRAM macros.

![Routed top level, cells over M5 to M7, macros outlined](doc/img/top_routed.png)

The routed top of release 1.2.2 (the layout of db0fdb0, released at
a8fb092), drawn from its GDS by `make picture-top-routed`: cells in grey over the M5 (yellow), M6 (red)
and M7 (violet) wires, with the eight banks in the row on the north edge,
the spine below them and the four lanes with their history banks in the
south row outlined in white. Supply straps, fill and taps are left out.
Release 1.1's top is drawn beside it in "Aggregator top: repair buffers,
their cause and targets" (section 11), and the lane alone in its run record
("Decoder lane: clock tree to GDS").

The design is described in the
[Kereru-DCMP specification](doc/spec.rst), its ports and registers in
[Kereru-DCMP interface](doc/interface.rst), the faults found in the plan in
[Kereru-DCMP plan review](doc/design_review.rst), what the chip needs in
[Kereru-DCMP integration notes](doc/integration.rst) and the clock offsets
in [Kereru-DCMP clock schedule](doc/skew_schedule.rst). The tools and the
steps that each runs are listed in [Tools](tools/README.rst), and the runs
in [Runs](runs/index.rst).

## Status

Release 1.2.2 (commit a8fb092) is the signed-off release. `make signoff
SIGNOFF_RUN_ARGS=--release` passed all 11 steps at that commit from a clean
checkout, with SIGNOFF PASS at both levels, and `make handoff-compare`
passed on the views of the same build ("Release 1.2.2: the runs"). Since
release 1.2.1 it lays the top out again with one change, and the lane is
unchanged:

- Every data input of the top drives one buffer beside its pin, held
  there through the clock tree, the routes and the ECO, and placement and
  the final stage fail where a cell that a data input drives stands more
  than 10 um from the pin. In release 1.2.1 such cells stood up to
  71.6 um away, and the top's Liberty model, which reads an input's slew
  through that wire as if it were not there, read the late arrival at
  `scan_in[57]` 2.08 ps early against flat timing (limit 2 ps). The
  model now lies within -0.38 to +1.57 ps (late) and -1.26 to +0.62 ps
  (early) of flat timing at all 8,310 figures.
- The hold delay of the inputs now goes behind the pin buffers, which
  took the top from 2,399 to 3,656 hold buffers (3.55% of its cell area,
  limit 10%).

The fault, its trace, the flow's change and the layout are in "Aggregator
top: input pin wires and the top's timing model"; the chip's changes are
in the integration notes, section 11. `make ci` passes at a8fb092 (12 of
12 in 12 min 35 s, in a fresh clone with an empty HOME, beside the release
run). signoff/pending is empty.

Releases 1.2.1 and 1.2 are built from their own commits: `git checkout
d30e3a3` (or 7c0f8ef) and `make signoff SIGNOFF_RUN_ARGS=--release` in a
clone beside the project, as their records say; neither was rebuilt for
this release. Release 1.1 is built from 5b92b8b in the same way. It was
signed off against the top testbench of its release (the 1.0 bench with
its patch applied on a copy), so the lock check of its sign-off run fails
on its unpatched bench.

Open and listed:

- the doubled hold buffers behind the top's data inputs (1,514 against
  684), whose cause was reasoned (an input's own net is no longer
  buffered) and not traced;
- the read data and lane read bus classes of the top's placement buffers,
  which stay over their class targets (1,098 against 600 and 1,694
  against 800) within the release total;
- the banks' clock offsets at FF, built at -49.1 to -46.2 ps against the
  -100 ps schedule, 53.8 ps off where the tolerance of 15 ps is stated at
  SS (Kereru-DCMP clock schedule, section 2);
- the banks' 12 ps allowance and the ECO's 30 ps input margin, each
  taken from one layout's difference between the flow's estimate and the
  routed, flat measurement, and not derived for other layouts;
- hold at FF, met with 6.1 ps at sign-off on an input path into the
  ingress FIFO (7.9 ps in release 1.2.1, 3.2 ps in release 1.2);
- the host port's power-up check, which fails on release 1.2's RTL only
  from an unknown or random start (the four-state simulator, or
  sign-off's gate simulation), not from Verilator's zero start on the RTL;
- a command taken at edge 1 of a core reset, which is lost with the
  reset: no testbench run takes one, so the bench's handling of it is
  untested; the port monitor judges up to the edge on which the last
  reset stage releases, not the cycle after it;
- release 1.1's second ERROR cycle with `ahb_hready` held low: the
  response flop `resp_second` then holds, but no testbench run holds
  `ahb_hready` low in that cycle, so the behaviour is not exercised;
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
  than sign-off's;
- the port budgets in flat timing, which count from the mean clk_core
  arrival over the lanes' registers as well (394.7 ps at SS), where
  sign-off and the hand-off constraints count from the top's own
  registers (367.7 ps); the top's ECO repairs setup to 30 ps, and
  input paths to 30 ps more, to cover the difference.

## Results

The targets and the measured results of release 1.2.2 are listed below.
"Lane run" and "top run" are the two levels' sign-off runs with
`--release` in `make signoff SIGNOFF_RUN_ARGS=--release` at a8fb092
(`signoff run signoff/dcmp_lane.toml` and `signoff run
signoff/dcmp_top.toml`), "census" its step top-census, "measure" its steps
lane-measure and top-measure (`make measure-lane`, `make measure-top`),
and "hand-off" `make handoff` and `make handoff-compare` in the same clone
after it.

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
| Top sign-off | SIGNOFF PASS | PASS, 30 checks, record included | top run |
| Top placement buffers, repair and own trees | <= 6,671 | 6,044 (2,946 repair, 3,098 own trees) | census |
| Top cell area (goal) | <= 6,865.6 um2 | 6,605.6 um2 | top run |
| Top power at TT (goal) | <= 270.6 mW | 269.5 mW, four lanes at 40.89 mW and eight banks at 8 mW included | top run |
| Top setup / hold, func, SS to FF | >= 0 | +48.3 ps (SS) / +6.1 ps (FF) | top run |
| Top setup / hold, shift | >= 0 | +3,451.8 ps (SS, at `ahb_hreadyout`) / +6.1 ps (FF) | top run |
| Top outline | <= 103,855 um2 | 103,854 um2 | top run |
| clk_core insertion, block port to any clock pin, SS (FF) | <= 600 ps | 453.4 ps (284.0 ps) | measure |
| Bank offset (scheduled -100 ps), SS | within 15 ps | -90.5 to -87.0 ps (flat, all 8 banks) | measure |
| Bank offset at FF, against the same tolerance | within 15 ps (stated at SS) | -49.1 to -46.2 ps, 53.8 ps off: beyond | measure |
| Skew across the hierarchy, flat timing, SS (FF) | <= 100 ps | 75.2 ps (54.9 ps) over 33,392 sinks | measure |
| Top hold-buffer area | < 10% | 3.55% (3,656 buffers, 234.5 um2) | measure |
| Top SLVT share | <= 35% | 2.89% (block 2.58%) | measure |
| Top static IR drop | <= 2.0% | 1.52% VDD, 1.44% VSS | top run |
| Lane plus top IR drop | <= 3.0% | 2.34% VDD, 2.08% VSS | measure |
| Channels between lanes | <= 12 um | 11.88 um | measure |
| Flat timing, both modes, SS and FF, gated registers timed in shift | >= 0, no untimed register end | +22.7 ps setup (SS, in a lane), +6.1 ps hold (FF); every register end timed, among them the 30,883 gated registers in shift (setup +6,348.8 ps, hold +6.1 ps at worst) | measure |
| Hold at FF from each bank pair to the read bus register | >= 0 | +196.3 to +265.9 ps over 256 bus ends a pair | measure |
| `scan_en` settling in shift, SS | >= 0 | lane +4,096.5 ps, top +5,501.0 ps | measure |
| Lane power counted by the top | >= the lane's own 40.889 mW | 40.89 mW | measure |
| Hand-off port slacks against sign-off's reading, both levels, both modes, SS, TT, FF | within 1 ps | 0.001 ps at most, worst slacks equal | hand-off |
| Top's model against flat timing, every port, setup and hold, SS, TT, FF | within 2 ps | -1.26 to +1.57 ps over 8,310 figures | hand-off |
| Egress while four lanes are busy | >= 26.0 B/cycle | 28.79 B/cycle (bound of the stream 28.83) | top run |
| One lane alone | 8 B/cycle | 8.00 B/cycle | top run |
| Mutants caught, lane | >= 26/30, 14/20 control | 28/30, 20/20 | lane run |
| Mutants caught, top | >= 26/30, 14/20 control | 29/30, 20/20 | top run |
| Coverage, lines / branches | >= 90% | lane 97.4% / 92.8%, top 97.9% / 95.4% | lane run, top run |
| Scan shift through every chain, final netlists | every bit | lane 12 chains, top 72 chains, 36,317 scan flops | steps `lane-scan`, `top-scan` |
| Four-state power-up, no unknown control output | none | 0 errors at the lane and the top | steps `lane-xcheck`, `top-xcheck` |
| Placed cells, lane | 22,000 (estimate) | 22,190 | `make census-lane` |
| Placed cells, top's own | 18,000 (estimate) | 35,990 (1.2.1: 34,609; 1.2: 34,874; 1.1: 41,181) | measure |
| Placed cells, block | 106,000 (estimate) | 124,750 (1.2.1: 123,369; 1.2: 123,634; 1.1: 129,941) | measure, four lanes and the top |

Placed cells leave out taps, fill and decap, the macros and, at the top,
the lanes. The top is over its estimate because its synthesized netlist is
36% over (its registers: the packer's 12 words a lane, the ingress FIFO's
16 beats and the reassembly datapath) and because of its buffers: 6,044
at placement and 3,656 for hold (the specification, section 12).

## Release 1.2.2

Release 1.2.2 is commit a8fb092. Its change is listed under Status above
and recorded in "Aggregator top: input pin wires and the top's timing
model"; its release run is in "Release 1.2.2: the runs". The flow's change
is db0fdb0 (with 1999540), and the sign-off record of its layout a8fb092.
The RTL, testbenches, constraints, floorplan, pins, power grid and scan
chains are those of release 1.2.1, and no ECO script or patch was needed.
The commits after a8fb092 change documents and the flow's comments only;
both levels built at f6042b3 gave final DEFs byte-identical to the
release's.

## Release 1.2.1

Release 1.2.1 is commit d30e3a3. It closes `cmd_ready` and `hst_tvalid`
from the cycle after the first clk_core edge that samples `rst_core_n`
low until the core logic has left reset, keeps the counter mirrors
through `rst_fab_n` alone, adds a directed testbench phase for each
fault, and lays the top out again with the banks' clock aimed from the
whole hierarchy's mean. Its changes are recorded in "Aggregator top: command and host ports through a
core reset, counter reads after rst_fab_n"; its release run is in
"Release 1.2.1: the runs". The RTL mend is 5e7c782, the testbench's
phases 0e0af6c, the flow's changes 91a446b and the interface's five
register-map and reset sentences 9fe0301. The floorplan, pins, power grid
and scan chains are those of release 1.2.

## Release 1.2

Release 1.2 is commit 7c0f8ef. It moves the bank row to the top's north
edge and lays trees for the bank write data, the lane read bus and
`scan_en`, which cut the top's repair buffers; its changes are recorded in "Aggregator top: repair buffers, their cause and targets";
its release runs are in "Release 1.2: the runs". Two faults found on the
way to the release run were fixed at their cause: the top's model strayed
from flat timing by up to 2.35 ps on lane chain outputs, whose long nets
now get a buffer beside the lane pin (b4279ca), and flat timing missed
setup by 0.7 ps on an input path of the command queue, which the top's
ECO now repairs to 30 ps (3aacf8a).

## Release 1.1

Release 1.1 is commit 5b92b8b. Since release 1.0.1 it changes the
register slave's response and nothing else of the design:

- A write to `ID`, `STATUS` or a counter register, and any access above
  `DROP_EXCESS`, gets the AHB-Lite two-cycle ERROR response, and
  `ahb_hreadyout` is high whenever `rst_fab_n` is low
  ([Kereru-DCMP interface](doc/interface.rst), sections 6.1 and 6.2).
  Releases 1.0 and 1.0.1 answered every transfer with OKAY, with both
  ports held by tie cells.
- The change is a functional ECO on the routed top of 1.0.1. The RTL and
  testbench changes are patches in `eco/`, which make applies to copies
  under `build/eco/`; the frozen RTL, testbenches and layout scripts are
  unchanged, so make rebuilds 1.0.1's routed top first. The ECO stage
  (`flow/eco/ahb_error.tcl`) adds 18 cells beside the register slave,
  removes the two tie cells, stitches the two new flops into chain 48
  (now 261 flops), routes the 36 touched nets and moves no cell.
- The ECO has its own sign-off configuration, `signoff/dcmp_top_eco.toml`:
  the top's locked limits, a frozen table from 1.0.1's routed top with the
  new flops and the removed tie cells as its exceptions, no constant-output
  allowance on `ahb_hreadyout` and `ahb_hresp`, and goals on the cells and
  nets that the change needs.
- `make signoff` adds the ECO's steps (layout, benches, sign-off run,
  measurements, scan shift, power-up); `make handoff` writes the ECO's top
  beside the lane of 1.0.1 (`HANDOFF_ECO=` writes 1.0.1's top); `make ci`
  runs the ECO's benches, the new run `ahb_error` included, and its
  failure on the 1.0.1 RTL.
- `rst_fab_n` reaches both ports through gates: +348 ps of slack to
  `ahb_hreadyout` and +220 ps to `ahb_hresp` at SS in func, and the
  second is the top's worst shift setup path (+3,019.7 ps). The top's
  worst func slacks, drop and clock figures are those of 1.0.1; its power
  is 0.01 mW lower.

The ECO's patches, stage, configuration and make steps are those of commit
5b92b8b; they left the tree when release 1.2's work folded the response
into the RTL. The ECO is recorded in "Aggregator top: release 1.1 ECO,
AHB-Lite ERROR response" and the release runs in "Release 1.1: the runs". The chip's
changes are in the integration notes, section 8.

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
views of both levels". The repository holds no tag for any release.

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
at both levels, and the settings check of the placed layouts, the top's
first global placement and its failure on a moved region included, and
ends with a line `N passed, N failed`.

The sign-off of the design is

    make signoff

It builds the lane and the top from synthesis to GDS, extracts both as
sign-off does and writes the lane's views on that extraction, runs the
full `signoff run` of each level, the measurements of
`flow/check/measure.mk`, the scan shift simulation on the final netlists
and the four-state power-up runs, and ends with a line
`N passed, N failed`. `SIGNOFF_RUN_ARGS=--release` applies the release
bars in the sign-off runs. At a8fb092 it took 1 h 29 min 12 s from a
clean checkout on 15 cores, with `make ci` running beside it for part of
that time ("Release 1.2.2: the runs").

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
stand-alone SDC of each mode and corner, and a manifest) of the top built
from the RTL, beside the lane, are written into `build/handoff/` by

    make handoff

and `make handoff-compare` times the top's Liberty model against the
routed top at SS, TT and FF, on its setup and hold arcs;
`make handoff-compare-bad` feeds it a model with one hold check raised by
5 ps, and `make handoff-bad` feeds the constraint check three bad inputs
("Hand-off views of both levels"). The placement repair census of the top
is `make census-repair`. Other targets are listed by
`make help`; `make model` runs the Murphi models (Debian package rumur)
and `make bench-flush` the flush take check, both outside CI.

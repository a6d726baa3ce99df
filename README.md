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
in white. Supply straps, fill and taps are left out. Release 1.1's ECO
adds 18 cells and 36 nets to this layout beside the register slave, too
few to show at this scale; its changed area is drawn in its record
("Aggregator top: release 1.1 ECO, AHB-Lite ERROR response", section 7).
The lane alone is drawn in its run record ("Decoder lane: clock tree to
GDS").

The design is described in the
[Kereru-DCMP specification](doc/spec.rst), its ports and registers in
[Kereru-DCMP interface](doc/interface.rst), the faults found in the plan in
[Kereru-DCMP plan review](doc/design_review.rst), what the chip needs in
[Kereru-DCMP integration notes](doc/integration.rst) and the clock offsets
in [Kereru-DCMP clock schedule](doc/skew_schedule.rst). The tools and the
steps that each runs are listed in [Tools](tools/README.rst), and the runs
in [Runs](runs/index.rst).

## Status

Release 1.1 (commit 5b92b8b) is the signed-off release. Release 1.2, a new
top floorplan that recovers the area and power of the top's repair
buffers, is in progress on this branch and is not signed off. Its state at
the commit of this text:

- Release 1.1's ERROR response is in the RTL (`rtl/top/dcmp_regs.sv`) and
  the top testbench (b9cc813); the ECO's stage, configuration and make
  steps have left the tree, and the top's sign-off configuration has no
  constant-output allowance on `ahb_hreadyout` and `ahb_hresp`. The
  sign-off bench passes 17 of 17 items on this RTL, `ahb_error` included.
- The bank read select is a module for one bank pair, instanced four times
  and kept as a hierarchy (af65c32); `make equiv-top-rtl` proves the top's
  netlist equal to release 1.1's RTL register by register, and
  `make check-pair-select` finds no cell that joins two pairs.
- The cause of 1.1's repair buffers is recorded in "Aggregator top: repair
  buffers, their cause and targets" (runs/top_area_recovery.rst), with
  class targets. The first new floorplan (8f71219, section 5 there) placed
  8,439 buffers (6,322 repair and 2,117 of the project's own trees)
  against 12,654 on 1.1's floorplan and the release target of 6,671. The
  second form (b8fd73a, section 6) builds the bus trees as chains outward
  from their drivers and has setup repair at placement size cells only:
  `make census-repair` at b8fd73a counts 5,874 placement buffers (2,827
  repair, 3,047 own tree), within the target, with clk_core at +59.7 ps
  at placement and +17.0 ps at the end of the flow, and 0 routing
  violations. `make signoff` checks the count against 6,671 in its step
  top-census, which failed on the first form as it must (b507946).
- The top's sign-off configuration holds the goals of release 1.2: cell
  area at most 6,865.6 um2 and power at most 270.6 mW, 1.1's figures cut
  to the tenth below (section 8 of the record). The top's full sign-off
  run on the second form at b8fd73a passed 25 groups, DRC, placement,
  slack and mutants among them (setup +32.2 ps, hold +7.4 ps, cell area
  6,523.4 um2); its power, drop and levels groups erred for want of the
  lane's report, which was written during the run, and its record check
  fails on the release 1.1 figures that runs/signoff.csv still holds
  (section 9). The lane's run passes (SIGNOFF PASS, 29 checks).
- The flat timing of `make measure-top` now times the gated registers in
  shift (782e0e5), and `make handoff-compare` covers the model's hold arcs
  and the TT corner (a811ac1); neither has run on a release 1.2 layout.

`make ci` passes at 7d20521 (12 of 12 in 18 min, in a fresh clone with an empty
HOME). signoff/pending is empty.
Release 1.1 is built from its own commit: `git checkout 5b92b8b` and
`make signoff SIGNOFF_RUN_ARGS=--release` in a clone beside the project,
as its record says. It was signed off against the top testbench of its
release (the 1.0 bench with its patch applied on a copy); the locked top
testbench is now that patched bench itself, so the lock check of its
sign-off run fails on its unpatched bench.

Open and listed:

- release 1.2's full sign-off on the second form, its measurements
  (drop, bank offsets, hold at FF from each pair's banks to the bus
  register, SLVT and hold buffer shares, power), the renewal of
  runs/signoff.csv on it, the read data and lane read bus classes, which
  stay over their class targets within the total, and the specification's
  floorplan, clock and sizes sections, clock schedule and integration notes
  for the new top;
- release 1.1's second ERROR cycle with `ahb_hready` held low: the
  response flop `resp_second` then holds, but no testbench run holds
  `ahb_hready` low in that cycle, so the behaviour is not exercised;
- the banks' clock offsets at FF in release 1.1, built at -57.6 to
  -53.2 ps against the -100 ps schedule, 46.8 ps off where the tolerance of
  15 ps is stated at SS (Kereru-DCMP integration notes, section 3);
- the flush take check, which runs in the project's own reset runs
  (`make bench-flush`) and not in the sign-off bench, and does not catch
  the take level's removal, since the release then still has 7.25 ns of
  margin;
- three surviving mutants, one at the top and two in the lane ("Both
  levels: make signoff from a clean checkout", section 4);
- the banks and register files, whose timing views are typical only, so
  every figure that rests on them is an estimate;
- sign-off's DRC deck, which ran on 219 of the top's 1,092 windows and 36
  of the lane's 108 in release 1.1;
- the layout tool's timer, which the flow's repair and reports use: it
  takes an output's reference arrival early for `-max`, where sign-off's
  timer takes it late, and its extraction carries 10% more capacitance
  than sign-off's.

## Results

The targets and the measured results of release 1.1 are listed below;
they are not yet measured on release 1.2's top.
"Lane run" and "ECO run" are the lane's and the ECO top's release runs in
`make signoff SIGNOFF_RUN_ARGS=--release` at 5b92b8b (`signoff run
signoff/dcmp_lane.toml` and `signoff run signoff/dcmp_top_eco.toml`, both
with `--release`, on the layout of 36ec9ba and the ECO on it), "top run"
the release run of 1.0.1's top in the same command, "measure" is `make
measure-lane` or the step `eco-measure` (`make measure-top` on the ECO's
top and its run) in the same command, and "hand-off" is `make handoff` and
`make handoff-compare` in the same clone.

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
| Top sign-off, the ECO of 1.1 (`dcmp_top_eco`) | SIGNOFF PASS | PASS, 31 checks (record included) | ECO run |
| Top sign-off, 1.0.1's top that the ECO starts from | SIGNOFF PASS | PASS, 30 checks | top run |
| ECO frozen table: ports, pins, pin order, outline, placement, clock tree | no change outside the listed exceptions | 0 changes | ECO run |
| ECO goals: cells moved / added / removed, nets rerouted | 0 / <= 18 / <= 2 / <= 36 | 0 / 18 / 2 / 36 | ECO run |
| ECO equivalence, RTL comparison, gate simulation | pass | pass | ECO run |
| `rst_fab_n` to `ahb_hreadyout` / `ahb_hresp`, func, SS | >= 0 | +348 ps / +220 ps | ECO run |
| Top setup / hold, func, SS to FF | >= 0 | +34.2 ps (SS) / +8.1 ps (FF) | ECO run |
| Top setup / hold, shift | >= 0 | +3,019.7 ps (SS, at `ahb_hresp`) / +8.1 ps (FF) | ECO run |
| Top outline | <= 103,855 um2 | 103,854 um2 | ECO run |
| clk_core insertion, block port to any clock pin, SS (FF) | <= 600 ps | 462.9 ps (290.8 ps) | measure |
| Bank offset (scheduled -100 ps), SS | within 15 ps | -108.5 to -103.5 ps (flat, all 8 banks) | measure |
| Bank offset at FF, against the same tolerance | within 15 ps (stated at SS) | -57.6 to -53.2 ps, 46.8 ps off: beyond | measure |
| Skew across the hierarchy, flat timing, SS (FF) | <= 100 ps | 57.0 ps (46.1 ps) over 33,391 sinks | measure |
| Top hold-buffer area | < 10% | 1.67% (1,905 buffers, 114.8 um2) | measure |
| Top SLVT share | <= 35% | 6.21% (block 3.65%) | measure |
| Top static IR drop | <= 2.0% | 1.53% VDD, 1.44% VSS | ECO run |
| Lane plus top IR drop | <= 3.0% | 2.34% VDD, 2.08% VSS | measure |
| Channels between lanes | <= 12 um | 11.88 um | measure |
| Flat timing, both modes, SS and FF, lanes by their own SPEF | >= 0 | +22.7 ps setup (SS), +8.1 ps hold (FF) | measure |
| `scan_en` settling in shift, SS | >= 0 | lane +4,096.5 ps, top +3,621.9 ps | measure |
| Top power | -- | 270.6 mW at TT, four lanes at 40.89 mW and eight banks at 8 mW included | ECO run |
| Lane power counted by the top | >= the lane's own 40.889 mW | 40.89 mW | measure |
| Hand-off port slacks against sign-off's reading, both levels, both modes, SS, TT, FF | within 1 ps | 0.001 ps at most, worst slacks equal | hand-off |
| Top's model against flat timing, every port | within 2 ps | 1.8 ps at most (-1.7 to +1.8), 2,768 figures | hand-off |
| Egress while four lanes are busy | >= 26.0 B/cycle | 28.79 B/cycle (bound of the stream 28.83) | ECO run |
| One lane alone | 8 B/cycle | 8.00 B/cycle | ECO run |
| Mutants caught, lane | >= 26/30, 14/20 control | 28/30, 20/20 | lane run |
| Mutants caught, top | >= 26/30, 14/20 control | 29/30, 20/20 | ECO run |
| Coverage, lines / branches | >= 90% | lane 97.4% / 92.8%, top 97.9% / 95.4% | lane run, ECO run |
| Scan shift through every chain, final netlists | every bit | lane 12 chains, ECO top 72 chains (chain 48 at 261 flops), 36,314 scan flops | steps `lane-scan`, `eco-scan` |
| Four-state power-up, no unknown control output | none | 0 errors at the lane and the ECO top | steps `lane-xcheck`, `eco-xcheck` |
| Placed cells, lane | 22,000 (estimate) | 22,190 | flow, `make census-lane` |
| Placed cells, top's own | 18,000 (estimate) | 41,181 (1.0.1: 41,165) | measure |
| Placed cells, block | 106,000 (estimate) | 129,941 | measure, four lanes and the top |

Placed cells leave out taps, fill and decap, the macros and, at the top,
the lanes. The top is over its estimate because its synthesized netlist is
35% over (its registers: the packer's 12 words a lane, the ingress FIFO's
16 beats and the reassembly datapath) and because placement buffers the
wires of the 390 um bank row (the specification, section 12).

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
bars in the sign-off runs. At 5b92b8b, with release 1.1's ECO steps, it
took 3 h 46 min from a clean checkout on 15 cores ("Release 1.1: the
runs"); it has not yet run at a commit of release 1.2.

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

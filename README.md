# ICU: uplink interference cancellation unit

The ICU sits between the antenna front end and the rake demodulators of one
sector of a WCDMA base-station receiver. It buffers the last two slots of
chips from two antennas in twelve two-port SRAM banks, regenerates each
decoded user's received signal from the decoder's decisions and channel
taps, and subtracts it from the buffered samples, so that every sample
leaves for the rake exactly two slots after it entered, with the decoded
users cancelled. The block is one flat level, `icu`, in IHP SG13G2 at
107.52 MHz, with 15 SRAM macros.

![Routed ICU: two rows of six sample banks, the job SRAM stack in the middle of the spine](doc/layout.png)

The picture is the routed base block of release 1.4.2 (run `release-1.4.2`): the
antenna-0 banks along the north edge, the antenna-1 banks along the south
edge, the logic and its wiring in the spine between them, the west and east
stream pins at the ends and the other pins at the top. `doc/spares.png` marks
the 69 spare clusters of the same layout (dark red) and the 116 spares that
`eco_ab` uses (blue), and `doc/clock_tree.png` draws the top eight levels of
its `clk` tree over the outline (`make clock-map`).

## Status

Three revisions are built from one checkout. The base is the design of
release 1.1, with clock gating throughout, and carries 69 clusters of spare
cells (1,242 cells) from release 1.2. `eco_a` adds request aging in the bank
arbitration (a lane refused four cycles in a row wins over lanes that are
not aged), with all layers, by a scripted change of the base's routed
database (`flow/eco.tcl`). `eco_ab` adds the late-cancel register at 0x028
in metal alone: ECO B's logic is made of spares that the base already
carries (`flow/eco_spares.tcl`), so `eco_ab` shares every base layer with
`eco_a`. Each ECO is a patch of the previous revision's RTL (`eco/`).
Release 1.3 rebuilt the `clk` tree (specification, Clock distribution), and
release 1.3.1 the steps behind it. Release 1.4 mends a lane fault (a lane
could end a user-slot before its last DPDCH fetch was answered, and spoil
its later user-slots) and lays the block out again from the mended RTL.
Release 1.4.1 builds that layout's `clk` tree and the steps behind it again,
which brings its power, clock tree, `clk` wire and placed cells back within
release 1.3.1's figures. Release 1.4.2 gives u_regs' length gate an earlier
clock and pads hold on the global routes to the routed repair's margin,
which brings the hold cells of the `aclk` crossings and of the cause
"other" within their bounds; see Release 1.4.2 below.

| Revision | State | Run |
|---|---|---|
| base | **signed off**: SIGNOFF PASS from a clean checkout, every own check passing, locked power goal and own power target met | `release-1.4.2` |
| `eco_a` | **signed off**: SIGNOFF PASS, every own check passing, proved equal to its patched RTL, no spare used | `release-1.4.2` |
| `eco_ab` | **signed off**: SIGNOFF PASS, every own check passing, proved equal to its patched RTL, metal only (frozen `placement` and `base_layers`), 0 cells disturbed | `release-1.4.2` |

All three come from one `make signoff THREADS=8 SIGNOFF_ARGS=--record` of a
clean checkout of `571296d`, the design of release 1.4.2, whose figures the
release commit carries in `runs/signoff.csv` (`runs/release-1.4.2.rst`).
Open items stand in `tb/pending`, a row each with the figure at which it is
listed and its cause: the `clk` wire (272.4 to 272.5 mm against 200) and
the clock tree power (6.27 to 6.29 mW against 6.2 mW). The own checks fail a
listed item whose figure goes over the one its row gives. The figures below
come from that build unless another is named; later commits change
documents and records, not the layouts.

| Target | Specification | Base | `eco_a` | `eco_ab` |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 280 ps uncertainty (580 ps between the clocks) | slack >= 0 at 9.300 ns | +1.392 ns | +1.069 ns | +0.694 ns |
| Hold, slow and fast corners, both modes (350 ps between the clocks) | slack >= 0 | +0.046 ns | +0.046 ns | +0.046 ns |
| Slew, load, fanout; clock slew | Liberty and 8; clock 150 ps | no miss; 110 ps | no miss; 110 ps | no miss; 110 ps |
| Power at the workload (locked goal) | at most 42.0 mW | 32.60 mW | 32.66 mW | 32.67 mW |
| Power at the workload (own target) | at most 33.5 mW | 32.60 mW | 32.66 mW | 32.67 mW |
| Users per slot cancelled | 16 at 3, 4 and 5 lanes | 16 at each | 16 at each | 16 at each |
| East latency error | 0 cycles | 0 | 0 | 0 |
| `aclk` beside `clk` at the port registers (own bound) | within 100 ps | 23.9 ps slow, -48.8 ps fast | 24.1 ps slow, -48.7 ps fast | 20.4 ps slow, -50.3 ps fast |
| `clk` port registers from their mean, slow corner (sign-off) | at most 0.5 ns | 0.312 ns | 0.312 ns | 0.313 ns |
| Placed cells, fill and SRAMs aside | plan of release 1.3: 43,700 | 43,266 | 43,336 | 43,336 |
| Outline (locked goal) | die 9,100,000 to 9,130,000 um2 | 9,115,362 um2, 4,392.5 x 2,075.2 um | the same | the same |
| ECO disturbance: cells resized, moved or removed | at most 200 a revision | | 16 | 0 |
| Routing, antennas | Metal1 to Metal5, no violation | none | none | none |
| Static IR drop | the block's share, 1% of the 2% per rail | 0.097% (1.17 mV) | 0.098% (1.17 mV) | 0.098% (1.17 mV) |
| DRC (590 main rules), LVS | clean | 0 markers; 11 of 11 | 0 markers; 11 of 11 | 0 markers; 11 of 11 |
| DRC, the kit's extra rules (862 rules) | clean | 0 markers (`drc-extra-12`) | not run (its base layers are `eco_ab`'s) | 0 markers (`drc-extra-12`) |

The clock targets of release 1.3 (specification, Clock distribution;
`make clock-targets`, `make hold-causes` and `make power-targets` on each
revision, slow corner unless said):

| Figure | Bound | Base | `eco_a` | `eco_ab` | Release 1.4.1 base | Release 1.3.1 base |
|---|---|---|---|---|---|---|
| Cells from `clk` to a register clock pin | at most 16 | 13 | 13 | 13 | 13 | 16 |
| Mean arrival at the nominal `clk` registers | at most 2.4 ns | 1.962 ns | 1.962 ns | 1.965 ns | 1.979 ns | 1.921 ns |
| Spread of the nominal `clk` registers, routed | at most 150 ps | 137.1 ps | 136.5 ps | 139.1 ps | 132.3 ps | 145.2 ps |
| Clock slew at register pins, typical corner | at most 130 ps | 112.2 ps | 112.2 ps | 112.2 ps | 112.7 ps | 100.4 ps |
| `clk` wire, routed | at most 200 mm | 272.4 mm (pending) | 272.5 mm (pending) | 272.5 mm (pending) | 273.1 mm | 285.5 mm |
| Clock tree group of the workload's power | at most 6.2 mW | 6.27 mW (pending) | 6.28 mW (pending) | 6.29 mW (pending) | 6.71 mW | 6.90 mW |
| Hold cells by cause | half of 1.2's for nominal to nominal and scan hops, no cause over 1.2's | 714; 13 of 13 causes in bound (`aclk` domain 8, other 0) | 731; 13 of 13 (8, 0) | 731; 13 of 13 (8 against 12, 0) | 856; 11 of 13 | 1,310; 13 of 13 |
| Worst setup slack | no worse than 1.2 (+1.137 ns base, +0.552 ns `eco_a`) | +1.392 ns | +1.069 ns | +0.694 ns | +1.379 ns | +1.401 ns |

The 12 registers behind u_regs' length gate, the capture gate of the
`slot_length` crossings, are a group of their own and arrive at 1.541 to
1.545 ns on the base, 0.42 ns before the nominal mean.

Users per slot are from the bench's `workload` run and the sustained runs at
3, 4 and 5 lanes (`make sustained` for the base, `make eco-sustained` for the
revisions).

LANES is 3. The first synthesis gave 32,894 cells at three lanes and 40,844
at four, and three lanes come nearest the first estimate of 32,000 placed
cells. Release 1.0 placed 46,114 at three lanes, because a lane synthesizes
to about 5,900 cells against the 4,500 planned and the layout added about
4,600 tie cells, 4,600 clock tree and hold cells and 6,300 buffers. Release
1.1 shares the SRAMs' tie cells, release 1.2 adds 1,242 spare cells, and
release 1.3 places 1,280 fewer cells than 1.2, 972 of them hold cells and 285 clock cells, so the
base placed 44,156, 456 over the plan of 43,700 that the designed top
levels were to give (specification, Planned size of release 1.3). Release
1.3.1 placed 43,566, 134 under that plan, with 570 fewer hold cells than
1.3. Release 1.4 placed 43,922, 222 over the plan: on the placement of the
mended netlist the tree builder put 1,943 buffers where it had put 1,829.
Release 1.4.1 places 43,477 on the same placement, 223 under the plan (and
43,542 on the ECO revisions): the leaves' slower aim takes the tree builder
to 1,650 `clk` buffers, the clock tree group counts 2,191 cells, and the
routed repairs that pad only the ends under their margin leave 856 hold
cells. Release 1.4.2 places 43,266, 434 under the plan (and 43,336 on the
ECO revisions), with 714 hold cells and 2,124 in the clock tree group. The
sustained runs show 16 users per slot
at three lanes with 11% of lane time to spare.

ECO A changes a winner only at five lanes, so its runs also go at five lanes
(`make eco-bench`); the sign-off command counts them for coverage and mutants
as extra benches but leaves them out of a release, so that target is the
project's own check of them. The same holds for the two extra runs of the
base (`second_copy`, `length_hold`), which answer two mutants that the twelve
runs of the bench let survive (`tb/README.rst`). The run `prefetch` fails on
a lane that ends its user-slot before its last DPDCH fetch is answered (run
record, Lane prefetch held back by job writes). It holds that fetch back at
S = 2560, then disables the unit, changes the slot length to 513 and sweeps
the same fault over 24 pairs of jobs. It is one of the twelve, and
`make eco-bench` runs it on the two ECO revisions. To make room for it,
`odd_offset` left the twelve and runs as a third extra run of the base in
the three sign-off configurations, in `make sim` and in `make eco-bench`. Its
vectors are unchanged. Without it the bench of `design.json` reaches the same
coverage and catches the same mutants alone, which is what a release judges.

Not checked by any run: the density rules, since the block carries no metal
fill; the kit's extra DRC rules on `eco_a`'s layout, whose base layers are
those of `eco_ab`, on which they ran; the drop with the chip top's real
supply grid, since the block is fed over every TopMetal1 strap. The SRAMs
are the kit's black boxes in LVS. The spare cells are not tested beyond
their place, ties, clocks and chains: no run toggles a spare gate, and a
spare flop is exercised only by the scan shift check.

## Release 1.4.2

Release 1.4.2 is commit `9444c5d`: the design of `571296d` with its
`runs/signoff.csv`, layout picture, clock tree map and spare map. It keeps release 1.4.1's RTL,
netlist, placement, pins, outline, macros, spare clusters, ECO patches and
`clk` tree, and changes two steps behind the tree (`runs/relayout-03.rst`;
specification, Clock distribution and Hold cells by cause):

- u_regs' length gate, whose 12 `slot_length` registers capture from the
  `aclk` request registers and launch into `clk` registers alone, takes its
  clock input two tree stages higher after the tree: from the first net of
  the same sense 0.12 ns ahead of its leaf at the fast corner, with a pin
  within 150 um of the gate (`ICU_CAPTURE_CLOCK_LEAD`,
  `ICU_CAPTURE_CLOCK_REACH`). Those registers leave the nominal group, so
  the routed balance pads none of their branches. Their crossings keep
  0.24 to 0.37 ns of routed hold slack without a cell where they kept 0.05
  to 0.19 ns, and 2 of the 12 take one.
- The repair on the global routes pads hold to 0.05 ns, the routed repair's
  margin, in place of 0.1 ns (`ICU_GRT_HOLD_MARGIN`). It times the tree
  before the routed balance moves the early branches later, and at 0.1 ns it
  had padded 17 direct paths from the job port registers into
  `u_job_rx.write_data` that kept 0.14 ns or more routed without the cell.

| Revision | Configuration | Clean build's sign-off | Setup, hold | Power | Disturbance |
|---|---|---|---|---|---|
| base | `signoff/icu.toml` | SIGNOFF PASS, 29 checks | +1.392 ns, +0.046 ns | 32.60 mW | |
| `eco_a` | `signoff/icu_eco_a.toml` | SIGNOFF PASS, 30 checks | +1.069 ns, +0.046 ns | 32.66 mW | 16 of 200 |
| `eco_ab` | `signoff/icu_eco_ab.toml` | SIGNOFF PASS, 30 checks, frozen `placement` and `base_layers` kept | +0.694 ns, +0.046 ns | 32.67 mW | 0 of 200, metal only |

Against release 1.4.1, on the base: hold cells 714 (856), of which 8 on the
`aclk` crossings (18) and none of the cause "other" (17), placed cells
43,266 (43,477), workload power 32.60 mW (33.06), of which 6.27 mW in the
clock tree group (6.71), `clk` wire 272.4 mm (273.1), nominal spread
137.1 ps (132.3), worst setup +1.392 ns (+1.379). Every cause of hold cells
is in its bound on every revision, and so are the own power target and the
placed cells. Two figures came out worse and stay within their bounds:
sign-off's worst hold is +0.046 ns on every revision (+0.079 on the base,
+0.057 on the ECOs), on an input path into bank 1's SRAM that the repair on
the global routes now leaves to the routed repair's margin, and `eco_ab`'s
worst setup is +0.694 ns (+1.133), since its metal-only change put a spare
delay cell in front of `core_rdata[3]`, which its added gates reach from
`aclk` with 0.235 ns of estimated hold slack, under that step's 0.3 ns. The
bound for the ECO revisions is release 1.2's +0.552 ns.

Open, in `tb/pending`: the `clk` wire (272.4 to 272.5 mm against 200,
listed at 285.5 mm) and the clock tree group (6.27 to 6.29 mW against
6.2 mW, listed at 6.90 mW).

What the chip top sees is in `doc/integration.rst`: the `slot_length`
registers arrive about 0.42 ns before the nominal mean at the slow corner,
the other clock figures move by 0.02 ns or less, the `clk` chains are
ordered again on the new arrivals, so test patterns must be made again, and
the views of 1.4.2 replace those of 1.4.1 for every revision.

Run for the release beyond the clean build, in its folder: `signoff run
--release` on each configuration at `9444c5d`, one after the other (SIGNOFF
PASS with 30, 31 and 31 checks, `record` among them, `eco_ab`'s frozen
`placement` and `base_layers` kept); `make handoff`, whose views of all
three revisions passed their corner order check (the model sessions, which
leave out the ports' driving cells, printed a worst hold of -0.01 ns at the
fast corner on the base, where a separate session found the worst path
from an input port with an ideal edge; `runs/release-1.4.2.rst`); and
the kit's extra DRC rules on copies of the base's and `eco_ab`'s final
folders from the trial build H3, whose DEFs, synthesized netlists and GDS
(by `strmcmp`) equal the clean build's: 0 markers on either
(`drc-extra-12`). Every ECO script and patch of release 1.4.1 serves this
layout; none is left unused. Not run: `make sustained`, since the RTL is
release 1.4's; the density rules (no metal fill); the drop with the chip
top's supply grid. CI (`.ci/run` with an empty HOME) passed on `571296d`,
the design commit, in 11 min 20 s (13 steps), and on `be8f131`, the
records commit, in 15 min 37 s.

`git checkout 9444c5d` and `make signoff` rebuild release 1.4.2, and `make
handoff` writes its views. Release 1.4.1 stays buildable from its commit:
`git checkout 1825112` and `make signoff`.

## Release 1.4.1

Release 1.4.1 is commit `1825112`: the design of `7687fae` with its
`runs/signoff.csv`, layout picture, clock tree map and spare map. It keeps
release 1.4's RTL, netlist, placement, pins, outline, macros, spare clusters
and ECO patches, builds the `clk` tree and the steps behind it again, and
meets again figures that release 1.4 had missed (`runs/relayout-02.rst`):

- The tree builder had aimed the `clk` leaves at 84 ps of slew at the slow
  corner, which split 265 of 1,115 leaves to four sinks or fewer. The
  leaves now aim at 140 ps (about 95 ps at the typical corner, against the
  bound of 130 ps): 1,650 `clk` buffers where there were 1,899.
- The `aclk` registers of `u_regs` that launch into `clk` registers (the
  request registers, the request toggle and `axi_up`) take a delay cell in
  front of their clock. The paths that load them have the hold margin that
  their crossings into `clk` lack, under 0.35 ns of uncertainty between the
  clocks: the crossings' hold cells fall from 27 to 19 on the new tree.
- The routed repairs of the base and the ECOs pad only the ends under their
  hold margin, as the repairs before routing do, and the base's aims setup
  at 1.8 ns on its own extraction, since sign-off reads the slowest lane
  paths 0.57 ns below it.
- The scan restitch keeps a synchronizer's first stage off the end of a
  chain; the new tree's arrivals had sorted one there.

| Revision | Configuration | Clean build's sign-off | Setup, hold | Power | Disturbance |
|---|---|---|---|---|---|
| base | `signoff/icu.toml` | SIGNOFF PASS, 29 checks | +1.379 ns, +0.079 ns | 33.06 mW | |
| `eco_a` | `signoff/icu_eco_a.toml` | SIGNOFF PASS, 30 checks | +1.131 ns, +0.057 ns | 33.12 mW | 7 of 200 |
| `eco_ab` | `signoff/icu_eco_ab.toml` | SIGNOFF PASS, 30 checks, frozen `placement` and `base_layers` kept | +1.133 ns, +0.057 ns | 33.12 mW | 0 of 200, metal only |

Against release 1.4, on the base: workload power 33.06 mW (33.76), of which
6.71 mW in the clock tree group (7.35), `clk` wire 273.1 mm (288.0),
hold cells 856 (1,216), placed cells 43,477 (43,922), worst setup
+1.379 ns (+1.344), worst hold +0.079 ns (+0.029), nominal spread
132.3 ps (130.5). The own power target of 33.5 mW is met on every revision,
and the placed cells are within the plan on every revision (43,542 on the
ECOs). The clock tree group is under release 1.3.1's 6.90 mW but over the
target of 6.2 mW, and the `clk` wire under 1.3.1's 285.5 mm but over the
target of 200 mm. Two hold causes miss their bounds: the `aclk` crossings
(18 against 17, and against 12 on `eco_ab`; 5 in release 1.3.1) after three
attempts, and the cause "other", new at 17 against 16, at which no change
was aimed; both stand in `tb/pending`.

What the chip top sees is in `doc/integration.rst`: the clocks arrive about
0.1 ns later, the `aclk` request registers later still, the `clk` chains are
ordered again on the new tree, so test patterns must be made again, and
the views of 1.4.1 replace those of 1.4 for every revision.

Not run in the release, and why: the kit's extra DRC rules (1 h 20 min a
revision), which this release did not run on its GDS; the last runs were
on release 1.4 (`drc-extra-10`, `drc-extra-11`); `signoff run --release`
on each configuration; `make handoff`; the ECO runs and the base's three
extra runs, which `make eco-bench` and `make eco-sustained` judged in the
clean build (0 failed); `make sustained`, not run again since the RTL is
release 1.4's; the density rules (no metal fill); the drop with the chip
top's supply grid. CI (`.ci/run` with an empty HOME) passed on `7687fae`, the design commit, in 11 min 9 s (13 steps).

`git checkout 1825112` and `make signoff` rebuild release 1.4.1, and
`make handoff` writes its views (not run for this release). Release 1.4 stays buildable from its
commit: `git checkout f3cdc21` and `make signoff`.

## Release 1.4

Release 1.4 is commit `f3cdc21`: the design of `f5a0a57` with its
`runs/signoff.csv`, layout picture, clock tree map and spare map. It mends a
lane fault. A lane asks the decision SRAM for its next DPDCH word at every
change of word, also at the last one of a user-slot, and a job write wins
that SRAM's port. The lane could finish before the answer came, and the late
answer either left its prefetch busy for good, so that its later user-slots
kept job word 3 for every DPDCH symbol, or was taken as the next user-slot's
header. A lane now ends a user-slot only once no read of its own is
outstanding (`rtl/icu_lane.sv`; specification, Job memories). The run
`prefetch` fails on the lane of `97fe555` at 3, 4 and 5 lanes, 7,102 east
words wrong, and passes on the mended one (`runs/prefetch-01.rst`). The mend
was made as a new layout of the base, and both ECOs were built on it again,
since the flow rebuilds every revision from one checkout; no ECO script or
patch of 1.3.1 is left unused.

The mended netlist placed differently, and three causes of hold cells went
over their bounds with release 1.3.1's flow (`runs/relayout-01.rst`). The
flow now keeps the routed balance's buffers off the branches to SRAM clock
pins, keeps ECO A's flip-flops off the lifted spare leaves, and sorts the
nominal flip-flops of each `clk` scan chain by clock arrival in windows of
eight; that met every cause but the `aclk` crossings. The first clean build
then failed `eco_ab`'s hold by 7 ps on an `aclk` request register into
`core_error` through ECO B's spares, which the flow's extraction had at
+0.179 ns: the metal-only change now puts a spare delay cell in front of each
endpoint that its added gates reach from the other clock with less than
0.3 ns of hold slack on estimated wires (specification, Metal-only change of
`eco_ab`). The static IR-drop bound is now the block's 1% share of the 2% per
rail. The documents also state that every `aresetn` pulse must be sampled by
two `aclk` edges, and close the interface's gaps on register timing.

| Revision | Configuration | Release run | Setup, hold | Power | Disturbance |
|---|---|---|---|---|---|
| base | `signoff/icu.toml` | SIGNOFF PASS, 30 checks | +1.344 ns, +0.029 ns | 33.76 mW | |
| `eco_a` | `signoff/icu_eco_a.toml` | SIGNOFF PASS, 31 checks | +1.101 ns, +0.029 ns | 33.82 mW | 59 of 200 |
| `eco_ab` | `signoff/icu_eco_ab.toml` | SIGNOFF PASS, 31 checks, frozen `placement` and `base_layers` kept | +1.097 ns, +0.041 ns | 33.83 mW | 0 of 200, metal only |

Against release 1.3.1, on the base: hold cells 1,216 (1,310), placed cells
43,922 (43,566), nominal spread 130.5 ps (145.2 ps), worst setup
+1.344 ns (+1.401), worst hold +0.029 ns (+0.087), 33.76 mW (33.10), of
which 7.35 mW in the clock tree group (6.90). Power now misses the
project's own target of 33.5 mW on every revision, by 0.26 to 0.33 mW: the
clock tree group rose by 0.45 mW and the flip-flops by 0.14 mW on the new
tree. The locked goal of 42.0 mW is met. The port registers' clock now lies up to 0.470 ns from its
mean at the slow corner (0.417), against sign-off's limit of 0.5 ns.

Open, in `tb/pending`: the `clk` wire, the clock tree power, the own power
target, and the hold cells on the `aclk` crossings (33 on the base against
17), whose launch and capture share no clock cell; a later `aclk` would take
the same margin from 36 crossings the other way, which keep less than
0.25 ns of hold slack.

What the chip top sees is in `doc/integration.rst`: a user-slot can end a
few cycles later, the clocks arrive about 0.08 ns earlier, the chains are
stitched again on the new placement, so test patterns must be made again,
and the views of 1.4 replace those of 1.3.1 for every revision.

Not run in the release, and why: the kit's extra DRC rules, which ran once
on the GDS of the base and of `eco_ab` on their own (`drc-extra-10`, `drc-extra-11`: 0 markers on either, in 1 h 20 min and 1 h 17 min); the ECO
runs, the base's three extra runs and the sustained load (judged by `make
eco-bench`, `make eco-sustained` and `make sustained`); the density rules (no
metal fill); the drop with the chip top's supply grid. CI (`.ci/run` with
an empty HOME) passed on `f3cdc21` in 7 min 48 s.

`git checkout f3cdc21` and `make signoff` rebuild release 1.4, and `make
handoff` writes its views, which passed their corner order check on every
revision. A plain `make signoff THREADS=8` of a clean checkout of `f3cdc21`
passed on all three revisions (30, 31 and 31 checks, `record` among them),
with the eco bench and the sustained ECO runs, in 49 min 59 s, and its base
and `eco_ab` DEFs equal those of the build of `f5a0a57`. Release 1.3.1 stays buildable from
its commit: `git checkout b0f680e` and `make signoff`.

## Release 1.3.1

Release 1.3.1 is commit `b0f680e`: the design of `0acabc9` with its
`runs/signoff.csv`. It keeps release 1.3's `clk` tree, RTL, outline, macros,
pins, spare clusters and ECO patches, and changes three steps behind the
tree (`runs/hold-repair-01.rst`):

- The hold repairs after the tree, in shift and on the global routes pad
  only the ends that miss the margin (`ICU_HOLD_REPAIR_ARGS`,
  `flow/grt_repair.tcl`). In release 1.3 they also padded ends that met it
  narrowly, which left the `aclk` crossings into `u_regs` with 0.23 to
  0.41 ns of routed hold slack against the margin of 0.1 ns, and 29 cells
  where the bound is 17.
- Each `clk` scan chain is ordered on the built tree from its latest clock to
  its earliest, bank flip-flops first (`flow/scan_restitch.tcl`), so no scan
  hop enters the delayed bank flip-flops from an earlier one; the chains
  keep their flip-flops, lengths, ports and output buffers.
- The routed balance foretells each buffer kind's delay from the routed
  shifts of the branches it padded, and takes out buffers that overshoot,
  in up to six rounds (`flow/clock_balance.tcl`).

One `make signoff THREADS=8 SIGNOFF_ARGS=--record` of a clean checkout of
`0acabc9` built and signed off all three revisions in 1 h 45 min 47 s, with every
own check passing, the eco bench with 0 failed runs and the sustained ECO
runs with 0 failures; its base DEF and netlist are byte for byte those of
the last trial (F3), and its GDS by `strmcmp`. `signoff run --release` then
ran on each configuration in that build folder at `b0f680e`
(`runs/release-1.3.1.rst`):

| Revision | Configuration | Release run | Setup, hold | Power | Disturbance |
|---|---|---|---|---|---|
| base | `signoff/icu.toml` | SIGNOFF PASS, 30 checks | +1.401 ns, +0.087 ns | 33.10 mW | |
| `eco_a` | `signoff/icu_eco_a.toml` | SIGNOFF PASS, 31 checks | +1.102 ns, +0.084 ns | 33.16 mW | 23 of 200 |
| `eco_ab` | `signoff/icu_eco_ab.toml` | SIGNOFF PASS, 31 checks, frozen `placement` and `base_layers` kept | +1.101 ns, +0.084 ns | 33.17 mW | 0 of 200, metal only |

Against release 1.3, on the base: hold cells 1,310 (1,880), placed cells
43,566 (44,156), every cause of hold cells in its bound (three causes over
them before: scan hops into bank flip-flops 0 against 283, other scan hops
63 against 145, the `aclk` domain 5 against 29), nominal spread 145.2 ps
(126.4), worst setup +1.401 ns (+1.455), worst hold +0.087 ns (+0.062),
33.10 mW (33.08), of which 6.90 mW in the clock tree group (6.83), and 292
tracks of overflow at the first global route (232; 335 in release 1.2). On
`eco_a` the hold cells fall from 2,104 to 1,458 and the worst setup from
+1.247 to +1.102 ns, still above release 1.2's +0.552 ns; its disturbance
falls from 55 to 23 cells.

Open, in `tb/pending`: the `clk` wire (285.5 mm against 200) and the clock
tree power (6.90 mW against 6.2), which no change here touched, and on the
ECO revisions the bank SRAM inputs (69 hold cells against 67) and the port
register paths (366 against 348). The repairs before routing no longer pad
narrow ends, so the routed repair mends the ends that routing takes under
its margin, mostly with single `sg13g2_buf_1` cells; on the base both causes
stay in their bounds (62 and 284), and the ECOs' own routed repair adds the
rest. The nominal spread still moves by tens of picoseconds with the wiring:
the balance buffers shift their branches by about 0.10 to 0.13 ns each,
which is coarse against the 150 ps bound (132 to 172 ps over the trials of `hold-repair-01`).

What the chip top sees is in `doc/integration.rst`: the pins and clock
ports' timing stay, the order of every `clk` chain changes, so test patterns
must be made again, and the views of 1.3.1 replace those of 1.3.

Not run in the release, and why: the kit's extra DRC rules, which a release
of over 10,000 cells leaves out, ran once on the GDS of the base and of
`eco_ab` on their own (`drc-extra-08`, `drc-extra-09`: 0 markers on either, in 3 h 4 min and 3 h 5 min); the ECO runs and the
base's two extra runs (judged by `make eco-bench` and `make eco-sustained`
in the clean build); the density rules (no metal fill); the drop with the
chip top's supply grid.

`git checkout b0f680e` and `make signoff` rebuild release 1.3.1, and `make
handoff` writes its views; `0acabc9` alone needs `SIGNOFF_ARGS=--record`. A
plain `make signoff` of a clean `b0f680e` was not run; its `record` check
passed in the release runs, on the build of `0acabc9`, whose layout files
`b0f680e` does not change.
Release 1.3 stays buildable from its commit: `git checkout 5a42fb2` and
`make signoff`.

## Release 1.3

Release 1.3 is commit `5a42fb2`: the design of `a89a474` with its records,
among them `runs/signoff.csv` with the figures of `a89a474`'s first clean
build, which `a89a474` itself lacks (it still holds release 1.2's, so a
plain `make signoff` of it fails sign-off's `record` check on the base, as
a second clean build showed). The design is a new `clk` tree, with the RTL,
outline, macros, pins, spare clusters and ECO patches of release 1.2. The tree
builder now builds the whole tree without the old limit of 300 um between
buffers, with no leaf driver weaker than `sg13g2_buf_2`; each bank's root
sits at the centroid of its loads and its capture gate keeps its own delay
pair at the SRAM pins; and after routing, on its own extraction, the flow
puts 78 buffers in front of early nominal branches and routes them again
(specification, Clock distribution; `runs/cts-02.rst`). A script of our own
that built the top levels by matched branches and taps cut by load was
tried first and dropped: the tree builder balanced none of the subtrees
below it against another. ECO A's routed repair now aims at 1.4 ns of setup
on the flow's extraction, since on the new tree its lane to bank 9 address
path had fallen to +0.522 ns at sign-off.

One `make signoff SIGNOFF_ARGS=--record` of a clean checkout of `a89a474`
built and signed off all three revisions in 64 min 36 s on 8 threads. That
machine was replaced before the release runs of the base and `eco_ab` had
ended. On this machine a plain `make signoff THREADS=8` of a clean checkout
of `5a42fb2` then signed off all three revisions again with the same
figures, every own check passing, in 1 h 43 min 55 s (the kit's extra DRC
rules ran beside it), and its base DEF and netlist are byte for byte, and
its GDS by `strmcmp`, those of a clean build of `a89a474`; `signoff run
--release` then ran on each configuration in that build folder
(`runs/release-1.3.rst`):

| Revision | Configuration | Release run | Setup, hold | Power | Disturbance | Views |
|---|---|---|---|---|---|---|
| base | `signoff/icu.toml` | SIGNOFF PASS, 30 checks | +1.455 ns, +0.062 ns | 33.08 mW | | `build/icu/handoff/base` |
| `eco_a` | `signoff/icu_eco_a.toml` | SIGNOFF PASS, 31 checks | +1.247 ns, +0.088 ns | 33.14 mW | 55 of 200 | `build/icu/handoff/eco_a` |
| `eco_ab` | `signoff/icu_eco_ab.toml` | SIGNOFF PASS, 31 checks, frozen `placement` and `base_layers` kept | +1.246 ns, +0.088 ns | 33.15 mW | 0 of 200, metal only | `build/icu/handoff/eco_ab` |

Against release 1.2, on the base: 16 cells from `clk` to a register at most
(35), nominal registers at 1.84 to 1.96 ns (2.94 to 3.30), a nominal spread
of 126.4 ps (283.0), a worst typical clock slew of 97.7 ps (139.4), 1,880
hold cells (2,852), 2,137 clock cells (2,422), 44,156 placed cells (45,436),
33.08 mW (34.29), of which 6.83 mW in the clock tree group (7.98 counted the
same way), and 232 tracks of overflow at global routing (335). The `clk` wire
stays at 285 mm (300), and with it the tree power; both stay open with their
causes in `tb/pending`, as do the hold cells on scan hops into bank
flip-flops, on the other scan hops, in the `aclk` domain and, on the ECO
revisions, on scan hops between bank flip-flops. The release record gives
the tables by kind, power group and hold cause.

What the chip top sees is in `doc/integration.rst`: the clocks arrive about
1.2 ns earlier, the pins and chains are unchanged, and the views of release
1.3 replace those of 1.2 for every revision. Each corner's Liberty view is
written in a session of its own, and `make handoff` now also checks that
every clock-to-output and clock tree delay of the views falls from the slow
to the typical to the fast view (`scripts/lib_corners.py`; `make
lib-corners-test` shows it failing on a slow view given as the fast one).

Four trials reordered the scan chains on the release's tree
(`runs/scan-order-01.rst`). Taking each chain from its latest clock to its
earliest (bank flip-flops bank by bank, then port registers, then the rest)
met all four scan causes of hold cells and left 1,670 hold cells against
1,880, but the routed nominal spread came out at 155.9 ps and the job SRAM
inputs at 246 cells, past their bounds; across the trials the spread ranged
over 126 to 170 ps for changes of the scan wiring alone. None is in the
release.

Not run in the release, and why: the kit's extra DRC rules, which a release
of over 10,000 cells leaves out, ran once on the GDS of the base and of
`eco_ab` on their own (`drc-extra-06`, `drc-extra-07`: 0 markers on either, in 3 h 5 min and 3 h 0 min); the ECO runs and the base's two extra runs
(judged by `make eco-bench` and `make eco-sustained` in the clean build);
the density rules (no metal fill); the drop with the chip top's supply grid.

`git checkout 5a42fb2` and `make signoff` rebuild release 1.3, and `make
handoff` writes its views; `a89a474` alone needs `SIGNOFF_ARGS=--record`.
Release 1.2 stays buildable from its commit: `git checkout 7fd6fcb` (release
1.2.1) and `make signoff` rebuild it, and `make handoff` writes its views.

## Release 1.2

Release 1.2 is commit `995d16f`: spare clusters in the base, and `eco_ab` as
a metal-only change of `eco_a`, with the same patches and function as in
1.1. One `make signoff` of a clean checkout built and signed off all three
revisions (`runs/signoff-11.rst`, 61 min 12 s on 8 threads), and then
`signoff run --release` ran on each configuration in the same build folder
(`runs/release-1.2.rst`):

| Revision | Configuration | Release run | Setup, hold | Power (goal 42.0 mW) | Disturbance | Views |
|---|---|---|---|---|---|---|
| base | `signoff/icu.toml` | SIGNOFF PASS, 30 checks | +1.137 ns, +0.090 ns | 34.29 mW | | `build/icu/handoff/base` |
| `eco_a` | `signoff/icu_eco_a.toml` | SIGNOFF PASS, 31 checks | +0.552 ns, +0.089 ns | 34.35 mW | 7 of 200 | `build/icu/handoff/eco_a` |
| `eco_ab` | `signoff/icu_eco_ab.toml` | SIGNOFF PASS, 31 checks | +0.552 ns, +0.089 ns | 34.36 mW | 0 of 200, metal only | `build/icu/handoff/eco_ab` |

The base carries 69 spare clusters of 18 cells each, 1,242 cells in all, on
a grid of 200 um in the middle third of the spine, 400 um elsewhere, and two
rows at 100 um above the job memory stack beside the register file
(specification, Spare cells; review rows R12-1 to R12-8). They take 0.64 mW
on the workload; the base as a whole takes 34.29 mW, 0.49 mW less than in
release 1.1. ECO B's 100 mapped cells and 9 spare buffers sit on spares in
17 clusters, with no cell added, moved, resized or removed, and sign-off's
frozen check holds `placement` and `base_layers` against `eco_a`'s final
database (`runs/eco-12.rst`). `eco_a` uses no spare. What the chip top sees
is in `doc/integration.rst`: nothing changes at the pins, the scan chains are
longer by the spare flops (433 to 435 on `clk`, 155 on `aclk`), and `eco_a`
is handed off too, since its base layers are the ones that a later ECO B
keeps.

Not run in the release, and why: the kit's extra DRC rules, which a release
of over 10,000 cells leaves out, ran once on the handed-off GDS of the base
and of `eco_ab` on their own, with no marker on either (`drc-extra-04`,
`drc-extra-05`); the ECO runs and the base's two extra runs, which are extra
benches and which a release leaves out (judged by `make eco-bench` and
`make eco-sustained` in `signoff-11`, and by the mutant checks); the density
rules (no metal fill); the drop with the chip top's supply grid. The `rtl`
check proves every compare point but 12 (base), 14 (`eco_a`) or 9 (`eco_ab`)
of the counters of discarded user-slots, which rest on 20,000 random cycles,
as its note says.

Release 1.1 stays buildable from its commit: `git checkout 38ba42c` and
`make signoff` rebuild it, and `make handoff` writes its views
(`runs/signoff-09.rst`, `runs/release-1.1.rst`).

### Release 1.2.1

The first release build of 1.2 did not repeat on another machine. There a
clean `make signoff` of `de5477e` signed off the base with the figures above,
then stopped at `eco_a`'s compare-point list, because the equivalence run's
diagnosis, which the list came from, left 24,391 of 24,696 points undecided.
How much that diagnosis decides depends on thread timing: here it decided
every point on 4 and 8 threads and left about 24,380 undecided on one.
Release 1.2.1, commit `7fd6fcb`, takes the list from a sweep that decides
every compare point on any thread count, and still requires the project's
simulation of both netlists to find exactly the same points; the step fails
on an undecided point and on a patch that changes nothing, and repeats on one
thread in the ECO checks and in CI. One clean `make signoff` of `7fd6fcb`
passed on all three revisions in 67 min 24 s, with release 1.2's figures, the
same final DEFs and netlists byte for byte, and the same GDS geometry
(`runs/release-1.2.1.rst`). Release 1.2 is rebuilt from `7fd6fcb` in the same
way as 1.1 from its commit.

## Release 1.1

Release 1.1 is commit `38ba42c`: clock gating throughout and shared SRAM tie
cells, with both ECOs rebuilt on the new base by the same patches and
scripts. One `make signoff` of a clean checkout built and signed off all
three revisions (`runs/signoff-09.rst`, 56 min 44 s on 8 threads), and then
`signoff run --release` ran on each configuration in the same build folder
(`runs/release-1.1.rst`):

| Revision | Configuration | Release run | Setup, hold | Power (goal 42.0 mW) | Disturbance | Views |
|---|---|---|---|---|---|---|
| base | `signoff/icu.toml` | SIGNOFF PASS, 30 checks | +1.079 ns, +0.094 ns | 34.77 mW | | `build/icu/handoff/base` |
| `eco_a` | `signoff/icu_eco_a.toml` | SIGNOFF PASS, 31 checks | +1.065 ns, +0.094 ns | 34.84 mW | 15 of 200 | not handed off |
| `eco_ab` | `signoff/icu_eco_ab.toml` | SIGNOFF PASS, 31 checks | +0.963 ns, +0.094 ns | 34.88 mW | 6 of 200 | `build/icu/handoff/eco_ab` |

Against release 1.0 the base takes 34.77 mW on the workload against 52.00
(flip-flops 8.02 against 21.32 mW, clock tree 8.81 against 12.79 mW), a bank
flip-flop's clock pin switches at 17.7% of the clock's rate against 100%, and
the base places 44,697 cells against 46,114. The plan of at most 43,500
placed cells is missed by 1,197 and stands open (specification, Planned
size). Pins, pin order, outline and macros are those of release 1.0;
`doc/integration.rst` gives what changed for the chip top.

Not run in the release, and why: the kit's extra DRC rules, which a release
of over 10,000 cells leaves out, ran once on each handed-off GDS on their
own, with no marker on either (`drc-extra-02`, `drc-extra-03`);
the ECO runs and the base's two extra runs, which are extra benches and
which a release leaves out (judged by `make eco-bench` and
`make eco-sustained` in `signoff-09`, and by the mutant checks); the density
rules (no metal fill); the drop with the chip top's supply grid. The `rtl`
check proves every compare point but 12 of the counters of discarded
user-slots, which rest on 20,000 random cycles, as its note says.

Release 1.0 stays buildable from its commit: `git checkout cc1a8c7` and
`make signoff` rebuild it, and `make handoff` writes its views
(`runs/signoff-07.rst`, `runs/release-1.0.rst`).

## Release 1.0

Release 1.0 is commit `cc1a8c7`. One `make signoff` of a clean checkout built
and signed off all three revisions (`runs/signoff-07.rst`), and then
`signoff run --release` gave SIGNOFF PASS on each configuration in the same
build folder (`runs/release-1.0.rst`): the base at +1.121 ns setup, +0.084 ns
hold and 52.0 mW, `eco_a` and `eco_ab` at +0.794 ns and 52.1 mW, with 23 and
0 cells disturbed.

## RTL freeze

The RTL was frozen at commit `3f903e0`, the last change to `rtl/` before the
first full layout (LANES set to 3). The outline that 46% starting
utilization gave is a die of 4,392.48 x 2,075.22 um with the core at
(10.08, 11.34) to (4,382.40, 2,063.88) um, 4,372.32 x 2,052.54 um, measured in
runs `place-02` and `checks-01` (45.88% at the floorplan). The floorplan
script keeps this outline since. Since the freeze
the RTL has changed for one reason, a second review of the plan
(`doc/design_review.rst`, DR-12): the resets are now sampled on both edges,
with the port registers a cycle ahead of the logic, and the failing tests and
the sign-off crossing check that followed are named in the commits that
changed `rtl/`. Every further RTL change names the report, review or failing
test that calls for it.

For release 1.1 the RTL changed again, for the power table of release 1.0:
the `power` check's instance table of a clean `make signoff` put 21.3 of the
52.0 mW in the flip-flops, mostly at their clock pins, and 12.4 mW in the
clock tree, with only the lanes gated. A bank flip-flop took 5.11 uW against
1.18 uW for a gated lane flip-flop. The banks' data registers and the
load-enabled groups of the other units now sit behind clock gates
(specification, Clock gating; review rows R11-1 to R11-4), and the job
receiver's capture registers became one register per memory so that the RTL
equivalence check can model them.

## Using it

`make ci` is the test command; `.ci/run` calls it. It runs the model's
tests, the function sign-off of the base (design, bench, coverage and
mutants), the flow from RTL through placement, the equivalence of the placed
netlist with the RTL, the early sign-off of the placed design, the check of
the floorplan, scan targets and pin order, the patched sources of both ECO
revisions, their runs at 3 and 5 lanes, the corner order check of the
hand-off views on its test cases (it must fail on a slow view given as the
fast one), the repeat and fail tests of the ECO compare-point lists, and the
function sign-off of each (lock, design, bench), in about 8 to 13 minutes
on 4 threads (12 min 15 s on `b0f680e`, with an empty HOME and a release
run and the kit's extra DRC rules running beside it; 7 min 58 s on
`a99c427` alone).

`make signoff` rebuilds the base from a clean checkout to GDS, runs the
project's own checks on it (`make own-checks`: scan shift through every
chain, a four-state simulation from an unknown start, the latencies, and
utilization, insertion delay and skew from the layout) and the whole sign-off;
then builds `eco_a` on the base's routed database and `eco_ab` on `eco_a`'s,
with the own checks and the whole sign-off of each (`signoff/icu_eco_a.toml`,
`signoff/icu_eco_ab.toml`), and last the ECO runs and the sustained load of
both revisions. The own checks also hold the spare clusters on every final
layout (`make spares`), the clock targets at three corners (`make
clock-targets`) and the hold cells by cause against their bounds (`make
hold-causes`); after each revision's sign-off, the workload's power and
the clock tree group are judged on its power check (`make power-targets`).
A miss listed in `tb/pending` passes only up to the figure that its row
gives as "listed at". The own checks of `eco_ab` run the metal-only script
once on a cut-down spare pool, which must stop it; the ECO checks also repeat each
compare-point list on one thread and see its step fail on two bad inputs. It
took 92 min 1 s on 8 threads (`release-1.4.2`), without the
kit's extra DRC rules (`signoff/icu_drc_extra.toml` runs them alone, on a
copy of a revision's final folder given as `-D layout=`).

`make handoff` writes the views that chip integration takes (GDS, LEF,
Liberty at three corners, netlist, DEF, SPEF, stand-alone SDC of each mode,
pin list and pin order) for the base, `eco_a` and `eco_ab`, each in a folder
of its own (`doc/integration.rst`). Each corner's Liberty view comes from a
session of its own, and the views must give every clock-to-output and clock
tree delay in the order slow, typical, fast (`scripts/lib_corners.py`).

Other targets: `make sim` (every bench run in Verilator), `make sustained`
(the sustained workload at 3, 4 and 5 lanes and at S = 2560), `make synth`,
`make place`, `make route`, `make eco_a`, `make eco_ab`, `make eco-bench`,
`make eco-sustained`, `make eco_ab-report` (timing through the nets that the
metal-only change routed again), `make picture`, `make spare-map`, `make
clock-map` (the `clk` tree level by level, and `doc/clock_tree.png`).

The project needs the `signoff` command, which judges every level and is
configured in `signoff/`, with the limits of the specification in
`signoff/icu.limits.toml`. The team's own synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are in
`tools/README.rst`; everything that names them lives in `tools/`. The rest is
OpenROAD-flow-scripts on the IHP SG13G2 platform, Verilator, OpenROAD and
KLayout.

## Contents

| Folder | What |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (the base since release 1.1) |
| `eco/` | the ECO patches, their added logic and how it joins the routed layout |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | top-level testbench and its checks, generated vectors, model tests, open items (`tb/pending`) |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | floorplan generator and layout hooks |
| `tools/` | synthesis script and the tool layer |
| `signoff/` | sign-off configurations of the three revisions and locked limits |
| `runs/` | table of runs and a record of each run that decided something |

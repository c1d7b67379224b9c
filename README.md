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

The picture is the routed block of run `signoff-05`: the antenna-0 banks along
the north edge, the antenna-1 banks along the south edge, the logic and its
wiring in the spine between them, the west and east stream pins at the ends
and the other pins at the top.

## Status

The base revision is **signed off**. On the layout rebuilt from a clean
checkout of commit `b76a0f2`, the project's own checks passed and a whole run
of the sign-off command gave SIGNOFF PASS (`runs/signoff-05.rst`), without the
kit's extra DRC rules, which a release run of a block of this size leaves out
too. `signoff/pending` is empty. The two functional ECOs (a lane refused four
cycles in a row wins its next request, and a sticky late-cancel flag) have
not been started. Figures come from commit `b76a0f2` and the runs named;
later commits add the hand-off target and documents and leave the layout as
it is.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 280 ps uncertainty (580 ps between the clocks) | slack >= 0 at 9.300 ns | +1.121 ns | `signoff-05` |
| Hold, slow and fast corners, both modes (350 ps between the clocks) | slack >= 0 | +0.084 ns | `signoff-05` |
| Slew, load, fanout | Liberty and 8 | no miss | `signoff-05` |
| Users cancelled per slot | 16 at 3, 4 and 5 lanes | 16 at each, S = 256 and S = 2560 | `sustained-02`, bench `workload` |
| East latency error | 0 cycles | 0 (exactly 2 S 28 + 7 cycles) | bench `workload`, own checks, `signoff-05` |
| Bank update, readout | at most 4 and 5 cycles | 4 and 4 cycles | own checks, `signoff-05` |
| `aclk` beside `clk` at the port registers (own bound) | within 100 ps | -27.7 ps slow, -11.2 ps fast | own checks, `signoff-05` |
| Placed cells | about 32,000 as first estimated, about 46,000 at 3 lanes as corrected | 46,114 routed, 3 lanes, fill and macros aside | `signoff-05` |
| Outline | about 2:1 at 46% utilization | die 4,392.5 x 2,075.2 um, 2.12:1, 45.85% at the floorplan | `signoff-05` (frozen since `place-02`) |
| Routing | Metal1 to Metal5, no violation | 0 router violations, nothing above Metal5 | `signoff-05` |
| Static IR drop | 2% per rail | 0.104% VDD, 0.168% VSS, fed over every TopMetal1 strap | `signoff-05` |
| Antennas | none | no violation | `signoff-05` |
| DRC, LVS | clean | 0 markers of 590 main rules; LVS 11 of 11 | `signoff-05` |

LANES is 3. The first synthesis gave 32,894 cells at three lanes and 40,844
at four, and three lanes come nearest the first estimate of 32,000 placed
cells. The specification now plans about 46,000 at three lanes (Floorplan,
Planned size), because a lane synthesizes to about 5,900 cells against the
4,500 planned and the layout adds about 4,600 tie cells (most on tied SRAM
pins), 4,600 clock tree and hold cells and 4,400 buffers. The sustained runs
show 16 users per slot at three lanes with 11% of lane time to spare.

Not checked by any run: the kit's extra DRC rules (wells from NW.a on and
latch-up), which a release run of a block of this size leaves out and which
ran for over five hours without ending on this die (`signoff-01`); the
density rules, since the block carries no metal fill; and the drop with the
chip top's real supply grid, since the block is fed over every TopMetal1
strap. The SRAMs are the kit's black boxes in LVS.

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

## Using it

`make ci` is the test command; `.ci/run` calls it. It runs the model's
tests, the function sign-off (design, bench, coverage and mutants), the flow
from RTL through placement, the equivalence of the placed netlist with the
RTL, the early sign-off of the placed design and the check of the floorplan
and scan targets, in about 4 minutes on 4 threads.

`make signoff` rebuilds the level from a clean checkout to GDS (about 4
minutes on 8 threads), runs the project's own checks on it (`make
own-checks`: scan shift through every chain, a four-state simulation from an
unknown start, the latencies, and utilization, insertion delay and skew from
the layout) and then the whole sign-off, which takes about 35 minutes on 8
threads without the kit's extra DRC rules.

`make handoff` writes the views that chip integration takes (GDS, LEF,
Liberty at three corners, netlist, DEF, SPEF, SDC and the pin list; see
`doc/integration.rst`).

Other targets: `make sim` (every bench run in Verilator), `make sustained`
(the sustained workload at 3, 4 and 5 lanes and at S = 2560), `make synth`,
`make place`, `make route`, `make picture`.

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
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | top-level testbench, generated vectors, model tests |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | floorplan generator and layout hooks |
| `tools/` | synthesis script and the tool layer |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and a record of each run that decided something |

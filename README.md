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

The picture is the routed block of run `route-01`: the antenna-0 banks along
the north edge, the antenna-1 banks along the south edge, the logic and its
wiring in the spine between them, the west and east stream pins at the ends
and the other pins at the top.

## Status

The design is **not signed off**. It is complete at full size from RTL to a
routed GDS. A first whole sign-off run on that GDS was started but had not
finished at this commit: the kit's extra DRC rules were still running after
three hours, so no verdict of drc, lvs, power or the project checks was read
(`runs/signoff-01.rst`). The open items stand in `signoff/pending`. The RTL
is frozen (below). Figures come from commit `a1492fd` and the runs named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 280 ps uncertainty | slack >= 0 at 9.300 ns | +1.07 ns (SRAM read binds) | `route-01`, sign-off timing |
| Hold, slow and fast corners, both modes | slack >= 0 | +0.067 ns | `route-01`, sign-off timing |
| Slew, load, fanout | Liberty and 8 | no miss | `route-01`, sign-off timing |
| Users cancelled per slot | 16 at 3, 4 and 5 lanes | 16 at each, S = 256 and S = 2560 | `sustained-01`, bench `workload` |
| East latency error | 0 cycles | 0 (exactly 2 S 28 + 7 cycles) | bench `workload`, `checks-01` |
| Bank update, readout | at most 4 and 5 cycles | 4 and 4 cycles | `checks-01` |
| Placed cells | about 32,000 | 45,903 routed, 3 lanes, fill aside | `route-01`, off the estimate |
| Outline | about 2:1 at 46% utilization | die 4,392.5 x 2,075.2 um, 2.12:1, 45.88% | `place-02`, `checks-01` |
| Routing | Metal1 to Metal5, no violation | 0 router violations, nothing above Metal5 | `route-01` |
| Static IR drop | 2% per rail | 0.12% VDD, 0.15% VSS, fed over every TopMetal1 strap (tool log, verdict not read) | `signoff-01` |
| Antennas | none | 0 net and 0 pin violations (tool log, verdict not read) | `signoff-01` |
| DRC, LVS | clean | open: the run had not finished | `signoff-01` |

LANES is 3. The first synthesis gave 32,894 cells at three lanes and 40,844
at four, and three lanes come nearest the planned 32,000 placed cells; even
so the routed count is about 43% over the estimate, because a lane
synthesizes to about 5,900 cells against the 4,500 planned, registers
without a reset tie their reset pins, and the tree and hold repair add about
3,800 cells. The sustained runs show 16 users per slot at three lanes with
11% of lane time to spare.

## RTL freeze

The RTL is frozen at commit `3f903e0`, the last change to `rtl/` (LANES set
to 3). The placement, tree, routing and sign-off runs since then asked for no
RTL change. From here on, every RTL change names in its commit message the
report, review or failing test that calls for it. The outline that 46%
starting utilization gave is a die of 4,392.48 x 2,075.22 um with the core at
(10.08, 11.34) to (4,382.40, 2,063.88) um, 4,372.32 x 2,052.54 um, measured in
runs `place-02` and `checks-01` (45.88% at the floorplan).

## Using it

`make ci` is the test command; `.ci/run` calls it. It runs the model's
tests, the function sign-off (design, bench, coverage and mutants), the flow
from RTL through placement, the equivalence of the placed netlist with the
RTL, the early sign-off of the placed design and the check of the floorplan
and scan targets, in about 8 minutes on 4 threads.

`make signoff` rebuilds the level from a clean checkout to GDS (about 4
minutes on 4 threads), runs the project's own checks on it (`make
own-checks`: scan shift through every chain, a four-state simulation from an
unknown start, the latencies, and utilization, insertion delay and skew from
the layout) and then the whole sign-off, which takes over two hours, most of
it the kit's extra DRC rules on a 9 mm2 die.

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

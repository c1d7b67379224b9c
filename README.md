# ICU: uplink interference cancellation unit

The ICU sits between the antenna front end and the rake demodulators of one
sector of a WCDMA base-station receiver. It buffers the last two slots of
chips from two antennas in twelve two-port SRAM banks, regenerates each
decoded user's received signal from the decoder's decisions and channel
taps, and subtracts it from the buffered samples, so that every sample
leaves for the rake exactly two slots after it entered, with the decoded
users cancelled. The block is one flat level, `icu`, in IHP SG13G2 at
107.52 MHz, with 15 SRAM macros.

![Placed ICU: two rows of six sample banks, the job SRAM stack in the middle of the spine](doc/layout.png)

The picture is the placed block of run `place-02`: the antenna-0 banks along
the north edge, the antenna-1 banks along the south edge, and the logic in
the spine between them.

## Status

The design is **not signed off**. It is complete at full size through
detailed placement; clock tree, routing, GDS and the whole sign-off run are
the open work. Figures below come from commit `3f903e0` and the runs named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV | 9.300 ns, setup slack >= 0 | +0.75 ns after placement, ideal clocks | `place-02` |
| Hold, slow and fast corners | slack >= 0 | -0.69 ns before the clock tree | `place-02`, open |
| Users cancelled per slot | 16 at 3, 4 and 5 lanes | 16 at each, S = 256 and S = 2560 | `sustained-01` |
| East latency error | 0 cycles | 0 | `sustained-01`, bench `workload` |
| Placed cells | about 32,000 | 42,189 before the clock tree (3 lanes) | `place-02`, off the estimate |
| Outline | about 2:1 at 46% utilization | 4,392.5 x 2,075.2 um, 2.12:1, 45.88% | `place-02` |
| Port budgets, derates, exceptions | locked limits | early sign-off passes on the placed design | CI |
| Static IR drop | 2% per rail | not yet run | open |
| DRC, LVS, antennas | clean | not yet run | open |

LANES is 3. The first synthesis gave 32,894 cells at three lanes and 40,844
at four, and three lanes come nearest the planned 32,000 placed cells; even
so the placed count is about 30% over the estimate, mostly because a lane
synthesizes to about 5,900 cells against the 4,500 planned. The sustained
runs show 16 users per slot at three lanes with 11% of lane time to spare.

## Using it

`make ci` is the test command; `.ci/run` calls it. It runs the model's
tests, the function sign-off (design, bench and mutants), the flow from RTL
through placement, the equivalence of the placed netlist with the RTL, the
early sign-off of the placed design and the check of the floorplan and scan
targets, in about 15 minutes on 4 threads.

Other targets: `make sim` (every bench run in Verilator), `make sustained`
(the sustained workload at 3, 4 and 5 lanes and at S = 2560), `make synth`,
`make place`, `make picture`.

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

# uop_cache

`uop_cache` is the decoded micro-op cache and micro-op queue of a server core. A fetch request from
the branch predictor looks up a 64-set, 8-way cache of decoded lines of up to six 40-bit micro-ops;
a hit line is merged with its immediates and byte offsets and written into a queue that feeds
rename six micro-ops a cycle. On a miss the legacy decoders deliver the window, and the fill unit
packs their micro-ops into lines by the line rules. The block runs at 800 MHz on ASAP7, is built
flat as one level, and holds about 50,000 cells and twelve SRAM macros (ten `fakeram7_64x256`,
two `fakeram_256x128`). The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the plan's review findings in `doc/design_review.rst`, and the views handed
to chip integration in `doc/integration.rst`.

![placed and routed block](runs/layout.png)

## Status

The RTL is frozen at commit b13866f (`QUEUE_DEPTH` 35): from here an RTL change needs a reason from
a report, a review or a failing test, written in its commit. The synthesized netlist has 50,885 cells
(7,606 um2 of cell area by the Liberty views) and twelve macros, and the outline that 50% utilization
at 1.5 to 1 gives is a core of 279.504 x 185.760 um in a die of 283.824 x 190.080 um.

The block is **not signed off**. The figures below come from one whole sign-off run (`signoff-01`) on
the layout built from a clean checkout of commit aa83a22, whose RTL and flow are those of b13866f; its
record is `runs/signoff-01.rst`. What is open, each with its figure, is in `signoff/pending`:

- In `signoff-01` two bench runs (`test=fill_rules`, `test=protocol_models`) failed, because the
  reference model still wrote the new chain under allocation rule 3, where the design and the
  specification write none, and with them failing coverage and mutants could not run. Commit c711a15
  corrected the model and every run now passes. On that bench coverage meets its 90% bar and the
  mutants' control draw passes, but the general draw catches 25 of 30 mutants against 26 (five
  survivors need sharper tests); gate simulation has not been run again on it.
- Setup margin after clock tree synthesis is +5.9 ps against the specification's 60 ps, on `pred_addr`
  into the data macros' address pins. The margins after placement (+101.5 ps), global routing
  (+35.7 ps) and at sign-off are met.
- Per-layer R and C used before routing miss the 5% correlation with extraction (M2 resistance by
  56%), and slack after global routing differs from extracted slack by up to 68.6 ps on the 500 worst
  endpoints (30 ps allowed). The pre-route RC is still the platform's stock set.
- Utilization after placement (52.5%) and at the end (53.5%) lies outside the project's 2-point window
  around the 50% starting figure.

Not yet done: `make signoff` has run every step but the sign-off command itself, on commit 3b64ca9
(RTL of commit 8cdb4ea). Its layout reached GDS with no router violations, and `make handoff` wrote
every view and read each one back, but the layout checks failed on the open items above, and
`reset-x` and `scan-shift` no longer compile, because their testbenches do not connect the port
`inv_all` that commit 00ddcc7 added. The whole run with the sign-off command is still to come. The IR
figure feeds each rail over all of its M9 straps, because the core's bump sites are not known yet, so
the drop at the real feed points is not measured.

Closed: the trial netlist at full size through placement, the protocol models, the whole RTL and its
bench, the constraints by mode, scan (16 chains), the clock tree, routing and the GDS with a whole
sign-off run in both modes. `make ci` passed on a clean checkout of aa83a22 with an empty HOME in
11 minutes, and again on commit 32d0165 in 14 minutes.

## Targets and measured results

Every figure that rests on the macros' typical-only Liberty views (the macro paths and their derate) is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 800 MHz, setup slack >= 0 | +44.8 ps setup, +6.8 ps hold (sign-off slack, every mode and corner) | signoff-01 |
| Control clock, scan shift | 400 MHz, 100 MHz | met in both modes | signoff-01 |
| Setup margin by stage | 100 / 60 / 30 / 0 ps | +101.5 / **+5.9** / +35.7 / +42.3 ps | b13 (flow reports), signoff-01 |
| Sustained hit throughput | at least 6.0 micro-ops a cycle | 6.000 (`FIGURE hit_uops_per_cycle`) | signoff-01 bench, test=workload |
| Fetch address to first micro-op | at most 6 cycles | 6, on a request behind a three-line window | signoff-01 bench, test=workload |
| Size | about 50,000 instances | 50,885 cells synthesized at depth 35, 69,981 after layout | signoff-01 size, b13 |
| Outline | rectangle 1.5 to 1, 50% starting utilization | core 279.504 x 185.760 um at 50.03% | b13 floorplan |
| Power, workload run at SS | not limited | 74.2 mW, 67.5 mW of it in the macros (estimate: typical-only macro views plus the specified 3 and 5 mW each) | signoff-01 power |
| Static IR drop at SS | 2% per rail (12.6 mV) | 0.84% VDD, 0.89% VSS (fed over every M9 strap) | signoff-01 ir |
| SLVT share | at most 28% of instances | 0.51% | own check slvt-share on b13 |
| Routing layers | signals M1 to M7, power M8 and M9 | met; 0 router violations, DRC and LVS pass | signoff-01 |
| Scan | 16 chains | 16 chains of 540 or 541 flip-flops, shift simulated through every chain | own check scan-shift |
| Pre-route RC against extraction | within 5% per layer | **missed**: M2 resistance +55.6% | own check rc-correlation |
| Global-route slack against extracted | within 30 ps, 500 worst endpoints | **missed**: up to 68.6 ps | own check slack-correlation |

## Building and testing

The test command, which continuous integration runs on a clean checkout:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesizes the RTL, takes the
netlist through floorplan, scan insertion, placement and placement repair, proves the placed
netlist equal to the RTL, holds the placement to the floorplan and scan targets
(`scripts/check_targets.tcl`), and runs the sign-off command's early checks on the placed DEF.

Other targets:

| Target | What it does |
|---|---|
| `make tech` | technology set-up from the installed kit: corner Liberty lists, cell lists and wire RC (`flow/tech/`) |
| `make synth` | synthesis at `QUEUE_DEPTH` (35) to `build/synth/uop_cache.v` |
| `make bench` | the twelve bench runs in the two-state simulator |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make model` | the two Murphi models of the fill, invalidation and lookup protocol (needs Debian's `rumur`; outside CI) |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the layout flow by stage, each restarting from the stage before it |
| `make equiv`, `make equiv-placed` | equivalence of the synthesized or placed netlist with the RTL |
| `make handoff` | the views for chip integration in `build/handoff` (GDS, LEF abstract, Liberty model and SPEF at SS, TT and FF, netlist, SDC of both modes), each read back (`doc/integration.rst`) |
| `make handoff-check-bad` | each hand-off check on a copy with one broken view, passing only where the check fails |
| `signoff run signoff/uop_cache.toml` | the whole sign-off on the routed GDS in `build/flow/final` |
| `make signoff` | from a clean checkout: `make tech synth layout handoff`, the whole sign-off (`-j 12`, into `build/signoff/uop_cache`), `make layout-checks`, `make reset-x` and `make scan-shift`; every step runs, and the target fails unless all pass and the sign-off command gives SIGNOFF PASS |

Tools needed: the sign-off command `signoff` (the project's sign-off, configured in `signoff/`),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, KLayout, Verilator and the
team's synthesis, layout, simulation and equivalence tools. Which tool runs each step, with its
version, is in `tools/README.rst`. `build/` is the work folder; nothing in it is committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model for the bench, behavioural macro models, a clock gate cell model for the project's own simulations, the Murphi models |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up, flow settings and layout scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items (`signoff/pending`) |
| `runs/` | run table and records |
| `tools/` | everything that names the team's four tools |
| `tests/cases/` | bad inputs on which each own check was seen to fail |

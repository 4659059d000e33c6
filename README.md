# Zarzis-TRK

Zarzis-TRK is the snapshot tracking engine of a GNSS asset-tracker receiver. It replays a stored snapshot of four
2 ms blocks for each tracked satellite, wipes off code and carrier, compresses each block to 64 samples, transforms
them with a 64-point zoom FFT, estimates the peak's frequency and phase and adds the four blocks coherently. It is
hardened flat as the block `trk` on IHP SG13G2 at 117.6 MHz (115 x 1.023 MHz, 8.500 ns) with six 512x32 SRAMs and
six channels.

![Routed layout of release 1.1.1 (run full-20), without fill](runs/final_layout_1_1_1.png)

## Targets and results

Release 1.1.1 is signed off. It is release 1.1's design laid out again with every register of the block on the clock
tree, the skew counted over every sink, and the core clock constrained at 8.500 ns. Its run full-20, a complete
`make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit e5d1b5d with an empty build folder, ended
**SIGNOFF PASS** (29 checks passed) with every own check, its bad case and the views passing, and
`signoff run signoff/trk.toml --release` on its build (run rel-20) ended SIGNOFF PASS as well, with 30 checks passed
and the record's 17 of 17 items. The release 1.1.1 column below is from those runs at commit e5d1b5d. Later commits
add the shift-mode clock report (`make clock-shift-report`, whose figures below were read on full-20's database) and
change documents and run records. The runs are recorded in `runs/release_1_1_1.rst`.

Release 1.1 (commit ecb8544, runs full-18 and full-19) and release 1.0 (commit d7b303b, runs full-11 and rel-11) stay
buildable from their commits. Release 1.1 missed the skew cap over every sink, as the table shows, and was timed at
8.503 ns. Release 1.2's ECO is not part of this build (section Release 1.2 below).

| Target | Specification | Release 1.0 (full-11) | Release 1.1 (full-18 and full-19) | Release 1.1.1 (full-20) |
|---|---|---|---|---|
| Core clock, setup at slow | 8.500 ns (117.6 MHz, 115 x 1.023 MHz) | +0.122 ns at 8.503 ns | +0.185 ns at 8.503 ns | +0.128 ns |
| Placed timing within 5% of the period | WNS -0.43 ns or better | +0.01 ns | +0.02 ns | +0.04 ns (flow report after detailed placement) |
| Hold, func | met at every corner | +0.022 ns at fast | +0.029 ns at fast | +0.030 ns at fast |
| Hold and removal, shift | met at every corner | +0.013 ns and +0.093 ns at fast | +0.029 ns and +0.087 ns at fast | +0.030 ns and +0.113 ns at fast |
| Phase loop slack | reported at both corners | +1.015 ns setup at slow, +0.338 ns hold at fast | +0.994 ns setup at slow, +0.323 ns hold at fast | +0.869 ns setup at slow, +0.318 ns hold at fast |
| Clock insertion and skew over every sink, func (`make check-clock`) | 2.7 ns and 0.6 ns caps | 2.182 ns and 0.411 ns at slow | 2.288 ns and **1.947 ns at slow, 0.878 ns at fast: skew cap missed** (the check of release 1.1 left the port branch out and reported 0.365 ns and 0.150 ns) | 2.273 ns and 0.316 ns at slow, 1.072 ns and 0.179 ns at fast |
| Clock insertion and skew over every sink, shift (`make clock-shift-report`) | not capped in this reading (open item below) | not measured | not measured | 2.694 ns and 0.737 ns at slow, 1.216 ns and 0.323 ns at fast |
| Power, sign-off workload | 22.5 mW at most since release 1.1 | 34.87 mW | 18.10 mW | 19.01 mW |
| Clock network power | 12.0 mW at most since release 1.1 | 24.65 mW | 7.98 mW | 8.76 mW |
| Placed cells | about 31,000; 37,500 at most since release 1.1 | 42,358 | 36,274 | 36,409 |
| Cell area | 620,000 um2 at most since release 1.1 | 693,607 um2 | 600,862 um2 | 604,453 um2 |
| Snapshot throughput, six channels (built), from two `clk` cycles before `s_axis_tready` rises to the edge at which `done` rises | under 34,000 cycles | 25,165 cycles | 25,165 cycles | 25,165 cycles |
| Snapshot throughput, eight channels, counted the same way | under 34,000 cycles | 33,357 cycles (`make bench-eight`, commit 07a00ae) | not run again (the RTL is unchanged) | not run again (the RTL is unchanged) |
| Outline, pins and layers | 1.3:1, west-edge pins, nothing on TopMetal2 | die 1,528.32 x 1,175.58 um | the same die, pins and supply straps | the same die, pins and supply straps; `make check-floorplan` and `make check-gds` pass |
| DRC, LVS, antennas, routing | clean | clean | clean | clean (SRAMs as black boxes, density not checked) |
| Scan | eight chains within 10% | 4,397 flops in 8 chains of 549 to 550 | the same; shift simulation passes | the same; shift simulation passes |
| Static IR drop | 3% per rail | 0.05% | 0.061% | 0.033% |
| Electrical (slew, load, fanout) | the kit's and the SDC's limits | met | met | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin map | built; `make check-views` passes | built; `make check-views` passes | built; `make check-views` passes |

## Release 1.1.1

Release 1.1.1 keeps release 1.1's RTL, outline, pin map, clock gating and recovery, and changes the clock structure
and the constraints (`doc/specification.rst`, section 9, and `doc/design_review.rst`, section 4):

- The port branch of release 1.1 is gone. The stream inputs' 50 first registers and the clock mux's `clk` input hang
  on the register tree like every other sink, the stream registers still at their pins, and their input hold is met
  with delay cells, which the tree stage puts on every input path short of hold (760 `hold_mend` cells in all, run
  full-20).
- `make check-clock` counts every flop, latch and SRAM clock pin that `clk` reaches in func mode, and fails above
  0.6 ns at either corner. Its bad cases are an SRAM clocked from the root and a stream register hung on a branch at
  the pin (`tests/cases/clock_port_branch.tcl`), which the check of release 1.1 passed (0.382 ns at the tree stage of
  full-20) and this one refuses (2.397 ns).
- `clk` is 8.500 ns in the functional SDC, its one-period bounds, synthesis and the budgets, as the locked limits
  give. The hand-off SDC and timing models follow from it.

Open in release 1.1.1:

| Item | Figure | Reason |
|---|---|---|
| Shift-mode skew over every `clk` sink above 0.6 ns | 0.737 ns at slow, 0.323 ns at fast; insertion 2.694 ns at slow (`make clock-shift-report` on full-20); sign-off reports the same case as its `clock_skew_ns` (0.716 ns) | in shift mode the 89 flops of the configuration domain are clocked through the clock mux, which hangs on a leaf of the tree, and their own tree (2.278 to 2.694 ns at slow); the caps are held in func mode, where `clk` is the 117.6 MHz core clock, and shift-mode timing is signed off at every sink; taking the mux input from a level above the leaves would bring that domain into the window (design review R26) |
| Stream input setup margin | +0.186 ns at slow against +0.428 ns in release 1.1 | the handshake registers stand at their pins and their next-state logic about 1 mm away in the core, so `s_axis_tvalid` to `u_stream_in.next_channel[0]` crosses the core and back; the flow's global-route estimate left such paths 1.24 ns short at sign-off's extraction, and the ECO stage sized eight cells to +0.117 ns |
| Repair margins not lowered | slew and load 40%, setup 0.5 ns | with the kit's layer RC, sign-off's slew and load exceed the global-route estimate by up to 2.9 and 3.0 times on single nets (run full-11), and a layer RC fitted to sign-off (`make layer-rc`) still asks for 45%, 47% and 0.63 ns; the flow does not read the fitted file yet (`runs/recovery.rst`, section 4) |
| Largest buffer at the gated trees' roots | 277 sg13g2_buf_16 below the gates (`make clock-levels` on full-20), about 12,600 um2 | the tree builder sizes them as inner buffers; sized down, they left a stitcher path 0.24 ns short of setup at the tree stage (`runs/recovery.rst`, section 1) |
| Power recovery saves area, not power | 614 cells resized and 2,050 um2 less at the tree stage (trial K3 in `runs/recovery.rst`), power within the estimate's resolution | combinational logic takes about 1.3 mW of the block's power |
| RTL assertions not gated by reset | 20 assertion messages before the resets act in the four-state power-up simulation, none after (`make xprop`) | the gated RTL's layout (run full-5) had a pin that the router left open, cause not found |
| Control mutants 91 and 96 survive the design's own bench | 18 of 20 caught by the design's own bench at the release bars (run rel-20), as in releases 1.0 and 1.1 | 91 changes only sample-memory reads, which the extra bench catches at the macro pins; 96 cannot change an output, since the back end is busy 576 cycles a block and blocks arrive at least 1,024 cycles apart |
| Butterfly saturation branch not covered | 280 of 281 branches | compressor data cannot reach it |
| RTL comparison points on random cycles | 7 of 14,298 (`u_estimator.square_low`) rest on 20,000 random cycles | the check's proof did not decide them |
| Cell count over the estimate | 36,409 placed cells against about 31,000 (run full-20) | flops (4,398), the clock tree with its gates, hold and delay cells (1,268), repair buffers and tie cells come on top of 24,560 logic cells (`make count-cells`) |
| Timing models with one clock-to-output value per arc | optimistic by up to 0.34 ns (hold at slow) and 0.15 ns (setup at fast) (run full-20) | a model per corner holds one value; integration notes, section 9.2 |
| No Metal5 straps over the standard cells | 0.033% IR drop without them (run full-20) | left out of the grid (specification, section 8.4) |
| New cells of the ECO stage timed on estimated wires | in full-20 two buffers for load, 11 hold buffers and 31 delay cells for shift-mode hold | a net that the ECO stage creates has no sign-off parasitics until the sign-off run extracts it, so the stage takes load buffers from sg13g2_buf_4 up and adds no buffer for setup |
| Density, and the SRAMs' inside at DRC and LVS | not checked | no fill is inserted; the SRAMs are the kit's macros, read as black boxes |

## Release 1.2

Release 1.2 adds the read-only register ERROR_POSITION at 0x005 (`doc/interface.rst`, section 3.3) as a functional
ECO on release 1.1's routed layout (`doc/specification.rst`, section 12, and `runs/release_1_2.rst`). Its patches and
scripts (`eco/`, `signoff/trk_eco.toml`) run at commit b3d7511, where the Makefile includes them and `make signoff`
builds release 1.1 and then the ECO. There, run r12-4 on a copy of full-19's database ended SIGNOFF PASS for
`trk_eco`, and its release run from a fresh clone was not made. They are outside this build and continuous
integration, since release 1.1.1's layout does not carry the change, and `signoff/trk_eco.toml` still describes
release 1.1's layout (its timing offsets name the port branch's registers).

## Release 1.1

Release 1.1 (commit ecb8544) keeps the function, the clock, the outline and the pin map of release 1.0 and recovers
power and area (`runs/recovery.rst`, `runs/release_1_1.rst`):

- The clock gates do the gating. Each gate of the RTL drives a tree of its own, copied once for each region of at
  most 32 flops and 250 um, so that the clock stops below a closed gate. Leaf buffers are sized by load, the tree
  builder's dummy loads are gone, and the register tree starts behind delay buffers that match the gated trees' mean
  arrival. The trunk and the tree's upper levels keep the largest buffer and are routed with double spacing.
- Tie cells are shared: each drives at most eight loads, grouped within 30 um and held to 100 um by
  `make check-ties`.
- The stream inputs' first registers, and the clock mux's test input, hung on a port branch at the `clk` pin, so
  that input hold needed few delay cells, and its clock check left them out of the skew. The 18 stream handshake
  registers stand at their pins.
- The tree stage recovers power on cells with slack to spare and then restores the setup margin.
- The ECO stage also repairs slew and load on sign-off's parasitics. It leaves alone nets that only their antenna
  diodes take over the fanout limit, adds buffers from sg13g2_buf_4 up and repairs setup by sizing alone, since a
  net that it creates has no sign-off parasitics (run eco-16 failed sign-off on such a net).

## Release 1.0

Release 1.0 is commit d7b303b, signed off by runs full-11 and rel-11 (SIGNOFF PASS in both, `runs/release.rst`) at
34.87 mW, 42,358 placed cells and 693,607 um2. It stays buildable from that commit with
`make signoff SIGNOFF_ARGS=--record`, which rebuilds its layout byte for byte.

## Hand-off views

`make views` builds the views from the signed-off database into `build/views/`, and `make signoff` builds them after
the sign-off run. `make check-views` holds them to the database and to flat timing of the routed block. The
integration notes (`doc/integration.rst`) describe the block for the chip.

| View | Files |
|---|---|
| Layout | `trk.gds`, with the six SRAMs merged and nothing on TopMetal2 |
| Abstract | `trk.lef`, with antenna areas on every signal pin and the supply straps as pins |
| Timing models | `trk_slow_1p08V_125C.lib`, `trk_fast_1p32V_m40C.lib`, func mode, the block's OCV included |
| Netlists | `trk.v`, and `trk_pwr.v` with supply pins |
| Parasitics | `trk_slow_1p08V_125C.spef`, `trk_fast_1p32V_m40C.spef`, from the sign-off extraction |
| Constraints | `trk_func.sdc`, `trk_shift.sdc`, and `trk_func_model.sdc` from which the models were written |
| Pin map | `trk_pins.csv` |

## RTL freeze

The RTL is frozen at commit 38adc90, and `rtl/` holds exactly that text. Commit 7059a59 gated the RTL assertions by
their domain's reset, and commit 5c53b3c took that change back out, because its netlist's layout had a pin that the
router left open (run full-5, see `runs/fourth_signoff.rst`). A later change to the RTL needs a reason from a
sign-off or flow report, a design review finding or a failing test, and its commit names that reason.

## State

Closed:
- Specification, interface document, design review table and integration notes (`doc/`).
- Bit-exact Python reference model with its tests, and the generated snapshot cases (`model/`, `tests/cases/`).
- Full-size RTL of every unit (`rtl/`), frozen, passing all twelve runs of the self-checking testbench (`tb/`).
  Coverage and mutants run in continuous integration: 100% of lines and 280 of 281 branches, 30 of 30 mutants over
  all modules and 19 of 20 in control logic. An extra bench counts the sample-memory reads at the macro pins (the
  specification, section 5) and catches the FFT read-request mutant; without it, as a release counts, 18 of 20.
- Eight-channel throughput on the frozen RTL (`make bench-eight`).
- Four-state power-up simulation in Icarus (`make xprop`), which fails when a reset is withheld (`make xprop-bad`).
- Constraints for the `func` and `shift` modes, and the ORFS flow from synthesis to GDS with the planned macro, pin,
  grid and clock layout on the 1.3:1 die, scan stitching by location, and a scripted ECO stage that repairs slew,
  load and timing and mends shift-mode input hold on the parasitics that sign-off extracts.
- The project's own checks (floorplan with the die's ratio, scan chains, scan shift simulation, clock insertion and
  skew over every sink, TopMetal2 in the GDS, register file and phase loop, shared tie cells, cells by kind, SRAM paths, port hold,
  views), each with a bad case that it must fail.
- Reports for power and area work: the clock network by level (`make clock-levels`), typical-corner power at any
  stage with a sign-off run's workload (`make power-estimate`), the repair margins against sign-off
  (`make repair-margins`) and a layer RC fitted to sign-off's extraction (`make layer-rc`).
- Hand-off views and their check (`make views`, `make check-views`).
- `make signoff SIGNOFF_ARGS=--record` from a fresh clone reaches GDS, SIGNOFF PASS in both modes at every corner,
  every own check and the views (runs full-10, full-11, full-18, full-19 and full-20).
- Release 1.0: `signoff run --release` on the build of full-11 ended SIGNOFF PASS (run rel-11, `runs/release.rst`).
- Release 1.1: the clock gates gate their own trees, tie cells are shared, the tree stage recovers power and the ECO
  stage repairs slew and load on sign-off's parasitics. Runs full-18, rel-18, full-19 and rel-19 ended SIGNOFF PASS
  (`runs/release_1_1.rst`, `runs/recovery.rst`), but its port branch took the skew over every sink to 1.947 ns.
- Release 1.1.1: every register on the tree, the skew counted over every sink, the core clock at 8.500 ns. Runs
  full-20 and rel-20 ended SIGNOFF PASS with every own check and the views (`runs/release_1_1_1.rst`).
  `signoff/pending` is empty.

Open:
- The shift-mode skew over every `clk` sink is 0.737 ns at slow, with the configuration domain behind the clock mux
  (table of release 1.1.1 above).
- Release 1.2's ECO runs at commit b3d7511 on release 1.1's layout, and its release run from a fresh clone was not
  made, so release 1.2 is not signed off.
- The RTL assertions are not gated by reset, so a simulation that starts from random flop values prints them in the
  first cycles before the engine reset acts. The gated RTL (commit 7059a59) passed its own random-start and
  planted-violation bench, but Yosys maps its netlist differently, and that layout (run full-5) had one pin that the
  detailed router left open, also when the net was routed again, with no router violation reported. The cause was
  not found.
- One control mutant survives: it forces the dispatcher's back-end idle test true, which never matters because the
  back end is busy for 576 cycles of each block and blocks arrive at least 1,024 cycles apart (measured over all
  twelve bench runs). At a release only the main bench counts, and the FFT read-request mutant survives there too.
- The uncovered branch is the saturation arm of the butterfly's twiddle product, which compressor data cannot reach.
- The RTL comparison proves all but seven compare points (`u_estimator.square_low`), which rest on 20,000 random
  cycles.
- The placed cell count exceeds the 31,000 estimate (36,409 cells in run full-20; the 42,026 of run full-4 are
  counted by kind in `runs/channel_count.rst`).
- The repair margins stay at 40% of the slew and load limits and 0.5 ns of setup: measured against sign-off, the
  flow's estimate leaves no room to lower them, and the layer RC fitted to sign-off is not yet read by the flow
  (`runs/recovery.rst`, section 4).
- The roots of the gated trees keep the largest buffer (277 sg13g2_buf_16), since smaller ones left a stitcher path
  short of setup at the tree stage. The power recovery of the tree stage saves area (about 2,000 um2) but no
  measurable power.
- Each clock-to-output arc of the timing models holds one value, so hold through the outputs at the slow corner and
  setup through the outputs at the fast corner are optimistic at the chip (integration notes, section 9.2).
- Metal5 straps over the standard cells were left out of the grid (see the specification, section 8.4).

## Use

The project needs these installed tools: the `signoff` command, which is the project's sign-off, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, the IHP SG13G2 kit
(`$PDK_ROOT`), and Python 3 with NumPy and pytest.

| Command | Does |
|---|---|
| `make test` | The test command of continuous integration: model tests, the four-state bench, bench, coverage and mutants, flow through global placement, floorplan and scan checks and `signoff run --early` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with coverage and mutants |
| `make xprop` | the four-state power-up simulation |
| `make bench-eight` | the workload on a copy of the RTL at eight channels; fails at 34,000 cycles |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make place` | Synthesis through detailed placement in `build/flow/` |
| `make finish` | Through routing to `6_final.gds` |
| `make eco` | Extracts the routed layout with `signoff`, repairs slew, load and timing and mends shift-mode hold on that SPEF, groups the tie cells again, and writes the final report and GDS again |
| `make signoff` | Rebuilds everything through the ECO stage, runs every own check, the full `signoff run`, the SRAM and port reports and the views; fails if any fails. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make views` | The hand-off views from the signed-off database, and `make check-views` their check |
| `make count-cells` | The final layout's cells by kind |
| `make clock-shift-report` | Insertion and skew of every `clk` sink in shift mode, without the caps, which bind func mode (`make check-clock`) |
| `make check-ties` | Every tie cell's fanout and distance to its loads |
| `make clock-levels` | The clock network by level, of the stage that `CHECK_ODB` names |
| `make power-estimate` | Typical-corner power of a stage with a sign-off run's workload activity |
| `make repair-margins` | How far sign-off's slew, load and setup differ from the flow's estimates |
| `make layer-rc` | A layer RC fitted to sign-off's extraction of a routed layout (`flow/layer_rc.tcl`) |
| `make port-budget` | The worst slack at the pins by interface, from the sign-off run's endpoint slacks |
| `make supply-study` | The drop with the block fed from chip straps at several pitches |
| `make outline` | Sizes the outline from a new synthesis into `flow/outline.mk` |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

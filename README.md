# Zarzis-TRK

Zarzis-TRK is the snapshot tracking engine of a GNSS asset-tracker receiver. It replays a stored snapshot of four
2 ms blocks for each tracked satellite, wipes off code and carrier, compresses each block to 64 samples, transforms
them with a 64-point zoom FFT, estimates the peak's frequency and phase and adds the four blocks coherently. It is
hardened flat as the block `trk` on IHP SG13G2 at 117.6 MHz with six 512x32 SRAMs and six channels.

![Routed layout of release 1.1 (run full-18), without fill](runs/final_layout_1_1.png)

## Targets and results

Release 1.2 adds the read-only register ERROR_POSITION as an ECO on release 1.1's layout. Its ECO passed sign-off:
run r12-4, on a copy of release 1.1's final database from run full-19 in a development build folder, ended
**SIGNOFF PASS** for `signoff/trk_eco.toml` (31 checks passed, record 17 of 17), and every own check, the views,
`make check-views` and the LEF footprint comparison passed on its layout. The earlier ECO run r12-2 also passed, at
the release bars too (run rel-r12-2), with less setup margin. The release run, `make signoff SIGNOFF_ARGS=--record` from
a fresh clone followed by `signoff run signoff/trk_eco.toml --release`, has not been made yet, so release 1.2 is not
signed off. The release 1.2 column below is from run r12-4 with the scripts of commit 2450b00.

Release 1.1 is signed off. Its run full-19, a complete `make signoff SIGNOFF_ARGS=--record` from a fresh clone of
commit ecb8544 with an empty build folder, ended **SIGNOFF PASS** with every own check and the views passing, and
`signoff run --release` on its build (run rel-19) ended SIGNOFF PASS as well, with 30 checks passed and the record's
17 of 17 items. full-19 rebuilt the layout of the first release run, full-18 (a fresh clone of commit cc84cbb,
fast-forwarded during its ECO stage to commit 46803c2, which only emptied `signoff/pending`), byte for byte, and
every figure of the sign-off report is equal in both but the bench's simulation time. The figures below are from
those runs, at commits 46803c2 and ecb8544; later commits change only documents and run records.
Release 1.0 (commit d7b303b, runs full-11 and rel-11) stays buildable. The runs are recorded in
`runs/release_1_1.rst` and `runs/recovery.rst`, and release 1.0 in `runs/release.rst`.

| Target | Specification | Release 1.0 (full-11) | Release 1.1 (full-18 and full-19) | Release 1.2 ECO (r12-4, not the release run) |
|---|---|---|---|---|
| Core clock, setup at slow | 8.503 ns (117.6 MHz) | +0.122 ns | +0.185 ns | +0.118 ns (open item below) |
| Placed timing within 5% of the period | WNS -0.43 ns or better | +0.01 ns | +0.02 ns (flow report after detailed placement) | not run (the ECO starts from the routed layout) |
| Hold, func | met at every corner | +0.022 ns at fast | +0.029 ns at fast | +0.029 ns at fast |
| Hold and removal, shift | met at every corner | +0.013 ns and +0.093 ns at fast | +0.029 ns and +0.087 ns at fast | +0.029 ns and +0.080 ns at fast |
| Phase loop slack | reported at both corners | +1.015 ns setup at slow, +0.338 ns hold at fast | +0.994 ns setup at slow, +0.323 ns hold at fast | +0.983 ns setup at slow, +0.323 ns hold at fast |
| Clock insertion and skew | 2.7 ns and 0.6 ns caps | 2.182 ns and 0.411 ns at slow | 2.288 ns and 0.365 ns at slow, 1.031 ns and 0.150 ns at fast (port branch 0.341 to 0.383 ns at slow, not in the skew) | 2.287 ns and 0.365 ns at slow, 1.029 ns and 0.150 ns at fast |
| Power, sign-off workload | 22.5 mW at most for release 1.1 | 34.87 mW | 18.10 mW | 18.12 mW |
| Clock network power | 12.0 mW at most for release 1.1 | 24.65 mW | 7.98 mW | 7.99 mW |
| Placed cells | about 31,000; 37,500 at most for release 1.1 | 42,358 | 36,274 | 36,384 |
| Cell area | 620,000 um2 at most for release 1.1 | 693,607 um2 | 600,862 um2 | 602,938 um2 |
| ECO counts (frozen check, at most twice the estimate) | release 1.2 only | . | . | 95 cells added (at most 250), 0 removed, 0 resized, 0 moved, 372 nets rerouted (at most 560) |
| Snapshot throughput, six channels (built), from two `clk` cycles before `s_axis_tready` rises to the edge at which `done` rises | under 34,000 cycles | 25,165 cycles | 25,165 cycles | 25,165 cycles |
| Snapshot throughput, eight channels, counted the same way | under 34,000 cycles | 33,357 cycles (`make bench-eight`, commit 07a00ae) | not run again (the RTL is unchanged) | not run (frozen RTL unchanged) |
| Outline, pins and layers | 1.3:1, west-edge pins, nothing on TopMetal2 | die 1,528.32 x 1,175.58 um | the same die, pins and supply straps; `make check-floorplan` and `make check-gds` pass | the same LEF footprint and pin map (`make check-footprint`) |
| DRC, LVS, antennas, routing | clean | clean | clean (SRAMs as black boxes, density not checked) | clean |
| Scan | eight chains within 10% | 4,397 flops in 8 chains of 549 to 550 | the same; shift simulation passes | 4,412 flops in 8 chains of 549 to 565; shift simulation passes |
| Static IR drop | 3% per rail | 0.05% | 0.061% | 0.061% |
| Electrical (slew, load, fanout) | the kit's and the SDC's limits | met | met | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin map | built; `make check-views` passes | built; `make check-views` passes | built in `build/eco/views`; `make check-views` passes |

## Release 1.2

Release 1.2 adds ERROR_POSITION at 0x005, the beat index and channel of the beat that a run refused as a stream
error (`doc/interface.rst`, section 3.3). The frozen RTL, constraints and flow still rebuild release 1.1. The change
is made as an ECO (`doc/specification.rst`, section 12, and `runs/release_1_2.rst`):

- `eco/rtl.patch` and `eco/bench.patch` are applied to a copy by `make eco-source`, and `make eco-bench` and
  `make eco-xprop` run the patched bench and the four-state bench on the patched RTL.
- `make eco-compare` compares the patched synthesis with release 1.1's cone by cone and finds the 16 changed
  register inputs and the new flops and clock gate. The netlist stage changes exactly those, from the added logic
  mapped on its own, and places the new cells in the fill of release 1.1's database without moving a cell.
- The new register has its own clock gate on a gate-level leaf of the tree, a gated tree of three buffers, and is
  stitched into scan chain 1. A release 1.1 net whose new loads stand far from its driver feeds them through a
  buffer beside the driver. Only the changed nets are routed, and the repair stage adds delay cells where sign-off's
  parasitics show a miss (two rst_n removal paths in shift mode).
- `signoff/trk_eco.toml` signs it off with the locked limits, a frozen table against release 1.1's database, the
  ECO's own targets and release 1.1's power, cell and area targets as goals. `make signoff` signs off release 1.1
  and then the ECO, with every own check and the views of both.

Open in release 1.2:

| Item | Figure | Reason |
|---|---|---|
| Release run not made | r12-4 ended SIGNOFF PASS on a copy of full-19's database | the fresh-clone run of `make signoff` and the `--release` run take about four hours together |
| Setup margin below release 1.1's | +0.118 ns at slow against +0.185 ns, on the code generator's path from g1_address[1] to code_bits[1] | that release 1.1 path was not changed by the ECO, and it moves with the wires that the detailed router moved beside the ECO's nets; the register read path, which the decode's tap took to +0.039 ns in r12-2, is at +0.256 ns with the tap buffers (+0.326 ns in release 1.1) (`runs/release_1_2.rst`, sections 4 and 5) |
| Netlist comparison partly by simulation | 1,912 of 13,622 register, macro and port inputs restructured by synthesis compare equal over 262,144 random patterns, not by proof | a SAT proof of those cones did not finish within 20 minutes; sign-off's `equiv` proves the ECO's netlist against the patched synthesis |

## Release 1.1

Release 1.1 keeps the function, the clock, the outline and the pin map of release 1.0 and recovers power and area
(`runs/recovery.rst`):

- The clock gates do the gating. Each gate of the RTL drives a tree of its own, copied once for each region of at
  most 32 flops and 250 um, so that the clock stops below a closed gate. Leaf buffers are sized by load, the tree
  builder's dummy loads are gone, and the register tree starts behind delay buffers that match the gated trees' mean
  arrival. The trunk and the tree's upper levels keep the largest buffer and are routed with double spacing.
- Tie cells are shared: each drives at most eight loads, grouped within 30 um and held to 100 um by
  `make check-ties`.
- The stream inputs' first registers, and the clock mux's test input, hang on a port branch at the `clk` pin, so
  that input hold needs few delay cells. The 18 stream handshake registers now stand at their pins.
- The tree stage recovers power on cells with slack to spare and then restores the setup margin.
- The ECO stage also repairs slew and load on sign-off's parasitics. It leaves alone nets that only their antenna
  diodes take over the fanout limit, adds buffers from sg13g2_buf_4 up and repairs setup by sizing alone, since a
  net that it creates has no sign-off parasitics (run eco-16 failed sign-off on such a net).

Open in release 1.1:

| Item | Figure | Reason |
|---|---|---|
| Repair margins not lowered | slew and load 40%, setup 0.5 ns, as in release 1.0 | with the kit's layer RC, sign-off's slew and load exceed the global-route estimate by up to 2.9 and 3.0 times on single nets (run full-11), and a layer RC fitted to sign-off (`make layer-rc`) still asks for 45%, 47% and 0.63 ns; the flow does not read the fitted file yet (`runs/recovery.rst`, section 4) |
| Largest buffer at the gated trees' roots | 272 sg13g2_buf_16 below the gates, about 12,300 um2 | the tree builder sizes them as inner buffers; sized down, they left a stitcher path 0.24 ns short of setup at the tree stage (`runs/recovery.rst`, section 1) |
| Power recovery saves area, not power | 614 cells resized and 2,050 um2 less at the tree stage (trial K3 in `runs/recovery.rst`), power within the estimate's resolution | combinational logic takes about 1.2 mW of the block's power |
| RTL assertions not gated by reset | 20 assertion messages before the resets act in the four-state power-up simulation, none after (`make xprop`) | the gated RTL's layout (run full-5) had a pin that the router left open, cause not found |
| Control mutants 91 and 96 survive the design's own bench | 18 of 20 caught by the design's own bench at the release bars (runs rel-18 and rel-19), as at release 1.0 (run rel-11) | 91 changes only sample-memory reads, which the extra bench catches at the macro pins; 96 cannot change an output, since the back end is busy 576 cycles a block and blocks arrive at least 1,024 cycles apart |
| Butterfly saturation branch not covered | 280 of 281 branches | compressor data cannot reach it |
| RTL comparison points on random cycles | 7 of 14,298 (`u_estimator.square_low`) rest on 20,000 random cycles | the check's proof did not decide them |
| Cell count over the estimate | 36,274 placed cells against about 31,000 (run full-18) | flops (4,398), the clock tree with its gates, hold and delay cells, repair buffers and tie cells come on top of 24,560 logic cells (`make count-cells`) |
| Timing models with one clock-to-output value per arc | optimistic by up to 0.34 ns (hold at slow) and 0.13 ns (setup at fast) (run full-18) | a model per corner holds one value; integration notes, section 9.2 |
| No Metal5 straps over the standard cells | 0.061% IR drop without them (run full-18) | left out of the grid (specification, section 8.4) |
| New cells of the ECO stage timed on estimated wires | in full-18 two sg13g2_buf_8 for load, 28 hold buffers and 43 delay cells for shift-mode hold | a net that the ECO stage creates has no sign-off parasitics until the sign-off run extracts it, so the stage takes load buffers from sg13g2_buf_4 up and adds no buffer for setup |
| Density, and the SRAMs' inside at DRC and LVS | not checked | no fill is inserted; the SRAMs are the kit's macros, read as black boxes |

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
  skew, TopMetal2 in the GDS, register file and phase loop, shared tie cells, cells by kind, SRAM paths, port hold,
  views), each with a bad case that it must fail.
- Reports for power and area work: the clock network by level (`make clock-levels`), typical-corner power at any
  stage with a sign-off run's workload (`make power-estimate`), the repair margins against sign-off
  (`make repair-margins`) and a layer RC fitted to sign-off's extraction (`make layer-rc`).
- Hand-off views and their check (`make views`, `make check-views`).
- `make signoff SIGNOFF_ARGS=--record` from a fresh clone reaches GDS, SIGNOFF PASS in both modes at every corner,
  every own check and the views (runs full-10, full-11, full-18 and full-19).
- Release 1.0: `signoff run --release` on the build of full-11 ended SIGNOFF PASS (run rel-11, `runs/release.rst`).
- Release 1.1: the clock gates gate their own trees, tie cells are shared, the stream inputs' first registers sit on
  a port branch at their pins, the tree stage recovers power and the ECO stage repairs slew and load on sign-off's
  parasitics. Run full-18 met every release 1.1 target with SIGNOFF PASS, and `signoff run --release` on its build
  ended SIGNOFF PASS (run rel-18, `runs/release_1_1.rst`, `runs/recovery.rst`). Runs full-19 and rel-19 repeated
  both from a fresh clone of commit ecb8544 with the same layout and figures. `signoff/pending` is empty.
- Release 1.2 ECO: ERROR_POSITION in the interface document, its plan and review, the RTL and bench patches, the
  scripted ECO stages and `signoff/trk_eco.toml`; run r12-4 ended SIGNOFF PASS with every own check and the views on
  a copy of release 1.1's database (`runs/release_1_2.rst`).

Open:
- Release 1.2's release run from a fresh clone has not been made, so release 1.2 is not signed off.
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
- The placed cell count exceeds the 31,000 estimate (36,274 cells in run full-18; the 42,026 of run full-4 are
  counted by kind in `runs/channel_count.rst`).
- The repair margins stay at 40% of the slew and load limits and 0.5 ns of setup: measured against sign-off, the
  flow's estimate leaves no room to lower them, and the layer RC fitted to sign-off is not yet read by the flow
  (`runs/recovery.rst`, section 4).
- The roots of the gated trees keep the largest buffer (272 sg13g2_buf_16), since smaller ones left a stitcher path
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
| `make signoff` | Rebuilds everything through the ECO stage, runs every own check, the full `signoff run`, the SRAM and port reports and the views; then applies the release 1.2 ECO and does the same for it (`make signoff-eco`); fails if any fails. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make eco-source` | The patched copy of the RTL, bench and design.json in `build/eco/source`; `make eco-bench` and `make eco-xprop` run the bench and the four-state bench on it |
| `make eco-layout` | The release 1.2 ECO on release 1.1's final database: patched synthesis, comparison, netlist, placement, routing, repair and final stages in `build/eco/flow` |
| `make eco-checks`, `make eco-post-checks` | Every own check of release 1.1 on the ECO's layout, its views in `build/eco/views` and the LEF footprint comparison (`make check-footprint`) |
| `make views` | The hand-off views from the signed-off database, and `make check-views` their check |
| `make count-cells` | The final layout's cells by kind |
| `make check-ties` | Every tie cell's fanout and distance to its loads |
| `make clock-levels` | The clock network by level, of the stage that `CHECK_ODB` names |
| `make power-estimate` | Typical-corner power of a stage with a sign-off run's workload activity |
| `make repair-margins` | How far sign-off's slew, load and setup differ from the flow's estimates |
| `make layer-rc` | A layer RC fitted to sign-off's extraction of a routed layout (`flow/layer_rc.tcl`) |
| `make port-budget` | The worst slack at the pins by interface, from the sign-off run's endpoint slacks |
| `make supply-study` | The drop with the block fed from chip straps at several pitches |
| `make outline` | Sizes the outline from a new synthesis into `flow/outline.mk` |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

# Zarzis-TRK

Zarzis-TRK is the snapshot tracking engine of a GNSS asset-tracker receiver. It replays a stored snapshot of four
2 ms blocks for each tracked satellite, wipes off code and carrier, compresses each block to 64 samples, transforms
them with a 64-point zoom FFT, estimates the peak's frequency and phase and adds the four blocks coherently. It is
hardened flat as the block `trk` on IHP SG13G2 at 117.6 MHz with six 512x32 SRAMs and six channels.

![Routed layout of release 1.0 (run full-11), without fill](runs/final_layout.png)

## Targets and results

Release 1.0 is commit d7b303b. The figures come from its release run full-11, a complete
`make signoff SIGNOFF_ARGS=--record` from a fresh clone of that commit, followed by
`signoff run signoff/trk.toml --release` on its build (run rel-11), unless the Run column names another run. Both ended
**SIGNOFF PASS**, every own check passed, and `signoff/pending` is empty. Run full-11 rebuilt the layout of the
closure run full-10 (commit 73ebcd2) byte for byte. The runs are recorded in `runs/`, the release in
`runs/release.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow | 8.503 ns (117.6 MHz) | +0.122 ns worst slack | full-11 |
| Placed timing within 5% of the period | WNS -0.43 ns or better | +0.01 ns (flow report after detailed placement) | full-11 |
| Hold, func | met at every corner | +0.022 ns at fast | full-11 |
| Hold and removal, shift | met at every corner | +0.013 ns hold and +0.093 ns removal at fast | full-11 |
| Phase loop slack | reported at both corners | +1.015 ns setup at slow, +5.346 ns at fast, +0.338 ns hold at fast | full-11 |
| SRAM read and input paths | reported | read +0.410 ns at slow; input hold +0.022 ns (A_ADDR) and +0.024 ns (A_DIN) at fast; input setup +6.072 ns (routed layout, sign-off SPEF) | full-11 |
| Clock insertion and skew | 2.7 ns and 0.6 ns caps | 2.182 ns and 0.411 ns at slow, 1.014 ns and 0.187 ns at fast | full-11 |
| Snapshot throughput, eight channels | under 34,000 cycles | 33,357 cycles (`make bench-eight` on the frozen RTL) | commit 07a00ae |
| Snapshot throughput, six channels (built) | under 34,000 cycles | 25,165 cycles | full-11 |
| Size | about 31,000 placed cells | 42,358 placed cells, 693,607 um2 (by kind: `runs/channel_count.rst`) | full-11 |
| Outline | 1.3:1 at 53% starting utilization | die 1,528.32 x 1,175.58 um (1.3001), core 1,508.16 x 1,152.90 um at 52.97% | full-11 |
| Outline goal | die area at most 1,800,000 um2 | 1,796,662 um2 | full-11 |
| Pins | west edge, `clk` at the south-west corner | `make check-floorplan` passes | full-11 |
| Layers | Metal1 to TopMetal1, none on TopMetal2 | no TopMetal2 wire; `make check-gds` passes | full-11 |
| DRC, LVS, antennas, routing | clean | clean (SRAMs as black boxes, density not checked) | full-11 |
| Scan | eight chains within 10% | 4,397 flops in 8 chains of 549 to 550; shift simulation passes on the final netlist | full-11 |
| Static IR drop | 3% per rail | 0.05% (0.62 mV) at 34.9 mW | full-11 |
| Register file | area reported | 2,161 cells, 73,623 um2 | full-11 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin map | built by `make views`; `make check-views` passes, models within 1 ps of flat timing | full-11 |
| Release bars | coverage 90%, mutants 85% and 70% in control, by the design's own bench | lines 760 of 760, branches 280 of 281, mutants 30 of 30 and 18 of 20 in control | rel-11 |

## Release 1.0

Signed off at commit d7b303b (runs full-11 and rel-11, SIGNOFF PASS in both): function (bench, coverage, mutants,
gate simulation, equivalence and RTL comparison), structure and crossings, timing in `func` and `shift` at the slow,
typical and fast corners, DRC, LVS, antennas and routing, power and IR drop, the outline and throughput goals, and the
recorded figures. Every own check and its bad case passed, and the hand-off views were built and checked.

Open at the release, none of them a sign-off miss:

| Item | Figure | Reason |
|---|---|---|
| RTL assertions not gated by reset | 20 assertion messages before the resets act in the four-state power-up simulation, none after (`make xprop`) | the gated RTL's layout (run full-5) had a pin that the router left open, cause not found |
| Control mutants 91 and 96 survive the design's own bench | 18 of 20 caught (bar 70%) | 91 changes only sample-memory reads, which the extra bench catches at the macro pins; 96 cannot change an output, since the back end is busy 576 cycles a block and blocks arrive at least 1,024 cycles apart |
| Butterfly saturation branch not covered | 280 of 281 branches | compressor data cannot reach it |
| RTL comparison points on random cycles | 7 of 14,298 (`u_estimator.square_low`) rest on 20,000 random cycles | the check's proof did not decide them |
| Cell count over the estimate | 42,358 placed cells against about 31,000 | tie cells (4,819, since every kit flop has a reset pin), the clock tree with its gates (2,799), hold and delay cells (1,449) and repair buffers (4,240) come on top of 24,560 logic cells and 4,398 flops (`make count-cells`, `runs/channel_count.rst`) |
| Stream handshake registers far from their pins | 18 registers 981 to 1,060 um away | placed in the band near the compressor; their paths meet setup and hold |
| Timing models with one clock-to-output value per arc | optimistic by up to 0.31 ns (hold at slow) and 0.13 ns (setup at fast) | a model per corner holds one value; integration notes, section 9.2 |
| No Metal5 straps over the standard cells | 0.05% IR drop without them | left out of the grid (specification, section 8.4) |
| Density, and the SRAMs' inside at DRC and LVS | not checked | no fill is inserted; the SRAMs are the kit's macros, read as black boxes |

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
  grid and clock layout on the 1.3:1 die, scan stitching by location, and a scripted ECO stage that repairs timing
  and mends shift-mode input hold on the parasitics that sign-off extracts.
- The project's own checks (floorplan with the die's ratio, scan chains, scan shift simulation, clock insertion and
  skew, TopMetal2 in the GDS, register file and phase loop, cells by kind, SRAM paths, port hold, views), each with
  a bad case that it must fail.
- Hand-off views and their check (`make views`, `make check-views`).
- `make signoff SIGNOFF_ARGS=--record` from a fresh clone reaches GDS, SIGNOFF PASS in both modes at every corner,
  every own check and the views (runs full-10 and full-11).
- Release 1.0: `signoff run --release` on the build of full-11 ended SIGNOFF PASS (run rel-11, `runs/release.rst`).

Open:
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
- The placed cell count exceeds the 31,000 estimate (42,358 cells in run full-11; the 42,026 of run full-4 are
  counted by kind in `runs/channel_count.rst`, with a corrected estimate of about 42,000 at six channels).
- The 18 registers behind `s_axis_tvalid` and `s_axis_tlast` are placed in the band near the compressor, 981 to
  1,060 um from their pins, not in the south-west as the specification, section 8.2, plans (run full-11,
  `make port-hold`). Their input paths meet setup and hold.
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
| `make eco` | Extracts the routed layout with `signoff`, repairs timing and mends shift-mode input hold on that SPEF, and writes the final report and GDS again |
| `make signoff` | Rebuilds everything through the ECO stage, runs every own check, the full `signoff run`, the SRAM and port reports and the views; fails if any fails. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make views` | The hand-off views from the signed-off database, and `make check-views` their check |
| `make count-cells` | The final layout's cells by kind |
| `make port-budget` | The worst slack at the pins by interface, from the sign-off run's endpoint slacks |
| `make supply-study` | The drop with the block fed from chip straps at several pitches |
| `make outline` | Sizes the outline from a new synthesis into `flow/outline.mk` |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

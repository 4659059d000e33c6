# Zarzis-TRK

Zarzis-TRK is the snapshot tracking engine of a GNSS asset-tracker receiver. It replays a stored snapshot of four
2 ms blocks for each tracked satellite, wipes off code and carrier, compresses each block to 64 samples, transforms
them with a 64-point zoom FFT, estimates the peak's frequency and phase and adds the four blocks coherently. It is
hardened flat as the block `trk` on IHP SG13G2 at 117.6 MHz with six 512x32 SRAMs and six channels.

![Placement of run place-6](runs/placement.png)

## Targets and results

Placement figures come from commit 450a732 (run place-6) and layout figures from the first complete sign-off run
(run full-1, commit 38adc90 before scan stitching), both recorded in `runs/`. The block is **not signed off**: run
full-1 ended SIGNOFF FAIL, and every miss stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow | 8.503 ns (117.6 MHz) | WNS -0.41 ns on the register read path, now a two-cycle path | full-1 |
| Placed timing within 5% of the period | WNS -0.43 ns or better | -0.06 ns | place-6 |
| Hold, func | met at every corner | +0.004 ns at fast | full-1 |
| Hold and removal, shift | met at every corner | -2.10 ns on `cfg_rst_n` at slow, and other input ports | full-1 |
| Phase loop slack | reported at both corners | +0.054 ns setup at slow, +0.319 ns hold at fast (placement parasitics) | full-1 |
| SRAM read slack | reported | +0.24 ns (worst of six, placement) | place-6 |
| Clock insertion and skew | 2.7 ns and 0.6 ns caps | 2.34 ns and 0.48 ns at slow, 1.26 and 0.33 ns at fast | full-1, after the tree |
| Snapshot throughput, eight channels | under 34,000 cycles | 33,357 cycles | testbench at eight channels, commit e9cf698 |
| Snapshot throughput, six channels (built) | under 34,000 cycles | 25,165 cycles | every bench run since 450a732 |
| Size | about 31,000 placed cells | 40,033 placed cells | full-1 |
| Outline | 1.3:1 at 53% starting utilization | 1,502.88 x 1,156.68 um core, 1.2993, 52.99% | place-6 |
| Pins | west edge, `clk` at the south-west corner | `make check-floorplan` passes | place-6 |
| Layers | Metal1 to TopMetal1, none on TopMetal2 | no TopMetal2 wire; `make check-gds` passes | full-1 |
| DRC, LVS, antennas, routing | clean | clean (SRAMs as black boxes, density not checked) | full-1 |
| Scan | eight chains within 10% | 555 to 556 flops, shift simulation passes | `make scan-checks-placed` at 38adc90 |
| IR drop | 3% per rail | not measured: power did not run | full-1 |

## State

Closed:
- Specification, interface document and design review table (`doc/`).
- Bit-exact Python reference model with its tests, and the generated snapshot cases (`model/`, `tests/cases/`).
- Full-size RTL of every unit (`rtl/`) passing all twelve runs of the self-checking testbench (`tb/`) under
  `signoff run --only lock,design,bench,coverage,mutants`: 100% of lines and 280 of 281 branches, 30 of 30 mutants
  over all modules and 18 of 20 in control logic.
- Four-state power-up simulation in Icarus (`make xprop`), which fails when a reset is withheld (`make xprop-bad`).
- Constraints for the `func` and `shift` modes, the ORFS flow from synthesis to GDS with the planned macro, pin,
  grid and clock layout, scan stitching by location, and the project's own checks (floorplan, scan chains, scan
  shift simulation, clock insertion and skew, TopMetal2 in the GDS, register file area and phase loop), each with a
  bad case that it must fail.

Open:
- The sign-off misses listed in `signoff/pending`: the netlist naming fault that stopped the netlist-based checks
  (fixed in the flow, not yet rerun), shift-mode hold on the reset inputs, one slew and two load limits, and the
  record file.
- The RTL is not frozen.
- Two control mutants survive, and no test at the ports can reveal them. One holds the FFT's sample-memory read
  request high, which only adds reads that nothing uses (the RTL's two-user assertion catches it, but mutants run
  without assertions). The other forces the dispatcher's back-end idle test true, which never matters because the
  back end finishes a block in 577 cycles and blocks arrive at least 1,024 cycles apart.
- The uncovered branch is the saturation arm of the butterfly's twiddle product, which compressor data cannot reach.
- The RTL's assertions are not gated by reset, so a simulation that starts from random flop values prints them in
  the first cycles before the engine reset acts.
- The placed cell count exceeds the 31,000 estimate at every allowed channel count (see `runs/channel_count.rst`).
- Metal5 straps over the standard cells were left out of the grid (see the specification, section 8.4).

## Use

The project needs these installed tools: the `signoff` command, which is the project's sign-off, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, the IHP SG13G2 kit (`$PDK_ROOT`), and
Python 3 with NumPy and pytest.

| Command | Does |
|---|---|
| `make test` | The test command of continuous integration: model tests, bench and mutants, flow through global placement, floorplan checks and `signoff run --early` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with coverage and mutants |
| `make xprop` | the four-state power-up simulation |
| `make cases` | Regenerates `tests/cases/` from the model |
| `make place` | Synthesis through detailed placement in `build/flow/` |
| `make finish` | Through routing to `6_final.gds` |
| `make signoff` | Rebuilds everything, runs every own check and the full `signoff run`; fails if any fails |
| `make outline` | Sizes the outline from a new synthesis into `flow/outline.mk` |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

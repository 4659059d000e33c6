# Zarzis-TRK

Zarzis-TRK is the snapshot tracking engine of a GNSS asset-tracker receiver. It replays a stored snapshot of four
2 ms blocks for each tracked satellite, wipes off code and carrier, compresses each block to 64 samples, transforms
them with a 64-point zoom FFT, estimates the peak's frequency and phase and adds the four blocks coherently. It is
hardened flat as the block `trk` on IHP SG13G2 at 117.6 MHz with six 512x32 SRAMs and six channels.

![Routed layout of run full-4, without fill](runs/final_layout.png)

## Targets and results

The figures come from run full-4, a complete `make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit
5868399, unless the Run column names another run. The runs are recorded in `runs/`. Run full-4 ended
**SIGNOFF PASS**, and `signoff/pending` is empty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow | 8.503 ns (117.6 MHz) | +0.139 ns worst slack | full-4 |
| Placed timing within 5% of the period | WNS -0.43 ns or better | +0.047 ns (flow report after detailed placement) | full-4 |
| Hold, func | met at every corner | +0.025 ns at fast | full-4 |
| Hold and removal, shift | met at every corner | +0.025 ns hold and +0.027 ns removal at fast | full-4 |
| Phase loop slack | reported at both corners | +0.869 ns setup at slow, +5.289 ns at fast, +0.327 ns hold at fast | full-4 |
| SRAM read slack | reported | +0.24 ns (worst of six, placement) | place-6 |
| Clock insertion and skew | 2.7 ns and 0.6 ns caps | 2.065 ns and 0.439 ns at slow, 0.977 ns and 0.216 ns at fast | full-4 |
| Snapshot throughput, eight channels | under 34,000 cycles | 33,357 cycles | testbench at eight channels, commit e9cf698 |
| Snapshot throughput, six channels (built) | under 34,000 cycles | 25,165 cycles | full-4 |
| Size | about 31,000 placed cells | 42,026 placed cells, 688,296 um2 | full-4 |
| Outline | 1.3:1 at 53% starting utilization | 1,502.88 x 1,156.68 um core, 1.2993, 52.98% | full-4 |
| Pins | west edge, `clk` at the south-west corner | `make check-floorplan` passes | full-4 |
| Layers | Metal1 to TopMetal1, none on TopMetal2 | no TopMetal2 wire; `make check-gds` passes | full-4 |
| DRC, LVS, antennas, routing | clean | clean (SRAMs as black boxes, density not checked) | full-4 |
| Scan | eight chains within 10% | 549 to 550 flops; shift simulation passes on the final netlist | full-4 |
| Static IR drop | 3% per rail | 0.04% (0.52 mV) at 34.2 mW | full-4 |
| Register file | area reported | 2,138 cells, 72,913 um2 | full-4 |

## RTL freeze

The RTL is frozen at commit 38adc90, the last commit that changed `rtl/`. A later change to the RTL needs a reason
from a sign-off or flow report, a design review finding or a failing test, and its commit names that reason.

## State

Closed:
- Specification, interface document and design review table (`doc/`).
- Bit-exact Python reference model with its tests, and the generated snapshot cases (`model/`, `tests/cases/`).
- Full-size RTL of every unit (`rtl/`) passing all twelve runs of the self-checking testbench (`tb/`). Coverage
  and mutants run in continuous integration: 100% of lines and 280 of 281 branches, 30 of 30 mutants over all
  modules and 18 of 20 in control logic.
- Four-state power-up simulation in Icarus (`make xprop`), which fails when a reset is withheld (`make xprop-bad`).
- Constraints for the `func` and `shift` modes, and the ORFS flow from synthesis to GDS with the planned macro,
  pin, grid and clock layout, scan stitching by location, shift-mode hold repair, and a scripted ECO stage that
  repairs timing on the parasitics that sign-off extracts.
- The project's own checks (floorplan, scan chains, scan shift simulation, clock insertion and skew, TopMetal2 in
  the GDS, register file area and phase loop), each with a bad case that it must fail.
- `make signoff` from a clean checkout reaches GDS and SIGNOFF PASS in both modes at every corner (run full-4).

Open:
- Two control mutants survive, and no test at the ports can reveal them. One holds the FFT's sample-memory read
  request high, which only adds reads that nothing uses (the RTL's two-user assertion catches it, but mutants run
  without assertions). The other forces the dispatcher's back-end idle test true, which never matters because the
  back end finishes a block in 577 cycles and blocks arrive at least 1,024 cycles apart.
- The uncovered branch is the saturation arm of the butterfly's twiddle product, which compressor data cannot reach.
- The RTL comparison proves all but seven compare points (`u_estimator.square_low`), which rest on 20,000 random
  cycles.
- The RTL's assertions are not gated by reset, so a simulation that starts from random flop values prints them in
  the first cycles before the engine reset acts.
- The placed cell count exceeds the 31,000 estimate at every allowed channel count (see `runs/channel_count.rst`).
- Metal5 straps over the standard cells were left out of the grid (see the specification, section 8.4).
- The SRAM read slack was last read after placement (run place-6), not on the routed layout.
- The shift-mode removal margin at the fast corner is small (+0.027 ns from `rst_n`).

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
| `make eco` | Extracts the routed layout with `signoff`, repairs timing on that SPEF, and writes the final report and GDS again |
| `make signoff` | Rebuilds everything through the ECO stage, runs every own check and the full `signoff run`; fails if any fails. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make outline` | Sizes the outline from a new synthesis into `flow/outline.mk` |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

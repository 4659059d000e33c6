# Zarzis-TRK

Zarzis-TRK is the snapshot tracking engine of a GNSS asset-tracker receiver. It replays a stored snapshot of four
2 ms blocks for each tracked satellite, wipes off code and carrier, compresses each block to 64 samples, transforms
them with a 64-point zoom FFT, estimates the peak's frequency and phase and adds the four blocks coherently. It is
hardened flat as the block `trk` on IHP SG13G2 at 117.6 MHz with six 512x32 SRAMs and six channels.

![Placement of run place-6](runs/placement.png)

## Targets and results

The figures come from commit 450a732 (run place-6 in `runs/`) unless a row says otherwise. Timing is at the slow
corner with ideal clocks and placement parasitics. Nothing is routed yet, so no row is signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.503 ns (117.6 MHz) | WNS -0.06 ns, TNS -0.11 ns after placement | place-6 |
| Placed timing within 5% of the period | WNS -0.43 ns or better | -0.06 ns | place-6 |
| Phase loop slack, slow corner | reported | +0.04 ns | place-6 |
| SRAM read slack, slow corner | reported | +0.24 ns (worst of six) | place-6 |
| Snapshot throughput, eight channels | under 34,000 cycles | 33,357 cycles | testbench at eight channels, commit e9cf698 |
| Snapshot throughput, six channels (built) | under 34,000 cycles | 25,165 cycles | `make bench` at commit 450a732 |
| Size | about 31,000 placed cells | 35,849 placed cells before the clock tree | place-6 |
| Outline | 1.3:1 at 53% starting utilization | 1,502.88 x 1,156.68 um core, 1.2993, 52.99% | place-6 |
| Pins | west edge, `clk` at the south-west corner | checked by `make check-floorplan` | place-6 |
| Layers | Metal1 to TopMetal1, none on TopMetal2 | routing and grid settings checked | place-6 |
| Hold, insertion delay, skew, IR drop, DRC, LVS | limits in `signoff/trk.limits.toml` | not run yet | |

## State

Closed:
- Specification, interface document and design review table (`doc/`).
- Bit-exact Python reference model with 64 tests, and the generated snapshot cases (`model/`, `tests/cases/`).
- Full-size RTL of every unit (`rtl/`) passing all twelve runs of the self-checking testbench (`tb/`) under
  `signoff run --only lock,design,bench,coverage,mutants` at commit 283120b: 100% of lines and 280 of 281 branches,
  30 of 30 mutants over all modules and 18 of 20 in control logic.
- Four-state power-up simulation in Icarus (`make xprop`), which fails when a reset is withheld (`make xprop-bad`).
- Constraints for the `func` and `shift` modes, the ORFS flow through detailed placement with the planned macro,
  pin and grid layout and scan flop replacement, and the floorplan check with its bad case.

Open:
- Scan chain stitching, clock tree, routing, GDS and the full sign-off run.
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
| `make outline` | Sizes the outline from a new synthesis into `flow/outline.mk` |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

# Zarzis-TRK

Zarzis-TRK is the snapshot tracking engine of a GNSS asset-tracker receiver. It replays a stored snapshot of four
2 ms blocks for each tracked satellite, wipes off code and carrier, compresses each block to 64 samples, transforms
them with a 64-point zoom FFT, estimates the peak's frequency and phase and adds the four blocks coherently. It is
hardened flat as the block `trk` on IHP SG13G2 at 117.6 MHz with six 512x32 SRAMs and six channels.

![Routed layout of run full-2, without fill](runs/final_layout.png)

## Targets and results

Placement figures come from commit 450a732 (run place-6) and layout figures from the second complete sign-off run
(runs full-2 and full-2b, layout of commit 38adc90 with the clock nets renamed on a copy), recorded in `runs/`. The
block is **not signed off**: run full-2 ended SIGNOFF FAIL, and every miss that remains stands in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow | 8.503 ns (117.6 MHz) | WNS -0.33 ns on 7 FFT endpoints | full-2 |
| Placed timing within 5% of the period | WNS -0.43 ns or better | -0.06 ns | place-6 |
| Hold, func | met at every corner | -0.0003 ns on one SRAM input at fast | full-2 |
| Hold and removal, shift | met at every corner | -2.13 ns on `cfg_rst_n` at slow, and other input ports | full-2 |
| Phase loop slack | reported at both corners | +0.434 ns setup at slow, +5.123 ns at fast, +0.317 ns hold at fast | full-2 |
| SRAM read slack | reported | +0.24 ns (worst of six, placement) | place-6 |
| Clock insertion and skew | 2.7 ns and 0.6 ns caps | 1.92 ns and 0.444 ns at slow, 0.90 ns and 0.223 ns at fast | full-2 |
| Snapshot throughput, eight channels | under 34,000 cycles | 33,357 cycles | testbench at eight channels, commit e9cf698 |
| Snapshot throughput, six channels (built) | under 34,000 cycles | 25,165 cycles | every bench run since 450a732 |
| Size | about 31,000 placed cells | 41,802 placed cells | full-2 |
| Outline | 1.3:1 at 53% starting utilization | 1,502.88 x 1,156.68 um core, 1.2993, 52.99% | place-6 |
| Pins | west edge, `clk` at the south-west corner | `make check-floorplan` passes | place-6 |
| Layers | Metal1 to TopMetal1, none on TopMetal2 | no TopMetal2 wire; `make check-gds` passes | full-2 |
| DRC, LVS, antennas, routing | clean | clean (SRAMs as black boxes, density not checked) | full-2 |
| Scan | eight chains within 10% | 555 to 556 flops; shift simulation passes on the final netlist | full-2 |
| Static IR drop | 3% per rail | 0.04% at 34.3 mW | full-2b |
| Register file | area reported | 2,168 cells, 73,839 um2 | full-2 |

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
- The sign-off misses listed in `signoff/pending`: the RTL comparison (441 registers that synthesis moved), func
  setup on seven FFT endpoints and one 0.3 ps hold miss, shift-mode hold on the input ports, one slew and one SRAM
  output load limit. The clock nets of run full-2 were renamed on a copy before the netlist checks; the scripts now
  name them apart, and that has not been rebuilt yet.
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

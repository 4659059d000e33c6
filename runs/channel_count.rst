=============
Channel count
=============

The channel count is the sizing parameter of the design. The first synthesis of the full RTL at eight channels was
placed, and the RTL was then synthesized and placed at seven and six channels, each with its own outline at 53%
starting utilization. All three ran on the RTL of commit e9cf698 without its register-port capture, and trial-8 also
without the stitcher's row capture. Both changes add under 150 flops. Trial-7 and trial-6 used 4 threads and
trial-8 used 8.

The synthesized counts leave out the ABC buffers, which the floorplan removes. The placed counts are read from
``3_place.odb`` after the resizer, before the clock tree and hold repair.

=======  ========  ================  ===================  ============  =============
Run      Channels  Synthesized       Synthesized area     Placed cells  Tie cells
=======  ========  ================  ===================  ============  =============
trial-8  8         30,519            475,099 um2          38,406        4,747 + 469
trial-7  7         29,579            457,791 um2          37,092        4,562 + 469
trial-6  6         28,636            439,604 um2          35,811        4,314 + 469
=======  ========  ================  ===================  ============  =============

Every count lies above the planned 31,000 placed cells, and six channels come nearest, so ``NUM_CHANNELS`` is 6.
The clock tree, hold buffers on the SRAM and port inputs and timing repair will add to every count.

Two causes of the excess are known. Every flop of the kit has a reset pin, so each of the 4,400 flops without a
reset gets its own tie cell from the flow, one per pin. The estimator came out at about 7,500 cells against its
estimate of 5,000, mainly the CORDIC with its four guard bits (about 4,000 cells) and the two squarers that give one
bin power per cycle.

At eight channels the testbench's workload run gave ``FIGURE snapshot_cycles 33357``, under the 34,000 required for
an eight-channel snapshot. At six channels the same run gives 25,165.

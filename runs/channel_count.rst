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

Count of run full-4 by kind
===========================

The routed layout of run full-4 (six channels) holds 42,026 standard cells besides fill, which is the placed-cell
count of sign-off's placement check. ``make count-cells`` (``scripts/count_cells.tcl``) sorts every instance of
``6_final.odb`` into the kinds of the table below. A buffer or inverter on a clock net counts as clock tree, and
delay cells and repair buffers are sorted by the name prefix that the flow gives them. A master that fits no kind
fails the count.

=====================  ======  ============
Kind                   Cells   Area (um2)
=====================  ======  ============
Logic                  24,560  224,764
Flops                  4,398   279,296
Tie cells              4,819   34,974
Clock tree             2,721   92,094
Hold and delay cells   1,335   21,800
Repair buffers         4,169   35,238
Antenna diodes         24      131
Standard cells         42,026  688,296
Fill (excluded)        58,776  549,818
Macros                 6       478,319
=====================  ======  ============

The kinds hold the following cells:

* Logic counts every combinational cell off the clock nets, 2,885 inverters included.
* Flops are the 4,397 scan flops and the lockup latch.
* The clock tree holds 1,805 clock gates, 702 tree buffers, 201 dummy loads, 12 root, trunk and SRAM clock buffers
  and the clock mux.
* Of the delay cells, 864 were placed on the port inputs after the tree, 264 on the SRAM inputs and 207 by hold
  repair.
* The repair buffers are 3,586 fanout, 328 long-wire, 108 rebuffer, 92 input, 36 output and 19 slew and load
  buffers.
* No decap cell is used, and the fill is left out of the count.

The planned 31,000 cells came from 24,600 cells of logic and flops at eight channels and 15 to 25% for buffering,
hold repair and the tree. At six channels the logic and flops alone are 28,958 cells, and the cells that serve no
function of their own add 13,068, or 45% of that, rather than 15 to 25%. Three kinds explain the excess over the
plan:

* The tie cells (4,819, of which 4,150 tie the reset pins of flops without a reset, one a flop) were not in the
  estimate at all, because every flop of the kit has a reset pin.
* The clock gates (1,805) were counted in neither the logic nor the tree. The register file alone gates each field
  of each row.
* Port hold repair adds 864 delay cells, because the input delays have a minimum of 0 against the pin while the
  clock reaches the registers 0.9 to 1.2 ns later at the fast corner (see the fourth sign-off record).

Nothing was added or removed to move the count. A corrected estimate for this RTL is about 42,000 placed cells at six
channels, and by the synthesized counts of the trial runs about 45,000 at eight.

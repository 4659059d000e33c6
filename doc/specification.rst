=====================================
Zarzis-TRK Tracking Engine
=====================================

1 Design
========

Zarzis-TRK is the snapshot tracking engine of a GNSS asset-tracker receiver. A snapshot memory controller replays
a stored snapshot of four 2 ms blocks for each tracked satellite in turn. The engine wipes code and carrier off each
block, compresses it to 64 complex samples, transforms them with a 64-point zoom FFT, estimates the frequency and
phase of the peak and adds the four blocks of each channel coherently.

The block is hardened flat as one level, ``trk``, on IHP SG13G2 at 117.6 MHz (115 x 1.023 MHz, a period of
8.500 ns) with six RM_IHPSG13_1P_512x32_c2_bm_bist SRAMs. The channel count ``NUM_CHANNELS`` sets the size of the
register file, the result registers and the memory regions. The trial placement set it to 6, the count within the
accepted range of 6 to 8 that comes nearest the planned 31,000 placed cells (the run record *Channel count* gives the
figures). The throughput figures below are given for 8 channels, the largest count, and the register file is
described for 8 rows, of which the first NUM_CHANNELS exist.

The ports, registers and the order of competing requests are given in *Zarzis-TRK Interface*. This document gives
the units, the arithmetic, the memories, clocks and resets, and the physical plan.

2 Units and pipeline
====================

The engine is a pipeline of the units in the table below. Each unit is one module in its own file.

=================  ==========================  ===================================================  ===========================
Unit               Module                      Function                                             Rate
=================  ==========================  ===================================================  ===========================
Stream input       ``trk_stream_in``           AXI4-Stream slave, beat, block and channel counts    1 beat per cycle
Code compressor    ``trk_compressor``          code and carrier wipe-off, 128-sample sums           1 sample per 16 beats
Code generator     ``trk_code_gen``            G1 and G2 tables, 8 code chips per beat              1 beat per cycle
Zoom FFT           ``trk_fft``                 in-place radix-2, 6 passes of 32 butterflies         1 butterfly per 2 cycles
Butterfly          ``trk_butterfly``           complex multiply, scaling and rounding
Estimator          ``trk_estimator``           peak search, interpolation, phase, frequency         64 bins per block
CORDIC             ``trk_cordic``              pipelined vectoring CORDIC                           1 stage per cycle
Stitcher           ``trk_stitcher``            rotation and 24-bit saturating coherent sums         1 peak per block
Register file      ``trk_chan_regfile``        8 x 128 flops, 4 reads and 2 writes                  every cycle
Control            ``trk_control``             start, block sequencing, ``done``
Registers          ``trk_regs``                register map, result registers, memory window
Register port      ``trk_cfg_port``            request and acknowledge port, ``cfg_clk`` domain
Wrappers           ``trk_sram_512x32``,        SRAM, clock gate, clock mux and synchronizer cells
                   ``trk_clock_gate``,
                   ``trk_clock_mux``,
                   ``trk_sync``,
                   ``trk_reset_sync``
=================  ==========================  ===================================================  ===========================

2.1 Run sequence
----------------

A run starts when the host writes START. The stream input then accepts 4,096 beats for each of the channels 0 to
CHANNELS - 1 in order, 1,024 beats for each of blocks 0 to 3. A beat is accepted in every cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high.

The compressor turns every 16 beats into one compressed sample and writes it to the sample memory of its block. The
write of sample 63 completes the block and queues it for the FFT. The FFT reads the block from its sample memory,
and the estimator and stitcher follow. The FFT of the next block starts only when the stitcher has finished the
previous one. The back end needs about 600 cycles for a block, so the compressor never waits.

The run ends when the last beat has been accepted and the last block has passed the stitcher. BUSY then falls and
``done`` rises. Counted from two ``clk`` cycles before ``s_axis_tready`` rises to the edge at which ``done`` rises,
an eight-channel run takes 32,768 beat cycles plus the tail of the last block (under 700 cycles), which is under the
34,000 cycles required.

2.2 Stream input and block boundaries
-------------------------------------

The stream input keeps a beat index of 12 bits within the channel and a channel index. Bits [11:10] of the beat
index are the block, bits [9:4] the compressed sample and bits [3:0] the beat within that sample.

``s_axis_tlast`` marks beat 4,095 of every channel. A beat with ``s_axis_tlast`` high at any other index, or beat
4,095 with ``s_axis_tlast`` low, is a stream error. The beat is dropped, ``s_axis_tready`` falls and stays low for
the rest of the run, STREAM_ERROR is set, and the run ends as soon as the blocks already completed have passed the
stitcher. The incomplete block is not transformed. The compressed samples that it completed stay in its sample
memory.

``s_axis_tready`` is driven by a flop. It is high while the run still expects beats and falls in the cycle after
the last beat of the last channel is accepted. The accepted beat is registered before it enters the compressor.

3 Arithmetic
============

All arithmetic is two's complement unless a field is called unsigned. ``x >>> n`` is an arithmetic shift (floor of
x / 2^n). ``rne(v, n)`` is v / 2^n rounded to the nearest integer, ties to even. ``sat16`` and ``sat24`` clamp to the
signed range of 16 and 24 bits. The reference model in ``model/trk_model.py`` implements every rule below, and the
RTL must match it bit for bit.

3.1 Samples
-----------

A beat holds 8 samples. Sample k (0 to 7) lies in ``tdata[4k+3:4k]``.

=====  ================  =====================================
Bit    Field             Value
=====  ================  =====================================
4k     I sign            1 is negative
4k+1   I magnitude       0 is 1, 1 is 3
4k+2   Q sign            1 is negative
4k+3   Q magnitude       0 is 1, 1 is 3
=====  ================  =====================================

3.2 Code
--------

The code is the GPS C/A code. G1 and G2 are the 1,023-chip sequences of the ten-stage shift registers with
feedback polynomials 1 + x^3 + x^10 and 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, both started at all ones, taking
the output of stage 10. The code chip of index c for a channel with G2 delay D (the G2_DELAY register, 0 to 1,023)
is

    code(c) = G1[c] xor G2[(c - D) mod 1023]

For sample k of a beat whose channel has code phase p (the register file field, read in the cycle of the beat), the
sample index is s = (p + k) mod 4096 and the chip index is c = floor(1023 s / 4096). A code chip of 0 multiplies
the sample by +1 and a chip of 1 by -1. A delay of 1,023 acts as a delay of 0.

3.3 Carrier
-----------

The carrier phase P is unsigned 32-bit (2^-32 turn) and the frequency F is signed 20-bit, the phase step per
sample in 2^-27 turn. Sample k of a beat takes the phase

    phi(k) = (P + k * (F << 5)) mod 2^32
    i(k)   = ((phi(k) + 2^27) mod 2^32) >> 28

and the carrier table entries C[i] = round(31 cos(2 pi i / 16)) and S[i] = round(31 sin(2 pi i / 16)). The table
is given below.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
i      0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
C      31    29    22    12    0     -12   -22   -29   -31   -29   -22   -12   0     12    22    29
S      0     12    22    29    31    29    22    12    0     -12   -22   -29   -31   -29   -22   -12
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The wiped-off sample is the product with the code and with exp(-j 2 pi phi):

    I' = code * (I C[i] + Q S[i])
    Q' = code * (Q C[i] - I S[i])

In the cycle of each beat the register file row of its channel is read and written back with
P + (F << 8) mod 2^32 and p + 8 mod 4096, so the next beat of any channel sees the advanced state.

3.4 Compressed samples
----------------------

Compressed sample n (0 to 63) of a block is the sum of I' and of Q' over its 128 samples, that is the 16 beats whose
index bits [9:4] equal n. Each sum fits 16 bits, since one sample contributes at most 3 x (22 + 22) = 132 to each
part and a sum at most 16,896. The word
stored in the sample memory of the block is ``{Q[15:0], I[15:0]}`` at address ``channel * 64 + n``.

3.5 FFT
-------

The FFT is a 64-point radix-2 decimation in frequency with natural-order input and bit-reversed output. The input
x[n] is compressed sample n. Pass p (0 to 5) has the span h = 32 >> p and pairs index i (with bit 5 - p of i clear)
with i + h. With the twiddle exponent m = (i mod h) << p and the 16-bit twiddle

    Wr[m] = round(32767 cos(2 pi m / 64))
    Wi[m] = -round(32767 sin(2 pi m / 64))          m = 0 to 31

(no entry is a tie, so the rounding rule does not matter) the butterfly on a = x[i] and b = x[i + h] gives, per
component,

    x[i]     = sat16(rne(a + b, 1))
    d        = a - b
    tr       = dr Wr[m] - di Wi[m]
    ti       = dr Wi[m] + di Wr[m]
    x[i + h] = sat16(rne(t, 16))

Rounding is half to even, and it is applied once per output. The saturation does not act on data from the
compressor, because the complex magnitude of a compressed sample is at most 128 x 3 sqrt(2) x 31.4 = 17,050 and no
pass increases it, but it keeps the arithmetic defined for any memory contents.

Pass 0 reads sample memory b of block b and writes spectrum memory A. Pass 1 reads A and writes B, and the passes
alternate so that pass 5 writes B. Every pass uses the addresses ``channel * 64 + i`` of both memories. After pass 5
bin k, the DFT coefficient of frequency k (bin k and bin k - 64 are the same), lies in B at
``channel * 64 + bitrev6(k)``. One bin is 500 Hz, which is 2^14 units of the frequency word.

3.6 Estimator
-------------

The estimator reads the 64 bins X[k] of the block from spectrum memory B.

* The power is P[k] = Xr[k]^2 + Xi[k]^2, unsigned 32-bit. The peak bin kp is the bin of the largest power, the lowest
  bin number k on a tie. The bins are read in the order k = 0 to 63, so the first maximum is kept.
* With L = X[(kp - 1) mod 64], M = X[kp] and R = X[(kp + 1) mod 64], the offset of the tone from kp is the real part
  of (L - R) / (2M - L - R), computed as

      N   = L - R
      D   = 2M - L - R
      num = Nr Dr + Ni Di                    signed
      den = Dr^2 + Di^2                      unsigned
      q   = min(floor(|num| 2^16 / den), 32767)
      off = sign(num) q                      signed 16-bit, 2^-16 bin; 0 when den is 0

  This is the exact offset of an ideal tone with a rectangular window, so the block phase and the kernel correction
  of the stitcher stay right across the whole bin.
* The phase of M is taken by the vectoring CORDIC of section 3.7, in 2^-16 turn.
* The frequency estimate, in units of the frequency word, is

      ks   = kp - 64 if kp >= 32, else kp
      fest = F + ks * 2^14 + (off >>> 2)     signed 22-bit

  where F is the channel's carrier frequency, read through register file read port 2.

3.7 CORDIC
----------

The angle table is A[n] = round(65536 atan(2^-n) / (2 pi)) for n = 0 to 15, rounded half away from zero, which gives
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

The vectoring CORDIC of ``trk_cordic`` takes M as x = Mr << 4 and y = Mi << 4 in 22-bit registers and z = 0, in a
16-bit z that wraps. The four guard bits keep the phase within a few LSB for peaks down to a magnitude of about 1,000.
If x < 0, then x and y are negated and z = 32768. Then for n = 0 to 15, with the values before the step on the right:

    y >= 0:  x = x + (y >>> n),  y = y - (x >>> n),  z = z + A[n]
    y < 0:   x = x - (y >>> n),  y = y + (x >>> n),  z = z - A[n]

The phase is z mod 2^16. The unit takes one input per cycle and has one pipeline stage for the quadrant step and one
for each iteration.

3.8 Stitcher
------------

The stitcher reads the channel's block phase bp and sums (SI, SQ) through register file read port 1. For block 0 of a
channel it uses zero for all three instead, so every run starts its sums afresh whatever the row holds.

The rotation angle, in 2^-16 turn, is

    theta = -(bp + ((off * 63) >>> 7)) mod 2^16

which removes the predicted phase of the block and the phase of the 64-point kernel, 63/128 turn per bin of offset
from the block's own peak bin. The rotation is a CORDIC in rotation mode, one iteration per cycle, on
x = Mr << 8 and y = Mi << 8 in 28-bit registers. With theta taken as signed (z from -32768 to 32767): if z >= 16384
or z < -16384, then x and y are negated and z = z - 32768 wrapped to 16 bits. Then for n = 0 to 15, in an 18-bit z:

    z >= 0:  x = x - (y >>> n),  y = y + (x >>> n),  z = z - A[n]
    z < 0:   x = x + (y >>> n),  y = y - (x >>> n),  z = z + A[n]

The results keep the CORDIC gain of about 1.6468 and eight fraction bits. The row is written back with

    SI = sat24(SI + x)
    SQ = sat24(SQ + y)
    bp = (bp + off) mod 2^16

A full-scale tone in every block saturates the sums from the second block on.

4 Channel-state register file
=============================

The register file has one 128-bit row for each channel. It is built from flops and multiplexers only, and every
read is combinational in the cycle of its address. The row layout is given in the table below.

=========  ==================  ===========================================
Bits       Field               Format
=========  ==================  ===========================================
[31:0]     carrier phase       unsigned, 2^-32 turn
[51:32]    carrier frequency   signed, 2^-27 turn per sample
[63:52]    code phase          sample index in the 1 ms code, mod 4,096
[79:64]    block phase         unsigned, 2^-16 turn
[103:80]   coherent sum I      signed 24-bit
[127:104]  coherent sum Q      signed 24-bit
=========  ==================  ===========================================

The ports are assigned as follows.

========  ==============================  ============================================
Port      User                            Fields
========  ==============================  ============================================
read 0    compressor                      carrier phase and frequency, code phase
read 1    stitcher                        block phase, sums
read 2    estimator                       carrier frequency
read 3    register port                   one 32-bit word
write 0   compressor                      carrier phase, code phase
write 1   stitcher, or register port      words 2 and 3, or one 32-bit word
========  ==============================  ============================================

Write 0 and write 1 touch different fields while a run is busy, and the register port writes only while the engine
is idle. If both write the same bit in one cycle, write 0 wins. Each row has five clock gates, one for each of words
0, 2 and 3 and two for word 1, whose frequency and code phase fields are written by different ports. A gate is
enabled by any write to its bits.

5 Memories
==========

The six SRAMs are ``trk_sram_512x32`` instances. The wrapper registers the request, address and write data before
the macro and registers ``A_DOUT`` after it, so every macro pin is driven from a register and every read path ends
in a register at the macro's pin edge. Read data is valid in the third cycle after the request cycle. The wrapper
ties the BIST inputs off, ties A_DLY to 1 and holds the byte masks at all ones.

=====================  ==============================  ===========================
Instance               Contents                        Address
=====================  ==============================  ===========================
``u_sample_mem_0`` to  compressed samples of blocks     channel x 64 + sample
``u_sample_mem_3``     0 to 3
``u_spectrum_mem_a``   odd FFT passes' input            channel x 64 + index
``u_spectrum_mem_b``   final spectrum                   channel x 64 + bitrev6(bin)
=====================  ==============================  ===========================

Each memory sees at most one request per cycle. The compressor writes the sample memory of the current block while
the FFT reads the memory of an earlier block, and the FFT reads one spectrum memory while it writes the other. The
register port reaches the memories only while the engine is idle. An assertion in the RTL fails if two users request
one memory in the same cycle.

A sample memory is read only by pass 0 of the FFT, which reads each of the 64 words of the block's region exactly
once, and by the register port's memory window while the engine is idle. The testbench counts these reads at the
macro pins.

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

The clocks are given in the table below. All flops are rising-edge.

============  ===========  =============================  =============================================
Clock         Port         Period                         Domain
============  ===========  =============================  =============================================
``clk``       ``clk``      8.500 ns (115 x 1.023 MHz)     engine, register file, memories, registers
``cfg_clk``   ``cfg_clk``  20 ns (50 MHz), asynchronous   register port interface
============  ===========  =============================  =============================================

Every register bank of 8 bits or more that has a load enable is clocked through ``trk_clock_gate``
(sg13g2_slgcp_1), whose test enable is ``scan_en``. In ``shift`` mode ``test_mode`` switches the configuration
domain onto ``clk`` through ``trk_clock_mux``.

6.2 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``cfg_rst_n`` for ``cfg_clk``. Both assertion
and release pass through a two-flop synchronizer (``trk_reset_sync``), so registers, outputs, SRAM controls and
handshakes change only at clock edges. The clock of a domain must run while its reset is asserted. With
``test_mode`` high the synchronizers are bypassed.

The engine reset clears the run state, ``s_axis_tready``, ``done``, STATUS, CHANNELS, the G2 delays and the
handshake flops of the engine side. It does not clear the register file, the result registers or the memories.
The configuration reset clears the handshake flops of the configuration side and ``cfg_ack``.

The minimum lengths are set by the longest chain that each reset must clear.

=============  ==========  ===================================================================================
Reset          Minimum     Derivation
=============  ==========  ===================================================================================
``rst_n``      200 ns      2 ``clk`` cycles to assert, then the engine-reset flag crosses to ``cfg_clk`` in
                           3 cycles and the register port drops its request in one more (80 ns + 17 ns), with
                           a margin for both clocks' synchronizer uncertainty
``cfg_rst_n``  100 ns      2 ``cfg_clk`` cycles to assert, which clears ``cfg_ack``, and 2 more for the engine to
                           see the request fall, plus one cycle of margin
=============  ==========  ===================================================================================

6.3 Register port crossing
--------------------------

The register port crosses into the engine with a four-phase request and acknowledge handshake. The request and the
acknowledge each pass through a two-flop synchronizer (``trk_sync``). The address, write enable and write data are
captured in the configuration domain when the request is raised, and the read data and error are captured in the
engine domain before the acknowledge is raised. These held registers have no reset and change only under the
handshake, so they are qualified data and stable whenever the other side samples them.

The engine-reset flag is the output of the engine's reset synchronizer, synchronized into the configuration domain.
While it shows the engine in reset, the register port answers every request at once with ``cfg_ack`` and
``cfg_err`` and raises no internal request. A request in flight when the flag rises is answered the same way, and
the internal request is dropped. The engine side of the handshake is held in reset until then, so no stale request
reaches it when the reset ends.

A new internal request is raised only while the synchronized acknowledge is low, and ``cfg_ack`` falls only once
both ``cfg_req`` and the synchronized acknowledge are low. A request that the host raises after ``cfg_ack`` has
fallen is therefore raised internally at the first edge, so a configuration reset cannot catch it waiting. After a
configuration reset the port waits for an acknowledge that the engine still holds to fall before it serves the next
request.

Crossings are bounded by ``set_max_delay -ignore_clock_latency`` of one destination period, with
``set_false_path -hold`` in ``func``. In ``shift`` both domains run on ``clk`` and their paths are timed as
synchronous paths in both directions.

7 Modes and test
================

======  ==============  ===========  ==========================================================
Mode    ``test_mode``   ``scan_en``  Use
======  ==============  ===========  ==========================================================
func    0               0            normal operation
shift   1               free         scan shift and capture, ``clk`` at 40 ns (25 MHz)
======  ==============  ===========  ==========================================================

In ``shift`` mode ``scan_en`` is left free, so the capture cycle (``scan_en`` low) is timed as well as the shift.
The scan outputs are ``scan_in`` ANDed with ``test_mode`` in the RTL, so they are held low in ``func``. Scan
replacement and stitching add the eight chains between each ``scan_in`` and its AND gate. The chains are balanced
within 10%, stitched by placement, and no chain ends on the first stage of a synchronizer. The placed flops are cut
into eight regions of equal count and each region is walked in a serpentine. The flops of the configuration domain
close chain 0 behind one lockup latch (sg13g2_dllrq_1, open while the launching clock is low). In ``shift`` mode
that domain is clocked through the clock mux after the ``clk`` domain, and the latch gives the one shift path
between them half a shift cycle of hold margin.

8 Floorplan
===========

8.1 Outline
-----------

The outline is sized from the synthesized netlist at a starting utilization of 53%. The six macros have
6 x 79,720 = 478,319 um2, so the core area is

    core area = (synthesized cell area + 478,319 um2) / 0.53

The die holds the aspect ratio of 1.3:1 (width to height), because the die is the outline that the chip receives in
the abstract and places. The core is the die less fixed margins of 21 sites (10.08 um) on the west and east sides and
3 rows (11.34 um) on the south and north sides, which keep the core on the site and row grid. The margins are not in
proportion, so the core comes out slightly wider than 1.3:1. The core height is solved from the core area and the
die ratio and rounded to whole rows, and the width is then rounded to whole sites.

The outline from the synthesized netlist of the frozen RTL is given in the table below.

=========================  ===============================
Figure                     Value
=========================  ===============================
Synthesized cell area      442,717 um2 (ABC buffers left out)
Core                       1,508.16 x 1,152.90 um (1.3081)
Starting utilization       52.97%
Die                        1,528.32 x 1,175.58 um (1.3001)
Die area                   1,796,662 um2
=========================  ===============================

The floorplan check holds the die's ratio to 1.3 within 0.1% and the starting utilization to 53% within 0.5 points.

8.2 Macros
----------

The SRAMs (416.64 um by 191.34 um, all signal pins on the bottom edge in Metal2) stand in two rows of three, flush
with the east edge of the core. The north row holds spectrum A, spectrum B and sample memory 3 with the pins facing
south. The south row holds sample memories 0 to 2, mirrored so that the pins face north. The gaps between the
macros are blocked for placement.

Logic fills the west strip of about 210 um and the band of about 720 um between the rows. No bus crosses a macro.
The stream input, compressor, register file, stitcher and control sit in the south-west near the pins and the
clock root. The estimator sits between the register file and spectrum B, and the FFT sits in the band under the
spectrum memories.

8.3 Pins
--------

All signal pins lie on the west edge. ``clk`` is placed at the south end, then the stream port, ``done``, the
register port, the resets and the test ports northwards.

8.4 Power
---------

The grid uses Metal1 rails joined directly to vertical TopMetal1 straps (2.2 um wide at a 37.8 um pitch), which are
the block's supply pins. Horizontal Metal5 straps over the SRAMs tie their Metal4 supply pins to TopMetal1. Metal5
straps over the standard cells were left out, because the grid generator could not reach the rails in the narrow
gaps between the macros with them (PDN-0179). Nothing is drawn on TopMetal2, which belongs to the chip. The static
IR drop limit is 3% on each rail.

9 Clock plan
============

The clock root buffer stands at the south-west corner next to the ``clk`` pin and drives a trunk along the west strip
and the band to the centre of the clock sinks, with a repeater every 400 um, below which the tree is built. Leaf
clusters hold at most 8 sinks, because the kit's fanout limit of 8 applies to clock nets. The trunk and the tree's
upper levels use the largest buffer and are routed with double spacing. Leaf buffers that drive only flops take the
smallest size that keeps the flops' clock slew within 0.2 ns at the slow corner.

Each clock gate of the RTL drives a tree of its own, so that the clock stops below a closed gate. A gate whose flops
spread over the core is copied once for each region of at most 32 flops and 250 um, and each copy stands among its
flops. The free-running flops and the SRAMs sit on the register tree, which starts behind delay buffers so that its
mean arrival matches that of the gated flops. The SRAMs are not clocked early. Their input hold (0.97 ns for A_ADDR at
the slow corner) is met with delay cells, about one sg13g2_dlygate4sd3_1 on each of the 44 live inputs of each macro.

The first registers of the stream inputs sit on the register tree like every other flop, and they are placed at
their pins. The stream inputs have a minimum input delay of 0 against the ``clk`` pin, so each input path carries
delay cells for the tree's insertion delay at the fast corner (about 1 ns) plus the register's hold time. The clock
mux's ``clk`` input hangs on the tree too, so in ``shift`` mode the configuration domain is clocked after the
``clk`` domain, and the register port inputs and the paths between the two domains get their hold delay cells in
that mode.

The design targets are 2.4 ns of insertion delay and 0.45 ns of skew at the slow corner, within the caps of 2.7 ns and
0.6 ns at either corner. Insertion and skew are taken in ``func`` mode, where ``clk`` is the core clock, over every
sink that it reaches: the flops, the lockup latch and the SRAM clock pins. The clock gates lead their trees and are
reported apart. In ``shift`` mode the configuration domain behind the mux joins the sinks, and the skew over them
exceeds 0.6 ns. Those figures are reported without the caps (*Zarzis-TRK Integration Notes*, section 5).

10 Timing budgets
=================

The budgets below are for the slow corner (1.08 V, 125 C) with 0.26 ns of setup uncertainty and 5% OCV.

==================  ===========================================================================================
Path                Budget
==================  ===========================================================================================
SRAM read           6.45 ns clock-to-output, derated to 6.77 ns, and 0.34 ns setup of the capture register
                    leave 8.500 - 0.26 - 6.77 - 0.34 = 1.13 ns for the wire and clock OCV
Phase loop          register file read, 32-bit add and write back within 8.500 - 0.26 = 8.24 ns less
                    clock-to-output and setup
``s_axis_tready``   insertion, clock-to-output and wire within 8.500 - 3.8 - 0.26 = 4.44 ns
``done``            the same within 8.500 - 4.3 - 0.26 = 3.94 ns
Stream inputs       3.4 ns outside, so 8.500 - 3.4 - 0.26 = 4.84 ns to the input register, plus insertion
Register port       9 ns each way in a 20 ns period, less 0.6 ns of uncertainty
FFT butterfly       complex multiply over 2 stages, rounding in a third
CORDIC              one stage per cycle
==================  ===========================================================================================

The input delays have a minimum of 0, so the stream and register port inputs need hold repair equal to their
clock's insertion delay at the fast corner.

The register port's read value is a two-cycle path. Its address is loaded only when the access stage register is
empty, and the value is captured two stages later, so the functional SDC gives the paths from the held address to
the value register two cycles. An assertion in ``trk_regs`` fails if the address is loaded while either of the two
preceding stages is busy.

11 RTL freeze
=============

The RTL was frozen at commit 38adc90. A later change to the RTL needs a reason from a sign-off or flow report, a
design review finding or a failing test, and its commit names that reason.

Commit 7059a59 gated every RTL assertion by its domain's reset, because a simulation from random flop values printed
assertion messages before the synchronized reset had acted. It added one flag to each module with assertions, which
only the assertions read. Synthesis removes the flags, but the added declarations change the order in which Yosys maps
the logic, and the layout of that netlist had one pin that the detailed router left unconnected. Commit 5c53b3c
therefore restored the frozen text, and ``rtl/`` equals commit 38adc90.

12 Release 1.2: stream error position
=====================================

12.1 Function
-------------

Release 1.2 adds the read-only register ERROR_POSITION at 0x005 (*Zarzis-TRK Interface*, section 3.3). It holds
the beat index and channel of the beat that a run refused as a stream error, so that a replay can be debugged from
the register port alone. The change is a functional ECO on release 1.1's routed database, and the RTL and bench
changes are patches that the ECO's make targets apply to a copy. The ECO's scripts and patches in ``eco/`` run at
commit b3d7511, where the Makefile builds release 1.1 and includes them. The current layout, release 1.1.1, does not
carry the change, and the ECO is outside its build and continuous integration.

12.2 RTL change
---------------

``trk_regs`` takes ``stream_error``, ``beat_index`` and ``beat_channel`` from ``trk_stream_in``. The refused beat's
index and channel stand in ``beat_index`` and ``beat_channel`` in the cycle in which ``stream_error`` is high, and
``trk_control`` sets STREAM_ERROR at the end of that cycle. The new register loads them at that edge.

===================  ======  ===================================================================================
Signal               Bits    Function
===================  ======  ===================================================================================
``position_load``    1       ``start_command`` or ``stream_error``, the enable of the register's clock gate
``error_position``   15      cleared by the engine reset (asynchronous) and by START, else loaded with
                             {``beat_channel``, ``beat_index``}
``position_select``  1       address 0x005, added to the mapped and read-only decodes and to the read mux
===================  ======  ===================================================================================

The register has its own clock gate, like the G2 delay and result registers of ``trk_regs``, and its flops are
reset by the engine reset like the G2 delays. START and a stream error never meet in one cycle, because a
stream error occurs only while BUSY is set and START is then refused. START has priority in the RTL.

12.3 Netlist difference
-----------------------

The decodes are one-hot, so where ``position_select`` is true the release 1.1 read mux gives 0. The new read value of
bits [14:0] is therefore the old one ORed with ``position_select`` and the register bit, and the refusal of an access
to 0x005 becomes the old refusal ANDed with "not a read of 0x005". The ECO keeps every cone of release 1.1 and adds
the cells below. The estimate is given with the ECO's run record before the ECO is first run.

==============================  ===============================================================================
Cells                           Function
==============================  ===============================================================================
15 scan flops                   ``error_position``, reset by the engine reset
1 clock gate, clock buffers     the register's gated clock, taken from a leaf of the register tree, and leaf
                                buffers so that no clock net drives more than 8 sinks
15 gates                        the flops' data, ``beat_channel``/``beat_index`` and not START
15 gates                        read value bits [14:0], the old data ORed with the select and the register bit
decode gates                    ``position_select`` from the held address, buffered to the 16 gates it drives
2 gates                         the refusal, and the clock gate's enable
==============================  ===============================================================================

12.4 ECO method
---------------

The ECO runs as scripted stages on release 1.1's ``6_final.odb`` as ``make`` builds it, and saves a database after
each stage.

1. The patched RTL is synthesised with release 1.1's synthesis settings. A register-by-register comparison of its
   next-state functions with release 1.1's synthesised netlist lists the new registers and the registers whose
   cones changed. The ECO stops if that list differs from the registers that the ECO netlist touches.
2. The added logic is synthesised on its own from the difference above, with the kit's cells, and the netlist is
   changed in the database by query: cells created, the changed register inputs reconnected, and nets of more than
   8 loads split by buffers. No release 1.1 cell is moved, and none is removed but the filler cells that new cells
   replace.
3. Each new cell is placed in free sites near the pins that it connects, after the filler cells there are
   removed. The clock gate takes a leaf of the tree's gate level that has fewer than 8 loads, and drives a gated
   tree of the depth of the decode gate's. The new flops are stitched into a chain between two flops of
   ``trk_regs`` on ``clk`` trees, so that no shift path starts at a register of release 1.1's port branch or crosses
   clocks, and that chain grows by 15.
4. Only the nets that were created or changed are routed, globally and then in detail, and the routing of every
   other net is kept.
5. Sign-off extracts the layout. Timing is repaired on its parasitics by sizing new cells and by buffers on new or
   changed nets only where the report shows a miss. The repair's cells are placed in free sites like the new
   cells, their nets are routed, filler cells fill the free sites again, and the GDS is written. Sign-off and the
   views read that final database.

The same limits, modes, macros, offsets and crossings are signed off for the ECO as for release 1.1. The frozen
check compares the ECO's layout with release 1.1's: ports, placement, pins, pin order and outline must be kept, and
the clock tree if its new branch allows. Its counts of added, removed, resized and moved cells and of rerouted nets
are held to twice the estimate, and no cell may move.

12.5 Timing of the new paths
----------------------------

``stream_error`` is one of the stream inputs' first registers, which in release 1.1's layout take ``clk`` from a
port branch at the pin ahead of the tree, about 1 ns early at the fast corner. Its path to the clock gate's enable
therefore needs hold margin, as its existing path to STREAM_ERROR has. ``beat_index``, ``beat_channel``, the START decode and
the new flops are on the register tree. The path from the held address through ``position_select`` to the read
value is covered by the existing two-cycle exception from ``u_regs.address`` to ``u_regs.register_value``, whose
assertion in ``trk_regs`` stays. In ``shift`` mode the clock gate is opened by ``scan_en`` on its test input, and the
new flops shift through their scan inputs like every other flop.

=================
Trial placement
=================

Run place-6 took the six-channel RTL of commit 450a732 from synthesis through detailed placement with
``make place`` (ORFS, 8 threads, 5 min 30 s). The first placement of the full RTL (run trial-8, the RTL before the
fixes below) had missed the clock by 6.10 ns before any timing repair.

.. image:: placement.png

The picture shows the SRAMs in grey, flops in blue, clock gates in red, buffers in orange and other logic in green.

Cause and fix
=============

The worst path of trial-8 ran from the register port's held address, a register of the configuration domain bounded
to one ``clk`` period as a crossing, through the whole address decode and read multiplexer of ``trk_regs`` into its
read data register. The stitcher's register file read added its 8:1 row multiplexer and a 28-bit adder in one cycle
(-3.83 ns), and the phase loop and the estimator's divider step followed at -2.50 and -1.66 ns.

* ``trk_regs`` now copies the held request into ``clk`` registers when the synchronized request rises, registers its
  decode, registers the memory-window request and pipelines the register read data one stage before the memory data
  returns. The register port is slow, so the three added cycles cost nothing.
* ``trk_stitcher`` captures the register file row at start.
* The flow repairs setup after global placement (``flow/repair_placed.tcl``), since placement alone only buffers for
  slew and load behind an area-oriented mapping.

Result
======

The repair reported a worst slack of +0.01 ns after the resizer. After detailed placement, with the functional SDC,
ideal clocks and placement parasitics at the slow corner:

.. code-block:: text

   worst slack max -0.06
   tns max -0.11
   u_fft.u_butterfly.difference_real[15]$_DFF_P_/D   7.79   7.85   -0.06 (VIOLATED)
   u_fft.u_butterfly.difference_imag[15]$_DFF_P_/D   7.86   7.91   -0.05 (VIOLATED)
   u_chan_regfile.g_row[0].g_present.phase[31]$_DFF_P_/D   7.88   7.84   0.04 (MET)

===================================  ============  ============
Figure                               trial-8       place-6
===================================  ============  ============
WNS, slow corner                     -6.10 ns      -0.06 ns
TNS, slow corner                     -657.2 ns     -0.11 ns
Phase loop slack                     -2.50 ns      +0.04 ns
SRAM read slack (worst macro)        not read      +0.24 ns
Placed cells                         38,406        35,849
===================================  ============  ============

The target for this stage, a WNS within 5% of the period (-0.43 ns), is met. The SRAM read slacks of the six macros
are +0.80, +1.11, +0.92, +0.24, +0.85 and +1.06 ns (sample memories 0 to 3, spectrum A and B), read as the worst
path through each macro's outputs. The phase loop runs from ``u_stream_in.beat_channel`` through read port 0 and the
32-bit add to the row's phase flops in 7.84 ns.

The outline is 1,502.88 um by 1,156.68 um of core (aspect 1.2993) at a starting utilization of 52.99%, computed from
28,698 synthesized cells (442,808 um2) and the macros. The floorplan check passes, and fails on its bad case (a pin
moved to the north edge). ``signoff run --early`` on ``3_3_place_gp.odb`` passes lock, constrained, exceptions and sdc.

Not checked here: hold (before the clock tree, with ideal clocks), the fast corner, the ``shift`` mode's slack,
routing and everything after it. The scan chains are not stitched yet, so 8,802 scan pins have no driver.

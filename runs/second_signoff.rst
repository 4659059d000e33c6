==============
Second sign-off
==============

Run full-2 rebuilt the layout from the RTL of commit 38adc90 with the scan chains stitched, the register read as a
two-cycle path and the back-end scripts of that commit (``make finish``, 8 threads). The trunk and SRAM clock nets
still carried the names of cells, which stops every tool that reads the written netlist. The scripts were corrected
after the run (commit f41da84 and the commit of this record). For this record the nets were renamed on copies of
``6_final.odb``: full-2 ran ``signoff run signoff/trk.toml --record`` in full on a copy with the trunk nets renamed
(run time about 50 min on 10 cores), and full-2b ran the netlist checks again (``--only gatesim, equiv, rtl,
structure, crossings, power, ir, parasitics``) on a copy with the SRAM clock nets renamed too. The rename changes no
cell, wire or shape. The next ``make signoff`` builds the corrected names from the scripts directly.

.. image:: final_layout.png

The picture shows the routed layout without fill: SRAMs in grey, flops in blue, clock gates and their copies in red,
buffers and delay cells in orange and other logic in green.

Result
======

Passed in full-2 or full-2b: lock, design, bench, coverage, mutants, size, placement, macros, grid, routing,
antenna, DRC (no violation, SRAMs as black boxes, density not checked, 37 min), LVS, corners, clocks, sdc,
constrained, exceptions, goals, gatesim (both netlists, every start), equiv,
structure (the lockup latch listed), crossings, parasitics, power (34.3 mW) and IR drop (0.04%, 0.48 mV).

.. code-block:: text

   PASS  constrained  19 of 20 items passed        (the scan pins now reach the chains)
   FAIL  gatesim      24 of 25 items passed        (only the stale pending row)
   FAIL  equiv        6 of 7 items passed          (only the stale pending row)
   OPEN  rtl          5 of 6 items passed
         fail registers: 441 of 4376 registers' next states differ from the RTL
   figures: power_mw=34.331 ir_drop_pct=0.0397

Still open, each in ``signoff/pending``:

* rtl: synthesis merged or moved 114 pipeline registers of the compressor and the CORDIC, and the comparison by
  random runs finds 441 registers whose next state differs. Equivalence with the synthesized netlist and the gate
  simulations pass, so the difference lies between the RTL as the check reads it and synthesis. Not yet diagnosed.
* slack: func setup -0.33 ns at the slow corner on 7 endpoints from the FFT's sample-block register into the
  butterfly, one func hold miss of 0.3 ps at the fast corner on a spectrum A input, and the ``shift`` hold and
  removal misses on the input ports (-2.13 ns and -2.00 ns at slow), since the flow repairs hold only with the
  functional constraints.
* electrical: one register-port read path over the slew limit (2.569 ns against 2.507) and the A_DOUT pins of
  sample memory 0 over their load limit (85.9 fF against 64), because the wrapper's read register is not placed at
  the macro's pin edge.

The project's own checks on this layout all passed:

.. code-block:: text

   check_scan: 4445 scan flops in 8 chains of 555 to 556
   scan_shift_tb: chain 7 length 556, 621 bits compared, 0 mismatches      (on the renamed copy)
   check_clock: slow insertion 1.922 ns (cap 2.7, target 2.4)
   check_clock: slow skew 0.444 ns (cap 0.60, target 0.45)
   check_clock: fast insertion 0.900 ns, fast skew 0.223 ns
   check_regfile: 2168 cells, 73839 um2
   check_regfile: phase loop setup slow 0.434 ns, setup fast 5.123 ns, hold fast 0.317 ns
   check_gds: PASS no TopMetal2 shape

=========================  ===========  ===========
Figure                     full-1       full-2
=========================  ===========  ===========
Placed cells               40,033       41,802
DRC violations             0            0
Setup, func, slow          -0.41 ns     -0.33 ns
Hold, func, fast           +0.004 ns    -0.0003 ns
Hold, shift, slow          -2.10 ns     -2.13 ns
Clock skew, slow           0.48 ns      0.444 ns
Clock insertion, slow      2.34 ns      1.92 ns
Phase loop setup, slow     +0.054 ns    +0.434 ns
Power                      not run      34.3 mW
IR drop                    not run      0.04%
=========================  ===========  ===========

The clock figures of full-1 were read after the tree with placement parasitics, those of full-2 on the routed layout
with extracted parasitics.

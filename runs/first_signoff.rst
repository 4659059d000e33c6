=============
First sign-off
=============

Run full-1 took the six-channel RTL through the clock tree, routing and GDS with the working tree of commit 38adc90
before its scan stitching was in (the flops were scan flops, but no chain was stitched), and ran
``signoff run signoff/trk.toml`` in full on a copy of its results (45 min on 6 cores, 28 of them in DRC). It is the
first complete report. The verdict was SIGNOFF FAIL, with 18 checks passed.

Passed
======

lock, design, bench, coverage (100% of lines, 99.6% of branches), mutants (30 of 30 and 18 of 20), size
(28,622 logic cells of the 62,000 planned), placement, macros, grid, routing (no router violation), antenna, clocks,
corners, sdc, exceptions, goals, LVS and DRC (no violation, the SRAMs taken as black boxes, density not checked).

.. code-block:: text

   PASS  routing      6 of 6 items passed, 506 s
   PASS  lvs          10 of 10 items passed, 571 s
   PASS  drc          3 of 3 items passed, 2678 s
   figures: placed_cells=40033 cell_area_um2=6.7211e+05 wire_length_um=1.7349e+06 setup_slack_ns=-0.40596
            hold_slack_ns=-2.0983 utilisation_pct=66.18 router_violations=0 drc_violations=0

Failed, with cause and fix
==========================

==============  ===========================================================  ===========================================
Check           Seen                                                         Cause and fix
==============  ===========================================================  ===========================================
gatesim,        ``Cannot add cell \clock_trunk1 because a signal with the      The trunk script named each repeater and
equiv, rtl,     same name was already created``                               its output net alike. The nets are now
structure,                                                                    ``clock_trunk_netN`` (commit f41da84)
crossings,
power, ir
parasitics      5 of 40,050 loaded nets without parasitics, the four trunk     Likely the same naming fault, to be read
                nets and one SRAM clock net                                   again on the next run
slack           func setup -0.41 ns from ``u_regs.address`` to                The read is now a two-cycle path backed by
                ``u_regs.register_value``; shift hold -2.10 ns and removal    an RTL assertion. Shift-mode hold on the
                -1.95 ns from ``cfg_rst_n`` (test mode bypasses the reset      reset inputs is not repaired by the flow,
                synchronizers)                                                which repairs with the functional SDC
electrical      slew 2.67 ns (limit 2.507) on a register-port read path;      Open: a post-route repair of slew and
                325.8 fF (limit 300) on a fanout buffer; 69.6 fF (limit 64)   load, and the wrapper's read register
                on ``u_sample_mem_0`` A_DOUT[18]                              placed beside the macro pins
constrained     4 flops behind gate copies with no clock; 8,896 SCD and SCE    The tree builder dropped one of two sinks
                pins unconstrained                                            on one spot; the chains were not stitched
record          no row in ``runs/signoff.csv``                                A run with ``--record``
==============  ===========================================================  ===========================================

Figures at the corners (func mode unless named):

=====================  ==========  ==========  ===========
Corner                 Setup (ns)  Hold (ns)   Shift hold
=====================  ==========  ==========  ===========
slow 1.08 V, 125 C     -0.41       +0.047      -2.10
typical 1.2 V, 25 C    +2.08       +0.018      -1.36
fast 1.32 V, -40 C     +2.70       +0.004      -0.97
=====================  ==========  ==========  ===========

The project's clock script on the clock-tree database of this run gave 2.34 ns of insertion and 0.48 ns of skew at
the slow corner and 1.26 ns and 0.33 ns at the fast corner, over 4,352 flops, 1,819 clock-gate inputs and the six
SRAM clock pins, within the caps of 2.7 ns and 0.6 ns (the 0.45 ns skew target is missed by 0.03 ns). The register
file came to 2,151 cells and 73,314 um2, with a phase-loop setup slack of +0.054 ns at the slow corner and a hold
slack of +0.319 ns at the fast corner, from placement parasitics.

Not run: the scan shift simulation and the scan check on this layout (no chains), and the IR drop (no power figure).

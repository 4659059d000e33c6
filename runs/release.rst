===========
Release 1.0
===========

This record covers release 1.0 of the block. Both runs used 8 threads.

* full-11 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit d7b303b, with an empty build
  folder. It rebuilt every stage from synthesis through the ECO stage, ran every own check and its bad case, the
  sign-off run, the SRAM and port reports and the views, and wrote ``runs/signoff.csv``. It took 121 min.
* rel-11 is ``signoff run signoff/trk.toml -j 8 --release --out build/signoff_release`` on the build of full-11,
  without ``--record``, so that its ``record`` check compares its figures with ``runs/signoff.csv``. It took 15 min.

.. image:: final_layout.png

The picture shows the routed layout of full-11 without fill, drawn by ``scripts/layout_image.py`` from its
``6_final.odb``. SRAMs are grey, flops blue, clock gates and their copies red, buffers and delay cells orange, and
other logic green. It is byte for byte the picture of full-10.

Run full-11
===========

Commit d7b303b differs from commit 73ebcd2 of the closure run full-10 only in documents, run records and the removal
of a bench, with its line in the Makefile, for RTL that ``rtl/`` no longer holds. Run full-11 rebuilt the closure run's layout exactly:
``6_final.odb``, ``6_final.v`` and every view (LEF, both Liberty models, both netlists, the SDC files and the pin
map) are byte for byte those of full-10, the SPEF files differ only in their date line, and every figure of the
sign-off report is equal except the bench's simulation time. ``runs/signoff.csv`` was written again without a change.

The ECO stage read and mended the same paths as in full-10:

.. code-block:: text

   eco: before worst setup 0.1555 ns, worst hold 0.0101 ns, setup violations 0
   eco: shift hold round 1, 76 endpoints short
   eco: shift hold round 2, 0 endpoints short
   eco: repair worst setup 0.1555 ns, worst hold 0.0302 ns, setup violations 0
   eco: 516 nets touched, 381 wires removed
   [INFO GRT-0015] Inserted 38 diodes.
   [INFO ANT-0002] Found 0 net violations.

The own checks and the sign-off run, copied from the run's output:

.. code-block:: text

   check_floorplan: die 1528.32 x 1175.58 um, aspect 1.3001
   check-floorplan-bad: the checker refused the 1.291:1 die, as it should
   check_scan: 4397 scan flops in 8 chains of 549 to 550
   scan_shift_tb: PASS
   check_gds: PASS no TopMetal2 shape
   xprop: good passes

   PASS  slack        42 of 42 items passed, 347 s
   PASS  coverage     3 of 3 items passed, 404 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 99.6% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1031 s
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 96 (control): rtl/trk_control.sv:59: 'stage == STAGE_IDLE' stuck at 1, in the logic of u_control.dispatch
   PASS  drc          3 of 3 items passed, 2545 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   check_sram: PASS
   port_hold: PASS
   check_views: PASS LEF, 2 Liberty files and flat timing with the derates agree within 10 ps
   check-views-bad: the checker refused the shifted setup arc, as it should
   check-views-bad: the checker refused the obstructed pins, as it should

The full run ran 862 rules of the kit's DRC deck, the kit's extra rules among them.

Run rel-11
==========

The release bars count only the design's own bench for coverage and mutants, not the extra bench that counts the
sample-memory reads. The lines below are copied from the run's output:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 214 s
   PASS  drc          3 of 3 items passed, 772 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 872 s
           note: not a full proof: 7 of 14298 compare points rest on 20000 random cycles (u_estimator.square_low[10], u_estimator.square_low[11], u_estimator.square_low[12] and 4 more)
   PASS  mutants      2 of 2 items passed, 905 s
           note: survivor 91 (control): rtl/trk_fft.sv:175: u_fft.sample_read stuck at 1
           note: survivor 96 (control): rtl/trk_control.sv:59: 'stage == STAGE_IDLE' stuck at 1, in the logic of u_control.dispatch
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its items, from its ``report.json``: lines 760 of 760 (bar 90%), branches 280 of 281 (bar 90%, the uncovered one at
``rtl/trk_butterfly.sv:310``), mutants 30 of 30 over all modules (bar 85%) and 18 of 20 in control logic (90%, bar
70%), with 91 and 96 surviving. Every recorded figure lay within its bar of ``runs/signoff.csv``. At a release of
this size the DRC ran 590 rules, without the kit's extra rules, which the full run ran and passed.

Figures
=======

The figures of the closure run, the release run and the release bars, from their sign-off reports and own check
logs:

==========================  ============  ============  ============
Figure                      full-10       full-11       rel-11
==========================  ============  ============  ============
Placed cells                42,358        42,358        .
Cell area (um2)             693,607       693,607       693,607
Die area (um2)              1,796,662     1,796,662     1,796,662
Setup, func, slow           +0.122 ns     +0.122 ns     +0.122 ns
Hold, func, fast            +0.022 ns     +0.022 ns     +0.022 ns
Hold, shift, fast           +0.013 ns     +0.013 ns     +0.013 ns
Removal, shift, fast        +0.093 ns     +0.093 ns     +0.093 ns
Clock insertion, slow       2.182 ns      2.182 ns      .
Clock skew, slow            0.411 ns      0.411 ns      .
Phase loop setup, slow      +1.015 ns     +1.015 ns     .
SRAM read, slow             +0.410 ns     +0.410 ns     .
Power                       34.9 mW       34.9 mW       34.9 mW
IR drop                     0.05%         0.05%         0.05%
Six-channel bench           25,165        25,165        25,165
Control mutants             19 of 20      19 of 20      18 of 20
DRC rules run               862           862           590
Verdict                     PASS          PASS          PASS
==========================  ============  ============  ============

A dot marks a figure that the run does not make: the own checks ran in full-11 only.

Studies on the release layout
=============================

``make supply-study`` ran on the build of full-11 (4 threads, 7 min). Its table is in the integration notes, section
4.2: with the chip's TopMetal2 straps at 200 um per net the worst drop is 0.061%, against 0.051% with every strap fed
over its whole length. Its report equals that of the same study on full-10's build.

The port budget table of the integration notes, section 7, was read by ``make port-budget``, a reader written after
this run, from the endpoint slacks of full-11's sign-off timing runs, by interface: setup at slow, hold at fast, the
shift rows with recovery and removal. Read the same way from run full-4, it gives the figures of the notes' earlier
table. ``make port-budget-bad`` cuts a field from one slack row of a copy, and the reader refuses it.

The kit's antenna deck was also run on the GDS of full-11 in a stricter form, in which a net's diffusion counts as a
diode only where it is larger than 0.16 um2, so that the drain of a driver no longer relaxes the ratio (KLayout, 13
min). It reported no marker. With the 93 antenna diodes of the layout deleted from a copy of the GDS, the same deck
reported 166 markers of rule Ant.b (cumulative metal over gate area without a diode): 2 up to Metal2, 10 up to
Metal3, 28 up to Metal4 and 42 each up to Metal5, TopMetal1 and TopMetal2. The probe and its copy are not part of
``make signoff``, which leaves antennas to the sign-off command.

What stays open
===============

Each item below is open at the release, with its figure and reason. None of them is a sign-off miss, and
``signoff/pending`` is empty.

* The RTL assertions are not gated by reset. A simulation that starts from random flop values prints them in the
  first cycles; ``make xprop`` counted 20 messages before the resets act and none after. The gated RTL had a layout
  with a pin that the router left open (run full-5), and the cause was not found.
* Control mutants 91 and 96 survive the design's own bench (18 of 20). The extra bench catches 91 at the macro pins.
  96 cannot be seen: the back end is busy 576 cycles a block and blocks arrive at least 1,024 cycles apart.
* One branch of 281 is not covered: the saturation arm of the butterfly's twiddle product, which compressor data
  cannot reach.
* 7 of 14,298 compare points of the RTL comparison (``u_estimator.square_low``) rest on 20,000 random cycles.
* 42,358 placed cells against the estimate of about 31,000 (``channel_count.rst``).
* The 18 stream handshake registers stand 981 to 1,060 um from their pins.
* The timing models hold one clock-to-output value per arc, optimistic at the chip by up to 0.31 ns (hold at slow)
  and 0.13 ns (setup at fast).
* Metal5 straps over the standard cells were left out of the grid.
* Density and the SRAMs' inside were not checked at DRC and LVS.

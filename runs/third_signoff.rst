=============
Third sign-off
=============

Three runs make up this record. full-3 and full-4 ran with 8 threads and eco-3 with 6. The flow and the ECO gave
the same figures in all of them.

* full-3 is ``make signoff`` from a clean build at commit 621425b. Its synthesis maps the inferred memories to
  flip-flops before the memory passes, and its flow mends shift-mode input hold after the tree. It took 91 min.
* eco-3 ran the new ECO stage (``make eco``, commit 5868399) on a copy of the full-3 layout. It was followed by
  ``signoff run --only slack, electrical, clocks, routing, antenna, lvs, equiv, structure, corners, parasitics``.
* full-4 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 5868399, which writes
  ``runs/signoff.csv``. It took 99 min.

.. image:: final_layout.png

The picture shows the routed layout of full-4 without fill. SRAMs are grey, flops blue, clock gates and their
copies red, buffers and delay cells orange, and other logic green.

Run full-3
==========

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 722 s
         fail pending/*: nothing fails under the pending row trk:rtl: remove the row
   FAIL  electrical   19 of 20 items passed, 197 s
         fail pending/*: nothing fails under the pending row trk:electrical: remove the row
   OPEN  slack        41 of 42 items passed, 214 s
         fail setup/func/slow_1p08V_125C: -0.053713 ns (at least 0), u_compressor.u_code_gen.g2_address[2]$_DFF_PN0_/Q
         to u_compressor.u_code_gen.code_bits[5]$_DFF_P_/D; 1 of 10865 endpoints miss, by 0.05371 ns in all
   PASS  drc          3 of 3 items passed, 2302 s
   FAIL  record       12 of 16 items passed, 0 s
   SIGNOFF FAIL trk (not signed off): 26 passed; failed: rtl, electrical, record; open: slack

The RTL comparison and the electrical limits no longer fail. Their rows in the pending list were stale, and the
run fails on them for that reason alone. The record still held the figures of full-2. The shift-mode hold and
removal misses on the input ports are gone, and so is the func hold miss at the fast corner.

One setup path misses at the slow corner. It runs from the G2 address register through the code table into a
code bit register, and its last gate (an sg13g2_a221oi_1 with 71 fF of wire) has a slew of 1.44 ns. The flow's
own extraction gave the layout +0.42 ns, and sign-off's slow corner, which has 12% more capacitance, gave
-0.054 ns. The FFT path that missed by 0.33 ns in full-2 had the same kind of weak driver on a long wire. It no longer
misses in full-3, whose flow keeps 40% of the slew and load limits free in repair, up from 20%.

Run eco-3
=========

The ECO stage reads the SPEF that sign-off extracts, and repairs setup with 0.1 ns of margin and hold with the
flow's 0.03 ns. It then routes the touched nets again and writes the final report and GDS once more.

.. code-block:: text

   eco: before worst setup -0.0537 ns, worst hold 0.0162 ns, setup violations 1
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: repair worst setup 0.1986 ns, worst hold 0.0303 ns, setup violations 0
   eco: 109 nets touched, 66 wires removed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Its worst slack before the repair equals sign-off's to the picosecond. Its estimate after the repair was 60 ps
better than sign-off's. All ten checks passed, with setup at +0.139 ns and hold at +0.025 ns. The stage took 14 min.

Run full-4
==========

The own checks and the sign-off run all passed. The lines below are copied from the run's output.

.. code-block:: text

   check_floorplan: starting utilization 52.98%, core 1502.88 x 1156.68 um, aspect 1.2993
   check_scan: 4397 scan flops in 8 chains of 549 to 550
   scan_shift_tb: chain 7 length 550, 615 bits compared, 0 mismatches
   scan_shift_tb: PASS
   check_clock: slow insertion 2.065 ns (cap 2.7, target 2.4) at u_stream_in.beat_data[9]$_DFF_P_/CLK
   check_clock: slow skew 0.439 ns (cap 0.60, target 0.45) from u_estimator.u_denominator_gate.u_cell_copy11/CLK
   check_clock: fast insertion 0.977 ns (cap 2.7, target 2.4) at u_stream_in.beat_data[9]$_DFF_P_/CLK
   check_clock: fast skew 0.216 ns (cap 0.60, target 0.45) from u_estimator.u_denominator_gate.u_cell_copy11/CLK
   check_gds: PASS no TopMetal2 shape
   check_regfile: 2138 cells, 72913 um2
   check_regfile: phase loop setup slow   0.869 ns at u_chan_regfile.g_row[4].g_present.phase[30]$_DFF_P_/D
   check_regfile: phase loop setup fast   5.289 ns at u_chan_regfile.g_row[4].g_present.phase[30]$_DFF_P_/D
   check_regfile: phase loop hold  fast   0.327 ns at u_chan_regfile.g_row[1].g_present.phase[0]$_DFF_P_/D
   xprop: good passes

   PASS  slack        42 of 42 items passed, 201 s
   PASS  rtl          7 of 7 items passed, 771 s
         note: not a full proof: 7 of 14298 compare points rest on 20000 random cycles (u_estimator.square_low[10],
         u_estimator.square_low[11], u_estimator.square_low[12] and 4 more)
   PASS  lvs          10 of 10 items passed, 816 s
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  mutants      2 of 2 items passed, 971 s
         note: survivor 91 (control): rtl/trk_fft.sv:175: u_fft.sample_read stuck at 1
         note: survivor 96 (control): rtl/trk_control.sv:59: 'stage == STAGE_IDLE' stuck at 1, in the logic of u_control.dispatch
   PASS  drc          3 of 3 items passed, 2288 s
         note: density was not checked
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC and LVS runs treat the SRAMs as black boxes. The two surviving mutants and the seven compare points that
rest on random cycles are within the check's own bars.

Worst path of each class
========================

The worst path of each class at its worst corner, from the sign-off run's slack items:

=============  =====  ======  ==========  ===================================================================
Class          Mode   Corner  Slack (ns)  Path
=============  =====  ======  ==========  ===================================================================
Setup          func   slow    +0.139      ``u_code_gen.g2_address[2]`` to ``u_code_gen.code_bits[5]``
Hold           func   fast    +0.025      ``u_sample_mem_0.macro_write_data[7]`` to the SRAM's ``A_DIN[7]``
Recovery       func   slow    +2.729      engine reset synchronizer to ``u_regs.g_channel[4].delay[7]``
Removal        func   fast    +0.978      engine reset synchronizer to ``u_fft.sample_read_block[1]``
Output setup   func   slow    +0.904      ``u_control.done_flag`` to ``done``
Output hold    func   fast    +0.484      ``u_cfg_port.cfg_err`` to ``cfg_err``
Setup          shift  slow    +19.329     ``u_compressor.frequency_multiple[179]`` to ``scan_lockup_0_0``
Hold           shift  fast    +0.025      ``u_sample_mem_0.macro_write_data[7]`` to the SRAM's ``A_DIN[7]``
Removal        shift  fast    +0.027      ``rst_n`` to ``u_regs.memory_request[1]``
Output hold    shift  fast    +1.031      ``u_chan_regfile.g_row[5].g_present.code_phase[0]`` to ``scan_out[1]``
=============  =====  ======  ==========  ===================================================================

Figures
=======

==========================  ===========  ===========  ===========
Figure                      full-2       full-3       full-4
==========================  ===========  ===========  ===========
Placed cells                41,802       42,010       42,026
Cell area (um2)             693,072      688,020      688,296
Setup, func, slow           -0.33 ns     -0.054 ns    +0.139 ns
Hold, func, fast            -0.0003 ns   +0.016 ns    +0.025 ns
Hold, shift, slow           -2.13 ns     met          +0.101 ns
Removal, shift              -2.00 ns     met          +0.027 ns
Clock insertion, slow       1.92 ns      2.064 ns     2.065 ns
Clock skew, slow            0.444 ns     0.439 ns     0.439 ns
Phase loop setup, slow      +0.434 ns    +0.867 ns    +0.869 ns
Power                       34.3 mW      34.2 mW      34.2 mW
IR drop                     0.04%        0.04%        0.04%
RTL comparison              441 differ   pass         pass
Verdict                     FAIL         FAIL         PASS
==========================  ===========  ===========  ===========

The shift hold and removal figures of full-2 are at the slow corner, those of full-4 at their worst corner.

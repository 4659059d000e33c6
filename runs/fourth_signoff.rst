===============
Fourth sign-off
===============

This record covers the closure under the outline goal (a die of at most 1,800,000 um2 at 1.3:1). All runs used 8
threads, except the ECO trials on copies (6 threads).

* full-5 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 1807c8a. It has the new outline, the
  reset-gated RTL assertions of commit 7059a59, the SRAM and port reports and the views. It stopped in the ECO
  stage.
* eco-5 ran the ECO stage again on the full-5 layout, with a step that routes open nets again, and was checked by
  ``signoff run --only parasitics,slack,routing``.
* full-6 is the same from a fresh clone of commit 5ff5c87, which has the frozen RTL of commit 38adc90 again. It
  failed on shift-mode removal.
* eco-6 ran the ECO stage of commit 9b9c234 on a copy of the full-6 layout. That stage also mends shift-mode input
  hold and removal on sign-off's parasitics.
* full-7 to full-9 were started from commits 4e1c3cd, 6be6423 and 9b9c234 and stopped, each when a fault of its
  commit showed, in eco-5, in the first trial of eco-6 and in full-6's view check.
* full-10 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 73ebcd2, which writes
  ``runs/signoff.csv``. It took 129 min.

.. image:: final_layout.png

The picture shows the routed layout of full-10 without fill. SRAMs are grey, flops blue, clock gates and their copies
red, buffers and delay cells orange, and other logic green.

Outline
=======

The die is now the 1.3:1 rectangle, since it is the outline that the chip receives (the specification, section
8.1). With the core margins unchanged, the core grew to 1,508.16 x 1,152.90 um at 52.97% starting utilization and
the die to 1,528.32 x 1,175.58 um (1.3001, 1,796,662 um2). The floorplan check holds the die's ratio and refuses the
earlier 1.291:1 die.

Run full-5
==========

The gated assertions leave the logic as it was, but Yosys maps the reordered netlist differently. Global routing
read -0.39 ns on a stitcher path that had not been critical before, and the flow's own final report +0.19 ns. The
ECO stage then stopped at sign-off's extraction:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 87 s
         fail slow_1p08V_125C: 1 of 42369 loaded nets have no or partial parasitics (unrouted or open?): _07286_

The SPEF shows the net in two pieces. Pin A1 of an sg13g2_o21ai_1 was left unconnected by the detailed router,
which reported no violation.

Run eco-5
=========

The ECO stage was given a step that routes the nets that sign-off names as open again, and ran on the full-5 layout.
It rerouted the net, and the router left the same pin open again. The check then read:

.. code-block:: text

   eco: before worst setup 0.0009 ns, worst hold 0.0092 ns, setup violations 0
   eco: repair worst setup 0.1084 ns, worst hold 0.0319 ns, setup violations 0
   FAIL  parasitics   0 of 3 items passed, 276 s
         fail slow_1p08V_125C: 1 of 42382 loaded nets have no or partial parasitics (unrouted or open?): _07286_
   FAIL  slack        41 of 42 items passed, 276 s
         fail removal/shift/fast_1p32V_m40C: -0.062378 ns (at least 0), rst_n to u_stitcher.state[2]$_DFFE_PN0P_/RESET_B

Setup was met at +0.049 ns. The open pin was not understood within this closure, so the step was reverted, and the
RTL went back to the frozen text to get a layout without it. The gated RTL stays in the history (commit 7059a59).

Run full-6
==========

With the frozen RTL on the new outline, global routing read +0.34 ns and the flow's final report +0.42 ns. The
extraction found no open net. The ECO stage read +0.156 ns of setup before its repair and only mended hold. Every
check but one passed:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 388 s
         fail removal/shift/fast_1p32V_m40C: -0.066414 ns (at least 0), rst_n to u_fft.u_butterfly.stage_valid[1]$_DFF_PN0_/RESET_B;
         19 of 247 endpoints miss, by 0.6929 ns in all

The view check failed too. Its flat run timed ``6_final.v``, which leaves out the 55 antenna diodes that the
database and the models hold, and two register-port arcs came out 26 ps apart:

.. code-block:: text

   check_views: FAIL slow_1p08V_125C setup_rising cfg_wdata[14] fall: Liberty 4.2627 ns, flat 4.2367 ns
   (at u_cfg_port.access_write_data[14]$_DFF_P_/D), off by +0.0260 ns

The netlist view is now written from the database with its diodes, and the check times it. On full-6's database
the check then passed with every arc within 1 ps.

In shift mode ``rst_n`` acts on every flop directly, and its removal check at the fast corner is the mirror of the
port hold. The flow mends it after the tree on its own estimate of the parasitics, and in run full-4 that left
+0.027 ns. On this layout the routed wires took it below zero at 19 flops, the same kind of miss as in eco-5.

Run eco-6
=========

The ECO stage now mends shift-mode input hold and removal again, on sign-off's parasitics and to 0.1 ns, with the
shift SDC read over the flow's as after the tree. On the copy of the full-6 layout:

.. code-block:: text

   eco: before worst setup 0.1555 ns, worst hold 0.0215 ns, setup violations 0
   eco: shift hold round 1, 76 endpoints short
   eco: shift hold round 2, 0 endpoints short
   eco: repair worst setup 0.1555 ns, worst hold 0.0307 ns, setup violations 0
   eco: 448 nets touched, 337 wires removed
   [INFO ANT-0002] Found 5 net violations.
   [INFO GRT-0015] Inserted 38 diodes.
   [INFO ANT-0002] Found 0 net violations.
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 115 s
   PASS  slack        42 of 42 items passed, 115 s
   PASS  routing      6 of 6 items passed, 335 s

The 76 delay cells took the worst shift removal from -0.066 ns to +0.093 ns. The cells and the nets that detailed
placement moved for them cost 0.033 ns of setup (+0.122 ns). The stage ran on full-6's final layout, after that run's
own ECO, so its figures are a trial of the stage and not those of a closure run.

Its first trial stopped in the antenna rounds (DPL-0036), because the fill left no room for the diodes. The rounds
now take the fill out while diodes are placed.

Run full-10
===========

The ECO stage started from the same routed database as full-6 and mended it as in eco-6:

.. code-block:: text

   eco: before worst setup 0.1555 ns, worst hold 0.0101 ns, setup violations 0
   eco: shift hold round 1, 76 endpoints short
   eco: repair worst setup 0.1555 ns, worst hold 0.0302 ns, setup violations 0
   eco: 516 nets touched, 381 wires removed
   [INFO GRT-0015] Inserted 38 diodes.
   [INFO ANT-0002] Found 0 net violations.

Every own check, every bad case, the sign-off run, the reports and the views passed. The lines below are copied from
the run's output.

.. code-block:: text

   check_floorplan: starting utilization 52.97%, core 1508.16 x 1152.90 um
   check_floorplan: die 1528.32 x 1175.58 um, aspect 1.3001
   check-floorplan-bad: the checker refused the 1.291:1 die, as it should
   check_scan: 4397 scan flops in 8 chains of 549 to 550
   scan_shift_tb: PASS
   check_clock: slow insertion 2.182 ns (cap 2.7, target 2.4) at u_regs.memory_write_data[18]$_DFF_P_/CLK
   check_clock: slow skew 0.411 ns (cap 0.60, target 0.45) from u_regs.g_channel[3].g_block[0].u_phase_gate.u_cell_copy3/CLK
   check_clock: fast insertion 1.014 ns (cap 2.7, target 2.4) at u_stream_in.beat_data[6]$_DFF_P_/CLK
   check_clock: fast skew 0.187 ns (cap 0.60, target 0.45) from u_regs.g_channel[3].g_block[0].u_phase_gate.u_cell_copy3/CLK
   check_gds: PASS no TopMetal2 shape
   check_regfile: 2161 cells, 73623 um2
   check_regfile: phase loop setup slow   1.015 ns at u_chan_regfile.g_row[5].g_present.phase[29]$_DFF_P_/D
   check_regfile: phase loop hold  fast   0.338 ns at u_chan_regfile.g_row[3].g_present.phase[0]$_DFF_P_/D
   xprop: good passes

   PASS  slack        42 of 42 items passed, 336 s
   PASS  rtl          7 of 7 items passed, 653 s
   PASS  lvs          10 of 10 items passed, 757 s
   PASS  gatesim      24 of 24 items passed, 948 s
   PASS  mutants      2 of 2 items passed, 1197 s
   PASS  drc          3 of 3 items passed, 2540 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   check_sram: PASS
   port_hold: PASS
   check_views: PASS LEF, 2 Liberty files and flat timing with the derates agree within 10 ps
   check-views-bad: the checker refused the shifted setup arc, as it should
   check-views-bad: the checker refused the obstructed pins, as it should

The DRC and LVS runs treat the SRAMs as black boxes, and density was not checked. The surviving control mutant (96)
and the seven compare points that rest on random cycles are within the checks' own bars.

Worst path of each class
========================

The worst path of each class and mode at its worst corner, from the sign-off run's slack items of full-10:

=============  =====  ======  ==========  ===================================================================================
Class          Mode   Corner  Slack (ns)  Path
=============  =====  ======  ==========  ===================================================================================
Setup          func   slow    +0.122      ``u_compressor.u_code_gen.g2_address[1]`` to ``u_compressor.u_code_gen.code_bits[1]``
Hold           func   fast    +0.022      ``u_spectrum_mem_a.macro_address[7]`` to ``u_spectrum_mem_a.u_macro/A_ADDR[7]``
Recovery       func   slow    +3.195      ``u_engine_reset_sync.second_stage`` to ``u_control.run_start``
Removal        func   fast    +1.104      ``u_engine_reset_sync.second_stage`` to ``u_estimator.step[0]``
Output setup   func   slow    +0.926      ``u_control.done_flag`` to ``done``
Output hold    func   fast    +0.514      ``u_cfg_port.cfg_ack`` to ``cfg_ack``
Setup          shift  slow    +18.876      ``u_compressor.read_frequency[7]`` to ``scan_lockup_0_0``
Hold           shift  fast    +0.013      ``u_regs.access_acknowledge`` to ``u_cfg_port.u_acknowledge_sync.first_stage``
Recovery       shift  slow    +26.897      ``rst_n`` to ``u_control.run_start``
Removal        shift  fast    +0.093      ``rst_n`` to ``u_estimator.step[0]``
Output setup   shift  slow    +25.864      ``u_cfg_port.cfg_rdata[2]`` to ``cfg_rdata[2]``
Output hold    shift  fast    +1.072      ``u_spectrum_mem_a.macro_write_data[0]`` to ``scan_out[2]``
=============  =====  ======  ==========  ===================================================================================

SRAM paths and port hold
========================

``make check-sram`` timed the six SRAMs on the extracted layout of full-10, one corner a session:

=================  ===========  ===========  ===========  ===========  ===========
Macro              Read, slow   Input setup  Address      Data hold    Enables
                                slow         hold, fast   fast         hold, fast
=================  ===========  ===========  ===========  ===========  ===========
u_sample_mem_0     +0.492       +6.343       +0.082       +0.030       +0.205
u_sample_mem_1     +0.871       +6.672       +0.033       +0.187       +0.169
u_sample_mem_2     +0.785       +6.239       +0.031       +0.031       +0.257
u_sample_mem_3     +0.410       +6.072       +0.064       +0.046       +0.310
u_spectrum_mem_a   +0.638       +6.687       +0.022       +0.024       +0.158
u_spectrum_mem_b   +0.972       +6.622       +0.031       +0.156       +0.157
=================  ===========  ===========  ===========  ===========  ===========

The worst read path runs from the clock of ``u_sample_mem_3`` through ``A_DOUT[29]`` to its read register (+0.410
ns), and the worst input hold is at ``A_ADDR[7]`` of ``u_spectrum_mem_a`` (+0.022 ns at fast, +0.115 ns at slow).
Every pin of every group was timed (32 read, 44 input, 9 address, 32 data and 3 enable pins per macro).

``make port-hold`` counted the cells between each input port and its first registers on the final layout:

===============  =====  =========  ============  ===========  =============  =================
Interface        Ports  Registers  Delay cells   Area (um2)   Clock at fast  Worst hold, fast
===============  =====  =========  ============  ===========  =============  =================
Stream inputs    34     50         219           3,576        0.91-0.99 ns   +0.158 ns (func)
Register port    47     103        527           8,606        1.17-1.29 ns   +0.262 ns (shift)
Resets           2      249        112 + 72      3,005        0.85-1.17 ns   +0.093 ns (shift)
Test inputs      10     6,242      147 + 116     4,295        0.81-1.29 ns   +0.111 ns (shift)
===============  =====  =========  ============  ===========  =============  =================

The delay cells are the flow's port mending after the tree (``hold_mend``), plus those of repair and of the ECO
stage. They follow from the minimum input delay of 0 against the pin, because each capture register sees its clock
the insertion delay later. The stream inputs are mended in func mode, where ``clk`` reaches the stream registers
0.91 to 0.99 ns after its pin at the fast corner. The register-port inputs need their cells in shift mode, where the
configuration domain runs on ``clk`` through the clock mux and sees it 1.17 to 1.29 ns late. In func mode their
worst hold is +1.127 ns against ``cfg_clk``. The resets and the test inputs have no hold check in func mode.

The cluster at the south-west corner leaves the planned places free. ``clock_root`` stands at (18.00, 17.01) um,
18.3 um from the ``clk`` pin, and the 32 stream data registers lie 34 to 138 um from their pins. The 18 handshake
registers behind ``s_axis_tvalid`` and ``s_axis_tlast`` (the valid and index state of the stream input) are not in
the south-west. They stand in the band near the compressor, 981 to 1,060 um from their pins, which the specification,
section 8.2, does not plan. Their paths meet setup and hold.

Figures
=======

The figures of run full-4 (the previous record, on the earlier 1.291:1 die) and of the two complete runs of this
record, from their sign-off reports and own check logs:

==========================  ============  ============  ============
Figure                      full-4        full-6        full-10     
==========================  ============  ============  ============
Placed cells                42,026        42,244        42,358      
Cell area (um2)             688,296       692,159       693,607     
Die area (um2)              1,796,212     1,796,662     1,796,662   
Setup, func, slow           +0.139 ns     +0.155 ns     +0.122 ns   
Hold, func, fast            +0.025 ns     +0.021 ns     +0.022 ns   
Hold, shift, fast           +0.025 ns     +0.014 ns     +0.013 ns   
Removal, shift, fast        +0.027 ns     -0.066 ns     +0.093 ns   
Clock insertion, slow       2.065 ns      2.181 ns      2.182 ns    
Clock skew, slow            0.439 ns      0.405 ns      0.411 ns    
Phase loop setup, slow      +0.869 ns     +1.010 ns     +1.015 ns   
Power                       34.2 mW       34.9 mW       34.9 mW     
IR drop                     0.04%         0.05%         0.05%       
Verdict                     PASS          FAIL          PASS        
==========================  ============  ============  ============

=============
Release 1.1.1
=============

Release 1.1.1 lays out release 1.1's design again with two changes to its clocking. Release 1.1 clocked the stream
inputs' 50 first registers and the clock mux's ``clk`` input from a branch at the ``clk`` pin, ahead of the tree, and
its clock check left that branch out of the skew. Over every sink its skew was 1.947 ns at the slow corner and
0.878 ns at the fast corner (run full-18, integration notes of release 1.1), against the cap of 0.6 ns. Its SDC also
gave ``clk`` 8.503 ns, the period of the rounded 117.6 MHz, where 115 x 1.023 MHz is 8.5001 ns.

The branch is removed, so every register hangs on the tree. The stream registers still stand at their pins, and
the tree stage's hold mending puts delay cells on their input paths. The clock check counts every flop, latch and
SRAM clock pin, and the core clock is constrained at 8.500 ns. Every run below used 8 threads.

* full-20 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit e5d1b5d, with an empty build folder.
  It rebuilt every stage from synthesis through the ECO stage, ran every own check and its bad case, the sign-off
  run, the SRAM and port reports and the views, and wrote ``runs/signoff.csv``, which is committed. It took 181
  minutes.
* rel-20 is ``signoff run signoff/trk.toml -j 8 --release --out build/signoff/trk_release`` on the build of full-20.
* The clock check of release 1.1 (``scripts/check_clock.tcl`` at commit b3d7511) and the present one were run with
  the bad case ``tests/cases/clock_port_branch.tcl`` on full-20's tree-stage database, ``4_1_cts.odb``.
* ``make clock-shift-report`` (commit f5ee906) read full-20's final database.
* ``make supply-study`` and ``make clock-levels`` read full-20's final database and sign-off run.

.. image:: final_layout_1_1_1.png

The picture shows the routed layout of full-20 without fill, drawn by ``scripts/layout_image.py`` from its
``6_final.odb``. SRAMs are grey, flops blue, clock gates and their copies red, buffers and delay cells orange, and
other logic green. The stream registers and their delay cells fill the south-west corner beside the pins.

.. image:: clock_tree_1_1_1.png

The clock tree of full-20, drawn by ``scripts/clock_image.py`` from the same database, joins each clock driver to
its loads with a straight line. Red is the root, the trunk and the tree above the gates with the register tree, blue
the trees below the gates, and black the gates and their copies. No branch leaves the root ahead of the tree.

Outcome
=======

full-20 ended ``SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with every
own check, its bad case and the views passing, and ``make signoff`` exited 0. rel-20 took 17 minutes and ended
``SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the record's 17 of 17 items
and the same survivors 91 and 96 among the control mutants (18 of 20) as in releases 1.0 and 1.1.

The clock check passed at both corners over every sink:

.. code-block:: text

   check_clock: 6_final.odb, slow corner, extracted, 6_final.spef parasitics
   check_clock: sinks    count  min (ns)  max (ns) slew (ns)
   check_clock: flops     4308     1.957     2.273     0.130
   check_clock: latches      1     2.067     2.067     0.031
   check_clock: srams        6     2.088     2.172     0.078
   check_clock: gates      276     1.436     1.632     0.079
   check_clock: slow insertion 2.273 ns (cap 2.7, target 2.4) at u_stream_in.beat_data[26]$_DFF_P_/CLK
   check_clock: slow skew 0.316 ns (cap 0.60, target 0.45) from u_compressor.partial_q[20]$_DFF_P_/CLK
   check_clock: fast insertion 1.072 ns (cap 2.7, target 2.4) at u_stream_in.beat_data[26]$_DFF_P_/CLK
   check_clock: fast skew 0.179 ns (cap 0.60, target 0.45) from u_compressor.partial_q[20]$_DFF_P_/CLK

The bad case hangs the register behind ``s_axis_tvalid`` on a buf_16 named ``clock_port_root`` at the ``clk`` pin,
as release 1.1 did. The check of release 1.1 passed it, and the present one refused it:

.. code-block:: text

   release 1.1's check:
   check_clock: port        1     0.193     0.193     0.037
   check_clock: slow skew 0.382 ns (cap 0.60, target 0.45) from u_compressor.partial_q[20]$_DFF_P_/CLK
   check_clock: PASS
   present check:
   check_clock: flops     4308     0.193     2.590     0.161
   check_clock: slow skew 2.397 ns (cap 0.60, target 0.45) from u_stream_in.s_axis_tready$_DFFE_PN0P_/CLK
   check_clock: FAIL skew 2.397 ns over the cap of 0.60 ns

The latest sinks are the stream registers at the pins, about 1 mm from the tree's centre at (901, 587) um, and the
earliest is a compressor flop. In shift mode the 89 flops of the configuration domain are reached through the mux, which hangs on a leaf of
the tree, and their own tree:

.. code-block:: text

   check_clock: 6_final.odb, shift mode, slow corner, extracted, 6_final.spef parasitics
   check_clock: config      89     2.278     2.694     0.070
   check_clock: slow insertion 2.694 ns (no cap in shift mode) at u_cfg_port.access_write_data[0]$_DFF_P_/CLK
   check_clock: slow skew 0.737 ns (no cap in shift mode) from u_compressor.partial_q[20]$_DFF_P_/CLK
   check_clock: fast insertion 1.216 ns (no cap in shift mode) at u_cfg_port.access_address[0]$_DFF_P_/CLK
   check_clock: fast skew 0.323 ns (no cap in shift mode) from u_compressor.partial_q[20]$_DFF_P_/CLK

The shift-mode skew is over 0.6 ns at slow. Sign-off reports the same case as its figure ``clock_skew_ns``
(0.716 ns, its own arrivals in shift mode at slow), which it does not judge. The caps are held in func mode, where
``clk`` is the core clock, and the shift-mode figure is listed open in the README.

Sign-off's ``sdc`` check refuses the period of release 1.1. An early run (``signoff run --early`` on full-20's
``3_3_place_gp.odb``) of a clone of commit f5ee906 with ``create_clock -period 8.503`` restored printed:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 61 s
           fail period/func: clk: 8.503 ns (at most 8.5, [[timing.clock]] period_ns)
           fail target/clk: 8.503 ns (at most 8.5), the shortest period of any mode, against the design's target_ns

The ECO stage found the stream handshake paths short at sign-off's extraction, which the flow's global-route
estimate had passed:

.. code-block:: text

   eco: before worst setup -1.2373 ns, worst hold 0.0011 ns, setup violations 11
   0* | ... |   -1.237 | ... | u_stream_in.next_index\[10\]$_DFF_PN0_/D
   eco: repair worst setup 0.1172 ns, worst hold 0.0307 ns, setup violations 0

Their registers stand at the pins and their next-state logic about 1 mm away in the core (``_52883_`` at
(720, 416) um drives ``u_stream_in.next_channel[0]`` at (90, 125) um through a delay cell), and the stage sized
eight cells to repair them. The worst stream input path keeps +0.186 ns (``make port-budget``), listed open in the
README.

Figures
=======

The figures of release 1.1 and release 1.1.1, from the sign-off reports and own check logs of full-18 and full-20.
Release 1.1 was timed at 8.503 ns and release 1.1.1 at 8.500 ns.

=================================  ============  ============
Figure                             full-18       full-20
=================================  ============  ============
Power                              18.10 mW      19.01 mW
Clock network power                7.98 mW       8.76 mW
Sequential power                   8.64 mW       8.68 mW
Combinational power                1.23 mW       1.31 mW
SRAM power                         0.25 mW       0.26 mW
Placed cells                       36,274        36,409
Cell area (um2)                    600,862       604,453
Die area (um2)                     1,796,662     1,796,662
Setup, func, slow                  +0.185 ns     +0.128 ns
Hold, func, fast                   +0.029 ns     +0.030 ns
Hold, shift, fast                  +0.029 ns     +0.030 ns
Removal, shift, fast               +0.087 ns     +0.113 ns
Clock insertion, slow              2.288 ns      2.273 ns
Clock skew over every sink, slow   1.947 ns      0.316 ns
Clock skew over every sink, fast   0.878 ns      0.179 ns
Clock slew, typical                93 ps         85 ps
Phase loop setup, slow             +0.994 ns     +0.869 ns
Stream input setup, slow           +0.428 ns     +0.186 ns
IR drop                            0.061%        0.033%
Six-channel bench                  25,165        25,165
Verdict                            PASS          PASS
=================================  ============  ============

The clock network takes 0.78 mW more than in release 1.1. Its cells grew from 1,676 to 1,732, among them the
leaves that now reach the stream registers at the south-west corner. The hold and delay cells grew from 1,132 to
1,268.

The cells by kind, from ``make count-cells`` on full-20's final layout:

==============================  ======  ===========
Kind                            Cells   Area (um2)
==============================  ======  ===========
Logic                           24,560  224,496
Flops                           4,398   279,282
Tie cells                       652     4,732
Clock tree                      1,732   43,743
Hold and delay cells            1,268   20,706
Repair buffers                  3,742   31,184
Antenna diodes                  57      310
Total without fill and decap    36,409  604,453
==============================  ======  ===========

The worst path of each class and mode at its worst corner, from the sign-off report of full-20:

=============  =====  ======  ==========  ===================================================================================
Class          Mode   Corner  Slack (ns)  Path
=============  =====  ======  ==========  ===================================================================================
Setup          func   slow    +0.128      ``u_compressor.u_code_gen.g1_address[0]`` to ``u_compressor.u_code_gen.code_bits[1]``
Hold           func   fast    +0.030      ``u_spectrum_mem_b.macro_write_data[23]`` to ``u_spectrum_mem_b.u_macro/A_DIN[23]``
Recovery       func   slow    +0.673      ``u_engine_reset_sync.second_stage`` to ``u_stream_in.next_index[1]``
Removal        func   fast    +1.165      ``u_engine_reset_sync.second_stage`` to ``u_spectrum_mem_b.memory_enable``
Output setup   func   slow    +0.773      ``u_control.done_flag`` to ``done``
Output hold    func   fast    +0.484      ``u_cfg_port.cfg_err`` to ``cfg_err``
Setup          shift  slow    +18.704     ``u_compressor.read_frequency[7]`` to ``scan_lockup_0_0``
Hold           shift  fast    +0.030      ``u_spectrum_mem_b.macro_write_data[23]`` to ``u_spectrum_mem_b.u_macro/A_DIN[23]``
Recovery       shift  slow    +24.476     ``rst_n`` to ``u_stream_in.next_index[1]``
Removal        shift  fast    +0.113      ``rst_n`` to ``u_spectrum_mem_b.memory_enable``
Output setup   shift  slow    +26.110     ``u_stream_in.s_axis_tready`` to ``s_axis_tready``
Output hold    shift  fast    +1.088      ``u_chan_regfile.g_row[2].g_present.phase[19]`` to ``scan_out[1]``
=============  =====  ======  ==========  ===================================================================================

Not checked
===========

* The caps of 2.7 ns and 0.6 ns were not applied in shift mode, where the skew over every sink is 0.737 ns at slow.
* Release 1.2's ECO was not applied to this layout. Its scripts run at commit b3d7511 on release 1.1's layout.
* The eight-channel bench was not run again, since the RTL is unchanged.
* The items of the integration notes, section 11, hold for this layout too.

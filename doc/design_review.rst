===========================
Zarzis-TRK Design Review
===========================

1 Findings
==========

The plan was read against the requirements by engineers who had no part in it, working concrete cases through the
units, budgets, clocks and modes. Every finding below held for the plan, and the plan and this design were changed
at the cause. The table gives the failing case, the severity, the fix and the test or run that covers it. The
state of each cover is given in section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Beat 1,023 of a block is accepted in cycle t and sample 63 reaches its memory a few cycles later, while an
       FFT started on the beat count already reads that single-port macro.
     - medium
     - The FFT starts on the compressor's completed write of sample 63. An RTL assertion fails when two users
       request one memory in a cycle.
     - Testbench run ``workload`` (back-to-back blocks, every compressed sample and each channel's final spectra
       read through the memory window) with the assertion active.
   * - R2
     - One set of result registers was overwritten by every block, so at ``done`` only channel 7 block 3 was
       readable.
     - medium
     - Results are kept per channel: the last block's peak bin, power and frequency estimate and the phase of
       each block.
     - Testbench run ``workload`` reads every channel's results after ``done``.
   * - R3
     - A configuration reset cleared the held address and data in mid-crossing, and an engine reset let
       ``cfg_ack`` return zero data.
     - high
     - Held registers have no reset and change only under the handshake. The engine-reset flag is synchronized
       into the configuration domain and refuses accesses with ``cfg_err``. A write caught by a configuration
       reset is carried out intact or not at all, by the rule in *Zarzis-TRK Interface*, section 5.
     - Testbench runs ``reset_engine``, ``reset_cfg`` and ``reset_both``.
   * - R4
     - A tone at a bin midpoint lets noise pick alternate bins, and neighbouring bins of a 64-point kernel differ
       by 63/128 turn, so the coherent sum cancelled.
     - high
     - The rotation is minus (block phase + offset x 63/128 turn), with the offset from the block's own peak bin.
     - Model test of the midpoint tone, and testbench run ``workload`` on channel 1 of the snapshot (coherent
       power within 1 dB of the single-bin case).
   * - R5
     - ``rst_n`` falling 4 ns before an edge dropped ``s_axis_tready`` inside the controller's window and cleared
       SRAM controls inside a write's hold window.
     - medium
     - Reset assertion is synchronized as well as its release.
     - Testbench run ``reset_phase`` checks that ``s_axis_tready`` changes only at ``clk`` edges and that no
       memory word outside the run changes.
   * - R6
     - A write of a G2 delay while that channel streams changed the code at a cycle set by the asynchronous
       clocks.
     - medium
     - Every write while busy is refused with ``cfg_err`` and has no effect.
     - Testbench run ``busy``.
   * - R7
     - SRAM clock pins 0.4 ns early with registers spread about their mean gave 0.625 ns of skew.
     - high
     - Skew is counted over every sink, SRAM pins included, the SRAMs are not clocked early, and their input hold
       is met with delay cells.
     - The project's clock measurement after the clock tree, at both corners.
   * - R8
     - A core sized from placed area started at 46% to 48% on the synthesized netlist.
     - medium
     - The core is (synthesized cell area + 478,319 um2) / 0.53 at 1.3:1.
     - The floorplan check in CI recomputes utilization from the synthesized netlist and the die.
   * - R9
     - The plan gave no formula for the offset. A parabola through the three powers puts a tone 0.25 bin above
       bin k at 0.019 bin, so the block phase falls behind by 0.231 turn a block and four equal peaks add to
       0.36 of one.
     - high
     - The offset is the real part of (L - R) / (2M - L - R) on the complex bins, exact for a tone with a
       rectangular window (*Zarzis-TRK Tracking Engine*, section 3.6).
     - Model test of the offset and of the four-block coherent sum on ideal tones across the bin, and the
       bit-exact testbench comparison of every channel's state.
   * - R10
     - After an engine reset in mid-replay the controller kept its beat valid, the next run took it as beat 0 and
       every channel was correlated out of place with nothing to detect it.
     - high
     - ``s_axis_tlast`` marks beat 4,095 of each channel. Any other position ends the run with STREAM_ERROR, and
       the controller must abandon its replay when it resets the engine.
     - Testbench run ``tlast``.
   * - R11
     - In the scan capture cycle both domains run on ``clk`` with ``scan_en`` low, which neither timing mode
       covered, so a hold miss on a crossing path went unseen.
     - medium
     - ``shift`` leaves ``scan_en`` free, so capture paths are timed, and the crossings' hold false paths apply in
       ``func`` only. Hold is repaired in both modes.
     - Sign-off timing in ``shift`` mode at the fast corner, after routing.
   * - R12
     - One section served memory-window reads while busy and another allowed the window only while idle, so a read
       during an FFT pass could corrupt a butterfly, hang the port or return stale data as valid.
     - medium
     - A memory-window access while busy is refused with ``cfg_err`` and makes no SRAM access.
     - Testbench run ``busy`` reads the window back to back through every FFT pass.
   * - R13
     - Nothing cleared the coherent sums and block phase before a new snapshot, so old sums were rotated into the
       new ones.
     - medium
     - The stitcher uses zero for the block phase and sums on block 0 of each channel.
     - Model test of two consecutive snapshots, and testbench run ``gaps`` (second snapshot without rewriting
       those fields).

2 State of the covers
=====================

The testbench covers (R1 to R6, R10, R12 and R13) ran and passed in the complete sign-off run full-20 at commit
e5d1b5d, with the RTL assertion of R1 active in every run. The model tests of R4, R9 and R13 ran and passed in
``.ci/run`` at commit e5d1b5d. The floorplan check of R8 ran and passed in run full-20, and it holds the die to 1.3:1.
The clock measurement of R7 counts every flop, latch and SRAM clock pin (R23), and it passed on the routed layout of
run full-20 at both corners (0.316 ns at the slow corner and 0.179 ns at the fast corner). The ``shift`` timing of R11
ran in run full-20 at every corner, after routing and with the chains stitched. Hold and removal are met in both
modes, since the ECO stage also mends shift-mode input hold on sign-off's parasitics.

3 Release 1.2 change
====================

The plan of the ERROR_POSITION change (*Zarzis-TRK Tracking Engine*, section 12) was reviewed against the
requirements and the interface document alone, with cases at the register's limits and at mode changes. The
findings are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R14
     - The plan's repair step added cells after routing but placed, routed and extracted nothing again, so the
       GDS could hold unrouted nets or differ from the database that was signed off.
     - high
     - The repair stage places its cells in free sites and routes the nets that it changed, and sign-off and the
       views read the database that writes the GDS.
     - ECO sign-off (LVS, routing, timing at both corners in both modes) on the final database.
   * - R15
     - Stitching the new flops after the nearest flop could follow a port-branch register, clocked about 1 ns
       early, and miss shift hold by that much, or cross into ``cfg_clk`` without a lockup latch.
     - high
     - The chain is opened between two flops of ``trk_regs`` on ``clk`` trees, found by query. The chain grows by
       15 flops.
     - ``check-scan`` and ``scan-sim`` on the ECO's layout, and shift hold at the fast corner in sign-off.
   * - R16
     - Most leaf nets drive 8 sinks, so hanging the new clock gate on one would force a split of a release 1.1
       clock net and move eight signed-off flops in time.
     - medium
     - The gate takes a leaf of the gate level with fewer than 8 loads, and no release 1.1 clock cell changes.
     - ``check-clock`` on the ECO's layout and the frozen check's clock tree item.
   * - R17
     - If START meant any write to CONTROL, a refused START after an error, or a write of 0, would clear the
       position while STREAM_ERROR stays set.
     - medium
     - START is the accepted write of 1 to CONTROL bit 0, and the interface document says that a refused write
       changes nothing.
     - Testbench runs ``regs`` (CONTROL writes without START) and ``busy`` (START refused while busy).
   * - R18
     - If ``s_axis_tready`` fell one edge late, a second refused beat could overwrite the position.
     - medium
     - ``s_axis_tready`` falls at the edge that takes the refused beat, and the interface document now says so.
     - Testbench runs ``tlast`` and ``tlast +seed=3``, which read the position until ``done`` and require the
       first refused beat.
   * - R19
     - The frozen counts could not pass: filler cells are removed for the new cells, and the estimate left out
       fanout buffers and hold cells.
     - medium
     - The estimate counts filler cells, fanout buffers and repair cells apart, and each goal is twice its
       estimate.
     - Frozen check and goals of the ECO sign-off.
   * - R20
     - A read after STATUS had shown the error returns 0 if an engine reset or a START came between, which the
       interface text did not allow.
     - medium
     - The sentence names both exceptions.
     - Testbench run ``reset_engine`` (reset after the position was read).
   * - R21
     - A write to 0x005 after an error could return the position on ``cfg_rdata``, since the select is not
       qualified by a read.
     - medium
     - None needed. The read data is forced to 0 for writes and refused accesses after the register value, as in
       release 1.1.
     - Testbench run ``regs`` (writes to 0x005 after an error at 0x2A5).
   * - R22
     - The reset table did not list ERROR_POSITION, and section 2 claimed a stream error after any unabandoned
       replay, which a reset between two channels does not give.
     - low
     - Both texts amended.
     - Testbench run ``reset_engine``.

The testbench covers of R17, R18, R20, R21 and R22 ran and passed in the bench check of the ECO's sign-off runs
r12-2 (commit f6114a6) and r12-4 (commit 2450b00), on the patched RTL. The covers of R14 to R16 and R19 are those
runs' sign-off checks and the own checks on their layouts, which passed. R15's chain opened between two flops of ``trk_regs`` (chain 1, 565 flops), and
R16's gate took a gate-level leaf that had 3 loads. The release run of the change has not been made yet.

4 Clock plan change
===================

The clock plan of *Zarzis-TRK Tracking Engine*, section 9, now puts the stream inputs' first registers and the clock
mux's ``clk`` input on the register tree, counts the skew over every sink, and constrains the core clock at
8.500 ns. The change was reviewed against the requirements, the plan and the SDC alone, with cases at both corners
and in both modes. The findings are given in the table below, with the case that led to the change as R23.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R23
     - The stream inputs' 50 first registers and the clock mux's ``clk`` input hung on a branch at the ``clk`` pin
       ahead of the tree, and the clock check left the branch out of the skew. The branch reached its registers
       0.341 ns after the pin at the slow corner and the tree its latest sink 2.288 ns after it, so the skew over
       every sink was 1.947 ns at slow and 0.878 ns at fast against the 0.6 ns cap.
     - high
     - The branch is removed. The registers sit on the register tree at their pins, and their input hold is met
       with delay cells. The clock check counts every flop, latch and SRAM clock pin that ``clk`` reaches.
     - ``make check-clock`` at both corners, and ``make check-clock-bad``, whose case ``clock_port_branch`` hangs
       a stream register on a branch at the pin and must fail on skew.
   * - R24
     - The SDC gave ``clk`` 8.503 ns, the period of the rounded 117.6 MHz. 115 x 1.023 MHz is 117.645 MHz, a
       period of 8.5001 ns, so every setup figure was 2.85 ps optimistic.
     - low
     - ``clk`` is 8.500 ns in the functional SDC, its one-period bounds, synthesis and the budgets.
     - Sign-off's ``sdc`` check against the locked period, which fails on 8.503 ns.
   * - R25
     - Section 7 of the plan gave the lockup latch's reason as a flow that repairs no hold into the configuration
       domain from ``clk``, while in ``shift`` mode each register port input needs about 1.05 ns more hold delay
       at the fast corner than in ``func``, because that domain is clocked through the mux after the tree.
     - medium
     - The plan states the latch's own reason (half a shift cycle of hold margin on the one shift path between
       the domains). Hold is mended in both modes at the tree stage and in the ECO stage.
     - Sign-off timing in ``shift`` mode at the fast corner, and ``make port-hold``.
   * - R26
     - In ``shift`` mode the configuration domain's flops are clocked through the mux and their own tree after the
       register tree, and the plan gives that path no insertion or skew target.
     - low
     - None in the layout. The caps bind the core clock in ``func`` mode, at 117.6 MHz. In ``shift`` mode ``clk``
       is the 25 MHz scan clock, and the insertion of the configuration domain in that mode is reported in the
       integration notes, section 5.
     - Sign-off timing in ``shift`` mode, setup and hold at every sink.

The covers of R23 to R26 ran in run full-20 at commit e5d1b5d and passed: the clock check at both corners (0.316 ns
and 0.179 ns of skew) and its two bad cases, sign-off's ``sdc`` check at 8.500 ns, and ``shift`` timing at every
corner (hold +0.030 ns and removal +0.113 ns at fast) with ``make port-hold``. On the tree stage of the same run the
clock check of release 1.1 passed the case ``clock_port_branch`` at 0.382 ns, and the present check refused it at
2.397 ns. R26's figures, from ``make clock-shift-report`` on full-20's database, are 2.694 ns of insertion and
0.737 ns of skew at the slow corner.

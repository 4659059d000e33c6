===========
Release 1.2
===========

Release 1.2 adds the read-only register ERROR_POSITION at 0x005 (*Zarzis-TRK Interface*, section 3.3) as a
functional ECO on release 1.1's routed layout (*Zarzis-TRK Tracking Engine*, section 12). The frozen RTL, constraints
and flow scripts still build release 1.1. ``make eco-source`` applies ``eco/rtl.patch`` and ``eco/bench.patch`` to a
copy in ``build/eco/source``, and the ECO stages in ``eco/`` change a copy of release 1.1's ``6_final.odb``.
``signoff/trk_eco.toml`` signs the result off with the locked limits, the modes, macros, offsets and crossings of
release 1.1, a frozen table against release 1.1's database and the goals below.

.. image:: eco_layout_1_2.png

The picture shows r12-4's final database, drawn by ``eco/eco_image.py``: release 1.1's cells pale, the SRAMs grey,
and the 110 cells that the ECO added (logic, flops, clock gate and buffers, tap and fanout buffers, delay cells and
antenna diodes) in magenta, over the whole die on the left and in the framed region on the right. Most new cells
stand between the register read flops and the stream input's beat registers, and the decode and tap buffers near
the held address in the west.

1 Estimate
==========

The estimate was written from the patched cone and from development trials of the netlist and routing stages on
release 1.1's database, whose counts are given. It was written before the first complete ECO run with sign-off, and
the goals of ``signoff/trk_eco.toml`` are twice each figure.

The patch changes 16 register inputs of release 1.1 (bits 0 to 14 of the register read value and the refusal flag)
and adds 15 flops and one clock gate. The added logic (``eco/error_position_delta.sv``), mapped on its own with
release 1.1's cell restrictions, has the 40 cells below.

=========================  =====  =========================================================
Cells                      Count  Function
=========================  =====  =========================================================
sg13g2_a21o_1              15     read value bits [14:0]
sg13g2_nor2b_1             15     flop data, beat position and not START
decode cells               8      ``position_select`` from the held address
sg13g2_a21oi_1             1      refusal
sg13g2_or2_1               1      clock gate enable
=========================  =====  =========================================================

The figures that the frozen check counts are estimated in the table below.

===============  ========  ==================================================================================
Figure           Estimate  Derivation
===============  ========  ==================================================================================
cells_added      125       40 logic cells, 15 flops, 1 clock gate, 3 clock buffers (a root and two leaves, the
                           depth of the decode gate's tree), about 5 fanout buffers (the select drives 16 cells
                           and START 20), about 6 repair cells, and about 55 filler cells in the gaps beside the
                           new cells (52 in the trial)
cells_removed    145       the filler cells under the new cells (142 in the trial) and a few under antenna
                           diodes
cells_resized    0         no release 1.1 cell is sized, since the repair works on new cells and nets only
cells_moved      0         no release 1.1 cell may move
nets_rerouted    280       125 nets that the netlist change creates or changes, and the nets that the detailed
                           router moves beside them (208 changed release 1.1 nets and 64 new nets in the
                           trial)
===============  ========  ==================================================================================

2 Stages
========

The ECO runs as make targets on a copy of release 1.1's final database, and each stage saves a database.

====================  ==========================================================================================
Target                Stage
====================  ==========================================================================================
``eco-synth``         synthesis of the patched copy with release 1.1's settings (``1_2_yosys.v`` of the ECO)
``eco-compare``       cones of every register, macro and port input of both syntheses, compared by structure
                      and then over 262,144 random patterns (``eco/compare_netlists.py``)
``eco-delta``         the added logic mapped on its own (``eco/error_position_delta.sv``)
``eco-netlist``       netlist change by query, placement in the fill, clock, reset, scan chain and fanout,
                      then incremental global and detailed routing and antenna repair in the same session
                      (``eco_1_netlist.odb``, ``eco_2_route.odb``)
``eco-final``         the flow's final report and GDS of a stage's database (``6_final.odb``, ``6_final.gds``)
``eco-repair``        sign-off extracts the routed ECO, and hold and removal misses get delay cells, placed
                      in the fill and routed like the first stage (``eco_3_repair.odb``)
``signoff-eco``       four-state bench on the patched RTL, every own check of release 1.1 on the ECO's layout,
                      ``signoff run signoff/trk_eco.toml``, the SRAM, port and view checks and the LEF
                      footprint comparison
====================  ==========================================================================================

The comparison found the 16 changed register inputs and the 48 pins of the new flops and clock gate, and nothing
else. Of release 1.1's 13,622 register, macro and port inputs, 11,694 have the same cone structure in both
syntheses, 1,912 were restructured by ABC and gave equal values over the random patterns, which is not a proof, and
16 differ. The netlist stage stops unless it changes and adds exactly those pins. The proof that the ECO's netlist
equals the patched RTL's synthesis is sign-off's ``equiv`` check.

3 Runs
======

Every run below used 8 threads for the ECO stages. The ECO ran on a copy of release 1.1's final database from run
full-19 (commit ecb8544), which ``make`` rebuilds byte for byte (``runs/release_1_1.rst``), in a development build
folder, and not from a fresh clone.

* r12-1 is the netlist and routing stage and the flow's final stage of commit 60bc419, followed by
  ``signoff run signoff/trk_eco.toml`` and ``make eco-checks``. The stage's check against the synthesis comparison
  came in commit da08414 and changes no cell. Sign-off read release 1.1's database from full-19's build
  (``-D start=``).
* r12-2 is the repair stage of commit f6114a6 on r12-1's routed database, with sign-off's parasitics of r12-1,
  then the flow's final stage, ``signoff run signoff/trk_eco.toml --record`` and ``make eco-post-checks``.
* rel-r12-2 is ``signoff run signoff/trk_eco.toml --release`` on r12-2's build.
* r12-3 is a trial of another placement rule and of ``repair_design`` on the new nets, on a copy of release 1.1's
  database (section 5). It was stopped at its repair stage and is not in any commit.
* r12-4 is the ECO of commit 2450b00, which adds the tap buffers (section 5), from the netlist stage through the
  repair stage on a copy of release 1.1's database, followed by ``signoff run signoff/trk_eco.toml``,
  ``make eco-checks`` and ``make eco-post-checks``. Its sign-off compared the figures with runs/signoff.csv, whose
  ECO row r12-2 recorded.

4 Outcome
=========

r12-1 ended SIGNOFF FAIL on three checks. Two rst_n removal paths of the new flops missed in shift mode at the
fast corner, because their reset copies arrive ahead of their gated clock. The frozen check's clock tree item
failed on the 19 cells that the new register adds to the tree, which the ECO cannot avoid, so the item left the
keep list with that reason. The record had no row for the ECO yet.

::

    FAIL  slack        41 of 42 items passed, 318 s
            fail removal/shift/fast_1p32V_m40C: -0.046053 ns (at least 0), rst_n to u_regs.error_position[1]$_DFF_PN0_/RESET_B; 2 of 262 endpoints miss, by 0.08738 ns in all
    FAIL  frozen       5 of 6 items passed, 384 s
            fail clock_tree: 19 changes: clkbuf_eco_position_leaf_0 (added), clkbuf_eco_position_leaf_1 (added), clkbuf_eco_position_root (added), u_regs.error_position[0]$_DFF_PN0_ (added), ...

The repair stage (r12-2) read the two misses from sign-off's parasitics, put a delay cell in front of each reset
pin and routed three nets. Sign-off then passed with ``--record``, and every own check, the views and the footprint
comparison passed on r12-2's layout.

::

    PASS  equiv        6 of 6 items passed, 112 s
    PASS  frozen       5 of 5 items passed, 201 s
    PASS  slack        42 of 42 items passed, 664 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS trk_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/trk_eco.toml --release`` on r12-2's build (rel-r12-2) ended SIGNOFF PASS with 31 checks
passed and the record's 17 of 17 items. At the release bars the design's own bench caught 18 of 20 control mutants,
with survivors 91 and 96 as in release 1.1.

The setup margin of the register read path fell from +0.326 ns to +0.039 ns in r12-2. The decode of 0x005 taps the
held address, and the tap added wire and load to the output of ``u_regs.address[9]``, an sg13g2_sdfrbpq_1 that then
drove 183 fF with 1.14 ns of delay. r12-4 feeds such taps through a buffer beside the driver (section 5), which
brought the path back to +0.256 ns. Its sign-off passed with 31 checks, and every own check, the views and the
footprint comparison passed on its layout. r12-4 is the ECO's result.

::

    PASS  frozen       5 of 5 items passed, 161 s
    PASS  slack        42 of 42 items passed, 381 s
    PASS  equiv        6 of 6 items passed, 391 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trk_eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check's counts against the estimate are given in the table below. The check counts no filler cell, so
the filler cells that the estimate included are not in its figures.

===============  ========  ======  =====  =====  ============================================================
Figure           Estimate  Goal    r12-2  r12-4  Note
===============  ========  ======  =====  =====  ============================================================
cells_added      125       250     66     95     r12-4: 93 cells of the netlist stage, 29 tap buffers among
                                                 them, and 2 delay cells of the repair
cells_removed    145       290     0      0      the filler cells under new cells are not counted
cells_resized    0         0       0      0      .
cells_moved      0         0       0      0      .
nets_rerouted    280       560     294    372    the nets of the netlist and repair stages and those that the
                                                 detailed router moved beside them
===============  ========  ======  =====  =====  ============================================================

The estimate did not foresee the tap buffers, which came after it, and r12-4's counts stay within the goals.

The figures of r12-2 and r12-4 against release 1.1 (run full-19) are given in the table below.

===================================  ==================  ==================  ==================
Figure                               full-19             r12-2               r12-4
===================================  ==================  ==================  ==================
Setup, func, slow                    +0.185 ns           +0.039 ns           +0.118 ns
Hold, func and shift, fast           +0.029 ns           +0.029 ns           +0.029 ns
Removal, shift, fast                 +0.087 ns           +0.083 ns           +0.080 ns
Phase loop setup, slow               +0.994 ns           +0.919 ns           +0.983 ns
Insertion and skew, slow             2.288 and 0.365 ns  2.287 and 0.365 ns  2.287 and 0.365 ns
Insertion and skew, fast             1.031 and 0.150 ns  1.029 and 0.150 ns  1.029 and 0.150 ns
Power, clock network power           18.10, 7.98 mW      18.11, 7.98 mW      18.12, 7.99 mW
Placed cells, cell area              36,274, 600,862     36,347, 602,473     36,384, 602,938
Registers, scan chains               4,397, 549 to 550   4,412, 549 to 565   4,412, 549 to 565
Static IR drop                       0.061%              0.061%              0.061%
Wire length                          1,918,568 um        1,927,735 um        1,935,572 um
===================================  ==================  ==================  ==================

The worst path of each class and mode in r12-4 is given in the table below.

=====================  ===========  =========  ================================================================
Class                  Corner       Slack      Path
=====================  ===========  =========  ================================================================
setup, func            slow         +0.118 ns  ``u_compressor.u_code_gen.g1_address[1]`` to ``code_bits[1]``
hold, func             fast         +0.029 ns  ``u_sample_mem_2.macro_write_data[21]`` to the SRAM's A_DIN[21]
recovery, func         slow         +0.288 ns  engine reset synchronizer to ``u_stream_in.beat_valid``
setup, shift           slow         +18.06 ns  lockup latch to ``u_cfg_port.access_address[1]``
hold, shift            fast         +0.029 ns  the same path as in func
removal, shift         fast         +0.080 ns  ``rst_n`` to ``u_sample_mem_1.write_enable``
=====================  ===========  =========  ================================================================

The worst setup path is a release 1.1 path of the code generator that the ECO did not change (+0.185 ns in
full-19 on its twin from g2_address[1]). It moves with the wires that the detailed router moved beside the ECO's
nets, and the margin below release 1.1's is listed open.

5 Trials r12-3 and r12-4
========================

r12-3 tried to restore that margin with two changes in the netlist stage. Each new cell's target became the mean of
its input nets' drivers and its output nets' loads, which put the decode next to the address flops, and
``repair_design`` repaired the new nets with every release 1.1 cell and net held. On sign-off's parasitics the
refusal path then missed setup by 0.92 ns, because the select now crossed the core on one wire to the refusal gate,
and the scan enable of the new flops missed hold by 0.69 ns on an earlier copy of ``scan_en``. The repair stage
stopped on the setup miss, and the scripts went back to the rule of r12-2.

r12-4 kept r12-2's placement rule and fed the new loads of each release 1.1 net whose new loads stand over 50 um
from its driver through an sg13g2_buf_4 placed beside the driver. 29 of the 31 tapped nets got such a buffer. The
drivers of release 1.1 then see one more input and a short stub, and the register read path came back to
+0.256 ns.

6 Not checked
=============

* The release run: ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone and ``--release`` on its build have not
  been run for release 1.2, and ``--release`` ran on r12-2's build only.
* 1,912 restructured cones of the netlist comparison rest on random patterns. The ECO netlist itself is proved
  against the patched synthesis by sign-off's ``equiv``, and six compare points of ``rtl`` rest on random cycles as
  in release 1.1.
* The control mutant 96 survives as in release 1.1. No mutant of the default draw falls in the new logic, and a
  second draw with ``--seed 2``, outside sign-off, caught the one that did (the 0x005 decode).

===========
Release 1.2
===========

Release 1.2 adds the read-only register ERROR_POSITION at 0x005 (*Zarzis-TRK Interface*, section 3.3) as a
functional ECO on release 1.1's routed layout (*Zarzis-TRK Specification*, section 12). The frozen RTL, constraints
and flow scripts still build release 1.1. ``make eco-source`` applies ``eco/rtl.patch`` and ``eco/bench.patch`` to a
copy in ``build/eco/source``, and the ECO stages in ``eco/`` change a copy of release 1.1's ``6_final.odb``.
``signoff/trk_eco.toml`` signs the result off with the locked limits, the modes, macros, offsets and crossings of
release 1.1, a frozen table against release 1.1's database and the goals below.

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
* r12-3 is a trial of another placement rule and of ``repair_design`` on the new nets, on a copy of release 1.1's
  database (section 5). It was stopped at its repair stage and is not in any commit.

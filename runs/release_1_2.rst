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

===========
Release 1.1
===========

This record covers release 1.1 of the block, which recovers power and area against release 1.0 at the same function,
clock, outline and pin map. How each change was chosen, with its gain at the tree stage, is recorded in
``recovery.rst``. Every run below used 8 threads unless it says otherwise.

* full-18 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit cc84cbb, with an empty build folder.
  While its ECO stage ran, the clone was fast-forwarded to commit 46803c2, which only emptied ``signoff/pending`` and
  changed two run records, so its sign-off run read an empty pending list and recorded commit 46803c2. It rebuilt
  every stage from synthesis through the ECO stage, ran every own check and its bad case, the sign-off run, the SRAM
  and port reports and the views, and wrote ``runs/signoff.csv``, which is committed.
* rel-18 is ``signoff run signoff/trk.toml -j 8 --release`` on the build of full-18.
* full-19 and rel-19 are the same two commands from a fresh clone of commit ecb8544, which holds the release 1.1
  records, with an empty build folder and no change to the clone during the run.
* full-16 (commit 83fc2a4) is the same command from a fresh clone before the ECO stage repaired slew and load. It
  ended SIGNOFF FAIL on one net's slew.
* eco-16 applied the ECO stage of commit 3223d58 to full-16's final layout (``make eco`` on a copy of its build, 6
  threads), and ``signoff run`` read the result.
* full-17 (commit b5340ed) was stopped in its ECO stage once eco-16 had failed. Its layout before the repair equalled
  full-16's (the same -0.3707 ns and +0.0031 ns read from its extraction).
* eco-17 applied the ECO stage of commit cc84cbb to full-17's layout before the repair (6 threads), and
  ``signoff run`` read the result.

.. image:: final_layout_1_1.png

The picture shows the routed layout of full-18 without fill, drawn by ``scripts/layout_image.py`` from its
``6_final.odb``. SRAMs are grey, flops blue, clock gates and their copies red, buffers and delay cells orange, and
other logic green.

.. image:: clock_tree.png

The clock tree of full-18, drawn by ``scripts/clock_image.py`` from the same database, joins each clock driver to
its loads with a straight line. Red is the root, the trunk and the tree above the gates with the register tree, blue
the trees below the gates, black the gates and their copies, and green the port branch at the ``clk`` pin in the
south-west corner. Flops are pale blue and the SRAMs grey.

Outcome
=======

Run full-18 ended SIGNOFF PASS with every own check, its bad case and the views passing, and met every target of the
release. Run rel-18, ``signoff run --release`` on its build, ended SIGNOFF PASS with 30 checks passed, the
record's 17 of 17 items and 18 of 20 control mutants caught by the design's own bench, as at release 1.0.

Runs full-19 and rel-19 repeated the release from commit ecb8544. full-19 took 134 minutes and ended
``SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` with every own check, its
bad case and the views passing, and ``--record`` rewrote ``runs/signoff.csv`` unchanged. rel-19 took 15 minutes and
ended ``SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the record's 17 of 17
items, and the same survivors 91 and 96 among the control mutants (18 of 20). full-19's ``6_final.odb`` is
byte for byte full-18's, and so are the views but for dates: the netlists, LEF, both Liberty models, the SDC files and
the pin map are equal, the two SPEF files differ only in their ``*DATE`` line, and the GDS only in the 212 library
and structure date records. Of the 85 figures in the sign-off report, all are the same in both but the bench's
simulation time. Of the flow's databases, ``5_1_grt.odb`` differed while its log did not (but for times), and the
routed ``5_2_route.odb`` was equal again.

Run full-16 had met the same targets but failed sign-off's ``electrical`` check on one net at the slow corner in both
modes: the sg13g2_nor4_1 ``_64034_`` drives the inverted input of ``_64035_`` about 450 um away, and its slew there
reached 2.67 ns against the limit of 2.507 ns. The flow's estimate reads long Metal5 nets at about half of sign-off's
capacitance (``recovery.rst``, section 4), which lets such a net pass the repair at global routing.

The ECO stage was then given ``repair_design`` on sign-off's parasitics, keeping 10% of each limit free
(``ECO_SLEW_MARGIN`` and ``ECO_CAP_MARGIN``, commit 3223d58). In run eco-16 the repair found one slew, two load and
five fanout violations (the resizer's count), resized one cell and added seven buffers on eight nets, and read +0.185
ns of setup and +0.031 ns of hold on sign-off's parasitics. Sign-off read otherwise: SIGNOFF FAIL, with
``electrical`` failing on 333.1 fF against 300 fF at the new sg13g2_buf_1 ``fanout9956`` (slow and typical corners,
both modes) and ``slack`` on -0.589 ns of setup at slow from ``u_regs.address[9]`` to
``u_regs.access_read_data[24]`` (4 endpoints, -1.552 ns in all). The five fanout violations were nets of 10 or 11
pins of which 4 to 6 are antenna diodes, which the resizer counts as loads and sign-off does not ("antenna diodes
count as capacitance, and not as fanout"), and the buffers that split them were sized on the Liberty's wire-load
model, since a net that the repair creates has no sign-off parasitics.

The ECO stage now holds nets that are over the fanout limit only by antenna diodes from ``repair_design``, takes its
new buffers from sg13g2_buf_4 up without the delay cells, and repairs setup by sizing and pin swaps only (commits
6930fc1 and cc84cbb). In eco-17 and full-18 it resized ``_64034_`` to sg13g2_nor4_2, added two sg13g2_buf_8 for
load and split no net for fanout, and sign-off passed ``electrical`` and ``slack``. eco-17 read the same figures as
full-18 below, and failed only because ``signoff/pending`` still listed the mended slew and no record was asked for.
The ECO stage's new hold and load buffers are still sized on estimated wires, which only the sign-off run then reads
in full.

The ECO stage of full-18 read and mended:

.. code-block:: text

   eco: before worst setup -0.3707 ns, worst hold 0.0031 ns, setup violations 2
   eco: 5 nets over fanout 8 only by antenna diodes, held from repair_design
   eco: shift hold round 1, 36 endpoints short
   eco: shift hold round 2, 7 endpoints short
   eco: shift hold round 3, 0 endpoints short
   eco: shift hold round 1, 0 endpoints short
   share_ties: before, 590 sg13g2_tiehi and 61 sg13g2_tielo for 4819 loads
   share_ties: after, 590 sg13g2_tiehi and 61 sg13g2_tielo, largest fanout 8
   eco: repair worst setup 0.1734 ns, worst hold 0.0311 ns, setup violations 0
   eco: 446 nets touched, 358 wires removed

The sign-off run's lines of full-18, copied from the run's output (notes on the scan ports left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  placement    3 of 3 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  grid         7 of 7 items passed, 242 s
   PASS  parasitics   3 of 3 items passed, 267 s
   PASS  electrical   19 of 19 items passed, 268 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  corners      12 of 12 items passed, 268 s
   PASS  slack        42 of 42 items passed, 268 s
   PASS  routing      6 of 6 items passed, 374 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  crossings    9 of 9 items passed, 380 s
   PASS  bench        16 of 16 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 423 s
   PASS  clocks       13 of 13 items passed, 434 s
           note: 50 listed registers are not held to the mean arrival
   PASS  constrained  19 of 19 items passed, 434 s
   PASS  sdc          21 of 21 items passed, 434 s
   PASS  exceptions   3 of 3 items passed, 434 s
   PASS  lvs          10 of 10 items passed, 498 s
   PASS  power        4 of 4 items passed, 514 s
   PASS  rtl          7 of 7 items passed, 523 s
   PASS  macros       7 of 7 items passed, 546 s
   PASS  gatesim      24 of 24 items passed, 578 s
   PASS  ir           2 of 2 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 754 s
   PASS  drc          3 of 3 items passed, 1889 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars of rel-18:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  crossings    9 of 9 items passed, 91 s
   PASS  antenna      1 of 1 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  placement    3 of 3 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  grid         7 of 7 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 264 s
   PASS  electrical   19 of 19 items passed, 268 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  corners      12 of 12 items passed, 269 s
   PASS  slack        42 of 42 items passed, 270 s
   PASS  clocks       13 of 13 items passed, 320 s
           note: 50 listed registers are not held to the mean arrival
   PASS  constrained  19 of 19 items passed, 320 s
   PASS  sdc          21 of 21 items passed, 321 s
   PASS  exceptions   3 of 3 items passed, 321 s
   PASS  power        4 of 4 items passed, 337 s
   PASS  routing      6 of 6 items passed, 419 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  macros       7 of 7 items passed, 430 s
   PASS  ir           2 of 2 items passed, 464 s
   PASS  rtl          7 of 7 items passed, 602 s
   PASS  gatesim      24 of 24 items passed, 609 s
   PASS  lvs          10 of 10 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 718 s
           note: control: set aside by rule, without proof, and redrawn: 108. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 731 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed with its bad case: floorplan, scan chains and the shift simulation, clock, GDS, register file,
tie cells (largest fanout 8, largest distance 60.4 um against the cap of 100 um), cells by kind, SRAM paths, port
hold, the four-state power-up simulation and the views.

Figures
=======

The figures of release 1.0 and of full-18, from their sign-off reports and own check logs:

==========================  ============  ============
Figure                      full-11       full-18
==========================  ============  ============
Power                       34.87 mW      18.10 mW
Clock network power         24.65 mW      7.98 mW
Sequential power            8.69 mW       8.64 mW
Combinational power         1.28 mW       1.23 mW
SRAM power                  0.25 mW       0.25 mW
Placed cells                42,358        36,274
Cell area (um2)             693,607       600,862
Die area (um2)              1,796,662     1,796,662
Setup, func, slow           +0.122 ns     +0.185 ns
Hold, func, fast            +0.022 ns     +0.029 ns
Hold, shift, fast           +0.013 ns     +0.029 ns
Removal, shift, fast        +0.093 ns     +0.087 ns
Clock insertion, slow       2.182 ns      2.288 ns
Clock skew, slow            0.411 ns      0.365 ns
Clock slew, typical         99 ps         93 ps
Phase loop setup, slow      +1.015 ns     +0.994 ns
IR drop                     0.05%         0.061%
Six-channel bench           25,165        25,165
Control mutants             19 of 20      19 of 20
Verdict                     PASS          PASS
==========================  ============  ============

The cells by kind, from ``make count-cells`` on full-18's final layout:

==============================  ======  ===========
Kind                            Cells   Area (um2)
==============================  ======  ===========
Logic                           24,560  224,430
Flops                           4,398   279,280
Tie cells                       651     4,725
Clock tree                      1,676   41,934
Hold and delay cells            1,132   18,485
Repair buffers                  3,770   31,534
Antenna diodes                  87      474
Total without fill and decap    36,274  600,862
==============================  ======  ===========

The power by cell master (sign-off's ``power/instances.tsv``, typical corner, workload activity): 4,384 scan flops
8.60 mW, 422 sg13g2_buf_16 3.73 mW, 1,079 sg13g2_buf_4 2.60 mW, 200 sg13g2_buf_8 1.10 mW, 277 clock gates 0.57 mW,
the SRAMs 0.25 mW, 3,345 sg13g2_buf_1 0.21 mW, and every other master under 0.19 mW. The buffer counts hold the
repair buffers of those sizes too.

The worst path of each class and mode at its worst corner, from the sign-off report of full-18:

=============  =====  ======  ==========  ===================================================================================
Class          Mode   Corner  Slack (ns)  Path
=============  =====  ======  ==========  ===================================================================================
Setup          func   slow    +0.185      ``u_compressor.u_code_gen.g2_address[1]`` to ``u_compressor.u_code_gen.code_bits[1]``
Hold           func   fast    +0.029      ``u_sample_mem_2.macro_write_data[21]`` to ``u_sample_mem_2.u_macro/A_DIN[21]``
Recovery       func   slow    +0.595      ``u_engine_reset_sync.second_stage`` to ``u_stream_in.next_index[2]``
Removal        func   fast    +0.704      ``u_cfg_reset_sync.second_stage`` to ``u_cfg_port.u_acknowledge_sync.q``
Output setup   func   slow    +0.776      ``u_stream_in.s_axis_tready`` to ``s_axis_tready``
Output hold    func   fast    +0.452      ``u_cfg_port.cfg_err`` to ``cfg_err``
Setup          shift  slow    +18.059     ``scan_lockup_0_0`` to ``u_cfg_port.access_address[1]``
Hold           shift  fast    +0.029      ``u_sample_mem_2.macro_write_data[21]`` to ``u_sample_mem_2.u_macro/A_DIN[21]``
Recovery       shift  slow    +24.499      ``rst_n`` to ``u_stream_in.next_index[2]``
Removal        shift  fast    +0.087      ``rst_n`` to ``u_compressor.u_code_gen.g1_address[7]``
Output setup   shift  slow    +26.073      ``u_stream_in.s_axis_tready`` to ``s_axis_tready``
Output hold    shift  fast    +0.598      ``u_cfg_port.cfg_err`` to ``cfg_err``
=============  =====  ======  ==========  ===================================================================================

Clock tree
==========

The clock network of full-18 by level, from ``make clock-levels`` on its ``6_final.odb`` (the same as full-16's):

.. code-block:: text

   clock_levels: clk     level cells below above        fanout flops gated gates latch  sram dummy  masters
   clock_levels: clk         1     2     0     2       1/4.5/8     0     0     0     0     0     0  buf_16 2
   clock_levels: clk         2     9     0     9       1/5.8/7     0     0     0     0     0     0  buf_8 8, buf_16 1
   clock_levels: clk         3     1     0     1       1/1.0/1    50     0     0     0     0     0  buf_16 1
   clock_levels: clk         4     1     0     1       1/1.0/1     0     0     0     0     0     0  buf_16 1
   clock_levels: clk         5     1     0     1       2/2.0/2     0     0     0     0     0     0  buf_16 1
   clock_levels: clk         6     2     0     2       1/1.5/2     0     0     0     0     0     0  buf_8 1, buf_16 1
   clock_levels: clk         7     3     0     3       1/1.0/1     0     0     0     0     0     0  buf_16 2, buf_8 1
   clock_levels: clk         8     3     0     3       1/1.7/2     0     0     0     0     0     0  buf_16 2, buf_8 1
   clock_levels: clk         9     5     0     5       1/1.8/2     0     0     0     0     0     0  buf_16 5
   clock_levels: clk        10     9     0     9       2/2.0/2     0     0     0     0     0     0  buf_16 9
   clock_levels: clk        11    18     0    18       1/3.5/4     0     0     0     0     0     0  buf_16 18
   clock_levels: clk        12    63     0    63       1/4.4/8     0     0    10     0     0     0  buf_8 51, slgcp_1 10, buf_16 2
   clock_levels: clk        13   278    10   268       1/1.1/4     0     0   264     0     0     0  slgcp_1 264, buf_16 14
   clock_levels: clk        14   304   296     8       2/2.8/8     0     0     0     0     0     0  buf_16 272, buf_4 32
   clock_levels: clk        15   718   654    64       2/4.1/7   145   145     0     0     0     0  buf_4 653, buf_16 65
   clock_levels: clk        16   229     0   229       1/6.3/8  2686  2667     0     1     0     0  buf_4 223, buf_8 6
   clock_levels: clk        17     0     0     0             -  1427     0     0     0     6     0  -
   clock_levels: cfg_clk level cells below above        fanout flops gated gates latch  sram dummy  masters
   clock_levels: cfg_clk     1     1     0     1       2/2.0/2     0     0     0     0     0     0  mux2_2 1
   clock_levels: cfg_clk     2     2     0     2       1/1.5/2     0     0     0     0     0     0  buf_16 2
   clock_levels: cfg_clk     3     3     0     3       1/1.7/2     0     0     0     0     0     0  buf_16 3
   clock_levels: cfg_clk     4     5     0     5       1/2.8/6     0     0     3     0     0     0  slgcp_1 3, buf_4 2
   clock_levels: cfg_clk     5     3     3     0       4/5.3/8    11     0     0     0     0     0  buf_16 3
   clock_levels: cfg_clk     6    16    16     0       4/4.9/6     0     0     0     0     0     0  buf_4 16
   clock_levels: cfg_clk     7     0     0     0             -    78    78     0     0     0     0  -
   clock_levels: clk reaches u_cfg_clock_mux.u_cell/A1 at level 3, which only test mode selects (not followed)
   clock_levels: clock cells by master          count  area (um2)
   clock_levels: sg13g2_buf_4                     926     13441.1
   clock_levels: sg13g2_buf_16                    404     18325.4
   clock_levels: sg13g2_slgcp_1                   277      8544.0
   clock_levels: sg13g2_buf_8                      68      1603.9
   clock_levels: sg13g2_mux2_2                      1        20.0
   clock_levels: total                           1676     41934.4
   clock_levels: clock gates 277, 97 from the netlist and 180 copies (*_copyN)
   clock_levels: dummy loads 0, 0 of them named clkload*
   clock_levels: clk flops at levels 3 (shortest) to 17 (longest)
   clock_levels: cfg_clk flops at levels 5 (shortest) to 7 (longest)

Level 1 is the root buffer and the port branch's buffer, level 2 the trunk's first repeater and the port leaves,
and the 50 port registers are clocked at level 3. Of the 1,676 clock cells, 960 lie below a gate. Against full-11's
2,799 clock cells (1,845 gate cells and 777 sg13g2_buf_16 among them, all toggling with the clock), the network holds
277 gate cells and 404 sg13g2_buf_16, 272 of which are roots of gated trees.

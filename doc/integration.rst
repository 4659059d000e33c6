==============================
Zarzis-TRK Integration Notes
==============================

1 Block
=======

The block ``trk`` is the snapshot tracking engine of Zarzis-TRK, hardened flat on IHP SG13G2 at 117.6 MHz
(115 x 1.023 MHz, 8.500 ns) with six
RM_IHPSG13_1P_512x32_c2_bm_bist SRAMs. The chip places it as a hard block, reaches every signal pin on its west edge
and feeds it from a TopMetal2 grid that crosses the block's TopMetal1 supply straps.

These notes describe release 1.1.1. A figure followed by a run name, for example (run full-20), was read from the
final database, the sign-off report or the check logs of that run. Run full-20 is the complete run of release 1.1.1,
``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit e5d1b5d, and it ended SIGNOFF PASS, as did
``signoff run --release`` on its build (run rel-20). Figures of release 1.1 (runs full-18 and full-19, commits 46803c2
and ecb8544) and release 1.0 (run full-11, commit d7b303b) are given where they are compared. The other figures follow
from the floorplan, the constraints or the kit.

2 Outline and orientation
=========================

The outline is given in the table below, in the block's own coordinates with the origin at the south-west corner of
the die.

======================  ==================================================================
Figure                  Value
======================  ==================================================================
Die                     1,528.32 x 1,175.58 um, from (0, 0) to (1,528.32, 1,175.58)
Die area                1,796,662 um2
Die aspect ratio        1.3001
Core                    1,508.16 x 1,152.90 um, from (10.08, 11.34) to (1,518.24, 1,164.24)
Core aspect ratio       1.3081
Layers of the block     Metal1 to TopMetal1
Layer left to the chip  TopMetal2
======================  ==================================================================

The die is the 1.3:1 rectangle, because it is the outline that the chip places. The core is the die less fixed
margins of 21 sites on the west and east sides and 3 rows on the south and north sides, so it comes out slightly
wider than 1.3:1.

The views are drawn in R0, with the signal pins on the west edge (x = 0), ``clk`` at its south end and the supply
straps running north to south. Signals are routed on Metal2 to TopMetal1, and TopMetal1 carries 4,147 um of signal
wire besides the straps (run full-20). The grid uses Metal1, Metal5 and TopMetal1. The chip must therefore route
nothing but TopMetal2 over the block. The block draws nothing on TopMetal2, and its GDS holds no TopMetal2 shape
(run full-20).

3 Pins
======

The signal pins are given in the table below, as read from the final database (run full-20). Pins stand 3.36 um apart
from south to north, and bit 0 of each bus is its southmost pin. Their places follow from the core's south edge
(y 11.34 um) alone, so they do not move with the width or height of the die. The budget is the external delay of
the functional SDC (max / min, ns, from the clock edge at the clock's pin), and the figure in brackets is that of the
shift SDC, in which every signal pin is timed against ``clk``.

======================  ===  ======  ================  ===========  =======  ======================
Pin                     Dir  Layer   y (um)            Size (um)    Clock    Budget (ns)
======================  ===  ======  ================  ===========  =======  ======================
``clk``                 in   Metal3  16.23 to 16.53    0.60 x 0.30  clk      period 8.500 (40.0)
``s_axis_tdata[31:0]``  in   Metal3  19.59 to 124.05   0.60 x 0.30  clk      3.4 / 0.0 (10.0 / 0.0)
``s_axis_tvalid``       in   Metal3  127.11 to 127.41  0.60 x 0.30  clk      3.4 / 0.0 (10.0 / 0.0)
``s_axis_tlast``        in   Metal3  130.47 to 130.77  0.60 x 0.30  clk      3.4 / 0.0 (10.0 / 0.0)
``s_axis_tready``       out  Metal3  133.83 to 134.13  0.60 x 0.30  clk      3.8 / 0.0 (10.0 / 0.0)
``done``                out  Metal3  137.19 to 137.49  0.60 x 0.30  clk      4.3 / 0.0 (10.0 / 0.0)
``cfg_clk``             in   Metal3  140.55 to 140.85  0.60 x 0.30  cfg_clk  period 20.0 (not used)
``cfg_req``             in   Metal3  143.91 to 144.21  0.60 x 0.30  cfg_clk  9.0 / 0.0 (10.0 / 0.0)
``cfg_we``              in   Metal3  147.27 to 147.57  0.60 x 0.30  cfg_clk  9.0 / 0.0 (10.0 / 0.0)
``cfg_addr[12:0]``      in   Metal3  150.63 to 191.25  0.60 x 0.30  cfg_clk  9.0 / 0.0 (10.0 / 0.0)
``cfg_wdata[31:0]``     in   Metal3  194.31 to 298.77  0.60 x 0.30  cfg_clk  9.0 / 0.0 (10.0 / 0.0)
``cfg_ack``             out  Metal3  301.83 to 302.13  0.60 x 0.30  cfg_clk  9.0 / 0.0 (10.0 / 0.0)
``cfg_err``             out  Metal3  305.19 to 305.49  0.60 x 0.30  cfg_clk  9.0 / 0.0 (10.0 / 0.0)
``cfg_rdata[31:0]``     out  Metal3  308.55 to 413.01  0.60 x 0.30  cfg_clk  9.0 / 0.0 (10.0 / 0.0)
``rst_n``               in   Metal3  416.07 to 416.37  0.60 x 0.30  .        8.500 max (10.0 / 0.0)
``cfg_rst_n``           in   Metal3  419.43 to 419.73  0.60 x 0.30  .        20.0 max (10.0 / 0.0)
``test_mode``           in   Metal3  422.79 to 423.09  0.60 x 0.30  .        held at 0 (held at 1)
``scan_en``             in   Metal3  426.15 to 426.45  0.60 x 0.30  clk      held at 0 (10.0 / 0.0)
``scan_in[7:0]``        in   Metal3  429.51 to 453.33  0.60 x 0.30  clk      8.500 max (10.0 / 0.0)
``scan_out[7:0]``       out  Metal3  456.39 to 480.21  0.60 x 0.30  clk      held low (10.0 / 0.0)
======================  ===  ======  ================  ===========  =======  ======================

Each pin is 0.60 um long in x from the die edge and 0.30 um wide in y. The supply pins are described in section 4.1.

4 Supply
========

4.1 Supply pins
---------------

The supply pins are the block's vertical TopMetal1 straps. Their figures are given in the table below, as read from
the final database.

===========  ===========================================  ===========================================
Figure       VSS                                          VDD
===========  ===========================================  ===========================================
Straps       40 (run full-20)                             40 (run full-20)
Width        2.20 um                                      2.20 um
Pitch        37.80 um                                     37.80 um
First strap  x 22.58 to 24.78 um                          x 41.48 to 43.68 um
Last strap   x 1,496.78 to 1,498.98 um (run full-20)      x 1,515.68 to 1,517.88 um (run full-20)
Extent       y 10.71 to 1,164.46 um (run full-20)         y 11.12 to 1,164.87 um (run full-20)
===========  ===========================================  ===========================================

The straps alternate 18.90 um apart with VSS westmost, and the first VSS strap is centred 13.60 um east of the
core's west edge. The extent is that of all straps of the net together.

4.2 Chip grid
-------------

The chip feeds the block from horizontal TopMetal2 straps that run across its whole width, so that each crosses every
strap of its own net, with TopVia2 at every such crossing. A crossing of a 10 um chip strap over a 2.2 um block strap
holds one row of five TopVia2 (0.90 um cut, 1.06 um space, 0.50 um enclosure in both metals).

The static drop with this feed was computed with OpenROAD's ``analyze_power_grid`` by ``make supply-study``. Each
crossing is a source behind the 0.44 ohm of its five TopVia2, and the chip's grid is taken as ideal up to the
crossings. The cells draw the power of the sign-off workload (the workload test at 8.500 ns), computed from its
switching activity with the typical libraries (1.20 V, 25 C) and the typical SPEF, 19.2 mW in all (run full-20). Sheet
and via resistances are the maximum values of the *SG13G2 Process Specification*, sections 2.13 and 2.14. The chip
straps of each net stand at the given pitch either centred on the length of the block's straps or half a pitch off.

The worst drop at a cell supply pin is given in the table below (run full-20). The last row is the sign-off figure,
which feeds every strap over its whole length, at the sign-off power of 19.0 mW.

=============================  ===========  ===========  ===========  ===========  ==========
Pitch per net                  VDD centred  VDD shifted  VSS centred  VSS shifted  Worst
=============================  ===========  ===========  ===========  ===========  ==========
50 um                          0.413 mV     0.412 mV     0.405 mV     0.407 mV     0.034%
100 um                         0.423 mV     0.427 mV     0.414 mV     0.425 mV     0.036%
200 um                         0.447 mV     0.560 mV     0.449 mV     0.486 mV     0.047%
400 um                         0.583 mV     0.933 mV     0.543 mV     0.848 mV     0.078%
Whole straps (sign-off)        0.398 mV     .            0.393 mV     .            0.033%
=============================  ===========  ===========  ===========  ===========  ==========

The drop that sign-off measured with ideal supplies is approached within 0.02 mV at 50 um. The chip's VDD and VSS
straps should each be placed at a pitch of 200 um or less, which keeps the drop within 0.17 mV of the ideal feed
whatever the alignment, with every block strap crossed five or six times. At 400 um the alignment starts to matter.
With the chip straps centred, the worst drop is at clock buffers in the middle of the core. With the straps half a
pitch off at 200 um and 400 um it moves to the stream inputs' delay cells next to the ``clk`` pin at the south-west
corner, west of the first VDD strap. The whole block draws 16.0 mA at the study's 19.2 mW, which is less than the
50 mA that the process specification allows through the five TopVia2 of one crossing (10 mA each).

The kit's rule TM2.bR asks for 5.0 um between TopMetal2 lines where one of them is wider than 5.0 um and they run
side by side for more than 50 um. The chip's 10 um straps run across the whole block, so a VDD strap and the VSS strap
beside it must be at least 5.0 um apart, and any TopMetal2 wire that runs beside a strap for more than 50 um must keep
the same 5.0 um from it.

4.3 IR drop budget
------------------

The static IR drop limit is 3% on each rail, which is 36 mV at 1.20 V. Sign-off measured 0.033% on both VDD and VSS
at 19.0 mW typical workload power with ideal supplies (run full-20). With the chip straps at 200 um the block's share
was at most 0.047% (run full-20). This leaves about 2.95% of each rail, 35.4 mV, to the chip's grid between its supply
and the crossings.

5 Clock
=======

The clock tree is rooted at the ``clk`` pin at the south-west corner, and its root buffer stands next to the pin.
Below the root each clock gate of the RTL drives a tree of its own. Every register of the block is on the tree, the 50
first registers of the stream input among them, which stand at their pins. The insertion delay and skew from the pin
in ``func`` mode, over every sink that ``clk`` reaches (4,308 flops, the lockup latch and the six SRAM clock pins),
are given in the table below from the block's own clock check (run full-20). The clock gates lead their trees and are
not sinks.

======  ==========  =========  ==================  ==================  ==========
Corner  Insertion   Skew       Flops and latch     SRAM clock pins     Cap
======  ==========  =========  ==================  ==================  ==========
slow    2.273 ns    0.316 ns   1.957 to 2.273 ns   2.088 to 2.172 ns   2.7 / 0.6
fast    1.072 ns    0.179 ns   0.893 to 1.072 ns   0.956 to 1.015 ns   2.7 / 0.6
======  ==========  =========  ==================  ==================  ==========

In ``shift`` mode ``clk`` also clocks the 89 flops of the configuration domain, through the clock mux, whose ``clk``
input hangs on a leaf of the tree, and the domain's own tree. They take the clock 2.278 to 2.694 ns after the pin at
the slow corner and 1.034 to 1.216 ns at the fast corner, so over every sink the shift-mode insertion is 2.694 ns and
the skew 0.737 ns at slow, and 1.216 ns and 0.323 ns at fast (``make clock-shift-report``, run full-20). The caps of
2.7 ns and 0.6 ns are held in ``func`` mode, where ``clk`` is the core clock. Shift-mode timing is signed off at every
sink.

The snapshot memory controller times its stream registers against the clock root, and the port budgets count from
the clock edge at the ``clk`` pin, so the block's insertion delay lies inside the figures below. They are the arcs of
the timing models (run full-20), which include the block's 5% on-chip variation and no clock uncertainty. The output
figures are read at 10 fF of external load.

=============================================  ===========  ===========
Figure at the pins                             slow         fast
=============================================  ===========  ===========
Stream input setup time before the edge        4.64 ns      1.45 ns
Stream input hold time after the edge          -1.32 ns     -0.25 ns
``s_axis_tready`` clock-to-output, latest      3.49 ns      .
``s_axis_tready`` clock-to-output, earliest    .            1.37 ns
``done`` clock-to-output, latest               2.87 ns      .
``done`` clock-to-output, earliest             .            1.13 ns
=============================================  ===========  ===========

The worst stream input for setup and hold is ``s_axis_tvalid`` at both corners. The stream inputs reach their
registers through delay cells that cover the tree's insertion delay, so the setup time at the slow corner is 4.64 ns.
The budget's maximum input delay of 3.4 ns holds with 0.186 ns of slack (section 7). A negative hold time means that
the data may change that long before the edge. With the budget's minimum input delay of 0 ns, the hold margin at the
fast corner is the size of that figure, and any skew that brings the controller's clock earlier than the ``clk`` pin
counts against it.

6 Resets
========

Each clock domain has its own active-low reset. Both assertion and release pass through a two-flop synchronizer, so
the clock of a domain must run while its reset is asserted. The minimum lengths are given in the table below, from
*Zarzis-TRK Tracking Engine*, section 6.2.

=============  ===========  =======  ============================================================================
Reset          Clock        Minimum  Clears
=============  ===========  =======  ============================================================================
``rst_n``      ``clk``      200 ns   run state, ``s_axis_tready``, ``done``, STATUS, CHANNELS, the G2 delays and
                                     the engine side of the register port handshake
``cfg_rst_n``  ``cfg_clk``  100 ns   the configuration side of the register port handshake and ``cfg_ack``
=============  ===========  =======  ============================================================================

In ``shift`` mode ``test_mode`` bypasses the synchronizers, so both resets act directly and are timed against
``clk`` with the shift budget. Their worst removal slack at the fast corner is +0.113 ns from ``rst_n`` (run
full-20), after the ECO stage mended it on the sign-off parasitics.

7 Port budgets
==============

The budgets by interface are given in the table below, with the worst slack at the pins (run full-20, read by
``make port-budget`` from the endpoint slacks of the sign-off timing runs). Every input is driven by an sg13g2_buf_4
and every output is loaded with 10 fF in both modes. The clock uncertainty is 0.26 ns for setup and 0.05 ns for hold
on ``clk``, and 0.6 ns and 0.05 ns on ``cfg_clk``, with 5% on-chip variation. The shift slacks include recovery and
removal.

=====================  =========  ======================  ======================  ===========  ==========
Interface              Clock      Input max / min         Output max / min        Setup, slow  Hold, fast
=====================  =========  ======================  ======================  ===========  ==========
Stream inputs          clk        3.4 / 0.0 ns            .                       +0.186 ns    +0.195 ns
``s_axis_tready``      clk        .                       3.8 / 0.0 ns            +0.810 ns    +1.366 ns
``done``               clk        .                       4.3 / 0.0 ns            +0.773 ns    +1.163 ns
Register port inputs   cfg_clk    9.0 / 0.0 ns            .                       +5.152 ns    +1.020 ns
Register port outputs  cfg_clk    .                       9.0 / 0.0 ns            +8.438 ns    +0.484 ns
Resets                 .          one period, no hold     .                       +4.212 ns    .
``scan_in`` in func    .          one period, no hold     .                       +3.922 ns    .
Shift inputs           clk 40 ns  10.0 / 0.0 ns           .                       +24.009 ns   +0.113 ns
Shift outputs          clk 40 ns  .                       10.0 / 0.0 ns           +26.110 ns   +1.088 ns
=====================  =========  ======================  ======================  ===========  ==========

The budgets are unchanged from release 1.0, with the functional periods of the constraints. The stream inputs'
setup slack is set by the handshake registers at the pins, whose next-state logic stands about 1 mm away in the core,
so that the worst input path (``s_axis_tvalid`` to ``u_stream_in.next_channel[0]``) crosses the core and back.

The period that bounds each reset is that of its own clock. ``test_mode`` and ``scan_en`` must be tied low in normal
operation.

8 Scan
======

The block holds eight scan chains, each from ``scan_in[i]`` to ``scan_out[i]``. The modes are given in the table
below.

======  ==============  ===========  ==================  =======================================================
Mode    ``test_mode``   ``scan_en``  ``clk``             Use
======  ==============  ===========  ==================  =======================================================
func    0               0            8.500 ns            normal operation, ``scan_out`` held low
shift   1               free         40.0 ns (25 MHz)    scan shift and capture
======  ==============  ===========  ==================  =======================================================

*Zarzis-TRK Tracking Engine*, section 7, calls for a shift clock of 25 MHz, and the shift SDC defines ``clk`` at
40.0 ns, which is that frequency. In ``shift`` the ``test_mode`` pin moves the configuration domain onto ``clk``
through the clock mux, so ``cfg_clk`` is not used. ``scan_en`` stays free, so the capture cycle is timed as well as
the shift.

The chains hold 4,397 scan flops (run full-20). Their lengths are given in the table below (run full-20).

======  ====  ====  ====  ====  ====  ====  ====  ====
Chain   0     1     2     3     4     5     6     7
======  ====  ====  ====  ====  ====  ====  ====  ====
Flops   549   550   549   550   549   550   550   550
======  ====  ====  ====  ====  ====  ====  ====  ====

Chain 0 ends with the flops of the configuration domain behind one lockup latch (sg13g2_dllrq_1). The shift
simulation of the final netlist passes on all eight chains at these lengths (run full-20).

9 Views
=======

The views are built from the signed-off database into ``build/views`` by ``make views``, and ``make signoff`` builds
them after the sign-off run. ``make check-views`` holds them to the database and to flat timing of the routed block.
The files are given in the table below.

==========================  ==============================================================  ===================
File                        Contents                                                        Corner and mode
==========================  ==============================================================  ===================
trk.gds                     layout with the six SRAMs merged, without metal fill            .
trk.lef                     abstract with outline, pins, supply straps and antenna data     .
trk_slow_1p08V_125C.lib     timing model                                                    slow, func
trk_fast_1p32V_m40C.lib     timing model                                                    fast, func
trk.v                       netlist with the antenna diodes                                 .
trk_pwr.v                   netlist with supply pins, for the chip's LVS                    .
trk_slow_1p08V_125C.spef    parasitics of the sign-off extraction                           slow, max RC
trk_fast_1p32V_m40C.spef    parasitics of the sign-off extraction                           fast, min RC
trk_func.sdc                constraints                                                     func
trk_shift.sdc               constraints                                                     shift
trk_func_model.sdc          constraints from which the timing models were written           func
trk_pins.csv                pin map                                                         .
==========================  ==============================================================  ===================

The slow corner is 1.08 V and 125 C, and the fast corner 1.32 V and -40 C. The kit has no SRAM model at -40 C, so
the fast corner uses its SRAM model at -55 C, as the flow and sign-off do.

9.1 Abstract
------------

The abstract's SIZE is the die. Metal1 to TopMetal1 are obstructed over the whole die, except a notch of the layer's
spacing around each signal pin on Metal3 and around each supply strap on TopMetal1, so that the chip reaches the
signal pins from the west edge and drops TopVia2 onto the straps. Each input pin carries the gate area
(ANTENNAGATEAREA) and each output pin the diffusion area (ANTENNADIFFAREA) that its net reaches inside the block,
on Metal3. The abstract gives no partial metal area of the block's own wires, so the chip's antenna check counts the
block's side of each net by its gate and diffusion area alone.

9.2 Timing models
-----------------

The models cover the func mode only, with ``test_mode`` and ``scan_en`` at 0, so the chip times scan shift with the
netlist, the SPEF and the shift SDC. They were written by OpenROAD's ``write_timing_model``, one corner a session,
from ``trk_func_model.sdc``, which is the functional SDC without its driving cell and load. Setup and hold are
scalars at an input transition of 0, and each clock-to-output is a table over the total load on the pin.

``write_timing_model`` leaves out the SDC's 5% on-chip variation, so each arc was shifted by its difference to flat
timing of the routed block with that variation, at an input transition of 0 and a load of 10 fF plus the pin
capacitance, and only where the shift makes the arc more pessimistic. The models therefore include the block's own
on-chip variation, and the chip must not derate this cell again. The shift is constant over each table, which leaves
out the derate of the output driver's change in delay with load (up to 0.06 ns at 0.3 pF at the slow corner).

A clock-to-output arc holds one value. The slow model holds the latest arrival and the fast model the earliest, so
hold through the outputs at the slow corner and setup through the outputs at the fast corner are optimistic at the
chip (by up to 0.34 ns and 0.15 ns, run full-20). The resets and ``scan_in`` appear as setup arcs against their clock,
derived from the SDC's one-period maximum delays. The resets have no hold arc.

The check compares every port's setup, hold and clock-to-output arc with flat timing of the netlist view at the same
corner, with the sign-off SPEF and the SDC's derates, within 10 ps. That tolerance covers the known difference, the
port wire that the model lumps into the pin capacitance (2.3 ps on ``done``), and it is a third of the flow's 30 ps
hold margin. The worst difference was under 1 ps at either corner (run full-20).

10 Release 1.2
==============

Release 1.2 adds the read-only register ERROR_POSITION at 0x005 (*Zarzis-TRK Interface*, section 3.3) as an ECO on
release 1.1's layout, whose scripts run at commit b3d7511. Release 1.1.1 does not carry it. Like release 1.1 it
refuses every access to 0x005 with ``cfg_err``, so firmware can tell the releases apart by a read of 0x005, since ID
and PARAMS are unchanged.

11 Not checked
==============

The items in the table below were not checked for this block.

==================================  ===========================================================================
Item                                Reason
==================================  ===========================================================================
Metal density and fill              The flow inserts no metal fill, and the DRC deck ran without its density
                                    rules. The chip's fill must cover the block.
Inside of the SRAMs at DRC and LVS  The SRAMs are the kit's macros and were treated as black boxes, so only
                                    their edges and pins were compared.
Extraction corners                  Max and min RC are the nominal extraction rules' capacitance times 1.12
                                    and 0.88, not corner rules of the kit.
Dynamic IR drop                     Only the static drop at typical workload power was analysed. The block holds
                                    no decap cells, which broke rule M1.b of the kit's deck in this flow.
Electromigration                    No current density check was run on the grid or on signal wires.
Glitch power                        The workload activity comes from a simulation without cell delays.
Equivalence in shift mode           The final netlist was proved equal to the synthesized one with ``scan_en``
                                    and ``test_mode`` at 0 only. The chains rest on the shift simulation.
Fault coverage                      No ATPG was run.
RTL comparison                      Seven compare points (``u_estimator.square_low``) rest on 20,000 random
                                    cycles instead of a proof.
Register read multicycle path       The two-cycle path of the register read rests on an RTL assertion.
Resets in shift mode                That ``rst_n`` and ``cfg_rst_n`` act directly while ``test_mode`` is high
                                    is listed with a reason at sign-off and was not verified.
==================================  ===========================================================================

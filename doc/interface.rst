==========================
Zarzis-TRK Interface
==========================

1 Ports
=======

The block has the ports in the table below. All signal pins lie on the west edge. Output budgets and input delays
count from the clock's edge at its pin.

==================  =====  =====  ===========  =================================================================
Port                Dir    Width  Clock        Function
==================  =====  =====  ===========  =================================================================
``clk``             in     1      .            engine clock, 117.6 MHz (115 x 1.023 MHz)
``rst_n``           in     1      .            engine reset, active low, asynchronous
``cfg_clk``         in     1      .            register port clock, 50 MHz, asynchronous to ``clk``
``cfg_rst_n``       in     1      .            register port reset, active low, asynchronous
``s_axis_tdata``    in     32     ``clk``      eight samples a beat, sample 0 in bits [3:0]
``s_axis_tvalid``   in     1      ``clk``      beat valid
``s_axis_tlast``    in     1      ``clk``      last beat of a channel (beat 4,095)
``s_axis_tready``   out    1      ``clk``      the engine accepts a beat
``done``            out    1      ``clk``      high from the end of a run until the next START or engine reset
``cfg_req``         in     1      ``cfg_clk``  request, held until ``cfg_ack``
``cfg_we``          in     1      ``cfg_clk``  1 for a write
``cfg_addr``        in     13     ``cfg_clk``  word address
``cfg_wdata``       in     32     ``cfg_clk``  write data
``cfg_ack``         out    1      ``cfg_clk``  acknowledge
``cfg_err``         out    1      ``cfg_clk``  the access was refused, valid with ``cfg_ack``
``cfg_rdata``       out    32     ``cfg_clk``  read data, valid with ``cfg_ack``
``test_mode``       in     1      .            0 in normal operation
``scan_en``         in     1      ``clk``      scan shift enable, 0 in normal operation
``scan_in``         in     8      ``clk``      scan chain inputs
``scan_out``        out    8      ``clk``      scan chain outputs, held low while ``test_mode`` is 0
==================  =====  =====  ===========  =================================================================

The budgets are given in the table below, for the functional mode.

=====================================  ==========  ===========
Interface                              Input       Output
=====================================  ==========  ===========
Replay stream                          3.4 ns      3.8 ns
``done``                               .           4.3 ns
Register port                          9 ns        9 ns
Scan, in ``shift`` at 40 ns            10 ns       10 ns
=====================================  ==========  ===========

2 Replay stream
===============

The stream is an AXI4-Stream slave without TKEEP, TSTRB or TUSER. A beat is accepted at a rising edge of ``clk``
where ``s_axis_tvalid`` and ``s_axis_tready`` are both high. The engine accepts beats only during a run, in the
order channel 0 to CHANNELS - 1, 4,096 beats a channel, blocks 0 to 3 of 1,024 beats each. Gaps in
``s_axis_tvalid`` are allowed anywhere.

``s_axis_tlast`` must be high on beat 4,095 of each channel and low on every other beat. Any other pattern is a
stream error: the beat is not accepted into the compressor, STREAM_ERROR is set, ``s_axis_tready`` is low from the
cycle after the refused beat for the rest of the run, and the run ends with ``done`` once the blocks completed before the error have been processed.

``s_axis_tready`` is low whenever no run is busy, during an engine reset, and from the cycle after the last beat of
the run. The controller must abandon a replay when it resets the engine and start the next replay from beat 0 of
channel 0. If it does not, the first run after the reset sees ``s_axis_tlast`` on the wrong beat and ends with
STREAM_ERROR. A reset that falls exactly between two channels is the exception, because the run then takes the
wrong channels without a stream error.

3 Register port
===============

3.1 Handshake
-------------

The register port is a four-phase handshake synchronous to ``cfg_clk``. The host raises ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four until ``cfg_ack`` rises. ``cfg_rdata`` and
``cfg_err`` are valid while ``cfg_ack`` is high. The host then lowers ``cfg_req``, and the block lowers ``cfg_ack``.
A new request may be raised once ``cfg_ack`` is low.

An access crosses into ``clk`` and back. ``cfg_ack`` rises at the seventh or eighth rising edge of ``cfg_clk``
after ``cfg_req`` rises, and falls at the first to third edge after ``cfg_req`` falls. A refusal during an engine
reset is answered within 2 ``cfg_clk`` cycles once the port takes requests (section 5). Writes return 0 on
``cfg_rdata``.

3.2 Errors
----------

An access is acknowledged with ``cfg_err`` high, and has no effect, in the cases below. ``cfg_rdata`` is 0 with
every error.

* The address is not in the map, or a read-only register is written.
* The engine is busy and the access is a write of any kind, START included (R6 in *Zarzis-TRK Design Review*).
* The engine is busy and the access reaches the memory window, read or write. No SRAM is accessed.
* CHANNELS is written with 0 or with more than NUM_CHANNELS in bits [3:0]. Bits [31:4] are ignored.
* The configuration domain sees the engine in reset. A write that the engine performed before the reset stays
  performed (section 5).

Reads of registers and of the register file are served while the engine is busy.

3.3 Register map
----------------

Addresses are word addresses on ``cfg_addr``. The global registers are given in the table below.

========  ==============  ======  ========================================================  ===========
Address   Name            Access  Contents                                                  Reset
========  ==============  ======  ========================================================  ===========
0x000     ID              RO      0x5A54524B                                                constant
0x001     CONTROL         WO      bit 0 START: 1 starts a run, 0 has no effect. Reads 0     .
0x002     STATUS          RO      bit 0 BUSY, bit 1 DONE, bit 2 STREAM_ERROR                0
0x003     CHANNELS        RW      [3:0] channels in the snapshot, 1 to NUM_CHANNELS         NUM_CHANNELS
0x004     PARAMS          RO      [3:0] NUM_CHANNELS                                        constant
0x005     ERROR_POSITION  RO      [11:0] beat index within its channel and [14:12] channel  0
                                  of the beat refused as a stream error. [31:15] read 0
========  ==============  ======  ========================================================  ===========

START sets BUSY, clears DONE and STREAM_ERROR and lowers ``done`` at one ``clk`` edge, and ``s_axis_tready`` rises
at the next. At the end of the run BUSY falls and DONE rises
together with ``done``.

ERROR_POSITION is written at the ``clk`` edge at which STREAM_ERROR is set, with the position of the refused beat
(section 2). An accepted START and the engine reset clear it, and nothing else changes it, a refused write to
CONTROL included. Its contents are meaningful while STREAM_ERROR is set, where 0 is beat 0 of channel 0, and it
reads 0 after a run without a stream error. Like STATUS it is read while the engine is busy. A write to it is refused
with ``cfg_err``. ERROR_POSITION comes with release 1.2. Releases 1.1 and 1.1.1 leave address 0x005 unmapped, so a
read there is refused with ``cfg_err`` and returns 0.

Channel c (0 to NUM_CHANNELS - 1) has the registers below at 0x100 + 16c + offset. Offsets 12 to 15 and the
channels above NUM_CHANNELS - 1 are unmapped.

=======  ==============  ======  ====================================================================
Offset   Name            Access  Contents
=======  ==============  ======  ====================================================================
0        STATE0          RW      register file bits [31:0]: carrier phase
1        STATE1          RW      bits [63:32]: [19:0] carrier frequency, [31:20] code phase
2        STATE2          RW      bits [95:64]: [15:0] block phase, [31:16] sum I [15:0]
3        STATE3          RW      bits [127:96]: [7:0] sum I [23:16], [31:8] sum Q
4        G2_DELAY        RW      [9:0] G2 delay in chips, reset 0
5        PEAK_BIN        RO      [5:0] peak bin of the channel's last block
6        PEAK_POWER      RO      power of that peak, unsigned
7        FREQ_EST        RO      [21:0] frequency estimate of that block, sign-extended to 32 bits
8 to 11  BLOCK_PHASE0-3  RO      [15:0] CORDIC phase of the peak of block 0 to 3, 2^-16 turn
=======  ==============  ======  ====================================================================

The result registers are written as each block of the channel leaves the estimator, and keep their values until
the same channel's next block. They are not cleared by START or by a reset. Unused bits read 0.

3.4 Memory window
-----------------

Addresses 0x1000 to 0x1BFF reach the six SRAMs while the engine is idle. Bits [11:9] of the address select the
memory and bits [8:0] the word. Memory codes 6 and 7 are unmapped.

=====  ====================  ===================================================================================
Code   Memory                Word
=====  ====================  ===================================================================================
0-3    sample memory 0 to 3  {Q, I} of compressed sample, channel x 64 + n
4      spectrum memory A     {Q, I} of FFT pass 4 of the channel's last block, at channel x 64 + index
5      spectrum memory B     {Q, I} of bin k at channel x 64 + bitrev6(k)
=====  ====================  ===================================================================================

After a run, sample memory b holds the compressed samples of block b of every channel of the run, and spectrum
memory B holds the spectrum of each channel's last block.

4 Competing requests
====================

The outcomes of requests that meet on one address or resource are given below.

* A register-port read of a register file row that the stitcher writes in the same cycle returns the old value.
  A read of a row or a result register during a run returns whatever the row holds at that cycle. The order
  between such reads and the run is free.
* Every write while the engine is busy is refused with ``cfg_err`` and changes nothing.
* A memory-window read or write while the engine is busy is refused with ``cfg_err`` and makes no SRAM access, so it
  never disturbs the FFT.
* The FFT and the compressor never use one sample memory in the same cycle, because the FFT of a block starts only
  after the compressor has written its sample 63, and the compressor writes the next block to another memory.
* A read of STATUS or ERROR_POSITION takes the register's value at one ``clk`` edge of the access. Where that edge
  is the one at which a stream error sets STREAM_ERROR and writes ERROR_POSITION, the read returns the contents from
  before the edge, so STATUS shows STREAM_ERROR clear and ERROR_POSITION reads 0. A read that ends after a read of
  STATUS has shown STREAM_ERROR set returns the position of that error, unless an engine reset or an accepted START
  came between the two reads.
* START and a stream error never meet in one cycle. A stream error occurs only while BUSY is set, and START is then
  refused. Were they to meet, START would clear ERROR_POSITION.
* The engine reset clears ERROR_POSITION at any cycle, the one of a stream error included.
* A START written while the engine is idle is accepted (section 3.3).

5 Resets
========

Each reset may be asserted at any time, and the clock of its domain must run while it is asserted. Outside its
reset, either clock may stop while no register access is in flight.

==============================  ================================================================================
Event                           Outcome
==============================  ================================================================================
``rst_n`` asserted              Within 2 ``clk`` cycles the run stops, ``s_axis_tready`` and ``done`` fall, STATUS,
                                ERROR_POSITION, CHANNELS and the G2 delays take their reset values. The register
                                file, result registers and memories keep their contents, except that a memory or
                                register file word that the run writes until it stops may hold its value from
                                before ``rst_n`` fell or any value written since
``rst_n`` during an access      The access ends with ``cfg_ack`` and ``cfg_err``. A write that the engine had
                                already performed stays performed
``rst_n`` released              Accesses are served again once the configuration domain sees the engine out of
                                reset, at most 2 ``clk`` and 3 ``cfg_clk`` cycles later. An access in that window is
                                either refused with ``cfg_err`` and no effect, or served normally
``cfg_rst_n`` asserted          Within 2 ``cfg_clk`` cycles ``cfg_ack`` falls and requests are ignored until release
``cfg_rst_n`` during a write    The write is carried out intact if ``cfg_req`` had been high at a rising edge of
                                ``cfg_clk`` before ``cfg_rst_n`` fell, and never in part. The host lowers ``cfg_req``
                                when it asserts ``cfg_rst_n`` and keeps it low until the release
``cfg_rst_n`` released          The port takes requests from the fifth rising edge of ``cfg_clk`` after the
                                release. It serves the first request after the engine has dropped any acknowledge
                                that was pending at the reset
==============================  ================================================================================

The minimum lengths are 200 ns for ``rst_n`` and 100 ns for ``cfg_rst_n``, alone or together.

6 Integration
=============

``clk`` enters at the south-west corner from the SoC clock generator, and the snapshot memory controller times its
stream registers against the clock root, so the stream budgets count from ``clk`` at the pin. ``test_mode`` and
``scan_en`` must be tied low in normal operation.

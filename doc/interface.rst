==========================
Zizania-DPP interface
==========================

This is what you see at the ports and registers of ``dpp_top`` and of the hardened ``dpp_tile``.
The function behind them (arithmetic, peaks, clusters, frames and calibration epochs) is given in
the Zizania-DPP specification, and this page does not repeat it. P is ``PIXELS_PER_ROW`` (4 by
default, 3 allowed), N = 4P is the number of pixels, and pixel ``(r, c)`` has the index ``r*P + c``.
Widths in the tables are given for general P and, where it helps, for P = 4.

Every port of a clock domain is sampled, and changes, at the rising edge of that clock. A "cycle"
means a ``clk_adc`` cycle unless it says otherwise.

Revision 1.0.1 is the frozen RTL. Revision 1.1 adds one register, ``NEXT_FRAME``, through which you
set the number of the next frame. It is built from 1.0.1 by an ECO: a patch that the build applies
to a copy of the RTL, and a scripted change to the routed top of 1.0.1, with the tile and the ports
unchanged. Everything on this page holds for both revisions unless it is marked revision 1.1.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 17 6 12 7 11 47

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk_adc``
     - in
     - 1
     - west
     -
     - Compute clock, 140 MHz, from the front-end.
   * - ``rst_adc_n``
     - in
     - 1
     - west
     - async
     - Reset of the ``clk_adc`` domain, active low.
   * - ``adc_data``
     - in
     - 48P (192)
     - north
     - ``clk_adc``
     - One offset-binary sample per pixel, pixel i at ``[12i+11:12i]``.
   * - ``adc_frame``
     - in
     - 1
     - north
     - ``clk_adc``
     - High with the first sample of a frame, for one cycle.
   * - ``rdo_data``
     - out
     - 32
     - south
     - ``clk_adc``
     - Record word.
   * - ``rdo_valid``
     - out
     - 1
     - south
     - ``clk_adc``
     - ``rdo_data`` and ``rdo_last`` hold a word.
   * - ``rdo_last``
     - out
     - 1
     - south
     - ``clk_adc``
     - The word is the last of its record.
   * - ``rdo_ready``
     - in
     - 1
     - south
     - ``clk_adc``
     - The serializer takes the word.
   * - ``apb_pclk``
     - in
     - 1
     - west
     -
     - APB clock, 50 MHz, asynchronous to ``clk_adc``.
   * - ``apb_presetn``
     - in
     - 1
     - west
     - async
     - Reset of the APB side, active low.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - ``apb_pclk``
     - APB3 select, enable and direction.
   * - ``apb_paddr``
     - in
     - 12
     - west
     - ``apb_pclk``
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - ``apb_pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - west
     - ``apb_pclk``
     - Read data, valid with ``apb_pready`` on a read.
   * - ``apb_pready``
     - out
     - 1
     - west
     - ``apb_pclk``
     - High for one cycle to end an access.
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - ``apb_pclk``
     - Error response, valid with ``apb_pready``.
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - Scan shift enable and the clock gates' test enable. 0 in ``func``.
   * - ``scan_mode``
     - in
     - 1
     - west
     -
     - 1 in any test mode, where each domain takes its reset from its pin. 0 in ``func``.
   * - ``scan_in``
     - in
     - 20
     - west
     - shift clock
     - Chain inputs. Bits ``[4r+3:4r]`` feed tile r, [18:16] the top's ``clk_adc`` chains, [19]
       its ``apb_pclk`` chain.
   * - ``scan_out``
     - out
     - 20
     - west
     - shift clock
     - Chain outputs, numbered as ``scan_in``.

``adc_data`` of tile 0's pixels enters on the outer north edge and that of tiles 1 to 3 on the
lower edge of the notch, each above its tile.


Tile ports
==========

Every signal port of ``dpp_tile`` is registered inside the tile. Lane c of a bus is pixel c of the
tile's row.

.. list-table::
   :header-rows: 1
   :widths: 17 6 12 7 11 47

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk_adc``
     - in
     - 1
     - west
     -
     - Compute clock.
   * - ``rst_adc_n``
     - in
     - 1
     - west
     - async
     - Reset, already synchronized by the top (asynchronous assertion, synchronous release).
   * - ``smp_data``
     - in
     - 12P
     - north
     - ``clk_adc``
     - Two's complement samples, pixel c at ``[12c+11:12c]``.
   * - ``smp_frame``
     - in
     - 1
     - north
     - ``clk_adc``
     - Frame marker, with the first sample of a frame.
   * - ``smp_apply``
     - in
     - 1
     - north
     - ``clk_adc``
     - Apply token, with the first sample of a new calibration epoch.
   * - ``cal_valid``
     - in
     - 1
     - north
     - ``clk_adc``
     - Staging write strobe.
   * - ``cal_pixel``
     - in
     - 2
     - north
     - ``clk_adc``
     - Pixel c of the write. Values of P and above are ignored.
   * - ``cal_word``
     - in
     - 3
     - north
     - ``clk_adc``
     - Calibration word 0 to 5. Values 6 and 7 are ignored.
   * - ``cal_data``
     - in
     - 32
     - north
     - ``clk_adc``
     - Word contents, in the format of the calibration table.
   * - ``xw_valid``, ``xw_amp``
     - out
     - P, 16P
     - west
     - ``clk_adc``
     - The row's peak events toward tile r-1, amplitude of lane c at ``[16c+15:16c]``.
   * - ``xe_valid``, ``xe_amp``
     - out
     - P, 16P
     - east
     - ``clk_adc``
     - The same events toward tile r+1, from separate registers.
   * - ``nw_valid``, ``nw_amp``
     - in
     - P, 16P
     - west
     - ``clk_adc``
     - Peak events of row r-1. Tied to 0 at tile 0.
   * - ``ne_valid``, ``ne_amp``
     - in
     - P, 16P
     - east
     - ``clk_adc``
     - Peak events of row r+1. Tied to 0 at tile 3.
   * - ``cnt_valid``
     - out
     - P
     - south
     - ``clk_adc``
     - Counted event of pixel c.
   * - ``cnt_bin``
     - out
     - 3P
     - south
     - ``clk_adc``
     - Its bin, pixel c at ``[3c+2:3c]``.
   * - ``cnt_frame``
     - out
     - 1
     - south
     - ``clk_adc``
     - ``smp_frame`` delayed by 16 cycles.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - west
     -
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - west
     - shift clock
     - The tile's four chains. In the RTL ``scan_out`` is 0, and the flow stitches the chains.

**Timing at the tile's ports.** If sample m is on ``smp_data`` in cycle t, its peak event is on
``xw_*`` and ``xe_*`` in cycle t+8 (L_PEAK), and, if it is a counted local maximum, it is on
``cnt_*`` in cycle t+16 (L_CNT). An event on ``cnt_*`` in the same cycle as ``cnt_frame`` or later
belongs to the new frame. Events from ``nw_*`` and ``ne_*`` are expected with the same timing, so a
neighbour's event of sample m arrives in cycle t+8 of that sample. An amplitude lane of ``xw_amp``
or ``xe_amp`` is 0 whenever its valid bit is 0, and the tile ignores an ``nw_amp`` or ``ne_amp``
lane whose valid bit is 0. A ``cnt_bin`` lane is defined only while its ``cnt_valid`` bit is 1,
and in revision 1.3 it can differ from revision 1.2's in other cycles. Sample 0 after reset, and
the rules for staging writes around an apply token, are given in the specification (Resets,
Calibration).


ADC input
=========

``adc_data`` carries one sample per pixel in each cycle, with no valid signal. ``adc_frame`` is
high for one cycle with the first sample of each frame, and frames are at least 1024 cycles long.
The first marker after ``rst_adc_n`` rises may come at any time. Samples and markers are ignored
while ``rst_adc_n`` is low. A marker during the post-reset clear of the counter banks starts
nothing.


Readout link
============

The link is a plain valid/ready stream.

* A word is transferred at a rising edge at which ``rdo_valid`` and ``rdo_ready`` are both 1.
* Once ``rdo_valid`` is 1 it stays 1, and ``rdo_data`` and ``rdo_last`` hold, until the word is
  transferred.
* ``rdo_valid`` never waits for ``rdo_ready``, and ``rdo_ready`` may be 1 while ``rdo_valid`` is 0.
* ``rdo_valid`` may be 0 between the words of a record and between records.
* ``rdo_data`` and ``rdo_last`` carry no meaning while ``rdo_valid`` is 0.
* ``rdo_last`` is 1 on the last word of each record and on no other word.

``rdo_ready`` drives the output register's load enable directly, so the block can send a word in
every cycle in which ``rdo_ready`` is 1. You may hold ``rdo_ready`` at 1, toggle it in each cycle or
stall it for as long as you like. A stall longer than about 6,900 cycles at the shortest frames
fills the slots and merges frames (specification, Readout bandwidth).

Frame record
------------

Each record has ``1 + 32P`` words (129 at P = 4). Records leave in frame order.

=====================  ==========================================================
word                   contents
=====================  ==========================================================
0                      header
1 + 8i + j             counter of pixel i (0 to N-1), bin j (0 to 7)
=====================  ==========================================================

The counters therefore come bank by bank (row 0 first), pixel by pixel within a row and bin 0 to 7
within a pixel. A counter is the number of counted events of that pixel and bin in the record's
frames, saturating at 0xFFFFFFFF.

=========  ========  ================================================================
bits       field     meaning
=========  ========  ================================================================
[31:16]    FRAME     number of the first frame counted in the record, wrapping
[15:11]    0
[10:8]     SLOT      slot that was read
[7:2]      0
[1]        MERGED    1 when more than one frame was counted in the slot
[0]        OVERRUN   ``STATUS.OVERRUN`` in the cycle before ``rdo_valid`` rises for the header
=========  ========  ================================================================


APB slave
=========

The slave follows APB3. It has no PPROT or PSTRB, and a write always writes the whole word. An
access starts with its setup phase (``apb_psel`` = 1, ``apb_penable`` = 0) and ends in the
access-phase cycle in which ``apb_pready`` is 1. ``apb_pready`` is 1 for one cycle per access and is
low in all other cycles, including the setup phase. ``apb_prdata`` and ``apb_pslverr`` are valid
only in that cycle. ``apb_prdata`` is 0 for a write and whenever ``apb_pslverr`` is 1.

Registers and the table live in the ``clk_adc`` domain and are reached through a request and
acknowledge handshake, so all accesses have wait states. An access completes within 16 ``apb_pclk``
cycles, counted from the edge that starts its setup phase to the edge at which the master samples
``apb_pready`` = 1 (5 to 9 cycles for a register access, 7 to 9 of them when its setup phase starts
at the edge at which the master samples the previous access's ``apb_pready``; run apb-timing-1). A
table access that meets a calibration copy waits for it and completes within 16 ``apb_pclk`` cycles,
counted from the first edge after the copy has read its last word (16N cycles, 1.83 us at P = 4) to
the same edge.

``apb_paddr[11:2]`` selects a word. A write to a read-only register or field is ignored without an
error. An access ends with ``apb_pslverr`` = 1 in these three cases only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - response
   * - The address is neither a register (0x000 to 0x010) nor the table (0x400 to 0x7FC).
     - The access goes through the handshake like any other and has no effect.
   * - Revision 1.1, in place of the row above. The address is neither a register (0x000 to
       0x014) nor the table. The unmapped addresses are then 0x018 to 0x3FC and 0x800 to 0xFFC.
     - As above.
   * - The APB side sees the ``clk_adc`` domain in reset in the access's setup phase.
     - ``apb_pready`` rises at the edge that ends the setup phase, so the access ends in its first
       access-phase cycle. It sends no request to the ``clk_adc`` side and has no effect.
   * - The APB side starts to see the reset while the access waits for its own acknowledge, or for
       the previous access's acknowledge to fall.
     - ``apb_pready`` rises at the third ``apb_pclk`` edge after the fall of ``rst_adc_n``, or at
       the fourth if the access waits for the previous access's acknowledge to fall, each one edge
       later if a synchronizer flop resolves late (below). What the access leaves behind is given
       under Resets and transfers.

The APB side takes the ``clk_adc`` reset status through a two-flop synchronizer of ``apb_pclk``.
Counting rising edges of ``apb_pclk`` from the fall of ``rst_adc_n``, it sees the reset from the
second edge (the third if the fall comes within a flop's setup window of the first edge). An access
that waits for its own acknowledge ends with ``apb_pready`` rising at the third edge (the fourth),
and one that waits for the previous access's acknowledge to fall at the fourth (the fifth): the
reset clears that acknowledge if it is still high, the slave sees it low through its two-flop
synchronizer at the second edge (the third), returns to idle at the next edge and decodes the reset
only there. If the first flop of that synchronizer had already taken the acknowledge low at the last
edge before the fall, the access ends at the third edge (the fourth). Run apb-timing-1 counts these
edges in a simulation without delays, in which no flop resolves late (``runs/apb_status.rst``).

The APB side sees the reset until the second ``apb_pclk`` edge (the third) after the ``clk_adc``
side's reset synchronizer releases, which is two ``clk_adc`` edges after ``rst_adc_n`` rises, so for
at most 3 ``apb_pclk`` cycles after the rise (4). An access whose acknowledge reaches the APB side
before it sees the reset completes normally, because the ``clk_adc`` side performed it before the
reset. Releases 1.0.1 to 1.5 clear the status at once instead, and their slave can hang or return a
stale response when ``rst_adc_n`` falls just before an ``apb_pclk`` edge.

Registers
---------

Fields that are not listed read 0 and ignore writes. Reset values are those after ``rst_adc_n``.

.. list-table::
   :header-rows: 1
   :widths: 9 9 9 12 8 10 43

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - [31:0]
     - ID
     - RO
     - 0x5A445001
     - Identifies the block.
   * - 0x000
     - ID
     - [31:0]
     - ID
     - RO
     - 0x5A445002
     - Revision 1.1, in place of the row above.
   * - 0x000
     - ID
     - [31:0]
     - ID
     - RO
     - 0x5A445003
     - Revision 1.2 (release 1.4 of the 150 MHz grade), in place of the two rows above.
   * - 0x000
     - ID
     - [31:0]
     - ID
     - RO
     - 0x5A445004
     - Revision 1.3 (release 1.5 of the 150 MHz grade), in place of the three rows above.
   * - 0x004
     - CTRL
     - [0]
     - COUNT_EN
     - RW
     - 0
     - Count frames. Read at each frame marker as it reaches the lane input.
   * -
     -
     - [1]
     - LOAD
     - W1S
     - 0
     - Write 1 to copy the table into the tiles. Reads 1 until 20 cycles after the apply token has
       gone out. Writing 0, or 1 while it reads 1, does nothing. A write to CTRL always writes
       COUNT_EN too, so write both bits to load while counting runs.
   * -
     -
     - [2]
     - SINGLE
     - W1S
     - 0
     - Revision 1.2. Write 1 to count exactly one frame. Reads 1 until the cycle after the marker at
       which that frame begins or advances. Writing 0, or 1 while it reads 1, does nothing, and
       ``rst_adc_n`` clears it. A write of 1 performed in the cycle in which a marker takes the
       waiting request is lost with it. Writing all ones to CTRL now requests a frame. The
       specification gives the rules under Single frames.
   * - 0x008
     - STATUS
     - [0]
     - READY
     - RO
     - 0
     - All four banks have finished their post-reset clear. Reads 1 from the cycle in which a
       marker with sample 241 would reach the lane input (sample 0 as in the specification,
       Resets). A marker with sample 241 or later can start a frame, and one with sample 240 or
       earlier starts nothing.
   * -
     -
     - [1]
     - COUNTING
     - RO
     - 0
     - A frame is in progress.
   * -
     -
     - [2]
     - LOAD_BUSY
     - RO
     - 0
     - Same value as ``CTRL.LOAD``.
   * -
     -
     - [3]
     - OVERRUN
     - W1C
     - 0
     - Sticky. Set when frames are merged because the next slot was not free, in the cycle after
       the merging marker reaches the lane input. Write 1 to clear.
   * -
     -
     - [10:8]
     - SLOT
     - RO
     - 7
     - Slot of the frame in progress. While none is in progress, the slot of the last frame, so the
       next frame will use SLOT + 1 (mod 8).
   * -
     -
     - [19:16]
     - RECORDS
     - RO
     - 0
     - Ended slots that are not yet free (0 to 8). A slot becomes free two cycles after the
       transfer of its record's last word.
   * - 0x00C
     - FRAME
     - [15:0]
     - FRAME
     - RO
     - 0
     - Number of the frame in progress, or the number that the next frame will get. In revision
       1.1 it reads ``NEXT_FRAME`` while no frame is in progress, and during a merged frame the
       number of the last frame merged (specification, Frames and slots).
   * - 0x010
     - CONFIG
     - [3:0]
     - PIXELS
     - RO
     - P
     - ``PIXELS_PER_ROW``.
   * -
     -
     - [7:4]
     - ROWS
     - RO
     - 4
     - Number of rows.
   * - 0x014
     - NEXT_FRAME
     - [15:0]
     - NEXT_FRAME
     - RW
     - 0
     - Revision 1.1. Number that the next frame to begin will get. Each marker that begins a frame
       takes it and adds one, wrapping. A read returns the number as it stands, and a write sets
       the number of the next frame to begin (specification, Frames and slots).
   * - 0x400 + 4k
     - TABLE
     - [31:0]
     - word k
     - RW
     - none
     - Calibration word k, k = 0 to 255. Not reset, and unknown after power-up.

All 256 table words can be written and read at P = 3 too, but the copy uses only words 0 to
16N - 1.

Calibration words
-----------------

Pixel i owns table words ``16i`` to ``16i + 15``. Word w of pixel i is at APB address
``0x400 + 4*(16i + w)``.

======  =======  ===========  ==============================================================
word    bits     field        meaning
======  =======  ===========  ==============================================================
0       [9:0]    B            zero-cancelling coefficient, in units of 1/1024
0       [19:16]  K1           first pole shift, 0 to 15
0       [23:20]  K2           second pole shift, 0 to 15
0       [31]     ENABLE       pixel enabled
1       [15:0]   TRIGGER      peak trigger threshold
2       [15:0]   THR0         bin threshold 0
2       [31:16]  THR1         bin threshold 1
3       [15:0]   THR2         bin threshold 2
3       [31:16]  THR3         bin threshold 3
4       [15:0]   THR4         bin threshold 4
4       [31:16]  THR5         bin threshold 5
5       [15:0]   THR6         bin threshold 6
5       [31:16]  THR7         bin threshold 7
6-15    [31:0]                stored and read back, not used
======  =======  ===========  ==============================================================

Bits not listed in words 0 to 5 are stored in the table but ignored by the tile.


Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as follows. "Free" means that
either order is correct and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - APB table access during a copy
     - The copy has priority. The access waits until the copy has read its last word and then
       completes normally. Register accesses do not wait.
   * - APB table write against the copy's contents
     - Not free. Accesses complete one at a time and the copy starts when the LOAD write is
       performed, so a table write that completed before the LOAD write is copied, and one issued
       after it waits and is not.
   * - A write of 1 to LOAD while LOAD reads 1
     - Ignored. No second copy starts.
   * - Frame marker while a copy runs
     - The marker does not carry the token. The token goes with the first marker after the copy,
       or alone as the specification's load sequence says.
   * - Frame marker against a LOAD write still in the synchronizers
     - The marker carries no token. The copy lasts 16N cycles after the LOAD write, so a marker
       near the write comes before the copy or while it runs, and never while the token is pending.
   * - Copy's end against a marker that starts a frame
     - Free. The token goes out alone before the marker, with the marker, or with the next marker.
       The frame that the marker starts is counted wholly under the old or wholly under the new
       calibration.
   * - Frame marker while a record is being read out
     - The readout of earlier slots goes on undisturbed. The marker ends the frame in progress. If
       the slot it would move to is still being read out, frames merge and OVERRUN is set.
   * - Frame marker close to the transfer of the next slot's last word
     - A marker that reaches the lane input two or more cycles after the cycle in which that word
       was transferred finds the slot free. One that arrives earlier finds it busy.
   * - Readout read against an update of the same counter
     - The read follows all updates of the slot, and forwarding gives it the updated count. A counted
       event appears in one record and one only.
   * - COUNT_EN write against a frame marker
     - The marker uses COUNT_EN as it is when the marker reaches the lane input, 18 cycles after the
       marker is on ``adc_frame``. A write whose access completed before the marker was on
       ``adc_frame`` is seen by it. A write whose setup phase starts after the marker has reached
       the lane input is not. Anything between is free.
   * - Revision 1.2. SINGLE write against a frame marker
     - As for COUNT_EN. The marker uses SINGLE as it is when the marker reaches the lane input. A
       request whose write reaches the ``clk_adc`` side in that cycle is taken by the next marker.
   * - Revision 1.1. ``NEXT_FRAME`` write (value W) against a marker that begins a frame, whose
       old number is F
     - As for COUNT_EN. The marker uses ``NEXT_FRAME`` as it is when the marker reaches the lane
       input, 18 cycles after the marker is on ``adc_frame``. A write whose access completed before
       the marker was on ``adc_frame`` is seen by it, so the marker's frame gets W and the frame
       after it W + 1. A write whose setup phase starts after the marker has reached the lane input
       is not seen, so the marker's frame gets F and the frame after it W. Anything between is free,
       and one of these two outcomes must occur. When the ``clk_adc`` side performs the write in the
       cycle in which the marker reaches the lane input, the marker takes F and the write numbers the
       frame after. A marker that begins no frame takes no number, so against it the write simply
       sets the number of the next frame to begin.
   * - Revision 1.1. Read of ``FRAME`` or ``NEXT_FRAME`` against a frame marker
     - Free in the same window as a write. A read whose access completed before the marker was on
       ``adc_frame`` returns the value before the marker, one whose setup phase starts after the
       marker has reached the lane input returns the value after it, and one between returns
       either.
   * - OVERRUN write-1-to-clear against a new overrun
     - Free within the crossing. A clear whose setup phase starts after OVERRUN has been read as 1
       clears it. A merge decided in the same cycle as the clear, or later, sets it again.
   * - Events of the last and first samples of a frame
     - Each counts in the frame of its peak sample, regardless of when its bank issues it.


Resets and transfers
====================

Each reset alone, and both together, give the outcomes below, provided that each reset lasts at
least its minimum length with the other domain's clock running (specification, Resets). A reset
acts at once when it is asserted, whether or not the clock of its own domain runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset and transfer
     - outcome
   * - ``apb_presetn`` during an APB access
     - The access ends without ``apb_pready``. A write takes effect whole if the ``clk_adc`` side had
       already taken it and not at all otherwise, and you can't tell which. A read has no effect.
       An access that the ``clk_adc`` side had taken is finished without an acknowledge, so it can
       never complete a later access.
   * - ``apb_presetn`` during an access that waits behind a copy
     - As above. The waiting write lands after the copy, and the next access is served after it.
   * - ``apb_presetn`` during readout, counting or a copy
     - No effect. These run in the ``clk_adc`` domain and go on.
   * - ``rst_adc_n`` during an APB access
     - The access ends with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, unless its acknowledge
       reached the APB side first. ``apb_pready`` rises at the third ``apb_pclk`` edge after the
       fall, or at the fourth if the access waits for the previous access's acknowledge to fall,
       one edge later if a synchronizer flop resolves late (APB slave). A register write is lost
       with the rest of the domain. A table write may or may not have been written, and each other
       table word is unchanged.
   * - ``rst_adc_n`` during a readout transfer
     - ``rdo_valid`` falls at once, also with ``clk_adc`` stopped, and stays 0. The record that was
       being sent is lost, and so are the records that were waiting. Drop a partial record when
       ``rst_adc_n`` is asserted. The first word after the reset is always a header.
   * - ``rst_adc_n`` during a calibration copy
     - The copy stops, LOAD reads 0, and the staging and shadow registers are zero, so all pixels
       are disabled until the next load. The table is unchanged.
   * - ``rst_adc_n`` during counting
     - Counting stops and all slots are freed. The banks clear all 256 words before a frame can
       start, and ``STATUS.READY`` is 0 meanwhile. Markers during the clear start nothing, and no
       record covers time before the first frame after it.
   * - Revision 1.1. ``apb_presetn`` during a write of ``NEXT_FRAME``
     - As for any write, it takes effect whole or not at all, so ``NEXT_FRAME`` then holds either
       the written number or the number that it would hold without the write. Against a marker,
       such a write counts as an access that completed when ``apb_presetn`` rose. ``apb_presetn``
       alone never changes ``NEXT_FRAME`` or the number of any frame.
   * - Revision 1.1. ``rst_adc_n`` during a write of ``NEXT_FRAME``, or at any other time
     - ``NEXT_FRAME`` is cleared to 0 and the write is lost, as in the rows above. ``FRAME`` and
       ``NEXT_FRAME`` read 0, and the first frame after the reset gets number 0 unless a write
       sets another number first.
   * - both resets together
     - The union of the two rows for each transfer. The handshake is idle afterwards.

**First access after each reset.**

* After ``apb_presetn`` ends, an access may start in the first ``apb_pclk`` cycle and is served
  normally. ``apb_pready`` stays low until the slave's reset synchronizer has released (2
  ``apb_pclk`` edges) and any access cut by the reset has been finished on the ``clk_adc`` side.
* After ``rst_adc_n`` ends, an access whose setup phase starts within 3 ``apb_pclk`` cycles (4 if a
  synchronizer flop goes metastable) may still end with ``apb_pslverr`` = 1, because the APB side
  learns of the release through a two-flop synchronizer of its clock. Such an access never reaches the ``clk_adc`` side and has no effect.
  Later accesses are served normally, and the registers read their reset values.
* After ``rst_adc_n`` ends, the first record appears only after the banks' clear (``STATUS.READY`` =
  1), a frame marker that starts a frame with COUNT_EN = 1, and the marker that ends it.
* After ``rst_adc_n`` ends, a write of 1 to LOAD starts a copy at once. The table needs no clear.
* Revision 1.1. After ``rst_adc_n`` ends, the first access that is served reads 0 from
  ``NEXT_FRAME`` or writes it normally. No frame can begin while ``STATUS.READY`` is 0, so a write
  that completes before a read of STATUS that returns READY = 0 numbers the first frame after the
  reset. Later writes meet the markers as given under Requests that meet.
* Revision 1.1. After ``apb_presetn`` ends, ``NEXT_FRAME`` holds the value that it had, or the
  written number if a write cut by the reset took effect, and the first access reads or writes it
  normally.

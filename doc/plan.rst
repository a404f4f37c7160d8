==========================
Zizania-DPP specification
==========================

Zizania-DPP is the deconvolution pulse processor for one group of 4 x P pixels of a photon-counting
CT detector, where P is the parameter ``PIXELS_PER_ROW`` (4 by default, 3 allowed). Every cycle of
the 140 MHz compute clock it takes one 12-bit sample per pixel from the front-end ADCs. For each
pixel it restores the pulse, finds its peaks and sums the charge that neighbouring pixels share. It
then bins each summed energy against eight thresholds and counts it in SRAM, one set of counters per
frame. Counts leave over a 32-bit valid/ready link, and a host configures the block over APB. The
chip instantiates the hardened block eight times. The process is IHP SG13G2.

The block has two levels. ``dpp_tile`` holds one pixel row and is hardened once and placed four
times (``u_tile0`` to ``u_tile3``, west to east). ``dpp_top`` holds the four tiles, the sample
feeders, the peak-event exchange, four counter banks, the calibration table, the readout and the APB
slave. Pixel ``(r, c)`` lies in row r (tile r) and column c and has the index ``r*P + c``. The
ports, registers and protocols are given in the Zizania-DPP interface description, and this document
refers to it for their fields.

Revision 1.0.1 is the frozen RTL (RTL freeze). Revision 1.1 adds the register ``NEXT_FRAME``,
through which you set the number of the next frame. Each of the chip's eight blocks numbers its
frames from 0 after its own ``rst_adc_n``, and the register lets the firmware bring a block that was
reset back in line with the other seven. Revision 1.1 is built from 1.0.1 by an ECO. Patches under
``eco/`` change a copy of the RTL, the reference model and the benches at build time, so the frozen
sources still build revision 1.0.1, and a scripted stage adds the new logic to the routed top of
1.0.1. The tile, the ports and the outline do not change. Everything in this document holds for
both revisions unless it is marked revision 1.1.

A second speed grade at 150 MHz implements revision 1.1 anew. It is given in the section 150 MHz
grade, and its release 1.3, which adds spare cells, in Spare cells of the 150 MHz grade. Revision
1.2 adds a single-frame request to the grade as a metal-only fix of release 1.3 (release 1.4). Its
function is marked revision 1.2 below, and its layout is given in Metal-only fix of the 150 MHz
grade. Revision 1.3 gates the tile's event registers to lower the grade's power (release 1.5), as
given in Clock gating of the 150 MHz grade. Every other section describes the 140 MHz design of
releases 1.0.1 and 1.1.


Function
========

Every rule in this section is bit-exact. The reference model and the RTL follow it, and the
testbenches compare the two bit for bit.

Sample conversion
-----------------

The ADC delivers offset binary. The feeder converts each sample to two's complement by inverting its
most significant bit, so ``x = raw - 2048`` and x lies in -2048 to 2047.

Zero-cancelling stage
---------------------

::

    u[n] = x[n] - ((b * x[n-1] + 511) >>> 10)

b is an unsigned 10-bit fraction (0 to 1023, in units of 1/1024) and ``>>>`` is an arithmetic shift,
which rounds toward minus infinity. The +511 makes the whole expression ``x[n] - b*x[n-1]/1024``
rounded half up. For example b = 512, x[n-1] = 1 and x[n] = 0 give ``b*x[n-1] = 512``, the quotient
``(512 + 511) >>> 10 = 0`` and u = 0, which is -0.5 rounded up. A constant of +512 would give -1
here. u needs 13 bits.

Pole section
------------

::

    y[n] = sat22( y[n-1] - (y[n-1] >>> k1) - (y[n-1] >>> k2) + u[n] )

k1 and k2 are 4-bit shift counts (0 to 15) and both shifts are arithmetic (floor). ``sat22`` clamps
to -2^21 to 2^21 - 1. A shift of 0 is legal and subtracts y itself. With k1 = k2 = 0 the section
computes ``u[n] - y[n-1]``, which does not decay, and this is how all pixels start after reset.

Note that the floor shifts leave a dead band. For ``0 <= y < 2^min(k1,k2)`` both shifts give 0 and
y holds, and a small negative y rises by 2 per sample until it is no longer negative. With u = 0 the
section therefore settles at a value from 0 to ``2^min(k1,k2) - 1`` that depends on its history,
not at 0 (with k1 = k2 = 3, from y = 20000 it stops at 6). Set each trigger threshold above this
band and the noise.

The RTL forms the sum as ``y + ~(y >>> k1) + ~(y >>> k2) + u + 2`` in a 4:2 carry-save stage
followed by a 24-bit parallel-prefix adder and saturation. Because ``-a = ~a + 1``, this is the
same value. The 2 enters as the carry inputs of bit 0 of the compressor and of the adder, which are
otherwise unused, so no register holds ``u + 2`` and the loop has no fifth term.

Peak finder
-----------

Pixel p has a peak at sample m when all of these hold:

* ``y[m] > y[m-1]`` and ``y[m] >= y[m+1]``,
* ``y[m]`` is greater than the trigger threshold of the pixel (unsigned 16 bits, compared with the
  signed y, so y must be positive),
* the pixel is enabled,
* no peak of the pixel was reported at samples m-7 to m-1.

The last rule is the dead time. It counts samples whether the pixel is enabled or not, so two peaks
of one pixel are at least eight samples apart. The amplitude of the event is ``y[m]`` clipped to
65535. Since ``y[m]`` exceeds a threshold of at least 0, only the upper clip can apply. A disabled
pixel reports no peaks and so contributes nothing to any sum.

Peak exchange
-------------

Each tile sends the events of its row (a valid bit and a 16-bit amplitude per pixel) from separate
registers on its west and east edges. The neighbouring tile takes them into input registers, so an
event reaches the summers of the rows above and below two cycles after it is detected. The top
connects ``u_tile(r).xe_*`` to ``u_tile(r+1).nw_*`` and ``u_tile(r+1).xw_*`` to ``u_tile(r).ne_*``
with no logic. It ties tile 0's ``nw_*`` inputs and tile 3's ``ne_*`` inputs to "no event".

Cluster summer
--------------

The neighbours of pixel p = (r, c) are the up to eight pixels (r +- 1, c +- 1) that lie inside the
group. Positions outside the group have no events, so charge is shared only within the group. A
neighbour q's event at sample m' is coincident with p's event at m when ``|m' - m| <= 1``. The dead
time allows a neighbour at most one event in that window.

p's event is a local maximum when no coincident neighbour q has

* ``amp_q > amp_p``, or
* ``amp_q = amp_p`` and q comes before p in row-major order (q's row is above p's, or the rows are
  equal and q's column is to the left).

Of two equal neighbours only one can therefore count. Only a local maximum is counted. Its energy is
the amplitude of the pixel plus the amplitudes of all coincident neighbours, clipped to 65535. A
neighbour may contribute to two local maxima that are not neighbours of each other.

Binning
-------

The bin is the highest j (0 to 7) with ``energy >= thr[j]``. When the energy is below ``thr[0]`` the
event is not counted, whatever the other thresholds are. The thresholds need not be in order. With
``thr = (100, 50, 200, ...)`` an energy of 60 is not counted and an energy of 150 goes to bin 1.

Counters
--------

Each pixel has eight 32-bit counters per frame slot. A counted event adds one to the counter of its
pixel, bin and slot, and the counter saturates at 0xFFFFFFFF.

Frames and slots
----------------

The front-end marks the first sample of each frame with ``adc_frame``. Frames are at least 1024
samples long, and the block is not specified for shorter ones. The first marker after ``rst_adc_n``
rises may come at any time. An event belongs to the frame that contains its peak sample m. In
hardware this is exact because the latency of the tile is fixed. A marker reaches the lane input
(``u_tile0.cnt_frame``) in the same cycle as the counted events of the sample it marks, so events in
that cycle or later belong to the new frame.

The counters live in eight slots per bank. Counting is governed by the marker at the lane input, by
``CTRL.COUNT_EN`` as it is in that cycle, and by whether slots are free. A slot is free when it has
never held a record since reset, or from two cycles after the transfer of its record's last word on
the link. Each marker is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - state at the marker
     - outcome
   * - post-reset clear still running (marker with sample 240 or earlier, sample 0 as given under
       Resets)
     - The marker is ignored. A marker with sample 241 or later finds the clear done.
   * - no frame in progress, COUNT_EN = 0
     - Nothing happens.
   * - no frame in progress, COUNT_EN = 1
     - A frame starts in the next slot with the next frame number. After reset these are slot 0 and
       frame 0. After a stop they are the slot after the last one used and the number after the last
       one given. If that slot is not free, no frame starts, ``STATUS.COUNTING`` stays 0 and the
       next marker tries again. Nothing has been counted, so OVERRUN is not set.
   * - frame in progress in slot s, COUNT_EN = 0
     - The frame ends and counting stops. Slot s waits for readout.
   * - frame in progress in slot s, COUNT_EN = 1, slot s+1 (mod 8) free
     - The frame ends, slot s waits for readout and a new frame starts in slot s+1.
   * - frame in progress in slot s, COUNT_EN = 1, slot s+1 not free
     - Counting continues in slot s, which is marked merged. ``STATUS.OVERRUN`` is set and the frame
       number advances.

The frame number counts frames from 0 after reset and wraps at 16 bits. A merged slot's record
carries the number of the first frame counted in it, so the host sees the gap in numbers. Clearing
COUNT_EN never cuts a frame short, and the frame in progress is still read out.

**Revision 1.1: frame numbers.** In revision 1.1 the numbers come from the register
``NEXT_FRAME``, which holds the number that the next frame to begin will get. ``rst_adc_n`` clears
it to 0, and ``apb_presetn`` leaves it as it is. A frame begins at three of the outcomes in
the table: a start with no frame in progress, an advance into slot s+1, and a merge into slot s.
Each of these markers gives its frame the number in ``NEXT_FRAME`` and adds one to ``NEXT_FRAME``,
wrapping from 0xFFFF to 0. Every other marker takes no number: one that stops counting, one during
the post-reset clear, one with no frame in progress and COUNT_EN = 0, and one at a start whose slot
is not free. Until the first write this is the numbering of revision 1.0.1,
merges included.

A write of ``NEXT_FRAME`` sets the number of the next frame to begin and changes no other number.
The frame in progress keeps its number, and so does every slot that has ended, waits for readout or
is being read out. A merged slot's record carries the number of the frame that began the slot,
whatever was written while frames merged into it, so after such a write the gap between two
records' numbers no longer counts the merged frames. A write close to a marker is resolved as the
interface description gives under Requests that meet, with the same window as a COUNT_EN write.

While a frame is in progress, ``FRAME`` reads the number of the last frame begun, which in a merged
slot is the last frame merged into it. While no frame is in progress, ``FRAME`` reads
``NEXT_FRAME``, so a write made then shows in both registers. A read of ``NEXT_FRAME`` returns the
number in bits [15:0] and 0 in bits [31:16]. While a frame is in progress and no write has followed
its marker, ``NEXT_FRAME`` equals ``FRAME + 1`` modulo 2^16. For example, with COUNT_EN = 1 and
after the post-reset clear:

=============================================  ======  ======  ==========  =====================
event                                          number  FRAME   NEXT_FRAME  record of the slot
=============================================  ======  ======  ==========  =====================
after ``rst_adc_n``                                    0       0
write 100, no frame in progress                        100     100
marker, start in slot s                        100     100     101
marker, advance to slot s+1                    101     101     102         s: 100
write 7 in mid-frame                                   101     7
marker, advance to slot s+2                    7       7       8           s+1: 101
marker, slot s+3 not free, merge               8       8       9
write 500 in mid-frame                                 8       500
marker, merge                                  500     500     501
marker with COUNT_EN = 0, stop                         501     501         s+2: 7, MERGED
write 0xFFFF, then a marker that starts        0xFFFF  0xFFFF  0
=============================================  ======  ======  ==========  =====================

The column "number" is the number that the marker gives its frame, and the last column the header's
FRAME field of the slot that the row ends.

**Revision 1.2: single frames.** Calibration scans need exactly one counted frame, such as a dark
or a flat-field frame, which software can't get from COUNT_EN at short frame periods. In revision
1.2 a write of 1 to ``CTRL.SINGLE`` requests one frame, counted in a slot of its own under the
calibration in force once any load has gone out. A marker then takes the count enable as COUNT_EN,
or as 1 when all of these hold:

* SINGLE reads 1.
* No load is on its way. A load counts from the cycle after the CTRL write that sets LOAD until
  ``CTRL.LOAD`` reads 0, so a request made with the load (CTRL = 0x6) waits for the new table.
* The marker opens a slot: it starts a frame with fewer than eight records waiting, or advances a
  frame in progress with fewer than seven waiting.

SINGLE clears in the cycle after the marker at which its frame begins or advances, whether COUNT_EN
is 0 or 1. A marker that opens no slot for it leaves it set, and a later marker tries again: one
before the block is ready, one during a load, or one that finds no free slot. SINGLE never makes a
marker merge frames. With a frame in progress, COUNT_EN = 0 and seven records waiting, the marker
stops the frame as it would without the request. Unless COUNT_EN is 1 by then, the marker after the
single frame ends it, so exactly one frame is counted in one record with its own frame number and
no MERGED flag. With COUNT_EN = 1 the request only marks the frame that begins next as the one it
asked for, and counting goes on. A write of 0, or of 1 while SINGLE reads 1, does nothing, and
``rst_adc_n`` clears the request. A write to CTRL still writes COUNT_EN, so a request is written as
CTRL = 0x4 while counting is off and 0x5 while it runs. STATUS, the record and every other register
are as in revision 1.1.

For example, with the block ready and COUNT_EN = 0:

===================================================  ==============================================
marker                                               outcome
===================================================  ==============================================
SINGLE = 1, no frame, no load, fewer than 8 waiting  the single frame starts, SINGLE clears
SINGLE = 1, frame in progress, fewer than 7 waiting  the frame ends, the single frame starts,
                                                     SINGLE clears
SINGLE = 1, frame in progress, 7 waiting             the frame stops, SINGLE stays set
SINGLE = 1, a load on its way                        as without the request, SINGLE stays set
SINGLE = 0, the single frame in progress             the single frame ends
===================================================  ==============================================

The readout of an ended slot starts two cycles after the marker that ended it. Each bank then reads
only in cycles in which none of its lanes holds an event, so every event of the slot has issued
before the first read of it. Records leave in frame order, one at a time, and reading clears each
word, so the slot is all zeros again when its record is done. A record is a header word followed by
the 32P counters (129 words at P = 4). Its word order and header fields are given in the interface
description (Frame record).

Calibration
-----------

Each pixel has 16 words in the calibration table at word address ``16*(r*P + c) + w``. Words 0 to 5
hold the 163 bits of the pixel: b, k1, k2, the enable, the trigger threshold and eight bin
thresholds. Words 6 to 15 are stored and read back but not used. The word map is given in the
interface description (Calibration words). The table is not reset, so its content survives
``rst_adc_n`` and is unknown after power-up.

The tile holds the fields of each pixel twice. Staging registers are written over the calibration
bus while the pixels run. Shadow registers are the working copy. The apply token ``smp_apply``
travels with one sample, n_a, and each field moves from staging to shadow as the token passes the
stage that uses it. Every sample therefore uses one calibration, that of its epoch, where an epoch
runs from one token to the next:

* ``u[m]`` uses b of the epoch of m,
* ``y[m]`` uses k1 and k2 of the epoch of m,
* the peak test at m uses the trigger threshold and enable of the epoch of m,
* the binning of a local maximum at m uses the thresholds of the epoch of m.

After ``rst_adc_n`` the staging and shadow registers are zero, so all pixels are disabled with b = 0
and k1 = k2 = 0.

**Load sequence.** The host writes the table over APB and then sets ``CTRL.LOAD``. The copy engine
reads words 0 to 16N - 1 (N = 4P) in address order, one per cycle, and sends words 0 to 5 of each
pixel to the staging registers of its tile. Words 6 to 15 are read but not sent, so a copy takes 16N
cycles (256 at P = 4). When the copy has finished, the token is pending and goes out in one of
two ways.

* With the first marker that enters the feeder (``smp_apply`` and ``smp_frame`` together). While
  counting runs, the new calibration therefore starts at a frame boundary.
* Alone, when no frame is in progress and no marker has entered the feeder in the last 32 cycles.
  A marker needs fewer than 20 cycles from the feeder to the frame control, so any marker on its
  way has started its frame before the token is sent, and the token then waits for the next
  marker.

A marker that arrives while the copy runs does not carry the token, because the staging registers
hold a partial copy. ``CTRL.LOAD`` reads 1 from the write until 20 cycles after the token has gone
out, and a new load cannot start before then. While counting runs and no marker comes, the token
waits and LOAD stays 1.

**Rules for the tile's calibration bus.** A staging write on the port of the tile in cycle t belongs
to the epoch of any token on ``smp_apply`` in cycle t+1 or later. No staging write may be on the
port from the token's cycle to 20 cycles after it. The bin thresholds are the last fields to move,
11 cycles after the token, and the tile's assertion ``staging_held`` fails on a staging write on the
port from the token's cycle to 10 cycles after it. The copy engine keeps both rules, because LOAD
stays busy for 20 cycles after the token and only a copy writes staging.

Registers
---------

The APB slave has five registers and the table window. The interface description lists the fields.
Revision 1.1 adds a sixth register, ``NEXT_FRAME``, and changes the value of ID.

=========  ==========  ====================================================================
address    name        use
=========  ==========  ====================================================================
0x000      ID          fixed identification, 0x5A44_5001
0x000      ID          revision 1.1: 0x5A44_5002
0x000      ID          revision 1.2: 0x5A44_5003
0x000      ID          revision 1.3: 0x5A44_5004
0x004      CTRL        COUNT_EN and LOAD, and in revision 1.2 SINGLE
0x008      STATUS      clear done, counting, load busy, sticky overrun, slot, records waiting
0x00C      FRAME       number of the frame in progress
0x010      CONFIG      P and the number of rows
0x014      NEXT_FRAME  revision 1.1: number of the next frame to begin, read and write
0x400      TABLE       256 calibration words, 0x400 to 0x7FC
=========  ==========  ====================================================================

APB handshake
-------------

Registers and the table live in the ``clk_adc`` domain. The APB side holds the address, data and
direction of an access in registers and raises a request, which crosses through a two-flop
synchronizer. The ``clk_adc`` side takes the holding registers when it first sees the request,
performs the access (a table access waits for a copy) and raises an acknowledge, which crosses back
the same way. The APB side then ends the access with PREADY and drops the request, and the
``clk_adc`` side drops the acknowledge when it sees the request low. These rules keep one access
from completing another:

#. If the request falls before the acknowledge has been raised, the ``clk_adc`` side finishes that
   access without acknowledging it. The next request that it sees high is a new access.
#. The APB side raises no request while its synchronized copy of the ``clk_adc`` reset status is
   asserted. The status is the ``clk_adc`` domain's synchronized reset, taken through a two-flop
   synchronizer of ``apb_pclk`` without reset, so every flop and gate enable of the slave sees one
   value that changes only at its edges. An access that meets the asserted status in its setup
   phase ends with PSLVERR in its first access-phase cycle and never reaches the ``clk_adc`` side.
   An access already waiting for its own acknowledge ends with PSLVERR one edge after the status
   asserts. One that waits for the previous access's acknowledge to fall ends two edges after the
   slave sees that acknowledge low, since the slave first returns to idle: two edges after the
   status asserts when both synchronizers show the fall at the same edge. The interface
   description (APB slave) gives the edges.
   Releases 1.0.1 to 1.5 clear the status asynchronously instead, which a fall just before an
   ``apb_pclk`` edge can turn into a hung bus or a stale response.
#. The APB side raises no request while its synchronized acknowledge is high.
#. The holding registers have no reset, so an access cut short by ``apb_presetn`` takes effect
   whole or not at all. From release 1.5.1 the response registers have no reset either, so
   ``rst_adc_n`` can't change a response while the APB side takes it.


Latency
=======

Tile
----

Let sample m be on ``smp_data`` in cycle t (it is captured by the edge that ends cycle t). The tile
pipeline has a fixed length and does not stall.

=========  ==========================================================================
cycle      held in registers
=========  ==========================================================================
t+1        input register, x[m]
t+2        x[m] and x[m-1], beside the shadow b of the epoch of m
t+3        the two partial products of b * x[m-1], for the low and high five bits of b,
           with x[m] folded into the high part
t+4        u[m], rounded half up
t+5        y[m]
t+6        y[m+1], with y[m] and whether y[m] rose above y[m-1]
t+7        peak register, event of sample m with its amplitude
t+8        exchange output registers ``xw_*`` and ``xe_*`` (L_PEAK = 8)
t+9        neighbours' input registers, and the own row's copy delayed to match
t+10       window complete, samples m-1 to m+1 of all three rows
t+11       local-maximum decision and the sum of each row
t+12       energy, clipped to 16 bits
t+13       bin and count decision
t+14-t+15  alignment to the fixed latency
t+16       ``cnt_valid`` and ``cnt_bin`` output registers (L_CNT = 16)
=========  ==========================================================================

``cnt_frame`` is ``smp_frame`` delayed by 16 cycles. Only L_PEAK and L_CNT are checked at the ports,
and the split of the other cycles is not visible at the tile's boundary.

Each shadow field loads from staging at the end of the cycle before the token's sample reaches the
stage that reads the field, so the field changes at that sample and no multiplexer chooses between
staging and shadow. With the token on ``smp_apply`` in cycle t_a, b loads at the end of t_a+1, k1
and k2 at the end of t_a+3, the trigger threshold and enable at the end of t_a+5 and the bin
thresholds at the end of t_a+11.

Top
---

The feeder registers ``adc_data`` and ``adc_frame`` at the north edge (cycle t+1) and the converted
sample in a second register that drives the tile's ``smp_*`` ports (cycle t+2). A sample on the
top's pins in cycle t therefore reaches the lane input as a counted event in cycle t+18, and its
marker reaches ``u_tile0.cnt_frame`` in the same cycle.

Counter bank
------------

Each bank is one RM_IHPSG13_2P_256x32_c2_bm_bist at address ``{pixel[1:0], slot[2:0], bin[2:0]}``.
Port A only reads and port B only writes. An event on ``cnt_*`` in cycle c passes these stages.

=================  ==========================================================================
cycle              stage
=================  ==========================================================================
c+1                bank input register
c+2                lane holding register, with the bin and the slot of the frame in progress
i (c+3 to c+2+P)   issue: the registered round-robin grant drives A_ADDR, A_MEN, A_REN
i+1                capture: A_DOUT is taken into a register with no logic in front of it
i+2                modify: increment with saturation, or zero for a readout read
i+3                write: the write registers drive B_ADDR, B_DIN, B_MEN, B_WEN
=================  ==========================================================================

The macro has no conflict handling between its ports, and an operation issued in cycle i-3 writes
in the same edge at which an operation issued in cycle i reads. The bank therefore forwards. An
operation whose address matches one issued in cycle i-1, i-2 or i-3 takes the newest of those
results instead of A_DOUT. The addresses are compared in the capture stage, one cycle early, so only
the forwarding multiplexer lies between the captured count and the increment.

Updates have priority. A readout read is issued only in a cycle in which no event of that bank waits
in a lane and its readout FIFO (four words) has a free credit. Its write stage writes zero, so the
word is cleared. A read can meet an update of the same word that is still in flight, for example
when the last event of a frame issues just before the first readout read, and forwarding then
supplies the updated count. A counted event therefore lands in one record and one only.

Forwarding serves updates in the same way. In the RTL a slot becomes free only after the last word
of its record has been transferred on the link, when every zero write of the record has landed, so
an update of a reused slot does not need it. The protocol model frees a slot at its last read, which
is earlier, and there an update does take a forwarded zero. Two updates of one word never meet in
the pipeline, because a pixel's events issue at least 5 cycles apart.

After ``rst_adc_n`` each bank writes zero to words 0 to 255, one per cycle, before any frame can
start. ``STATUS.READY`` rises when all four banks have finished.


Resets
======

The block has two reset ports, ``rst_adc_n`` and ``apb_presetn``, both active low. Each asserts
asynchronously and clears its domain at once, whether or not the clock of that domain runs, and is
released through a two-flop synchronizer in its domain. In any test mode (``scan_mode`` = 1) each
domain takes its reset directly from its pin. From release 1.5.1 the APB side's status synchronizer
stays in the path in every mode. A reset then clears the readout's skid entry and the
first flop of the acknowledge synchronizer only through their own resets, because no release edges
of a synchronizer flush them as in ``func``.

The registers that drive SRAM address and data pins have no reset, so a reset can disturb at most
the word being accessed in that cycle. The APB holding registers have no reset either, and from
release 1.5.1 neither have the response registers and the APB side's status synchronizer. The
feeder's sample registers have no reset, but what they hold before the release does not reach a
tile, because the tiles leave reset two edges after the pin rises and take their first sample after
that.

.. list-table::
   :header-rows: 1
   :widths: 18 45 37

   * - reset
     - what it clears
     - what survives
   * - ``rst_adc_n``
     - The whole ``clk_adc`` domain: the channels, the summers, the staging and shadow registers (all
       pixels disabled), the frame control (no frame, frame 0 next, slot 0 next, all slots free,
       OVERRUN 0), CTRL (COUNT_EN 0, LOAD 0), the copy engine, the readout and the link output.
       Records that have not been sent are lost. The banks then clear all 256 words.
     - The calibration table, except that a word written in the cycle of the reset holds its old or
       its new value in simulation and must be taken as unknown on silicon.
   * - ``rst_adc_n``, revision 1.1
     - As above, with ``NEXT_FRAME`` cleared to 0 in place of "frame 0 next". A write of
       ``NEXT_FRAME`` that meets the reset is lost.
     - As above.
   * - ``apb_presetn``
     - The APB side of the slave: PREADY, PSLVERR and the request.
     - Everything in the ``clk_adc`` domain, registers included. An access cut short takes effect
       whole or not at all.

**Minimum length.** Hold each reset low for at least 4 ``apb_pclk`` cycles (80 ns, 11 ``clk_adc``
cycles). The clock of the other domain must run meanwhile. During ``apb_presetn`` the ``clk_adc``
side must see the request fall (at most 3 ``clk_adc`` edges, 21.4 ns), so that it finishes a
captured access without an acknowledge. During ``rst_adc_n`` the APB side must see the status
assert and the acknowledge fall (by the third ``apb_pclk`` edge after the fall) and end an access
that waits for its own acknowledge with PSLVERR, which drops its request (by the fourth edge, within
80 ns), so that the ``clk_adc`` side never sees a request after its release. An access that waits
for the previous access's acknowledge to fall has raised no request, and the status keeps it from
raising one. ``clk_adc`` may stand still during ``rst_adc_n``, and ``apb_pclk`` during
``apb_presetn``.

**Sample 0.** After ``rst_adc_n`` the channels compute as if x = 0 and y = 0 had held for ever
before sample 0, so ``x[-1] = 0``, ``y[-1] = y[-2] = 0`` and no peak lies before sample 0. A peak at
sample 0 is possible in principle. At the tile, sample 0 is the value on ``smp_data`` at the first
rising edge of ``clk_adc`` at which the tile's ``rst_adc_n`` is high. At the top, sample 0 is the
value on ``adc_data`` at the first rising edge of ``clk_adc`` after ``rst_adc_n`` rises. Keep the
rise of the pin away from the clock edge in simulation. Because k1 = k2 = 0 after reset, the pole
state does not forget any sample before the first epoch, so the model must start at this sample.

**Settling after the first load.** Under the reset calibration ``y[n] = u[n] - y[n-1]``, which sums
the front-end's samples with alternating sign and can reach the saturation limits. The first load
takes over that state, which then decays by about the factor ``1 - 2^-k1 - 2^-k2`` per sample until
it reaches the dead band. From full scale this takes about
``0.69 * (21 - min(k1,k2)) / (2^-k1 + 2^-k2)`` samples, about 68,000 samples (0.49 ms) with
k1 = k2 = 15. After ``rst_adc_n``, load the calibration before you set COUNT_EN and let this time
pass before the first frame that you use.

The outcome of each reset against each transfer, and the first access after each reset, are given in
the interface description (Resets and transfers).


Clocking
========

============  =========  ==========  ========================================================
clock         frequency  period      drives
============  =========  ==========  ========================================================
``clk_adc``   140 MHz    7.142 ns    four tiles, the five SRAMs and all top registers except
                                     the APB side
``apb_pclk``  50 MHz     20 ns       the APB side of the slave only
============  =========  ==========  ========================================================

The two clocks are asynchronous, and these are the only crossings:

* the APB request and acknowledge, each through a two-flop synchronizer,
* the ``clk_adc`` domain's synchronized reset into the APB side's status synchronizer, which tells
  the slave that the domain is in reset,
* the address, data and direction in the APB holding registers, stable while the request is up,
* the read data and error flag returned to the APB side, stable while the acknowledge is up.

Each crossing is bounded by a maximum delay of at most 7.0 ns.

There are two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift``, both are 1 and
both clock ports carry the 25 MHz (40 ns) scan clock.

**Clock gates.** ``dpp_clock_gate`` wraps ``sg13g2_slgcp_1`` with its test enable on ``scan_en``, so
the gated clocks run in ``shift``. Gates serve the staging and shadow registers, the counter-bank
pipeline stages, the readout buffers and the APB registers. The sample pipeline runs in each cycle
and is not gated.

**Clock tree.** The SRAM clock pins are placed on an early branch, 0.8 to 1.0 ns ahead of the
registers around them (see the SRAM budget below). Port registers are kept near the mean arrival of
the tree. The clock tree of the top delivers ``clk_adc`` to the four tiles' clock pins within 0.15
ns of each other, which the exchange budget needs.

**Scan.** Scan is full scan with mux-D flip-flops. The flow swaps them in after the floorplan and
stitches the chains by placement. Each chain holds one clock domain and at most about 1,000
flip-flops, so no lockup latches are needed. The tile has 4 chains, which go straight to top-level
ports.

==========================  ==================================
top ports                   chains
==========================  ==================================
``scan_in/out[4r+3:4r]``    the four chains of ``u_tile(r)``
``scan_in/out[18:16]``      the top's ``clk_adc`` flip-flops
``scan_in/out[19]``         the top's ``apb_pclk`` flip-flops
==========================  ==================================

**Power.** The 3% static IR-drop limit is shared out as 1.5% inside the tile and 1.5% from the pins
of the top to the pins of the tile and the cells of the top. The grid of the tile uses Metal1 to
Metal5 with its supply pins on Metal5. The top adds TopMetal1 straps over everything and Metal5
stripes over the SRAMs, whose supply pins are on Metal4. TopMetal2 belongs to the chip.


Floorplan
=========

Data flows from north to south and the exchange runs east and west. The top is a rectangular die
of 3,046.08 x 1,152.90 um with the north-east notch closed to cells and wires. Its LEF gives the
L-shaped outline. The derivation of these sizes is given under Sizes and margins.

From north to south the top has these bands.

#. **Control region and notch** (154.98 um, 41 rows). The control region lies in the north-west
   corner above tile 0 and channel 0, against the west edge. It holds the APB slave, the
   ``apb_pclk`` synchronizers, the registers, the frame control, the copy engine and the
   calibration SRAM, which stands in its north-east corner with its pins facing south. The rest of
   the band, above tiles 1 to 3, is the notch for the front-end's bias and reference block.
#. **Feeder band** (22.68 um, 6 rows). It holds each tile's feeder above its tile and carries the
   calibration bus. The ``clk_adc`` reset synchronizer also stands here, at the mean x of the four
   tiles' reset pins, so that the reset tree reaches the tiles and banks with similar delays.
#. **Tile row** (740.88 um). The four tiles stand in one row in the same orientation, ``u_tile0``
   in the west, with channels of 15.36 um between them. Each exchange bus crosses one channel.
   Global placement is kept out of the channels, which still take clock and repair buffers. A strip
   of 9.60 um west of tile 0 and east of tile 3 holds the cells that tie the group's outer exchange
   inputs to "no event".
#. **Bank band** (74.71 um). The logic of each counter bank lies below its tile, with the capture
   registers placed against the pins of its SRAM.
#. **SRAM band** (136.97 um). The four RM_IHPSG13_2P_256x32_c2_bm_bist macros are mirrored (MX) so
   that their pins (Metal2, along one long edge) face the bank logic. SRAMs 0 and 1 are pushed west
   and SRAMs 2 and 3 east, 2.40 um apart within each pair, which leaves a gap of 209.80 um in the
   middle for the readout and its pins.

The notch is a hard placement blockage over the core and an obstruction on each layer from Metal1
to TopMetal1 over the die. The ADC pins of tiles 1 to 3 stand inside the rectangular die with their
outer end on the notch's lower edge. The obstructions start 0.42 um (one Metal2 track) above that
edge, because the router counts a pin that touches an obstruction as a short.

Inside the tile only the pins follow the plan. The placer arranges the cells for timing, and the
channels of the pixels come out mixed. Fences for each channel were tried and dropped, because the
combinational cells of the flat netlist carry no module name by which a fence could take them, and
timing met without them (run tile-p2).

===============================================  ===============================================
pins                                             edge
===============================================  ===============================================
``adc_data`` of tile 0                           outer north edge, west of the calibration SRAM
``adc_data`` of tiles 1 to 3                     lower edge of the notch, above each tile
``adc_frame``                                    lower edge of the notch, above channel 1
``rdo_*``                                        south edge, in the readout gap
``apb_*``                                        west edge, beside the control region and feeders
``clk_adc``, ``rst_adc_n``, ``scan_*``           west edge, beside the upper half of tile 0
tile: ``smp_*``, ``cal_*``                       tile north edge
tile: ``xw_*``, ``nw_*``, clock, reset, scan     tile west edge
tile: ``xe_*``, ``ne_*``                         tile east edge
tile: ``cnt_*``                                  tile south edge
===============================================  ===============================================

Every top-level port goes straight to or from a register placed near its pin, with three
exceptions. ``rdo_ready`` drives the output stage's load enable, and the scan ports connect to the
ends of their chains, which 25 MHz allows. ``adc_frame`` feeds one register in each of the four
feeders, so only one of them can stand near the pin, and its budget of 4.43 ns carries the wire to
the others. The top routes on Metal1 to TopMetal1 and the tile on Metal1 to Metal5. Over the tiles
the top has only TopMetal1, which runs north to south, so east-west top wires use the feeder, bank
and SRAM bands.


Sizes and margins
=================

The figures in this section are derived from the Liberty and LEF files of the PDK at the slow corner
(1.08 V, 125 C) with 5% derate and 0.21 ns setup uncertainty, and they are estimates unless they
name a run. A named run is a row of the project's run table, whose records give the method.
Placement runs use estimated wires and ideal clocks.

Pole loop
---------

The loop starts and ends at the y register, a scan flip-flop with a clock-to-output of about 0.45 ns
and a setup time of about 0.35 ns. Its clock path is common to both ends, so no clock derate
applies. The logic budget is

::

    (7.142 - 0.21 - 0.35) / 1.05 - 0.45 = 5.82 ns

The stage estimates are 0.90 ns for the two shifters, 1.35 ns for a three-level XOR compressor (the
library has no full adder), 1.95 ns for the 24-bit prefix adder and 1.05 ns for saturation and its
fanout back to the shifters, 5.25 ns in all. About 0.55 ns is left for wires. To keep the select
nets short, each shifter level takes its select from one of two copies of the k1 and k2 shadow bits,
and overflow is detected from the prefix carries beside the sum. The loop carries no timing
exception.

The placed tile keeps more margin than the estimate. Run tile-p2 gave the loop these slacks, with
the worst path of pixel 3 from ``y[16]`` to ``y[20]``.

=====  ================  ================
pixel  tile-p1 (ns)      tile-p2 (ns)
=====  ================  ================
0      0.790             0.843
1      0.705             0.842
2      0.695             0.876
3      0.718             0.715
=====  ================  ================

Pixel c of each tile has the figure of column c, since the four tiles are one hardened block.

SRAM timing
-----------

=================================  ===============  ===============
pin timing (RM_IHPSG13_2P_256x32)  slow             fast
=================================  ===============  ===============
clock to DOUT                      5.15 to 5.57 ns  1.87 to 2.03 ns
setup MEN, WEN, REN                up to 0.97 ns    up to 0.51 ns
setup ADDR, DIN, BM                negative         up to 0.12 ns
hold ADDR                          up to 1.38 ns    up to 0.64 ns
hold DIN, BM                       up to 1.20 ns    up to 0.46 ns
=================================  ===============  ===============

With derate the slowest DOUT is 5.85 ns, so a capture register with ideal clocks has
``7.142 - 0.21 - 0.35 - 5.85 = 0.73 ns`` for its wire. Clocking the SRAM 0.8 to 1.0 ns early raises
this to 1.5 to 1.7 ns. The registers that drive the SRAM pins then have
``7.142 - 0.21 - 0.97 - 1.0 = 4.96 ns`` less their clock-to-output, which is ample because the
arbitration lies in the cycle before them. With ideal clocks run top-pG read +1.07 ns on the DOUT
capture, its worst path, and -0.55 ns of hold into the SRAM data pins at the slow corner, which the
early branch is there to cover.

The early clock also covers most of the hold. At the slow corner ADDR needs
``1.38 - 0.8 + 0.05 = 0.63 ns`` after the driving register's clock, against a clock-to-output of
about 0.44 ns, so about 0.2 ns is missing. Note that the early branch is built of cells whose delay
about halves at the fast corner (sg13g2_buf_4 takes 0.27 ns slow and 0.14 ns fast), so 0.8 ns at
slow is about 0.4 ns at fast. There ADDR needs ``0.64 - 0.4 + 0.05 = 0.29 ns`` against a
clock-to-output of about 0.20 ns. Delay cells on the ADDR bits, and on DIN bits where the
placement needs them, are therefore sized for both corners.

Port budgets
------------

Minimum input and output delays are 0 at the ports of both levels, so a port register's input path
must be slower, at the fast corner, than its clock's insertion delay plus its hold time plus
0.05 ns. Port registers are kept near the mean arrival of the tree for this reason.

==================  ==============  =================================================
ports               external delay  budget inside the block (slow)
==================  ==============  =================================================
``adc_*``           2.5 ns in       7.142 - 2.5 - 0.21 = 4.43 ns to the register's setup
``rdo_*`` outputs   3.6 ns out      3.33 ns from the clock pin to the port
``rdo_ready``       3.6 ns in       3.33 ns to the output stage's load enable
``apb_*``           9 ns each way   10.79 ns
``scan_*``          10 ns each way  29.79 ns to the end of a chain
tile inputs         3.4 ns in       3.53 ns to the tile's input registers
tile outputs        3.9 ns out      3.03 ns from the tile's clock pin to the port
==================  ==============  =================================================

``rdo_ready`` drives the load enable of the 34 output registers through one gate level and its
buffer tree. An output that leaves one tile 3.03 ns after its edge must reach the neighbour's pin by
3.4 ns, which leaves 0.37 ns for the channel wire and the 0.15 ns skew between the tiles' clock
pins. Both ends of each exchange path are tile registers on one balanced tree, but the tile's
configuration keeps its minimum delays at 0 ns. The tile therefore meets hold at its inputs on its
own, with hold buffers where its repair needs them, and flat timing of the top checks the real
arrivals.

Exchange latency
----------------

A peak is detected into the peak register in cycle t+7 and reaches the neighbouring tile's input
register in cycle t+9. The summer therefore sees it two cycles after detection, within the four
allowed, and the bus is registered at both tile boundaries. Each channel carries 2 x 17P wires (136
at P = 4) straight across.

Bank load
---------

Each pixel counts at most one event per eight cycles, because peaks of one pixel are at least eight
samples apart and the tile's latency is fixed. A bank serves P lanes with one operation per cycle,
so updates use at most P/8 of its cycles (half at P = 4). The round-robin arbiter serves a waiting
lane within P - 1 cycles, and the next event on that lane comes eight cycles later, so the one-entry
holding register never overflows. Readout reads use the remaining (8 - P)/8 of the cycles.

Readout bandwidth
-----------------

A record has ``1 + 32P`` words (129 at P = 4) and a frame lasts at least 1024 cycles. On an idle
link with no events the record leaves in ``1 + 32P + 3`` cycles (132 at P = 4), 12.9% of the
shortest frame, because ``rdo_valid`` is 0 for 3 cycles after the header while the first counter
passes the bank's read stages. At the highest event rate each bank reads at (8 - P)/8 word per
cycle. All four banks read at once into their FIFOs, and the link drains them in bank order, so a
record takes an estimated

::

    1 + 8P * 8/(8-P) + 3 * (8P - 4) * 8/(8-P) = 233 cycles at P = 4

plus 15 cycles of pipeline, 248 cycles in all at P = 4 (149 at P = 3). That is 24.2% of the shortest
frame, under a quarter. Slot s+1 must be free when frame s ends, and it last held the frame seven
frames earlier. A complete stall of ``rdo_ready`` of up to about 6,900 cycles (``7 * 1024 - 248``)
at the shortest frames therefore loses nothing, and a longer one merges frames and sets OVERRUN.
The top bench's ``test=rates`` runs the highest event rate with 1024-cycle frames, random stalls and
one complete stall of 3,000 cycles, and sees no overrun.

Throughput
----------

In the sustained workload each pixel fires once in eight samples, in four phases so that no two
neighbours coincide. Every peak is then a local maximum and is counted, which gives 1000/8 = 125
counted events per pixel per thousand cycles, the goal at the top. The top bench's
``test=workload`` measures 125.00 (``FIGURE events_per_pixel_kcycle``).

Pixels per row
--------------

P was set after the first synthesis of both values (run tile-s1), as the value whose placed total
of four tiles and the top comes nearest 75,000 cells.

=====  ===  ==================  ========================
level  P    cells at synthesis  cells placed
=====  ===  ==================  ========================
tile   4    12,688              14,661 (run tile-p1)
tile   3    9,387               10,787 (run tile-p2-p3)
top    4    5,565               9,314 (run top-pG)
top    3    5,362               not placed
=====  ===  ==================  ========================

The top's counts at synthesis include the four tiles and five SRAMs as single instances. Placement
adds the scan swap, tie cells, port buffers and repair buffers. The placed total is about
4 x 14,661 + 9,314 = 68,000 cells at P = 4 and an estimated 4 x 10,787 + 9,000 = 52,000 at P = 3,
so P = 4 is kept. Both lie below 75,000 because the top's own logic placed at about 9,300 cells
against the 11,000 planned and the tile at 14,700 against 16,000. No cells were added to reach a
size.

Utilization
-----------

Utilization is measured by the project's floorplan check with these definitions, on the routed
layout.

* **Tile.** Placed standard-cell area, without fill, over the tile's core area. The target is 58%.
* **Top.** The placed standard-cell area of the top level itself, over the L-shaped core less the
  footprints of the four tiles and the five SRAMs. The target is 52%.

The check accepts a routed layout within one point of the target, 57 to 59% at the tile and 51 to
53% at the top. The outline moves in steps of about 0.3 points at both levels (one row of the tile,
one row of the top's control band), and the top's routed area spreads by about 1.4% from one outline
to the next (runs top-r11 and top-r12), which is 0.7 points. A routed layout outside the window
therefore points to a wrong growth allowance rather than to the spread of the repairs. A placed
layout may lie up to 6 points below the window, because the clock trees, repair and hold buffers
still add about 2 points at the tile and 5 at the top (runs tile-r5 and top-r12).

The flow derives both outlines from the synthesized netlist at every run. The growth allowances
below were measured on the routed layouts of the frozen RTL (runs tile-r4 and top-r11), so the
outline holds as long as the RTL does.

Tile die
--------

The tile is 740.16 um wide, which takes the counter SRAM (702.83 um) below it with a margin. Its
core is 730.56 um wide, inside margins of 4.80 um at the sides and 3.78 um at the top and bottom.
The core gets as many 3.78 um rows as the synthesized cell area A_s, the area that the scan swap
adds (A_scan) and the growth of placement, clock tree, repair and hold buffers (8.5%, measured on
run tile-r4) need at 58%:

::

    rows = ceil( (A_s + A_scan) * 1.085 / (0.58 * 730.56 * 3.78) )

With A_s = 240,902 um2 and A_scan = 44,605 um2, run tile-r5 gives 194 rows, a core of
730.56 x 733.32 um and a die of 740.16 x 740.88 um (548,369.7 um2). The routed tile holds
309,087 um2 of cells, 57.7% of the core.

Top die
-------

=======  ===============================================================  ==============
symbol   meaning                                                          value
=======  ===============================================================  ==============
w_t      tile width, from the tile's LEF                                  740.16 um
h_t      tile height                                                      740.88 um
A_t      tile footprint                                                   548,369.7 um2
A_2P     RM_IHPSG13_2P_256x32_c2_bm_bist, 702.83 x 136.97 um              96,266.6 um2
A_1P     RM_IHPSG13_1P_256x32_c2_bm_bist, 416.64 x 118.78 um              49,488.5 um2
c        channel between tiles (32 sites)                                 15.36 um
s        strip west of tile 0 and east of tile 3 (20 sites)               9.60 um
r        row height                                                       3.78 um
n_t      rows of the tile band, h_t rounded up                            196
n_f      rows of the feeder band                                          6
n_k      rows of the control band, 40 at least                            41 in top-r12
n_s      rows of the SRAM and bank bands below the tiles                  56 in top-r12
m_x      core margin at the west and east edges                           10.08 um
m_y      core margin at the north and south edges                         11.34 um
=======  ===============================================================  ==============

The core is as wide as the tile row:

::

    W = 4 w_t + 3 c + 2 s = 3,025.92 um            die width = W + 2 m_x = 3,046.08 um

The control region covers tile 0, its strip and channel 0, so ``w_k = s + w_t + c = 765.12 um``.
The notch takes the rest of the control band, so a row of that band adds only
``w_k r = 2,892.2 um2`` of free core, against ``W r = 11,438.0 um2`` for a full row. The free core
of a core with n_s rows below the tiles and n_k rows in the control band is

::

    F(n_s, n_k) = W r (n_s + n_t + n_f) + w_k r n_k - (4 A_t + 4 A_2P + A_1P)

The top's own cell area A_o is the synthesized netlist's standard cells plus the growth of the scan
swap, 153,807 + 36,419 = 190,226 um2. Placement, the clock trees, repair and hold buffers and the
diodes at the tiles' pins add 20% behind that (20.1% measured on run top-r11). The free core that
52% needs is therefore

::

    F_52 = 1.20 A_o / 0.52 = 438,982 um2

The flow takes the largest n_s for which ``F(n_s, 40)`` stays below F_52, and then gives the control
band as many rows above 40 as make up the rest. The control band therefore has 40 to 44 rows, and
the free core moves in steps of one control row, 0.3 points of the top's utilization. Forty rows
hold the calibration SRAM with its halo (33 rows) and the control logic of run top-r9 at about 60%.
The die's north edge and the notch's lower edge move with the control band, and the bands below
keep the places that n_s gives them. The floorplan keeps n_k on the block for the macro placement.
For run top-r12:

::

    F(56, 40) = 438,650 um2  <  F_52  <=  F(56, 41) = 441,543 um2

The core is 299 rows (1,130.22 um) tall and the die ``1,130.22 + 2 m_y = 1,152.90 um``. Its
bounding box of 3,511,825.6 um2 lies within the specification's 3,546,400 um2.

=====================================  =====================================================
figure (run top-r12)                   value
=====================================  =====================================================
die (bounding box)                     3,046.08 x 1,152.90 um, 3,511,825.6 um2
core                                   3,025.92 x 1,130.22 um, 299 rows
notch in the die                       (785.28, 997.92) to (3,046.08, 1,152.90) um,
                                       350,378.8 um2
L-shaped die                           3,161,446.8 um2
free core                              441,543 um2
bands from the south                   SRAM 136.97, bank 74.71, tiles 740.88, feeders 22.68,
                                       control 154.98 um (41 rows)
channels between tiles                 15.36 um
readout gap between SRAMs 1 and 2      209.80 um (x = 1,418.14 to 1,627.94 um)
routed cells of the top                9,772 cells, 231,552 um2, 52.4% of the free core
=====================================  =====================================================

The notch in the die starts one core margin east and north of the core's notch, because the die's
edge strip runs around the L-shaped core. Its obstructions start one Metal2 track (0.42 um) above
the die's notch edge, where the ADC pins of tiles 1 to 3 end. The routed area follows the netlist
from one outline to the next within about 1.4%, because tie nets into the SRAMs stay whole and the
buffers of timing-driven global placement are taken out at detailed placement, so that the repairs
add only what the limits and setup need. Run top-r11, on an outline with 301 rows and 43 in the
control band, routed at 228,400 um2 (51.1%). The Top routing runs record gives the buffer counts.
The channels and the readout gap count as free core but hold few cells, so the bands themselves run
above 52%.

RTL freeze
----------

The RTL is frozen at commit 864c18c. The outline above was derived from the routed areas of that
RTL. A later RTL change needs a reason from a report, a review finding or a failing test, given in
its commit and in the run records.


150 MHz grade
=============

The front-end's next version samples at 150 MHz, so the block has a second speed grade. The grade
is the function of revision 1.1 implemented anew at ``clk_adc`` = 6.666 ns. Its tile is built from
the RTL of 1.0.1 and its top from the RTL with the revision 1.1 patches, and both are synthesized,
placed and routed for the shorter period in release 1.1's outline. The grade has no patch of its
own. The pole section is unchanged, because the tile's placed trial showed that the loop closes by
layout (runs tile150-p1 to tile150-p3). Releases 1.0.1 and 1.1 stay as released and keep building
from the same sources.

The grade's levels are ``dpp_tile_150`` and ``dpp_top_150``. ``make GRADE=150`` builds them in
folders of their own, and each is signed off on its own configuration (``signoff/dpp_tile_150.toml``
and ``signoff/dpp_top_150.toml``), the top on the grade's tile views and tile run. Modules,
instances, clocks, modes, ports and pins keep their names. The benches of revision 1.1 run on the
grade's RTL and netlists as they are, at the grade's period.

Clocks and port budgets
-----------------------

============  =========  ==========
clock         frequency  period
============  =========  ==========
``clk_adc``   150 MHz    6.666 ns
``apb_pclk``  50 MHz     20 ns
scan shift    25 MHz     40 ns
============  =========  ==========

The ``clk_adc`` period is that of 150 MHz rounded down. Uncertainty (0.21 ns setup, 0.05 ns hold),
the 5% derate and the corners are those of 140 MHz. The crossings between the clocks and the
assertion of the resets are bounded by one ``clk_adc`` period less margin, 6.5 ns in place of
7.0 ns. The minimum length of each reset stays 4 ``apb_pclk`` cycles (80 ns), which is 12
``clk_adc`` cycles.

The external delays belong to the chip and do not change. The budgets inside the block follow from
them as at 140 MHz (Port budgets).

==================  ==============  ====================================================================
ports               external delay  budget inside the block (slow)
==================  ==============  ====================================================================
``adc_*``           2.5 ns in       6.666 - 2.5 - 0.21 = 3.956 ns to the register's setup
``rdo_*`` outputs   3.6 ns out      6.666 - 3.6 - 0.21 = 2.856 ns from the clock pin to the port
``rdo_ready``       3.6 ns in       2.856 ns to the output stage's load enable
``apb_*``           9 ns each way   20 - 9 - 0.21 = 10.79 ns
``scan_*``          10 ns each way  29.79 ns to the end of a chain
tile inputs         3.16 ns in      6.666 - 3.16 - 0.21 = 3.296 ns to the tile's input registers
tile outputs        3.66 ns out     6.666 - 3.66 - 0.21 = 2.796 ns from the tile's clock pin to the port
==================  ==============  ====================================================================

The scan ports keep a quarter of each chain clock's period, and shift still runs at 40 ns.
``adc_frame`` carries its wire to the other three feeders within 3.956 ns.

The period is 0.476 ns shorter than at 140 MHz. The tile's own budgets take half of that from each
side of an exchange between two tiles, so 0.238 ns comes off the 3.4 ns outside an input and off
the 3.9 ns outside an output. An exchange path then leaves

::

    6.666 - 0.21 - 3.296 - 2.796 = 0.364 ns

for the channel wire and the skew of at most 0.15 ns between the tiles' clock pins, against 0.37 ns
at 140 MHz. Minimum input and output delays stay at 0 ns on every port of both levels.

Margins
-------

The pole loop's logic budget (see Pole loop) becomes

::

    (6.666 - 0.21 - 0.35) / 1.05 - 0.45 = 5.37 ns

which leaves about 0.12 ns for wires beside the stage estimates of 5.25 ns. The placed tile keeps
far more, because synthesis at the shorter period builds a faster loop. Over three placement seeds
every loop kept at least +0.515 ns, and no pixel's loop moved by more than 0.095 ns from one seed to
another (runs tile150-p1 to tile150-p3). The loop carries no timing exception.

A register that captures SRAM data has ``6.666 - 0.21 - 0.35 - 5.85 = 0.26 ns`` for its wire with
ideal clocks, and 1.06 to 1.26 ns with the SRAM clocked 0.8 to 1.0 ns early. The registers that
drive the SRAM pins have ``6.666 - 0.21 - 0.97 - 1.0 = 4.49 ns`` less their clock-to-output.

Outline, pins and area
----------------------

The grade keeps release 1.1's outline and pins, so that the chip can place either grade in the same
spot. The tile is 740.16 x 740.88 um (194 rows). The top is 3,046.08 x 1,152.90 um with the notch
from (785.28, 997.92) to (3,046.08, 1,152.90) um, and has 56 rows below the tiles and 41 in the
control band. The flow takes these row counts as given and does not derive the outline from the
netlist. The locked die-area goals hold each level from below and from above (tile 548,360 to
548,400 um2, top 3,511,800 to 3,511,850 um2). Pin names, directions, layers, shapes and positions
are those of release 1.1. Obstructions and antenna figures of the abstracts may differ, and the
integration notes give them.

The utilization windows (tile 57 to 59%, top 51 to 53%), the channels, the routing layers (tile
Metal1 to Metal5, top Metal1 to TopMetal1), the IR-drop share of 1.5% per level, fill, scan chains
and clock gating are those of 140 MHz.

Because the outline can't grow, the top's routed cells must fit within 53% of its free core:

::

    0.53 * 441,543 = 234,018 um2

Release 1.0.1 routed at 231,552 um2 and revision 1.1's ECO at 233,602 um2, and routed area spreads
by about 1.4% between runs, so the placed top is measured before it is routed. Run top150-p1 placed
at 212,129 um2 (48.0%), which the growth of 1.0.1 from placement to routing (9.9%) takes to about
233,100 um2. Run top150-r5 routed at 230,913 um2 (52.3%).

Flat timing
-----------

Flat timing at 6.666 ns, with and without fill, judges every path across a tile edge and gives the
loop slack of all 16 pixels. The top ties tile 0's ``nw_*`` and tile 3's ``ne_*`` inputs to "no
event", so some registers of those tiles load 0 in every ``func`` cycle after reset (tile 0's
``above_*`` registers and the upper row of its cluster window, tile 3's ``below_*`` registers and
the lower row). Flat timing may hold such registers at 0 by case analysis in ``func``, each with its
reason and a proof that it stays 0 after reset. A path that still switches is timed, and repaired
where it fails, with the inputs tied.


Spare cells of the 150 MHz grade
================================

Release 1.3 is the 150 MHz grade laid out again with groups of spare cells at both levels, so that a
later fix of the grade can be made in metal alone. It replaces release 1.2 as the grade and is
otherwise 1.2: the same RTL, constraints, limits, benches and checks, in release 1.1's outline,
notch and pins. Release 1.2 still builds from its release commit 427c1ae. The 140 MHz releases have
no spare cells.

``make GRADE=150`` runs the stage ``spares`` between scan stitching and detailed placement at both
levels, and no other build does. The tile holds nine groups and the top eight. The four tile copies
carry 36 groups more, so the block holds 44.

A group
-------

A group holds what a small fix needs: a register, gates of both polarities, a select, a parity and a
clock gate. The flops are the design's own scan flop type, and the clock gate is the cell behind the
clock-gate wrapper. Areas are those of the slow Liberty.

=======================================  ==================================================  ==========
cells                                    masters                                             area (um2)
=======================================  ==================================================  ==========
2 scan flops with reset                  ``sg13g2_sdfrbpq_1``                                127.0
1 clock gate                             ``sg13g2_slgcp_1``                                  30.8
2 nand2, 2 nor2, 2 inverters             ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,              43.5
                                         ``sg13g2_inv_2``
1 mux2, 1 xor2                           ``sg13g2_mux2_1``, ``sg13g2_xor2_1``                32.7
1 a21oi, 1 o21ai, 1 buffer               ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,             27.2
                                         ``sg13g2_buf_2``
1 tie low, 1 tie high                    ``sg13g2_tielo``, ``sg13g2_tiehi``                  14.5
16 cells                                                                                     275.7
=======================================  ==================================================  ==========

Each spare is named ``spare_g<group>_<function>_<number>`` at its level's top, with the functions
``dff``, ``icg``, ``nand2``, ``nor2``, ``inv``, ``mux2``, ``xor2``, ``a21oi``, ``o21ai`` and ``buf``
(for example ``spare_g3_nand2_0``). The tie cells are ``spare_g<group>_tielo`` and
``spare_g<group>_tiehi``, and they drive the group's nets ``spare_g<group>_lo`` and
``spare_g<group>_hi``. Scripts, checks and the ``[frozen]`` table of a later fix find the spares by
the prefix ``spare_``.

Connections
-----------

Every input of a spare is tied to its own group's tie nets, 33 pins a group. The flops' data, scan
data and scan enable are low and their resets (``RESET_B``) high. The clock gate's ``GATE``,
``SCE`` and ``CLK`` are low, and so is every gate input. The outputs are left open. In the tile's
SPICE netlist each open output of a spare gets a node of its own, named after the instance and pin
(``spare_g0_nand2_0_Y_open``), and any other open pin still stops the netlist.

The flops' clock pins join ``clk_adc`` when the group is inserted, and the clock tree builder then
puts each on the nearest leaf, so that a flop taken into use already has a balanced clock. The gates,
the clock gate and the tie cells are ``dont_touch``, so repair neither sizes nor removes them. The
flops are left free, because a ``dont_touch`` flop stops the clock tree builder. A ``dont_touch``
clock gate on the tree stops it too, which is why the clock gate's ``CLK`` is tied low rather than
put on a leaf. The two tie nets of a group are do-not-touch. Repair at detailed placement would
otherwise split each into a tie cell a pin, which adds up to 30 tie cells (218 um2) to a group and
loses the group's names, so every group keeps exactly two tie cells.

Spare flops carry no function and stay out of the scan chains. The groups are inserted after the
chains are stitched, and the stitch stage stops with an error if it meets a ``spare_`` flop. The
floorplan-and-scan check and the scan-shift simulation count spare flops apart from the chained
flops and fail on a spare flop in a chain.

Places
------

Each group is placed in a window of four rows and 38.4 um, the least occupied one within a search
radius of its aim, inside its region, on whole rows (never on a macro, its halo or the notch) and
clear of the keep-out boxes. Every 50 um from the aim counts as a tenth of the window occupied. The
cells of a group are spread over the window's rows and legalized with the rest of the design at
detailed placement.

* Tile: nine groups aimed at a 3 by 3 grid over the core, searched within 60 um. Group
  ``3 * line + column`` is at column 0 to 2 from west to east and line 0 to 2 from south to north.
  Each pixel's pole loop is kept clear. The keep-out box of a pixel covers the cells that lie both
  behind a ``y`` register's output and ahead of a ``y`` register's data pin, widened by 5 um (641
  cells of pixel 3 lie in 468.97, 588.46 to 583.59, 717.61 um in run tile150-s1).
* Top: three groups in the control band (APB registers, frame control and calibration-table
  control), one in the bank band below each tile and one in the readout gap between SRAMs 1 and 2,
  each aimed at the centre of its block's registers and searched within 100 um. A wire between
  bands crosses a tile on TopMetal1 only, and a leg of one tile height (741 um) is too slow for a
  bank's capture or the readout, so each band has its own group. None is placed in the channels,
  which carry the exchange routes, or in the 9.60 um edge strip, which is narrower than a scan flop
  (16.80 um).

``make GRADE=150 spares`` checks the groups on the routed layouts. For each group it checks the
cells by function, the ``dont_touch`` of every spare but the flops, the do-not-touch tie nets and
exactly two tie cells on them, every input on its group's tie net, each flop's clock on a leaf of
the ``clk_adc`` tree, open outputs and scan data from the low tie net. It then
gives the distance from each block of logic to the nearest group. It first runs on two copies of
the tile, one with an input of ``spare_g0_nand2_0`` on a live net and one with its tie net split
onto a tie cell of its own, and both must fail. The places below are from that check in run
spares-s1, on the routed layouts of runs tile150-s1 and top150-s2 (lower-left to upper-right
corner).

=====  =====  ============================  ====================================
level  group  aim                           place (um)
=====  =====  ============================  ====================================
tile   0      grid 0, 0                     106.56, 64.26 to 138.72, 79.38
tile   1      grid 1, 0                     353.76, 117.18 to 382.08, 136.08
tile   2      grid 2, 0                     659.04, 52.92 to 685.92, 71.82
tile   3      grid 0, 1                     138.72, 412.02 to 163.68, 427.14
tile   4      grid 1, 1                     295.68, 381.78 to 323.52, 400.68
tile   5      grid 2, 1                     558.24, 412.02 to 584.16, 434.70
tile   6      grid 0, 2                     47.04, 559.44 to 70.08, 574.56
tile   7      grid 1, 2                     327.84, 604.80 to 357.12, 619.92
tile   8      grid 2, 2                     537.60, 574.56 to 571.20, 589.68
top    0      APB registers                 42.24, 1,126.44 to 75.84, 1,141.56
top    1      frame control                 281.28, 1,013.04 to 314.88, 1,031.94
top    2      calibration-table control     402.72, 994.14 to 440.16, 1,016.82
top    3      bank 0                        617.28, 170.10 to 642.72, 189.00
top    4      bank 1                        1,020.00, 154.98 to 1,044.00, 173.88
top    5      bank 2                        1,903.68, 154.98 to 1,937.28, 170.10
top    6      bank 3                        2,412.48, 204.12 to 2,437.44, 219.24
top    7      readout                       1,428.00, 49.14 to 1,452.96, 64.26
=====  =====  ============================  ====================================

Each block of logic is served by the group nearest to the centre of its registers. The last column
gives, over the block's registers, the largest distance from a register to the nearest group of any
kind. A fix that needs a spare beyond that distance uses a group farther away and pays for the
longer wire in timing.

=====  ===========================================  =========  =====  =============  =============
level  block                                        registers  group  distance (um)  farthest (um)
=====  ===========================================  =========  =====  =============  =============
tile   pixel 0 channel                              138        3      115            148
tile   pixel 1 channel                              138        3      58             196
tile   pixel 2 channel                              138        7      77             166
tile   pixel 3 channel                              138        8      61             190
tile   cluster                                      744        4      150            208
tile   binning                                      40         1      95             176
tile   pixel 0 staging and shadow registers         334        1      67             150
tile   pixel 1 staging and shadow registers         334        4      89             183
tile   pixel 2 staging and shadow registers         334        1      159            183
tile   pixel 3 staging and shadow registers         334        5      82             143
top    APB registers                                167        0      88             162
top    frame control                                203        1      13             160
top    calibration-table control                    126        2      31             704
top    feeder 0                                     99         1      65             770
top    bank 0                                       381        3      14             595
top    feeder 1                                     99         2      726            929
top    bank 1                                       381        4      106            233
top    feeder 2                                     99         5      815            883
top    bank 2                                       381        5      64             267
top    feeder 3                                     99         6      790            933
top    bank 3                                       381        6      83             599
top    readout                                      103        7      95             278
=====  ===========================================  =========  =====  =============  =============

Every register of the tile lies within 208 um of a group. The feeders above tiles 1 to 3 have no
group within 250 um (the nearest lies 726 to 815 um from their registers), so a fix there needs a
long wire from the control band or the bank band.

Area and timing
---------------

The groups add 2,481 um2 to the tile and 2,206 um2 to the top. Run tile150-s1 routed the tile at
314,584 um2 (58.7%), under the 316,083 um2 that 59% of its 535,734 um2 core allows, against 310,413
um2 (57.9%) in release 1.2. The first routed top with spares, run top150-s1, reached 234,183 um2,
over the 234,018 um2 of 53%. Repair found setup met from its start, so it never took out the
roughly 450 small buffers of the ``scan_en`` tree that detailed placement had built. The repair
stage of the grade's top now takes that tree out and builds it again behind the clock tree, and run
top150-s2 routed at 231,913 um2 (52.5%), against 230,913 um2 in release 1.2.

The spares add 88 clock sinks (18 in each tile copy and 16 in the top) and no timing path, since
their outputs are unread. Placement and the clock tree change, so timing was run again on 1.3's
layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - tile, routed setup in ``func``
     - +0.532 ns (tile150-r1)
     - +0.536 ns (tile150-s1)
   * - tile, routed hold, slow and fast
     - +0.313 and +0.087 ns
     - +0.266 and +0.071 ns
   * - tile, loops of pixels 0 to 3
     - +0.673, +0.599, +0.648, +0.600 ns
     - +0.724, +0.635, +0.584, +0.634 ns
   * - top, routed setup in ``func``
     - +0.610 ns (top150-r5)
     - +0.827 ns (top150-s2)
   * - top, routed hold at fast
     - +0.085 ns
     - +0.060 ns
   * - flat timing, setup and worst loop
     - +0.532 and +0.599 ns (flat150-2)
     - +0.536 and +0.584 ns (flat150-s1)

Flat timing of release 1.3 with the fill grounded (checks150-s1) gives +0.457 ns setup, +0.061 ns
hold at fast and +0.487 ns on the worst loop.

No compare point of the routed tile's equivalence check reads a spare's output, so the spares need
no entry there. Runs trial-eq-1 (all nine groups) and trial-eq-2 (one group) found the routed tile
equivalent, and both passed the sign-off command's ``equiv`` and ``rtl`` checks.
Each level of release 1.3 passed its own sign-off (signoff-tile150-s2, signoff-top150-s1), and the
whole release sign-off of 46b2596 passed at all five levels.

Metal-only fixes
----------------

A fix of release 1.3 keeps the base layers and changes only the wiring. It may change Metal1 to
TopMetal1 and the vias between them. TopMetal2 is the chip's. Everything below Metal1 stays: the
wells, implants, Activ, GatPoly and contacts, and with them every cell and fill cell in its place,
the Activ and GatPoly fill included. The fix's own sign-off configuration keeps ``base_layers`` in
its ``[frozen]`` table. The tile is one macro, so a fix of the tile changes all four copies.

A fix that uses a spare flop finds its clock already on a leaf of ``clk_adc``. In metal, its
``RESET_B`` moves from the ``spare_g<group>_hi`` net to the reset net, and its ``D`` from the
``spare_g<group>_lo`` net to the logic that drives it. A flop left out of the chains is not covered by
the scan tests. If it must be tested, it is stitched into a chain in metal (``SCD`` from the
previous flop, ``SCE`` to ``scan_en``, and its ``Q`` to the next flop's ``SCD``), which lengthens
that chain by one, so the chain lengths of the scan tests change with it. A fix that uses the clock
gate wires its ``CLK`` to a ``clk_adc`` leaf in metal, its ``GATE`` to the enable and its ``SCE`` to
``scan_en``. Inputs that a fix doesn't use stay on their tie nets.


Metal-only fix of the 150 MHz grade
===================================

Release 1.4 is revision 1.2 of the 150 MHz grade, made on release 1.3's routed top in metal only,
so that 1.3's masks below Metal1 are reused. The tile is not touched and stays 1.3's, views
included. The function is given above under Revision 1.2: single frames, and the ``ID`` and
``CTRL.SINGLE`` rows of the interface description.

The patches of revision 1.2 lie in ``eco/eco2/`` and apply to revision 1.1's patched copy, as
revision 1.1's do to the frozen sources (``make eco2-sources``). The patched RTL is synthesized at
the grade's settings (``make GRADE=150 eco2-synth``), and that netlist is the reference of the
fix's equivalence checks. Both changes lie in ``u_regs`` and ``u_frame_ctrl``, whose logic sits
in the control band beside spare groups 0 (APB registers) and 1 (frame control).

Mapping
-------

The fix is the table below, read from ``eco/eco2/spares.csv`` by the fix stage and by the checks.
Each row moves one pin from the net in "was" to the net in "net". A spare's input leaves its tie net
only where a row names it, and an output row names the net that the fix creates for it. The fix uses
11 gates and one flop of groups 0 and 1, and group 2 stays whole. It makes 12 nets and moves pins on
19 of release 1.3's, so 31 nets are routed anew.

.. csv-table:: Spare pins and the nets they take
   :file: ../eco/eco2/spares.csv
   :header-rows: 1
   :widths: 22 8 20 22 28

The mapping widens the count enable in front of frame control's decisions rather than changing
each decision. With the widened enable (COUNT_EN, or a ready request where the marker would not
merge) in place of COUNT_EN at the frame-begin gate and at the counting flag's stop term, the
start, advance, stop and slot-open terms of 1.3's netlist become revision 1.2's, and the merge term
keeps COUNT_EN, so a request never merges. The request is taken where a ready request meets an open
slot (``_01339_``, the inverted slot-open term, is a net of 1.3). The read-back of ``CTRL[2]``
takes the free input of the CONFIG read term of bit 2 through a multiplexer, and ``ID[0]`` takes
the CTRL read term of bit 0 through an OR-AND-invert, so the read multiplexer's other bits are
untouched. Net names such as ``_01338_`` are 1.3's and hold only for its netlist.

Scan
----

``SINGLE`` (``spare_g0_dff_0``) is stitched in metal into the nearest of the top's ``clk_adc``
chains, between ``u_feeder0.smp_data[8]`` and ``u_feeder0.raw_north[4]``, 27 um away on the same
clock leaf, and takes ``scan_en`` from the leaf buffer of ``net5227``. Neither neighbour is a
synchronizer stage. That chain (chain 18) grows from 813 to 814 flops.

On the fixed top the checks read the mapping table, and the spares that it names are used spares.
The floorplan-and-scan check and the scan-shift simulation treat a used spare flop as a scan flop,
which must stand on exactly one chain, one flop longer than in release 1.3, while every other chain
keeps its length and every other spare flop stays on no chain. The spare check lists each used
spare with its connections and holds every pin that the table moves, on spares and on other cells,
to the table's net. Every pin that the table does not move is checked as in release 1.3, so the
used flop's clock stays on its ``clk_adc`` leaf. Each check is first seen to fail on copies of the
fixed top with the used flop taken off its chain, its chain forked before it, an unused spare flop
put on the chain, and one used pin on another net.

Routing
-------

The router rips up the neighbours of the nets that it routes and the clock trunks, even where their
wires are fixed. The changed nets are therefore routed in a scratch design read from the connected
DEF, in which every other net is held as special wiring of the same shapes, and their wiring is then
put into the connected checkpoint (``scripts/eco_wiring.py``, ``flow/scripts/eco2_route.tcl``).
Every other net keeps release 1.3's wiring exactly, which ``make GRADE=150 eco2-wiring`` checks
against 1.3's DEF. No cell is inserted: antenna violations would be mended by the wire's layers, and
a hold or slew fix would take a spare buffer or inverter pair. None was needed.

Masks
-----

The fixed GDS is merged as 1.3's is. 1.3's Activ and GatPoly fill are copied into it unchanged,
since the fill script draws them clear of Metal1 and would move them around the new Metal1 wires,
and only the metal fill is drawn again. The mask check compares every layer of the fixed GDS other
than Metal1 to TopMetal1 and Via1 to TopVia1 with 1.3's, fill, implants and TopMetal2 included, and
the tile's GDS with 1.3's byte for byte.


Clock gating of the 150 MHz grade
=================================

Revision 1.3 lowers the power of the 150 MHz grade at the same clock, outline and pins, and release
1.5 lays it out. Its function at the ports is revision 1.2's. Only ``ID`` changes, to 0x5A44_5004,
so that software can tell the parts apart. The patches lie in ``eco/eco3/`` and apply to revision
1.2's patched copy, as 1.2's do to 1.1's (``make eco3-sources``). Apart from ``ID`` they change the
tile (``dpp_tile`` and the cluster summer) and the counter banks. The pole section, the calibration
registers and the binner are not touched.

In revision 1.2 most of the tile's ungated flops hold event data that is zero, or not read, while
no event is present, and they are clocked in every cycle all the same. Revision 1.3 puts these
words behind clock gates, one gate per pixel word, under two rules:

- A register that is zero without an event loads only when an event enters it or while it holds
  one. In every other cycle it would load 0, which it already holds, so it reads as in revision 1.2
  in every cycle.
- A register that is read only under a valid bit loads only under that bit. Its value in other
  cycles is not specified.

Every gate is a ``dpp_clock_gate`` with ``scan_en`` on its test input, as every gated group of the
calibration registers is, so the gated flops keep their resets and stay on their scan chains. The
exchange stays registered at both tile edges, and an event still reaches the adjacent summers in 2
cycles.

Gated registers
---------------

A peak amplitude is at least 1, so a nonzero word holds an event. Where a word has no valid bit, the
OR of its 16 bits stands in for one (written "nonzero" below). Each gate opens for the events of one
stream: ``own`` is a peak event of pixel c (``event_valid[c]``), ``north`` and ``south`` are the
events on ``nw_valid[c]`` and ``ne_valid[c]``, and ``candidate`` is a local maximum of pixel c
(``candidate[c]``). The bound is the number of cycles in which a gate opens for each event of its
stream. A word that an event enters and later leaves has a bound of 2.

========================  =====  ===============================================  =========  =====
register                  flops  enable of pixel c's gate                         events     bound
========================  =====  ===============================================  =========  =====
``xw_amp``                64     ``event_valid[c]`` or ``xw_valid[c]``            own        2
``xe_amp``                64     ``event_valid[c]`` or ``xe_valid[c]``            own        2
``above_amp``             64     ``nw_valid[c]`` or its word nonzero              north      2
``below_amp``             64     ``ne_valid[c]`` or its word nonzero              south      2
``own_amp_aligned``       64     ``own_valid[c]`` or ``own_valid_aligned[c]``     own        2
``history`` above, age 0  64     ``above_amp`` word or its own word nonzero       north      2
``history`` above, age 1  64     age 0 word or its own word nonzero               north      2
``history`` below, age 0  64     ``below_amp`` word or its own word nonzero       south      2
``history`` below, age 1  64     age 0 word or its own word nonzero               south      2
``history`` own, age 0    64     ``own_valid_aligned[c]`` or ``center_valid[c]``  own        2
``history`` own, age 1    64     ``center_valid[c]`` or its own word nonzero      own        2
``row_sum``, three rows   216    ``center_valid[c]``                              own        1
``energy``                64     ``candidate[c]``                                 candidate  1
========================  =====  ===============================================  =========  =====

Each register has one gate per pixel, four in all. The first eleven are zero without an event and
read as in revision 1.2 in every cycle. The exchange words load 0 from the channel while its event
bit is 0, and ``center_valid`` is the own row's age 0 word delayed by one cycle. One gate serves a
pixel's three row sums. They are read only when ``candidate[c]`` is set, which loads in the same
cycle as they do, from ``center_valid[c]``. ``energy`` is read only under ``max_valid[c]``, which
loads from ``candidate[c]``. In all, 52 gates stand in front of 984 flops, and no flop is added.
While ``scan_en`` is 1 every gate is open. The gates of the eleven registers with a reset are also
open while ``rst_adc_n`` is low, because a simulator that sees no falling edge of the reset sets a
register with an asynchronous reset only at a clock edge in reset. Behind a closed gate a word would
keep its random start value past the reset in such a run.

``eco/eco3/gates.csv`` lists these 52 gates and the 8 of the counter banks below, one a row, with
the instance of each below its level's top (``g_exchange[0].u_west_gate`` in ``dpp_tile``, for
example), its level (``tile`` or ``top``), group, pixel (empty at the top), flops, enable as an RTL
expression, events and bound.

The calibration bus register ``cal_data_in`` (32 flops) stays ungated. Its only enable would be the
``cal_valid`` port, and a gate's clock pin runs ahead of its flops, so the path from the calibration
table into tile 3, which was the grade's tightest top path (+0.591 ns in run signoff-top150-3),
would lose that lead. The register takes 0.21 mW of the tile's 19.99 mW in the grade's recorded
tile sign-off.

Counter banks
-------------

Each bank's pipeline registers (``modify_count``, ``write_data``, ``written_data``, ``older_data``
and their addresses) already stand behind gates that their stage's valid bit opens. Two groups of
each bank were clocked in every cycle while they hold, and revision 1.3 gates them with enables from
signals that exist in revision 1.2:

========================  =====  ====================================  =======  =====
register                  flops  enable of the bank's gate             events   bound
========================  =====  ====================================  =======  =====
``event_bin``             12     any bit of ``cnt_valid``              counted  1
``clear_address``         8      ``clearing``                          reset    256
========================  =====  ====================================  =======  =====

A lane reads its word of ``event_bin`` only in the cycle after its own ``cnt_valid`` bit, so a word
that loads while that bit is 0 is never read, and its value is not specified. The clear address
changes only while the clear runs, so it holds the same values as in revision 1.2 in every cycle.
The ``clearing`` flag stays on the free clock, because a simulator that sees no falling edge of the
reset sets a register with an asynchronous reset only at a clock edge in reset, and the gate would
then never open. A ``counted`` event is a ``cnt_valid`` bit of the bank's row, and a ``reset`` is one
release of ``rst_adc_n``. The clear gate is also open while the reset lasts. The 8 gates stand in
front of 80 flops.

The read sequence (``reading``, ``read_index`` and ``reading_slot``, 9 flops) stays on the free
clock. Its registers have an asynchronous reset, so its gate would have to open in reset as the
tile's do, and that term failed the gate's clock-gating check by 0.138 ns across the top's reset tree
(run lp-top5). The four read gates saved about 0.24 mW, the least of the top's gates.

Outputs
-------

``xw_amp``, ``xe_amp``, every valid bit and ``cnt_frame`` are those of revision 1.2 in every cycle.
``energy`` holds its last candidate's value where revision 1.2 loads the next window's sum, so the
binner's ``bin`` register and ``cnt_bin`` differ from 1.2 while ``cnt_valid`` is 0. ``cnt_bin`` is
read only while ``cnt_valid`` is 1, and there it equals 1.2's.

Area
----

Each gate is one ``sg13g2_slgcp_1``. Each enable with two terms takes a two-input OR, and each of
the 28 words without a valid bit takes a 16-bit OR of five four-input ORs. The areas are the
typical Liberty's, so the totals are estimates before synthesis and layout.

==================================  =====  ===============  ==========
part                                count  area each (um2)  area (um2)
==================================  =====  ===============  ==========
clock gate (``sg13g2_slgcp_1``)     52     30.84            1,603.9
16-bit OR (5 x ``sg13g2_or4_1``)    28     72.58            2,032.1
two-input OR (``sg13g2_or2_1``)     44     9.07             399.2
total                                                       4,035.2
==================================  =====  ===============  ==========

A word gated by one valid bit takes 30.8 um2, one with two valid bits 39.9 um2, and one with its
own 16-bit OR 112.5 um2. Synthesis may build a 16-bit OR from four ``sg13g2_nor4_1`` and one
``sg13g2_nand4_1`` (54.4 um2), which gives about 3,527 um2 in all. At the top, the 12 gates, a
four-input OR for each ``event_bin`` gate and a two-input OR for each read gate take about 464 um2;
the read gates were later dropped (Counter banks).

Synthesis of revision 1.3's tile gave 2,933 um2 more than revision 1.2's (244,988 against 242,055
um2), so the gates and enables fit the estimate. The window is kept by the layout, not by dropping
gates: the routed tile takes 315,793 um2 (58.95%) and the top 230,726 um2 (52.25%), in runs lp-h2
and lp-top4 of the run table, and the run record of release 1.5 breaks both down by class.

Power
-----

The tile bench's ``random`` run has about 38 own peaks and 73 neighbour peaks (both neighbour rows)
per pixel per 1,000 cycles. A gate with a bound of 2 is then open in about 7.6% of the cycles for
own events and about 7.3% for one neighbour row, the row sums in about 3.8% and ``energy`` in less,
since only local maxima open it. The 984 flops, which revision 1.2 clocks in every cycle, are
clocked in fewer than one cycle in ten. In the top bench's ``workload`` run a row counts at most 500
events per 1,000 cycles, so the ``event_bin`` gate is open in at most half of the cycles, and in
fewer where the row's pixels count in the same cycle. The clear gate opens only around a reset.

Benches
-------

``make eco3-model-tests`` runs the model's unit tests on the patched copy, which check the new
``ID``. ``make bench-eco3`` runs every run of the tile bench on revision 1.3's tile
(``designs/dpp_tile_150_lp.json``) and every run of revision 1.2's top bench with the cases
regenerated from 1.3's model (``designs/dpp_top_150_lp.json``). The only change to the top bench is
its default case folder, which moves to 1.3's cases as 1.2's patch did for its own.


Verification
============

The reference model (``model/dpp_model``) is written from this specification in Python and is
bit-exact for pulses, peak events, counted events and frame records. It writes stimulus and expected
results into ``tests/cases/``. Its unit tests (``model/test_model.py``) check hand-computed values:
exact rounding halves, saturation of y at both ends, each shift value 0 to 15, ties between equal
neighbours, both group edges, counter saturation, the calibration epoch switch and the header
packing.

The testbenches replay the cases of the model and compare bit for bit. Each run ends with BENCH PASS
or BENCH FAIL.

**Tile bench** (``tb/dpp_tile_tb.sv``). Each run checks all peak events on ``xw_*`` and ``xe_*``
L_PEAK cycles after their samples, all counted events on ``cnt_*`` L_CNT cycles after them,
and ``cnt_frame``.

================  ==========================================================================
run               what it adds
================  ==========================================================================
test=random       random pulse trains and calibration on all pixels, with both neighbour rows
test=calibration  staging writes during traffic, tokens with and without a marker
test=halves       exact halves of the zero-cancelling stage
test=saturation   y at both limits, k = 0 and 15, amplitude and energy clips, a pole result in
                  range that carries into bit 21, an own-row sum above 131071 before the clip
test=ties         equal neighbours in all directions and at m-1 and m+1, first and last row
test=bins         energies at and around each threshold, unordered thresholds, disabled pixels
test=deadtime     peaks 7 and 8 samples apart, dead time while disabled
test=reset        reset in mid-traffic with nonzero values in every staging field, a sample in
                  the first cycle after release, a token with no staging write after reset,
                  and two resets with ``clk_adc`` stopped while peaks of every pixel are in
                  flight
test=reset_words  staging fields left nonzero before five resets, after each of which every
                  pixel rewrites all words but one of words 1 to 5 (each pixel leaves out
                  each word once), then a reset with ``clk_adc`` stopped seven samples after
                  a peak of every pixel, with one pixel enabled in the first cycle after
                  release and its peak at sample 1
================  ==========================================================================

**Top bench** (``tb/dpp_top_tb.sv``). Each run checks all frame records bit for bit, the link
protocol and the response to each APB access.

===================  =======================================================================
run                  what it adds
===================  =======================================================================
test=records         random traffic and random ``rdo_ready``, and five loads that give every
                     pixel each of k1 and k2 = 0, 1, 2, 4 and 8 with peaks of exactly
                     threshold 0 after random y, where an error in y at a peak changes the
                     bin or drops the count
test=registers       all registers, all 256 table words, unmapped addresses
test=calibration     loads during traffic, a marker during the copy, table accesses behind
                     it, and eight loads while counting is stopped whose copy ends 0 to 24
                     cycles around the marker that starts the next frame. Each of these
                     loads switches the pixels' enables, and the frame's record must match
                     wholly the form under the old or under the new enables. Both forms
                     occur, four of each at P = 4 and at P = 3.
test=overrun         a stall long enough to merge frames, OVERRUN and its clear, ten clears
                     swept across a merge (either value is accepted inside the crossing,
                     and both occur), the oldest record's last word sent 2, 1, 0 and 3
                     cycles before a marker reaches the lane input (free at 2 and 3, busy at
                     1 and 0), and a stop with all eight slots waiting, after which a
                     starting marker is ignored
test=frame_edges     events on the last and first sample of a frame, a count on the first word
                     read
test=rates           highest event rate with 1024-cycle frames and stalls, no overrun
test=workload        sustained workload, prints ``FIGURE events_per_pixel_kcycle``
test=clusters        every pixel at the lower and upper rail of the pole section, and far
                     below zero short of the rail where a pole result in range carries into
                     bit 21, then a local maximum in every pixel in turn with one to three
                     neighbours across the tiles' exchange, each neighbour at m-1, m and m+1
                     once a pass, in two passes with an energy of exactly 60000 (threshold 1
                     is 60000 and threshold 2 is 60001)
test=reset_adc       ``rst_adc_n`` with ``clk_adc`` stopped while a record is held in the
                     output stage and its skid entry, in mid-traffic with a marker during the
                     banks' clear, during a copy and in each cycle of a table write, each
                     followed by an access in the first ``apb_pclk`` cycle after release,
                     and accesses that start during a 1 us reset (PSLVERR at once)
test=reset_apb       ``apb_presetn`` in each cycle of an access and behind a copy, then the next
                     access, ``apb_presetn`` with ``apb_pclk`` stopped in the cycle of an
                     access's PREADY while its acknowledge is in the synchronizer, then an
                     access in the first ``apb_pclk`` cycle after, once with ``scan_mode`` =
                     1 and once with 0, and accesses, ``apb_presetn`` and ``rst_adc_n`` with
                     ``scan_mode`` = 1 and ``scan_en`` = 0
test=reset_both      both resets at minimum length, alone and together, from a random start
                     state (two runs, seeds 2 and 5), traffic during the frame that runs on the
                     reset calibration, and ``rst_adc_n`` with ``clk_adc`` stopped and
                     ``scan_mode`` = 1 while a record fills the output stage and its skid
                     entry
===================  =======================================================================

**Revision 1.1 top bench.** The 1.1 bench and case generator are patches under ``eco/``, and the
build runs them on the patched RTL (``designs/dpp_top_eco1.json``, ``make bench-eco``). Each 1.0.1
run keeps its content with ID 0x5A445002, and the list drops the second seed of
``test=reset_both`` to stay within twelve runs. The 1.0.1 bench itself, with its own cases and both
seeds, runs on the patched RTL in ``make eco-old-bench``, which passes only if every error that it
prints is one that 1.1 explains: an ID read, one of the two probes of 0x014 in ``test=registers``,
or a FRAME read or header of that run one below 1.0.1's number after the probe's write of
0xFFFFFFFF.

The bench times each ``NEXT_FRAME`` write that meets a marker from its own access. If the access
completed before the marker was on ``adc_frame``, the marker must take the written number. If its
setup phase started after the marker reached the lane input, taken as 19 cycles after the marker to
leave a cycle of margin, the marker must not. Between the two either outcome is accepted. The first
record or read that shows the outcome fixes it, and every later record and read of that write must
agree with it. A write cut by ``apb_presetn`` is judged in the same way, as seen if its access
completed and either otherwise.

===================  =======================================================================
run                  what it adds in revision 1.1
===================  =======================================================================
test=registers       ``NEXT_FRAME`` at reset, its 16 bits, its address with bits [1:0] set,
                     FRAME reading it while idle and while stopped, and unmapped probes at
                     0x018, 0x01C, 0x034, 0x054, 0x094, 0x114 and 0x214 in place of 0x014
test=numbering       a write while idle and then several frames, a write in mid-frame that
                     the frame in progress does not take, a write while three records wait
                     on a held link, a write in a merged frame (the header keeps the slot's
                     first number, FRAME reads the last frame merged), ``rst_adc_n`` alone
                     after a write that no marker took and a read of ``NEXT_FRAME`` in the
                     first ``apb_pclk`` cycle after, a write 20 cycles before to 22 cycles
                     after each of 43 markers and 6 to 20 cycles after each of 15 markers of
                     1031-cycle frames, each followed by a frame that continues its
                     numbering, and ``apb_presetn`` alone in each of ``apb_pclk`` cycles 0 to
                     11 of a ``NEXT_FRAME`` write, each followed by a read in the first cycle
                     after
===================  =======================================================================

**Revision 1.2 top bench.** Revision 1.2's model, case generator and bench are patches under
``eco/eco2/`` on revision 1.1's copy, and the build runs them on 1.2's patched RTL at the 150 MHz
grade's clocks (``designs/dpp_top_150_eco2.json``, ``make bench-eco2``). The model's unit tests
(``make eco2-model-tests``) add hand-computed single frames: from idle, in a frame with and without
``COUNT_EN``, ``CTRL`` = 0x6 with a marker during the copy, seven and eight records waiting, a
marker before the block is ready, a second request while one waits, a write of 0, a request before
``rst_adc_n``, the number a single frame takes and the ID. The new sequences are added to four of
the twelve runs, which keep all of their 1.1 content. The bench checks every single frame as one
record, header included, and reads ``CTRL`` and ``STATUS`` back around each marker that takes a
request or holds it. Each ``SINGLE`` write in a case is kept clear of the markers, except where every
outcome of the race gives the same records.

===================  =======================================================================
run                  what it adds in revision 1.2
===================  =======================================================================
test=registers       the write of 0xFFFFFFFC sets ``SINGLE``, which reads back through writes of
                     ``COUNT_EN``, of 0 and of ``LOAD`` until the first counting marker takes
                     it. Then ``CTRL`` = 0x5 in a counted frame (the advancing marker clears
                     it), ``CTRL`` = 0x4 in a counted frame (the frame advances into one more,
                     which the next marker stops), and from idle two requests and a write of 0
                     before one frame, each with ``CTRL``, ``STATUS`` and ``FRAME`` read back
test=calibration     ``CTRL`` = 0x6 from idle with a marker during the copy (design review M1),
                     whose frame begins at the next marker under the new table. The same write
                     18 times, 0 to 17 cycles after a marker, so that it crosses the cycle in
                     which the marker reaches frame control, each frame beginning one marker
                     later. Then ``CTRL`` = 0x7 in a counted frame, whose load keeps the request
                     at the marker that carries the table, so it takes one more frame after
                     ``COUNT_EN`` is cleared
test=overrun         on a held link, a request that advances a counted frame into a single one
                     with six records waiting, and a second request at whose marker seven
                     wait (design review M2). That marker stops the frame with no merge and no
                     ``OVERRUN``, and the next finds eight waiting and starts nothing. The
                     request stays until the link is released, then takes exactly one frame
test=reset_adc       ``rst_adc_n`` alone clears a waiting request, so a marker after ready
                     starts nothing. A request written in the first cycles after a reset is
                     held by a marker during the banks' clear and by the load that follows,
                     then takes the next marker's frame
===================  =======================================================================

The 1.1 bench and cases run on 1.2's RTL at the grade's clocks in ``make eco2-old-bench``. It passes
only if every error that it prints is one that 1.2 explains: an ID read (0x5A445003), or a ``CTRL``
read in ``test=registers`` with bit 2 set between that run's write of 0xFFFFFFFC and its first
marker. Every other run and read must match 1.1, and the target also shows its judge refusing a
copy of the results with one ID read changed.

``make eco2-mutants`` plants 16 hand-written mutants of the new RTL lines, each in its own copy of
the patched RTL, and runs the runs that hold the single-frame sequences. Every mutant must make a run
fail. ``make eco2-mutants-control`` plants a change with no effect, which must survive and fail the
check. All 16 are caught.

==========================  ===========================================================  ============
mutant                      change                                                       caught by
==========================  ===========================================================  ============
load_request_ignored        a request is taken in the cycle of the load request          calibration
load_busy_ignored           a request is taken while the copy and its guard run          calibration
start_without_single        a request never starts a frame from idle                     registers
start_into_eight_waiting    a request starts a frame with eight records waiting          overrun
advance_without_single      a request never advances a running frame                     registers
merge_for_single            a request merges frames with seven records waiting           overrun
stop_ignores_single         a running frame stops although a request advances it         registers
stop_ignores_seven_waiting  a running frame neither stops nor advances at seven waiting  overrun
taken_only_at_start         an advancing marker leaves the request set                   registers
taken_during_load           a marker that advances under ``COUNT_EN`` clears a reques     calibration
                            whose load is still on its way
set_from_load_bit           ``SINGLE`` is set by bit 1 of the write                      registers
write_of_zero_clears        a write of 0 clears a waiting request                        registers
never_cleared               ``SINGLE`` stays set after its frame begins                  registers
reset_kept                  ``rst_adc_n`` leaves the request set                         reset_adc
read_back_zero              ``CTRL`` bit 2 reads 0                                       registers
old_id                      ``ID`` reads 0x5A445002                                      registers
==========================  ===========================================================  ============

**Revision 1.3.** ``make eco3-gating`` runs each level's power workload on revision 1.3's RTL, the
tile bench's ``random`` run and the top bench's ``workload`` run, with a counter bound to every
``dpp_clock_gate`` that counts the clock edges and the edges that pass the gate. A gate of
``eco/eco3/gates.csv`` fails when it opens in more cycles than its bound times its events, plus the
cycles in reset. The tile's events come from the ``random`` case: own peaks from its expected
outputs, north and south events from its stimulus, and local maxima from the model's cluster sums
with every threshold at 0, which must hold each counted event of the case. The top's come from the
model, which builds the ``workload`` case again and must give the records of ``records.hex``: the
counted events of each bank's row, the records and the resets. The tile's allowance is the case's
4 reset cycles and the edge that ends the reset, 5 in all, because the gates are open in reset and the case drives random bits on every input while ``rst_adc_n`` is low,
``nw_valid`` and ``ne_valid`` included, which the neighbour words' gates take directly. At the top
it is each bank's cycles in reset (16), which a second monitor counts, because the clear gate stays
open while the reset lasts.

The check also fails on a gate that its run does not report, a clock gate in neither the table nor
revision 1.2's level (at the top, the tiles' new gates are checked at the tile), a failed run, and a
table whose levels, groups, event streams, bounds or flop totals (984 in the tile, 80 at the top)
differ from Gated registers and Counter banks above. It writes the open fractions to
``build/eco3/gating/open.csv`` and then runs again on a copy of the RTL in which the enable of
``u_cluster.g_history[2].g_age[1].g_column[1].u_history_gate`` is held at 1, which must fail at that
gate.

Every tile gate of a register with a reset opens in exactly its bound times its events plus the
5 cycles of the reset and its end; the row sums' and ``energy``'s gates open in exactly their bound
times their events. The fractions below are from ``make eco3-gating`` on revision 1.3's RTL. The
tile's 984 flops are clocked in 6.40% of the ``random`` run's 4,020 cycles.

========================  ======  ======  ======  ======
tile register             c = 0   c = 1   c = 2   c = 3
========================  ======  ======  ======  ======
``xw_amp``, ``xe_amp``    7.84%   7.69%   7.89%   7.54%
``above_amp``             7.89%   8.23%   7.84%   7.59%
``below_amp``             6.24%   7.04%   7.04%   7.34%
``own_amp_aligned``       7.84%   7.69%   7.89%   7.54%
``history`` above         7.89%   8.23%   7.84%   7.59%
``history`` own           7.84%   7.69%   7.89%   7.54%
``history`` below         6.24%   7.04%   7.04%   7.34%
``row_sum``               3.86%   3.78%   3.88%   3.71%
``energy``                3.51%   2.01%   1.87%   2.31%
========================  ======  ======  ======  ======

``above_amp`` of pixel 1 opens in 331 cycles, exactly its limit of 2 x 163 + 5.

In the top's ``workload`` run (10,451 cycles) every bank is alike. The clear gate opens in 271
cycles (256 and 15 of the 16 reset cycles), and the ``event_bin`` gate in about 1,700 cycles for
3,580 counted events, since a row's pixels often count in the same cycle. The top's 80 flops are
clocked in 10.80% of the cycles.

================  ======  ======  =====
bank gate         open    limit   share
================  ======  ======  =====
``u_bin_gate``    1,700   3,596   16.3%
``u_clear_gate``  271     272     2.6%
================  ======  ======  =====

``make eco3-mutants`` holds each of the 60 enables at 0 and at 1. One bench build a level replaces
the clock gate wrapper with ``eco/verif3/clock_gate_stuck.sv``, which takes the gate's path and value
from ``+stuck_gate`` and ``+stuck_level``. An enable held at 0 must fail a run of its level. A tile
gate takes all nine tile runs, which take under half a second together, and a bank gate takes
``workload``, which counts in every bank, ``records``, which reads each slot's record in order, and
``reset_adc``, which repeats the banks' clear after each reset. An enable held at 1 changes no output,
so it takes its level's workload and must fail the gating check at its own gate. One gate a level
passed through unchanged must survive both. All 120 mutants are caught in about 50 s on four
threads, and each workload alone catches every enable of its level held at 0.

The 1.2 top bench and cases run on 1.3's RTL at the grade's clocks in ``make eco3-old-bench``. A
run may fail only at ID reads that see 0x5A445004 where 0x5A445003 is expected, and each ID read of
its case must fail (a read that may end in an error instead may pass). ``registers``, ``reset_adc``,
``reset_apb`` and ``reset_both`` fail at 5, 1, 13 and 2 ID reads, and the other eight runs pass.
The target also reruns ``registers`` from a copy of its case whose first ``CONFIG`` read expects
0x45, and the judge must refuse that run.

``make eco3-proof`` proves revision 1.3's tile equal to revision 1.2's from reset with ``sby``
(ABC's ``scorr`` and then ``pdr``), in four parts, because the whole tile in one proof stayed
undecided. It reads both revisions from ``make eco2-sources`` and ``make eco3-sources``. Each copy
stands in a wrapper that masks its data outputs by their valid bits, and a miter gives both
wrappers the same inputs and reset and compares every output in every cycle.

===========  ====================================================  ==================================
part         compared in every cycle                               shared by both copies
===========  ====================================================  ==================================
channel      a nonzero ``event_amp`` exactly with ``event_valid``  (one copy of 1.3's channel, free
                                                                   samples and calibration)
tile         ``xw_valid``, ``xw_amp``, ``xe_valid``, ``xe_amp``,   the ports, the outputs of the
             ``cnt_valid``, ``cnt_frame``, ``scan_out``,           channels and calibration
             ``cnt_bin`` where ``cnt_valid`` is 1, and the         registers, and the cluster
             cluster summer's four inputs                          summer's outputs
cluster      ``max_valid``, and ``energy`` where ``max_valid``     ``own_amp``, ``above_amp``,
             is 1                                                  ``below_amp``, ``rst_n``
binner       ``count_valid``, and ``bin`` where ``count_valid``    ``max_valid``, ``thresholds``,
             is 1                                                  and ``energy`` while
                                                                   ``max_valid`` is 1
===========  ====================================================  ==================================

The channel part proves the rule that the tile part takes for each channel. The tile part covers
the 16 gates of ``dpp_tile`` and proves that the cluster summer sees the same
inputs in both revisions, with the own row's valid bit equal to its amplitude's OR in every cycle.
The cluster part takes that rule and covers the cluster's 36 gates. The binner is the same file in
both revisions, and its part shows that the energy that the cluster part leaves unchecked while
``max_valid`` is 0 changes neither ``count_valid`` nor a counted bin. The count pipeline behind the
binner is the same in both revisions. The proofs rest on these assumptions:

- Each clock gate is modelled as a load enable of the flops behind it, so that the proof has one
  clock. The gate's latch is transparent while the clock is low and passes ``enable | scan_en``, so
  at a rising edge the flops load exactly when that OR was 1 in the cycle before, which the enable
  gives. This holds for one clock without delays and says nothing about glitches or the gate's
  timing, which the clock-gating checks cover.
- ``scan_en`` is 0. ``scan_mode`` and ``scan_in`` have no reader in the tile.
- The first cycle is in reset. Flops with a reset start from their reset value. Flops without one
  (``cal_data_in``, ``row_sum``, ``energy``, the bins and the count pipeline's bins) start from a
  free value that is the same in both copies, paired by name. Independent start values were not
  proven.
- The channels (``dpp_channel`` with its stages) and ``dpp_cal_regs`` must be the same files in
  both revisions, which the target checks. Their outputs are free in every cycle, which includes
  every sequence they can give, except that each channel's valid bit is drawn as its amplitude's
  OR, which the channel part proves (a peak's amplitude is at least 1).

The target also runs the channel part on a copy whose peak amplitude is not cleared without a peak,
the tile part on a copy of revision 1.3 whose west exchange gate of pixel 2 no longer takes
``xw_valid``, and the cluster part on a copy whose ``u_aligned_gate`` of pixel 1 no longer takes
``own_valid_aligned``, so that each word keeps its old amplitude after the event leaves. Each must
fail with a counterexample. The channel copy fails its rule, the tile copy at ``xw_amp`` and the
cluster copy at ``max_valid`` and ``energy``. The target fails on an undecided proof, a time-out (20
minutes a proof) or a copy that is not refuted. In its run on the ``proof`` branch the channel and
tile parts passed in 1 s each, the cluster part in 7 s and the binner part in 68 s, and the copies
failed in 2 s, 1 s and 5 s, 1 min 50 s in all with the patched sources built again. It is part of
``make test``.

``make eco3-proof-tile`` tries the whole tile in one proof, with the channels and calibration
registers shared as above but the cluster summer left in. It is kept out of ``make test`` and
fails, because it stays undecided. In its run on the ``proof`` branch, on revision 1.3 as patched
before the row sums became one packed array, it proved ``xw_amp``, ``xe_amp`` and ``cnt_frame`` at
once and left ``cnt_valid`` and ``cnt_bin`` undecided at its 20-minute time-out.

**Protocol models.** Two Murphi models are checked with ``make model`` outside CI.
``formal/apb_handshake.m`` covers the APB request and acknowledge with both resets, the wait
behind a copy, and the ``clk_adc`` reset status as the slave's flops see it.
``formal/bank_pipeline.m`` covers the counter bank's lanes, arbiter, issue, capture, forwarding,
read-and-clear readout, slot switch and post-reset clear, cycle by cycle. Their checks, sizes and
results, and what each leaves out, are given in the Protocol models page beside them.

What the models found is part of this specification: the silent finish of a request that falls
before its acknowledge, no request while the APB side sees the ``clk_adc`` domain in reset,
holding registers without reset, and forwarding three writes deep for reads and updates alike. Each
counterexample is repeated as a bench case (design review R4, R14, R22 and R23). The APB model also
shows that the slave must take the reset status through a two-flop data synchronizer, because a
status that falls between its edges can leave the request high in IDLE (the bus hangs) or end an
access with a stale response, and that the response registers must have no reset. These races
need a fall between two edges that a zero-delay bench can't make, so the sign-off crossing check
stands for them in place of a bench case.

Timing, floorplan and layout findings are covered by the flow's runs, the floorplan check
(``make check-floorplan`` and ``make check-floorplan-top``) and the layout checks (``make
scan-sim-tile``, ``scan-sim-top``, ``xcheck-top``, ``flat-timing`` and ``measure``). Which test or
run covers each review finding is listed in the design review.


Sign-off
========

Each level is signed off by the sign-off command on its own configuration in ``signoff/``, and
only ``SIGNOFF PASS`` counts. The top is signed off on the tile's own passing run: the top's
configuration names the tile's routed LEF, GDS and Liberty views, so that the top's LVS accepts
the tile as a checked block, the ``levels`` check judges the tile's run on the same GDS and RTL,
and the top's power counts each tile copy from that run.

Both GDS files carry their fill, and the kit's main and extra DRC rules check it. The kit's
global density rules are not part of the block's sign-off. They hold a whole die, a level can't
meet them on a layer that the level above owns, and TopMetal2 over the block is the chip's. The
chip's own DRC with the density rules judges the die once the chip has drawn its grid and fill.
The block's fill meets the kit's minimum and maximum densities and local windows on every layer
that a level owns, and ``make density`` gives those figures for the chip's fill plan.

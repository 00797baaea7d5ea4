Bronzewing-XTC interface
========================

This is what you see of the block at its ports: the signals and their
timing, the flag code, the packets that configure it, its registers and the
status packet. Everything here can be checked from the ports alone.

The eight-macro derivative (``bronzewing_m8``, release 1.7) has the ports,
timing and behaviour of the full-rate derivative (``bronzewing_full``) in
every respect below. Only its memories differ, which no port shows.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - rx_clk
     - in
     - 1
     -
     - Receiver clock, 550 MHz
   * - rx_rst_n
     - in
     - 1
     - async
     - Receiver domain reset, active low
   * - rx_valid
     - in
     - 1
     - rx_clk
     - A beat is on rx_data
   * - rx_data
     - in
     - 128
     - rx_clk
     - Eight 16-bit lanes, lane i in bits 16i+15 to 16i
   * - rx_ready
     - out
     - 1
     - rx_clk
     - The block takes the beat at this edge
   * - isp_clk
     - in
     - 1
     -
     - ISP clock, 1.1 GHz
   * - isp_rst_n
     - in
     - 1
     - async
     - ISP domain reset, active low
   * - out_valid
     - out
     - 1
     - isp_clk
     - A beat is on out_data
   * - out_data
     - out
     - 64
     - isp_clk
     - Four 16-bit pixels of one quad: TL, TR, BL, BR from bit 0 up
   * - out_ready
     - in
     - 1
     - isp_clk
     - The remosaic block takes the beat at this edge
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable
   * - test_mode
     - in
     - 1
     -
     - Scan test mode
   * - scan_in
     - in
     - 16
     - shift clock
     - Chain inputs
   * - scan_out
     - out
     - 16
     - shift clock
     - Chain outputs

Both streams use valid/ready. A beat moves at a rising edge where valid and
ready are both high. The sender holds the beat and valid until then, and
ready may change at any edge. rx_ready and out_valid come from registers.
out_valid falls at once when isp_rst_n is asserted, and rx_ready falls at
once when either reset is asserted. While rx_ready is low the block takes
nothing, so no beat is taken while the logic behind the port is in reset.

Along a line the block sends 500 quads per 1,000 isp_clk cycles at two lanes
and 1,000 at four (the full-rate and eight-macro derivatives), and holds
rx_ready low when its input FIFO is full. At four lanes the receiver keeps
pace only on average, so rx_ready falls mainly between rows, and out_ready
must stay high in every cycle of a line to keep the rate.

In the func mode scan_en and test_mode are held at 0. In the shift mode
both are 1, and both clocks run at 200 MHz.

Flag code
---------

The flag code is bits 15:14 of lane 0 on rx_data and of the TL pixel on
out_data. The flag bits of the other lanes and pixels carry data in packets,
are ignored on rx_data pixel beats and are 0 on out_data quads.

.. list-table::
   :header-rows: 1

   * - Code
     - rx_data beat
     - out_data beat
   * - 00
     - Next eight pixels of the current line
     - Next quad of the current quad row
   * - 01
     - First eight pixels of a line
     - First quad of a quad row other than the first
   * - 10
     - First eight pixels of a frame's first line
     - First quad of a frame
   * - 11
     - Packet beat
     - Status beat

A line is exactly WIDTH/8 beats: one with code 10 or 01, then WIDTH/8 - 1
with code 00. A frame is HEIGHT lines. Quads leave in raster order, quad row
by quad row, each row from qx = 0 up.

Packets
-------

A packet is a header beat followed by its payload beats, all with flag code
11. Bits 13:12 of lane 0 give the beat's kind.

.. list-table::
   :header-rows: 1

   * - Lane 0 bits 13:12
     - Kind
     - Lane 0 bits 11:0
     - Lanes 1 to 7
   * - 00
     - Register write
     - Register address
     - Lane 1 is the data; lanes 2 to 7 are ignored
   * - 01
     - Grid write header
     - Color in 11:10, node row gy in 9:6, node column gx in 5:2; bits 1:0 are
       ignored
     - Word bits 111:0, lane i holding bits 16i-1 to 16i-16
   * - 11
     - Grid payload
     - Ignored
     - First payload beat: word bits 223:112, lane i holding bits 16i+111 to
       16i+96; second: bits 239:224 in lane 1 and 255:240 in lane 2, lanes 3
       to 7 ignored
   * - 10
     - Reserved
     - Ignored
     - Ignored

A grid write is therefore three beats: its header and two payload beats.

.. list-table:: Packet outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write, any time
     - Written to the shadow copy, which takes effect at the next frame start
       beat (see Registers)
   * - Register write to an address not in the register table
     - Dropped, counted as a bad packet
   * - Grid write between frames
     - Applied to the grid once the previous frame has left the datapath;
       GRID_LOADED is set
   * - Grid write inside a frame (after its frame start beat and before its
       last line is complete)
     - Dropped, counted as a dropped grid write
   * - Grid write with gy > 8 or gx > 12, inside or outside a frame
     - Dropped, counted as a bad packet only
   * - Grid payload beat with no grid header before it, or a reserved kind
     - Dropped, counted as a bad packet
   * - A grid write cut short by a beat that is not its payload
     - Dropped, counted as one bad packet, whatever its coordinates and
       inside a frame as well (no dropped grid write); the beat that cut it is
       then decoded on its own
   * - Packets between the lines of a frame, or between two beats of a line
     - Allowed; they are decoded as above without disturbing the frame or the
       line
   * - Any beat after a frame's last line
     - Held in the input FIFO and the splitter's head register, up to 17
       beats, until the frame's last quad has left the datapath (rx_ready may
       fall)

Grid writes and grid reads cannot meet, since grid writes are applied only
between frames. Two writes to one register or one grid node take effect in
arrival order.

Framing errors
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Code 00 beat with no line in progress, or a line beyond HEIGHT
     - Dropped, counted as a framing error
   * - Code 01 while a line is in progress
     - The partial line is dropped and the frame is aborted (see Reset and
       abort); counted as one framing error in all; the beat is then dropped
   * - Code 10 before HEIGHT lines of the frame have arrived
     - The frame in progress is aborted, and the beat starts a new frame
   * - Code 01 with no frame in progress
     - Dropped with the code 00 beats after it; every dropped beat counts one
       framing error

Registers
---------

Registers are written only by register write packets, and are 16 bits wide.
There is no read path: the status packet reports what firmware needs.
Reserved bits are written as 0 and ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x000
     - CTRL
     - 0
     - 0
     - GRID_EN: 1 uses the grid; 0 uses the identity word everywhere, so
       pixels pass unchanged
   * - 0x001
     - WIDTH
     - 12:0
     - 4096
     - Pixels per line, a multiple of 8 from 64 to 4096
   * - 0x002
     - HEIGHT
     - 15:0
     - 3072
     - Lines per frame, even, at least 4
   * - 0x003
     - CFA_PHASE
     - 1:0
     - 0
     - Bit 0 swaps the colors along a quad row, bit 1 between quad rows
   * - 0x004
     - GRID_SX
     - 11:0
     - 172
     - Node spacing in quads, even, 64 to 2046
   * - 0x005
     - GRID_SY
     - 11:0
     - 192
     - Node spacing in quad rows, 2 to 4095
   * - 0x006
     - GRID_RX
     - 11:0
     - 762
     - round(65536 / (GRID_SX/2))
   * - 0x007
     - GRID_RY
     - 15:0
     - 341
     - round(65536 / GRID_SY)

Each register has three copies. A write goes to the shadow copy. The
splitter copies every shadow register into the input-side settings at a
frame start beat, and the window copies the input-side settings into the
output-side settings when it begins the frame, once the previous frame's last
quad has been issued. A write that
arrives inside frame N therefore takes effect from frame N+1, in every unit,
even when frame N+1 arrives before frame N has left the block. An ISP reset
returns all three copies to the reset values. Values outside the stated
ranges give undefined pixel values, but never stop the stream.

The grid is 468 words: 9 rows, 13 columns and 4 colors (0 Gr, 1 R, 2 B,
3 Gb), in the word layout of the specification.

Status packet
-------------

One status beat leads every output frame. Its counters cover the events
since the previous status beat (or since the ISP reset), and saturate.

.. list-table::
   :header-rows: 1

   * - Bits of out_data
     - Field
   * - 15:14
     - 11 (flag code)
   * - 13:12
     - 10 (status kind)
   * - 11:0
     - Frame number, counting output frames from 0 after the ISP reset, modulo 4096
   * - 23:16
     - Bad packets
   * - 31:24
     - Dropped grid writes
   * - 39:32
     - Framing errors
   * - 40
     - GRID_LOADED: a grid write has been applied since the ISP reset
   * - 41
     - ABORTED: a frame was aborted
   * - 42
     - GRID_EN of the frame that follows
   * - 63:43
     - CLIPPED (0 at the base, kit-update ECO, compact and faster speed
       grade levels): the number of output subpixels, over the pixel quads
       since the previous status beat (or since the ISP reset), whose rounded
       value before the final clamp was below 0 or above 16,383 at the
       functional ECO level (``bronzewing_clip_eco``), and above 16,383 only
       at the metal-only ECO and full-rate levels (``bronzewing_metal_eco``,
       ``bronzewing_full``); saturates at 2,097,151

An event counts in the first status beat that the output stage fills in
after the event, so a test sums the counters over status beats.

Clipped-subpixel count
~~~~~~~~~~~~~~~~~~~~~~

CLIPPED exists at three levels: the functional ECO of release 1.4
(``bronzewing_clip_eco``), the metal-only ECO of release 1.5
(``bronzewing_metal_eco``) and the full-rate derivative of release 1.6
(``bronzewing_full``), which has the metal-only ECO's function at four lanes.
The base, the kit-update ECO, the compact derivative and the faster speed
grade read 0 in bits 63:43 of every status beat, as before. The levels differ
only in which clamp counts; the field's width, its saturation, the frame-N
rule and the behaviour at resets and aborted frames described below hold at
all three:

.. list-table::
   :header-rows: 1

   * - Level
     - A subpixel counts when its rounded value before the final clamp is
   * - ``bronzewing_clip_eco`` (release 1.4)
     - below 0 or above 16,383 (either clamp)
   * - ``bronzewing_metal_eco`` (release 1.5), ``bronzewing_full`` (release 1.6)
     - above 16,383 (the upper clamp only)
   * - every other level
     - never (the field reads 0)

- What counts: each of the four subpixels of a pixel quad whose rounded value
  before the final clamp of the correction datapath, that is
  (gain product + offset x 1024 + 2048) / 4096 taken towards minus infinity,
  is above 16,383 at any of the three levels, or below 0 at the functional ECO level.
  Such a subpixel leaves the block as 16,383 (or 0). A subpixel whose rounded
  value is exactly 0 or 16,383 does not count. At the metal-only ECO and full-rate levels a
  subpixel whose rounded value is below 0 (the lower clamp, which leakage
  subtraction drives in dark areas) leaves the block as 0 and does not count,
  so the field reads highlight clipping alone. A quad adds 0 to 4.
- What does not count: the clamp of the coefficient engine (the gains and the
  unmixing coefficients it forms), status beats, and anything that does not
  leave the block as a pixel quad.
- When it is taken: the status token travels through the datapath behind the
  last quad of the frame before it, and the output stage fills in CLIPPED when
  the token reaches its FIFO. The status beat that leads frame N+1 therefore
  holds exactly the count of frame N's quads, with no quad split between two
  beats, and the count restarts at 0 with the next quad. A stall on out_ready
  changes nothing: quads are counted as they enter the output FIFO, in order.
- Saturation: the count stops at 2,097,151 (all 21 bits set) and stays there
  until the next status beat takes it.
- ISP reset: the count is cleared, and quads still inside the block are lost
  with the reset and not counted. The first status beat after the reset holds
  the quads that entered the output FIFO between the reset and that beat; since
  a status beat leads every frame and the reset ends the frame in flight, that
  is 0.
- Receiver reset: the count is kept. The rows of the aborted frame that are
  completed at the output count like any other quads, and the next status beat
  (the one that sets ABORTED) holds them together with the rest of that frame's
  quads.
- Aborted frame: as for a receiver reset, every quad that leaves the block is
  counted in the next status beat; quads that never reach the output are not.

Reset and abort
---------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - isp_rst_n asserted in mid-frame
     - out_valid and rx_ready fall at once; the output frame ends there;
       configuration and GRID_LOADED are cleared; beats accepted on rx before
       the reset never reach the splitter
   * - rx_rst_n asserted in mid-frame
     - rx_ready falls at once; the frame is aborted; rows already started
       are completed at the output; the next status beat sets ABORTED. A
       frame whose last line has reached the splitter is not aborted: it
       comes out whole, and ABORTED is not set.
   * - rx_rst_n asserted inside a grid packet
     - The grid write is dropped, with no count; grid and registers are kept
   * - First cycle after a reset ends
     - rx_ready rises on the first rx_clk edge after release of both resets
       in the rx domain. The release of isp_rst_n reaches the rx domain two
       or three rx_clk cycles after the ISP domain leaves reset (its second
       isp_clk edge after the pin's release). The first beat then sent is
       taken and decoded normally.
   * - FIFO full
     - rx_ready is low; the beat waits on rx_data
   * - out_ready low
     - The beat on out_data is held; the window stops issuing when its 20
       credits are spent, then the splitter and rx_ready in turn

Interface
=========

``conceal_deblock`` has four interfaces: the reconstruction stream on the west edge, the frame-store
port (AXI4) on the inner edges of the notch, the control ring, and the host interrupt and status.
All but the ring are synchronous to ``clk``. The ring is synchronous to ``ring_clk``, which is
asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 121.5 MHz (8.23 ns)
   * - ``rst_n``
     - in
     -
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     -
     - ring clock, 50 MHz (20 ns)
   * - ``ring_rst_n``
     - in
     -
     - ring reset, active low, asserted asynchronously
   * - ``rec_valid``
     - in
     - clk
     - a beat is offered
   * - ``rec_ready``
     - out
     - clk
     - the beat is accepted in a cycle where ``rec_valid`` and ``rec_ready`` are both 1
   * - ``rec_pixels[127:0]``
     - in
     - clk
     - sixteen pixels, pixel 0 in bits 7:0
   * - ``rec_side[63:0]``
     - in
     - clk
     - side information, see `Side information`_
   * - ``fs_araddr[31:0]``
     - out
     - clk
     - read address, 16-byte aligned
   * - ``fs_arlen``
     - out
     - clk
     - ARLEN bit 0 (one or two beats); ARLEN bits 7:1 are 0 and are not ports
   * - ``fs_arvalid``, ``fs_arready``
     - out, in
     - clk
     - read address handshake
   * - ``fs_rdata[127:0]``
     - in
     - clk
     - read data
   * - ``fs_rresp[1:0]``
     - in
     - clk
     - read response (OKAY, EXOKAY, SLVERR, DECERR)
   * - ``fs_rlast``
     - in
     - clk
     - last beat of a read burst
   * - ``fs_rvalid``, ``fs_rready``
     - in, out
     - clk
     - read data handshake
   * - ``fs_awaddr[31:0]``
     - out
     - clk
     - write address, 16-byte aligned
   * - ``fs_awvalid``, ``fs_awready``
     - out, in
     - clk
     - write address handshake
   * - ``fs_wdata[127:0]``
     - out
     - clk
     - write data, every byte enabled
   * - ``fs_wvalid``, ``fs_wready``
     - out, in
     - clk
     - write data handshake
   * - ``fs_bresp[1:0]``
     - in
     - clk
     - write response
   * - ``fs_bvalid``, ``fs_bready``
     - in, out
     - clk
     - write response handshake
   * - ``host_irq``
     - out
     - clk
     - picture done, see `Host interrupt and status`_
   * - ``host_status[3:0]``
     - out
     - clk
     - summary of the last completed picture
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ring_clk
     - ring bytes from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ring_clk
     - ring bytes to the next node
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     -
     - 1 in every test mode, bypasses the reset synchronizers
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     -
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

The AXI4 fields that are not ports have fixed values, which chip integration ties at the
interconnect: AxID 0, AxSIZE 4 (16 bytes), AxBURST INCR, AWLEN 0, WSTRB all ones, WLAST 1,
AxLOCK, AxCACHE, AxPROT and AxQOS 0.

Reconstruction stream
---------------------

A macroblock is 24 beats in raster order. Beats 0 to 15 carry luma rows 0 to 15. Beats 16 to 23
carry chroma rows 0 to 7, with Cb and Cr interleaved as in the frame store (byte 2i is Cb pixel i,
byte 2i + 1 is Cr pixel i). Macroblocks arrive in raster order within a picture. ``rec_valid`` may
fall again before its beat is accepted.

Side information
~~~~~~~~~~~~~~~~

The side field of beat k (0 to 15) describes luma 4x4 block k, which lies in block row k / 4 and
block column k mod 4. The macroblock fields are read from beat 0 only. The side fields of beats
16 to 23 are ignored, apart from a ``picture_start`` flag, which is misplaced there.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 13:0
     - ``mv_x``
     - horizontal motion vector, two's complement, quarter pixels
   * - 25:14
     - ``mv_y``
     - vertical motion vector, two's complement, quarter pixels
   * - 29:26
     - ``ref_idx``
     - reference index
   * - 30
     - ``coded``
     - the block has non-zero transform coefficients
   * - 31
     - ``intra``
     - the macroblock is intra coded (beat 0)
   * - 37:32
     - ``qp``
     - luma quantizer, 0 to 51 (beat 0); larger values are taken as 51
   * - 38
     - ``lost``
     - the macroblock was lost and must be concealed (beat 0)
   * - 39
     - ``picture_start``
     - the macroblock is the first of a picture (beat 0)
   * - 63:40
     -
     - reserved, ignored

The pixels and all other fields of a lost macroblock are ignored, apart from ``picture_start``, but
all 24 beats must be sent.

Picture framing
~~~~~~~~~~~~~~~

After ``rst_n`` and after the last macroblock of a picture the stream input accepts and drops
beats until it sees a beat 0 with ``picture_start`` set. That beat starts a picture with the
configuration that was last committed over the ring (see `Configuration`_). A picture contains
exactly ``WIDTH_MB`` x ``HEIGHT_MB`` macroblocks. A ``picture_start`` flag on any other beat is
ignored apart from setting the ``stream_error`` status bit.

``rec_ready`` is 0 while ``rst_n`` is asserted, while all eight working-store slots are in use,
and, for the first beat of a picture, until the previous picture is done. A picture is done when
all its pixels have been written and every write has had its response, so the next picture always
reads a complete reference.

The remaining beats of a lost last macroblock can arrive after the picture is done. They are
dropped, and a ``picture_start`` flag among them sets ``stream_error`` and counts toward the next
picture's ``host_status``.

Frame store
-----------

The frame store holds two picture buffers, 0 and 1, each with a luma plane and an interleaved
chroma plane (Cb and Cr alternating, 4:2:0). Both planes use the line stride ``STRIDE``. Luma pixel
(x, y) of a buffer is the byte at ``LUMA + y * STRIDE + x``. Chroma pixel (x, y), with x from 0 to
8 * ``WIDTH_MB`` - 1, has its Cb at ``CHROMA + y * STRIDE + 2x`` and its Cr one byte above.
Bases and the stride are multiples of 16. The block writes only the picture area.

The first picture after ``rst_n`` is written to buffer 0. Each later picture is written to the
other buffer, and the buffer of the previous picture is its reference. A picture reads its
reference at the other buffer's bases, and with the stride, of the set that it takes at its first
beat. The first picture after ``rst_n`` has no reference, so all its lost macroblocks are concealed
spatially.

Reads
~~~~~

Reads fetch reference pixels for temporal concealment. Each read fetches one pixel row segment: the
16-byte beat, or the two consecutive beats, that hold the bytes that the concealment needs from
one line. A read is a burst of one or two beats (``fs_arlen`` 0 or 1), and a two-beat read that
would cross a 4 KB boundary is issued as two one-beat reads. At most 32 reads are outstanding. All
reads use ID 0, so the data of each read returns in order. The block reserves the landing space of
every read when it issues it, so ``fs_rready`` is 1 unless the port's own register slice is full.

A read data beat with ``fs_rresp`` SLVERR or DECERR marks the candidate or the winner that it
belongs to as failed (see the specification, temporal concealment) and sets ``read_error``.

Writes
~~~~~~

Every write is one beat of 16 bytes: one luma row of a macroblock, or one chroma row (8 Cb and
8 Cr interleaved). Each 16-byte location of the picture area is written exactly once per picture,
so the order of writes is free and the interconnect may reorder nothing that the block depends on.
The write address and data of a write are offered in the same cycle and may be accepted in any
order. A response of SLVERR or DECERR is counted in ``WRITE_ERRORS`` and sets ``write_error``. The
data is not written again.

Reset
~~~~~

``rst_n`` must be asserted together with the reset of the frame-store controller's port, because
AXI has one reset for both ends of a link. Responses to transactions issued before ``rst_n`` are
not expected after it.

Control ring
------------

The ring carries 8-bit bytes from node to node. Each node registers ``ring_in_data`` and
``ring_in_valid`` and forwards them one ``ring_clk`` cycle later. A packet is three bytes, each
marked by ``ring_in_valid``. The bytes of a packet need not be in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0
     - 7:6
     - operation: 00 write request, 01 read request, 10 write response, 11 read response
   * - 0
     - 5:0
     - hop count
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data, or read data in a read response

A node forwards a request whose hop count is not 0 with the hop count decreased by one, and
forwards responses unchanged. A request with hop count 0 is for this node. The node carries out
the access and forwards the packet as the matching response: a write response echoes the write
data, and a read response replaces byte 2 with the register's value. The access takes place in the
cycle in which byte 1 arrives, so a read response carries the value before any clear that the read
itself causes. A byte counter, cleared by ``ring_rst_n``, keeps the position within the packet.

Register map
~~~~~~~~~~~~

Configuration registers are staging registers. A write changes only the staging set, which reads
back as written, and a write to ``COMMIT`` sends the whole staging set to the core. Every access is
answered, so a write to a read-only or unmapped address is echoed in its response and changes
nothing. Reset values are those of ``ring_rst_n``. The map is the same in revisions A0 and A1 apart
from ``STATUS`` bit 5.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 10 44

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0xEC
     - block identifier
   * - 0x02
     - ``WIDTH_MB``
     - RW
     - 120
     - picture width in macroblocks, 1 to 120
   * - 0x03
     - ``HEIGHT_MB``
     - RW
     - 68
     - picture height in macroblocks, 1 to 68
   * - 0x04, 0x05
     - ``STRIDE``
     - RW
     - 0x0780
     - line stride in bytes, low byte first
   * - 0x08 to 0x0B
     - ``BUF0_LUMA``
     - RW
     - 0
     - base of buffer 0's luma plane, least significant byte first
   * - 0x0C to 0x0F
     - ``BUF0_CHROMA``
     - RW
     - 0
     - base of buffer 0's chroma plane
   * - 0x10 to 0x13
     - ``BUF1_LUMA``
     - RW
     - 0
     - base of buffer 1's luma plane
   * - 0x14 to 0x17
     - ``BUF1_CHROMA``
     - RW
     - 0
     - base of buffer 1's chroma plane
   * - 0x18
     - ``DEFAULT_QP``
     - RW
     - 26
     - QP of a concealed macroblock with no left or top neighbour
   * - 0x1C
     - ``COMMIT``
     - W, R
     - 0
     - a write of any value commits the staging set
   * - 0x20
     - ``STATUS``
     - R, clear on read
     - 0
     - sticky status bits
   * - 0x21
     - ``PICTURES``
     - R
     - 0
     - pictures completed since ``rst_n``, modulo 256
   * - 0x22
     - ``CONCEALED_LO``
     - R
     - 0
     - concealed macroblocks in the last completed picture, bits 7:0
   * - 0x23
     - ``CONCEALED_HI``
     - R
     - 0
     - bits 15:8 of the same count, as captured by the last read of ``CONCEALED_LO``
   * - 0x24
     - ``WRITE_ERRORS``
     - R
     - 0
     - write responses with an error since ``rst_n``, saturating at 255
   * - 0x01, 0x06, 0x07, 0x19 to 0x1B, 0x1D to 0x1F, 0x25 to 0xFF
     -
     -
     - 0
     - unmapped

Register bits
~~~~~~~~~~~~~

Every bit of every address is listed below. A reserved bit reads 0, and a write to it is ignored.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - address
     - bits
     - content
   * - 0x00
     - 7:0
     - 0xEC
   * - 0x02, 0x03
     - 6:0
     - ``WIDTH_MB``, ``HEIGHT_MB``
   * - 0x02, 0x03
     - 7
     - reserved
   * - 0x04
     - 7:4
     - ``STRIDE`` bits 7:4
   * - 0x04
     - 3:0
     - reserved, as the stride is a multiple of 16
   * - 0x05
     - 7:0
     - ``STRIDE`` bits 15:8
   * - 0x08, 0x0C, 0x10, 0x14
     - 7:4
     - base bits 7:4
   * - 0x08, 0x0C, 0x10, 0x14
     - 3:0
     - reserved, as every base is a multiple of 16
   * - 0x09 to 0x0B, 0x0D to 0x0F, 0x11 to 0x13, 0x15 to 0x17
     - 7:0
     - base bits 15:8, 23:16 and 31:24 in address order
   * - 0x18
     - 5:0
     - ``DEFAULT_QP``, read back as written (a value above 51 is taken as 51 when committed)
   * - 0x18
     - 7:6
     - reserved
   * - 0x1C
     - 0
     - reads 1 while a commit is in transfer (written data is ignored)
   * - 0x1C
     - 7:1
     - reserved
   * - 0x20
     - 4:0
     - ``STATUS`` events of both revisions
   * - 0x20
     - 5
     - A0: reserved. A1: ``row_concealed``
   * - 0x20
     - 7:6
     - reserved
   * - 0x21 to 0x24
     - 7:0
     - counts, as in the register map
   * - unmapped addresses
     - 7:0
     - reserved

.. list-table:: ``STATUS`` bits
   :header-rows: 1
   :widths: 8 18 50 12 12

   * - bit
     - name
     - set by
     - A0
     - A1
   * - 0
     - ``picture_done``
     - a picture is done
     - yes
     - yes
   * - 1
     - ``read_error``
     - a read beat with SLVERR or DECERR
     - yes
     - yes
   * - 2
     - ``write_error``
     - a write response with SLVERR or DECERR
     - yes
     - yes
   * - 3
     - ``stream_error``
     - a ``picture_start`` flag outside beat 0 of a picture's first macroblock
     - yes
     - yes
   * - 4
     - ``concealed``
     - a macroblock was concealed
     - yes
     - yes
   * - 5
     - ``row_concealed``
     - every macroblock of one row of a picture was lost, and so concealed
     - reads 0
     - yes
   * - 7:6
     -
     - reserved
     - reads 0
     - reads 0

Configuration
~~~~~~~~~~~~~

A commit moves the staging set to the core by a request and acknowledge handshake. The core holds
the set that it last received completely, and a picture takes that set when its first beat is
accepted. A picture therefore never sees part of a commit, and a commit during a picture takes
effect at the next picture. A commit written while an earlier one is still in transfer is sent when
that transfer ends, with the staging set as it is then. Until the first commit after ``rst_n`` the
core uses the reset values.

Status
~~~~~~

Status events are collected in the core and sent to the ring by a request and acknowledge
handshake. Each transfer carries the events since the previous one and the current counts, and the
core clears the events that it sends in the same cycle that it captures them, with a new event in
that cycle kept for the next transfer. The ring side ORs each transfer into ``STATUS``, and the
count registers hold the counts of the last transfer. A read of ``STATUS`` returns its value and
clears it in the same ``ring_clk`` cycle. A transfer that arrives in that cycle is kept, so its bits
read 1 at the next read. Outside the ring reset no event is lost or reported twice.

In revision A1 the ``row_concealed`` event occurs once for each row of a picture in which every
macroblock is lost, shortly after beat 0 of the row's last macroblock is accepted. A row with one
received macroblock, in any column, gives no event. The event does not start a transfer by itself.
It goes with the next transfer that another event starts, and at the latest with the one that
carries the ``concealed`` event of the row's last macroblock, so bit 5 never reaches ``STATUS`` after
that ``concealed`` event. Bit 5 follows the clear-on-read rule above. A read in the ``ring_clk`` cycle
in which a transfer with ``row_concealed`` arrives returns the value before the transfer, and bit 5
then reads 1 at the next read.

Resets alone
~~~~~~~~~~~~

Each reset is asserted asynchronously and ends at the second rising edge of its own clock after
the pin is released, where its two-stage synchronizer lets go. Each reset is also synchronized into
the other domain and blocks that side's end of every crossing synchronously, two cycles before any
change from the reset domain can arrive.

While ``ring_rst_n`` is asserted the core keeps its configuration, completes its pictures, and keeps
collecting events, which it sends after the ring leaves reset. A status transfer that the ring
reset cuts short is sent again after the reset, so its events can appear once before the reset and
once after it. ``STATUS`` itself reads 0 after a ring reset. The count registers read 0 until the
next status transfer, and ``CONCEALED_HI`` until the first read of ``CONCEALED_LO`` after it.

While ``rst_n`` is asserted the ring answers register accesses and a commit waits until the core
leaves reset. ``rst_n`` returns the core's received configuration to the reset values, so firmware
commits again after a core reset and before the next picture starts.

Both resets must be held for at least 200 ns, which covers ten ``ring_clk`` cycles and the
two-stage synchronizers of both domains. The ring node drops bytes while it is in reset, since the
ring has no flow control. The first byte of a packet may arrive in the first ``ring_clk`` cycle
after the ring reset ends, that is in the cycle after the second rising edge of ``ring_clk`` that
follows the release of ``ring_rst_n``. ``rec_ready`` stays 0 until the core reset ends, and a beat
may be offered from the first ``clk`` cycle after ``rst_n`` is released.

Host interrupt and status
-------------------------

``host_irq`` rises in the cycle after a picture is done and stays 1 until the first beat of the next
picture is accepted or ``rst_n`` is asserted. ``host_status`` is updated in the same cycle and holds
the last completed picture's summary until the next picture is done, and is 0 after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - at least one macroblock was concealed
   * - 1
     - at least one read beat returned an error
   * - 2
     - at least one write returned an error
   * - 3
     - a ``picture_start`` flag was misplaced

Revision A1
-----------

Revision A1 is a metal-only respin of A0 with the same ports, port timing and register map. It
differs from A0 in two ways that are seen at the ports.

- Every edge with a temporally concealed macroblock on either side, its own inner edges included,
  is filtered with a boundary strength of at least 2. Where neither side is intra and no block is
  coded, A0 takes bS 1 or 0 from the reference indices and motion vectors, and A1 takes bS 2
  instead, so pixels written near such a macroblock differ between the revisions.
- ``STATUS`` bit 5 (``row_concealed``) is set as described under Status. A0 reads it as 0.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - working-store bank, several units in one cycle
     - fixed priority: filter, pixel writer, concealment, stream input; the others wait, and no result depends on the wait
   * - two ring writes to one staging register
     - the later write holds
   * - commit while a picture is being processed
     - the picture keeps its set; the commit applies from the next picture start
   * - ring read of ``STATUS`` in the cycle a transfer arrives
     - the read returns the old value, and the arriving bits, ``row_concealed`` of A1 among them, stay set for the next read
   * - status event in the core in the cycle that it captures a transfer
     - the event goes into the next transfer
   * - read and write of one top-boundary word in one cycle
     - cannot occur: each top-boundary store is single port, and its one port is given to the filter first and to concealment's boundary requests in the cycles that are left
   * - read of one working-store word while it is written
     - cannot occur: a slot is written by one unit at a time, and read only after that unit has finished with it

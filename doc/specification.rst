Error concealment and deblocking unit
=====================================

``conceal_deblock`` takes unfiltered macroblocks of an HD broadcast picture from the reconstruction
stage, conceals the macroblocks that were lost in transmission, runs the H.264 deblocking filter
over every edge of the picture, and writes the final picture to the frame store. It is one flat
block in IHP SG13G2 with twelve kit SRAMs, on a 121.5 MHz core clock (4.5 times the 27 MHz system
clock). A separate 50 MHz ring clock serves the control ring. The ports, the ring protocol and
register map, and the frame-store layout are given in the interface document (Interface). This
document gives the function, the units, the memories, clocks and resets, and the physical design.

Function
--------

A picture is ``WIDTH_MB`` x ``HEIGHT_MB`` macroblocks of 16 x 16 luma and 2 x 8 x 8 chroma pixels
(4:2:0). The block's output is a function of the input stream, the configuration and the
reference picture only. It does not depend on stream gaps, frame-store latency or arbitration.

Macroblock classes
~~~~~~~~~~~~~~~~~~

Every macroblock has one class.

.. list-table::
   :header-rows: 1

   * - class
     - code
     - when
   * - received
     - 0
     - ``lost`` is 0
   * - spatial
     - 1
     - ``lost`` is 1, and the picture has no reference, or the co-located macroblock of the previous picture was not received, or temporal concealment failed
   * - temporal
     - 2
     - ``lost`` is 1 otherwise

For the edge filter and for its neighbours each macroblock has effective side information. A
received macroblock has its stream fields, with QP limited to 51. A spatially concealed one is
intra, with zero vectors, reference index 0 and no coded block. A temporally concealed one is
inter, with the winner's vector (in quarter pixels) and reference index 0 in all sixteen blocks,
and no coded block. The QP of a concealed macroblock is that of its left neighbour, or, in column 0,
that of its top neighbour, or, at the top-left corner of the picture, ``DEFAULT_QP``.

In a picture whose size differs from the previous picture's, the class and the pixels of a
concealed macroblock are undefined, and so is every pixel that the filter derives from them.

Boundaries
~~~~~~~~~~

Both concealment modes use the same two boundaries of the lost macroblock at (x, y).

- The top boundary T is the bottom pixel row of macroblock (x, y - 1) after the whole row y - 1
  has been filtered, and before the top edge of row y is filtered. Luma has 16 pixels, Cb and Cr
  8 each.
- The left boundary L is the right pixel column of macroblock (x - 1, y) as it was received or
  concealed, before any filtering. Luma has 16 pixels, Cb and Cr 8 each.

A boundary exists when its neighbour lies inside the picture.

Spatial concealment
~~~~~~~~~~~~~~~~~~~

Each pixel at column i and row j of the lost block (16 x 16 for luma, 8 x 8 for each of Cb and Cr)
is interpolated from T[i] and L[j], weighted by the distance to each. With dl = i + 1, dt = j + 1
and s = dl + dt:

.. code-block:: text

   wt = (128 * dl + s) / (2 * s)                 integer division
   P  = (T[i] * wt + L[j] * (64 - wt) + 32) >> 6

With only T, P = T[i]. With only L, P = L[j]. With neither, P = 128.

Temporal concealment
~~~~~~~~~~~~~~~~~~~~

Candidate vectors are taken, in this order, from:

#. the left neighbour (x - 1, y), its block 3 (block row 0, block column 3);
#. the top neighbour (x, y - 1), its block 12 (block row 3, block column 0);
#. the top-right neighbour (x + 1, y - 1), its block 12;
#. the zero vector.

A neighbour offers a vector only if it lies inside the picture and is received and not intra, or
is temporally concealed. Each vector v (quarter pixels) is rounded to whole pixels as
vi = (v + 2) >> 2, with an arithmetic shift. A candidate whose rounded vector equals that of an
earlier candidate is dropped.

The reference R is the reference picture with coordinates clamped to the picture, so that edge
pixels are replicated: R(X, Y) = ref(min(max(X, 0), 16 W - 1), min(max(Y, 0), 16 H - 1)). For a
candidate with rounded vector (vx, vy), X0 = 16x + vx and Y0 = 16y + vy, and its cost is

.. code-block:: text

   cost = sum over i = 0..15 of |R(X0 + i, Y0) - T[i]|      (if T exists)
        + sum over j = 0..15 of |R(X0, Y0 + j) - L[j]|      (if L exists)

The winner is the candidate with the lowest cost, the earliest in the order above among equal costs.
A candidate fails if any beat of its reads returns an error. Its reads are the read of row Y0
(clamped) over columns X0 to X0 + 15 (clamped), and one read of the beat that holds column X0
(clamped) in each row Y0 + j (clamped). A failed candidate is not considered. If every candidate
fails, the macroblock is concealed spatially.

The winner is then copied: luma pixel (i, j) is R(X0 + i, Y0 + j). Chroma uses the vector
(vx >> 1, vy >> 1) in chroma pixels, arithmetic shifts, clamped to the chroma plane of 8 W x 8 H
pixels, for Cb and Cr alike. The copy reads 16 luma rows and 8 chroma rows. If any beat of those
reads returns an error, the macroblock is concealed spatially instead. The winner's vector, as
offered to the filter and to neighbours, is the candidate's vector before rounding (zero for the
zero vector).

Reads of a candidate that is then dropped, or withdrawn when the left neighbour's copy fails, may
be issued, and an error in them sets ``read_error``.

Deblocking filter
~~~~~~~~~~~~~~~~~

The filter is the H.264 deblocking filter (ITU-T H.264, section 8.7) for frame macroblocks in
4:2:0 with 4x4 transforms, one reference list, filter offsets of 0 and a chroma QP offset of 0.
Edges on the picture boundary are not filtered. The boundary strength of an edge between 4x4 luma
blocks p and q, using effective side information, is:

.. list-table::
   :header-rows: 1

   * - condition, first that holds
     - bS
   * - p or q intra, and the edge is a macroblock edge
     - 4
   * - p or q intra
     - 3
   * - p or q coded
     - 2
   * - reference indices differ, or a vector component differs by 4 quarter pixels or more
     - 1
   * - otherwise
     - 0

A chroma line k of a chroma edge takes the strength of luma line 2k of the matching luma edge, so
the two halves of a four-line chroma segment can take different strengths. The thresholds alpha
and beta and the clipping value tc0 come from the tables of H.264, section 8.7.2.2, indexed by
qPav = (qPp + qPq + 1) >> 1, where the chroma QPs are first mapped through the chroma QP table of
H.264, section 8.5.8 (table 8-15).

Pixels are filtered in the order of H.264: macroblocks in raster order, and within each, the
vertical edges from left to right and then the horizontal edges from top to bottom, for luma, Cb
and Cr. The output is the picture after every edge is filtered.

Status
~~~~~~

The ``concealed`` event occurs once for each concealed macroblock, ``read_error`` once for each
read beat with an error, ``write_error`` once for each write response with an error, and
``picture_done`` once a picture. The interface document gives how they reach the ring and the host.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``stream_input``
     - valid/ready sink, picture framing, beat counter; writes pixels, side words and the right column into a working-store slot
   * - ``loss_tracker``
     - slot allocation, per-macroblock class for this picture and the last (error maps), concealment order, filter jobs, picture done
   * - ``spatial_conceal``
     - interpolation from the boundaries, four pixels a cycle
   * - ``temporal_conceal``
     - candidate list, read requests with landing space in the fetch buffer, cost, winner copy
   * - ``work_store``
     - the four working-store banks and their fixed-priority arbiter
   * - ``filter_sequencer``
     - edge order, working-store and top-boundary addressing, release of finished macroblocks, top-boundary and bottom-row side stores
   * - ``edge_strength``
     - boundary strength, alpha, beta and tc0 for one segment a cycle
   * - ``edge_filter``
     - ``FILTER_LANES`` lanes of the luma and chroma filter
   * - ``pixel_writer``
     - write requests for released rows and for filtered top-boundary rows
   * - ``frame_store_port``
     - AXI4 master with register slices on all five channels, 32 outstanding reads
   * - ``ring_node``, ``ring_registers``
     - ring packets, register map, configuration and status crossings, host interrupt and status
   * - ``sram_1p_512x64``, ``sram_1p_512x32``, ``sram_2p_256x32``
     - kit SRAM wrappers with the read data registered at the macro's pins
   * - ``clock_gate``, ``reset_sync``, ``sync_bit``, ``sync_handshake``
     - kit clock gate, reset synchronizer, two-stage bit synchronizer, request and acknowledge handshake

Macroblock pipeline
~~~~~~~~~~~~~~~~~~~

A macroblock occupies one of eight working-store slots from its first beat until its final rows
have been written. It moves through reception, concealment (lost macroblocks only), filtering and
release. Filtering follows raster order. A macroblock is released when its right neighbour's left
edge has been filtered, or after its own edges in the last column. On release its top twelve luma
rows and six chroma rows are written to the frame store, and its bottom four luma rows, two chroma
rows and bottom-row side information go to the top-boundary and side-row stores, where the
macroblock below reads them. In the last macroblock row every row is written on release. The four
top-boundary rows of column x are written to the frame store after macroblock (x, y) has filtered
its top edge. A picture is done when its last macroblock is released and every write has had its
response.

Concealment of macroblock (x, y) starts once its first beat is in and macroblock (x, y - 1) is
released, which implies that the top-right neighbour is final as well. Its cost and decision wait
until macroblock (x - 1, y) is final. These conditions fix both boundaries, so the result never
depends on timing.

Reference fetches for temporal concealment are issued as soon as a candidate's vector is known.
The top, top-right and zero candidates are known when concealment may start. The left candidate is
known when the left neighbour's winner is chosen, so in a row of lost macroblocks the chain from
one winner to the next is the critical loop: the left neighbour's 16 luma winner rows and this
macroblock's 17 left-candidate reads go out together, both return, and the cost picks the winner.
Reads on this chain have priority over other reads. Every read's landing space in the fetch
buffer is reserved when the read is issued, so read data is never refused.

Working-store layout
~~~~~~~~~~~~~~~~~~~~

The working store is four two-port banks of 256 x 32 bits. Port A of each bank reads and port B
writes. A bank address is the slot number (bits 7:5) and a word offset (bits 4:0). Words are mapped
so that a 16-pixel row and a 4x4 block are each one access across the four banks.

.. list-table::
   :header-rows: 1

   * - content
     - bank
     - offset
   * - luma word c (pixels 4c to 4c + 3) of row r
     - (r + c) mod 4
     - r
   * - Cb word c (pixels 4c to 4c + 3) of row r
     - (r + c) mod 4
     - 16 + r
   * - Cr word c of row r
     - (r + c + 2) mod 4
     - 16 + r
   * - side word of luma block k
     - k mod 4
     - 24 + k / 4
   * - macroblock word
     - 0
     - 28
   * - right luma column, rows 4m to 4m + 3
     - m
     - 29
   * - right Cb column, rows 0 to 3 and 4 to 7
     - 0, 1
     - 30
   * - right Cr column, rows 0 to 3 and 4 to 7
     - 2, 3
     - 30

Pixel 4c of a word is in bits 7:0. A block side word holds ``mv_x`` (bits 13:0), ``mv_y`` (25:14),
``ref_idx`` (29:26) and ``coded`` (30) of the effective side information. The macroblock word holds
the class (bits 1:0), intra (bit 2) and QP (bits 8:3). Concealment rewrites the side words and the
macroblock word of a concealed macroblock before it is released to the filter. The right column
holds row 4m + t in bits 8t + 7 to 8t.

Throughput
~~~~~~~~~~

The target is one fully concealed and refiltered macroblock every 400 cycles, sustained. The
workload run of the testbench measures it. The run is two pictures of 24 x 4 macroblocks with
distinct vectors, the second with rows 1 and 3 lost. Every lost row thus lies beneath a received
row, so every candidate is fetched and matched and every edge is filtered. Read data returns 100
cycles after its address handshake, and each write response 2 cycles after its write. The figure is
the ``clk`` cycles from the acceptance of the first beat of the last wholly lost row to that of the
next picture's first beat, or to the rise of ``host_irq`` when none follows, divided by the row's
macroblocks and rounded up.

.. list-table:: cycles a macroblock, by stage (stage rows are estimates; the last row is measured)
   :header-rows: 1

   * - stage
     - 2 lanes
     - 3 lanes
     - 4 lanes
   * - reception (24 beats and 7 side and column writes)
     - 31
     - 31
     - 31
   * - chain (33 reads at 32 outstanding and 100 cycles latency, cost)
     - 260
     - 260
     - 260
   * - winner copy (24 rows)
     - 30
     - 30
     - 30
   * - filter (40 luma and 24 chroma block steps, fill and stalls)
     - 150
     - 110
     - 85
   * - write-out (24 rows)
     - 24
     - 24
     - 24
   * - workload run, measured (runs/lanes.rst)
     - 315
     - 315
     - 332

The chain is the critical loop, and the other stages overlap with it. The measured figure is the
same at 2 and 3 lanes and slightly worse at 4, where the filter holds the working store's write
ports in longer runs and winner copies wait.

``FILTER_LANES`` is the filter's lane count, from 2 to 4. It is set to the value whose
synthesized cell count is nearest 31,000 among those whose workload figure meets 400 cycles. Every
lane count meets 400 cycles, and 2 lanes gives the smallest count (52,866 logic cells against
58,729 at 4 lanes), so ``FILTER_LANES`` is 2.

Memories
--------

Every SRAM sits behind a wrapper that ties the BIST inputs inactive, ties ``A_DLY`` and ``B_DLY``
to 1, and registers the read data at the macro's pins, so a read has two cycles of latency. The kit
has no 512 x 48 macro, so the side-row store uses the 512 x 64 with the upper 16 bits masked off.

.. list-table::
   :header-rows: 1

   * - instance
     - kit macro
     - contents
   * - ``u_top_luma0``, ``u_top_luma1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - luma rows 12 and 13, and rows 14 and 15, of every macroblock column; word 4x + b holds 4-pixel column band b of both rows
   * - ``u_top_chroma``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - chroma rows 6 and 7, Cb and Cr
   * - ``u_side_row``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - bottom-row effective side information, word 4x + b for block 12 + b of column x
   * - ``u_error_map0``, ``u_error_map1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - the class of every macroblock, two bits each, this picture and the last; roles swap each picture
   * - ``u_work0`` to ``u_work3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - working store, eight slots of 512 bytes
   * - ``u_fetch0``, ``u_fetch1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - reference fetch buffer, landing space for candidate and winner reads

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - core
     - ``clk``
     - 8.23 ns
     - everything but the ring
   * - ring
     - ``ring_clk``
     - 20 ns, asynchronous to ``clk``
     - ``ring_node`` and the ring side of ``ring_registers``
   * - scan shift
     - ``clk`` and ``ring_clk``
     - 40 ns
     - mode ``shift``

The block has two modes, ``func`` and ``shift``. In ``shift`` both ``scan_en`` and ``test_mode`` are
1 and both clocks run at 40 ns. Clock gates are the kit's ``sg13g2_slgcp_1`` behind ``clock_gate``,
with the test enable on ``scan_en``.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted asynchronously
and released through a two-stage ``reset_sync`` in its own domain, which ``test_mode`` bypasses.
Each reset is also synchronized into the other domain, where it blocks that end of every crossing
synchronously. Every event and request path across the domains has two more stages than that
block, so the block always arrives first and a one-sided reset can neither fire a false event nor
tear a configuration word. Data registers held for a crossing have no reset. The interface document
gives what each reset alone does and the minimum length of 200 ns.

Clock gating
------------

Register groups that load in a small fraction of cycles are clocked through gates of their own. Every
group of at least 8 bits in a core unit that shares one load enable is clocked through a
``clock_gate`` instance (``u_gate_<group>``, or ``g_<group>[n].u_gate`` for the elements of an
array), and loads unconditionally on the gated clock, so it has no hold multiplexers. The gate's
enable is the group's whole load condition, synchronous clears included, and its test enable is
``scan_en``. The asynchronous resets stay on the flops.

These stay on the ungated tree as enable flops or plain flops:

- the ring domain, the reset synchronizers, every synchronizer and handshake register, and the data
  held for a crossing (``ring_node``, ``ring_registers``, ``core_status``)
- the port registers, whose enables come from the pins and whose clock arrival the port budgets hold
  near the mean
- the spare flops
- groups narrower than 8 bits, and registers that load in every cycle
- groups that load in more than half of the workload run's cycles, since a gate would save nothing
  there
- groups whose hold-multiplexer select path had less than 1 ns of setup slack in release 1.0

A gate's clock pin is reached one gated-subtree delay ahead of its registers, so its enable has the
period less that delay, the gate's setup time, the 0.25 ns uncertainty and the 5% late derate. For a
subtree of 0.8 ns that is about 6.6 ns, against about 7.5 ns for a hold-multiplexer select. The
select paths of release 1.0's final database with less than 1 ns of slack at the slow corner are
listed below. Each of those groups stays an enable flop.

.. list-table:: hold-multiplexer select paths under 1 ns, release 1.0 final database (run 6)
   :header-rows: 1

   * - register
     - bits
     - worst select slack (ns)
   * - ``u_frame_store_port.beat_data[0]``
     - 92
     - 0.646
   * - ``u_frame_store_port.beat_data[1]``
     - 37
     - 0.756
   * - ``u_frame_store_port.skid_addr``
     - 19
     - 0.830
   * - ``u_temporal_conceal.col_bytes``
     - 8
     - 0.564
   * - ``u_temporal_conceal.ctx_right_vec[0]``, ``ctx_right_vec[2]``
     - 28
     - 0.616
   * - ``u_temporal_conceal.ctx_top_vec[0]``, ``ctx_top_vec[2]``
     - 22
     - 0.609
   * - ``u_temporal_conceal.ctx_slot[2]``
     - 1
     - 0.857

The enable groups were counted by this rule on release 1.0's synthesized netlist, with the load
fraction of each group taken from the workload run (``scripts/enable_groups.py``). A group behind
release 1.0's one gate loads only while that gate is open. Of the 12,245 flops, 9,553 load under an
enable (9,356 ``$_DFFE_`` flops and 197 with a synchronous clear), in 314 groups. The rule gates
7,577 flops (61.9%) in 175 groups, which load on average in 3.7% of the run's cycles (4.5% in the
received picture, 2.8% in the concealed rows).

.. list-table:: release 1.0 enable flops by unit and rule (flops in groups)
   :header-rows: 1

   * - unit
     - gated by the rule
     - most cycles
     - select under 1 ns
     - port, crossing or ring
     - narrow
   * - ``stream_input``
     - 1,195
     -
     -
     -
     - 21
   * - ``loss_tracker``
     - 1,001
     -
     -
     -
     - 108
   * - ``spatial_conceal``
     - 810
     -
     -
     -
     - 21
   * - ``temporal_conceal``
     - 886
     - 325
     - 192
     -
     - 73
   * - ``filter_sequencer`` and ``edge_filter``
     - 2,115
     - 144
     -
     -
     - 33
   * - ``pixel_writer``
     - 1,570
     -
     -
     -
     - 25
   * - ``frame_store_port``
     -
     -
     - 29
     - 443
     - 1
   * - ``ring_registers``, ``ring_node``, ``core_status`` and synchronizers
     -
     -
     -
     - 513
     - 50

Release 1.1 has 169 gates with 7,431 flops (60.7%) behind them. The four request contexts of
temporal concealment (84 bits each) stay enable flops as one design, because two of them had select
paths under 1 ns. The status counters of ``core_status`` (32 bits) are copied into the status
crossing and stay on the ungated tree with it. A few low bits of the picture bases in
``pixel_writer`` (14 flops) hold while the rest of their group steps, so they keep an enable behind
their gate. The gate table below lists every gate, with the flops behind it and the fraction of the
workload run's cycles in which it is open (for a generate loop of gates, the largest of the loop).

.. include:: clock_gates.rst

Unit interfaces
---------------

The units meet at the interfaces below. All are on ``clk`` and active high, and every
``valid``/``ready`` pair transfers in a cycle where both are 1. Bank b of a four-bank bus is in bits
8b + 7 to 8b of an address bus and bits 32b + 31 to 32b of a data bus.

Picture parameters
~~~~~~~~~~~~~~~~~~

``ring_registers`` gives the configuration that the core last received completely. When
``stream_input`` accepts the first beat of a picture it pulses ``picture_take``, and ``loss_tracker``
captures the picture's parameters, which hold until the picture is done.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``cfg_width_mb[6:0]``, ``cfg_height_mb[6:0]``, ``cfg_stride[15:4]``, ``cfg_default_qp[5:0]``
     - ``ring_registers``
     - received configuration
   * - ``cfg_buf0_luma[31:4]``, ``cfg_buf0_chroma[31:4]``, ``cfg_buf1_luma[31:4]``, ``cfg_buf1_chroma[31:4]``
     - ``ring_registers``
     - received buffer bases
   * - ``picture_take``
     - ``stream_input``
     - first beat of a picture accepted
   * - ``pic_width_mb``, ``pic_height_mb``, ``pic_stride``, ``pic_default_qp``
     - ``loss_tracker``
     - this picture's geometry
   * - ``pic_cur_luma[31:4]``, ``pic_cur_chroma[31:4]``, ``pic_ref_luma[31:4]``, ``pic_ref_chroma[31:4]``, ``pic_ref_valid``
     - ``loss_tracker``
     - buffer written by this picture, its reference, and whether a reference exists

Working store
~~~~~~~~~~~~~

``work_store`` grants whole cycles, separately for the read ports and the write ports. The
filter's reads and writes are always granted. The other clients are served in the order pixel
writer, temporal concealment, spatial concealment, stream input, each in a cycle where no client
before it uses that port. Read data appears on ``ws_rd_data[127:0]`` exactly two cycles after a
granted read, for every client.

Temporal concealment, spatial concealment and stream input each have one request port:
``ws_X_req``, ``ws_X_write``, ``ws_X_en[3:0]``, ``ws_X_addr[31:0]``, ``ws_X_wdata[127:0]`` and the
grant ``ws_X_gnt``, with X ``t``, ``s`` and ``i``. Stream input only writes.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``ws_f_rd_en[3:0]``, ``ws_f_rd_addr[31:0]``
     - ``filter_sequencer``
     - filter read of the enabled banks
   * - ``ws_f_wr_en[3:0]``, ``ws_f_wr_addr[31:0]``, ``ws_f_wr_data[127:0]``
     - ``filter_sequencer``
     - filter write of the enabled banks
   * - ``ws_p_rd_req``, ``ws_p_rd_en[3:0]``, ``ws_p_rd_addr[31:0]``
     - ``pixel_writer``
     - pixel writer read request
   * - ``ws_p_rd_gnt``
     - ``work_store``
     - the request is taken this cycle (``ws_p_rd_req`` and no filter read)
   * - ``ws_rd_data[127:0]``
     - ``work_store``
     - read data of the read granted two cycles earlier

Filter jobs and release
~~~~~~~~~~~~~~~~~~~~~~~

``loss_tracker`` hands each macroblock to the filter, in raster order, once its slot holds its final
pixels, side words and macroblock word. ``filter_sequencer`` releases macroblocks in raster order.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``job_valid``, ``job_ready``, ``job_slot[2:0]``, ``job_left_slot[2:0]``, ``job_x[6:0]``, ``job_y[6:0]``
     - ``loss_tracker``
     - filter the macroblock at (x, y) in this slot; the left neighbour is in ``job_left_slot`` (not used in column 0)
   * - ``release_valid``, ``release_slot[2:0]``
     - ``filter_sequencer``
     - a macroblock is released: every row that goes to the frame store has been read out of its slot, and its bottom rows and bottom-row side information are in the top-boundary and side-row stores; the slot is free
   * - ``writer_idle``
     - ``pixel_writer``
     - no write is waiting in the pixel writer

Top boundary
~~~~~~~~~~~~

Concealment reads the top boundary and the top neighbours' side information from
``filter_sequencer``, which owns the top-boundary and side-row stores. A request for column x is
made only after macroblock (x, y - 1) has been released.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``tb_req_valid``, ``tb_req_ready``, ``tb_req_x[6:0]``
     - ``loss_tracker``
     - read column x
   * - ``tb_rsp_valid``
     - ``filter_sequencer``
     - one-cycle pulse with the response
   * - ``tb_rsp_luma[127:0]``
     - ``filter_sequencer``
     - luma row 15 of column x, pixel 0 in bits 7:0
   * - ``tb_rsp_chroma[127:0]``
     - ``filter_sequencer``
     - chroma row 7 of column x, interleaved as in the stream
   * - ``tb_rsp_side_top[39:0]``, ``tb_rsp_side_right[39:0]``
     - ``filter_sequencer``
     - side entries of block 12 of columns x and x + 1 (the second is undefined in the last column)

A side entry holds the block side word in bits 30:0, the class in bits 32:31, intra in bit 33 and
QP in bits 39:34.

A macroblock's side entries are written to the side-row store when its own filtering starts, after
its top neighbour's entries have been read, so the entry of column x + 1 is current once
macroblock (x, y - 1) is released.

Write-out
~~~~~~~~~

``filter_sequencer`` hands rows to ``pixel_writer`` in two ways. The filtered top-boundary block of
each band of a macroblock's top edge (rows 12 to 15 of the macroblock above, or chroma rows 6 and 7
in block rows 2 and 3) is passed when it leaves the filter, and ``pixel_writer`` stages the six
rows until all eight blocks are in. A release names the slot, and ``pixel_writer`` reads the rows
that go to the frame store from it. A job with y > 0 is taken only while the staging is empty.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``pw_top_valid``, ``pw_top_chroma``, ``pw_top_part[1:0]``, ``pw_top_block[127:0]``
     - ``filter_sequencer``
     - a filtered top-boundary block: luma band, or Cb (parts 0, 1) and Cr (parts 2, 3) band; block row i in bits 32i + 31 to 32i
   * - ``pw_top_x[6:0]``, ``pw_top_y[6:0]``
     - ``filter_sequencer``
     - the macroblock whose top edge is filtered; the rows belong to (x, y - 1)
   * - ``pw_top_free``
     - ``pixel_writer``
     - no top-boundary row is staged
   * - ``pw_release_valid``, ``pw_release_ready``, ``pw_release_slot[2:0]``, ``pw_release_x[6:0]``, ``pw_release_y[6:0]``, ``pw_release_all``
     - ``filter_sequencer``
     - write out the released macroblock (x, y): luma rows 0 to 11 and chroma rows 0 to 5, or every row with ``pw_release_all`` (last macroblock row)
   * - ``pw_release_done``, ``pw_release_done_slot[2:0]``
     - ``pixel_writer``
     - every row of the slot has been read; ``filter_sequencer`` gives this pulse as ``release_valid``

Concealment requests
~~~~~~~~~~~~~~~~~~~~

``loss_tracker`` decides each lost macroblock's mode and sends it to one of the two concealment
units. Temporal requests go out in raster order as soon as the macroblock's first beat is in and
its top boundary has been read, so that the top, top-right and zero candidates are fetched early.
Temporal concealment may issue the left candidate's reads as soon as the left neighbour's winner is
chosen, but its cost and decision wait for ``tp_left_valid``, which ``loss_tracker`` gives once the
left neighbour is final (received, or concealed by either unit). The left boundary L is then read
from the left slot's right-column words. A temporal request that fails is answered with
``tp_done_failed``, and ``loss_tracker`` then sends the macroblock for spatial concealment.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``sp_req_valid``, ``sp_req_ready``, ``sp_req_slot[2:0]``, ``sp_req_left_slot[2:0]``, ``sp_req_has_left``, ``sp_req_has_top``, ``sp_req_qp[5:0]``
     - ``loss_tracker``
     - conceal this slot spatially
   * - ``sp_req_top_luma[127:0]``, ``sp_req_top_chroma[127:0]``
     - ``loss_tracker``
     - T, as read from the top-boundary store
   * - ``sp_done_valid``, ``sp_done_slot[2:0]``
     - ``spatial_conceal``
     - the slot holds its final pixels, side words (zero), macroblock word and right column
   * - ``tp_req_valid``, ``tp_req_ready``, ``tp_req_slot[2:0]``, ``tp_req_x[6:0]``, ``tp_req_y[6:0]``, ``tp_req_qp[5:0]``
     - ``loss_tracker``
     - conceal this slot temporally
   * - ``tp_req_has_top``, ``tp_req_top_luma[127:0]``
     - ``loss_tracker``
     - T
   * - ``tp_req_top_offer``, ``tp_req_top_vec[25:0]``, ``tp_req_right_offer``, ``tp_req_right_vec[25:0]``
     - ``loss_tracker``
     - vectors offered by the top and top-right neighbours, ``mv_y`` in bits 25:14 and ``mv_x`` in bits 13:0
   * - ``tp_req_has_left``, ``tp_req_left_slot[2:0]``, ``tp_req_left_prev``
     - ``loss_tracker``
     - the left neighbour exists, its slot, and whether it is the previous temporal request
   * - ``tp_left_valid``, ``tp_left_offer``, ``tp_left_vec[25:0]``
     - ``loss_tracker``
     - one pulse for each request with a left neighbour, in request order and not before the request is accepted: the left neighbour is final and offers this vector
   * - ``tp_done_valid``, ``tp_done_slot[2:0]``, ``tp_done_failed``, ``tp_done_vec[25:0]``
     - ``temporal_conceal``
     - in request order: the slot is final with this winner vector, or the macroblock must be concealed spatially

Frame-store requests
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``rd_req_valid``, ``rd_req_ready``, ``rd_req_addr[31:4]``, ``rd_req_two``
     - ``temporal_conceal``
     - a read of one beat, or two with ``rd_req_two``; ``rd_req_ready`` is 0 while 32 reads are outstanding
   * - ``rd_data_valid``, ``rd_data_ready``, ``rd_data[127:0]``, ``rd_data_error``, ``rd_data_last``
     - ``frame_store_port``
     - read data beats in order; ``rd_data_error`` is ``fs_rresp[1]``
   * - ``wr_req_valid``, ``wr_req_ready``, ``wr_req_addr[31:4]``, ``wr_req_data[127:0]``
     - ``pixel_writer``
     - a one-beat write
   * - ``writes_idle``
     - ``frame_store_port``
     - no write is buffered or waiting for its response

Events
~~~~~~

One-cycle pulses into ``ring_registers``: ``ev_picture_done`` and ``ev_stream_error`` from
``stream_input`` and ``loss_tracker``, ``ev_concealed`` from ``loss_tracker`` and ``ev_read_error`` from
``temporal_conceal``. ``frame_store_port`` gives ``ev_write_error``. ``ring_registers`` drives the host
outputs from these events and ``picture_take``.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``sram_1p_512x64``, ``sram_1p_512x32``
     - ``clk``, ``enable``, ``write``, ``address``, ``write_data``, ``write_mask``, ``read_data``; read data two cycles after the access, held until the next read
   * - ``sram_2p_256x32``
     - ``clk``, ``read_enable``, ``read_address``, ``read_data``, ``write_enable``, ``write_address``, ``write_data``; read data two cycles after the access
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``reset_sync``
     - ``clk``, ``rst_n``, ``test_mode``, ``rst_n_out``
   * - ``sync_bit``
     - ``clk``, ``rst_n``, ``d``, ``q``; parameter ``STAGES`` (default 2)
   * - ``sync_handshake``
     - ``src_clk``, ``src_rst_n``, ``src_enable``, ``src_send``, ``src_start``, ``src_busy``, ``dst_clk``, ``dst_rst_n``, ``dst_enable``, ``dst_take``. A four-phase request and acknowledge with four synchronizer stages each way. ``src_start`` pulses when a transfer starts, which needs ``src_send`` and ``src_enable``, and the sender loads its held data in that cycle. ``dst_take`` pulses once when the receiver captures it. ``src_enable`` and ``dst_enable`` are 1 while the other side is out of reset, as seen through a ``sync_bit``.

The macro inside each SRAM wrapper is instance ``u_macro``.

RTL freeze
----------

Release 1.0's RTL was frozen at commit efc5f0e. Release 1.1's RTL, with its clock gates, is frozen
at commit 4857afc, the last commit that changed ``rtl/``, after placed timing with the gates in
(worst gate enable slack 1.38 ns with ideal clocks, against a gated-subtree delay of about 0.8 ns). From there an RTL change
needs a reason from a report, a review or a failing test, and its commit message gives it.
Synthesis was changed after freeze, not the RTL: every register is kept as one flop under its RTL
name, with no state recoding, ROM folding, memory widening or merging of equal flops, so that the
final netlist can be proved register by register against the RTL. This added 650 logic cells
(55,751) and 302 flops. The
synthesized area at freeze and the outline that it gives are in the outline table below.

The layout is frozen as well, at release 1.2's flow: ``make`` builds the A0 database of build 4
from ``rtl/``. Later changes to A0 are ECOs on that database, each an RTL and test patch in
``eco/`` that make applies to a copy, and a script that rewires spare cells. The stream-input
change (``eco/a0_eco.patch``) keeps ``picture_last_mb`` at a picture done and loads no vector record
for a lost macroblock (interface, Picture framing and Side information). ``eco/a0_eco.tcl`` makes it
from three spare cells: an ``sg13g2_mux2_1`` ahead of the D pin of ``picture_last_mb`` that selects
its own output while ``picture_done`` is high, and an ``sg13g2_inv_1`` and an ``sg13g2_nor2_1``
behind the beat-3 decode that feeds the enables of the eight vector record clock gates, which
qualify it with ``lost``. The ECO also routes again the nets of seven inputs that the kit's
antenna deck, with a driver counted only from the metal that joins the gate, finds over the ratio
of 200 on the frozen layout: two address and two data inputs of the work-store SRAMs and three
standard-cell inputs, which ``eco/a0_eco.tcl`` names. The worst, address inputs of ``u_work0``,
ran about 150 um on Metal3 into the SRAM and reached their drivers only through Metal4, for ratios
of 254.8 and 241.5. Each of these nets is routed with Metal2 and Metal3 closed to the global
router, so that its runs lie on Metal4 and Metal5 and a via stack reaches each pin. No cell is
added, moved or resized, so the placement and the clock tree are those of the frozen database,
and revision A1 takes its spare cells from what the ECO leaves.

Floorplan
---------

The block is an L. The northeast quarter of its bounding box belongs to the frame-store DRAM
controller, so the die and the core are six-corner polygons, and OpenROAD builds the rows inside the
core polygon only. The outline is fixed in the flow settings, because chip integration plans around
it. It was derived once from the synthesis of the frozen RTL, with the buffers that synthesis inserts
removed, at a utilization of 52% over the L:

.. code-block:: text

   core area (L)  = (cells + macros) / 0.52 = (1.139 + 1.337) mm2 / 0.52 = 4.76 mm2
   core height    = 4.76 mm2 / (0.75 x 2440 um) = 2603 um
   die            = 2460 x 2623.32 um (core height plus 2 x 10 um, rounded up to 7.56 um)
   notch corner   = (1230.00, 1311.66) um

The core is the die less 10 um on every side, snapped to the site grid (0.48 x 3.78 um). The
width is set by the macro rows. A full-width row holds two 702.8 um working-store macros and a
784.5 um macro (2190 um) with their gaps, and a half-width row holds one 784.5 um macro. The
height gives at least 100 um to each of the channels named below, and the rows never set it. The
floorplan stops when a new synthesis fills more than 55% of the L, and ``scripts/check_floorplan.py``
fails when the die or the notch corner differs from the settings.

.. list-table:: outline
   :header-rows: 1

   * - figure
     - value
   * - die bounding box
     - 2460.00 x 2623.32 um (6.453 mm2)
   * - die area (L)
     - 4.840 mm2, six corners
   * - core bounding box
     - (10.08, 11.34) to (2449.92, 2611.98) um
   * - core area (L)
     - 4.739 mm2
   * - standard cells, synthesized (buffers removed)
     - 1.139 mm2, 55,751 logic cells
   * - macros
     - 1.337 mm2
   * - utilization over the L at the floorplan
     - 52.3%

The first synthesis of the RTL gave 1.081 mm2 of cells and a die of 2460 x 2562.84 um. The timing
changes before freeze and the synthesis that keeps register names added 0.058 mm2, which gave the
fixed height of 2623.32 um.

Macro rows
~~~~~~~~~~

Every SRAM blocks Metal1 to Metal4 and has its signal pins on one long edge, at the bottom of its
LEF outline. Orientation R0 puts the pins south and MX puts them north. No macro is rotated. A macro
either stands alone against an outer edge of the core with its pins facing inward, or back to back
with another macro, 3.78 um apart. The floorplan script finds the twelve macros by master, takes
each instance name from its wrapper, and places the rows below. Every position is snapped to the
site grid, which lies on the 5 nm manufacturing grid. Each row starts at the west edge of its span
and ends at the east edge, and the width left over is shared between its gaps in proportion to their
planned sizes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - row
     - height
     - macros from west to east, orientation
   * - S0
     - core bottom
     - ``u_side_row`` MX, pin gap, ``u_work0`` MX, gap, ``u_work1`` MX
   * - S1 lower
     - S0 top plus channel A
     - ``u_error_map0`` R0, wide gap, ``u_work2`` R0, write gap, ``u_work3`` R0
   * - S1 upper
     - back to back on S1 lower
     - ``u_error_map1`` MX, ``u_fetch0`` MX, ``u_fetch1`` MX, each above its partner
   * - N1
     - channel C below N0
     - ``u_top_chroma`` R0 with ``u_top_luma1`` MX above it, at the west edge
   * - N0
     - core top, northwest arm
     - ``u_top_luma0`` R0, at the west edge

Channel A lies between S0 and S1 and holds the stream input, loss tracker, edge strength, filter
lanes, sequencer and pixel writer, which face the four working-store banks from both sides.
Channel B lies above S1 and turns the notch corner into channel D, below N1. They hold temporal and
spatial concealment, the frame-store port and the status logic. Channel C lies between N1 and N0.
The height that the south band leaves after S0 and S1 is split equally between channels A and B,
and the height of the northwest arm after N0 and N1 is split equally between C and D.

.. list-table:: channels
   :header-rows: 1

   * - channel
     - depth
   * - A
     - 356.3 um
   * - B (above the error maps)
     - 356.3 um
   * - C
     - 366.3 um
   * - D (above the notch line)
     - 363.0 um

Gaps
~~~~

Metal5 runs horizontally and Metal4 is blocked over a macro, so only Metal2 and Metal4 cross a
macro row, on vertical tracks at 0.48 um pitch, or 4.17 tracks a micrometre. Each gap is planned at
half of its tracks or less.

.. list-table::
   :header-rows: 1

   * - gap
     - planned
     - placed
     - tracks
     - nets
     - use
   * - S0, pin gap
     - 120 um
     - 149.6 um
     - 623
     - 47 south pins
     - 8%
   * - S0, between ``u_work0`` and ``u_work1``
     - 80 um
     - 99.7 um
     - 415
     - none across
     - 0%
   * - S1, wide gap
     - 440 um
     - 484.8 um
     - 2020
     - about 420 top-row, 270 concealment and 60 error-map nets
     - 37%
   * - S1, write gap
     - 120 um
     - 132.4 um
     - 551
     - about 200 write-channel nets
     - 36%

The pins of every macro are kept free by a 10 um halo, in which the rows are cut.

Pins
~~~~

Every pin is 0.2 um wide and 0.8 um deep, on a routing track, at twice the track pitch (0.96 um on
Metal2 along horizontal edges and 0.84 um on Metal3 along vertical edges).

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - ports
     - edge
     - place
   * - ``rec_*`` (194)
     - west, Metal3
     - centred on channel A, 292.2 to 454.3 um
   * - ``fs_ar*``, ``fs_r*`` (168)
     - horizontal inner edge of the notch, Metal2
     - centred above the fetch buffers, x from 1600.8 to 1761.1 um
   * - ``fs_aw*``, ``fs_w*``, ``fs_b*`` (168)
     - vertical inner edge of the notch, Metal3
     - lower part, y from 1301.8 to 1442.1 um
   * - ``clk``
     - south, Metal2
     - middle of the S0 pin gap
   * - ``scan_*``, ``test_mode``, ``rst_n``
     - south, Metal2
     - S0 pin gap, west of ``clk``
   * - ``ring_*``, ``host_*``
     - south, Metal2
     - S0 pin gap, east of ``clk``

The read channels thus sit next to the fetch buffers that they fill, and the write channels next to
the pixel writer's path through the S1 write gap, so the 128-bit port turns the inner corner in two
halves. Signals route on Metal2 to Metal5.

Power grid
----------

``VDD`` and ``VSS`` are the block's only supplies. Their pins are the vertical TopMetal1 stripes,
which chip integration joins from TopMetal2. TopMetal2 carries nothing of the block.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - Metal1
     - rails along every row
     - 0.44 um
     - 3.78 um
   * - TopMetal1
     - vertical stripes, VDD and VSS alternating, the block's supply pins
     - 4.0 um
     - 80 um for each net
   * - Metal5
     - horizontal stripes over each SRAM
     - 2.2 um
     - 20 um for each net

The rails are fed from TopMetal1 by via stacks. Metal5 runs parallel to the rails, so it carries no
stripes over the standard cells. Over each SRAM the Metal5 stripes cross the macro's Metal4 supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and are joined to them and to the TopMetal1 stripes
above. ``VDD!`` reaches only the 38.8 um band at the pin edge of the 512-word macros (47.0 um of the
two-port macros). At a 20 um pitch two VDD stripes fall in that band in both orientations, which
the placed database confirms for every row. ``VDD!`` and ``VDDARRAY!`` are both tied to ``VDD``, and ``VSS!`` to
``VSS``. The static drop must stay within 2.5% of the supply on each net, with the grid fed from its
TopMetal1 pins.

Clock structure
---------------

``clk`` enters in the middle of the S0 pin gap, the free edge nearest the centroid of the L, and
``ring_clk`` beside it. Clock nets are routed on Metal4 and Metal5, whose resistance is a quarter of
that of Metal2. The tree's wires above the leaves are estimated at 1.77 ohm/um and 0.171 fF/um at the
slow corner (0.120 fF/um fast), the figures that the routed clock of the tree trial extracted with
its vias (runs/clock_growth.rst). The kit's Liberty limits every pin to a
fanout of 8, so the register tree is built with clusters of at most eight sinks. The twelve SRAMs are
clocked from a branch of their own, 0.9 to 1.1 ns ahead of the mean register arrival at the slow
corner and at least 0.3 ns ahead at the fast corner. The slow-corner access time of the 512-word
macros is 6.4 to 6.6 ns, so a read register clocked normally would keep under 1 ns of slack, and
the SRAM inputs need up to 1.05 ns of hold. The advance is taken from the input setup paths, which
on release 1.1's run 4 keep only 0.28 to 1.90 ns at the fetch buffers and the working store (3.3 to
5.5 ns at the error maps and the row stores), so the read enable of ``u_fetch1`` bounds the window
from above (SRAM paths, below). The ring domain has a
tree of its own, rooted at ``ring_clk``. Clock gates are ``sg13g2_slgcp_1`` cells behind
``clock_gate``, with the test enable on ``scan_en``, and are kept as the RTL instantiates them.

.. list-table:: clock budget, on the final database
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - ``clk`` insertion (mean register arrival)
     - 3.50 ns or less
     - 1.60 ns or less
   * - ``clk`` register skew
     - 0.60 ns or less
     - 0.30 ns or less
   * - ``ring_clk`` insertion and register skew
     - 1.50 ns, 0.40 ns
     - 0.70 ns, 0.20 ns
   * - SRAM clock advance on the mean register arrival
     - 0.9 to 1.1 ns
     - 0.3 ns or more

With 5% of on-chip variation on each side, every nanosecond of insertion that two registers do not
share costs about 0.1 ns of their path, so the insertion limit keeps that cost under 0.35 ns for
registers that share only the root. The skew limit is what the setup paths of the filter lanes and
concealment units can give up at the slow corner after the 0.25 ns of uncertainty.
``scripts/clock_report.tcl`` fails when any figure is outside its budget.

The tree is built by ``flow/cts.tcl`` with clusters of at most eight sinks within 60 um and a
buffer every 200 um, ``sg13g2_buf_16`` at the root and ``sg13g2_buf_8`` elsewhere, and then mended
in the steps below before timing repair. The tree builder balances the register tree against the
clock gates on its macro tree with a chain of ``sg13g2_buf_16`` stages on the register trunk (0.65
to 1.43 ns in release 1.1's run 1), which goes first, since the gates move onto the register tree.
It also leaves clock gates and its own buffers unlegalized, some between stacked macros, so every
clock cell inside a macro's halo or the notch first moves beside it, on the side of the cells that
it drives and is driven by, and the tree is legalized before any arrival is measured.

1. The tree builder estimates every wire as straight. A tree net whose load lies beyond a macro row,
   where both L-shaped routes between driver and load cross a macro, is routed round the row through
   a gap and arrived up to 1 ns late after global routing. Each such load moves to a buffer of the
   same tree on its own side of the row whose output arrives within 80 ps of its old driver's.
   Buffers left without loads are removed.
2. A subtree of 8 registers or more whose latest register is still ahead of the mean, and whose mean
   is more than 120 ps ahead, gets one more ``sg13g2_buf_4`` stage at its top. This is repeated on
   the new arrivals. The tree builder leaves the northwest arm about 0.3 ns ahead of the rest.
3. The tree builder clocks every clock gate from the short tree that it builds for macros, about
   2 ns ahead of the registers, and builds a tree of its own below each gate. All gates move at once,
   before any subtree is balanced, to the register-tree buffer that arrives one gated-subtree delay
   ahead of the mean of the ungated registers, within 80 ps, nearest first and under the fanout
   limit, and the macro tree is removed. Every gate drives its registers through an ``sg13g2_buf_4``
   at least, since the gate has drive strength 1. A gated net with more than eight loads is split,
   and a gated leaf that spreads its registers over 300 um or more gets a buffer for each 200 um
   square. A gate with a load more than 50 um away drives its net through an ``sg13g2_buf_16``
   beside it: the gate's delay grows by 4.2 ps for each femtofarad of load, and on the tree trial
   the four ``g_hold`` gates, 410 um from their first buffer, landed their 512 registers 0.37 to
   0.46 ns later on the routed clock than on the estimate. Every gated subtree that lands more than 0.1 ns from the register mean then moves to a
   better tap within 600 um, or takes ``sg13g2_buf_2`` stages in front of its gate (one for each
   0.1 ns, four at most), in rounds after this step, after steps 2 and 4, and after legalization.
4. The tree builder also hangs some branches on a parent far across the die. In run 4 a level-3
   buffer in the east was driven over 1.35 mm of wire from the west arm, and its 461 registers
   arrived up to 0.47 ns after the mean. The top of a subtree of 64 registers or more, all after the
   mean and with their mean more than 120 ps after it, moves to a tree buffer within 400 um, with no
   macro in the way, whose output arrives that much earlier than the subtree's input. Where there is
   none, the buffer that drives the subtree takes ``sg13g2_buf_16``.
5. The SRAM clock pins are kept off the tree while it is built. Each macro then gets a buffer beside
   a tap of the register tree that is no later than the arrival that gives the advance above, near
   the macro and with no macro in the way, and a second buffer 4 um outside the macro's halo, in line
   with its clock pins. The first drives the wire to the second, which drives only the clock pins.
   With one buffer at the tap, run 4 drove up to 1.4 mm of wire straight into the pins, at a slew of
   1.87 ns against the macro's limit of 0.595 ns. Near the macros the tree's levels lie 0.3 to 1 ns
   from the arrival that gives the advance, so a chain of ``sg13g2_buf_2`` delay stages in front of
   the first buffer makes up the difference, one stage at a time on the measured advance. The tap
   is chosen with the branch's wire counted as a register's, and a branch that is still late with
   the largest buffer at its tap loses a delay stage or moves to an earlier tap.
6. A branch that is then more than 80 ps from 1.0 ns changes the size of the buffer at its tap, one
   step from ``sg13g2_buf_4`` to ``sg13g2_buf_16`` at a time. A step moves the branch by up to
   0.19 ns, so a branch still outside 80 ps takes the pair of sizes, at the tap and at the macro
   (``sg13g2_buf_1`` to ``sg13g2_buf_16``), that brings it nearest 1.0 ns with at least 0.33 ns at
   the fast corner and no macro clock pin over 0.13 ns at the slow corner. Sign-off holds macro
   clock pins to 150 ps at the typical corner as it does registers.
7. A clock net whose register pins see more than 150 ps of slew at the slow corner gets an
   ``sg13g2_buf_16`` driver, and a register more than 0.2 ns from the mean moves to the buffer of its
   own tree (the ungated tree or its gate's subtree) within 150 um that brings it nearest the mean,
   one register to a buffer in each of three rounds before the last legalization and two after. A
   buffer whose register pins are over 0.13 ns takes no register, and a move that takes the new net's
   pins over 0.13 ns is undone on the next estimate. A reach of 300 um left leaf nets of 400 to
   700 um and 438 register clock pins over 0.150 ns on release 1.1's run 3. A register still more
   than 0.2 ns ahead of the mean after the last retap gets an ``sg13g2_buf_4`` of its own group (at
   most eight pins of one net within 40 um), in up to three rounds.
8. After timing repair and the last SRAM balance, the register retaps and the delay of early
   registers run once more, since the hold buffers and legalization move registers off the mean
   again. The last clock edit of the stage then gives every group of register clock pins over
   0.13 ns at the slow corner (at most eight pins of one net within 40 um) an ``sg13g2_buf_8`` of
   its own at the group's middle, legalizes and times again, for up to three rounds. A pin that is
   still slow behind such a buffer takes ``sg13g2_buf_16`` for it rather than a second buffer in
   series. SRAM clock pins keep their branches. The database that the stage writes has no
   register clock pin over 0.13 ns on its own estimate, so that routing leaves them under sign-off's
   150 ps without the clock-pin buffers of the routed ECO, which made the latest registers of
   release 1.1 (126 buffers on run 4, their registers 0.57 ns later on average). A slew buffer that is
   already ``sg13g2_buf_16`` and still has a slow pin goes back to the middle of its registers, since
   legalization can take it away from them.
9. The tree is then timed on its own global route. On release 1.2's build 1 it met the budget on
   the placement estimate (0.484 and 0.274 ns of skew) and missed it routed (0.907 and 0.376 ns,
   two SRAM branches out of the window): five upper clock nets were routed round the macro rows at
   1.5 to 2.4 times their estimated length, and the global route that the stage makes for its
   clock nets already had those lengths (1,138 um against 1,126 um routed for
   ``clknet_4_3_0_clk_regs``). Timed on those routes, the same tree gave 0.682 and 0.266 ns, and
   each register's move from the placement estimate to the global route correlated at 0.67 with
   its move to the final database. So the clock nets are routed globally, alone, and steps 4, 2, 3,
   7, 6 and 8 run again on that estimate, in that order, each edit routed incrementally before the
   next measurement. While the clock nets are routed, legalization moves only the tree's buffers and
   holds every cell with a signal pin in place, since the router follows moved cells and knows only
   the clock nets. The clock nets' routes are what the stage writes for global routing, and
   ``scripts/clock_report.tcl`` judges the tree stage on them.

.. list-table:: clock tree of run 3, after the tree (placement parasitics) and on the detailed route
   :header-rows: 1

   * - figure
     - after the tree, slow
     - after the tree, fast
     - routed, slow
     - routed, fast
   * - ``clk`` mean register arrival
     - 2.902 ns
     - 1.308 ns
     - 3.777 ns
     - 1.512 ns
   * - ``clk`` register skew
     - 0.426 ns
     - 0.221 ns
     - 0.879 ns
     - 0.304 ns
   * - SRAM clock advance
     - 0.949 to 1.084 ns
     - 0.336 to 0.494 ns
     - 0.762 to 1.385 ns
     - 0.244 to 0.544 ns

``scripts/clock_report.tcl`` gives these figures and fails when a clock net has more than eight
loads or an SRAM clock pin is outside its window.

SRAM paths
~~~~~~~~~~

Moving an SRAM's branch earlier by a time d takes d from the setup slack of the paths that end at
the macro's inputs and from the hold slack of its read paths, and gives d to the setup slack of the
read paths and the hold slack at the inputs. The worst path of each kind therefore bounds the
macro's advance. The window below keeps every setup path at 0.15 ns and every hold path at 0.05 ns,
beyond the uncertainty of the constraints. The inputs are the address, data, enables and masks of
both ports, and the read paths run from ``A_DOUT`` to the wrapper's read register.
``make sram-paths`` (``flow/sram_paths.tcl``) reports these paths on a routed stage, as the clock
report times it.

.. list-table:: SRAM paths on release 1.1's run 4 final database, slow / fast corner (ns)
   :header-rows: 1
   :widths: 14 11 12 12 12 12 13 14

   * - macro
     - advance
     - input setup
     - read setup
     - input hold
     - read hold
     - window, slow
     - lower bound, fast
   * - ``u_side_row``
     - 0.912 / 0.355
     - +4.830 / +6.806
     - +1.809 / +5.719
     - +0.384 / +0.114
     - +4.836 / +1.726
     - 0.578 to 5.592
     - 0.291
   * - ``u_top_chroma``
     - 1.015 / 0.425
     - +4.850 / +6.742
     - +1.478 / +5.582
     - +0.607 / +0.185
     - +5.006 / +1.787
     - 0.458 to 5.715
     - 0.290
   * - ``u_top_luma0``
     - 0.684 / 0.222
     - +4.224 / +6.666
     - +1.248 / +5.421
     - +0.327 / +0.051
     - +5.274 / +1.928
     - 0.407 to 4.759
     - 0.221
   * - ``u_top_luma1``
     - 0.566 / 0.150
     - +5.464 / +7.065
     - +1.155 / +5.353
     - +0.475 / +0.062
     - +5.356 / +1.994
     - 0.142 to 5.872
     - 0.138
   * - ``u_error_map0``
     - 0.850 / 0.320
     - +3.259 / +6.251
     - +1.914 / +5.742
     - +0.391 / +0.056
     - +4.858 / +1.764
     - 0.509 to 3.959
     - 0.313
   * - ``u_error_map1``
     - 1.026 / 0.424
     - +3.524 / +6.332
     - +1.579 / +5.626
     - +0.376 / +0.101
     - +5.100 / +1.830
     - 0.700 to 4.400
     - 0.374
   * - ``u_fetch0``
     - 1.069 / 0.416
     - +0.564 / +5.237
     - +2.255 / +5.920
     - +0.427 / +0.141
     - +3.780 / +1.285
     - 0.691 to 1.482
     - 0.325
   * - ``u_fetch1``
     - 1.030 / 0.409
     - +0.275 / +5.208
     - +1.771 / +5.712
     - +0.426 / +0.112
     - +3.688 / +1.251
     - 0.654 to 1.154
     - 0.348
   * - ``u_work0``
     - 0.926 / 0.366
     - +1.346 / +5.493
     - +2.791 / +6.109
     - +0.590 / +0.242
     - +3.536 / +1.176
     - 0.385 to 2.121
     - 0.174
   * - ``u_work1``
     - 0.997 / 0.376
     - +1.462 / +5.467
     - +2.155 / +5.855
     - +0.743 / +0.262
     - +3.729 / +1.284
     - 0.304 to 2.309
     - 0.164
   * - ``u_work2``
     - 0.999 / 0.380
     - +1.340 / +5.497
     - +2.115 / +5.791
     - +0.585 / +0.185
     - +3.139 / +1.127
     - 0.464 to 2.190
     - 0.245
   * - ``u_work3``
     - 0.781 / 0.330
     - +1.180 / +5.448
     - +2.238 / +5.914
     - +0.792 / +0.275
     - +3.752 / +1.284
     - 0.040 to 1.812
     - 0.104

The advance is that of port A's clock pin, and port B's pin lies within 1 ps of it. Each slack is
the worst over both ports, and bounds from port B's paths are moved onto port A's pin by the
difference between the two.

The window of 0.9 to 1.1 ns at the slow corner holds for every macro. Its top comes nearest at
``u_fetch1``, whose read enable (``A_MEN``) keeps the 0.15 ns margin up to 1.154 ns, and at
``u_fetch0`` (1.482 ns). The lower ends are all set by hold at the inputs and lie at 0.70 ns or
below. The read paths set no bound at either corner: at the slow corner they would keep 0.46 ns or
more with no advance, and the hold slack of the read paths allows 1.45 ns or more at the fast corner.

At the fast corner, the inputs of the error maps and fetch buffers keep hold with 0.05 ns of margin
only from 0.313 to 0.374 ns of advance on run 4, with the hold buffers that its repair put there. At
0.30 ns ``u_error_map1`` would miss hold by about 0.02 ns, which the flow's hold repair mends at
those inputs, whose setup slack is 0.28 ns or more at the fetch buffers and 3.3 ns or more at the
error maps. The paths therefore leave every macro the window of 0.9 to 1.1 ns at the slow corner
and 0.3 ns or more at the fast one, and no macro takes a window of its own.

Run 4's final database misses the slow window at ``u_top_luma0``, ``u_top_luma1``,
``u_error_map0`` and ``u_work3`` (0.566 to 0.850 ns) and the fast bound at the two luma row stores,
although every path of these macros keeps its margin. After the tree stage every branch was within
0.907 to 1.052 ns on the placement estimate. The first routed ECO round then gave each macro's
clock buffer the size with the best slack at its pins, and took all twelve to ``sg13g2_buf_16``,
judged on the wires of the old sizes.

The long input paths of the fetch buffers and the working store are set by cells, not by wire: the
wire's own delay is 1 to 5% of each path. On the worst path, into ``u_fetch1`` ``A_MEN``, the
filter sequencer's register ``ws_f_rd_en[0]`` is placed in channel B while its two loads lie in
channel A, so the path crosses S1 twice and its register drives 1,452 um of wire. The write ports'
selects from spatial and temporal concealment reach 124 to 257 loads each through chains of up to
eight ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells, which take 3 to 4 ns of those paths.

Routing
-------

Signals are routed on Metal2 to Metal5 and clocks on Metal4 and Metal5, and TopMetal1 carries only
the supply stripes.
Placement reserves 65% of Metal2 and 50% of Metal3 for pin access over the rows. Global routing
reserves 50% and 40%, since with the clock tree the larger reserve left overflow, and 15% of
Metal4 and Metal5 in both. The non-default rules that the tree builder puts on its trunk nets are
removed at the end of the clock-tree stage, because the router otherwise drops them one at a time
while congested. The clock nets are then global-routed alone in that stage, and global routing
routes the signal nets round them, with each clock wire reserved one track wide
(runs/clock_first.rst). The routed ECO re-routes only the clock nets that it edits.

Every port that switches gets an ``sg13g2_buf_4`` at detailed placement, after the scan chains are
stitched. Clock inputs have their trees, and ``scan_en`` and ``test_mode`` are constant in both
modes. Run 5 and earlier runs had no port buffers, and sign-off found 195 ports that met logic
directly. Every buffer that drives an SRAM input over more than 250 um of wire takes
``sg13g2_buf_8`` at detailed placement, because the SRAM pins lie on the macros' bottom edges, up to
800 um from their logic, and repair leaves most of those wires on ``sg13g2_buf_2``. On release 1.1's
run 4 the worst setup endpoint (``u_fetch1`` ``A_MEN``, behind 435 um driven by an ``sg13g2_buf_2``
in 0.52 ns) and the worst slew (0.593 ns against the macro's 0.595 ns) were such pins, and the
step sized 262 drivers on that placement. Global placement is timing-driven as well as
routability-driven. Wire capacitance in every
estimate (placement, clock tree and global route) is taken at 1.25 times the platform's per-layer
values, times the corner's factor, because the nets of the worst paths of run 3 measured 1.4 times
their global-route capacitance in the slow-corner extraction. Global routing ends with repair on its
own routes. The resizer reroutes every net that it changes, and only the nets that legalization
then moves are routed again, incrementally. Repair runs in four steps: slew, capacitance and fanout,
then setup with a margin of 0.3 ns, then hold at the fast corner with 0.1 ns, then slew and
capacitance again.

Antennas are repaired on the detailed routes with the kit's diode cell, in up to three rounds of
repair and routing. The repair acts on what OpenROAD's antenna checker finds at the bare limit, and
that checker leaves out an SRAM's own metal behind its pin (the LEF's partial metal area, 13.27 um2
at an address input of the work-store SRAMs, a ratio of 66) and reads up to 1.2% less metal at a
standard-cell pin than the GDS holds. A run into an SRAM input can therefore pass it while the GDS
breaks the ratio.
``scripts/antenna_check.py`` therefore runs the kit's antenna deck on each revision's GDS with a
driver or diode counted only from the metal that joins the gate (``make antenna-check``). The rows are then filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only,
because the decap cells break the kit's rule M1.b. The last timing misses are repaired in up to
three scripted ECO rounds on the routed database (``make ECO_ROUNDS=1`` or ``2`` stops earlier),
each against parasitics extracted from the routes with
the kit's OpenRCX rules and the via resistances of the technology LEF. The rules hold one nominal
model, and sign-off times the slow corner with maximum and the fast corner with minimum RC, taken as
the nominal capacitance times 1.12 and 0.88, so the extraction's capacitance is scaled by those
factors for each corner. On run 3 this extraction read within 0.17 ns of sign-off's on its worst
100 endpoints. The constraints are read after the parasitics, because the port budgets take the
register nearest the mean clock arrival as their reference.

The tree stage sets the buffer that drives each macro's clock pins. The first round resizes one
(``sg13g2_buf_2`` to ``sg13g2_buf_16``) only where the macro's pins have negative setup or hold
slack, and takes the size with the best slack there, the largest within 0.02 ns of the best. A new
size moves the buffer's pins, so the long wire that feeds it is routed again with a delay that only
the next extraction shows (0.6 ns on run 5). The first round therefore records each new size with
the old size and the macro's worst slack before the change, and the second round, on its own
extraction, restores the old size where the macro's worst setup or hold slack is now lower than the
recorded figure. Both decisions are written to the round's record. The third round runs when the
second restored a size, so that the restored buffer is timed on its new route; with
``ECO_ROUNDS=1`` a first-round size is not judged on its own route.

Each round then gives every register whose clock pin's slew is over 150 ps at the slow corner
(sign-off's limit at the typical corner, which the slow corner's slew never falls under) a
``sg13g2_buf_4`` at the middle of the slow pins of its clock net. The third round gives each group
of slow pins within 20 um of each other (at most 8) a buffer of its own, because on release 1.1's
run 3 a buffer placed for pins 300 um apart left its own pins as slow.

Slew, capacitance and fanout are repaired from the extracted timing with a margin. A pin over 90%
of its own slew or capacitance limit at either corner is repaired, and fanout is repaired over its
limit, counted as sign-off counts it, antenna diodes aside. The margin covers what the round's own
detailed route and antenna diodes add after its repairs, since release 1.1 was signed off at
297.6 fF against the 300 fF limit and the tree trial's final database reached 300.5 fF. Each driver
of a net over the margin takes the smallest equivalent cell that brings the net under it without a
new pin over it on its inputs (the kit's output limit doubles with each drive size, from 300 fF for
the smallest). A net over the margin that no size clears is split, and a ``sg13g2_buf_4`` placed
halfway along its routed wire takes the farther half of the loads. The wire decides the
place, not the loads, because the nets near the limit cross an SRAM strip and their routes detour
round its end by up to 500 um. Where
no size clears a load's slew, a buffer goes at the loads over the margin, and for fanout at the
farthest loads. Loads are counted as gates there: each antenna diode goes with the gate nearest to
it, so that a buffer takes the diodes of the gates that it drives. On release 1.2's build 4 a diode
counted as a load of its own was taken as the whole far half of a net with one far gate, and the
gate stayed on the driver's wire at 323 fF. The resizer's ``repair_design`` is not used there, because it judges each net on
its own wire estimate, under which every net that run 4's extraction showed over its limit was
within it. The round then resizes and adds buffers, at most 1% of the instances, for setup and
hold. Cells that no repair touched are locked while the new and resized cells are legalized, and
only the wires of nets on a changed cell are destroyed and routed again. A clock net keeps its wire
unless a cell on it is new or moved, or its clock pin changed shape (runs/eco_clock_wires.rst).
Antenna repair and detailed routing then repeat until no violation is left, at most three times,
with congested guides allowed as in the round's own global route. The second and third rounds
repair setup by sizing alone. The third round runs when the second round's extraction shows a pin
over the 90% margin, a clock pin over 150 ps at the slow corner or a timing miss.

The final database is extracted again after the last antenna diodes, and the final stage fails
when any pin is over 95% of its slew or capacitance limit at either corner. The final stage also
records the number of clock-pin buffers that each round added, with the worst slew and load at the
slow corner, for the release figures.

Scan
----

Every flop is replaced by its scan twin (``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``) before the
power grid is built, and every scan enable and clock-gate test enable is ``scan_en``. After global
placement and the spare cells, the flops are stitched by location into eight chains on ``clk`` and
one chain on ``ring_clk``, so no chain mixes clocks and no lockup latch is needed. The flops of each
clock are ordered in serpentine over bands 50 um high and cut into chains of equal length. A chain
never ends on the first stage of a synchronizer (a flop that samples the other clock or a constant):
such a flop is moved further up the chain. ``scan_in[8:0]`` and ``scan_out[8:0]`` are ports of the
RTL, with the outputs tied low. Stitching connects ``scan_in[n]`` to the first flop of chain n, and
the last flop to ``scan_out[n]`` in place of the tie.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ports
   * - 0 to 7
     - ``clk``
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``

In mode ``shift`` both clocks run at 40 ns, and ``scan_en`` and ``test_mode`` are 1.

Spare cells
-----------

Spare cells are placed after global placement in groups, one in every 100 x 100 um tile of the core
whose rows cover at least a fifth of the tile. A tile beside a macro, or cut by the notch, with
less row length than that takes no group.

.. list-table:: one group
   :header-rows: 1

   * - cell
     - count
   * - ``sg13g2_sdfrbp_1``
     - 2
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_1``
     - 1 each
   * - ``sg13g2_tielo``
     - one for each gate, beside it
   * - ``sg13g2_tiehi``
     - one for each flop, beside it

The data inputs of every spare gate are tied low by a tie cell of that gate's own, and the flops'
resets are tied high by their own tie-high cell. A metal-only change that puts a gate to use thus
cuts only that gate's tie net, and no tie net spans the group. The flops take the clock of most
flops already placed in their tile, which is ``ring_clk`` next to the ring logic and ``clk``
elsewhere, join the scan chains like every other flop, and are on the clock tree once it is built.
Instances are named ``spare_COLUMN_ROW_CELL_INDEX`` by tile, and their tie cells add ``_tielo`` or
``_tiehi``. Spare cells must take at least 2% of the standard-cell area. With their ties they take
7.95% in run 4 (371 groups).

Changes from the architecture plan
----------------------------------

The design review table (Design review) gives the failing case behind each change.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change
     - reason
   * - every write is one 16-byte beat
     - rows of a macroblock are a line stride apart, so a burst would need staging, and single beats written once each make the write order free
   * - the two picture buffers alternate by hardware
     - firmware on a 50 MHz ring cannot rewrite bases between pictures without racing the stream
   * - a picture's first beat waits until the previous picture is done
     - otherwise temporal concealment can read reference rows that are still in flight
   * - configuration is staged and moved by ``COMMIT``
     - byte writes over the ring could otherwise tear a multi-byte value at a picture start
   * - status events are cleared in the core when sent and ``STATUS`` is cleared in the ring domain when read
     - a clear returned to the core after a snapshot loses an event that arrives in between
   * - each macroblock keeps its right column in its own slot
     - one left-boundary register is overwritten by the next received macroblock while a lost one waits for its fetches
   * - a concealed macroblock takes its QP from its neighbours or ``DEFAULT_QP``
     - a lost macroblock's own QP is undefined and can switch the filter off on concealed edges
   * - a two-beat read that would cross 4 KB is split
     - AXI4 forbids a burst across a 4 KB boundary
   * - a reset ends at the second clock edge after release
     - the ring has no flow control, so the first usable cycle after a ring reset must be defined
   * - ``FILTER_LANES`` is 2, and the design has about 52,900 logic cells
     - every lane count meets 400 cycles and 2 lanes is nearest the planned 31,000; the flip-flops (11,300) exceed the plan's estimate, and the outline grows to 2460 x 2562.84 um at 52%
   * - the outline is fixed at 2460 x 2623.32 um with the notch corner at (1230, 1311.66) um
     - chip integration plans around a fixed block, so the outline no longer follows each synthesis
   * - every spare gate has its own tie cells
     - a group-wide tie net must be cut for every spare gate put to use, and two such nets of 25 pins had partial parasitics
   * - clock nets run on Metal4 and Metal5 only, and SRAM branches get delay chains
     - on Metal2 the tree read 0.6 ns later at global route than estimated, and taps near the macros lie 0.3 to 1 ns from the arrival that gives the SRAM advance
   * - release 1.1 clocks every load-enable group of 8 bits or more through its own gate (169 gates, 7,431 flops), in place of one gate on the spatial concealment datapath
     - in release 1.0, 9,356 flops loaded through hold multiplexers and their clock pins toggled in every cycle; on its final database the clock network and the flops drew 78% of the workload run's 142.0 mW (clock 53.9 mW, sequential 57.1 mW)
   * - groups that load in most cycles, or whose 1.0 select path had under 1 ns of slack, stay enable flops
     - a gate there saves no clock power, and a gate's enable has about 0.9 ns less of the cycle than a hold-multiplexer select
   * - the routed ECO keeps the wires of clock nets that it does not edit, and a third round runs when the second leaves a violation or a slow clock pin
     - a resized register cost its whole leaf net a new route, and on release 1.1's run 3 the second round's antenna diodes and detours left a register output at 381 fF and four clock pins over 150 ps at sign-off
   * - release 1.2 sizes before it buffers to cure load, rather than splitting every net near its limit
     - the plan took every cell size to have the same 300 fF limit, but the kit's output limit doubles with each drive size (300 fF for ``sg13g2_buf_1``, 1.2 pF for ``sg13g2_buf_4``)
   * - release 1.2 keeps the SRAM window of 0.9 to 1.1 ns and 0.3 ns for every macro
     - the paths leave that window for all twelve (SRAM paths); the four macros whose input hold wants more than 0.3 ns at the fast corner are mended by the flow's hold repair
   * - release 1.2 balances the tree a second time on the global routes of its clock nets, and the tree stage is judged on them
     - build 1's tree met the budget on the placement estimate and missed it routed, because a few upper clock nets were routed round the macro rows at up to 2.4 times their estimated length, which the clock nets' own global route already showed
   * - release 1.2 gives long SRAM input wires strong drivers at placement
     - the worst setup endpoint and the worst slew of release 1.1 were SRAM inputs behind weak buffers on wires of 400 to 800 um

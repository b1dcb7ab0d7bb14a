Arbutus-DSC interface
=====================

Arbutus-DSC takes one eye's compressed stream from the link layer on the west
edge, reads calibration rows and the previous frame from the memory fabric on
the north edge, writes the corrected frame back over the same edge, and sends
two pixels a cycle to the panel timing controller on the east edge. Clocks,
resets, the configuration ring and scan enter on the south edge. Everything
but the ring segment runs on ``clk``. The ring segment and its update register
run on ``ring_clk``, which is asynchronous to ``clk``.

The chip carries one block per eye. Each block has its own ring segment,
configuration, resets and memory regions, and nothing in this description
couples the two.

Ports
-----

The budget is the part of the clock period taken outside the block. For an
input it is the latest arrival after the clock edge, and for an output it is
the time the neighbour needs before the next edge. The earliest external delay
is zero for hold. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output is loaded with 10 fF. In ``shift`` mode every port has a budget of 40%
of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 8 14

   * - port
     - dir
     - width
     - clock
     - edge
     - budget (ps)
   * - ``clk``
     - in
     - 1
     -
     - south
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     -
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``strm_valid``
     - in
     - 1
     - ``clk``
     - west
     - 380
   * - ``strm_ready``
     - out
     - 1
     - ``clk``
     - west
     - 380
   * - ``strm_data``
     - in
     - 64
     - ``clk``
     - west
     - 380
   * - ``strm_sof``
     - in
     - 1
     - ``clk``
     - west
     - 380
   * - ``cal_req_valid``
     - out
     - 1
     - ``clk``
     - north
     - 470
   * - ``cal_req_ready``
     - in
     - 1
     - ``clk``
     - north
     - 510
   * - ``cal_req_addr``
     - out
     - 28
     - ``clk``
     - north
     - 470
   * - ``cal_rsp_valid``
     - in
     - 1
     - ``clk``
     - north
     - 510
   * - ``cal_rsp_ready``
     - out
     - 1
     - ``clk``
     - north
     - 470
   * - ``cal_rsp_data``
     - in
     - 128
     - ``clk``
     - north
     - 510
   * - ``fs_rd_req_valid``
     - out
     - 1
     - ``clk``
     - north
     - 470
   * - ``fs_rd_req_ready``
     - in
     - 1
     - ``clk``
     - north
     - 470
   * - ``fs_rd_req_addr``
     - out
     - 28
     - ``clk``
     - north
     - 470
   * - ``fs_rd_rsp_valid``
     - in
     - 1
     - ``clk``
     - north
     - 470
   * - ``fs_rd_rsp_ready``
     - out
     - 1
     - ``clk``
     - north
     - 470
   * - ``fs_rd_rsp_data``
     - in
     - 64
     - ``clk``
     - north
     - 470
   * - ``fs_wr_valid``
     - out
     - 1
     - ``clk``
     - north
     - 470
   * - ``fs_wr_ready``
     - in
     - 1
     - ``clk``
     - north
     - 470
   * - ``fs_wr_addr``
     - out
     - 28
     - ``clk``
     - north
     - 470
   * - ``fs_wr_data``
     - out
     - 64
     - ``clk``
     - north
     - 470
   * - ``pix_valid``
     - out
     - 1
     - ``clk``
     - east
     - 340
   * - ``pix_ready``
     - in
     - 1
     - ``clk``
     - east
     - 420
   * - ``pix_data``
     - out
     - 60
     - ``clk``
     - east
     - 340
   * - ``pix_sof``
     - out
     - 1
     - ``clk``
     - east
     - 340
   * - ``pix_eol``
     - out
     - 1
     - ``clk``
     - east
     - 340
   * - ``ring_data_in``
     - in
     - 16
     - ``ring_clk``
     - south
     - 4,000 (40%)
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - south
     - 4,000 (40%)
   * - ``ring_commit``
     - in
     - 1
     - ``ring_clk``
     - south
     - 4,000 (40%)
   * - ``ring_data_out``
     - out
     - 16
     - ``ring_clk``
     - south
     - 4,000 (40%)
   * - ``scan_en``
     - in
     - 1
     - ``clk`` and ``ring_clk``
     - south
     - 4,000 (40%) on each, in ``shift``; held low in ``func``
   * - ``scan_in[10:0]``
     - in
     - 11
     - ``clk``
     - south
     - 377 (40%)
   * - ``scan_in[15:11]``
     - in
     - 5
     - ``ring_clk``
     - south
     - 4,000 (40%)
   * - ``scan_out[10:0]``
     - out
     - 11
     - ``clk``
     - south
     - 377 (40%)
   * - ``scan_out[15:11]``
     - out
     - 5
     - ``ring_clk``
     - south
     - 4,000 (40%)

Valid/ready channels
--------------------

The stream, both read channels and the frame-store write channel follow one
rule. A transfer takes place on a rising edge of ``clk`` at which valid and
ready are both high. The source holds valid and its payload steady from the
cycle it raises valid until the transfer, and the sink may hold ready low for
any number of cycles. The only exception is a core reset, which drops the
block's valids at once (see Resets).

.. list-table::
   :header-rows: 1

   * - channel
     - source
     - payload of one transfer
   * - stream
     - link layer
     - ``strm_data``, ``strm_sof``
   * - calibration request
     - block
     - ``cal_req_addr``, the byte address of one 16-byte beat
   * - calibration response
     - fabric
     - ``cal_rsp_data``, one beat
   * - frame-store read request
     - block
     - ``fs_rd_req_addr``, the byte address of one 8-byte word
   * - frame-store read response
     - fabric
     - ``fs_rd_rsp_data``, one word
   * - frame-store write
     - block
     - ``fs_wr_addr``, ``fs_wr_data``

Each read channel returns its responses in request order, one response for
each accepted request. A write has no response and is complete once it is
accepted. The three north channels are independent, and their order relative
to each other is free.

Below, W is the configured ``slice_width``, H the ``frame_height``, and n
counts frames from the last core reset, the first frame after it being frame 0.

Stream
~~~~~~

A frame's stream is the two slices' words interleaved, even words for slice 0
and odd words for slice 1, with ``strm_sof`` high on word 0 only. The format is
given in the specification, section Stream format. Inside a frame, the block
takes words as its rate buffers have room.

A word with ``strm_sof`` high is held until the previous frame has drained,
which means that its last word has left the pixel port and every frame-store
write of it has been accepted. The ingress's two-word input buffer takes that
word and the one after it, and ``strm_ready`` stays low from the third word of
the new frame until the drain ends. The word also waits while
``config_valid`` is low, which is the case after a core reset and for as long
as every image committed since has been refused. Before the word is taken, a pending image
is applied and the frame-store bases swap, so every frame runs with one
configuration.

Once both lanes have decoded the last group of the frame, later words are
taken and dropped at one a cycle, up to the next word with ``strm_sof`` high. A frame that
ends early is handled as described under Contention and ordering.

Calibration read
~~~~~~~~~~~~~~~~

In a frame with ``demura_en`` set, the block reads the frame's H/8 + 1 corner
rows in row order, and the B beats of each row in address order. Beat j of row
r is read at ``cal_base + 16 (r B + j)``, where B is given in the
specification, section Calibration memory format. With
``demura_en`` clear, no calibration read is issued.

A row must arrive before its tile row is shown. A late row stalls the pipeline
and costs throughput but not data.

Frame-store read and write
~~~~~~~~~~~~~~~~~~~~~~~~~~

Word (x, y) of a frame holds both lanes' pixels at slice position x of line y.
It is stored at ``base + 8 (y W + x)`` as ``{4'b0, lane 1, lane 0}``, each
pixel ``{R, G, B}`` with 10 bits a colour (lane 0 R in bits 29:20). A frame
therefore takes 8 W H bytes.

In a frame with ``overdrive_en`` set, every word of the demura output (before
overdrive) is written at ``fs_base[n mod 2]`` in address order, W H writes in
all.

Frame n reads at ``fs_base[(n+1) mod 2]``, the region that frame n - 1 wrote.
Reads are issued only in a frame where overdrive is active, which needs
``overdrive_en`` set, frame n - 1 written back, and no image applied at the
boundary between them. Such a frame requests all W H words in address order.
A read latency up to 1,000 cycles is hidden by the prefetch. A longer one
stalls the pipeline, and the first output word of the frame always waits for
the first response. At full rate the read and write channels each move one word in
every cycle.

Pixel port
----------

The pixel port has a ready latency of one cycle. A word moves in a cycle in
which ``pix_valid`` is high and ``pix_ready`` was high in the cycle before.
Because ``pix_ready`` low in one cycle stalls the block in the next,
``pix_valid`` is never high in a cycle that follows a cycle with
``pix_ready`` low. The timing controller therefore receives at most one word
after it drops ready, and every cycle with ``pix_valid`` high is a transfer. A
word held through an internal stall is sent once.

.. list-table::
   :header-rows: 1

   * - bits of ``pix_data``
     - content
   * - 59:50, 49:40, 39:30
     - lane 1 (slice 1) R, G, B
   * - 29:20, 19:10, 9:0
     - lane 0 (slice 0) R, G, B

``pix_sof`` is high with the first word of a frame and ``pix_eol`` with the
last word of each line. Every frame that the block starts leaves as exactly H
lines of W words, in raster order, unless a core reset cuts it. ``pix_data``,
``pix_sof`` and ``pix_eol`` carry meaning only while ``pix_valid`` is high.

Configuration ring
------------------

The ring segment is a chain of 151 registers of 16 bits on ``ring_clk``.
Register 0 takes ``ring_data_in`` and register 150 drives ``ring_data_out``.
The host works in three steps:

- Shift. While ``ring_shift`` is high, every register takes the one before it
  on each edge. The host shifts the word for register 150 first and the word
  for register 0 last, and reads the old contents from ``ring_data_out`` in the
  same order.
- Status. While ``ring_shift`` is low, register 150 is loaded with the status
  on every edge, so ``ring_data_out`` shows the live status and the first word
  shifted out is the status. A word shifted into register 150 is lost.
- Commit. With ``ring_shift`` low, the host raises ``ring_commit`` for one
  ``ring_clk`` cycle. The block copies registers 0 to 149 into the update
  register and raises a request to the core, or refuses the commit if a
  request is still pending.

The update register is apart from the shift path and has no reset. It changes
only on an accepted commit, so the host can go on shifting for other blocks on
the chain while a request is pending.

Commit handshake
~~~~~~~~~~~~~~~~

The request and its acknowledge cross between the clocks through
synchronizers and complete a four-phase handshake:

1. The ring side raises the request on an accepted commit and sets
   ``commit_pending``.
2. The core sees the request and waits for the next drained frame boundary,
   that is, until the ingress holds the next frame's first word with the
   previous frame drained. It then checks the image against the limits of the
   register map.
3. A valid image is copied into the core's active registers, ``config_valid``
   is set and ``config_error`` cleared. An image that breaks a limit is not
   applied and sets ``config_error``, and the core keeps its previous image.
   The core raises its acknowledge in both cases.
4. The ring side drops the request, the core drops the acknowledge, and
   ``commit_pending`` clears when the ring side sees the acknowledge low.
   ``commit_pending`` falls within ten ``ring_clk`` cycles after the core
   takes the image.

A commit made when no stream arrives stays pending, because the image is only
applied at a frame boundary. A refused image counts as not applied, so it does
not disable overdrive for the next frame.

Register map
~~~~~~~~~~~~

Fields are unsigned unless marked signed. Bits that the table does not name
are ignored. Addresses are byte addresses, split over two registers with the
low 16 bits in the first.

.. list-table::
   :header-rows: 1
   :widths: 10 18 42 22

   * - register
     - name
     - bits
     - limit
   * - 0
     - ``control``
     - 0 ``demura_en``, 1 ``overdrive_en``, 2 ``blank_on_error`` (release
       1.1, ECO 1; ignored by release 1.0). Bits 15:3 must be written as
       zero.
     -
   * - 1
     - ``slice_width``
     - 10:0, pixels in a slice line (W)
     - 48..1920, multiple of 24
   * - 2
     - ``frame_height``
     - 11:0, lines (H)
     - 8..3840, multiple of 8
   * - 3
     - ``rc_model_size``
     - 13:0, bits
     - 1024..8192
   * - 4 to 17
     - ``rc_threshold[0..13]``
     - 13:0, bits, ``rc_threshold[k]`` in register 4 + k
     -
   * - 18 to 21
     - ``rc_qp[0..14]``
     - ``rc_qp[k]`` in register 18 + k/4, bits 4 (k mod 4) + 3 : 4 (k mod 4)
     - each 0..11
   * - 22, 23
     - ``cal_base``
     - 27:0
     - multiple of 16
   * - 24, 25
     - ``fs_base[0]``
     - 27:0
     - multiple of 8
   * - 26, 27
     - ``fs_base[1]``
     - 27:0
     - multiple of 8
   * - 28 to 149
     - ``od_table``
     - byte k in register 28 + k/2, low byte for even k, 243 bytes. Byte
       81 c + 9 i + j is ``T[i][j]`` of colour c (R, G, B = 0, 1, 2), signed.
     -
   * - 150
     - ``status``
     - read only, below
     -

The shift registers clear on a ring reset. The core's active registers clear
on a core reset, which leaves ``config_valid`` low.

.. list-table::
   :header-rows: 1
   :widths: 8 18 60

   * - bit
     - name
     - set when
   * - 0
     - ``commit_pending``
     - a request has not completed its handshake
   * - 1
     - ``commit_refused``
     - a commit was refused since the last accepted commit
   * - 2
     - ``config_error``
     - the last image the core took was refused
   * - 3
     - ``stream_error``
     - an escape or a starved rate buffer was seen since the core last took
       an image
   * - 4
     - ``config_valid``
     - the core holds an applied image since its last reset
   * - 5
     - ``frame_active``
     - from the start of a frame, when its first word is taken, until its
       last word has left the pixel port
   * - 15:6
     -
     - read as zero

The core's bits (2 to 5) are synchronized into ``ring_clk`` one by one. Each is
a level, so one may be seen a ring cycle before or after another.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring segment. Both are
asynchronous inputs, and each clock must run while its reset is low.
``ring_clk`` may stop while ``commit_pending`` is low. Each
reset passes through its own synchronizer and then two plain flops, whose
output resets the domain and gates its handshake outputs. A domain therefore
enters reset on the second or third edge of its clock after the input falls,
and leaves it four or five edges after the input rises. No output changes
between clock edges.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - core reset alone (``rst_n``)
     - ring reset alone (``ring_rst_n``)
   * - cleared
     - active configuration (``config_valid`` low), frame state and count n,
       rate buffers, prefetch, queues, the core side of the handshake
     - shift registers, the status copy, the ring side of the handshake
       (``commit_pending`` and ``commit_refused`` low)
   * - kept
     - ring segment and update register
     - update register, the core's active configuration. The core keeps
       running.
   * - held low during reset
     - ``strm_ready``, ``cal_rsp_ready``, ``fs_rd_rsp_ready``, ``pix_valid``,
       ``cal_req_valid``, ``fs_rd_req_valid``, ``fs_wr_valid``
     - ``ring_data_out``
   * - after reset
     - stream words are taken and dropped up to the next ``strm_sof``, which
       waits until an image has been applied
     - a commit works as before, and ``ring_data_out`` shows the live status
       from the ring's first edge out of reset

No port accepts a transfer while the logic behind it is in reset. Because the
fabric's read channels are reset with the core (see Integration notes), no
calibration or frame-store response is outstanding when a core reset ends. The host must commit an image
again after every core reset. A request that the ring side still holds at a
core reset is applied at the first frame boundary after it.

Scan
----

In ``shift`` mode ``scan_en`` is high, both clocks run at 100 MHz and every
clock gate is open through its test enable. ``scan_en`` is timed in ``shift``
against 40% of the period of each clock, to the scan flops and clock gates of
that clock, at both corners. There are 16 chains of ASAP7 SDFH
flops, which have only an inverted output, so a chain may invert its data.
Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` on one clock, shared
between the clocks in proportion to their flops:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each chain
   * - 0 to 10
     - ``clk``
     - 1,042 or 1,043
   * - 11 to 15
     - ``ring_clk``
     - 950 or 951

The longest chain sets the shift time, 1,043 cycles a pattern. The reset
synchronizers' flops are not scanned. The order of the flops within a chain is
set in the layout, once the clock tree stands.

``scan_en`` must be low in functional operation, because it also opens every
clock gate. ``scan_out`` toggles in functional operation and carries no
meaning there.

Contention and ordering
-----------------------

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - frame n reads and writes in the frame store
     - They never meet, because frame n reads ``fs_base[(n+1) mod 2]`` and
       writes ``fs_base[n mod 2]``.
   * - frame n - 1 writes against frame n reads of one address
     - Every write of frame n - 1 is accepted before frame n issues its
       first read. The fabric must return the written data to a read that it
       accepts after the write.
   * - frame n reads against frame n + 1 writes of one address
     - Every read of frame n has returned before frame n + 1 starts, so the
       read sees the old data.
   * - ``fs_base[0]`` and ``fs_base[1]`` equal or overlapping
     - Not allowed. The limits do not refuse it, and the result is undefined.
   * - calibration region overlapping a frame-store region
     - Not allowed. The result is undefined.
   * - fill write and read on one SRAM in one cycle
     - The fill write (stream word, calibration or frame-store response)
       goes first. The read is delayed, never lost, and the pipeline stalls if
       it needs the word. Output is unchanged.
   * - commit while a request is pending
     - Refused. ``commit_refused`` is set, the update register keeps the
       pending image, and the pending image is the one applied. The refused
       image stays in the shift registers and can be committed once
       ``commit_pending`` is low.
   * - commit during a frame
     - Applied at the next drained frame boundary.
   * - commit that reaches the core while it is at a boundary
     - The order is free. The image is applied at this boundary or the next,
       and always to whole frames.
   * - ring reset while a request is pending
     - The ring side drops the request. If the core reaches a boundary while
       it still sees the request (two ``clk`` cycles), it applies the complete
       committed image. Otherwise the image is not applied. The host cannot
       tell which, so it commits again.
   * - core reset while a request is pending
     - A request that the ring side still holds at a core reset is applied at
       the first boundary after it. One whose acknowledge the ring side has
       already seen is complete, its image is cleared with the reset, and the
       host commits again once ``commit_pending`` is low.
   * - stream words after the last decoded group
     - Taken and dropped at one a cycle, up to the next word with ``strm_sof``.
   * - ``strm_sof`` in mid-frame
     - The current frame is ended. The word with ``strm_sof`` waits, the
       lanes that then want a word are fed zero words, and ``stream_error``
       is set. A cut inside words that no lane needs (the shorter slice's
       zero words, the fill of a lane's last word) sets nothing. The frame leaves the pixel port at its full
       length with wrong pixels, and the new frame starts after the drain.
   * - rate buffer empty while the other is full
     - The empty buffer feeds its lane zero words while the lane is held for
       want of data, and ``stream_error`` is set, so a corrupt frame cannot
       stop the block. A frame that is only short of
       words, with no ``strm_sof`` waiting, simply waits for them.
   * - calibration or frame-store responses after a core reset
     - None can be outstanding, because the fabric's read channels are reset
       with the core. The block does not filter a stray response.
   * - stream error with ``blank_on_error`` set (release 1.1)
     - Both pixels of every word from the first blanked group to the end of
       the frame are sent as zero, and written to the frame store as zero when
       ``overdrive_en`` is set. The first blanked group follows from the
       stream's data (specification, Blanking after a stream error), never
       from stalls or backpressure. ``pix_valid``, ``pix_sof``, ``pix_eol``,
       the frame length and the status bits are as with the bit clear.
   * - ``blank_on_error`` changed by a commit (release 1.1)
     - The bit takes effect with the image at the next drained frame
       boundary, so a frame is blanked under one setting from its first
       group to its last. As for any applied image, overdrive is off for the
       frame after the boundary and ``stream_error`` is cleared.
   * - core reset in a blanked frame (release 1.1)
     - The frame ends as for any core reset, and the mark is cleared. The
       next frame runs under the image committed after the reset.

Integration notes
-----------------

The chip team must:

- Reset the fabric's calibration and frame-store read channels together with
  ``rst_n``, and keep each clock running while its reset is low.
- Commit an image after every core reset (wait for ``commit_pending`` low,
  then commit), and commit again after every ring reset.
- Place ``fs_base[0]``, ``fs_base[1]`` and the calibration region apart from
  each other and from the other eye's regions, inside the 28-bit address space.
  At full size one eye takes two frame regions of 58,982,400 bytes and
  1,239,056 bytes of calibration rows (481 rows of 161 beats), 119,203,856
  bytes in all, so both eyes fit in one address space.
- Order the frame-store fabric so that a read accepted after a write to the
  same address returns the written data.
- Have the link layer interleave the slices word by word, pad the shorter
  slice with zero words and mark only word 0 of a frame with ``strm_sof``.
- Size the frame-store fabric for the rate and read latency given under
  Frame-store read and write, to avoid stalls at full rate.
- Have the timing controller accept the one word that follows a drop of
  ``pix_ready``, and accept a frame cut short by a core reset.
- Keep ``ring_commit`` low while ``ring_shift`` is high, and hold
  ``scan_en`` low in functional operation.
- Connect the scan chains on their own clocks, chains 0 to 10 with ``clk``
  and chains 11 to 15 with ``ring_clk``.

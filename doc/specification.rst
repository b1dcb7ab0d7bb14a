Arbutus-DSC specification
=========================

Arbutus-DSC decodes one eye's compressed pixel stream, corrects every pixel for
panel non-uniformity (demura) and for the panel's response time (overdrive), and
sends two pixels per cycle to the panel timing controller. The bridge chip
carries two copies, one per eye, so every figure here is for one eye. The block
is hardened flat in ASAP7 as the level ``arbutus_dsc``.

Each eye is a 3840 x 3840 panel at 90 Hz with 10-bit RGB, about 1.4 Gpixel/s with
blanking. The host codes each eye as two slices of 1,920 pixels per line. The two
slices are decoded by two lanes in lockstep, so pixel x of slice 0 and pixel x of
slice 1 leave together as one 60-bit output word.

Overview
--------

The data flow is:

- ``stream_ingress`` takes 64-bit words from the link layer and writes even
  words to rate buffer RB0 and odd words to RB1.
- Each ``substream_demux`` turns its rate buffer's bit stream into 48-bit mux
  words for three funnel shifters (Y, Co and Cg substreams).
- Each ``slice_decoder`` decodes one three-pixel group every three cycles:
  entropy decode, rate control, MMAP prediction, inverse quantization and
  reconstruction. It keeps the previous line in its line-buffer SRAM.
- ``color_convert`` turns YCoCg-R into 10-bit RGB.
- ``cal_fetch`` reads delta-coded calibration rows over the 128-bit read port
  and expands them into three corner-row SRAMs. ``tile_weights`` gives the
  bilinear weights of the pixel's position in its 8 x 8 tile, shared by both
  lanes. Each ``demura`` interpolates gain and offset and corrects the pixel.
- ``frame_writeback`` writes the corrected pixels to the frame store.
  ``frame_prefetch`` reads last frame's corrected pixels back into two SRAMs
  ahead of use. Each ``overdrive`` applies the 9 x 9 table per colour.
- ``pixel_output`` holds the 60-bit output word and its sidebands.
- ``stall_control`` gathers the stall sources into the registered stall.
- ``config_ring`` carries the configuration from the register ring into the
  core at frame boundaries.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - everything but the ring segment
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring segment and update register

The two clocks are asynchronous. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on both clocks in both modes. Timing is signed off at SS
(0.63 V, 100 C, maximum RC) for setup and at FF (minimum RC) for hold, with 5%
on-chip variation and 10% on the SRAMs, which have a typical view only.

The rates below are derived for the full 3840 x 3840 panel.

.. list-table::
   :header-rows: 1

   * - quantity
     - need
     - capacity
   * - pixel rate
     - 1.4 Gpixel/s with blanking
     - 2.12 Gpixel/s (two lanes at 1.06 GHz)
   * - stream input
     - 8 bit/pixel, 11.3 Gbit/s
     - 67.8 Gbit/s, so the port is 25% busy at 2.12 Gpixel/s
   * - frame-store read and write
     - one 64-bit word (two pixels) per output word
     - one word a cycle each, so neither port has an idle slot at full rate
   * - calibration read
     - 161 beats a corner row, one row every 8 lines
     - one 128-bit beat a cycle, about 1% busy

At full rate one frame takes 3840 x 1920 = 7,372,800 cycles, or 6.96 ms of the
11.1 ms frame period at 90 Hz. The drain at each frame boundary (below) costs
about 2,300 cycles.

Coding profile
--------------

The stream is a restricted DSC 1.2a profile: 4:4:4, 10 bits per component,
8 bits per pixel, MMAP prediction only (block prediction off), index colour
history never selected, three substreams with 48-bit mux words, and a
rate-control model of at most 8,192 bits. The host's encoder and the
decoder follow the rules of this section exactly, and the reference model
implements both. Note that the rate control and the size prediction below are
the project's own simplified forms. Streams from a conforming DSC 1.2a encoder
were not available, so conformance to the standard has not been tested.

Colour space
~~~~~~~~~~~~

Pixels are coded in YCoCg-R. For RGB components of 10 bits:

- ``co = R - B``, ``t = B + (co >> 1)``, ``cg = G - t``, ``Y = t + (cg >> 1)``
- ``Co = co + 1024`` and ``Cg = cg + 1024`` (11 bits, offset binary)

The inverse is ``t = Y - (cg >> 1)``, ``G = cg + t``, ``B = t - (co >> 1)``,
``R = co + B``. R, G and B are each clamped to 0..1023 at the end, so R is
formed from the unclamped B. Shifts are arithmetic. Y has the range 0..1023 and Co and Cg 0..2047, so a YCoCg pixel is 32 bits. Each
component has a midpoint, 512 for Y and 1024 for Co and Cg.

Groups and substreams
~~~~~~~~~~~~~~~~~~~~~

A slice line of W pixels is cut into W/3 groups of three pixels. Groups are
numbered through the whole slice in raster order, and no group crosses a line.
Each component has its own substream: substream 0 carries Y, 1 carries Co and
2 carries Cg. All bit fields are read most significant bit first.

Prediction
~~~~~~~~~~

Each component of pixel (x, y) is predicted from the reconstructed left
neighbour ``a`` (x-1, y), the pixel above ``b`` (x, y-1) and the pixel above
left ``c`` (x-1, y-1):

- first line of the slice, x = 0: the midpoint
- first line of the slice, x > 0: ``a``
- later lines, x = 0: ``b``
- later lines, x > 0: ``clamp(a + b - c, min(a, b), max(a, b))``

Pixels inside a group are predicted in order, so the second pixel uses the
reconstructed first as its left neighbour.

Quantization and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quantization parameter ``qp`` (0..11) of a group gives a level for each
component: ``qlevel = qp`` for Y and ``qlevel = qp + 1`` for Co and Cg. For a
prediction P and a quantized residual q, the decoder reconstructs
``clamp(P + q * 2^qlevel, 0, max)``, where max is 1023 for Y and 2047 for Co
and Cg.

The encoder forms ``d = x - P`` and
``q = sign(d) * ((|d| + (2^qlevel >> 1)) >> qlevel)``, limited to -1024..1023,
and uses the reconstructed value, not the source, as the neighbour of later
pixels.

Size prediction
~~~~~~~~~~~~~~~

The required size of a component in a group, ``req``, is the least number of
bits s such that all three residuals lie in -2^(s-1)..2^(s-1)-1, and 0 when all
three are zero. It is at most 11.

The predicted size of a component in group g is:

- 0 when ``qp`` of group g is 11
- otherwise ``clamp(req(g-1) + qlevel(g-1) - qlevel(g), 0, 11)``

For the first group of a slice, ``req(g-1)`` is 0 and ``qlevel(g-1)`` equals
``qlevel(g)``.

Entropy code
~~~~~~~~~~~~

For each group, each substream holds one unit for its component: a prefix and
then three residuals.

- The prefix is read one bit at a time. Let ``limit = 12 - predicted size``.
  Leading ones are counted up to ``limit``. If a zero ends the run after k < limit
  ones, the prefix is k + 1 bits long and the size is ``predicted + k``. If
  ``limit`` ones are read, the prefix is ``limit`` bits long, the size is 11,
  and the unit is an escape.
- When the size is above 0, three residuals of that many bits follow, in
  pixel order, in two's complement.
- A unit is therefore at most 12 + 33 = 45 bits.

The encoder codes ``size = max(req, predicted)`` with ``size - predicted`` ones
and a zero, and never writes an escape. An escape in the Y substream is the
index colour history code, which this profile never selects. An escape in any
substream is flagged as a stream error (status bit ``stream_error``) and
decoded as written, with size 11, so decoding goes on.

Rate control
~~~~~~~~~~~~

The rate-control fullness F starts at 0 at each slice. A group uses ``cost``
bits, the sum of its three units. After each group:

- ``F = F + cost - 24`` (24 bits a group at 8 bits a pixel)
- if F is now below 0, the demultiplexer drops one whole 48-bit mux word of
  padding and F is increased by 48. Its content is ignored.
- if F is now above ``rc_model_size``, it is set to ``rc_model_size``

The ``qp`` of the next group is found from F:

- if ``F > rc_model_size - 136``, qp is 11
- otherwise the level is the number of thresholds ``rc_threshold[0..13]``
  that F exceeds (0..14), and qp is ``rc_qp[level]``

At qp 11 every residual quantizes to 0 and every predicted size is 0, so such a
group costs exactly 3 bits and F falls by 21. A group at F no higher than
``rc_model_size - 136`` costs at most 135 bits, so F never exceeds
``rc_model_size - 25``. Padding keeps F at 0 or above. F therefore stays in
0..rc_model_size for every valid stream, and the upper limit is never reached.
It only holds a corrupt stream's fullness in range, where an escape can cost
45 bits a unit even at qp 11. The encoder uses the same rules and emits the
padding word.

Substream multiplexing
~~~~~~~~~~~~~~~~~~~~~~

The decoder's demultiplexer keeps one funnel shifter per substream. The
encoder orders its mux words as the decoder asks for them:

1. At the start of a slice, one mux word each for Y, Co and Cg, in that order.
2. After each group except the last of the slice, in this order: the padding
   word if rate control asks for one, then for Y, Co and Cg in turn one mux word
   if that funnel holds fewer than 48 bits.

Each funnel therefore holds at least 48 bits when a group is decoded, and at
most 95. A substream whose bits run out is continued with zeros to fill its
last mux word.

Stream format
~~~~~~~~~~~~~

A slice's bit stream is its mux words in request order, packed most
significant bit first into 64-bit words, with the last word filled with zeros.
The shorter of the two slices' streams is extended with zero words to the
length of the longer. The frame's stream then interleaves them word by word:
word 0 belongs to slice 0, word 1 to slice 1, and so on. The first word of a
frame is sent with ``strm_sof`` high and no other word has it. The link layer
puts the host's chunks into this order.

A frame of H lines and slices of W pixels holds at most
``2 x ceil((24 x W x H / 3 + rc_model_size + 285) / 64)`` words, since the
funnels hold at most 3 x 95 bits after the last group.

Rate-buffer drift
~~~~~~~~~~~~~~~~~

Both rate buffers are filled at the same rate, and both lanes decode the same
group in the same cycle. After group g a slice has taken ``24 g + F(g)`` bits
from its rate buffer for its units and its padding, plus what its funnels and
its read-ahead hold. With F in 0..8,192, the funnels at
48..95 bits each (at most 141 bits of difference over three) and a read-ahead of
at most three 64-bit words, the two slices' rate buffers differ by at most
8,192 + 141 + 192 = 8,525 bits, or 134 words. A rate buffer has 256 words, so
when one is full the other still holds at least 122 words, and the ingress can
always write the word that the starved lane needs.

Rate-control parameters are limited so this holds: ``rc_model_size`` must lie
in 1,024..8,192, and an image outside this range is refused (below).

A corrupt stream can still break the bound, for example when a bit error turns
every unit into an escape. Two rules keep the block running:

- When a rate buffer is empty and the other is full, or when the next frame's
  first word is waiting at the ingress, an empty rate buffer gives zero words
  instead of stalling to a lane that is held for want of data, and
  ``stream_error`` is set. A lane is held for want of data only while the
  registered stall is up and the lane still needs a word, a padding word
  included, so a lane that has every word of a valid frame is never fed one.
- Words that arrive after both lanes have decoded the last group of the frame
  are taken and dropped at one a cycle, up to the next word with ``strm_sof``.

A corrupt frame can therefore cost one frame of wrong pixels but never stops
the block.

Blanking after a stream error (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section describes ECO 1, which release 1.1 adds to the release 1.0
design. Release 1.0 has no ``blank_on_error`` bit and behaves as above.

With ``blank_on_error`` (register 0, bit 2) set, the wrong pixels of a corrupt
frame are shown as black. With it clear, the block behaves exactly as release
1.0. Bits 15:3 of register 0 must be written as zero, and a host written for
release 1.0 must leave bit 2 clear, since release 1.0 ignores it.

Groups are counted in raster order over the frame, from 0, and group g covers
the same three pixels of each lane. Both lanes decode group g in the same
cycle. The first blanked group of a frame is the first group g for which, in
either lane:

- a unit of group g is an escape
- the rate-control fullness was clamped to ``rc_model_size`` after group
  g - 1
- a Y, Co or Cg mux word taken after group g - 1 holds a bit of a substituted
  zero word, or, for group 0, one of the first three mux words of the slice
  does

A padding word is dropped and feeds no funnel, so a padding word that holds
substituted bits blanks nothing by itself. The next mux word for a funnel then
holds substituted bits too, because every word after the first substituted
one is substituted (below).

From the first blanked group to the end of the frame, both pixels of every
output word are sent as zero, and, when ``overdrive_en`` is set, written back
to the frame store as zero. The next frame's overdrive therefore reads zero
as the previous value there. ``pix_valid``, ``pix_sof``, ``pix_eol``, the
number of words, the frame-store addresses, the status bits, both latencies
and the group cadence do not change.

The mark is taken in the decoder from the stream's data and travels down the
pipeline with the pixels, held by the stall like them, so the first blanked
group does not depend on stalls or backpressure. The three events cover every
way a corrupt stream reaches the output:

- A frame cut short by the link is the usual case. A lane is given a zero word
  only while it is held for want of data and the next frame's first word
  waits, so every word of the lane after the last one delivered is
  substituted, and none before it. Its first substituted bit is bit
  ``64 n`` of the lane's stream, where n is the number of words the lane
  received. A substituted word that no funnel takes sets ``stream_error`` and
  blanks nothing, since no pixel depends on it.
- A lane can only run dry while the other rate buffer is full when the drift
  bound above is broken, and the bound holds while neither lane's fullness has
  been clamped. The clamp therefore comes first, and blanking starts from the
  stream's data before any word arrives late. A clamp alone does not set
  ``stream_error``.

The rate buffers, the read-ahead, the funnels and the mark are emptied when
the next frame starts, so nothing of one frame reaches the next. The bit is
applied with the rest of the image at a frame boundary, so a frame is either
blanked from its first blanked group or not at all. A commit that changes only
this bit still applies an image, so, as for any applied image, overdrive is
off for the next frame and ``stream_error`` is cleared.

The ECO adds 57 registers to the release 1.0 netlist and renames none:

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - reset
     - purpose
   * - ``u_config.update_image[2323]``
     - ``ring_clk``, update gate
     - none, like the rest of the update register
     - bit 2 of register 0 at commit
   * - ``u_config.active_image[2323]``
     - ``clk``, active gate
     - none
     - the applied bit, at the top of the image so no other bit moves
   * - ``ahead_zero[2:0]`` in each rate buffer
     - ``clk``
     - none, read only beside a valid read-ahead word
     - which read-ahead words are substituted
   * - ``zero_mask[15:0]`` in each demultiplexer
     - ``clk``
     - ``rst`` and frame start
     - which gearbox chunks are substituted, shifted with the gearbox
   * - ``clamped`` in each lane's rate control, ``frame_blank`` in each lane
     - lane's pipeline gate
     - cleared at the fill
     - the events of the frame so far
   * - ``residual_blank``, ``pre_blank``, ``recon_blank``, ``rec_blank``,
       ``cc_blank``, ``blank2`` to ``blank4`` and ``out_blank`` of demura,
       ``blank6`` to ``blank8`` and ``out_blank`` of overdrive, lane 0
     - the pipeline gate of each stage
     - none, held by the stall with the pixel beside them
     - the mark, stage by stage

Every new register is scanned, in a chain of its own clock, next to the
nearest scanned register whose chain has room, so the chains of a clock still
differ by one flop at most. Release 1.1 scans 11,528 of its 11,530 flops in
``clk`` (11 chains of 1,048) and 4,755 of 4,757 in ``ring_clk`` (five chains
of 951), and the longest chain is 3% above the mean. Only the lane's mark crosses between the
lanes, and it is zeroed into the output and write-back data by gates in front
of their registers, so the output budget and the latency table are unchanged.

Calibration
-----------

Demura corrects each pixel with a gain and an offset per colour, given at the
corners of 8 x 8 tiles. A frame of H lines and two slices of W pixels has
``H/8 + 1`` corner rows of ``C = 2W/8 + 1`` corners (481 at full width). Slice 1
starts 1,920 pixels in, a multiple of the tile, so both lanes always sit at the
same place in their tiles and use the same weights.

Corner values
~~~~~~~~~~~~~

Per colour a corner holds a 12-bit unsigned gain with 11 fraction bits (2048 is
1.0) and a 9-bit two's-complement offset in output codes.

Calibration memory format
~~~~~~~~~~~~~~~~~~~~~~~~~

Corner row r is stored from byte address ``cal_base + 16 x r x B``, where
``B = 1 + ceil((C - 1) / 3)`` beats of 128 bits (161 at full width). Beat 0
holds corner 0 absolutely, in bits 62:0. Each later beat j holds deltas for
corners 3j-2, 3j-1 and 3j in bits 41:0, 83:42 and 125:84. Deltas past the last
corner are ignored. Other bits of a beat are ignored.

.. list-table::
   :header-rows: 1

   * - field
     - absolute corner (21 bits a colour)
     - delta (14 bits a colour)
   * - colour k (R, G, B = 0, 1, 2)
     - bits 21k+20 : 21k
     - bits 14k+13 : 14k
   * - gain
     - bits 11:0 of the field, unsigned
     - bits 7:0 of the field, signed
   * - offset
     - bits 20:12 of the field, signed
     - bits 13:8 of the field, signed

A corner is the previous corner plus its deltas, the gain modulo 4096 and the
offset modulo 512 in two's complement.

Corner rows in the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~

``cal_fetch`` expands a row into one corner-row SRAM: word k holds corner 2k
in bits 62:0 and corner 2k+1 in bits 125:63, in the absolute format. A full row
takes 241 words. The three SRAMs rotate: while tile row t is shown, one holds
corner row t, one row t+1, and the third is filled with row t+2.

Demura
------

For the pixel at x in slice s (0 or 1) and line y, let ``cx = s W/8 + (x >> 3)``,
``cy = y >> 3``, ``fx = x & 7`` and ``fy = y & 7``. The corners are
``(cx, cy)``, ``(cx+1, cy)``, ``(cx, cy+1)`` and ``(cx+1, cy+1)`` with the
weights (in eighths, squared)

- ``w00 = (8 - fx)(8 - fy)``, ``w10 = fx (8 - fy)``
- ``w01 = (8 - fx) fy``, ``w11 = fx fy``

For each colour, with p the 10-bit input:

- ``G = (w00 g00 + w10 g10 + w01 g01 + w11 g11 + 32) >> 6``
- ``O = (w00 o00 + w10 o10 + w01 o01 + w11 o11 + 32) >> 6``, arithmetic
- ``out = clamp((p G + 2048 O + 1024) >> 11, 0, 1023)``, arithmetic

This is pixel times gain plus offset, rounded half up and clamped. With demura
off, ``out = p``.

Overdrive
---------

Overdrive works on the demura output of this frame (the current value) and the
demura output of the previous frame at the same place (the previous value),
which is read back from the frame store. For each colour, a table of 9 x 9
signed 8-bit deltas is indexed by previous value i and current value j in steps
of 128 codes.

For a previous value u and a current value v: ``i = u >> 7``, ``fu = u & 127``,
``j = v >> 7``, ``fv = v & 127``, and

- ``d = (T[i][j](128-fu)(128-fv) + T[i+1][j] fu (128-fv) + T[i][j+1](128-fu) fv + T[i+1][j+1] fu fv + 8192) >> 14``, arithmetic
- ``out = clamp(v + d, 0, 1023)``

Overdrive is active in a frame when ``overdrive_en`` is set, the previous frame
was written back, and no configuration was applied at the boundary between
them. Otherwise ``out = v`` and no frame-store read is issued.

Frame store
-----------

When ``overdrive_en`` is set, every demura output word (both lanes of one x) is
written to the frame store, at byte address ``base + 8 (y W + x)``, as
``{4'b0, lane 1 pixel, lane 0 pixel}`` with each pixel packed as
``{R, G, B}`` (R in bits 29:20). The frame store holds two frames. Frame n
writes at ``fs_base[n mod 2]`` and reads at ``fs_base[(n+1) mod 2]``, where n
counts frames from the last core reset. The reads of a frame therefore never
meet its writes. Reads are issued in address order and responses return in
request order.

``frame_prefetch`` keeps up to 1,024 pixel pairs read ahead, four pixels of a
lane to an SRAM word. At full rate the read port is busy every cycle, so the
read-ahead only grows while the pipeline stalls for another reason, and the
first pixel of a frame waits for the first response. The read-ahead covers a
frame-store read latency of up to 1,000 cycles (1.06 us) with no stall.

Output
------

The output word carries the lanes' pixels ``{lane 1, lane 0}``, each packed as
``{R, G, B}``. ``pix_sof`` marks the first word of a frame and ``pix_eol`` the
last word of each line.

Pipeline and latency
--------------------

The pipeline is one set of registers held by one registered stall. The stall
sources are:

- ``pix_ready`` low
- a rate buffer that cannot supply a mux word the demultiplexer will need
- corners or prefetched pixels that have not arrived
- a write-back queue that is nearly full

They are ORed into ``stall_q``, which holds every pipeline register in the next
cycle. Each source is therefore raised one cycle before its unit would run dry.
``stall_q`` is replicated by region, and the replicas are kept through
synthesis. The stall drives the enables of the pipeline's clock gates. SRAM
reads and their capture registers, and all fill writes (stream words,
calibration and frame-store responses), are outside the stall, because a read
word lasts one cycle and a stall that waits on a fill would never clear.

A group leaves the decoder every three cycles, one reconstructed pixel a cycle.
From the register that first holds a reconstructed pixel to the output register
the latency is 10 cycles:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - reconstructed pixel register (stage 0)
     - 0
   * - colour conversion, and weights times corners
     - 1
   * - gain and offset sums
     - 1
   * - pixel times gain
     - 2
   * - offset, round and clamp
     - 1
   * - overdrive index and table select
     - 1
   * - overdrive interpolation
     - 2
   * - add and clamp
     - 1
   * - output register
     - 1
   * - total
     - 10

The limit is 11 cycles, so one cycle is spare.

Pixel port
~~~~~~~~~~

The pixel port has a ready latency of one cycle. A word moves in a cycle in
which ``pix_valid`` is high and ``pix_ready`` was high in the cycle before.
``pix_valid`` is the output register's valid ANDed with the inverse of
``stall_q``, so a word held through a stall is sent once, and the timing
controller sees at most one word after it drops ready.

Configuration ring
------------------

The ring segment is a chain of 151 registers of 16 bits in ``ring_clk``. While
``ring_shift`` is high, each register takes the one before it on every
``ring_clk`` edge: register 0 takes ``ring_data_in`` and ``ring_data_out`` is
register 150. The host shifts register 150 first and register 0 last.
Register 150 is the status register: while ``ring_shift`` is low it is loaded
with the status on every edge, and shifting reads it out.

Commit
~~~~~~

A ``ring_commit`` pulse while ``ring_shift`` is low copies registers 0 to 149
into the update register and raises a request, unless a request is still
pending, in which case the commit is refused and ``commit_refused`` is set. The
update register is apart from the shift path, so later shifting for other
blocks on the ring cannot disturb it. It has no reset, so it changes only on an
accepted commit.

The request crosses into ``clk`` through synchronizers. The core applies the
update register at the next drained frame boundary and acknowledges. An image
that breaks the limits below is not applied, sets ``config_error``, and is
acknowledged all the same. The request is pending from the commit until the
ring side sees the acknowledge fall again.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - name
     - bits
     - limits
   * - 0
     - ``control``
     - 0 ``demura_en``, 1 ``overdrive_en``, 2 ``blank_on_error`` (release
       1.1 only, ECO 1; reads as written and has no effect in release 1.0)
     -
   * - 1
     - ``slice_width``
     - 10:0, pixels per slice line
     - 48..1920, a multiple of 24
   * - 2
     - ``frame_height``
     - 11:0, lines
     - 8..3840, a multiple of 8
   * - 3
     - ``rc_model_size``
     - 13:0, bits
     - 1024..8192
   * - 4 to 17
     - ``rc_threshold[0..13]``
     - 13:0, bits
     -
   * - 18 to 21
     - ``rc_qp[0..14]``
     - 4 bits each, ``rc_qp[k]`` in register 18 + k/4, bits 4(k mod 4)+3 : 4(k mod 4)
     - 0..11
   * - 22, 23
     - ``cal_base``
     - 27:0, byte address, low half first
     - a multiple of 16
   * - 24, 25
     - ``fs_base[0]``
     - 27:0, byte address, low half first
     - a multiple of 8
   * - 26, 27
     - ``fs_base[1]``
     - as ``fs_base[0]``
     - a multiple of 8
   * - 28 to 149
     - ``od_table``
     - 243 bytes, byte k in register 28 + k/2, low byte for even k
     -
   * - 150
     - ``status`` (read only)
     - see below
     -

Table byte ``81 c + 9 i + j`` is ``T[i][j]`` of colour c (R, G, B = 0, 1, 2),
signed. Bits that the table does not name are ignored.

.. list-table::
   :header-rows: 1

   * - status bit
     - name
     - meaning
   * - 0
     - ``commit_pending``
     - a request has not completed its handshake
   * - 1
     - ``commit_refused``
     - a commit was refused since the last accepted one
   * - 2
     - ``config_error``
     - the last image the core took was refused
   * - 3
     - ``stream_error``
     - an escape or a starved rate buffer was seen since the core last took an image
   * - 4
     - ``config_valid``
     - the core holds an applied image since its last reset
   * - 5
     - ``frame_active``
     - from the start of a frame, when its first word is taken, until its last word has left the pixel port

``commit_refused`` is cleared by the next accepted commit. ``config_error``
is cleared when the core applies an image, ``stream_error`` when it takes one,
applied or refused, and both by a core reset. Bits 15:6 read as zero. Status bits from the core are synchronized into ``ring_clk`` one by one. Each
is a level, so a bit may be seen one ring cycle before or after another.

Frames and resets
-----------------

Frame boundary
~~~~~~~~~~~~~~

The ingress holds the next frame's first word until the last word of the
current frame has left the pixel port and the write-back queue is empty. Its
two-word input buffer can take that word and the one after it from the link
before then, so ``strm_ready`` stays low only from the third word of the next
frame on. Neither word reaches a rate buffer before the drain ends. Only
then is a pending configuration applied, the frame-store bases swapped and the
first word taken, so no frame runs with mixed settings. The drain costs about
2,300 cycles, the pipeline depth plus the frame-store latency and the first
groups of the next frame.

The first word also waits while ``config_valid`` is low. After a core reset the
core holds no configuration, and the host must commit again.

Resets
~~~~~~

``rst_n`` resets the core and ``ring_rst_n`` the ring segment. Each passes
through its own ``reset_sync`` (two flops that assert asynchronously and release
on the clock) and then two plain flops, whose output resets the domain's logic
synchronously and gates its handshake outputs. Both therefore enter reset on
the same clock edge, and no handshake output changes between edges.

A domain leaves reset on the fourth edge of its clock after its reset input
rises (two synchronizer stages and two plain flops). ``strm_ready`` comes from
a flop that is set on the first edge out of reset, so the first stream
transfer is on the sixth edge after ``rst_n`` rises, or on the seventh when a
synchronizer takes a cycle more. The response readies rise as the reset ends.
The ring has no ready, so the host must not shift or
commit before the fifth ``ring_clk`` edge after ``ring_rst_n`` rises. A shift
before then is lost.

A core reset alone:

- clears the core's active configuration (``config_valid`` low), frame state,
  rate buffers, prefetch and queues
- holds ``strm_ready``, ``cal_rsp_ready`` and ``fs_rd_rsp_ready`` low and
  ``pix_valid``, ``cal_req_valid``, ``fs_rd_req_valid`` and ``fs_wr_valid`` low
  while it lasts
- afterwards, takes and drops stream words up to the next ``strm_sof``, and
  holds that word until a configuration has been applied
- clears its side of the commit handshake. The fabric's read channels must be
  reset with the core, so no response is outstanding when a core reset ends.

A ring reset alone clears the ring segment's shift registers, status copy and
its side of the handshake. The update register keeps its image, so a request
that the core still sees just after a ring reset loads a complete image. The
core keeps running with its active configuration.

Modes
~~~~~

In ``shift`` mode ``scan_en`` is 1 while the chains shift, both clocks run at
100 MHz and every clock gate is open through its test enable. The constraints
hold ``scan_en`` at 0 in ``func`` and leave it free in ``shift``, where it is
timed against 40% of the period on each clock, to the scan flops and clock
gates of that clock. Full scan uses ASAP7's SDFH flops, which
have only QN, so chains invert. The 16 chains are shared between the clocks
in proportion to their flops, 11 in ``clk`` (chains 0 to 10, 11,472 of its
11,474 flops) and 5 in ``ring_clk`` (chains 11 to 15, 4,754 of its 4,756), so no chain crosses clocks
and the longest chain, which sets the shift time, is 1,043 flops, 3% above
the mean. The chains are stitched by location after placement and ordered
again by clock leaf net once the tree stands, so that a link between two flops
sees no skew between tree branches. The reset synchronizers' flops are not
scanned.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words used
     - accesses per 8 cycles
     - user
   * - RB0, RB1
     - ``fakeram_256x64``
     - 256 (circular)
     - 1 read, up to 4 writes
     - rate buffers
   * - LB0, LB1
     - ``fakeram7_256x256``
     - 240 of 8 pixels x 32 bits
     - 1 read, 1 write
     - previous reconstructed line
   * - CAL0 to CAL2
     - ``fakeram_256x128``
     - 241 of 2 corners x 63 bits
     - up to 2 reads, or fill writes
     - corner rows
   * - FS0, FS1
     - ``fakeram_256x128``
     - 256 of 4 pixels x 30 bits
     - 2 reads, 2 writes
     - prefetched pixels of each lane

Every macro is single-ported. Read data arrives 218 ps after the clock (240 ps
with the 10% derate) and lasts one cycle. Fill writes have priority over reads.
The platform's behavioural models OR write data into the old word, so the SRAM
wrappers name the project's own models, which overwrite. The macros' area is
14,012 um2.

Floorplan
---------

The die is twice as wide as tall at 56% utilization, counting cells, taps and
macros over the core. The nine macros stand in one row along the south edge in
data-flow order, each pin edge facing a column of at least 15 um that holds
that SRAM's port registers. Above the row a band of about 55 um holds the
datapath west to east, with both lanes of a stage side by side and what they
share (tile weights, the overdrive table, the stall register and its
replicas) between them. Stream pins are on the west edge, calibration and
frame-store pins on the north, pixel pins on the east, and clocks, resets,
ring and scan on the south. Signals use M1 to M7, the supply mesh M8 and M9.

The first estimate was 7,900 um2 of cells plus 25% for hold buffers, the
clock tree, taps and repair, with 14,012 um2 of macros, so a core of about
41,000 um2 and a die near 290 x 145 um. Synthesis corrected the cell figures,
and the routed runs corrected the allowance. From the synthesized cells with
their scan twins to the routed design (taps, the tree, port and hold buffers,
repair), r05 grew by 11%, most of it in 8,275 hold buffers. Once the hold
buffers were settled at their causes (run r07), the growth at global route
was 7.2%, and the allowance is 7%:

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - at RTL freeze
   * - cells (logic cells, buffers and ties aside)
     - 50,000
     - 75,000
   * - flip-flops
     - 12,000
     - 16,230
   * - cell area
     - 7,900 um2
     - 10,780 um2
   * - scan flops in place of plain ones
     - in the allowance
     - 1,180 um2
   * - layout allowance
     - 25%, 2,000 um2
     - 7%, 840 um2
   * - macros
     - 14,012 um2
     - 14,012 um2
   * - core at 56%
     - 41,000 um2
     - 47,870 um2 (310.50 x 154.17 um, 571 rows)
   * - die
     - 290 x 145 um
     - 312.66 x 156.33 um, 48,878 um2

The planned size is therefore about 75,000 cells with two slices. The
configuration alone holds about 7,000 flops (the 151-register ring segment,
the update register and the active registers), and each decoder lane is about
14,600 cells. The outline is frozen with the RTL.

Cells use LVT where a path needs speed and RVT where it has slack, with SLVT
only on the tightest paths (11.8% of cells at synthesis, against the limit of
28%). Synthesis aims 60 ps inside the setup uncertainty, because its wire
estimate was up to 50 ps short on the demura and overdrive sums.

Clock trees
~~~~~~~~~~~

The ``clk`` root buffer stands in the band above the macro row near the
middle of the die, and the tree spreads from there. The SRAM clock pins are
taken off the net while the tree is built and then join the register tree
beside the nearest leaf buffer, each with a buffer of its own.

Each SRAM's clock offset is then chosen from its paths. An SRAM clocked
earlier than its registers gains hold slack at its inputs, which need 50 ps
of hold, and setup slack on its read paths (240 ps of derated clock-to-output
plus logic), and it loses setup slack on the paths into it, which are mostly
short. The SRAM's buffer therefore moves up its branch of the tree, a level at
a time, while its inputs miss the hold margin and the paths into it keep 30 ps
of setup. The line buffers, the pixel SRAMs and the rate buffers move up one
or two levels (30 to 50 ps at FF). The corner-row SRAMs stay beside their
leaves, because the delta expansion leaves their write data under 20 ps of
setup. An SRAM clocked late would need more hold buffers at its inputs.

The ``ring_clk`` tree is built alike. The update register copies the ring
segment flop to flop, each behind a clock gate of its own, and the two
branches part near the root, so 5% OCV on each left the copies with no hold
margin on global routes. The segment's gate is fed two buffers later (about
20 ps at FF). Of the functional paths only the ``ring_data_in`` inputs pay
for it. The segment's flops lead their scan chains, so that the links run
from the segment into the rest and gain hold as well.

The routed tree is held to these bounds at both corners:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - reason
   * - ``clk`` skew over the registers
     - 50 ps
     - twice the tree builder's bound of 25 ps, with room for the extracted
       wires
   * - ``clk`` insertion delay
     - 400 ps
     - the 5% derates each way cost up to a tenth of the insertion on paths
       whose clocks share no branch
   * - SRAM clock pin ahead of the mean register arrival
     - 120 ps at SS, 75 ps at FF
     - no SRAM input needed more than 33 ps of extra hold at FF (50 ps of
       hold and 8 ps of uncertainty against a clock-to-output of about
       25 ps), about 60 ps at SS, and a move of one tree level more
       (about 25 ps at FF, 40 ps at SS) and the extracted wires come on top
   * - SRAM clock pin behind the mean register arrival
     - 40 ps
     - each picosecond costs hold at inputs that want 50 ps
   * - ``ring_clk`` skew
     - 100 ps
     - the ring runs at 10 ns, so its skew matters for hold alone

Routed, the tree gives 31.7 ps of ``clk`` skew over the registers and 343 ps
of insertion at SS, with the SRAMs from 68.2 ps ahead of the mean register
arrival to 30.1 ps behind it (run r11).

1.2 GHz speed grade
-------------------

The level ``arbutus_dsc_fast`` is release 1.1's function closed at 1.2 GHz,
833 ps at SS. It is a new layout, synthesized and placed afresh from the
frozen RTL with ECO 1's patch, inside release 1.1's die, core, pin shapes and
pin order, so the chip can place either grade in the same spot. Release 1.0
and release 1.1 are not touched by it.

The grade's limits are the specification's, locked as a level of their own.
Two figures differ from release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 1.2 GHz grade
   * - ``clk`` in ``func``
     - 943 ps (1.06 GHz)
     - 833 ps (1.2 GHz)
   * - macro power for the IR analysis, ``fakeram7_256x256``,
       ``fakeram_256x128``, ``fakeram_256x64``
     - 2.0, 1.5 and 0.8 mW
     - 2.27, 1.70 and 0.91 mW (1.2/1.06 = 1.132 times, rounded up)

Everything else is kept: 30 ps of setup and 8 ps of hold uncertainty, 5%
OCV and 10% on the SRAMs, setup at SS and hold at FF, scan shift and
``ring_clk`` at 100 MHz, the port budgets in picoseconds, 3% of IR drop per
rail, signals on M1 to M7 and supply on M8 and M9, at least 1.99 pixels a
cycle, SLVT on at most 28% of cells, and the latencies in cycles (section
Pipeline and latency). Utilization stays in the released band, planned at
56% and routed within one point of it. The grade's limits have no entry for
the SLVT share, so the project's SLVT check holds it to 28%.

The constraints are the block's own, with the core period passed in. The
figures that follow the period change with it: the scan ports in ``func``
(40% of the period, now 333.2 ps) and the bounds on the clock crossings and
on the reset release (one core period, now 833 ps). In ``func`` the
constraints hold ``scan_en`` at 0 by case analysis, because it selects the
scan data and opens every clock gate. The scan-enable tree is therefore
timed in ``shift`` alone, at 100 MHz, as in the block (Modes).

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

A path whose delay does not change loses 943 - 833 = 110 ps of setup slack.
The external delays of the stream, calibration, frame-store and pixel ports
are absolute, so their share inside the block loses the whole 110 ps. The
scan ports in ``func`` lose 66 ps, since their external delay is 40% of the
period, and the ring ports and every port in ``shift`` lose nothing. A port
is timed against the mean register arrival. For an input, the share inside
is the period less the external delay, the setup uncertainty and the
capturing flop's setup. For an output, it is the period less the external
delay and the uncertainty, and it holds the launching register's
clock-to-output. We count 35 ps of setup, the kit's SS figure for an RVT
scan flop with slews near 40 ps (33 ps), rounded up. The path inside carries
the 5% late derate, so before derate it may take the share divided by 1.05.
A port register clocked away from the mean arrival moves its share by that
offset, which is why sign-off holds the registers on port paths near it.

.. list-table::
   :header-rows: 1

   * - port group
     - external delay (ps)
     - share inside at 943 ps
     - share inside at 833 ps
     - before derate at 833 ps
   * - stream in (``strm_valid``, ``strm_sof``, ``strm_data``)
     - 380
     - 943 - 380 - 30 - 35 = 498
     - 833 - 380 - 30 - 35 = 388
     - 369.5
   * - stream out (``strm_ready``)
     - 380
     - 533
     - 833 - 380 - 30 = 423
     - 402.9
   * - calibration in (``cal_req_ready``, ``cal_rsp_*``)
     - 510
     - 368
     - 833 - 510 - 30 - 35 = 258
     - 245.7
   * - calibration out (``cal_req_*``, ``cal_rsp_ready``)
     - 470
     - 443
     - 833 - 470 - 30 = 333
     - 317.1
   * - frame store in
     - 470
     - 408
     - 833 - 470 - 30 - 35 = 298
     - 283.8
   * - frame store out
     - 470
     - 443
     - 333
     - 317.1
   * - pixel ready in (``pix_ready``)
     - 420
     - 458
     - 833 - 420 - 30 - 35 = 348
     - 331.4
   * - pixel out (``pix_valid``, ``pix_data``, ``pix_sof``, ``pix_eol``)
     - 340
     - 573
     - 833 - 340 - 30 = 463
     - 441.0
   * - scan in, ``func``
     - 40%, 333.2
     - 500.8
     - 833 - 333.2 - 30 - 35 = 434.8
     - 414.1
   * - scan out, ``func``
     - 40%, 333.2
     - 535.8
     - 833 - 333.2 - 30 = 469.8
     - 447.4
   * - ring in both modes, and every port in ``shift``, in / out
     - 40% of 10 ns, 4,000
     - 5,935 / 5,970
     - 10,000 - 4,000 - 30 - 35 = 5,935 / 5,970
     - 5,652 / 5,686

The calibration response is the tightest port. Its 246 ps before derate must
hold the port buffer, the wire from the north edge and the logic into the
beat register and the request counters.

SRAM paths are worked from the macro's figures. The macro has a typical view
only, so every figure of an SRAM path is an estimate: the two budgets below,
the calibration row of the class table and the budgets of the write stage.
As in the released constraints, the 10% derate applies to the macro's delays
and not to its checks.

- A read comes out 218 ps after the SRAM's clock, 240 ps with the derate. The
  register that takes it has 833 - 30 - 35 - 240 = 528 ps after derate for
  wire and logic (503 ps before it), plus however far its SRAM is clocked
  ahead of the mean register arrival, at most 120 ps at SS. At 943 ps it
  had 638 ps.
- A write keeps the macro's 50 ps setup. The launching register has
  833 - 30 - 50 = 753 ps after derate for its clock-to-output, logic and
  wire (717 ps before it), less however far the SRAM is clocked ahead. At
  943 ps it had 863 ps. With the derate on the setup check as well, the
  budget would be 748 ps.

The internal classes are those of the path class report, which keeps the
worst path into each end. The third column is the released path less
110 ps. The last two are the grade's own layouts, its first placement on
placement estimates (r23) and the routed layout through the ECO stage on
extracted wires (r24), both by the flow's timing. The released runs had no
class report, so the stall and the shared values are compared by the net
report's groups in the table after this one.

.. list-table::
   :header-rows: 1

   * - class
     - released setup slack at 943 ps (run)
     - same path at 833 ps
     - first placement, placement estimates (r23)
     - routed (r24)
   * - stall (``stall_q`` and its replicas)
     -
     -
     - met
     - over +100
   * - shared values, tile weights
     -
     -
     - -28.4
     - +57.0
   * - active configuration (``u_config.active_image``)
     -
     -
     - met
     - +19.9
   * - calibration into the corner-row SRAMs (estimates)
     - +13.6 (r21)
     - -96.4
     - -19.0
     - +42.5
   * - overdrive blend
     - +31.8 (r11, ``u_od1.along_high[0][0]`` to ``u_od1.delta8[0][4]``)
     - -78.2
     - -51.3
     - +11.0
   * - demura blend
     - +13.6 or more (r21)
     - -96.4 or more
     - -31.7
     - +20.2
   * - prediction loop
     - +13.6 or more (r21)
     - -96.4 or more
     - -123.1
     - +20.5
   * - stream port
     - +13.6 or more (r21)
     - -96.4 or more
     - met
     - +9.8
   * - hold at FF
     - +8.5 (r11, r21)
     - +8.5, the period does not enter
     - +5.1 (global routes)
     - +2.1

The net report times each register's output on extracted wires, at SS for
setup and at FF for hold. Its transition limit is 320 ps at every pin.

.. list-table::
   :header-rows: 1

   * - net group (registers)
     - released setup at SS (run)
     - same nets at 833 ps
     - grade, setup at SS (r26)
     - grade, hold at FF (r26)
     - worst transition, SS / FF (ps, r26)
     - buffer depth, loads (r26)
   * - stall (8)
     - +115.5 (r11)
     - +5.5
     - +78.5
     - +17.0
     - 147.5 / 67.1
     - 2, 17
   * - tile weights (6)
     - +54.5 (r11)
     - -55.5
     - +42.9
     - +19.2
     - 103.5 / 59.8
     - 7, 81
   * - overdrive table (1,944)
     - +356.2 (r08)
     - +246.2
     - +164.8
     - +17.4
     - 174.2 / 80.5
     - 2, 13

Notes on the classes:

- The net report sees every path out of a register, and the class report
  only the worst path into each end, so the net report's figures for the
  stall and the tile weights lie below the class report's.
- The stall drives the enables of the pipeline's clock gates. The tile
  weights drive both lanes from between them. Both met by the block's
  repair, so neither was cloned. The active configuration class starts
  anywhere in the active image, which is wider than the overdrive table, and
  its worst path in r24 runs from a rate-control setting
  (``u_config.active_image[69]``) into lane 0's rate control.
- Where the released runs name no path of a class, release 1.1's worst path
  (+13.6 ps, r21) bounds it. Release 1.0's (+31.8 ps, r11) does not, because
  ECO 1 changed that layout, with 1,328 cells added and 2,651 nets routed
  again (r21). The third column keeps the released cells. A layout
  built at 833 ps sizes its cells for that period, so the first placement
  came out better on the calibration class and the overdrive blend, and
  below the bound only on the prediction loop.
- The calibration class runs from the beat register through the delta sums
  and the fill-word selection to the write pins of the three corner-row
  SRAMs. An SRAM clocked behind the mean register arrival gives its writes
  that much more time, but the clock report allows at most 40 ps, well short
  of the 96.4 ps of the third column. The grade's own synthesis and repair
  closed the class instead (r23, r24). The RTL change that it would take
  otherwise is described below.
- The blends get no register, because the latencies are fixed in cycles.
  Synthesis keeps its aim 60 ps inside the setup uncertainty (r02), because
  its wire estimate is short on these ripple-carry sums.
- The prediction loop class holds the decoder's rate control, entropy units
  and reconstruction. Each closes a loop within a group or a pixel, so none
  can take a register without breaking the group cadence. Its worst placed
  path ran from an entropy unit's length into the rate-control fullness
  (r23).
- Hold does not depend on the period, but cells made faster for setup are
  faster at FF as well and cost hold on short paths. The grade's layout
  ends at +2.1 ps with 701 hold buffers (r24), against 1,962 in release 1.0
  (r11), because its hold repair stops at the margins that cover the step
  to extracted wires (r07).

The macro powers are release 1.1's times 1.2/1.06 = 1.132, rounded up (2.264,
1.698 and 0.906 mW), 14.86 mW over the nine macros against 13.1 mW. With the
cells' current up by the same factor, release 1.1's worst static drop
(VDD 1.46%, VSS 1.00%, r21) would become about 1.66% and 1.13%. The supply
mesh and its M9 pins are released, so the 3% limit holds up to about 2.05
times release 1.1's current (3 / 1.46).

These figures are not the macros' whole power. Sign-off adds them to what the
macros' Liberty gives, which charges 1.345 pJ on every clock edge of each
macro, 29.0 mW for the nine at 1.2 GHz. Of the grade's 75.4 mW, 45.2 mW is
the macros' (r27), 14.86 mW from the figures above and about 30.3 mW from
their Liberty. The split at 943 ps is measured in r30.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ran whole on the grade's routed layout (r26) and failed. Every
check passed except power, the IR analysis and the record. The workload bench runs ``clk`` at 0.944 ns, and
sign-off takes no power from a run at another period than the mode's
0.833 ns, so the power check failed (68.68 mW at TT at the bench's period)
and the IR analysis, which needs that power, did not run. The record check
found no row of the grade in the sign-off record. The grade therefore has no
signed-off power or IR drop yet, and the drop above is an estimate. Timing
passed in both modes at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - sign-off slack (ps, r26)
     - ``func``, SS
     - ``func``, FF
     - ``shift``, SS
     - ``shift``, FF
   * - setup
     - +13.6
     - +155.2
     - +582.4
     - +708.0
   * - hold
     - +23.0
     - +1.1
     - +23.0
     - +1.1
   * - setup to outputs
     - +64.4
     - +172.4
     - +5,655.3
     - +5,806.0
   * - reset release (recovery at the synchronizers)
     - +729.4
     - +778.9
     - +729.4
     - +778.9

The worst setup path at SS is the stream port's (``strm_valid`` to
``u_ingress.tail_data[63]``), and the worst hold path at FF is a scan link
into ``u_config.active_image[29]``. All 2,337 clock crossings are listed and
synchronized or qualified, and every path between the clocks is timed or
bounded. The own checks give an SLVT share of 12.3% of the final netlist
(r26), against 6.5% in release 1.1 (r21).

Closure order
~~~~~~~~~~~~~

A path class that misses is closed by the first of these that meets it:

1. footprint-neutral measures: Vt swaps within a footprint, and clock
   offsets at the SRAMs and at the port registers, within the bounds of the
   clock report (section Clock trees) and sign-off's hold of port registers
   near the mean arrival
2. sizing and buffering
3. cloning of the shared-value registers
4. an RTL change for this level alone, as a patch of its own applied after
   ECO 1's patch

In r24 every class met on the routed layout by the block's own repair, so
the grade has no clone and no RTL patch, and its RTL is release 1.1's.

Write stage of the corner-row SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The calibration class was the one expected to need step 4. The grade does
not have this change (r24), and it is held in reserve for a later layout
that misses the class.

A write register would stand between the delta expansion and the three
corner-row SRAMs, and each SRAM would be written from it a cycle later. Its
134 data and address flops (the 126-bit fill word and its 8-bit address)
load only when the expansion gives a word. The three write enables load in
every cycle from the expansion, so they are low in a cycle without a word,
and reset clears them. The port arbitration and each SRAM's chip and write
enables take the registered enables. An enable held with the word would
write it again in every cycle without a new word and take the port from the
first read of its row, which is the read that the late count below frees.
The register is outside the stall, like every fill write, and writes keep
their priority over reads.

Row-ready (``rows_ready``) would then count the rows whose last word is in
its SRAM, from a copy of the fill count (``fill_row``) taken a cycle late.
That copy must clear at a frame start together with the fill count, because
a copy a cycle late would still hold the last frame's rows and let the first
reads start at once. The stage carries an immediate assertion that no
corner-row SRAM is read and written in one cycle, since a dropped first read
changes no pixel (below).

The expansion would then end at a flop, with 833 - 30 - 35 = 768 ps after
derate, and the write pins would get a cycle of their own, 753 ps for the
register's clock-to-output and the wires to the macros. The register belongs
at the end of the expansion, so that the wires to the three macros lie
behind it. In release 1.1 the whole path took 943 - 30 - 50 - 13.6 =
849.4 ps with the SRAM clock at the mean arrival (r21). With those cells, the
wire and buffers from the end of the expansion to the write pins must take
at least 849.4 - 768 = 81.4 ps of it for the stage to close the class. r21
gives no such split, and a layout that misses has a path of its own, so the
split is read from that layout. The cost is 126 + 8 + 3 + 9 = 146 flops,
53 um2 at 0.3645 um2 for the kit's RVT scan flop, and hold buffers on SRAM
inputs fed straight from registers, unless the corner-row SRAMs are then
clocked earlier.

Without the delay on row-ready, reads would start a cycle too early. Take a
frame start with demura on. The first tile needs corner rows 0 and 1, so no
read is issued until two rows are complete, and row 1 is filled into CAL1.
At full width, word 240 of a row holds its last corner, 480. In cycle n the
expansion gives word 240 of row 1, which is loaded into the write register
at the end of the cycle, and the fill count steps from 1 to 2 at the same
edge.

.. list-table::
   :header-rows: 1

   * - cycle
     - fill count
     - count a cycle late
     - write at CAL1
     - row-ready and read on the fill count
     - row-ready and read on the late count
   * - n
     - 1
     - 1
     - word 239
     - low, none
     - low, none
   * - n+1
     - 2
     - 1
     - word 240
     - high, word 0 of CAL0 and CAL1
     - low, none
   * - n+2
     - 2
     - 2
     - none
     - high, word 120
     - high, word 0 of CAL0 and CAL1
   * - n+3
     - 2
     - 2
     - none
     -
     - high, word 120

On the fill count, CAL1 sees the write of word 240 and the read of word 0 in
cycle n+1, and it has one port. The write has the port, so the read is not
made and lane 0's first tile takes wrong bottom corners. These weigh 0 on
the first line of the tile row, and the next line reads them again, so no
pixel changes and no bench run can show the missing delay (r25). Every
bench run trips the assertion without the delay. With the read first
instead, word 240 would never be written, and lane 1's last tile of every
line in tile rows 0 and 1 would take a wrong corner. On the late count, the
read comes a cycle after the write. In release 1.1, word 240 is written in
cycle n and the read comes in n+1, as it does here in n+2.

The same holds within a frame wherever a read waits for a tile row whose
bottom row is filled late. A write only moves later, so it never reaches an
SRAM before the reads of the row it replaces have left it, and the fill's
own permission can stay as it is. The cost is one cycle at each such wait,
against a drain of about 2,300 cycles at each frame boundary, and no latency
in the table of section Pipeline and latency changes.

Floorplan and clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~

The die (312.66 x 156.33 um), the core (310.50 x 154.17 um, 571 rows), the
pin shapes and the pin order are release 1.1's, and sign-off holds them to
release 1.1's final layout. Within them the grade may change:

- the places of the macros, along their row
- the places of the port registers
- the structure of the clock trees and their cells
- the clock offset of each SRAM

Each change is made with the report that calls for it (a path of the timing
or path class report, the clock report, the hold-buffer report or the net
report), and the run record gives both. The layouts of r23 and r24 kept
release 1.1's macro places and orientations. The bounds of the routed tree
stay as in section Clock trees, and the grade's tree meets them:

.. list-table::
   :header-rows: 1

   * - figure (r26)
     - SS
     - FF
   * - ``clk`` insertion at the latest sink
     - 317.1 ps
     - 192.2 ps
   * - ``clk`` skew over the registers
     - 26.6 ps
     - 18.4 ps
   * - SRAMs ahead of / behind the mean register arrival
     - 94.7 / 19.1 ps
     - 57.1 / 9.6 ps
   * - ``ring_clk`` skew
     - 60.5 ps
     - 38.7 ps

The corner-row SRAMs sit 16.5 to 19.1 ps behind the mean at SS. A tenth of
the insertion, which the derates can cost on paths whose clocks share no
branch, is 3.8% of 833 ps, against 3.6% of 943 ps for the 343 ps of r11.

Area for closure
~~~~~~~~~~~~~~~~

The core is 310.50 x 154.17 = 47,870 um2, so one point of utilization is
479 um2. Release 1.1 routed at 56.23% (r21), and the band ends at 57%, which
left 0.77 x 479 = 369 um2, about 370 um2 of cell area for closure by that
figure. The grade's layout is new, though, and its start was set by its own
first synthesis:

.. list-table::
   :header-rows: 1

   * - layout
     - design area (um2)
     - utilization
     - area left to 57% (um2)
   * - release 1.1, routed (r21)
     -
     - 56.23%
     - 369
   * - grade, first layout on global routes (r23)
     - 27,540
     - 57.53%
     - -254
   * - grade, routed (r24)
     - 27,185
     - 56.79%
     - 101

Synthesis of release 1.1's RTL gives about 550 um2 more than release 1.0's,
at either clock (r23). On placement estimates the first layout missed in
five classes. The tree stage's repair then closed setup, and on global
routes it met 833 ps with +13.4 ps of setup and +5.1 ps of hold but missed
the band (r23). Area, not timing, was then the binding limit. r24 took it
back at its sources, by synthesis at high effort with a pinned gate order,
scan-enable buffers of 32 loads, repair priced for area and hold repair that
stops at its margins. The scan-enable tree is timed in ``shift`` alone, and at
64 loads the router could not keep its drivers within the slew margin (r24).
About 100 um2 is left for any later closure, so the write stage above would
take half of it before its hold buffers.

Low-power version
-----------------

The level ``arbutus_dsc_lp`` is release 1.1's function at 1.06 GHz (943 ps
at SS) with at least 20% less power, because the chip carries the block
twice. On the ``workload`` run at the typical corner, sign-off's power check
must give at most 52.9 mW, 20% under release 1.1's 66.19 mW in the sign-off
record (r21's release run and r30 read 66.21 mW on the same layout). Power
is measured as for release 1.1, on the same run, vectors and period, so a
saving comes from the design and never from the run's activity. Every SRAM
figure rests on the macros' generated views, in which all three sizes
charge the same energy on every clock edge, so the SRAM figures and the
predictions below are estimates.

The version is a new layout in release 1.1's die, core, pin shapes and pin
order, held by a ``[frozen]`` table that starts from release 1.1's final DEF.
Its limits are the block's: the clocks, uncertainties, OCV and corners, scan
shift and ``ring_clk`` at 100 MHz, the port budgets, the macro powers for the
IR analysis, 3% of drop per rail, the routing layers and the throughput
goal. The level's own configuration adds the power goal. SLVT stays at most
28% of cells, utilization stays planned at 56% and routed within a point of
it, and every latency stays the same in cycles. Releases 1.0, 1.1 and 1.2
are not touched.

The RTL is release 1.1's, which is the frozen RTL with ECO 1's patch, and
then a power patch of this level alone. The bench, the model and the
vectors are the ECO level's, with ECO 1's test patch, and the output stays
bit-exact against them. The level's mutants and equivalence run on the
patched RTL.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.1's routed layout draws 66.21 mW on ``workload`` (r30):

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - SRAM clock edges (Liberty, 1.345 pJ on each edge of each macro)
     - 25.66
   * - SRAM power of the specification (2.0, 1.5 and 0.8 mW a macro)
     - 13.10
   * - SRAM leakage, input pins and output nets
     - 1.30
   * - registers on ``clk`` (11,530 flops)
     - 12.83
   * - ``clk`` tree (629 buffers)
     - 5.59
   * - logic and repair buffers
     - 7.65
   * - the rest (``ring_clk`` registers and tree, scan-enable tree)
     - 0.08

The logic alone, which is the total less the macros, draws 26.15 mW. The
SRAMs' chip enables are high in 10.9% to 31.6% of the run, 1.93 macros' worth
in all, so 20.2 mW of the macros' clock energy is spent in cycles without an
access. The standard cells leak 0.07 mW at TT.

Measures
~~~~~~~~

Each measure below is weighed by the saving that r30 predicts for it and by
what it costs.

.. list-table::
   :header-rows: 1

   * - measure
     - predicted saving
     - cost
     - taken
   * - a clock gate for each SRAM, enabled by its chip enable
     - 20.2 mW, less about 0.05 mW for the gates and their buffers
     - nine ICGx1 cells and nine buffers (under 10 um2), an enable path
       that now ends at a latch, and a clock-tree step of its own
     - yes
   * - SRAM inputs held still while the chip enable is low
     - at most 0.25 mW (every switching of the input nets, busy cycles
       included, and the macros' input-pin energy)
     - a holding register or latch on up to 264 bits of each SRAM, each
       register costing about 1.28 uW of clock energy, so 200 bits cost
       more than the whole saving, and a stage on write data that has
       under 20 ps of setup in the corner-row SRAMs
     - no
   * - clock gates for registers that load on an enable
     - at most 8.5 mW (the 6,419 such flops on ``clk``), by the share of
       cycles without a load, which r30 did not measure
     - a gate for each enable, scan enable wired to each gate, a deeper
       tree behind each gate with its own skew, and hold at each enable
     - no, since the SRAM gates meet the goal with 6.8 mW to spare
   * - smaller clock-tree buffers or larger clusters
     - under 1 mW of the tree's 5.59 mW, since most of it drives the
       register clock pins and their wires, which stay
     - worse clock slew (the limit is 320 ps) and skew, and hold buffers
     - no
   * - Vt swaps for leakage
     - under 0.07 mW
     - setup slack
     - no

With the SRAM gates alone the version is predicted at 66.21 - 20.2 + 0.05,
about 46.1 mW, 6.8 mW under the goal, an estimate that holds only as long as
the macros' views charge their clock energy on every edge. The layout is new, so the logic's share
moves a little too. The measure is judged on the placed and globally routed
layout before detailed routing.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper puts an ICGx1 cell in front of its macro, enabled by the
macro's own chip enable. The macro then gets a clock edge only in a cycle of
an access. In every other cycle its output holds, as it does today with the
chip enable low, so the function is unchanged. The macro keeps ``ce_in``.
The gate's test enable is tied low, because no SRAM is scanned and its
clock need not run in scan shift.

Every chip enable now also ends at the gate's enable latch, which must see it
before the gate's clock rises. None of the nine starts at a port:

.. list-table::
   :header-rows: 1

   * - SRAM
     - chip enable
     - starts at
   * - rate buffers
     - a write from the ingress, or a read while the buffer holds words and
       the read-ahead has room
     - the ingress head register, the demultiplexer's count and the
       buffer's level, all on ``clk``
   * - line buffers
     - ``sram_ce`` of the line stage
     - a register
   * - corner rows
     - a fill write, or a read of a row that the tile needs
     - the beat and fill-row registers
   * - prefetch
     - a word written from the frame-store response, or a read into the
       read-ahead
     - ``rsp_valid``, the registered ``fs_rd_rsp_valid``, and the level
       registers

The gate is clocked ahead of its macro by its own delay and the macro's
buffer after it, about two tree levels, and the latch has a setup time of
its own, so the enable has less time than it had at the macro's pin. Timing
checks the enable at the gate's clock pin. The offset search below reads
that check among the SRAM's inputs, and repair treats it as any other path.
Hold at the latch is checked at the gate's own clock, which is no later
than the macro's.

In scan shift the test enable is low, so each gate follows its chip enable,
which the shifting flops drive at random. The macros may then take random
accesses, which no chain reads. Shift timing is at 100 MHz.

In a core reset every chip enable is low, because the counts, levels and
valid registers behind them are reset, so the gates close. The latch takes
its value in each low phase of ``clk``, so the first access after a reset is
clocked in its own cycle. A ring reset reaches no chip enable.

In a stalled cycle the gate follows the chip enable like in any other. Some
accesses go on during a stall, because the rate buffers' writes, the
prefetch's writes and read-ahead and the corner-row fills do not stop for
it. The chip enable is the same signal that the macro sampled before, so no
access is added or lost.

Clock tree behind the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-tree stage takes every SRAM clock pin off its net, hangs the SRAM
on a register leaf at the offset that its paths call for, and fails when no
register leaf lies under the pin's net. A gate's output net has no register
leaf. Where an SRAM's clock net is driven by a clock gate, the gate therefore
takes the SRAM's place in that search: the gate's clock pin comes off the
net before the tree is built, and afterwards the gate is hung on the register
tree beside the leaf nearest to it. The SRAM keeps a buffer of its own after
the gate, of the leaf driver's size, so its pin sees a clock slew within
60 ps at TT.

The gate delays its SRAM by about one tree level, so it starts one level
above the leaf's driver. The offset search then moves the gate up the
branch, a level at a time, while the SRAM's inputs or the gate's enable miss
the hold margin and their paths keep 30 ps of setup. Each SRAM still arrives
within its window of the mean register arrival (at most 120 ps ahead at SS,
75 ps at FF, and 40 ps behind). For a gated SRAM the window is also a
stop, 10 ps inside its bounds: the search moves no gate that would take its
SRAM more than 110 ps ahead at SS or 65 ps at FF, leaves any hold miss that
this stops to hold repair, and keeps moving a gate whose SRAM starts more
than 30 ps behind. It
stops at the root. The step runs only where such a gate exists, so the
released levels' trees are unchanged (their final DEFs rebuild byte for
byte).

Checks of the version
~~~~~~~~~~~~~~~~~~~~~

The bench cannot see a gated clock edge, since the macro samples ``ce_in``
as well, so a gate that opens too often changes no output. An own check
runs the ``workload`` test on the version's RTL with the SRAM activity probe
beside the bench and requires each macro's clock to rise exactly once in
each cycle with its chip enable high (``make lp-sram-gating``). On release
1.1's RTL, whose macros are clocked in every cycle, it fails. Sign-off's
mutants of the version are drawn from the patched RTL and judged by the
bench alone, so a mutant of a gate's enable or test enable would survive it
and is argued with this check.

Result
~~~~~~

The globally routed layout was estimated at 45.5 mW (r32), and the routed
one drew 45.82 mW in sign-off's power check, 30.8% under release 1.1 and
7.1 mW under the goal (r33). The macros drew 19.91 mW against 40.06 mW, and
the logic alone 25.90 mW against 26.15 mW. The layout of release 1.4 draws
45.72 mW (macros 19.93 mW), with setup +19.8 ps at SS and hold +2.7 ps at FF
(r36).

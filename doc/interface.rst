Interface
=========

The SRU takes a stream of 10-bit luma pixels and configuration words on a
32-bit valid/ready input link, and returns one 2x2 block of 10-bit output
pixels for every input pixel on a 48-bit valid/ready output link. The block
has one clock, ``clk``, and one synchronous reset, ``rst_n``. This page gives
everything that can be seen at the ports, in enough detail to verify the
block from it. The reference model implements the function described here
bit for bit.

Ports
-----

====================  =========  =====  =====  ==============================================
Port                  Direction  Width  Edge   Function
====================  =========  =====  =====  ==============================================
``clk``               input      1      south  Clock, 1.4 GHz in functional mode
``rst_n``             input      1      south  Synchronous reset, active low
``in_valid``          input      1      west   Input word is valid
``in_ready``          output     1      west   Block accepts the input word
``in_data``           input      32     west   Input word
``out_valid``         output     1      east   Output beat is valid
``out_ready``         input      1      east   Receiver accepts the output beat
``out_data``          output     48     east   Output beat
``scan_en``           input      1      south  Scan shift enable and clock-gate test enable
``scan_in``           input      16     south  Scan chain inputs
``scan_out``          output     16     south  Scan chain outputs
====================  =========  =====  =====  ==============================================

A transfer takes place at a rising edge of ``clk`` where valid and ready are
both high. A source may lower ``in_valid``, or change ``in_data``, before its
word is accepted. ``scan_en`` must be held low in functional operation, and
``scan_out`` is then low. The scan chains are stitched in the layout: chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` through the flops that the
chain table of the layout lists in order, with the inversions it gives. In
the RTL ``scan_in`` is unused and ``scan_out`` is driven low.

Input words
-----------

Bits 31:30 of ``in_data`` hold the header.

======  ==================  ===============================================================
Header  Word                Fields
======  ==================  ===============================================================
00      Pixel               9:0 luma, 28 first-of-frame, 29 last-of-frame; 27:10 ignored
01      Configuration       27:16 register address, 15:0 data; 29:28 ignored
10      Reserved            Acknowledged with status 3 and otherwise ignored
11      Reserved            Acknowledged with status 3 and otherwise ignored
======  ==================  ===============================================================

Frames
------

A frame is a raster of ``W`` columns and ``H`` rows of pixels, sent row by
row, left to right. ``W`` is the line-width register. ``H`` is not programmed
and can be any value from 1 up. The block counts columns against ``W`` and
the frame ends with the pixel flagged last-of-frame.

The block is *idle* when it holds no frame. It leaves idle when it accepts a
pixel flagged first-of-frame, which becomes pixel (0, 0). Every later pixel
takes the next raster position. The block enters the *drain* when it accepts
the pixel flagged last-of-frame. In the drain it stops accepting words,
computes the remaining blocks with replicated bottom rows and right columns,
and returns to idle once every block of the frame has been transferred on the
output link and every acknowledgment queued before the drain has been sent.

Malformed input never hangs the block. A frame that lacks its last-of-frame
pixel takes the following pixels as its own, first-of-frame flags included,
up to the next pixel flagged last-of-frame.

=========================================  ==========================================================
Input                                      Response
=========================================  ==========================================================
Pixel without first-of-frame while idle    Consumed and dropped, with no acknowledgment,
                                           also when it is flagged last-of-frame
First-of-frame flag inside a frame         Ignored; the pixel takes the next raster position
Last-of-frame flag at column ``c < W-1``   The frame ends at the end of this row. The block pads
                                           columns ``c+1 .. W-1`` of the row with copies of this
                                           pixel, as if they had been sent, then drains
Pixel flagged first and last while idle    A frame of one row, padded as in the row above
Reserved header                            Consumed, acknowledged with status 3, otherwise ignored
Configuration word inside a frame          Consumed, not applied, acknowledged with status 1
Unknown address or out-of-range value      Not applied, acknowledged with status 2
=========================================  ==========================================================

Input timing
------------

``in_ready`` is low in the cycle after every acceptance, and stays low until
the word held in the input register has been handled. While the block is
idle, ``in_ready`` is high except in the cycle after an acceptance and while
the acknowledgment queue is full. Inside a frame it rises again only when the
luma store can take the next pixel, and never earlier than 8 cycles after the
previous acceptance, so pixels of a frame are accepted at least one slot
(8 cycles) apart. From the acceptance of the last-of-frame pixel it stays low
until the block is idle. After the drain it rises in the second cycle after
the transfer of the frame's last block. While the acknowledgment queue is
full it stays low. With ``out_ready`` held low from idle, the block takes
four or five acknowledged words before ``in_ready`` stays low, five when
they are offered back to back. ``in_ready`` is also gated by ``rst_n``
directly, so it is low in every cycle where ``rst_n`` is low.

Configuration registers
-----------------------

The block holds ``2 x LAYERS + 2`` convolution stages. Stage 0 is the first
layer (3x3, luma to eight channels). For each depthwise-separable layer ``k``
(1 to ``LAYERS``) stage ``2k - 1`` is its 3x3 depthwise filter and stage
``2k`` its pointwise convolution. Stage ``2 x LAYERS + 1`` is the output
layer. At ``LAYERS = 3`` the stages are 0 to 7.

Address bits 11:10 select the page. Page 0 holds the stages, with the stage
number in bits 9:7 and the offset in bits 6:0. Page 1 holds the global
registers.

==========================  =============  ========================================  ===========  =========
Register                    Address        Meaning                                   Value range  Reset
==========================  =============  ========================================  ===========  =========
3x3 weight                  s, 0 .. 71     Offset ``9 c + 3 i + j``: channel ``c``,  data 7:0     0
                                           window row ``i``, column ``j``
Pointwise weight            s, 0 .. 63     Offset ``8 o + c``: output ``o``,         data 7:0     0
                                           input channel ``c``
Output-layer weight         s, 0 .. 31     Offset ``8 o + c``: residual ``o``,       data 7:0     0
                                           input channel ``c``
Bias                        s, 96 .. 103   Offset ``96 + o``: output channel ``o``   data 15:0    0
                                           (96 .. 99 for the output layer)
Shift                       s, 112         Right shift of the stage                  0 .. 23      0
Line width ``W``            0x400          Pixels per line                           64 .. 1920   1920
Output low                  0x401          Lowest output pixel value                 0 .. 1023    0
Output high                 0x402          Highest output pixel value                0 .. 1023    1023
==========================  =============  ========================================  ===========  =========

Here ``s`` stands for the stage number in bits 9:7. Weights are signed 8-bit
(data bits 15:8 are ignored), biases signed 16-bit, and the shift and width
unsigned. Window row ``i`` and column ``j`` run from 0 at the top left to 2
at the bottom right of the 3x3 window. Any other address, a stage number over
``2 x LAYERS + 1``, a shift over 23, a width outside 64 to 1920 or an output
limit over 1023 is acknowledged with status 2 and changes nothing. The shift,
the width and the output limits are checked on all 16 data bits. At ``LAYERS = 3`` every stage number is valid.
Inside a frame every configuration word is acknowledged with status 1,
whatever its address and value.

The output limits exist from release 1.2 on. Release 1.1 has no register at
0x401 or 0x402 and acknowledges a word at either address with status 2. Every
output pixel ``p``, after the clamp of the sum to 0 .. 1023, is replaced by
``min(max(p, low), high)``, so with ``low > high`` every pixel of the block
equals ``high``. At the reset values the limits change no pixel, and the
narrow video range is set by ``low = 64`` and ``high = 940``.

A configuration word is applied only while the block is idle. It takes effect
before any pixel accepted after it. A reset returns every register to the
value in the table, so an unconfigured block returns the plain cubic upscale
of its input.

Output beats
------------

==========  ==========================================================
Bits        Pixel beat
==========  ==========================================================
9:0         Pixel (2x, 2y), top left
19:10       Pixel (2x+1, 2y), top right
29:20       Pixel (2x, 2y+1), bottom left
39:30       Pixel (2x+1, 2y+1), bottom right
40          Line flag
41          Frame flag
42          0
43          Frame-end flag, from release 1.4 (0 in releases 1.1 to 1.3)
47:44       0
==========  ==========================================================

==========  ==========================================================
Bits        Acknowledgment beat
==========  ==========================================================
15:0        Data field of the word (bits 15:0)
27:16       Address field of the word (bits 27:16)
29:28       Status
41:30       0
42          1
47:43       0
==========  ==========================================================

The line flag marks the last block of each row (``x = W-1``). The frame flag
marks the first block of a frame (``x = 0``, ``y = 0``), and the frame-end
flag its last block (``x = W-1``, ``y = H-1``), so a frame's end needs no
count of blocks against its width. Releases 1.1 to 1.3 hold bit 43 at 0 on
every beat, and from release 1.4 it is 0 only on the other pixel beats and
on acknowledgment beats. Pixel beats leave in
raster order, one per input pixel position, ``W x H`` for each frame. While
``rst_n`` is high and ``out_valid`` is low, ``out_data`` is zero. While
``rst_n`` is low its value is undefined. ``out_valid`` is gated by
``rst_n`` directly, so it is low in every cycle where ``rst_n`` is low.

For a reserved header the data and address fields of the acknowledgment are
bits 15:0 and 27:16 of the word, as for a configuration word.

======  ===================================================
Status  Meaning
======  ===================================================
0       Applied
1       Rejected, the word arrived inside a frame
2       Rejected, unknown address or value out of range
3       Rejected, reserved header
======  ===================================================

The link follows valid/ready at one beat per cycle. ``out_data`` and
``out_valid`` come straight from registers, and a beat stays on the link
unchanged until it is transferred.

Ordering
--------

=================================================  ================================================
Requests that meet                                 Outcome
=================================================  ================================================
Acknowledgment beats and pixel beats               The order between the two kinds is free. Each
                                                   acknowledgment follows the acceptance of its word,
                                                   and acknowledgments leave in the order of their
                                                   words
Configuration word while idle, then a frame        The word is applied and acknowledged before any
                                                   pixel beat of the frame
Configuration word inside a frame                  Consumed and acknowledged with status 1. Its
                                                   acknowledgment may fall among the frame's pixel
                                                   beats
Word offered in the cycle after the last-of-frame  Not accepted (``in_ready`` is low) until the block
pixel                                              is idle, then handled as while idle
Reset against a transfer                           No transfer completes at an edge where ``rst_n``
                                                   is low, on either link
=================================================  ================================================

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk`` and must be driven
synchronously to it. It must stay low for at least 8 consecutive rising
edges. Shorter pulses leave the block in an undefined state. While it is low
and in the first three cycles with it high, both ``in_ready`` and
``out_valid`` are low. After a reset the block is idle, holds no frame, no
queued acknowledgment and no output beat, and every configuration register is
at its reset value. A word can be offered in the first cycle after ``rst_n`` rises;
it is accepted once ``in_ready`` rises.

Function
--------

Each stage computes, for each of its output channels, a sum of products of
its 8-bit weights with its inputs, plus its sign-extended 16-bit bias, in a
24-bit accumulator that never overflows. The stage result is
``(acc + 2^(s-1)) >> s`` for a shift ``s > 0`` and ``acc`` for ``s = 0``,
with an arithmetic shift. Every stage but the output layer then limits the
result to 0 .. 255 (ReLU and saturation). The output layer limits it to
-512 .. 511.

* The first layer takes the 3x3 luma window at ``(x, y)``, with window row
  ``i`` at input row ``y + i - 1`` and column ``j`` at input column
  ``x + j - 1``, and gives eight 8-bit channels.
* A depthwise stage takes the 3x3 window of its input channel ``c`` and gives
  channel ``c``.
* A pointwise stage takes the eight channels at ``(x, y)`` and gives eight.
* The output layer takes the eight channels of the last layer and gives the
  four residuals ``r0`` to ``r3`` for pixels (2x, 2y), (2x+1, 2y), (2x, 2y+1)
  and (2x+1, 2y+1).

Every window replicates the border row or column of its own input: a row
index below 0 reads row 0, one over ``H - 1`` reads row ``H - 1``, and
columns likewise.

The cubic interpolator works on the input luma. For output row ``2y`` the
vertical pass takes input rows ``y-2 .. y+1`` with taps (-3, 29, 111, -9),
and for row ``2y+1`` rows ``y-1 .. y+2`` with taps (-9, 111, 29, -3), each
with ``(sum + 64) >> 7``, arithmetic and without a limit. The horizontal pass
then takes the vertical results of columns ``x-2 .. x+1`` with taps
(-3, 29, 111, -9) for output column ``2x``, and of columns ``x-1 .. x+2``
with taps (-9, 111, 29, -3) for column ``2x+1``, rounded the same way. Rows
and columns outside the frame are replicated as above. Each output pixel is
the cubic value plus its residual, limited to 0 .. 1023.

Throughput and latency
----------------------

With ``out_ready`` held high, the pixels of a frame offered back to back,
with no other word between them, are accepted exactly 8 cycles apart, at any
``LAYERS``. The output block for input position ``(x, y)`` is transferred
within ``(LAYERS + 1) x P + 160`` cycles of the acceptance of pixel
``(x, y)``, with ``out_ready`` held high, for a source that paces the pixels
of every row evenly at 9.43 cycles a pixel (the 1080p60 rate) or faster.
``P`` is the input line period (the cycles between the acceptance of the
first pixels of consecutive rows). A padded position counts as accepted one
slot after the position before it.
The testbench takes ``P`` as the mean line period of the frame, and for a
frame of one row as ``8 W``.

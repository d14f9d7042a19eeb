Specification
=============

The SRU is a super-resolution upscaler for the main video plane of a 4K
display processor. It takes 1080p luma, runs it through a small
depthwise-separable CNN, and adds the CNN's residual to a cubic 2x upscale of
the same luma. It is one flat hard macro in ASAP7, clocked at 1.4 GHz
(714 ps), with fourteen fakeram7_256x256 SRAMs at ``LAYERS = 3``. What is
seen at the ports, the register map and the arithmetic are given in the
interface description. This document gives the design behind them: the data
flow, the units and their streams, the memories, the pipeline and its
latency budget, clocks and reset, test, the floorplan and the main sizes.

Data flow
---------

The block accepts at most one input pixel every eight cycles, called a slot,
and returns one 2x2 output block per input pixel. Every layer has a slot
sequencer of its own and works through the raster of its output positions,
one position per slot. A line boundary costs no slot. Data moves from the
west edge to the east edge.

===================================  ==================================================  =======================
Unit                                 Work in each slot                                   Storage
===================================  ==================================================  =======================
Input link (``sru_input_link``)      Registers the word, routes pixels to the luma       Input register, width,
                                     store and configuration writes to the               output limits,
                                     configuration bus, queues one acknowledgment per    framing state
                                     configuration word, pads a short last row
Luma store (``sru_luma_store``)      Reads one word per four columns, builds the         2 SRAMs
                                     first layer's 3-row column and the cubic's 5-row
                                     column, writes the incoming row back
First layer (``sru_first_layer``)    3x3 convolution from luma to eight channels, one    Window, 72 weights,
                                     channel per cycle from nine 10x8-bit multipliers    8 biases
Depthwise-separable layer            3x3 depthwise filter, one channel per cycle from    4 SRAMs, window,
(``sru_ds_layer``), ``LAYERS``       nine 8x8-bit multipliers, broadcast to eight        72 + 64 weights,
copies                               pointwise lanes that multiply and accumulate in     16 biases
                                     one cycle
Output layer (``sru_output_layer``)  Four lanes take the last layer's eight channels     32 weights, 4 biases
                                     one per cycle and give four residuals
Cubic interpolator (``sru_cubic``)   Vertical pass at the luma store's column, FIFO of   Vertical FIFO
                                     vertical results, horizontal pass, residual add,
                                     clamp and output limits
Output link (``sru_output_link``)    Block FIFO with room for every block in flight,     Block FIFO,
                                     acknowledgments merged with blocks, output          acknowledgment queue
                                     register
===================================  ==================================================  =======================

``LAYERS`` is a parameter of ``sru`` from 1 to 3, set to 3.

Streams between units
---------------------

All streams carry their position implicitly in raster order, with two flags:
``last_col`` on the element of column ``W - 1`` and ``last_row`` on every
element of the stream's last row. A unit that starts a frame knows ``W`` from
the width register, which cannot change inside a frame. The luma store learns
the last input row from the pixel flagged ``end_frame``, and every later
stream marks its own last row with ``last_row``.

=======================  =========================  ================================================  ============
Stream                   From, to                   Signals                                           Control
=======================  =========================  ================================================  ============
Configuration bus        input link, every stage    ``cfg_valid``, ``cfg_addr[11:0]``,                pulse
                                                    ``cfg_data[15:0]``, ``cfg_width[10:0]``
Pixels                   input link, luma store     ``pix_valid``, ``pix_luma[9:0]``,                 valid/ready
                                                    ``pix_last_col``, ``pix_end_frame``,
                                                    ``pix_ready``
First-layer columns      luma store, first layer    ``l1col_valid``, ``l1col_data[29:0]``,            valid/ready
                                                    ``l1col_last_col``, ``l1col_last_row``,
                                                    ``l1col_ready``
Vertical columns         luma store, cubic          ``vcol_valid``, ``vcol_rows[49:0]``,              valid/ready
                                                    ``vcol_last_col``, ``vcol_last_row``,
                                                    ``vcol_ready``
Feature beats            first layer or layer k-1,  ``beat_valid``, ``beat_data[63:0]``,              credit
                         layer k or output layer    ``beat_last_col``, ``beat_last_row``,
                                                    ``beat_credit``
Residuals                output layer, cubic        ``res_valid``, ``res_data[39:0]``,                fixed
                                                    ``res_last_col``, ``res_last_row``                latency
Blocks                   cubic, output link         ``blk_valid``, ``blk_data[41:0]``,                credit
                                                    ``blk_last``, ``blk_credit``
Acknowledgments          input link, output link    ``ack_valid``, ``ack_data[29:0]``,                room flag
                                                    ``ack_room``
Frame done               output link, input link    ``frame_done``                                    pulse
=======================  =========================  ================================================  ============

The configuration bus carries only writes that are applied: the input link
checks the address and value, and each stage decodes its own addresses. A
first-layer column holds window rows ``y - 1``, ``y`` and ``y + 1`` of the
first layer's output row ``y`` in bits 9:0, 19:10 and 29:20, already
replicated at the top and bottom of the frame. A vertical column holds input
rows ``Y - 2`` to ``Y + 2`` for the cubic's output row ``Y``, row ``Y - 2``
in bits 9:0, also replicated. A feature beat holds eight 8-bit channels,
channel ``c`` in bits ``8c + 7 .. 8c``. A residual holds ``r0`` to ``r3`` as
10-bit two's complement values, ``r0`` in bits 9:0. A block holds the four
output pixels in bits 39:0, the line flag in bit 40 and the frame flag in
bit 41, and ``blk_last`` marks the frame's last block.

On a credit stream the consumer has an input FIFO of ``DEPTH`` entries and
returns one ``beat_credit`` (or ``blk_credit``) pulse for each entry that it
pops. The producer starts a slot whose result will cross the stream only
while it holds a credit, and spends the credit at the slot's start, so its
result always finds room. The feature-beat FIFOs are four deep and the block
FIFO eight, because a credit returns about 20 cycles after it was spent and
a slot lasts 8.

The output layer and the cubic's add stage have a fixed latency, so the
residual stream needs no flow control. A residual for ``(x, Y)`` needs the
vertical columns of ``x - 2 .. x + 2`` of row ``Y``. These are always in the
vertical FIFO by then, because column ``x + 2`` of row ``Y`` is built when
input pixel ``(x + 2, Y + LAYERS + 1)`` enters the luma store, and the
residual depends on input ``(x + LAYERS + 1, Y + LAYERS + 1)``, which comes
later. An assertion in the cubic checks this.

Slot sequencing
---------------

A 3x3 layer's output ``(x, y)`` needs its input at columns ``x-1 .. x+1``
and rows ``y-1 .. y+1``. The layer keeps its last two input rows in its
store and receives row ``y + 1`` as it arrives, so it builds one 3-row column
for each arriving input pixel and a window of three such columns. The window
sequencer handles its columns as follows.

===============================  ================================================
Output position                  Columns taken from the column FIFO at the slot
===============================  ================================================
``x = 0``                        columns 0 and 1, with column 0 also standing for
                                 column -1
``0 < x < W - 1``                column ``x + 1``
``x = W - 1``                    none, column ``W - 1`` stands for column ``W``
===============================  ================================================

A slot starts when its columns are in the column FIFO, the compute pipeline
took its last slot at least eight cycles earlier, and the stream behind
holds a credit. The window is copied into a snapshot at the slot's start, and
the compute pipeline reads the snapshot one channel per cycle for eight
cycles, so the next slot can load the window while the current one computes.
A layer therefore finishes a line without waiting for the next line's first
pixel, and the slot of ``x = W - 1`` overlaps the arrival of the next row's
column 0.

While its first input row arrives a layer only stores it. Its last output
row, ``y = H - 1``, needs no new input: the store builds those columns from
the two stored rows, with row ``H - 1`` standing for row ``H``. This is the
drain, and every layer runs it by itself as soon as its last input row is
complete. The luma store runs ``LAYERS + 1`` drain rows for the cubic and one
for the first layer, paced by the room in the vertical FIFO and in the first
layer's column FIFO.

The input link takes a pixel into the luma store at most once per slot, so
every layer's output stream is paced at one element per slot or slower and
the line period seen at every layer is at least ``8 W`` cycles.

Stages
------

A 3x3 stage computes one output channel per cycle: channel ``c`` in the
``c``-th cycle of its slot. Nine multipliers take the window values of channel
``c`` (the first layer takes the same nine luma values in every cycle) and the
weights of channel ``c``, an adder tree sums the nine products with the bias,
and the requantizer rounds, shifts and limits the sum. A pointwise stage has
one lane for each output channel. Each lane selects its weight for the
channel in flight ahead of time, multiplies it with the broadcast 8-bit
channel value, and adds the product to its 24-bit accumulator in one cycle.
The bias enters with the first channel's product, and after the eighth
channel each lane rounds, shifts and limits, and the eight results form one
feature beat. Every multiply takes two register stages: two nibble products
in the first and their sum in the second. The output layer is a pointwise
stage with four lanes and the limit -512 .. 511.

Each stage's weights, bias and shift are registers of the stage, written from
the configuration bus behind a clock gate of their own that opens only on a
write to the stage or in reset.

Luma store
----------

Each word of a luma SRAM holds four columns of six rows: row ``r`` in field
``r mod 6`` at bits ``40 (r mod 6) + 10 p + 9 .. 40 (r mod 6) + 10 p`` for
column ``4 g + p`` of group ``g``. SRAM 0 holds groups 0 to 239 and SRAM 1
groups 240 to 479, each at address ``g mod 240``. When input pixel
``(x, r)`` arrives the word of its group has been read, the store builds the
first layer's column from rows ``r - 2``, ``r - 1`` and ``r`` and the cubic's
column from rows ``r - LAYERS - 3`` to ``r - LAYERS + 1`` (the incoming row
included where it applies). Once its columns are built, the incoming pixel is
merged into field ``r mod 6`` of the held word, and after the last column of
the group the word is written back, so the oldest row is read before the
incoming row overwrites it. The next group's word is read ahead, one read and one write per
four slots.

Feature store
-------------

Each depthwise-separable layer stores its last two input rows in row slots A
(SRAMs 0 and 1) and B (SRAMs 2 and 3). Each word holds four pixels of eight
channels, pixel ``p`` at bits ``64 p + 63 .. 64 p``, with groups 0 to 239 in
the first SRAM of a slot and 240 to 479 in the second. The incoming row is
written into the older slot, four pixels at a time, after the older slot's
word of that group has been read, and the slots swap roles at each row. Per
four slots the store reads each slot once and writes once.

SRAM and clock-gate wrappers
----------------------------

``sru_sram`` holds one fakeram7_256x256 and an integrated clock gate that
opens only in the SRAM's access cycles and in reset. Its chip enable is held
low in reset. Its read data is valid only in the cycle after a read and is
captured there. ``sru_clock_gate`` holds one ICGx1_ASAP7_75t_L, with the
enable latched while the clock is low and ``scan_en`` as the test enable.

Each layer's datapath registers sit behind a clock gate of the layer, open
while the layer has a slot in flight, an element arriving or waiting, or is in
reset, so a stall or blanking stops only the registers that have no work. The
feature store's wide registers (captured read words, the column register and
the packing lanes) have gates of their own that open only when they load or
in reset, because the store must take an arriving beat in any cycle.

Pipeline timing and latency
---------------------------

The output block for input position ``(x, y)`` must be transferred within
``(LAYERS + 1) x P + 160`` cycles of the pixel's acceptance, where ``P`` is
the input line period, with ``out_ready`` held high, for a source that paces
the pixels of every row evenly at 9.43 cycles a pixel (the 1080p60 rate) or
faster. Output ``(x, y)`` depends on input
``(x + LAYERS + 1, y + LAYERS + 1)``, so the look-ahead takes
``LAYERS + 1`` pixel periods of the 160 cycles: 32 cycles at full rate and
38 for a 1080p60 source paced evenly at the 148.5 MHz pixel clock
(9.43 cycles per pixel). The rest is budgeted as follows.

=================================================================  ======
Part                                                               Cycles
=================================================================  ======
Input register to luma store                                       2
Each 3x3 layer, from its input element's arrival to its output     22
element's arrival at the next unit (four at ``LAYERS = 3``)
Output layer, cubic horizontal pass, residual add, block FIFO      28
and output register
Margin                                                             4
Total at ``LAYERS = 3``, with 38 for look-ahead                    160
=================================================================  ======

The first layer's 22 cycles include the luma store's column build.

Clocks and modes
----------------

=====  =====  ======  ================================================
Mode   Clock  Period  Notes
=====  =====  ======  ================================================
func   clk    714 ps  ``scan_en`` held at 0 by case analysis
shift  clk    10 ns   ``scan_en`` free, so shift and slow capture are
                      both timed
=====  =====  ======  ================================================

Uncertainty is 20 ps for setup and 8 ps for hold in both modes. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 5% OCV
derates and extracted parasitics. The fakeram7_256x256 view is typical-only
(218 ps clock to output, 50 ps setup and hold at every corner), so it takes
a 10% derate, and every figure that rests on it is an estimate.

Hold is repaired to a margin of 10 ps above the 8 ps uncertainty, at SS and
FF, from the clock tree on. On release 1.0, detailed routing moved the hold
slack of endpoints near the margin by up to 8 ps at FF (0.1 percentile), and
the ECO stage repairs those on extracted wires. There the margin covers the
difference of up to 4.4 ps between the flow's extraction and the sign-off
extraction, and the 4 to 6 ps by which flat timing at the top level reads
hold inside a block worse than the block alone. The run record of the hold
margin gives the measurement.

Each SRAM's clock gate is fed from the ungated tree through a buffer placed
8 um from the feeding net's driver, away from the tree's own buffers, with
delay cells beside the gate. Each SRAM clock so arrives early by the hold
that its write inputs lack plus 30 ps, which covers the routing shift of up
to 21 ps seen at SRAM inputs. After global routing, delay cells are taken out
again where the write inputs have less than 30 ps. The configuration
registers of each stage take their clock one buffer later than the stage's
other registers, which they feed through short paths and which the tree
clocks 5 to 7 ps later at FF. The occupancy count of the output link's block
FIFO, which ``out_ready`` reaches late in the cycle, also takes its clock one
buffer later than the rest of its leaves.

Reset
-----

``rst_n`` is synchronous to ``clk``. It is registered once at the south edge
and once more in each unit, so the internal reset of every unit follows
``rst_n`` by two cycles. Every clock gate opens while the internal reset is
asserted, so every register sees reset edges, and the SRAM enables are held
low. ``in_ready`` and ``out_valid`` are also gated by ``rst_n`` itself, so no
transfer completes at an edge where ``rst_n`` is low, and they stay low until
the internal reset has been released. The minimum assertion of 8 edges covers
the two register stages, the latch of each clock gate and a reset edge of
every register, with margin.

Test
----

Full scan uses 16 chains of balanced length, and every register is on a
chain. The chains are stitched by placement and ordered again once the clock
tree is built. All flops are put in one order, clock gate by clock gate from
the latest mean arrival to the earliest, and leaf by leaf within a gate, from
the earliest flop of a leaf to its latest, and the chains take that order in
turn. A link between leaves then runs from a later clock to an earlier one
wherever the leaves' arrivals allow it. ASAP7's scan flop (SDFH) has only QN and no reset pin,
so every register takes the synchronous reset through its data path and the
chains invert. Every clock gate's test enable is ``scan_en``, so shift reaches
every register. The scan ports are declared in the RTL with ``scan_out``
driven low, and are rewired when the chains are stitched.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers.

=========  =====  ===========  ============  ==================  ======
Ports      Mode   Input delay  Output delay  Driver              Load
=========  =====  ===========  ============  ==================  ======
in_*       func   0 to 285 ps  0 to 285 ps   BUFx2_ASAP7_75t_L   3 fF
out_*      func   0 to 355 ps  0 to 355 ps   BUFx4_ASAP7_75t_L   10 fF
rst_n      both   0 to 100 ps                BUFx2_ASAP7_75t_L
scan_en    shift  0 to 3 ns                  BUFx2_ASAP7_75t_L
scan_in    shift  0 to 3 ns                  BUFx2_ASAP7_75t_L
scan_out   shift               0 to 3 ns                         3 fF
=========  =====  ===========  ============  ==================  ======

Both link budgets leave under 430 ps inside the block, so ``in_data`` and
``in_valid`` go straight into registers, ``out_ready`` meets only the output
register's load enable and the block FIFO's pop, and ``in_ready`` and
``out_valid`` come straight from registers, gated only by ``rst_n``.

``rst_n`` has the longest path: from the south-edge pin to the AND gates at
``in_ready`` on the west edge and ``out_valid`` on the east edge. Its pin
stands beside ``clk`` in the middle of the south edge, so each of the two
paths is about 290 um of wire. From the west end of the south edge, where the
scan ports stand, the path to ``out_valid`` was about 415 um and missed by
24 ps at placement. With the 355 ps output budget and 20 ps of uncertainty,
a 100 ps input budget leaves 239 ps for that wire and one gate, which a
buffered route of 290 um meets at SS. The SoC's reset controller
drives ``rst_n`` from a register beside the macro, so 100 ps is enough for
it.

In shift mode the tester drives the scan ports at 100 MHz, and 3 ns on each
side leaves 4 ns for the chain ends, which keep their first and last flops
near the south edge.

Floorplan
---------

The starting utilization is (synthesized standard-cell area + macro area) /
core area = 63%, as OpenROAD's floorplan computes it, and the width is 1.3
times the height. The RTL is frozen, and the outline is fixed from the
frozen netlist, whose cells and SRAMs take 51,755.6 um2 at the floorplan.

=============  ============================  ===================
Outline        Size                          Area
=============  ============================  ===================
Die            331.118 x 255.703 um          84,668 um2
Core           326.754 x 251.370 um          82,136 um2
=============  ============================  ===================

The core starts 2.16 um inside the die on every side and is cut into whole
sites and rows, which gives 63.0% at the start. Later RTL changes need a
reason from a report, a review or a failing test, and keep this outline.

The SRAMs stand in a north row and a south row of seven, each flush with the
core edge and 84 um tall, so a band about 84 um tall runs through the middle.
Their pins are all on one 84 um edge on M4, so that edge stays vertical. In
R0 the read data pins take the lowest 37 um of the edge and the address,
enables and clock the top 5 um. The north row is placed as R0 or MY and the
south row as MX or R180, so that every SRAM's read pins face the middle band,
with ``rd_out[0]`` nearest it. The luma SRAMs stand at the west end, pins
east. Each feature store's four SRAMs stand as two facing pairs, one north
and one south, over their layer's part of the middle band, with a channel of
about 16 um between each pair. The capture registers for read words, the
column select and the packing register for write words stand in the channel,
so only pixel columns cross the channel mouth. The layers follow one another
from west to east. The output layer, the cubic horizontal pass and the
output FIFO stand at the east end of the middle band.

=====================  ==========================================================
Feature                Place
=====================  ==========================================================
Input link pins        West edge, centered on the middle band
Output link pins       East edge, centered on the middle band
``clk``                South edge, in the row gap nearest the die center
``rst_n``              South edge, beside ``clk``
Scan ports             South edge, in the gap between the luma store and layer 1
Keep-out               20 x 20 um, centered at mid-height and 0.65 x width from
                       the west edge, no cells and no M1 to M4 shapes
=====================  ==========================================================

The keep-out holds the SoC's thermal and process monitor and falls in the
middle band where layer 2's lanes would stand. Lane columns and routing pass
on either side of it, and M5 to M7 may cross it.

A slice script places, before global placement, every lane's pipeline,
coefficient and accumulator registers and every layer's window registers in
bit-ordered columns, one column per lane or channel, with bit 0 at the end
nearest the layer's SRAM read pins, and fixes them there. A second script,
run after placement and after the last ECO, reports each such register's
slice and bit order, and fails on any that are out of place.

The supply grid has rails on M1 and M2 and straps on M5, M6 and M7. The M7
straps are the block's supply pins, and the top-level grid on M8 and M9 feeds
them where its straps cross. Signals and the clock are routed on M2 to M7,
and M1 is left to the cells' pins, because a router wire on M1 that joins
two V1 cuts across a pin breaks the V0 width rule. The drop analysis
feeds the grid at those crossings and must stay within 3% per rail (21 mV at
the typical 0.70 V), with each SRAM adding 1.5 mW.

The clock enters at the south edge and is buffered as a balanced tree over
the middle band. SRAM clock pins hang on the register tree behind their own
clock gates, with an early arrival set from timing reports, so that their
50 ps hold needs few buffers. The target skew between port registers is
30 ps.

Size
----

=========================================================  =======  =====
Unit                                                       Cells    Flops
                                                           (plan)   (plan)
=========================================================  =======  =====
Input link, decoder, framing, acknowledgments              2,000    300
Luma store control and words                               1,500    600
First layer                                                8,000    1,000
Depthwise-separable layer, each                            20,000   3,500
Output layer                                               4,000    500
Cubic interpolator and residual add                        5,000    600
Output link                                                1,000    300
Total at ``LAYERS = 3``                                    81,500   13,800
=========================================================  =======  =====

Cells are counted by unit at the first synthesis, and ``LAYERS`` is then set
within 1 to 3 to come nearest 85,000. SLVT cells may be at most 32% of all
cells, and LVT is the base library.

Spare cells
-----------

Release 1.3 adds spare cells to release 1.2's final database, so that a fix
needed after the SoC's base layers have been taped out can be made in metal
alone. It is a base-layer change. No cell of release 1.2 is moved, resized
or removed, the function does not change, and release 1.3's database is
the base that a later release changes in metal only.

Cluster
~~~~~~~

The spare cells stand in clusters, and every cluster holds the same cells
from the LVT library (suffix ``_ASAP7_75t_L``).

==========  ===============  ==================  ==============================
Cell        Per cluster      Instance suffix     Use in a fix
==========  ===============  ==================  ==============================
INVx1       2                ``inv1_0``,         polarity
                             ``inv1_1``
INVx3       1                ``inv3_0``          drive
BUFx2       1                ``buf2_0``          drive, hold delay
BUFx4       1                ``buf4_0``          drive, hold delay
NAND2xp5    2                ``nand2_0``,        any logic
                             ``nand2_1``
NOR2xp33    2                ``nor2_0``,         any logic
                             ``nor2_1``
AND2x2      1                ``and2_0``          enable terms
OR2x2       1                ``or2_0``           enable terms
AOI22xp5    1                ``aoi22_0``         2:1 select with an inverter
OAI22xp5    1                ``oai22_0``         2:1 select with an inverter
XOR2xp5     1                ``xor2_0``          compare, increment
XNOR2xp5    1                ``xnor2_0``         compare, increment
SDFHx1      1, 2 in the      ``flop_0``,         state
            link clusters    ``flop_1``
TIELOx1     1                ``tielo``           holds the spare inputs low
TIEHIx1     1                ``tiehi``           holds an unused input of a
                                                 used cell high
Total       18, 19 in the
            link clusters
==========  ===============  ==================  ==============================

A cluster is named ``spare_<column>_<row>`` after its grid point, and each
of its cells ``spare_<column>_<row>_<suffix>``. The sign-off's exceptions
and the project's scripts find the spare cells by this name.

Sample fixes
~~~~~~~~~~~~

The mix and the cluster count are sized from three fixes, worked here
against the RTL of release 1.2 (``rtl/`` with the patch in ``eco/``).

**Compare in the input link.** A configuration word at 0x402 whose value
equals the high limit already held gets a status of its own. The word
compared is the one held in the input register (``word_q``, with
``word_data = word_q[15:0]``), so the fix needs no flop. Holding a new
10-bit word in a register of its own would take ten spare flops with a load
select each, the flops of five link clusters, and is beyond what the spares
are sized for. Each bit of ``word_q[9:0]`` is compared with
``range_high_q``, and the ten results are reduced to one match. The match is
qualified by the load select of ``range_high_q`` (``apply`` at 0x402), which
the netlist holds in both polarities. The match then forces the two status
bits on their way into ``ack_data_q[29:28]``. The status field has two bits
and all four codes are in use (interface description, Output beats), so the
new outcome must share one. The sample gives status 3, which otherwise marks
only a reserved header, and the host can tell the two apart because it knows
what it sent. A fifth code would need another bit through the
acknowledgment queue, whose 30 bits are all used, and that cannot be added
in metal.

================================  =====  ===================================
Part                              Cells  Kinds
================================  =====  ===================================
Compare, one cell a bit           10     XOR2xp5, XNOR2xp5, AOI22xp5 and
                                         OAI22xp5
Reduction and 0x402 load select   10     NAND2xp5, NOR2xp33, AND2x2
Status bits 29:28 forced to 3     2      OR2x2
Polarity and drive                2      INVx1, BUFx2
Total                             24
================================  =====  ===================================

The compare bits are the limiting kind. A cluster has one XOR2 and one
XNOR2, and its AOI22 and OAI22 each make one more compare bit where the
netlist holds both polarities of the two bits (``AOI22(a, ~b, ~a, b)`` and
``OAI22(a, b, ~a, ~b)`` are both XNOR). That holds for a register bit that
logic also uses in its true form, which has an inverter after the flop's
QN. The fix then takes three clusters, which give 12 compare cells, 12 NAND2
and NOR2, 3 AND2 and 3 OR2. These are the two clusters at the nearest
input-link grid point and one cluster of a neighbouring point, within 30 um.
With XOR2 and XNOR2 alone the compare would take five clusters.

**Flag in the output link.** One more flag sits beside ``out_last_q``. It
loads when the output register loads (``load = out_ready | ~out_valid_q``)
and is cleared by ``rst_local_n``. A spare flop of the output link's
cluster holds it, on the ungated clock like the output link's own
registers. The flop has no enable and no reset, so its D takes
``rst_local_n & (load ? value : flag)``. The AOI22 selects between the new
value and the flop's own QN, as ``AOI22(load, ~value, ~load, QN)``, whose
output is the selected value in its true form.

============================  =====  =============================
Part                          Cells  Kinds
============================  =====  =============================
Flag                          1      SDFHx1
Load select                   1      AOI22xp5
Select's other polarity       1      INVx1
Reset term                    1      AND2x2
Total                         4
============================  =====  =============================

A fifth cell (INVx1) is needed where the new value exists only in its true
form. The fix fits one link cluster, which keeps a second flop. A flag that
drives a port makes its flop a port register, and the port-register skew
must then be checked again.

**Term in a layer's clock-gate enable.** The register gate of each
depthwise-separable layer (``gen_layer[k].u_layer.u_gate``) opens on
``col_valid | window_busy | depthwise_busy | pointwise_busy |
~rst_local_n``. A new register stage in the layer, or a register that
loads in a cycle where none of these is high, needs one more term there.
The enable net is cut at the gate's ENA pin, and an OR2x2 joins the
existing enable with the new term, which an AND2x2 forms where it is the
product of two signals. These 2 cells come from the cluster that stands at
the gate's group. The gate latches ENA while the clock is low, and its
clock arrives ahead of its leaves, so the enable path is timed again after
the change.

==============================  =====  ========  ==========================================
Fix                             Cells  Clusters  Clusters used
==============================  =====  ========  ==========================================
Compare in the input link       24     3         both clusters of the nearest input-link
                                                 point and one of a neighbouring point (5
                                                 clusters with XOR2 and XNOR2 alone)
Flag in the output link         4      1         the nearest output-link cluster
Term in a layer's gate enable   2      1         the cluster at the gate's group
==============================  =====  ========  ==========================================

Frame-end flag
~~~~~~~~~~~~~~

Release 1.4 sets ``out_data[43]`` on the pixel beat of a frame's last block
(interface description, Output beats), in metal alone on release 1.3's
final database. The flag is ``out_last_q`` itself, which already marks that
beat and is already a port register, so no flop or select is needed, only a
path from the register to the port.

``out_last_q`` is an SDFHx1, which has only QN, so the path takes an odd
number of inversions. It runs from QN through the INVx3 of the output-link
cluster nearest the flop (``spare_21_26``, 48 um away) to the input of the
BUFx2 beside the pin that release 1.3 feeds from a tie. The port keeps its
own net and pin, and the tie goes on driving ``out_data[44]`` and
``out_data[47]``. QN through INVx1 and then BUFx4 is the other path with the
right polarity. QN through INVx1 and INVx3 drives ``~out_last_q``, which sets
the flag on every beat but the last and while ``out_valid`` is low, so the
changed netlist is proved equal to the patched RTL before it is routed.

================================  =====  ======================================
Part                              Cells  Kinds
================================  =====  ======================================
Inversion and drive               1      INVx3 (``spare_21_26_inv3_0``)
Port buffer                       0      release 1.3's BUFx2, input moved from
                                         the tie
Total                             1
================================  =====  ======================================

The INVx3 drives about 127 um of wire to the port buffer, about 20 fF, and
QN takes 48 um more of its own. The estimate at SS on the routed layout
is 326 ps of clock at the flop, 133 ps through QN, 65 ps through the INVx3
and 87 ps through the BUFx2 into 10 fF, which is 613 ps against the 649 ps
that the 355 ps output budget leaves, or 36 ps to spare. Hold at FF is
109 ps. The other output-link cluster, ``spare_22_26``, stands 68 um from
the flop.

Grid
~~~~

Every logic cell must have a cluster within 30 um, Manhattan. The grid is
derived from every standard-cell region of release 1.2's layout, and each
cluster serves the unit whose cells are nearest its grid point.

The middle band is 83.4 um tall between the SRAM rows (251.37 um of core
less two rows of 84 um). It takes three rows of clusters 27.8 um apart and
eleven columns over the core's 326.75 um, 29.7 um apart, so no point of the
band lies farther than (29.7 + 27.8) / 2 = 28.8 um from a grid point.

Each feature store's channel, about 16 um wide between its facing SRAMs,
holds the capture, column and packing registers over its whole 84 um
length. A point on the channel's centre line reaches 30 - 8 = 22 um along
it either way, so the clusters of a channel stand at most 44 um apart, and
a channel whose logic fills its 84 um takes two. There are six channels,
one north and one south for each layer. The gaps between SRAM pairs and the
strips at the ends of the SRAM rows take clusters along their length in the
same way where they hold logic.

The RTL has 47 clock gates. Gates within 15 um of each other form a group,
and a group with no grid point within 15 um gets a cluster of its own at
its centre, which serves the enable-term fix. Logic that no point reaches
within 30 um after that gets a point of its own at its farthest cell. The input link with its decoder and the output
link get a second cluster beside each of their grid points, because their
fixes take more than one cluster. Link clusters carry the second SDFHx1.

No cluster stands in the monitor keep-out, in an SRAM halo or in a slice
column's own rows. The spare stage places each cluster in free sites within
a box of 10 x 5 um around its grid point, or in the nearest such box
with room. The band's grid point at the keep-out's east edge (middle row,
x = 224.9 um) keeps its cells in the free sites of its box east of the
keep-out.

On release 1.2's layout the derivation (``scripts/spare_plan.py``) gives 70
clusters.

=================================  ========  ==========================================
Kind                               Clusters  Where
=================================  ========  ==========================================
Middle band                        33        11 columns by 3 rows
Channels                           12        two along each of the six channels
Gaps between SRAM pairs            6         two along each side of the gap between the
                                             luma store and layer 1, one in the north gap
                                             between layers 1 and 2 (logic 17.8 um deep)
                                             and one in the south gap between layers 2
                                             and 3 (37.7 um)
Clock-gate groups                  16        8 at the SRAM gates at the row ends, 8 in
                                             the band
Second link clusters               2         beside the input link's and the output
                                             link's grid points
Logic out of reach                 1         the two cells of the south gap between
                                             layers 1 and 2
Total                              70
=================================  ========  ==========================================

By region, 17 clusters serve ``gen_layer[1]``, 19 ``gen_layer[2]``, 16
``gen_layer[3]``, 5 the luma store, 4 the first layer, 3 the cubic, 2 the
output layer, and 2 each the input and output links. No grid point has the
configuration registers as its nearest unit. The east end strips and the
north gap between layers 2 and 3 hold no logic and get no cluster. The 70
clusters hold 1,264 cells, 1.35% of the block's 93,599 cells without them,
and 74 spare flops. The largest distance from a logic cell to its nearest
cluster is 28.6 um, from
``gen_layer[1].u_layer.u_feature_store.u_fifo.entry[0][58]`` to
``spare_8_20``, against 30 um.

Ties
~~~~

Every input of a spare logic cell, and the D input of each spare flop, is
held by its own cluster's TIELO, so each TIELO drives 30 or 31 inputs (29 of
the logic cells and the flops' D). The outputs of the spare logic cells are
left unloaded. The cluster's TIEHI drives nothing until a fix needs an input
held high.

The inputs are tied through a cell, not to the rails, for two reasons. An
input on a tie net is freed by cutting that net's wire on M2 to M7, which a
metal-only change may do, whereas an input strapped to the M1 rail would
need an edit on M1, where the rails and the cells' pins lie. A tie cell
also keeps gate inputs off the supply nets, as is usual practice, and gives
each input an ordinary driven net, which equivalence and the spare check
read like any other net.

Spare flops
~~~~~~~~~~~

Each spare flop is a working scan flop with nothing to capture. Its D is on
the cluster's TIELO, its scan enable on ``scan_en``, and its scan input and
QN are on a scan chain. In functional mode it captures 0 at every edge of
its clock, so its QN stays high and drives only the next flop's scan input.
In shift it moves data like any flop of its chain, and a capture between
shifts loads 0. SDFHx1 has no reset. The spare flops' clocks run in reset
like every other register's, so they hold 0 after reset and the four-state
simulation sees no unknown from them.

A spare flop takes the clock of the unit that its cluster serves. That is
the ungated clock in the input link, output link and configuration regions,
and the layer's own register gate in a layer's region (for example
``gen_layer[2].u_layer.u_gate``). A fix made with the flop then clocks it as
the unit's own registers are clocked. It never hangs on an SRAM gate, which
is fed early for the SRAM's hold, or on a configuration gate, which opens
only on a write or in reset.

No clock tree cell may be moved or resized, so the spare flops are hung on
existing leaves under these rules:

* The leaf's clock wire passes within 10 um of the flop.
* The leaf drives no port register. The port-register skew is 24.6 ps at
  release 1.2 against the 30 ps target, and leaf load adds about 1.3 ps per
  fF.
* The leaf did not take a flop in release 1.2's ECO, so that no leaf
  carries two added loads.
* No path captured on the leaf has under 13 ps of FF hold. The spare's pin
  and wire add about 2 fF, which delays the leaf by up to 3 ps, and 10 ps
  must remain.
* The leaf's TT slew is at most 50 ps, against the 60 ps limit.
* A leaf takes at most one spare flop.

The leaves of a layer's register gate run in the band, so a cluster in a
channel, a gap or at the SRAM gates of a row end often has no leaf of its
region's gate within 10 um. Its flop then stands apart from the rest of
the cluster, beside the wire of the nearest leaf that qualifies, and the
spare list gives its place. A fix that uses such a flop runs its data
wires to it, up to about 100 um.

A spare flop joins a chain only where the released order's clock rule holds.
It follows a flop of its own leaf, or the link into it leaves a flop clocked
no earlier than itself and the link out of it reaches a flop clocked no
later, by the mean FF arrivals of release 1.2. The chain's input buffer and
output gate launch and capture nothing in shift, so a spare flop may also
open or close a chain. The leaves and chains are chosen together, by a
minimum-cost flow from flops to leaves to chains, so that the 16 chains end
within one flop of each other. The spare stage repairs hold
to the flow's 10 ps margin on every relinked scan input and every loaded
leaf by adding buffers only, and reports skew, slew and hold before and
after.

Added power
~~~~~~~~~~~

The sign-off's power figure (58.11 mW at release 1.2) is taken at TT
(0.70 V, 25 C) in functional mode, with the activity of the testbench's
sustained workload at 714 ps, so the added power is estimated at that
corner. The figures below come from the TT Liberty of the kit's LVT
library, with every spare input low.

============================================  ================
Cells                                         Leakage (pW)
============================================  ================
INVx1 (2), INVx3, BUFx2, BUFx4                6,211
NAND2xp5 (2), NOR2xp33 (2), AND2x2, OR2x2     3,899
AOI22xp5, OAI22xp5                            758
XOR2xp5, XNOR2xp5                             2,371
TIELOx1, TIEHIx1                              3
SDFHx1 (D and SE low, QN high)                2,471
Cluster of 18 cells                           15,713
Link cluster of 19 cells                      18,183
============================================  ================

The flop's figure is the mean over the states of its clock and scan
input.

The leakage of 65 to 70 clusters is therefore about 1.1 uW. The clock costs
more. At 20 ps of clock slew, with D and SE low and QN high, SDFHx1 takes
0.24 and 0.38 fJ from VDD and 0.37 and 0.25 fJ from VSS on the clock's rise
and fall, 1.25 fJ a cycle in all (1.32 fJ at the 50 ps slew limit), which is
1.25 fJ x 1.4 GHz = 1.75 uW. The sign-off's power run gives 1.76 uW of
internal power for each bit of ``width_q``, an SDFHx1 on the ungated clock
whose data stays constant through the workload, which agrees. The flop's
clock pin (0.49 fF) adds 0.49 fF x 0.70 V x 0.70 V x 1.4 GHz = 0.34 uW of
switching on its leaf, and its stub of leaf wire comes on top. A spare flop
thus adds about 2.1 uW, and 75 of them about 0.16 mW, with the flops behind
a layer's gate counted at the full clock rate. The added power is about
0.16 mW, 0.3% of release 1.2's figure, before the spare stage's hold buffers,
which sign-off measures with the rest.

With the derived counts, 66 clusters of 18 cells and 4 link clusters give
66 x 15.7 nW + 4 x 18.2 nW = 1.1 uW of leakage, and 74 spare flops give
74 x 2.1 uW = 0.155 mW, so the estimate is 0.16 mW.

Sign-off measured 58.22 mW at the workload on release 1.3's layout (record
run 1.3), 0.11 mW above release 1.2's 58.11 mW. Sequential power rose by
0.080 mW against the 0.130 mW that 74 flops at the full clock rate would
take, because 66 of the spare flops sit behind a unit's register gate,
which is closed for part of the workload. Clock power rose by 0.029 mW,
leakage and combinational power by 0.006 mW together.

Release 1.2
-----------

Release 1.2 adds the output limits of the interface description (registers
0x401 and 0x402). It was made after release 1.1 was signed off, so the RTL,
scripts and routed database of release 1.1 stay as they are, and the change
is a functional ECO on that database.

The two registers sit beside the width register in the input link, on the
ungated clock. A unit behind a clock gate would miss the write, because its
clock is shut while the block is idle, which is when writes are applied. The
address check of the input link accepts both addresses. The limits are static
inside a frame, and the compare and select follow the clamp in the cubic's
residual-add stage, with no new register stage, so the latency budget and the
cubic's clock-gate enable are unchanged.

The RTL change and the matching changes of the testbench, the reference model
and the case generator are patches, which make applies to a copy of the
sources under the ECO's build folder, where every case is generated again.
The patched generator moves release 1.1's probe of an unknown address from
0x401 to 0x403. The ECO stage synthesizes the patched RTL with the same
script, copies the fan-in cones of every changed end point into release 1.1's
final database, removes the gates left driving nothing, places the new cells
with every other cell fixed, clocks the new registers from a leaf of the
ungated clock near them, stitches them into the scan chains so that the
chains stay within one flop of each other, repairs the changed nets with the
flow's 10 ps hold margin, and routes them. The ECO has its own sign-off
configuration, with the same limits and a frozen table that keeps the ports,
pins, pin order, outline and placement of release 1.1.

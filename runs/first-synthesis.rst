First synthesis
===============

The first synthesis of the full RTL at ``LAYERS = 3`` (commit 2bdcd62),
at 714 ps with every register kept, gave 81,780 cells against the planned
85,000. One layer fewer would give about 61,800, so ``LAYERS`` stays at 3,
the value nearest 85,000.

=================  =======  ======  ==========  ======  =====
Unit               Cells    Flops   Area (um2)  SLVT %  SRAMs
=================  =======  ======  ==========  ======  =====
Layer 1            19,979   4,709   2,984.7     8.4     4
Layer 2            20,014   4,709   2,985.0     7.7     4
Layer 3            20,211   4,709   2,987.7     8.0     4
First layer        6,476    1,349   926.4       14.9    0
Cubic              5,659    1,279   827.6       12.2    0
Output layer       4,554    863     622.1       12.8    0
Luma store         2,371    458     332.3       7.9     2
Output link        1,925    531     281.1       5.3     0
Input link         566      144     78.5        5.3     0
Top                25       1       2.3         0.0     0
Total              81,780   18,752  12,027.9    9.0     14
=================  =======  ======  ==========  ======  =====

The flop count is 36% over the plan's 13,800. The configuration registers
of the eight stages take 4,100 of them, each depthwise-separable layer's
feature store about 1,300 and the cubic's 32-entry vertical FIFO about 830.
The synthesis estimate missed 714 ps by 19 ps on the single-cycle multiplies.

Latency
-------

The testbench's workload run (full rate, ``out_ready`` high) measured a
worst lag excess of 124 cycles against the 160 allowed, and
``input_cycles_per_pixel`` of 8.000. The 1080p60 runs measured 132 (evenly
paced) and 126 (bursts). The units were timed in their own testbenches.

=======================================================  ======  ========
Part                                                     Plan    Measured
=======================================================  ======  ========
Input register to luma store                             2       2
First layer, luma column build included                  22      16
Each depthwise-separable layer                           22      19
Output layer, cubic, block FIFO and output register      28      17
Look-ahead at full rate                                  32      32
Total at full rate                                       156     124
=======================================================  ======  ========

The last column of each row leaves a layer one slot (8 cycles) after the
column before it, as the slot sequencing requires, so the worst block of a
row is later than these sums by up to one slot a layer.

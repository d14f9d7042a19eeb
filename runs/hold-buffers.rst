Hold buffers of the routed layout
=================================

The routed layout of release 1.0 (commit e8d1879) contains 7,270 hold
buffers (``hold*``). Hold repair adds them at the clock tree stage on
placement estimates, again after global routing, and a last few in the ECO
stage on extracted parasitics, each time to the 10 ps hold margin above the
8 ps hold uncertainty. This record sorts them by the pin at which they end
and asks how many of them the routed layout still needs.

Method
------

``scripts/hold_chains.tcl`` was run on ``final.odb`` of a build from a clean
clone of release 1.0, with the SPEF that the sign-off command extracted from
it, at FF in functional mode (``constraints/func.sdc``). Its table is
``runs/hold_chains_1.0.txt``, one line per chain end, and the run took
10 seconds on four threads::

    CORNERS=ff CLOCK_TREE_BUILT=1 STAGE_INPUT=build/sru/final.odb \
      SPEF=build/signoff/sru/parasitics/FF.spef HOLD_CHAINS_OUTPUT=runs/hold_chains_1.0.txt \
      $(PNR_RUN) scripts/hold_chains.tcl

A chain end is an input pin that a hold buffer drives and that is not itself
a hold buffer's input. Its chain is the run of hold buffers back from that
pin to the first one whose input has another driver. A buffer that fans out
serves several ends and belongs to the chain of each, so the 4,539 ends have
4,481 first and 4,513 last buffers between them. Each end is classed as the
SI pin of a scan flop, the D pin of a flop, an SRAM input, or the input of
another gate. For every end the script takes the worst hold path to it (for
another gate, the worst path through it) and gives:

* the launching and capturing instances and their rising clock arrivals at
  FF, early at the launch and late at the capture, with the difference and
  the clock reconvergence credit of the check;
* whether both clock pins hang on one leaf buffer (the same driver of the
  clock net), and whether both sit behind one clock gate (the same first ICG
  upstream, or none for both);
* the hold slack with the chain and without it.

The slack without the chain is measured on a scratch edit. The chain's
buffers are removed (``remove_buffers`` with their names), the end is timed
again and the database journal restores the buffers and their wires. The
driver's net then reaches the end without extracted parasitics and the timer
estimates it. The chain's own delay, from the first buffer's input to the
end, is listed too. Slack less that delay agrees with the removal within
1 ps on average at SI and D pins, and is 7 ps lower at SRAM and other-gate
ends, where a chain also carries a long wire that remains after removal.

Results
-------

======================  =====  ================  =========  =========  =========
End                     Ends   Buffers [1]_      Mean       Same leaf  Same gate
                                                 length
======================  =====  ================  =========  =========  =========
SI of a scan flop       3,220  4,469             1.40       5          386
D of a flop             325    337               1.04       0          8
SRAM input              321    741               2.39       0          0
Input of another gate   673    1,691             2.59       0          4
Total                   4,539  7,270             1.62       5          398
======================  =====  ================  =========  =========  =========

.. [1] Each buffer once, by the class of the ends that it serves. 32
   buffers serve ends of two classes and are counted in the total only.

Of the 673 ends at other gates, 624 have their worst hold path end at an
SRAM input, so about 950 chains serve the SRAMs' 50 ps hold requirement. The SRAM timing view is typical only, and figures at
its pins are estimates.

Hold slack at FF without the chain, by ends:

======================  ======  ======  =====  ======  =======  =====  ========
End                     < -10   -10..0  0..5   5..10   10..20   >= 20  Untimed
======================  ======  ======  =====  ======  =======  =====  ========
SI of a scan flop       5       706     746    1,011   725      25     2
D of a flop             0       0       0      21      189      115    0
SRAM input              11      83      25     22      88       92     0
Input of another gate   0       47      89     106     215      201    15
======================  ======  ======  =====  ======  =======  =====  ========

Without their chains 852 ends would fail hold, 2,020 would keep between 0
and the 10 ps margin, and 1,650 would keep the margin. By buffers, 3,011
serve only ends that would keep 0 to 10 ps, so they are there for the margin
alone, and 2,326 serve only ends that keep 10 ps or more without them. The
latter were added on the estimates of an earlier stage, and the routed
parasitics no longer call for them. No D-pin chain is needed for hold at all (its worst end
keeps 5.9 ps without it). The 17 untimed ends are the scan-input ports'
buffers and two first flops of chains, which functional mode holds constant.

Clock arrivals
--------------

The capture clock arrives 29 ps after the launch clock on average, with
little difference between links under one clock gate and links across
gates. Most of that is the 5% derate on a 170 to 200 ps insertion delay,
which the hold check gives back on the shared part of the tree. After that
credit the links differ as follows:

==============================  =====  ==============  ===================
SI links                        Ends   Raw mean (ps)   After credit (ps)
==============================  =====  ==============  ===================
Same clock gate                 386    29.4            9.1 (0.4 to 20.1)
Different gates                 2,832  28.7            14.9 (1.7 to 28.3)
Same leaf buffer                5      29.2            0.4 to 1.3
==============================  =====  ==============  ===================

At SRAM ends the figure after credit is 20.8 ps on average (up to
36.6 ps), because each SRAM clock comes through its own gate and buffers.
Lines from the table, wrapped::

    gen_layer[1].u_layer.u_depthwise.acc_q[18]$_DFF_P_/SI si 1 gen_layer[1].u_layer.u_depthwise.acc_q[16]$_DFF_P_
      gen_layer[1].u_layer.u_depthwise.acc_q[18]$_DFF_P_ 175.4 204.8 29.4 -24.9 no yes 20.0 9.2 11.8
    gen_layer[1].u_layer.u_depthwise.acc_last_row_q$_DFF_P_/SI si 2 u_input_link.width_q[9]$_DFFE_PP_
      gen_layer[1].u_layer.u_depthwise.acc_last_row_q$_DFF_P_ 169.6 204.2 34.6 -12.6 no no 24.0 -2.5 27.1
    gen_layer[1].u_layer.u_feature_store.u_sram_a1.u_ram/wd_in[13] sram 3 gen_layer[1].u_layer.u_feature_store.gen_pack[0].pack_q[13]$_DFF_P_
      gen_layer[1].u_layer.u_feature_store.u_sram_a1.u_ram 168.5 208.4 39.9 -12.6 no no 38.1 -11.4 55.0

Not checked
-----------

Shift mode and the SS corner were not run, so a chain that functional FF
timing does not need may still be needed by shift hold. Each chain was
removed alone, so two chains that meet on one path were not removed
together. The slack without a chain rests on the timer's estimate of the
edited net. On the same SPEF the layout tool gives the worst FF hold path
(into ``u_sram_b1`` ``wd_in[21]``) 9.2 ps, where the sign-off report gives
8.4 ps. The sign-off command wrote one SPEF and copied it to all three
corners, so the FF figures use the same parasitics as SS.

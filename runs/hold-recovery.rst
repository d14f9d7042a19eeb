Hold-buffer recovery
====================

Release 1.0 (commit e8d1879) carries 7,270 hold buffers. The record of its
hold buffers (``hold-buffers.rst``) traces 2,832 of its 3,220 chains at scan
inputs to links between flops under different clock gates, and about 950
chains to the 50 ps hold of the SRAMs' write inputs. The runs below change
the clock stage at those causes, on the same synthesized netlist and
placement, and are judged after the clock stage and after global routing
before any of them was routed. The clock-stage runs used four threads and
the routed runs eight, with the flow's own reports. Counts come from the stage's DEF, by the pin that each hold buffer
drives.

Runs
----

=========  ====================================================  ======  =======  =========  ========
Run        Change                                                After   After    SS setup   Overflow
                                                                 clock   global   at global  edges
                                                                 stage   route    route (ps)
=========  ====================================================  ======  =======  =========  ========
1.0        release 1.0                                           4,455   7,246    +15.7      219
clock-1    chains ordered by the clock tree                      1,245   2,638    +30.5      257
clock-2    and SRAM feeds for 30 ps of write hold, the feed      732     1,230    +8.9       228
           buffer 8 um from the tree's buffers
clock-3    and the SRAM feed search over all tree nets, with     836     1,335    +13.4      276
           relays for nets over 160 um away
clock-4    and the configuration gates one buffer later          854     1,165    +12.3      292
=========  ====================================================  ======  =======  =========  ========

Ends of the hold-buffer chains after global routing:

=========  =====  =====  =====  ===========  ==================
Run        SI     D      SRAM   Other gate   Another hold buffer
=========  =====  =====  =====  ===========  ==================
1.0        3,210  325    320    663          2,786
clock-1    128    344    288    551          1,340
clock-2    109    358    144    148          491
clock-3    113    376    147    175          557
clock-4    95     149    155    182          608
=========  =====  =====  =====  ===========  ==================

Scan links
----------

After the tree is built ``flow/scan_order.tcl`` visits the flops clock gate
by clock gate, from the latest mean arrival at FF to the earliest, and leaf
by leaf within a gate, from the earliest flop of a leaf to its latest. Up to
routed-7 each chain kept the flops of its sector and was ordered alone. From
routed-8 on all flops are put in one order, which the chains take in turn,
each as many flops as before. The next leaf is the nearest whose
earliest flop is clocked no later than the flop that the chain leaves. In
routed-7, 1,476 of the 20,404 links between flops cross leaves, and 281 of
them run to a later clock because no such leaf was left, by at most 3.8 ps.
With one order (routed-8), 818 links cross leaves and 32 of them run to a
later clock, by at most 1.8 ps, and the link wire between flop centres is
46.5 mm against 60.3 mm in routed-7 and 34.7 mm in release 1.0.
Seven buffers that placement repair had put on links of the old order drove
nothing afterwards and were removed. In a model of the per-chain order on
release 1.0's placement and arrivals, links across clock gates fell from
3,204 to 181, and it gave 75.8 mm of link wire against 34.7 mm, with 177
links over 50 um. Hold buffers at SI pins fell from 3,210 to 128 after
global routing in clock-1, and to 27 in the final netlist of routed-16.

SRAM clocks
-----------

In release 1.0, seven of the fourteen SRAM clocks missed their early target
by 12 to 37 ps, because each candidate feed was judged without the buffers
that were then added. Clock-2 judges each feed with its feed buffer and a
delay cell in place, aims at 30 ps of write hold, which covers the 21 ps of
routing shift seen at SRAM inputs (``hold-margin.rst``), and puts the feed
buffer 8 um from the feeding net's driver towards the gate. Clock-3 also
tries nets further than 160 um away through three relays, which did not
help: from the root the north-west SRAM's clock arrived at 209 ps against a
target of 151 ps. The SRAMs in the north row at the west end have their
clock pins about 390 um of wire from the root, and the tree itself reaches
that corner late, so ``u_luma_store.u_sram_0`` and
``gen_layer[1]...u_sram_a0`` keep most of the remaining SRAM hold buffers.

Between the clock stage and global routing, the three SRAMs fed from the
middle of the tree lost up to 40 ps of write hold, because their long feed
wires are slower on global-route parasitics than on the placement
estimate. The global-route stage now takes delay cells out again, one at a
time, while an SRAM's write inputs have less than 30 ps of hold (routed-7
below). The last delay cell beside each gate stays: in routed-6, where it
could go too, the clock slew at the SRAM gate's input reached 96 ps at TT.

Configuration gates
-------------------

D-pin chains grew from 65 after the clock stage to 344 after global routing
in clock-1. Their launching flops are mostly configuration registers
(``u_dw_config``, ``u_pw_config``), whose gates the tree clocks 5 to 7 ps
before the gate of their stage's registers at FF (mean arrivals on
global-route parasitics: 202.7 against 209.4 ps in layer 1). Clock-4 gives
every configuration gate one BUFx2 at its clock input, and the D-pin chains
after global routing fell from 376 to 149. The weight and bias registers
then launch later into the lanes. SS setup at global routing went from
+13.4 to +12.3 ps, and the worst path was then a bias register into a
pointwise product. The word gate of each feature store launches into its
column gate in the same way (74 chains in release 1.0), and was left as it
is.

Routed runs
-----------

==========  ===============================================  ========  =====  =====  ======  ===
Run         Flow                                             Hold      SS     FF     Over-   DRC
                                                             buffers   setup  hold   flow
==========  ===============================================  ========  =====  =====  ======  ===
routed-4    release 1.0                                      7,270     +12.2  +10.1  219     0
routed-5    clock-4                                          1,868     +16.7  +10.2  242     0
routed-6    and delay cells taken out after global routing   1,067     +16.7  +10.0  226     0
routed-7    as routed-6, the last delay cell kept            1,257     +16.8  +10.0  226     0
routed-8    and one order for all chains, cut in turn        1,184     +18.2  +10.4  228     0
routed-9    and a buffer at the start of links over 8 um     1,369     +16.7  +10.2  254     0
routed-10   and power recovery after global routing          1,386     +15.8  +10.1  251     0
routed-11   routed-9 without the configuration gate buffer   n/a       +9.5   +10.4  315     0
routed-12   routed-9 and flops back to x1 at 60 ps           1,390     +1.3   +10.2  270     0
routed-13   routed-9 and flops back to x1 where they keep    1,393     +19.0  +10.1  248     0
            40 ps after the swap
routed-14   routed-8 and flops back to x1 as in routed-13    1,205     +18.5  +10.6  226     0
routed-15   and the x1 swap checks the flop's D pin too      1,204     +20.5  +10.3  226     0
routed-16   and the FIFO count flops one buffer later        1,373     +24.2  +10.5  252     0
==========  ===============================================  ========  =====  =====  ======  ===

Routed-16 is the layout of release 1.1. The sign-off command's slack check
read the worst SS setup path lower than the flow on routed-13 to routed-16,
always on the path from ``out_ready`` into the count of the output link's
block FIFO, which the flow's session with both corners loaded reads with
another port-budget reference:

==========  ====================  ==============  ==========
Run         SS setup, sign-off    FF hold         Power (mW)
            (ps)                  (ps)
==========  ====================  ==============  ==========
routed-4    +18.0                 +8.4            57.82
routed-7    +17.5                 +9.3            58.10
routed-8    +15.2                 +10.0           58.10
routed-9    +13.9                 +9.9            58.07
routed-14   +9.1                  +10.0           57.80
routed-15   +12.6                 +10.0           57.80
routed-16   +19.1                 +10.1           57.91
==========  ====================  ==============  ==========

In routed-14 the count flop had gone back to x1, whose setup time is 23 ps
against 15 ps at x3. Routed-15 keeps flops whose D pin has less than 40 ps
at their size, and the count flop stayed at x3, but the path still read
+12.6 ps. Routed-16 gives the count flops one BUFx2 on each of their two
leaf nets, so that they are clocked later than the rest of their leaves,
and reads +19.1 ps. The chain order then has 34 links to a later clock, by at
most 11.6 ps, at the count flops' delayed leaf.

The slacks are the flow's own after the ECO stage. Routed-6 was dropped for
its clock slew. In routed-16, after the ECO stage's slew margin, the 1,373
hold buffers end at 27 SI pins, 178 D pins, 193 SRAM inputs, 239 other gate
inputs and 743 other hold buffers. The SRAM inputs are those of
``u_luma_store.u_sram_0`` (100), ``gen_layer[1]...u_sram_a0`` (34),
``gen_layer[1]...u_sram_a1`` (17), ``gen_layer[3]...u_sram_b0`` (16) and
four others with 12 or fewer.

``make hold-chains`` on routed-16 with the SPEF of its sign-off record run
finds 637 chain ends: 27 at SI pins (34 buffers), 178 at D pins (194), 193
at SRAM inputs (525) and 239 at other gate inputs (620). Without its chain,
72 ends would miss hold, 64 would keep 0 to 10 ps and 486 would keep 10 ps
or more. 869 buffers serve only ends of the last kind, so they were added on
the estimates of the clock and global-route stages and the routed layout no
longer needs them. Removing them after routing is the next step that this
record points to; it was not tried.

Power
-----

The sign-off power check (TT, the sustained workload) gave these figures.
The per-instance report of the check was summed by kind of cell to find
where the power went.

==========  ==========  ===========================================================
Run         Power (mW)  Difference to release 1.0, by kind of cell
==========  ==========  ===========================================================
routed-4    57.82       release 1.0
routed-5    58.13
routed-7    58.10       hold buffers -0.27, flops +0.31, logic +0.12, setup repair
                        buffers +0.10
routed-8    58.10       flops +0.34, of which +0.31 from 1,155 flops that repair
                        sized up or moved to SLVT; flops of unchanged size +0.03
routed-9    58.07
routed-10   58.07       power recovery changed almost no cell
routed-11   57.90       setup +9.5 ps at SS
routed-12   57.81       setup +1.3 ps at SS
routed-13   57.85       flops -0.02, link buffers +0.09, other logic +0.16
routed-14   57.80       setup +9.1 ps at SS at sign-off
routed-15   57.80       setup +12.6 ps at SS at sign-off
routed-16   57.91       release 1.1
==========  ==========  ===========================================================

Removing 6,000 hold buffers saved 0.27 mW, but the chain order first cost
more than that. The new links load the flops' outputs, and the setup repair
of the clock stage, which found 349 failing ends against 14 in release 1.0,
sized up flops and added buffers. 958 flops stood at x2 to x4 after global
routing in routed-9, and 900 of them had more than 60 ps of setup slack
at their outputs by then. The global-route stage now puts such flops back to
x1 one at a time, and keeps the smaller flop only where its output still has
40 ps (routed-13). Swapping at 60 ps without that check (routed-12) took the
setup slack down to +1.3 ps. The link buffers of routed-9 cost 0.09 mW and
were taken out again, which gives routed-14, 1,157 flops sized back and
0.02 mW under release 1.0, but only +9.1 ps of SS setup at sign-off.

Power target
~~~~~~~~~~~~

Release 1.1 aims at a workload power below release 1.0's 57.82 mW. Routed-14
and routed-15 reach 57.80 mW, but their SS setup (+9.1 and +12.6 ps at
sign-off) is below the 15 ps that release 1.1 keeps. Routed-16 keeps +19.1 ps
and reads 57.91 mW, 0.09 mW (0.15%) above release 1.0, so the power target
is missed with that figure. The attempts were a shorter scan order
(routed-8), buffers on long links (routed-9), power recovery after global
routing (routed-10), no buffer at the configuration gates (routed-11) and
flops sized back to x1 (routed-12 to routed-16). The cause is the setup
repair at the clock stage: after the chain order it sizes up flops and adds
buffers in the depthwise lanes, and the power that this costs about equals
what the 6,000 fewer hold buffers save. Between runs that differ in one
small change, the workload power moved by 0.1 mW, so a margin under that is
not held by any of these runs. The power figures rest on the SRAM's
modelled power and on activity from a simulation without cell delays.

Not checked
-----------

The clock-stage runs were not routed, so their global-route figures are
estimates. The runs used the SRAM's typical-only timing view, so every
figure at SRAM pins is an estimate. Shift mode was not run in the flow,
which repairs functional mode only.

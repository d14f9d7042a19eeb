Spare cells
===========

Release 1.3 adds spare cells to release 1.2's final database (the output
range ECO's layout, ``build/sru_range``) as a base-layer change. This record
covers the layout stage ``spare`` (``flow/spare.tcl``), the plan that feeds it
(``flow/spare_leaves.tcl`` and ``scripts/spare_plan.py``) and the spare check
(``scripts/check_spares.py``). The figures come from ``make spare-handoff`` at
commit 6ff405f (run spare-1), eight threads, unless a row names another run.

.. image:: spare_cells.png
   :width: 600
   :alt: Release 1.3 layout with the 1,264 spare cells highlighted, 70
         clusters over the band, the channels, the gaps and the row ends

The picture is ``make spare-image``: every spare cell highlighted on the
final layout, wires hidden.

Grid
----

The plan reads the SRAM places, rows, blockages and components of the final
DEF, the slice columns of release 1.2's slice report, and the clock leaves
of the final database at FF and at TT. The grid follows the specification
(Spare cells, Grid).

======================================  ========  ===================================
Kind                                    Clusters  Derivation
======================================  ========  ===================================
Middle band, 86.2 to 169.5 um           33        11 columns at 29.7 um, 3 rows at
                                                  27.8 um
Channels of the six feature stores      12        logic 83.9 um deep, so two each at
                                                  a quarter and three quarters
Gaps between SRAM pairs                 6         two each side of the luma store,
                                                  one in the north gap of layers 1
                                                  and 2 (17.8 um deep), one in the
                                                  south gap of layers 2 and 3
                                                  (37.7 um)
Clock-gate groups with no point         16        8 at the SRAM gates of the row
within 15 um                                      ends, 8 in the band, of 26 groups
Second link clusters                    2         beside the input link's and the
                                                  output link's band points
Logic out of reach                      1         two cells of the south gap of
                                                  layers 1 and 2, 47.2 um from the
                                                  grid
Total                                   70        1,264 cells, 74 spare flops
======================================  ========  ===================================

Strips that were left without a cluster::

   spare_plan: south gap 127.1-136.3 um holds 2 cells, no cluster
   spare_plan: south gap 310.5-328.9 um holds 0 cells, no cluster
   spare_plan: north gap 218.8-228.0 um holds 0 cells, no cluster
   spare_plan: north gap 310.5-328.9 um holds 0 cells, no cluster

The two cells of the first got the out-of-reach cluster ``spare_13_5``. One
cluster (``spare_21_26``, the output link's second) found no room in its box
and moved one box west. The spare check's largest distance from a logic
cell to a cluster is 28.6 um, from
``gen_layer[1].u_layer.u_feature_store.u_fifo.entry[0][58]`` to
``spare_8_20``, against 30 um.

Leaves
------

Each flop takes a leaf of its region's gate: the root for the links, the
layer's register gate in a layer, and the unit's register gate in the luma
store, the first layer, the output layer and the cubic. The leaves refused
under the gates that the regions call for were:

======================================  ======  ==============================
Gate                                    Leaves  Refusals
======================================  ======  ==============================
root                                    124     12 FF hold under 13 ps, 24
                                                drive a port register, 64 took
                                                a release 1.2 flop, 8 are no
                                                tree leaf
``gen_layer[1].u_layer.u_gate``         81      68 FF hold under 13 ps
``gen_layer[2].u_layer.u_gate``         66      114 FF hold under 13 ps
``gen_layer[3].u_layer.u_gate``         112     48 FF hold under 13 ps
``u_cubic.u_gate``                      35      27 FF hold under 13 ps
``u_first_layer.u_gate``                19      20 FF hold under 13 ps
``u_luma_store.u_gate``                 33      25 FF hold under 13 ps
======================================  ======  ==============================

A refusal is counted once per cluster that looked at the leaf, so the counts
can pass the number of leaves. No leaf was refused for TT slew. Every chosen
leaf has its clock wire within 8.3 um of its flop and takes one spare flop.
The leaves of a layer's register gate run in the band, so 32 flops of
clusters in the channels, the gaps and at the row ends stand apart from
their cluster beside a leaf's wire, up to 99.2 um away (``spare_4_1``, at
the luma SRAM's gate in the south row end). The median flop stands 5.1 um
from its grid point.

Leaves and chains are chosen together by a minimum-cost flow, and each flop
then takes the cheapest link of its chain that keeps the clock rule:

==========================================  =====
Chain place                                 Flops
==========================================  =====
after a flop of its own leaf                29
between flops clocked no earlier and no     23
later than its leaf (mean FF arrival)
first of its chain                          11
last of its chain                           11
==========================================  =====

The chains end at 1,282 (14 chains) and 1,283 flops (chains 4 and 12).

Hold repair
-----------

The stage holds every start cell and every net whose pins it did not change,
and opens only the nets it changed and the data nets of the watched ends:
the relinked scan inputs and the D and SI pins of every flop on a loaded
leaf. Repair added 5 hold buffers and 15 slew buffers. The slew buffers sit
on long scan links out of spare flops (``spare_18_51_flop_0`` at the north
row end, for example, to its chain's output gate). The flow's own timing
view, on its extraction:

===================================  ==============  ==============
Figure                               Release 1.2     Release 1.3
===================================  ==============  ==============
Worst FF hold, watched ends          13.3 ps         10.2 ps
                                     (4,315 ends)    (4,389, with the
                                                     spares' scan
                                                     inputs)
Worst FF hold, all ends              10.3 ps         10.2 ps
Worst SS setup                       12.1 ps         11.7 ps
Leaf FF arrival shift, 74 leaves                     0 to 1.0 ps,
                                                     median 0.3 ps
Start cells moved or resized                         none
Nets rerouted                                        349, then 0
Router violations left                               0
===================================  ==============  ==============

::

   spare: before, worst hold of 4315 watched ends 13.3 ps at u_cubic.u_fifo.entry\[31\]\[7\]$_DFFE_PP_/SI
   spare: after, worst hold of 4389 watched ends and the spare scan inputs 10.2 ps at spare_9_5_flop_0/SI
   spare: no start cell moved or resized
   timing: spare ss setup 11.7
   timing: spare ff hold 10.2

The worst setup path is release 1.2's residual-add path
(``u_cubic.cubic_residual_q[3]`` to ``u_cubic.blk_pixels_q[0]``), 0.4 ps
thinner, and no spare cell is on it.

Clock
-----

The project's clock script on the final layouts (``final_clock.rpt``):

===================================  ==============  ==============
Figure                               Release 1.2     Release 1.3
===================================  ==============  ==============
Port-register skew, SS               26.1 ps         26.0 ps
Port-register skew, FF               14.3 ps         14.3 ps
Port-register skew, TT               18.8 ps         18.8 ps
Clock slew at sinks, TT              48.4 ps         48.4 ps
Clock slew at gates, TT              60.3 ps         60.2 ps
Registers                            20,454          20,528
===================================  ==============  ==============

The script's skew is taken against the mean arrival of all registers, which
the 74 spare flops move by 0.1 ps. The sign-off's own figures are in the
sign-off section below.

Spare check
-----------

``make spare-checks`` ran the spare check, the slice check on the stage's
placement and on the final layout, the Vt share and the scan shift
simulation::

   largest distance 28.6 um: gen_layer[1].u_layer.u_feature_store.u_fifo.entry[0][58]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) to spare_8_20, of 93565 logic cells
   spare check: PASS (70 clusters, 1264 cells, 74 flops, 0 used, largest distance 28.6 um)
   slices: 5912 registers, 0 faults
   SLVT share 13.1% of 94863 cells, within the limit of 32%
   0 output mismatches, 0 flop mismatches over 2582 shifts
   SCAN PASS

The check was seen to fail on each of the three bad inputs of ``make
spare-faults``, each a copy of the final DEF and spare list with one fault,
with that fault alone::

   FAIL  spare_11_20_and2_0: input A is on net gen_layer[1].u_layer._10555_ driven by gen_layer[1].u_layer._27588_ Y, not its cluster's TIELO or TIEHI
   FAIL  spare_11_20_flop_0: clock net gen_layer[1].u_layer._06162_ is under the SRAM clock gate gen_layer[1].u_layer.u_feature_store.u_sram_b1.u_gate.u_icg; a spare flop in gen_layer[1] must be under gen_layer[1].u_layer.u_gate.u_icg
   FAIL  spare_11_20_flop_0 and spare_11_23_flop_0: 2 spare flops share the clock leaf clknet_leaf_57_gen_layer_1__u_layer__06157_, one is allowed

Release 1.2's layout has no leaf net under an SRAM gate, since each gate's
output goes straight to its SRAM, so the second fault puts the flop on that
gate's output net. While the check was written it was also seen to fail on
hand-made faults in a test copy of release 1.2's DEF with two added
clusters: a swapped chain order, a flop missing from the chain table, an
extra load on a flop's QN, a TIEHI loading a working cell, D on the TIEHI,
scan enable on a working net, a flop under a configuration gate, a gate in
the list that does not match, a missing cell, a wrong master, a wrong
centre, a wrong region for the mix and an unplaced spare.

The spare layout's final netlist was proved equal to release 1.2's patched
RTL by the project's equivalence run (``make spare-equivalence``), with
``scan_en`` held at 0.

Frozen check
------------

The frozen table keeps ports, pins, pin order, outline, placement, logic and
the clock tree against release 1.2's final DEF, with ``spare_*``, the 41
start flops whose scan input now comes from a spare flop and the 9 scan
outputs whose chain now ends in one excepted by name. The check passed all
8 items::

   PASS  frozen       8 of 8 items passed
           note: logic: frozen.except allows 124 changes
           note: clock_tree: frozen.except allows 74 changes

The repair buffers are not named: the check refused names that matched no
change, because the logic rule already allows added buffers.

Sign-off
--------

Record run 1.3 (``signoff.rst``) signed off the spare layout with
``signoff/sru_spare.toml`` and ended in SIGNOFF PASS, 30 passed. Against
release 1.2's record run:

=================================  ==============  ==============
Figure                             Release 1.2     Release 1.3
=================================  ==============  ==============
Setup slack, SS, func              +25.3 ps        +24.9 ps
Hold slack, FF, func and shift     +10.0 ps        +10.0 ps
Port-register skew, SS             24.6 ps         24.5 ps
Clock slew at TT                   47.1 ps         47.1 ps
Power at the workload              58.11 mW        58.22 mW
Cells added, removed (frozen)                      1,214, 0
Cells moved, resized (goals)                       0, 0
Nets rerouted (frozen)                             760
=================================  ==============  ==============

The power rose by 0.11 mW against the specification's estimate of
0.16 mW: sequential power by 0.080 mW, clock power by 0.029 mW, leakage and
combinational power by 0.006 mW. The estimate counts every spare flop at
the full clock rate, while 66 of the 74 sit behind a unit's register gate,
which is closed for part of the workload.

DRC
---

The default sample of the deck (177 windows) covered 63 of the 129 grid
windows that hold spare cells, and 643 of the 1,264 spare cells::

   drc_coverage: 177 windows; added cells 1264, 643 inside a window; 10 um tiles with added cells 118, 56 with their centre inside a window
   drc_coverage: deck grid 34 by 26 windows of 9.74 by 9.83 um; 177 grid windows checked; 129 grid windows hold added cells, 63 of them checked

Further seeds of the drc check ran on the same GDS, each on its own
177 windows (``signoff run signoff/sru_spare.toml --only drc
--seed N``), and passed:

==========================  ========  ===============  ===================  ===========
Sample                      Windows   Grid windows     Grid windows with    Spare cells
                                      checked          spare cells checked  inside
==========================  ========  ===============  ===================  ===========
default (record run 1.3)    177       177              63 of 129            643
seed 2                      177       177              57                   620
seed 3                      177       177              54                   574
seed 4                      177       177              58                   541
seed 5                      177       177              50                   562
seed 6                      177       177              54                   593
seed 7                      177       177              55                   515
default and seeds 2 to 7    1,239     417              108 of 129           1,030 of 1,264
==========================  ========  ===============  ===================  ===========

Seeds 2 to 4 took about 61 minutes each at two jobs, and seeds 5 to 7 about
41 minutes each at three. 21 grid windows with spare cells were in no
sample: twelve of them hold the 17 cells of a cluster without its flop
(clusters in the channels, the gaps and at the row ends), and the others a
few cells each. In all 234 spare cells lie outside every checked window, and
were checked by the router alone::

   drc_coverage: 1239 windows; added cells 1264, 1030 inside a window; 10 um tiles with added cells 118, 96 with their centre inside a window
   drc_coverage: deck grid 34 by 26 windows of 9.74 by 9.83 um; 417 grid windows checked; 129 grid windows hold added cells, 108 of them checked

What failed on the way
----------------------

* The first plan put each spare flop only into the stretch of its own
  leaf's flops. A layer's leaves sit in three or four chains, so the chains
  ended at 1,277 to 1,286 flops and 19 flops found no leaf. Links between
  flops clocked no earlier and no later, and the chain ends, were then
  allowed, and leaves and chains chosen by the flow together.
* The flow first let a leaf take two flops through two chains, since the
  leaf had no capacity of its own.
* One flop landed 19.7 um from its leaf's wire where the wire ran through a
  full region. Leaves are now offered only where a free site lies within
  10 um of their wire.
* The first frozen table named the 20 repair buffers, and the check refused
  them as names matching no change. It also failed on the 9 scan outputs
  whose chain ends in a spare flop, which are now excepted.
* Two make runs started side by side raced on a shared stage stamp and
  failed. Runs that share release 1.2's folders go one after another.

Not checked
-----------

* The chain rule uses the mean FF arrivals of release 1.2 before the spare
  loads, and the 23 links across leaves rest on the hold repair and on
  sign-off's hold in both modes, not on a proof.
* The spare check holds one spare flop a leaf, but not the other leaf rules
  (wire distance, hold, slew, port registers); the plan applies them and
  logs each choice, and sign-off judges the result.
* No metal-only change has been made with the spares as part of release
  1.3. A later trial made two of the specification's sample fixes in a
  function-keeping form on four spare cells (run record of the metal-only
  trial); the compare in the input link, and any change of function, are
  worked on paper only.

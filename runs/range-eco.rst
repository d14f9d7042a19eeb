Output range ECO
================

Release 1.2 adds the output range registers of the input link and the range
select of the cubic's residual-add stage as a functional ECO on the routed
release 1.1 database (final database of commit b9d5f16). This record covers
the layout stage ``range`` (``flow/range_eco.tcl``) and the cone comparison
that feeds it (``scripts/eco_cones.py``), run on a copy of that database with
the patched RTL synthesized by the unchanged synthesis script.

Cone comparison
---------------

Resynthesis changes the form of most cones, also in units whose RTL did not
change, so form alone does not find the change. The comparison proves each
end point whose form differs, on a miter of the two netlists swept by SAT and
then cone by cone.

=======================================  =======
End points                               Count
=======================================  =======
in both netlists                         24,255
same form                                5,421
other form, proved equal                 18,764
changed                                  70
undecided                                0
registers only the new netlist has       20
=======================================  =======

The changed end points are the 40 ``u_cubic.blk_pixels_q`` data pins and, in
the input link, ``cfg_valid_q``, ``cfg_addr_q[11:0]``, ``cfg_data_q[15:0]``
and ``ack_data_q[29]``. Bit 28 of the acknowledgment does not change: the
low status bit marks a frame in progress and does not depend on the address
check. The changed cones hold 900 cells. The comparison took 4 minutes.

Layout
------

The first complete runs missed setup on the residual-add paths by 20 to
41 ps after routing. Three causes were found and fixed:

* New nets have no wires, and extracted parasitics gave them no wire
  capacitance at all, so repair on them saw -50 ps where placement estimates
  saw -351 ps. Repair now works on global-route estimates, which came within
  2 ps of the routed slack.
* Some residual registers stand 145 um from their pixel registers. Wire
  length alone placed the new cells poorly for those paths. Timing-driven
  incremental placement, with every start cell locked, took the routed slack
  from -32 ps to -1 ps.
* Eight new flops on one clock leaf delayed its other sinks, and hold on an
  untouched path there fell to 7.2 ps at FF (8.1 ps with two new flops a
  leaf). A leaf now takes one new flop at most.

An early run also put new flops at chain ends, where the link to the output
gate crossed the die on the flop's functional output. New flops now go only
between two flops of a chain.

===========================================  =========  =========  =========
Run                                          SS setup   FF hold    Router
                                             (ps)       (ps)       DRC
===========================================  =========  =========  =========
release 1.1                                  +24.2      +10.5      0
placement estimates, wire-length placement   -32.6      +10.4      0
global-route estimates                       -32.3      +3.2       0
timing-driven placement, second round        +0.6       +7.2       0
one new flop per clock leaf                  +12.1      +10.3      0
===========================================  =========  =========  =========

The final run took 101 s. Its summary:

.. code-block:: text

   range: cones copied 900 cells and 20 registers; repair added 900 cells
     (INV 197, BUF 196, ...), rebuilt 299 of the copied ones away and resized 296
   range: cells removed 193, listed in range_removed.txt
   range: end points reconnected 70
   range: chains of 1277 1278 flops, table in scan_chains.txt
   range: nets rerouted 1902 after the first repair, 2 after the second
   range: worst setup at SS through new cells 12.1, overall 12.1
   range: worst hold at FF through new cells 11.6, overall 10.3

The final stage on the result gives the same slack (SS setup +12.1, SS hold
+23.0, FF setup +112.1, FF hold +10.3 ps, no negative TNS) and a design area
of 54,574 um2 against 54,447 um2. The worst setup path runs from
``u_cubic.cubic_residual_q[3]`` to ``u_cubic.blk_pixels_q[0]``, and the
worst FF hold path ends at an SRAM input that the ECO did not touch.

Checks
------

* Equivalence of the final netlist with the patched RTL: equivalent (exit 0,
  25 s). The same netlist against the release 1.1 RTL is not equivalent, as
  it must be.
* Routed checks: placement legal, no router DRC marker, no unrouted net, no
  negative slack.
* Slice check: 5,912 registers, no fault. Floorplan and chain check: 18
  passed, 16 chains of 1,277 to 1,278 flops, every scan flop on one chain
  as the table lists.
* The stage fails when a start cell has moved. With one start cell moved by
  a site after the last legalization it stopped with ``range: 1 start cells
  moved``.

These checks ran with the layout stage. The sign-off command, the scan shift
simulation and the gate-level testbench on the ECO's netlist, and the hand-off
views, came later and are given below.

Sign-off
--------

``make range-final`` rebuilt the same layout (commit 3e2c606, the same
``range:`` figures), and one whole sign-off of its configuration with
``--record`` ended in SIGNOFF PASS, 30 checks passed (antenna, levels, faults
and record not applicable). Its figures: setup +25.3 ps at SS, hold +10.0 ps
at FF, cell area 15,136 um2, power 58.11 mW at the workload, lag excess 132
cycles, and the frozen check passed with 193 removed cells listed and no start
cell moved.

The release run (``runs/signoff.rst``, release run 1.2) rebuilt release
1.1's layout and the ECO from a fresh clone of commit ce8e44c with an empty
build folder. Its ECO gave the same final DEF, netlist, scan chain table,
abstract and SS model as this layout, byte for byte, and a GDS that differs
only in the dates of its library and structure headers. Its sign-off of
the ECO's configuration ended in SIGNOFF PASS with the release bars (31
passed, among them the record check against this run's rows; setup, hold,
power and the frozen counts came out equal),
and the project's own checks on the ECO's layout passed.

Size of the patch
-----------------

From the frozen check of that run, which compares the ECO's final database
with release 1.1's:

=========================  =======  ============================================
Figure                     Count    What they are
=========================  =======  ============================================
registers added            20       ``u_input_link.range_low_q[9:0]`` and
                                    ``range_high_q[9:0]``
cells added                1,521    601 cone cells that repair kept, 900 repair
                                    cells (buffers, inverters and sized gates),
                                    the 20 registers
cells removed              193      the replaced cones, listed in the frozen
                                    table with that reason
cells resized              0        start cells keep their masters
cells moved                0        the goal of the configuration
nets rerouted              3,480    every net whose wires differ from release
                                    1.1's, among them the nets of the removed
                                    cones' fan-in and fan-out
=========================  =======  ============================================

The layout stage's own log counts 1,902 nets routed again after the first
repair and 2 after the second; the frozen check also counts the nets that
were cut or joined when the cones were replaced.

Worst paths through the new logic
---------------------------------

From the timing reports of the same sign-off run (extracted parasitics,
functional mode). Each line is one of the five worst end points that the
report lists, with the count of the ECO's added cells on its path:

=====  ======  ===========================================  ========  =========
Side   Corner  Path                                         Slack     New cells
                                                            (ps)      on path
=====  ======  ===========================================  ========  =========
setup  SS      ``u_cubic.cubic_residual_q[3]`` to           +25.3     24 of 42
               ``u_cubic.blk_pixels_q[0]``
setup  SS      ``u_cubic.cubic_residual_q[15]`` to          +27.6     19 of 37
               ``u_cubic.blk_pixels_q[10]``
setup  SS      ``out_ready`` to                             +29.0     0 of 26
               ``u_output_link.u_ack_fifo.count[0]``
setup  SS      ``u_cubic.cubic_residual_q[3]`` to           +33.1     23 of 41
               ``u_cubic.blk_pixels_q[2]``
hold   FF      ``u_cubic.sum_center_q[0][9]`` to            +10.0     0 of 18
               ``u_cubic.sum_near_q[1][10]``
hold   FF      fifth worst end point                        +10.5     0 of 18
=====  ======  ===========================================  ========  =========

The worst setup path of the whole block runs through the range select: the
residual register, the residual add, the clamp and the new compare and
select, into the pixel register, all in one stage as before. None of the
five worst hold end points at FF lies on the new logic, so every hold path
through it has at least +10.5 ps in the sign-off's view; the layout stage's
own report gives +11.6 ps at FF through the new cells on its extraction.

Against release 1.1
-------------------

Release 1.1's figures are those of its release run; release 1.2's are those
of the sign-off run above.

===============================  ==================  ==================
Figure                           Release 1.1         Release 1.2
===============================  ==================  ==================
setup, func, SS                  +19.1 ps            +25.3 ps
hold, func, FF                   +10.1 ps            +10.0 ps
hold, func, SS                   +26.8 ps            +24.9 ps
setup, func, FF                  +150.9 ps           +137.8 ps
cells in the layout              92,251              93,579
cell area                        15,009 um2          15,136 um2
SLVT share                       12.3%               13.3%
wire length                      1.084 m             1.098 m
power at the workload            57.91 mW            58.11 mW
lag excess                       132 cycles          132 cycles
input cycles per pixel           8.0                 8.0
scan chains                      1,276 to 1,277      1,277 to 1,278
mutants caught, all and control  90%, 95%            93.3%, 95%
===============================  ==================  ==================

Release 1.1's worst setup path at SS, from ``out_ready`` to
``u_output_link.u_ack_fifo.count[0]`` (+19.1 ps), has +29.0 ps in release
1.2 with the same cells and wires. The stage hung ``range_low_q[9]``, 41 um
away, on that register's clock leaf ``clkbuf_leaf_83_clk`` (a BUFx4), whose
load at SS rose from 9.3 to 16.3 fF: the leaf's slew went from 36 to 58 ps
and the clock reached the register at 995.4 ps instead of 986.1 ps. With
the setup time 2.3 ps shorter at the slower slew and the input budget 1.7 ps
later, the slack rose by 9.9 ps. The gain is a side effect of the new flop's wire, not a repair. The
same late leaf raises the functional port-register skew at SS from 16.3 to
24.6 ps (``u_output_link.u_blk_fifo.count[0]``, 24.6 ps above the mean), and
the worst clock slew at TT rose from 36.4 to 47.1 ps at
``range_low_q[5]``, which stage placement moved 8.6 um from where the
placer put it and which hangs on ``clkbuf_leaf_110_clk``.

===============================  ==================  ==================
Figure                           Release 1.1         Release 1.2
===============================  ==================  ==================
port-register skew, func, SS     16.3 ps             24.6 ps
clock slew at TT, worst pin      36.4 ps             47.1 ps
===============================  ==================  ==================

DRC windows over the new cells
------------------------------

The drc check runs the kit's deck on a sample of 177 of the die's 884
windows (a grid of 34 by 26 windows of 9.74 by 9.83 um), and ``--seed``
draws another sample. Besides the default sample of the record run, four
seeds ran on the ECO's GDS (commit 3e2c606's layout, the same as the
release run's), each in a run of its own at two jobs::

    signoff run signoff/sru_range.toml --only drc --seed N --out build/signoff/rdrc-sN -j 2

Each passed its three items (the GDS holds every cell, wire, via and pin of
the database; 258 rules ran with no marker in a judged rule) in 3,257 to
3,362 s, with 112,702 to 114,374 markers in the 12 rules that stock blocks
break too, which are not judged.

``scripts/drc_coverage.py`` reads the clipped window GDS of one or more drc
runs, puts each window on the deck's grid by its centre (it finds 34 by 26
from the centres and stops when no count is clearly best or there are fewer
than 20 windows), and counts the grid windows that hold an added cell (by
the cell's centre in the final DEF; ``make range-image`` writes the list of
added cells) and were checked::

    $PYTHON_EXE scripts/drc_coverage.py --def build/sru_range/final.def \
        --added build/sru_range/added_cells.txt \
        --lef-dir $FLOW_HOME/platforms/asap7/lef --drc FOLDER [--drc FOLDER ...]

It was seen to stop on an empty folder and on a folder of one window. The
new cells lie in 40 grid windows.

==========================  ========  ===============  =======================
Sample                      Windows   Grid windows     Added cells inside a
                                      with new cells   checked window
                                      checked
==========================  ========  ===============  =======================
default (record run)        177       19 of 40         885 of 1,521
seed 2                      177       24 of 40         1,263
seed 3                      177       21 of 40         897
seed 4                      177       25 of 40         1,260
seed 5                      177       25 of 40         1,181
all five                    367       37 of 40         1,500 of 1,521
                            distinct
==========================  ========  ===============  =======================

The five samples ran the deck on 367 of the 884 grid windows (42% of the
die). Three grid windows that hold new cells were not in any sample, and
their 39 added cells were checked by the router alone (no marker in its
last detailed route):

* (14, 12), 136.34 to 146.08 um by 118.02 to 127.85 um, 29 added cells
* (15, 11), 146.08 to 155.82 um by 108.18 to 118.02 um, 4 added cells
* (18, 11), 175.30 to 185.04 um by 108.18 to 118.02 um, 6 added cells

The count of added cells inside a window takes the window's clipped GDS,
which reaches about 0.6 um past its grid place, so a cell near a border can
count for a window whose grid place it is not in.

Weaknesses
----------

* The layout stage's own extraction leaves +12.1 ps of SS setup on the
  residual-add paths; the sign-off's extraction gives +25.3 ps. Both meet
  the target, but a later change in that stage has little room.
* The range registers sit about 50 um east of the width register, between
  the configuration word registers and the cubic's pixel registers that read
  them, where incremental placement put them. They belong to the input link
  in the RTL only.
* Three of the 20 new flops lengthen their chain's scan link by 91, 117 and
  191 um (Manhattan distance, ``range_low_q[0]``, ``[5]`` and ``[2]``),
  because a new flop goes between two flops of a chain that are near its
  clock leaf but not near the flop itself. Scan shift timing has more than
  3.8 ns of setup slack, so the cost is wire and power in shift mode.
* The new flops were clocked from a leaf near their place, which can still be
  tens of microns away: the port-register skew at SS rose from 16.3 to
  24.6 ps (30 ps limit) and the worst clock slew at TT from 36.4 to 47.1 ps
  (60 ps limit), both at clock pins of leaves that took a new flop. A leaf
  choice that weighed the wire to the flop would keep these nearer release
  1.1's.
* The regenerated cases in ``build/sru_range/src/tests/cases`` keep release
  1.1's README of that folder, which does not name the range registers.
* No test programs low equal to high or high at 0. The compare and select
  are the same for those values, and the low > high frames check the case
  where one limit decides every pixel.

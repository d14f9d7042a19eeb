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

Not run: the sign-off command, the scan shift simulation and the gate-level
testbench on the ECO's netlist, the clock report and the hand-off views.

Sign-off
--------

``make range-final`` rebuilt the same layout (commit 3e2c606, the same
``range:`` figures), and one whole sign-off of its configuration with
``--record`` ended in SIGNOFF PASS, 30 checks passed (antenna, levels, faults
and record not applicable). Its figures: setup +25.3 ps at SS, hold +10.0 ps
at FF, cell area 15,136 um2, power 58.11 mW at the workload, lag excess 132
cycles, and the frozen check passed with 193 removed cells listed and no start
cell moved. The release run from a fresh clone, further DRC seeds and the
count of DRC windows over the new cells were not run yet.

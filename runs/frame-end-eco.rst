Frame-end flag
==============

Release 1.4 marks the last block of each frame on ``out_data[43]``
(interface description, Output beats) in metal alone, on release 1.3's
final database, with one spare cell. This record covers run frame-end-1,
made by ``make frame-end`` and ``make frame-end-final`` at eight threads
with the stage, the checks and the make targets of commit 5cb96a8 just
before that commit, and the checks and sign-off runs that followed on its
layout (``build/sru_frame_end``). The base is release 1.3's layout of run
spare-1.

The change
----------

The flag is ``out_last_q`` of the output link, an SDFHx1 with only QN. The
stage takes the free INVx3 of the output-link cluster nearest the flop and
moves the input of the port buffer of ``out_data[43]`` from the tie onto
that inverter's output:

::

   frame_end: spare_21_26_inv3_0, 48.0 um from u_output_link.out_last_q$_DFFE_PP_
   frame_end: _717_/A moves from net5252 (now _718_/A _721_/A _721__5252/L) to frame_end_flag
   frame_end: 4 nets changed: frame_end_flag net5252 spare_21_26_low u_output_link._0531_
   frame_end: no cell added, removed, moved, resized or left unconnected by the edit (941755 cells)

=========================  ====================================================
Net                        Change
=========================  ====================================================
``frame_end_flag``         new: ``spare_21_26_inv3_0/Y`` to ``_717_/A``, the
                           BUFx2 that drives the port
``u_output_link._0531_``   ``out_last_q``'s QN, with ``spare_21_26_inv3_0/A``
                           added to its loads
``net5252``                the tie ``_721__5252``, which keeps ``_718_/A`` and
                           ``_721_/A`` (``out_data[44]`` and ``out_data[47]``)
``spare_21_26_low``        the cluster's TIELO, with the inverter's input taken
                           off it
=========================  ====================================================

The port keeps its net and its DEF pin statement, and no tie is freed.
The other output-link cluster, ``spare_22_26``, stands 68 um from the flop
against 48 um for ``spare_21_26``.

Stage
-----

``flow/frame_end.tcl`` makes the edit and compares every cell before and
after it: place, orientation, master, placement status, and whether one of
its signal pins is on a net, since the sign-off's frozen check counted
release 1.3's 70 unconnected TIEHI cells as absent. The edit stage writes its netlist, and that
netlist was proved equal to release 1.4's patched RTL before routing.
The routing stage (``flow/frame_end_route.tcl``)
reads release 1.3's database again, starts incremental global routing,
makes the same edit, checks that its netlist equals the proved one
byte for byte, destroys the wires of the four changed nets and routes them
on M2 to M7:

::

   frame_end: the netlist before routing equals the edit stage's
   frame_end: 0 router violations left
   frame_end: no cell added, removed, moved, resized or left unconnected after routing (941755 cells)
   frame_end: before, out_last_q/D setup 55.7 ps, hold 35.1 ps
   frame_end: after, out_last_q/D setup 55.5 ps, hold 35.1 ps

The two stages took 55 s together with the proof. The final stage and the
views took 2.5 minutes more.

Port path
---------

The path of ``out_data[43]`` on the stage's extracted wires, against the
355 ps output budget at 10 fF, with the budget taken from the routed clock
arrival:

======  ======  ========  =============================================
Corner  Check   Slack     Path (ps)
======  ======  ========  =============================================
SS      setup   +36.2     clock 326.2, QN 132.7 (11.8 fF), INVx3 65.4
                          (19.8 fF), BUFx2 87.3 (10.2 fF), arrival 612.8
                          against 649.0
SS      hold    +222.8    arrival 529.1 against 306.3
FF      setup   +181.6    arrival 356.5 against 538.1
FF      hold    +109.4    arrival 307.3 against 197.8
======  ======  ========  =============================================

The sign-off's timing (record run 1.4) takes the budget from the register
nearest the mean routed clock arrival, and reads more margin on setup:

======  ========================  ========================
Mode    SS setup, hold (ps)       FF setup, hold (ps)
======  ========================  ========================
func    +67.0, +231.4             +196.0, +115.0
shift   +9,353.0, +231.4          +9,482.0, +115.0
======  ========================  ========================

``out_last_q`` was already one of the 99 port registers, because its D
lies in ``out_ready``'s cone, so the port-register skew does not move.
The flow's own figures after the final stage equal release 1.3's: setup
+11.7 ps at SS, hold +10.2 ps at FF, port-register skew 26.0 ps at SS and
18.8 ps at TT, worst clock slew 48.4 ps at TT.

Checks
------

==================================  ===========================================
Check                               Result
==================================  ===========================================
Proof before routing                equal to release 1.4's patched RTL, before
                                    the routing stage ran
Proof of the final netlist          equal (``make frame-end-equivalence``)
Metal-only check, release 1.3       PASS: DEF die, rows, 121 pins, 941,755
                                    components and supply nets equal; 28 via
                                    instances removed and 84 added; mask layers
                                    changed V1, M2 to M7 and V2 to V6; M1
                                    unchanged, its landings inside the cells'
                                    own M1
Spare check                         PASS, 70 clusters, 1,264 cells, 74 flops,
                                    1 used (``spare_21_26_inv3_0``)
Routed checks                       0 router markers, placement clean, every
                                    signal net routed
Floorplan and chain check           18 passed, 0 failed
Slice check on the final layout     5,912 registers, 0 faults
SLVT share                          13.1% of 94,863 cells
Scan shift, 16 chains               SCAN PASS
Bench on the final netlist          BENCH PASS, ``+test=frame_end``, 6 s
                                    (``scripts/bench_netlist``)
Reset run on the patched RTL        passes (``test=reset``, ``test=flat``)
View check of release 1.4's views   views agree; the abstract equals release
                                    1.3's, the models gain the arcs of
                                    ``out_data[43]``
Sign-off, record run 1.4            SIGNOFF PASS, 30 passed (below)
Sign-off, release run 1.4           SIGNOFF PASS, 31 passed, release bars, in
                                    one ``make signoff`` of releases 1.1 to
                                    1.4 from a fresh clone of commit 2c5b61b
                                    (``signoff.rst``, release run 1.4)
==================================  ===========================================

The sign-off ran in the working checkout to add the configuration's rows
to ``runs/signoff.csv``::

    signoff run signoff/sru_frame_end.toml -D base=build/sru_spare --out build/signoff/sru_frame_end -j 6 --record

It took 50 minutes. Antenna (no rules in the kit), levels (no hardened
block), faults (none listed) and record (written by this run) were not
applicable.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
           ports, pins, pin_order, outline, placement, base_layers, clock_tree, layer/M8, layer/M9: 0 changes
           figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4
   PASS  goals        9 of 9 items passed
           cells_added : 0 (at most 0)    cells_removed : 0 (at most 0)
           cells_moved : 0 (at most 0)    cells_resized : 0 (at most 0)
   PASS  slack        36 of 36 items passed
           setup/func/SS : 0.024882 ns, u_cubic.cubic_residual_q[3]$_DFFE_PP_/QN to u_cubic.blk_pixels_q[0]$_DFFE_PP_/D
           output_setup/func/SS : 0.067008 ns, u_output_link.out_last_q$_DFFE_PP_/QN to out_data[43]
           hold/func/FF : 0.01004 ns, hold/shift/FF : 0.01004 ns
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/clk : 0.024538 ns (at most 0.0357), 0 of 99 port registers over
           slew/func/TT : 47.058 ps (at most 60)
   PASS  structure    7 of 7 items passed
   PASS  gatesim      24 of 24 items passed (test=frame_end included, synthesis and final netlist)
   PASS  mutants      2 of 2 items passed: 93.3% all, 95% control
   PASS  power        58.22 mW on test=workload at TT
   PASS  drc          3 of 3 items passed, default sample of 177 windows

=======================  ===========  ===========
Figure                   Release 1.3  Release 1.4
=======================  ===========  ===========
Setup slack, SS (ns)     0.024883     0.024882
Hold slack, FF (ns)      0.01004      0.01004
Port-register skew (ps)  24.5         24.5
Clock slew, TT (ps)      47.1         47.1
Power (mW)               58.22        58.22
Wire length (um)         1,104,700    1,104,880
Synthesis cells          86,108       86,489
=======================  ===========  ===========

The synthesis count is that of the patched RTL's own synthesis, which the
sign-off's size and equivalence checks read; the layout's cells are
release 1.3's. Mutants 7, 27 and 93 survived, as in release 1.2's release
run, and mutant 14 was proved equivalent.

Bad inputs
----------

``make frame-end-faults`` shows each check of the change refusing a bad
input:

* The stage's cell comparison, on release 1.3's database after the edit
  (``scripts/frame_end_faults.tcl``): a spare NAND2 moved by one site, the
  same NAND2 resized to NAND2xp67, and the cluster's TIELO with its output
  taken off its net, each refused with the cell named.
* The proof, on the edit's netlist with the port buffer on QN, so that bit
  43 carries ``~out_last_q``: the proof found the two designs different
  and exited with an error.
* The release 1.4 bench on release 1.3's final netlist
  (``scripts/bench_netlist``, ``+test=frame_end``): ``error at cycle 6711:
  block 383 (frame 0, x 63, y 5) has frame-end flag 0, expected 1``, then
  ``BENCH FAIL``.
* The metal-only check on release 1.3 against release 1.2, a base-layer
  change: ``metal-only check: FAIL (9 faults)``.

The structure check of the sign-off was also run on release 1.4's layout
with the old allowance (bits 47:43 listed as constant outputs). It failed
with ``fail listed: 1 [[allow]] names that match no finding:
constant_output out_data[43]``, which is why the allowance moved into each
configuration.

DRC windows
-----------

The wire difference of the two final DEFs (``scripts/wire_diff.py``,
``make frame-end-drc-windows``) finds 4 nets whose wires differ, the four
that the stage changed; the router moved no neighbour, and the frozen check
also counted 4 nets rerouted. Their new metal is 199 segments, patches and
vias (64 removed), which cross 25 of the die's 884 DRC windows, a grid of 34
by 26 windows of 9.74 by 9.83 um. ``scripts/drc_coverage.py --boxes``
compares them with the windows that each drc run clipped.

==========================================  =============  ===============
Sample                                      Crossed        Crossed windows
                                            windows in it  checked so far
==========================================  =============  ===============
Default seed, record run 1.4                14             14 of 25
Seed 4, run in full                         12             19 of 25
Seed 6, run in full                         10             21 of 25
Seed 8, run in full                         8              22 of 25
Seed 22, run in full                        15             23 of 25
Seed 62, run in full                        14             24 of 25
==========================================  =============  ===============

Every run passed: the default seed within record run 1.4, seeds 4 and 6 at
three jobs in 37 minutes each, seeds 8 and 22 at two jobs in 53 and 55
minutes, and seed 62 at three jobs in 40 minutes, each with ``PASS  drc  3
of 3 items passed``. The four windows left after seed 6 lie over the
monitor keep-out, where no cell stands and the port wire and the TIELO net
cross on M5 to M7. The deck's sample takes a window without cells about one
time in 30, so further seeds were drawn only to read their samples: each
was started with ``--only drc --seed N`` and stopped once its 177 windows
were clipped, about 3.5 minutes in, and the window script read them. Of
the 44 seeds drawn this way (7 to 37 and 61 to 73), seed 8 held (21, 13),
seed 22 held (22, 13), and seeds 33 and 62 held (21, 12); seeds 8, 22 and
62 were run in full. Window (22, 12), which the port wire crosses over the
keep-out at x = 214.3 to 224.0 um, y = 118.0 to 127.9 um, was in none of
the 47 samples, and is left to the router's own check (0 markers).
Running the samples side by side at first ran the machine out of memory
and stopped the first start of record run 1.4.

What failed on the way
----------------------

* The first picture script read each net's wire box from the database,
  which the layout tool returns in a form that Tcl cannot read; the box now
  comes from the wire difference.
* ``make frame-end-routed-checks`` first pointed at a router report that
  the stage does not write, and failed on the missing file.
* The sign-off takes at most twelve bench runs, so release 1.4's design
  description lists ``+test=frame_end`` in place of ``+test=stall
  +seed=3``, which still runs by hand (``tb/README.rst`` of the patched
  sources).

Not checked
-----------

* An acknowledgment cannot sit directly before the flagged beat at the
  ports, because no word is accepted between a frame's last pixel and the
  transfer of its last beat. The ``ack_empty`` term of ``out_last_q``'s
  next state is therefore not observable, and an RTL copy without it
  passed the five bench runs that were tried on it.
* The random-stall run on 1920-wide frames (``+test=stall +seed=3``) is
  out of the sign-off's bench for release 1.4, which takes at most twelve
  runs. It was run once by hand on release 1.4's patched RTL, after the
  release run, and passed (case ``line1080``: 11,520 blocks, 581
  acknowledgments, one frame, bit 43 checked on every beat; ``BENCH PASS``
  after 231,311 cycles). It was not run on the final netlist.
* The stage handles a port buffer between the tie and the pin, which
  release 1.3's netlist has. A port driven by a tie directly would stop it
  with an error, and that case was not exercised.
* No spare flop was used, so the spare flops' clocking has still carried no
  fix.

.. image:: frame_end.png
   :width: 100%
   :alt: The change's region: out_last_q's QN (green, from the left) to
         spare_21_26_inv3_0 and on across the monitor keep-out to the port
         buffer at the east edge, with the cluster's TIELO net (yellow)

The picture (``make frame-end-image``) shows cells only, with the four nets
of the wire difference highlighted, over 154 to 333 um in x and 119 to
143 um in y.

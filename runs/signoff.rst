Whole sign-off runs
===================

Whole-1 was the first ``signoff run signoff/sru.toml`` on a routed layout
(commit 719a2ac, built by its CI test). It was stopped by a time-out of the
session after 52 minutes, so drc, routing, mutants, goals and record did not
report. Every check that reported passed except these.

.. code-block:: text

   OPEN  structure    fail constant_output: 5 constant outputs not listed under [[allow]]
                      what = "constant_output": out_data[43], ..., out_data[47]
   OPEN  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between:
                      scan_out[0], scan_out[10], ...
   OPEN  slack        fail hold/shift/SS: -0.034536 ns (at least 0), scan_in[4] to
                      gen_layer[1].u_layer.u_pointwise.lane_weight_q[0][3]$_DFF_P_/SI;
                      16 of 65046 endpoints miss

The other failures were pending rows written before the layout existed,
which the command asks to remove once nothing fails under them. Bits 47:43
of ``out_data`` are zero by definition, so they are listed as allowed. The
scan stitching had put the AND with ``scan_en`` straight onto each
``scan_out`` pin, and now adds a buffer after it. The 16 hold misses were the
paths from ``scan_in`` into the first flop of each chain, which the flow
never timed because functional mode holds ``scan_in`` at 0. The clock-tree
and ECO stages now repair their hold with that case lifted.

Whole-2 ran on the layout of commit 4b4adad (``make gds`` at four and at
eight threads gave the same DEF) and took 87 minutes at six jobs. It ended
``SIGNOFF FAIL`` with 26 checks passed and two failed.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  drc          fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1
                      along the direction perpendicular to the M1 length' at (183.25, 174.29)
                      in sru, (297.55, 123.53) in sru; stock blocks have none
                      note: the deck ran on 177 of the die's 884 windows

=====================  =========================  ==========================
Figure                 Whole-2                    Limit
=====================  =========================  ==========================
Setup slack, SS func   +6.4 ps                    0
Hold slack, FF func    +8.3 ps                    0
Hold slack, shift      +8.3 ps (FF)               0
IR drop VDD / VSS      0.47% / 0.43%              3%
Power at the workload  57.2 mW                    none
Wire length            1,033,230 um               none
=====================  =========================  ==========================

The drop in whole-2 was fed over the block's M7 pins, before the feed points
at the top level's M8 straps were added.

Both DRC markers lie on a horizontal M1 pin of a cell (an AO22x1 and an
OR2x2), where the router had joined two V1 cuts 36 nm apart with a short
vertical M1 wire through the pin, so that the M1 around the pin's V0 became
a cross. Signal routing used M1 for only 3,640 um of its 1,032,000 um, so
the router now starts at M2 and leaves M1 to the cells. The deck runs on a
sample of windows, so the count over the whole die was not known. The
chain-end AND gates had taken ``scan_en`` straight from its pin, and now
take it through a buffer of their own.

Whole-3 ran on routed-3 (commit 32031d5), with the drop fed at the top
level's M8 crossings. It was stopped after 50 minutes, once it had shown
the one failure below, so that the next layout could take the machine. The
drc, routing, mutants, goals and record checks had not reported. Every
other check passed.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

=====================  =========================  ==========================
Figure                 Whole-3                    Limit
=====================  =========================  ==========================
Setup slack, SS func   +18.0 ps                   0
Hold slack, FF func    +8.4 ps                    0
Hold slack, SS shift   +22.1 ps                   0
IR drop VDD / VSS      0.97% / 0.75%              3%
=====================  =========================  ==========================

The chain-end AND gates had been given a buffer of their own from
``scan_en``, but placement repair later moved that buffer's loads, and left
the gates and one clock gate's SE pin on the pin's net. The ECO stage now
puts a BUFx4 at the ``scan_en`` pin whenever any of its loads is not a
buffer, as it does for the other inputs.

Whole-4 ran on routed-4, the layout of commit cd9c812 (routed-3 with the
``scan_en`` port buffer from the ECO stage), in 63 minutes at eight jobs,
and ended in SIGNOFF PASS. It recorded its figures in ``signoff.csv``.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the
           cells' pins, and no device was extracted
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 177 of the die's 884 windows; --seed draws others
           note: 111254 markers lie in 11 rules that stock blocks break too, and are not judged
   SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  =========================  ==========================
Figure                 Whole-4                    Limit
=====================  =========================  ==========================
Setup slack, SS func   +18.0 ps                   0
Hold slack, FF func    +8.4 ps                    0
Hold slack, SS shift   +22.1 ps                   0
Port-register skew     13.9 ps                    30 ps
Clock slew, TT         36.3 ps                    60 ps
IR drop VDD / VSS      0.97% / 0.75%              3%
Power at the workload  57.8 mW                    none
Router markers         0                          0
Wire length            1,067,786 um (none on M1)  none
=====================  =========================  ==========================

Not judged by this run: the DRC deck on the 707 windows that it did not
sample, devices in LVS (the kit has no LVS deck), antenna rules (the kit has
none), and the SRAMs' own layout, which the kit does not provide. The scan
shift, four-state reset, floorplan, slice and Vt-share checks are the
project's own and ran in CI on the same commit.

Release run (clean checkout)
----------------------------

The release run was made from a fresh clone of commit e8d1879 with an
empty build folder, as one command that rebuilt synthesis, the layout, the
netlists, the feed points and the hand-off views, ran the sign-off command
with the release bars and then the project's own checks::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release
    make signoff rc 0 after 2920 s

The command did not record (no ``--record``), so its record check held the
run's 16 main figures to ``runs/signoff.csv``, and all lay within 2%. The
layout is the same as routed-4, so every figure equals whole-4's.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
           views/sru.lef : equals build/sru/handoff/sru.lef
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
           all : 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
           control : 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  coverage     3 of 3 items passed
           lines : 100 % (at least 90), 857 of 857 covered
           branches : 99.437 % (at least 90), 353 of 355 covered
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD : 0.96743 % (at most 3), 6.77 mV at clkbuf_leaf_0_clk (117.612, 136.35)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        5 of 5 items passed
           die_area_um2/min : 84668 (at least 84660)
           die_area_um2/max : 84668 (at most 84670)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sru: 30 passed; not applicable: frozen, antenna, levels, faults

The other checks (design, size, structure, crossings, equiv, rtl, grid,
macros, placement, routing, power, corners, parasitics, electrical, sdc,
constrained, exceptions) passed too. The report's release flag is set and
no check was left out. The hand-off step inside the run printed
``check_views: views agree`` (worst arc difference 0.99 ps at SS and 0.72 ps
at FF). The project's own checks then passed: ``SCAN PASS`` through all 16
chains, the four-state reset runs (``+test=reset +seed=1`` and
``+test=flat``), the floorplan check (18 passed), the slice check after
placement and after the ECO (5,912 registers, 0 faults each) and the SLVT
share (7.6% of 97,992 cells).

Frozen, levels and faults have nothing to judge (no [frozen] table, no
hardened block inside, no listed fault), and antenna has no rules in the
kit. The DRC deck sampled its default 177 windows, the SRAMs are black
boxes, and LVS traced metal only, as in whole-4.

Record run 1.1
--------------

The layout of release 1.1 (routed-16, with the ECO slew margin of commit
e86565a) was signed off in the working checkout to renew
``runs/signoff.csv``::

    make signoff BUILD=<layout folder> THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

It ended in SIGNOFF PASS (29 passed; frozen, antenna, levels and faults
not applicable, and record not compared because the run wrote it) and wrote
16 figures. Against release 1.0 the changed ones are:

=====================  ===========  ===========
Figure                 Release 1.0  Release 1.1
=====================  ===========  ===========
Cell area (um2)        15,455.3     15,009.1
Setup slack, SS (ns)   0.018037     0.019087
Hold slack, FF (ns)    0.008414     0.010058
Power (mW)             57.8198      57.9056
Wire length (um)       1,067,790    1,084,010
=====================  ===========  ===========

The worst SS setup path runs from ``out_ready`` into the count of the
output link's acknowledgment FIFO, and the worst FF hold path is a scan link
in the cubic (``sum_center_q[0][9]`` to ``sum_near_q[1][10]``, SI). The
electrical check passed 13 of 13 items. A first record run on the same layout
without the ECO slew margin had failed it on two pins (320.2 and 322.6 ps
against 320 ps at SS), and was stopped. Mutant 14 (a clock gate's enable
stuck at 1) counted as a survivor in this run, where release 1.0's run had
proved it equivalent. This run shared the machine with a CI run, and the
release run below decides it again. The project's own checks passed (SCAN
PASS, the reset runs, floorplan 18 passed, slices 5,912 registers with 0
faults after placement and after the ECO, SLVT 12.3% of 92,251 cells).

Release run 1.1 (clean checkout)
--------------------------------

The release run was made from a fresh clone of commit b9d5f16 with an
empty build folder, as one command that rebuilt synthesis, the layout, the
netlists, the feed points and the hand-off views, ran the sign-off command
with the release bars and then the project's own checks::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release
    make signoff rc 0 after 3816 s

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           all : 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           control : 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sru: 30 passed; not applicable: frozen, antenna, levels, faults

The record check held the run's figures to those of the record run above,
and all matched (setup 0.019087 ns, hold 0.010058 ns, 57.906 mW). The other
checks passed too, and the report's release flag is set. The project's own
checks then passed: ``SCAN PASS`` through all 16 chains, the four-state
reset runs, the floorplan check (18 passed), the slice check after
placement and after the ECO (5,912 registers, 0 faults each) and the SLVT
share (12.3% of 92,251 cells). Mutant 14 survived here too, where release
1.0's run had proved it equivalent. The DRC deck sampled its default 177
windows, the SRAMs are black boxes, and LVS traced metal only.


Record run 1.2 (output range ECO)
---------------------------------

The ECO's layout (``make range-final`` at commit 3e2c606, ``runs/range-eco.rst``)
was signed off with its own configuration in the working checkout to add its
rows to ``runs/signoff.csv``::

    signoff run signoff/sru_range.toml --out build/signoff/sru_range -j 6 --record

It ended in SIGNOFF PASS, 30 passed; antenna (no rules in the kit), levels
(no hardened block inside), faults (none listed) and record (written by this
run) not applicable. It wrote 16 rows under ``sru_range``. Against release
1.1's record run:

=====================  ===========  ===========
Figure                 Release 1.1  Release 1.2
=====================  ===========  ===========
Cells in synthesis     85,733       86,108
Cell area (um2)        15,009.1     15,135.9
Setup slack, SS (ns)   0.019087     0.025252
Hold slack, FF (ns)    0.010058     0.01004
Power (mW)             57.9056      58.1063
Wire length (um)       1,084,010    1,098,240
=====================  ===========  ===========

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           ports, pins, pin_order, outline, placement: 0 changes
           listed: 0 frozen.except names that match no change
   PASS  goals        6 of 6 items passed
           cells_moved : 0 (at most 0)
   PASS  mutants      2 of 2 items passed
           all : 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
           control : 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/clk : 0.024584 ns (at most 0.0357)
           slew/func/TT : 47.111 ps (at most 60), u_input_link.range_low_q[5]$_DFFE_PP_/CLK
   PASS  rebuilt      3 of 3 items passed
   SIGNOFF PASS sru_range: 30 passed

The frozen check counted 1,521 cells added, 193 removed, 0 resized, 0 moved
and 3,480 nets rerouted. The worst SS setup path runs through the new range
select (``u_cubic.cubic_residual_q[3]`` to ``u_cubic.blk_pixels_q[0]``) and
the worst FF hold path is the same scan link in the cubic as in release 1.1.
Mutants 7, 27 and 93 of the draw survived and 6, 14 and 101 were proved
equivalent; none of them lies in the new logic (``tb/README.rst``). Mutant
14's proof finished within the check's limit in this run. The DRC deck sampled its default 177 windows, the SRAMs
are black boxes, and LVS traced metal only.

Release run 1.2 (clean checkout)
--------------------------------

The release run of 1.2 was made from a fresh clone of commit ce8e44c with
an empty build folder, as one command. It rebuilt release 1.1's synthesis,
layout and views, then the ECO (patched sources and cases, resynthesis,
cone comparison, the range stage, GDS and release 1.2's views), ran the
sign-off command on both configurations with the release bars, and then
the project's own checks on both layouts::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release
    make signoff rc 0 after 7789 s

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  lock         3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sru: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      3 of 3 items passed
   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 193 changes
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sru_range: 31 passed; not applicable: antenna, levels, faults

Both reports have the release flag set and nothing left unrun. Their record
checks held each run's figures to the rows of ``runs/signoff.csv``, and all
matched: release 1.1's layout gave setup 0.019087 ns, hold 0.010058 ns and
57.906 mW as in record run 1.1, and the ECO's layout setup 0.025252 ns,
hold 0.01004 ns and 58.106 mW as in record run 1.2, with 1,521 cells added,
193 removed, 0 resized, 0 moved and 3,480 nets rerouted. In both runs
mutants 7, 27 and 93 survived and 6, 14 and 101 were proved equivalent
(93.3% all, 95% control), so mutant 14's proof finished within the check's
limit in both.

The project's own checks then passed on release 1.1's layout (``SCAN PASS``
through 16 chains of 1,276 to 1,277 flops, the four-state reset runs, the
floorplan check with 18 passed, slices after placement and after the ECO
with 5,912 registers and 0 faults, SLVT 12.3% of 92,251 cells) and on the
ECO's layout (``SCAN PASS`` through 16 chains of 1,277 to 1,278 flops over
2,572 shifts, the four-state reset runs on the patched sources, floorplan
18 passed, slices after the range stage's placement and on its final layout
with 5,912 registers and 0 faults, SLVT 13.3% of 93,579 cells). The DRC deck
sampled its default 177 windows in both runs (``range-eco.rst`` gives the
further seeds on the ECO's GDS), the SRAMs are black boxes, and LVS traced
metal only.

Record run 1.3 (spare cells)
----------------------------

The spare layout (``make spare-handoff`` at commit 6ff405f,
``runs/spare-cells.rst``) was signed off with its own configuration in the
working checkout to add its rows to ``runs/signoff.csv``::

    signoff run signoff/sru_spare.toml --out build/signoff/sru_spare -j 6 --record

It ended in SIGNOFF PASS, 30 passed in 72 minutes; antenna (no rules in the
kit), levels (no hardened block inside), faults (none listed) and record
(written by this run) not applicable. It wrote 16 rows under ``sru_spare``.

=====================  ===========  ===========
Figure                 Release 1.2  Release 1.3
=====================  ===========  ===========
Cell area (um2)        15,135.9     15,253.2
Setup slack, SS (ns)   0.025252     0.024883
Hold slack, FF (ns)    0.01004      0.01004
Power (mW)             58.1063      58.22
Wire length (um)       1,098,240    1,104,700
=====================  ===========  ===========

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           ports, pins, pin_order, outline, placement, logic, clock_tree: 0 changes
           listed: 0 frozen.except names that match no change
           note: logic: frozen.except allows 124 changes
           note: clock_tree: frozen.except allows 74 changes
   PASS  goals        7 of 7 items passed
           cells_moved : 0 (at most 0)
           cells_resized : 0 (at most 0)
   PASS  slack        36 of 36 items passed
           setup/func/SS : 0.024883 ns, u_cubic.cubic_residual_q[3]$_DFFE_PP_/QN to u_cubic.blk_pixels_q[0]$_DFFE_PP_/D
           hold/func/FF : 0.01004 ns, u_cubic.sum_center_q[0][9]$_DFFE_PP_/QN to u_cubic.sum_near_q[1][10]$_DFFE_PP_/SI
           hold/shift/FF : 0.01004 ns, the same link
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/clk : 0.024542 ns (at most 0.0357), u_output_link.u_blk_fifo.count[0]$_DFFE_PP_/CLK
           slew/func/TT : 47.058 ps (at most 60), u_input_link.range_low_q[5]$_DFFE_PP_/CLK
   PASS  mutants      2 of 2 items passed
           all : 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           control : 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  power        3 of 3 items passed
           total : 58.22 mW on the run test=workload, mode func, corner TT
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS sru_spare: 30 passed

The frozen check counted 1,214 cells added, 0 removed, 0 resized, 0 moved
and 760 nets rerouted. The stage placed 1,284 cells (1,264 spare cells and
20 repair buffers); the check's count is 70 lower, which is the number of
clusters and of TIEHI cells, whose outputs are left open. That cause is
inferred from the count and was not traced in the check's logs. The worst
setup and hold paths are those of release 1.2, and no spare cell lies on
them. Mutants 7, 14, 27 and 93 survived and 6 and 101 were proved
equivalent:
mutant 14's proof ran into the check's time limit again, as in both runs of
release 1.1 (``tb/README.rst``, Surviving mutants), which gives 90% where
release 1.2's runs gave 93.3%. The DRC deck sampled its default 177 windows,
the SRAMs are black boxes, and LVS traced metal only.

Release run 1.3 (clean checkout)
--------------------------------

The release run of 1.3 was made from a fresh clone of commit c66d04d with
an empty build folder, as one command. It rebuilt release 1.1's synthesis,
layout and views, release 1.2's ECO and views, and release 1.3's spare
stage and views, ran the sign-off command on the three configurations with
the release bars, and then the project's own checks on the three layouts::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release
    make signoff rc 0 after 12,343 s (3 h 26 min), peak memory 17.9 GB

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  lock         3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sru: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      3 of 3 items passed
   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sru_range: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      3 of 3 items passed
   PASS  lock         2 of 2 items passed
   PASS  frozen       8 of 8 items passed
           note: logic: frozen.except allows 124 changes
           note: clock_tree: frozen.except allows 74 changes
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 177 of the die's 884 windows; --seed draws others
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sru_spare: 31 passed; not applicable: antenna, levels, faults

The three reports have the release flag set and nothing left unrun. Their
record checks held each run's figures to the rows of ``runs/signoff.csv``,
and all matched: release 1.1's layout gave setup 0.019087 ns, hold
0.010058 ns and 57.906 mW, release 1.2's setup 0.025252 ns, hold 0.01004 ns
and 58.106 mW, and release 1.3's setup 0.024883 ns, hold 0.01004 ns and
58.22 mW. The spare configuration's frozen check counted 1,214 cells added,
0 removed, 0 resized, 0 moved and 760 nets rerouted, as in record run 1.3,
and its goals held 0 cells moved and 0 resized. Its mutant run let the same
four changes survive as record run 1.3 did, with two of them numbered the
other way round (here 6, 14, 27 and 93 survived and 7 and 101 were proved
equivalent): 90% all, 95% control.

The project's own checks then passed on the three layouts: ``SCAN PASS``
through 16 chains on each (2,570, 2,572 and 2,582 shifts), the four-state
reset runs on release 1.1's and on the patched sources, the floorplan check
with 18 passed on releases 1.1 and 1.2, slices with 5,912 registers and 0
faults after placement and on the final layouts, SLVT 12.3% of 92,251
cells, 13.3% of 93,579 and 13.1% of 94,863, the spare check (PASS, 70
clusters, 1,264 cells, 74 flops, 0 used, largest distance 28.6 um), and the
spare check's refusal of its three bad inputs. The view check printed
``views agree`` for each release's views.

The clean build's spare list, scan chain table, repair list, plan, final
DEF and final netlist are equal, byte for byte, to those of the working
build that record run 1.3 signed off, and its hand-off abstract and models
equal the committed views. Its GDS has the same length and differs only in
the time stamps of the library header and of the 204 structure headers.

Record run 1.4 (frame-end flag)
-------------------------------

The frame-end layout (``make frame-end-handoff`` at commit 5cb96a8,
``runs/frame-end-eco.rst``) was signed off with its own configuration in
the working checkout to add its rows to ``runs/signoff.csv``::

    signoff run signoff/sru_frame_end.toml -D base=build/sru_spare --out build/signoff/sru_frame_end -j 6 --record

It ended in SIGNOFF PASS, 30 passed in 50 minutes; antenna (no rules in the
kit), levels (no hardened block inside), faults (none listed) and record
(written by this run) not applicable. It wrote 16 rows under
``sru_frame_end``. An earlier start of the same run was stopped by the
machine's memory limit 17 minutes in, while further DRC samples ran beside
it, and gave no verdict.

=====================  ===========  ===========
Figure                 Release 1.3  Release 1.4
=====================  ===========  ===========
Cell area (um2)        15,253.2     15,253.2
Setup slack, SS (ns)   0.024883     0.024882
Hold slack, FF (ns)    0.01004      0.01004
Power (mW)             58.22        58.2202
Wire length (um)       1,104,700    1,104,880
Synthesis cells        86,108       86,489
=====================  ===========  ===========

.. code-block:: text

   PASS  frozen       9 of 9 items passed
           ports, pins, pin_order, outline, placement, base_layers, clock_tree, layer/M8, layer/M9: 0 changes
   PASS  goals        9 of 9 items passed
           cells_added : 0 (at most 0)
           cells_removed : 0 (at most 0)
           cells_moved : 0 (at most 0)
           cells_resized : 0 (at most 0)
   PASS  slack        36 of 36 items passed
           setup/func/SS : 0.024882 ns, u_cubic.cubic_residual_q[3]$_DFFE_PP_/QN to u_cubic.blk_pixels_q[0]$_DFFE_PP_/D
           output_setup/func/SS : 0.067008 ns, u_output_link.out_last_q$_DFFE_PP_/QN to out_data[43]
           hold/func/FF : 0.01004 ns, u_cubic.sum_center_q[0][9]$_DFFE_PP_/QN to u_cubic.sum_near_q[1][10]$_DFFE_PP_/SI
   PASS  clocks       10 of 10 items passed
           port_skew/func/SS/clk : 0.024538 ns (at most 0.0357), u_output_link.u_blk_fifo.count[0]$_DFFE_PP_/CLK
           slew/func/TT : 47.058 ps (at most 60), u_input_link.range_low_q[5]$_DFFE_PP_/CLK
   PASS  mutants      2 of 2 items passed
           all : 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
           control : 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   SIGNOFF PASS sru_frame_end: 30 passed; not applicable: antenna, levels, faults, record

The synthesis cell count is that of release 1.4's patched RTL, which the
size, equivalence and gate-level checks read; the layout's cells are
release 1.3's, and the frozen check counted 4 nets rerouted.

Release run 1.4 (clean checkout)
--------------------------------

The release run of 1.4 was made from a fresh clone of commit 2c5b61b with
an empty build folder and an empty home folder, as one command. It rebuilt
release 1.1's synthesis, layout and views, release 1.2's ECO and views,
release 1.3's spare stage and views and release 1.4's frame-end stage and
views, ran the sign-off command on the four configurations with the
release bars, two at a time, and then the project's own checks on the four
layouts::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_PARALLEL=2 SIGNOFF_FLAGS=--release
    make signoff exit 0 after 2 h 32 min 46 s, largest process 21.3 GB

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  lock         3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 177 of the die's 884 windows; --seed draws others
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sru: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      3 of 3 items passed
   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sru_range: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      3 of 3 items passed
   PASS  lock         2 of 2 items passed
   PASS  frozen       8 of 8 items passed
           note: logic: frozen.except allows 124 changes
           note: clock_tree: frozen.except allows 74 changes
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sru_spare: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      3 of 3 items passed
   PASS  lock         2 of 2 items passed
   PASS  frozen       9 of 9 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 177 of the die's 884 windows; --seed draws others
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS sru_frame_end: 31 passed; not applicable: antenna, levels, faults

The four reports (sign-off version 1.6d) have the release flag set and
nothing left unrun. Their record checks held each run's figures to the
rows of ``runs/signoff.csv``, and all matched: setup 0.019087 ns, hold
0.010058 ns and 57.906 mW on release 1.1's layout, 0.025252 ns, 0.01004 ns
and 58.106 mW on release 1.2's, 0.024883 ns, 0.01004 ns and 58.22 mW on
release 1.3's, and 0.024882 ns, 0.01004 ns and 58.22 mW on release 1.4's.
Release 1.4's frozen check counted 0 changes in ports, pins, pin order,
outline, placement, base layers, clock tree, M8 and M9, with 0 cells
added, removed, resized or moved and 4 nets rerouted, and its goals held
all four counts at 0. Release 1.3's frozen check counted 1,214 cells
added, 0 removed, 0 resized, 0 moved and 760 nets rerouted, as before.
Each configuration's DRC ran the deck on the default sample of 177
windows. Every configuration's mutant run caught 93.3% of all mutants
and 95% of the control mutants. The changes numbered 7, 27 and 93
survived in each (release 1.3's draw numbers the first of them 6), and
mutant 14 was proved equivalent in the runs of releases 1.2 to 1.4; in
release 1.1's run its proof did not finish, and the check set it aside
(28 of 30 caught, 1 other proved equivalent).

The project's own checks then passed on the four layouts: ``SCAN PASS``
through 16 chains on each (2,570, 2,572, 2,582 and 2,582 shifts), the
four-state reset runs on release 1.1's sources and on the patched sources
of releases 1.2 and 1.4, the floorplan check with 18 passed on releases
1.1, 1.2 and 1.4, slices with 5,912 registers and 0 faults after placement
and on every final layout, SLVT 12.3% of 92,251 cells, 13.3% of 93,579 and
13.1% of 94,863 (releases 1.3 and 1.4), the spare check (PASS, 70
clusters, 1,264 cells, 74 flops, 0 used on release 1.3 and 1 used on
release 1.4, ``spare_21_26_inv3_0``), the spare check's refusal of its three
bad inputs, and the metal-only check of release 1.4 against release 1.3
(PASS; masks changed V1, M2 to M7 and V2 to V6 in 241 places, M1
unchanged once flattened). The release 1.4 bench passed on the final netlist
(``frame_end``: 7 of 7 frames flagged once, 4 flagged beats held for 40
cycles) and failed on release 1.3's (block 383, frame 0, x 63, y 5: flag 0,
expected 1). The frame-end faults target saw a moved, a resized and an
unconnected spare cell refused by the stage's cell comparison, the inverted
flag refused by the proof and the spare stage refused by the metal-only
check. The view check printed ``views agree`` for each release's views.

The clean build's final DEFs, final netlists, scan chain tables, spare
lists and the frame-end edit's netlist are equal, byte for byte, to those
of the working build that the record runs signed off, and its hand-off
abstracts and timing models equal the committed views of each release.
Release 1.4's GDS has the same length as the working build's and differs
only in the time stamps of the library header and of the 204 structure
headers.

A first start of the same command at commit 8c672b2 signed off releases 1.1
and 1.2 with the same figures, but the Makefile had expanded its list of
runs before the folders of releases 1.2 and 1.3 were defined, so the spare
and frame-end configurations were given an empty base folder and stopped
on missing files::

   error run: files.synth: there is no file /synth/sru.v
   error run: frozen.start: there is no file /final.def
   SIGNOFF FAIL sru_spare (not signed off): 25 passed; failed: gatesim, size, equiv, frozen, goals, record; not applicable: antenna, levels, faults

The run was stopped before its own checks, the list was made to expand
where it is used (commit 2c5b61b), and the release run above was started
again from a new clone. The list came in with release 1.4's stage (commit
5cb96a8); no target that CI or the record runs use reads it, so the fault
first showed here.

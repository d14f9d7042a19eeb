Metal-only trial
================

Release 1.3's spare cells are there for a fix made in metal alone. This
record covers one trial of such a change on release 1.3's spare layout
(``build/sru_spare``, the layout of run spare-1), made by ``make
metal-trial`` with the layout stage ``flow/metal_trial.tcl`` and checked by
the metal-only check ``scripts/check_metal_only.py``, the spare check, the
routed checks, equivalence, scan shift and the sign-off command in the
configuration ``signoff/sru_trial.toml``. The trial is no release: its
layout goes into no view, and release 1.3 is unchanged by it. The figures
come from run trial-1, four threads, made with the stage, the checks and the
make targets of commit b78cf0e just before that commit, unless a row names
another run. The trial's stage, its make target and its sign-off
configuration were removed in commit 5cb96a8, when release 1.4's metal-only
change took their place (run record of the frame-end flag); commit d537bd0
still has them.

The change
----------

The trial takes two of the three sample fixes of the specification (Spare
cells, Sample fixes), each in a form that keeps the function, so that
release 1.2's patched design still holds for the equivalence proof and the
sign-off:

* **Term in a layer's clock-gate enable.** The enable of the register gate
  of the second depthwise-separable layer (``gen_layer[2].u_layer.u_gate``)
  now passes through ``spare_19_27_or2_0``, the OR2 of the clock-gate
  group's cluster beside it. Its second input stays on the cluster's TIELO,
  where a real fix would bring the new term.
* **Flag in the output link.** ``spare_22_26_flop_0`` holds a flag that loads
  ``out_last_q`` when the output register loads and is cleared by
  ``rst_local_n``: D takes ``rst_local_n & (load ? out_last_q : flag)``. The
  select is the cluster's AOI22 as ``AOI22(load, ~out_last_q, ~load, QN)``,
  whose output is the selected value in its true form, and the reset term
  its AND2. The netlist holds the load in both polarities (the OR2 of
  out_ready's port buffer and ``~out_valid_q``, and the inverter after it),
  ``out_last_q`` inverted at its QN and ``rst_local_n`` in its true form
  after the inverter on its flop's QN, so the fix takes three cells and the
  flop. Nothing reads the flag but its scan chain; a real fix would route
  it to a status bit, which changes the function.

Four spare cells are used, one of them a flop. The stage finds the nets by
the cells that drive them and fails when a driver is not the one expected.

The stage
---------

The stage reads the spare layout's final database, moves the pins from the
spare cells' tie nets to the working nets, destroys the wires of every net
whose pins changed, and routes them again from incremental global routes
on M2 to M7. It removes no filler, places nothing, and fails when a cell
has been added, removed, moved or resized.

==========================================  ==================================
Figure                                      Trial-1
==========================================  ==================================
Spare cells used                            4 (OR2x2, AOI22xp5, AND2x2,
                                            SDFHx1)
Nets routed again (the stage's count)       11
Router violations                           1 in the first three passes, 0
                                            after the fourth; ``check_wiring``
                                            0 faults
Cells added, removed, moved or resized      0 of 941,755 instances, fillers
                                            included
Flow's worst slack after, SS setup          +11.7 ps (spare layout +11.7)
Flow's worst slack after, FF hold           +10.2 ps (spare layout +10.2)
Gate enable, setup before and after         +99.9 ps, +72.0 ps
Gate enable, hold before and after          +151.8 ps, +164.3 ps
Flag flop D, setup and hold                 +112.1 ps, +25.6 ps
Flag flop SI, hold                          +15.2 ps
``out_last_q`` D, setup before and after    +55.7 ps, +41.2 ps
==========================================  ==================================

The slacks are the flow's own, on its extraction, worst over SS and FF.
The router's log gives the same warning as the spare stage (4.3 um of one
net's wire written as taper of its non-default rule); the 8 um of taper in
all is the spare layout's and did not grow.

Metal-only check
----------------

``scripts/check_metal_only.py`` compares the trial with the spare layout:

* DEF: the die, the 4,798 rows, the 121 pins, the 941,755 components
  (master, status, place, orientation) and the two special nets are equal.
* GDS: the 204 cells below the top are equal on every layer outside V1, M2
  to M7 and V2 to V6, and the top's 941,741 instances of cells with such
  layers (the standard cells and fillers) are equal as a multiset of cell
  and placement. The top's own shapes are equal on every other layer, M1
  included. M8 and M9 hold no shape in either layout.
* Via cells: 113 instances removed and 190 added, of 1,226,979. Their M1
  landings on the cells' pins came to 0.0099 um2 removed and 0.0111 um2
  added; that is the only M1 that changed.
* Changed area of the top's wires: M2 0.554, M3 0.818, M4 2.736, M5 0.417,
  M6 3.481 and M7 0.742 um2.

The check passed. On a bad input, release 1.2's layout against the spare
layout (the spare stage, a base-layer change), it failed with 9 faults:
the components differ (9,511 only in release 1.2, fillers among them, and
6,802 only in release 1.3), seven cell masters appear that release 1.2
did not place, and the top's instances of cells with base layers differ.

Other checks
------------

* Spare check, with the four used cells marked ``used`` in the trial's
  spare list: PASS, 70 clusters, 1,264 cells, 74 flops, 4 used, largest
  distance 28.6 um. The free cells of both clusters, their tie cells
  included, kept their rules.
* Routed checks: 0 failed (placement, macros, supplies, every net routed,
  no router marker, no negative flow slack).
* Equivalence of the trial's netlist with release 1.2's patched RTL:
  proved equal, with ``scan_en`` held at 0.
* Scan shift through the 16 chains of the trial's netlist (the spare
  layout's chains, 1,282 and 1,283 flops): SCAN PASS, 0 mismatches over
  2,582 shifts. The flag flop sits on chain position as before.

Sign-off
--------

``signoff/sru_trial.toml`` holds the trial to release 1.3's spare layout:
``[frozen]`` keeps ports, pins, pin order, outline, placement, base layers
and the clock tree, and the layers M8 and M9, with goals of no cell added,
removed, moved or resized. Logic is not kept, because its rule allows only
sizes, buffers, inverter pairs, clones and pin swaps, and the trial joins
spare gates to working logic; equivalence holds the function.

The sign-off ran on the trial in three partial runs (``--only``), each with
its own output folder, beside the release run of 1.3; the whole sign-off
was not run on it.

==============================  ==========================================
Checks                          Result
==============================  ==========================================
frozen                          PASS, 9 of 9 items: cells added, removed,
                                resized and moved 0, 13 nets rerouted
placement, equiv, grid, lvs,    PASS, each (slack 36 of 36 items, equiv
parasitics, electrical,         with ``scan_en`` at 0)
corners, slack, exceptions,
constrained, sdc, clocks,
routing
structure, power, gatesim,      PASS, each; drc on the deck's default
drc                             sample of 177 windows
goals                           FAIL, not judged: the partial runs did
                                not measure the figures that the locked
                                goals need (bench, timing, die), and the
                                first of them left out frozen, which gives
                                the cell counts
not run                         lock, design, bench, coverage, mutants,
                                size, rtl, crossings, macros, antenna, ir,
                                rebuilt, levels, faults, record
==============================  ==========================================

=================================  ==============  ============================
Figure                             Trial           Release 1.3 (record run 1.3)
=================================  ==============  ============================
Setup slack, func, SS              +15.2 ps        +24.9 ps
Hold slack, FF, func and shift     +10.0 ps        +10.0 ps
Port-register skew, func, SS       24.5 ps, 100    24.5 ps, 99 port registers
                                   port registers
Clock slew at TT                   47.1 ps         47.1 ps
Power at the workload              58.22 mW        58.22 mW
Router violations                  0               0
=================================  ==============  ============================

The worst setup path moved to ``out_ready`` into
``u_output_link.u_ack_fifo.count[0]``: the load net that the flag's select
now also takes (the OR2x6 after out_ready's port buffer) carries the
select's pin and the wire to its cluster, which cost that path about 10 ps.
The flag flop became the hundredth port register, since its D now comes
from out_ready's cone; the specification foresaw that for a flag that
drives a port, and it holds for a flag fed from one too.

The default DRC sample covered one of the three grid windows that hold the
used cells (``scripts/drc_coverage.py`` with the used cells as its list):
the window of ``spare_19_27_or2_0``. The two windows of the flag's cluster,
(23, 12) and (23, 13) of the deck's grid, were not in the sample, and the
rerouted wires there were checked by the router alone.

What failed on the way
----------------------

* The first version took the flag's value from ``out_last_q``'s next state,
  the end of out_ready's cone, through a spare inverter. Setup at SS missed
  by 84.9 ps on the flag's D, and by 23.8 ps on ``out_last_q``'s own D,
  whose net the inverter loaded (from +55.7 ps). A fix in metal has no
  buffer to add and no cell to size: the value is taken from a register,
  and no net that is near its setup limit takes a new load.
* The sign-off's frozen check with M1 in ``layers`` failed with 9 changes,
  each a new V1 cut (VIA12) onto a spare cell's pin: the check counts a
  cut's landing as a change of M1. M1 was taken out of ``layers``; the
  metal-only check holds M1 outside the landings.

What was not checked
--------------------

* No change of function was made: the new enable term is a tie, and the
  flag is read by nothing. A real fix brings a new term's timing and a new
  output, which the trial does not show, and needs an RTL change, its
  synthesis and an equivalence proof against it.
* The third sample fix, the compare in the input link, takes 24 cells over
  three clusters and was not tried.
* The spare flops that stand apart from their clusters (up to 99 um) were
  not used; the flag's flop stands 1 um from its cluster.
* The trial ran on the working checkout's build of release 1.3, not on the
  release run's clean build; that build's spare list, chains, repair list,
  final DEF and views are equal to the working build's, and its GDS differs
  only in the time stamps of the library and structure headers.
* The whole sign-off was not run on the trial, and its goals were not
  judged (above). The DRC deck did not see the flag cluster's windows.
* ``make metal-trial`` is not part of CI or of ``make signoff``.

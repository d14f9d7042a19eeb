Integration notes
=================

The SRU is delivered as one flat hard macro in ASAP7. It has one clock,
one synchronous reset, a 32-bit input link on the west edge, a 48-bit output
link on the east edge, and 16 scan chains. Its own supply grid ends in
vertical VDD and VSS straps on M7, which are its supply pins, and the top
level feeds them from its M8 straps. Signals are routed on M2 to M7, and M8 and
M9 are left to the top level. The ports and their behaviour are given in
the interface description, and the design behind them in the
specification.

Outline
-------

The outline was fixed at RTL freeze and is set in the floorplan script.

=====  ======================================  =========
Area   Corners (um, from the block origin)     Size (um)
=====  ======================================  =========
Die    (0, 0) to (331.118, 255.703)            331.118 x 255.703
Core   (2.160, 2.160) to (328.914, 253.530)    326.754 x 251.370
=====  ======================================  =========

The core is cut into whole sites and rows. The fourteen SRAMs stand in a
north and a south row, each flush with the core edge, and the logic fills
the band between them.

Pins
----

Every signal pin lies on the edge and layer below, within the given range
along that edge. The ranges follow from the floorplan script and the fixed
outline, and the abstract view gives each pin's exact place.

==============================  =====  =====  ===================================
Ports                           Edge   Layer  Range along the edge (um)
==============================  =====  =====  ===================================
``in_valid``, ``in_ready``,     west   M4     y = 107.0 to 148.7, the middle half
``in_data``                                   of the band between the SRAM rows
``out_valid``, ``out_ready``,   east   M4     y = 107.0 to 148.7
``out_data``
``clk``                         south  M5     x = 176.6 to 178.6, in the gap of
                                              the south SRAM row nearest the
                                              die centre
``rst_n``                       south  M5     x = 179.1 to 181.1, beside ``clk``
``scan_en``, ``scan_in``,       south  M5     x = 35.9 to 44.1, between the luma
``scan_out``                                  store and layer 1
``VDD``, ``VSS``                core   M7     31 straps each, see Power grid
==============================  =====  =====  ===================================

Views
-----

The views of release 1.4 are the hand-off. ``make frame-end-handoff``
collects the views below, with the spare list, in
``build/sru_frame_end/handoff`` from the final routed database of the
frame-end change, and then checks them against each other and against the
block's own timing (see View check). The abstract, both Liberty models and
the spare list are also committed under ``views/``, each with a first
comment line that says that it is generated. ``make frame-end-views-refresh``
rebuilds them and copies them there, and release 1.4's sign-off
configuration requires the committed abstract and models to equal the built
ones. The abstract is release 1.3's, unchanged. The models differ from
release 1.3's only in the clock-to-output arcs of ``out_data[43]``.

Earlier releases' views stay committed, each where its own configuration
holds it: release 1.3's with its spare list under ``views/release-1.3``
(``make spare-handoff``, ``make spare-views-refresh``), release 1.2's under
``views/release-1.2`` (``make range-handoff``, ``make range-views-refresh``)
and release 1.1's under ``views/release-1.1`` (``make handoff``, ``make
views-refresh``).

=======================  ======  ==================================  ====================================
File                     Corner  Contents                            Estimate
=======================  ======  ==================================  ====================================
``sru.gds``              none    Layout. The fakeram7_256x256 cells  none
                                 are references without layout,
                                 because the kit has none, so the
                                 top level merges its own SRAM
                                 layout
``sru.lef``              none    Abstract at the die size: signal    none
                                 pins, supply pins on M7, and
                                 obstructions over the die on M1 to
                                 M7 and the implant layers, opened
                                 over the keep-out (see Keep-out)
``sru_ss.lib``           SS      Timing model, 0.63 V, 100 C         the clock tree's delays include the
                                                                     SRAM clock pins, whose load comes
                                                                     from the typical-only model
``sru_ff.lib``           FF      Timing model, 0.77 V, 0 C           as ``sru_ss.lib``
``sru_ss.spef``          SS      Extracted parasitics of the routed  none
                                 block
``sru_ff.spef``          FF      As ``sru_ss.spef``                  none
``sru_scan.v``           none    Netlist with the stitched scan      none
                                 chains
``sru_scan_chains.txt``  none    Chain table, see Scan               none
``sru_func.sdc``         SS      Constraints of the functional       none
                                 mode, port budgets on the routed
                                 clock arrival
``sru_shift.sdc``        SS      Constraints of the shift mode,      none
                                 as ``sru_func.sdc``
=======================  ======  ==================================  ====================================

No port path passes through an SRAM, so the arcs themselves rest on no SRAM
model. Setup and hold inside the block, which the timing models do not
carry, rest on the SRAM's typical-only model and are estimates, as the
specification says (Clocks and modes).

Hold inside the block is repaired to 10 ps beyond the 8 ps hold
uncertainty. Flat timing at the top level can read hold inside a block 4 to
6 ps worse than the block alone, and the flow's extraction differed from the
sign-off extraction by up to 4.4 ps on release 1.0, so the block keeps that
margin for the top level. A top level that times the block flat should
expect its hold slack inside the block to be at least 0 ps, not 10 ps.

Release 1.2 views
~~~~~~~~~~~~~~~~~

Release 1.2 adds the output low and high registers at 0x401 and 0x402 (the
interface description gives them). They reset to 0 and 1023, which change no
pixel, so a top level that never writes them sees release 1.1's beats, apart
from the acknowledgment of a word at either address: status 0 where release
1.1 gave 2. The ports, pins, pin order, outline and placement of release 1.1
are kept, and the abstract ``sru.lef`` is byte for byte that of release 1.1.
The layout, both Liberty models, both SPEF files, the scan netlist and the
chain table change. Twenty new scan flops sit on the chains, one or two on
each, so the chains hold 1,277 or 1,278 flops (1,276 or 1,277 at release
1.1). The constraints keep their budgets, but the port budgets refer to
another register whose clock arrival is nearest the mean.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written in a session of its own, with only its corner
loaded, because with both corners loaded the fast model took the slow
clock-to-output delays. The session reads back the SPEF that it has just
extracted, so that the arcs include the routed wires. The models are made
from the functional constraints without their ``set_driving_cell`` lines, so
that no driver of the clock or of the inputs is counted into the arcs, and
without the case analysis on ``scan_en`` and ``scan_in``, so that the scan
ports have arcs too. The top level must hold ``scan_en`` at 0 in its own
functional constraints. The cell area in the models is the die area.

=======================  ==============================================================
Arc                      Content
=======================  ==============================================================
Setup and hold           Every input except ``clk``, against the rising edge of
                         ``clk``. The values include the block's 5% OCV derate
                         and its clock insertion delay
Clock-to-output          Every output except ``out_data[47:44]``, which are tied
                         to 0, and except ``out_data[43]`` in releases 1.1 to
                         1.3, where it is tied to 0 as well. Release 1.4 has
                         the arcs of ``out_data[43]`` from ``out_last_q``.
                         A group with ``sdf_cond`` holds the early (hold)
                         delays, the other the late (setup) delays. The delays
                         carry no derate, so the top level applies its own OCV
                         derate to the macro's arcs
Combinational            ``rst_n`` to ``in_ready`` and ``out_valid``, and
                         ``scan_en`` to ``scan_out``
=======================  ==============================================================

The load axis of a clock-to-output table is the whole net at the block's
output driver. The output pin's capacitance in the model is the block's own
part of that net, so a timer adds it to the top level's load, as it does for
any pin.

The SDC files are written with the SS parasitics loaded, so the register
that the port budgets refer to is the one nearest the mean routed clock
arrival (see Clock).

View check
~~~~~~~~~~

``scripts/check_views.py`` runs at the end of ``make handoff`` and fails the
target on any of the faults below, or on a file that it cannot find or read.

=============  ================================================================
Item           Fault
=============  ================================================================
Ports          A port differs in name, direction or width between the
               abstract, either Liberty model and the scan netlist
Outline        The abstract's SIZE differs from the DIEAREA of the routed DEF,
               or a model's area from the die area
Arcs           A setup, hold or clock-to-output arc differs by more than 2 ps
               from the block's own timing at that corner, on either edge
Chains         A chain of the table is not connected in the scan netlist in
               table order, from ``scan_in`` through the flops to the AND
               gate with ``scan_en`` before ``scan_out``, or the parity of
               the inversions up to a flop differs from the table's
=============  ================================================================

The block's own timing comes from ``scripts/port_timing.tcl``, one session a
corner with only that corner loaded, its SPEF from the hand-off and the same
constraints as the models. For each port and edge it reports the worst path
from the input to a register, clock gate or SRAM, or from a register or SRAM
to the output. A setup or hold arc is read at index (0, 0), the ideal clock
and data edges that the constraints without drivers give, and is compared
with the data arrival from the port less the capture clock arrival, with the
library setup or hold time. A clock-to-output arc is read at clock transition
0 and interpolated along the load axis at the pin capacitance plus the
``set_load`` of the constraints, then multiplied by the late or early cell
derate, and is compared with the data arrival at the port. On the routed
layout of commit cd9c812 the largest difference is 1.0 ps at SS and 0.7 ps at
FF.

The check does not compare the combinational arcs (``rst_n`` to ``in_ready``
and ``out_valid``, ``scan_en`` to ``scan_out``), and it does not test that
the abstract's obstructions leave every pin and the keep-out open. That was
looked at once, by a separate script, when the abstract was first built.

``make views-faults`` runs the check on three damaged copies, which it must
refuse: an abstract with ``in_valid`` renamed, an FF model that is the SS
model (the fast view with the slow clock-to-output), and a chain table with
the flops at positions 5 and 6 of chain 0 swapped.

Clock
-----

``clk`` is the only clock. Every register and SRAM of the block is on it.

=====  ======  ===========  ===========
Mode   Period  Uncertainty  Uncertainty
               (setup)      (hold)
=====  ======  ===========  ===========
func   714 ps  20 ps        8 ps
shift  10 ns   20 ps        8 ps
=====  ======  ===========  ===========

The port budgets count from the mean clock arrival at the block's port
registers, not from the ``clk`` pin. An input delay of 285 ps on ``in_data``
therefore means that the data reaches the pin at most 285 ps after the
clock edge reaches the input registers on average. The Liberty models give
their arcs from the ``clk`` pin with the block's insertion delay included,
so the top level times the links through them.

=============  ======  ===========  ============  ==================  ======
Ports          Mode    Input delay  Output delay  Driver assumed      Load
=============  ======  ===========  ============  ==================  ======
``in_*``       func    0 to 285 ps  0 to 285 ps   BUFx2_ASAP7_75t_L   3 fF
``out_*``      func    0 to 355 ps  0 to 355 ps   BUFx4_ASAP7_75t_L   10 fF
``rst_n``      both    0 to 100 ps                BUFx2_ASAP7_75t_L
``scan_en``,   shift   0 to 3 ns                  BUFx2_ASAP7_75t_L
``scan_in``
``scan_out``   shift                0 to 3 ns                         3 fF
=============  ======  ===========  ============  ==================  ======

The tree is built inside the block from the ``clk`` pin. The table gives
its mean arrival at the 99 port registers, to which the budgets above are
referred, the largest distance of a port register from that mean, and the
spread over all 20,434 clock pins, SRAM clock pins included, from the routed
layout of release 1.1. The mean arrival is what the top level balances its
own registers against.

======  ===================  ==============  ===============================
Corner  Mean arrival at      Port-register   Arrival over all clock pins
        port registers (ps)  skew (ps)       (ps)
======  ===================  ==============  ===============================
SS      307.2                16.3            263.2 to 335.5
TT      235.8                12.4            193.6 to 254.3
FF      195.8                12.3            149.7 to 208.9
======  ===================  ==============  ===============================

The first two columns come from the sign-off command's clock check, with
one corner loaded at a time. The spread comes from the flow's own clock
report, which loads SS and FF together. The earliest pins are SRAM clock
pins, which are fed early for the hold of their write inputs. The worst
clock slew at TT is 36.4 ps.

The first layer, each depthwise-separable layer, the luma store, the cubic
and the output layer have clock gates for stalls and blanking, as do the
configuration registers of each stage and the packing registers of each
feature store. Each SRAM has a gate of its own (ICGx4), which
the flow places beside the SRAM's clock pin. The SRAM gates are taken off
the tree while it is built, and then fed from the register tree through a
buffer placed away from the tree's own buffers and up to sixteen delay cells,
so that each SRAM is clocked early enough for the hold of its write inputs
while its setup and read-hold paths keep their margin. The configuration
gates take their clock one buffer later than the other gates of their
stage. Every gate's test enable is ``scan_en``.

In shift mode the link ports keep their functional budgets, so that slow
capture is timed as in functional mode. In functional mode ``scan_en`` must
be held at 0, and the constraints hold it there by case analysis.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It must come from a
register of the top level beside the macro, because its budget of 100 ps
leaves the rest of the cycle for its path inside the block to ``in_ready`` on
the west edge and ``out_valid`` on the east edge. It must stay low for at
least 8 rising edges of ``clk``. The interface description gives what the
ports do during and after reset.

Scan
----

The block has 16 scan chains of 1,282 or 1,283 flops (release 1.3; 1,277
or 1,278 at release 1.2, 1,276 or 1,277 at release 1.1). Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. The order follows the clock tree: clock
gate by clock gate from the latest arrival to the earliest, and leaf by leaf
within a gate, and each chain takes the next 1,276 or 1,277 flops of that
order. The ECO of release 1.2 puts its 20 new flops between two flops of a
chain near each, one or two a chain, with the shorter chains first. Release
1.3 adds its 74 spare flops where the chain's clock order holds, four to six
a chain (specification, Spare cells). The chains therefore differ between releases (release 1.0's followed placement
alone), and a test program must take the chain table of the release that it
tests. ``scan_en`` selects
shift and is also the test enable of every clock gate, so shift reaches every
register. ``scan_out`` is gated by ``scan_en`` and is low in functional mode.

==============  ================  =================  ======
Chains          Scan input        Scan output        Flops
==============  ================  =================  ======
4 and 12        ``scan_in[i]``    ``scan_out[i]``    1,283
the other 14    ``scan_in[i]``    ``scan_out[i]``    1,282
==============  ================  =================  ======

The 16 chains hold all 20,514 flops of release 1.3. The lengths come from
the spare layout's chain table, built by ``make spare-final``. The chain table has one title line
(``chain position instance inversions``) and then one row for each flop, in
chain order, so it gives each chain's scan ports (by its number), its
length and its ordered flops.

==============  ===============================================================
Column          Meaning
==============  ===============================================================
``chain``       Chain number, 0 to 15
``position``    Place in the chain, 0 for the flop next to ``scan_in``
``instance``    Flop instance in ``sru_scan.v``
``inversions``  Inversions from ``scan_in`` to the flop's QN output, the flop
                included, as stitched. The scan flop has only QN, so every
                flop adds one. Repair after stitching can add inverter pairs
                to a link, which the count leaves out, so only its parity
                holds for the netlist
==============  ===============================================================

Shifted data leaves ``scan_out`` after as many inversions as the chain has
flops.

Halo
----

The block's cells and rails stop at the core, 2.16 um inside the die edge
on every side, and its signal pins are on M4 and M5 at the edge. The top
level should keep its own cells 5 um clear of the die edge along the west,
east and south pin ranges, so that the link and test wires can reach the
pins on M4 and M5 without detours, and may abut the block elsewhere. The
abstract's obstructions cover the die on M1 to M7 apart from the pins and
the keep-out, so the top level routes over the block only on M8 and M9.

Keep-out
--------

A window of 20 x 20 um is kept for the SoC's thermal and process monitor,
which the top level places there. It is centred at mid-height, 0.65 of the
die width from the west edge, and holds no cell of the block and no shape on
M1 to M4. Rows stop at its edges, so it also holds no tap or rail. The
block's signals and its M5 to M7 straps cross it.

=======  ====================================
Corner   Place (um, from the block origin)
=======  ====================================
Lower    (205.227, 117.852)
Upper    (225.227, 137.852)
=======  ====================================

``scripts/lef_keepout.py`` finishes the abstract for the hand-off. Every
layer that the block occupies is obstructed over the whole die, except for
one routing pitch around each pin shape, so that the top level's router can
reach the pins. The window is left open on M1 to M4 and on the implant
layers, so the top level can place the monitor there and route to it on M1
to M4. The obstructions on M5 to M7 cover the window, because the block's
straps and signals cross it on those layers.

Power grid
----------

The block's grid has rails on M1 and M2 and straps on M5, M6 and M7, as the
supply grid script sets them. Its M7 straps run over the whole core height
and are the block's VDD and VSS pins.

=====  ============  =========  =====  =====================================
Layer  Direction     Width      Pitch  Place
                                (um)
=====  ============  =========  =====  =====================================
M1     rails         0.018 um   row    on every cell row
M2     rails         0.018 um   row    on every cell row
M5     vertical      0.12 um    5.4    first strap 0.3 um from the core edge
M6     horizontal    0.288 um   5.4    first strap 0.513 um from the core edge
M7     vertical      0.544 um   10.8   VSS at x = 3.160 + 10.8 k um and VDD
                                       at x = 4.248 + 10.8 k um (k = 0 to
                                       30), from y = 2.151 to 253.539 um
=====  ============  =========  =====  =====================================

The block expects the top level's M8 straps to run horizontally over its
whole width, VDD and VSS alternating, and to be joined by V7 vias to every
M7 strap of the same net that they cross. The centres below are given for
the macro in R0.

=====  =========  ==================  ======================================  =====================
Net    Width      Pitch of the net    Centres (um, from the block origin)     Straps over the core
=====  =========  ==================  ======================================  =====================
VDD    1.6 um     21.6 um             y = 10.8 + 21.6 k                       12
VSS    1.6 um     21.6 um             y = 21.6 + 21.6 k                       11
=====  =========  ==================  ======================================  =====================

A pitch of twice the M7 pitch leaves no point of an M7 strap more than
10.8 um from a feed of its net, and straps of 1.6 um (M8 allows up to 2 um)
take 15% of M8 over the block. This gives 372 crossings on VDD and 341 on
VSS. A top level with another plan must rerun the drop analysis with it.

The drop analysis of the block feeds each net at exactly these crossings,
so its figure is the drop from the M8 straps down to the cells. The
analysis runs at the power of the testbench's sustained workload, with each
SRAM modeled at 1.5 mW on top of its own figure. The top level's drop down
to the crossings comes on top of the block's own, so the limit of 3% per
rail (21 mV at 0.70 V) is shared out between the levels.

The block takes 1% (7 mV) and the top level's grid the other 2% (14 mV).
The sign-off check holds the block to the whole 3% of the specification,
so the block's share is read from its figure.

=========  ===========  ==========================================
Level      Share        Drop at the workload's power
=========  ===========  ==========================================
Block      1% (7 mV)    VDD 0.60% (4.19 mV), VSS 0.63% (4.42 mV)
Top level  2% (14 mV)   not known to the block
=========  ===========  ==========================================

The block's figures come from the sign-off record run of release 1.1, and are
estimates, because the SRAM's power rests on its typical-only model and the
added 1.5 mW. In release 1.0 both peaks lay under the leaf buffer
``clkbuf_leaf_0_clk`` with the first clock buffers of three SRAMs beside it,
and VDD read 0.97%. The SRAM feeds now start with a smaller buffer at least
8 um from the tree's buffers, and 5,900 fewer hold buffers draw current. The
VDD peak now lies at an SRAM feed buffer 8 um from the root buffer on the
south edge, and the VSS peak still under ``clkbuf_leaf_0_clk``. The run
record of the IR drop gives the analysis of release 1.0.

``scripts/power_sources.py`` writes the crossings of a routed DEF into
``signoff/sru.sources.toml``, which the sign-off configuration includes. Its
options give the M8 plan, and its defaults are the plan above.

Spare cells
-----------

From release 1.3 the block carries spare cells, so that a late fix can be
made in metal alone once the SoC's base layers have been taped out. They
stand in clusters of 18 cells, 19 in the input and output link clusters,
over every standard-cell region of the block. The specification gives the
mix, the grid, the ties and the spare flops' clocks (Spare cells). The
spare flops sit on the scan chains, so release 1.3 has a chain table of its
own.

Release 1.3's 16 chains hold 20,514 flops, 74 of them spare: chains 4 and
12 hold 1,283 flops and the others 1,282.

Spare list
~~~~~~~~~~

The spare list ``sru_spares.txt`` joins the hand-off views of release 1.3.
It starts with a comment line that says that it is generated, then a title
line, and then one line for each spare cell, with the fields separated by
spaces. Lines that start with ``#`` are comments. Instance and net names are
written without the backslashes of DEF.

::

   cluster region x_um y_um cell master cell_x_um cell_y_um clock_leaf clock_gate state

==============================  ===============================================
Column                          Meaning
==============================  ===============================================
``cluster``                     Cluster name, ``spare_<column>_<row>``
``region``                      Unit that the cluster serves: ``u_input_link``,
                                ``u_output_link``, ``config`` (the stages'
                                configuration registers), ``u_luma_store``,
                                ``u_first_layer``, ``gen_layer[1]`` to
                                ``gen_layer[3]``, ``u_output_layer`` or
                                ``u_cubic``
``x_um``, ``y_um``              Grid point of the cluster (um, from the block
                                origin)
``cell``                        Instance name,
                                ``spare_<column>_<row>_<suffix>``
``master``                      Library cell, for example
                                ``XOR2xp5_ASAP7_75t_L``
``cell_x_um``, ``cell_y_um``    Centre of the placed cell (um, from the block
                                origin)
``clock_leaf``                  Clock net on the CLK pin of a spare flop, ``-``
                                for other cells
``clock_gate``                  Clock gate above that leaf, or ``root`` for the
                                ungated clock, ``-`` for other cells
``state``                       ``free``, or ``used`` once a fix has taken the
                                cell
==============================  ===============================================

A flop of an input-link cluster, for example, reads as follows.

::

   spare_14_26 u_input_link 135.83 127.84 spare_14_26_flop_0 SDFHx1_ASAP7_75t_L 134.811 127.305 clknet_leaf_57_clk root free

A spare flop whose region's leaves pass farther than 10 um from its
cluster stands apart, beside its leaf's wire, so its place can lie up to
about 100 um from the cluster's grid point. The list is committed as
``views/sru_spares.txt``, which ``make frame-end-views-refresh`` rebuilds
with the cells that release 1.4 uses marked ``used``. Release 1.3's list,
with every cell free, is ``views/release-1.3/sru_spares.txt``.

Metal-only change
~~~~~~~~~~~~~~~~~

A fix to release 1.3 made in metal alone must keep to these rules:

* The base layers and the fill stay as they are. No cell is added, removed,
  moved or resized, the filler cells keep their places, and every layer of
  the cells up to M1 is unchanged.
* Signals are routed on M2 to M7, with V1 cuts onto the cells' pins. No
  wire is drawn on M1, because a wire on M1 between two V1 cuts breaks the
  V0 width rule.
* M8 and M9 are not touched, because they carry the top level's grid. The
  block's own rails and straps stay as well.
* An input taken off a tie is joined to the fix's net. Every input that the
  fix does not use stays tied, on the TIELO or, where the cell's function
  needs it high, on the cluster's TIEHI.
* A spare flop used for state keeps its clock leaf and its place in the scan
  chain, with its D taken off the TIELO and its scan enable and scan input
  left as they are, so shift still reaches it. A fix that moves it in a chain
  must hand off a new chain table.
* Drive and hold delay come from the clusters' buffers and inverters,
  because no cell may be added.
* Every cell that a fix uses is set to ``used`` in the spare list, which is
  handed off again with the fix.

After the change, the block is signed off with a frozen table started from
release 1.3's database that keeps the base layers (the same cells in the
same places, fill too) with the ports, pins, pin order and outline, so that
no cell is added, removed, moved or resized. Timing,
DRC, LVS and equivalence with the changed RTL are signed off as for any
release.

Release 1.4 is such a change: the frame-end flag on ``out_data[43]``
(specification, Frame-end flag), made by ``make frame-end`` on one spare
inverter with four nets routed again. Its checks show what a fix is held to:

* The stage compares every cell's place, orientation, master, status and
  whether any of its signal pins is on a net, before and after, and fails on
  any difference. It proves the edited netlist equal to the changed RTL
  before it routes.
* ``scripts/check_metal_only.py`` compares the change with release 1.3's DEF
  and GDS. The die, rows, pins, components and supply nets must be equal,
  and so must every GDS layer outside V1, M2 to M7 and V2 to V6, except the
  M1 landings inside the V1 cuts' via cells. It then lists the mask layers
  that changed, flattened in the changed places. It refuses release 1.3
  itself against release 1.2, a base-layer change.
* ``signoff/sru_frame_end.toml`` freezes ports, pins, pin order, outline,
  placement, base layers and clock tree from release 1.3's final DEF, and
  the layers M8 and M9, with no cell added, removed, moved or resized as
  its goals. It does not list M1, because the sign-off counts each new V1
  cut onto a cell pin as a change of M1; the metal-only check holds M1
  outside those cuts.

The masks that release 1.4 changes against release 1.3 are V1, M2, V2, M3,
V3, M4, V4, M5, V5, M6, V6 and M7. M1, every layer below it, M8, M9 and the
layers above are unchanged, and so are the V1 landings' M1, which lie
inside the cells' own M1 pins. The record of the change is the run record
of the frame-end flag.

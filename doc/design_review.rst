Design review
=============

The plan was reviewed against the statement of work before design work
started, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix that the specification now carries, and
the testbench run or flow step that covers it. A later review of the plan
added R10. Runs are named by their testbench plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1080p60 source (9.43 cycles per pixel, 20,741-cycle lines) with one
       lockstep advance for all layers: the block for (1919, y) is made only
       when input (3, y+5) arrives, 2,700 to 5,400 cycles over the lag bound,
       and frozen pipeline stages alone cost 189 cycles against 160.
     - Critical
     - Each layer has its own slot sequencer. A layer needs no new column for
       the last column of a line or for the drain, and the stages behind each
       window run on valid flags through input gaps. The bound is stated in
       input line periods.
     - ``test=workload`` (full rate, prints ``lag_excess_cycles``),
       ``test=line_even`` and ``test=line_burst`` (1080p60 line timing, fail
       on an excess over 160 cycles)
   * - R2
     - W = 64, H = 1, LAYERS = 3: the drain stops after a fixed count of
       slots with blocks 48 to 63 still inside, and a configuration write is
       then applied under them.
     - Major
     - The block is idle only when the frame's last block has been
       transferred. Only then are words taken and writes applied.
     - ``test=widths`` (one-row and two-row frames at W = 64, every block and
       its flags counted), ``test=config`` (a configuration word in the cycle
       after the last-of-frame pixel)
   * - R3
     - With a two-entry skid buffer and ``in_valid`` held high, each pixel
       waits about 15 cycles before its slot, so the lag excess is about 175.
     - Major
     - One input register, and ``in_ready`` inside a frame follows the luma
       store's readiness, so an accepted pixel reaches the luma store within
       two cycles. The 160 cycles are split as 2 + 4 x 22 + 28 + 4 after 38
       cycles of look-ahead.
     - ``FIGURE lag_excess_cycles`` of ``test=workload`` against its goal,
       and the per-unit latencies in the run records of the first synthesis
   * - R4
     - Layer clock gates stay closed during reset, so the synchronous resets
       never reach the layer registers: phase counters, row-slot choice and
       valid flags keep stale or unknown values.
     - Major
     - Every clock gate opens while the internal reset is asserted, SRAM
       enables are held low in reset, and the minimum reset length (8 edges)
       covers the reset registers and the gates.
     - ``test=reset`` runs (reset at every slot phase, at the minimum length,
       from a random start state, with an access in the first cycle after
       reset), and the four-state reset simulation (``make reset-xcheck``),
       which fails on an unknown ``in_ready``, ``out_valid`` or ``out_data``
       after reset
   * - R5
     - A registered ``out_ready``: the FIFO holds A and B, A transfers at
       cycle t, and the output register for t+1 loads without seeing
       ``out_ready`` at t, so A is sent twice or lost.
     - Major
     - ``out_ready`` drives the output register's load enable and the FIFO
       pop through one gate. ``out_valid`` and ``out_data`` come from
       registers.
     - ``test=stall`` runs (random ``out_ready``, every beat checked once and
       in order), ``test=config`` (back-to-back acknowledgment beats)
   * - R6
     - Free-running SRAM clocks: the Liberty view charges 1.345 pJ a clock
       edge, 3.8 mW per SRAM at 1.4 GHz on top of the 1.5 mW of the drop
       analysis.
     - Minor
     - Each SRAM wrapper gates its clock to its access cycles.
     - Sign-off power and drop checks on the routed layout: 57.8 mW with
       23.8 mW in the SRAMs, and the drop in the IR run record
   * - R7
     - Every SRAM placed as R0 or MY puts the south row's read pins at the
       die edge, 60 to 85 um from the write pins, with bit 0 farthest from
       the band.
     - Minor
     - North row R0 or MY, south row MX or R180, so every read edge faces
       the middle band with ``rd_out[0]`` nearest it.
     - The floorplan check script, which checks each SRAM's orientation by
       row
   * - R8
     - ``in_ready`` registered and still high in the cycle after the
       last-of-frame pixel, so a configuration word there is applied or
       rejected against the wrong state.
     - Minor
     - ``in_ready`` is low in the cycle after every acceptance and stays low
       from the last-of-frame pixel until the block is idle.
     - ``test=config`` (a configuration word offered in the cycle after the
       last-of-frame pixel)
   * - R9
     - An asynchronously asserted reset that gates the handshake outputs
       changes them inside a cycle, in a neighbour's setup window.
     - Minor
     - ``rst_n`` is synchronous to ``clk`` with no synchronizer. ``in_ready``
       and ``out_valid`` are gated by ``rst_n`` and timed with its port
       budget.
     - Sign-off timing of the ``rst_n`` paths in both modes at SS and FF,
       which the slack check passes on the routed layout, ``test=reset`` runs
       (reset at every phase of a transfer, also on a 64 x 8 frame while
       both links move)
   * - R10
     - LAYERS = 3, a cubic delay line that steps with every incoming column:
       accept pixel x+3, then hold ``in_valid`` low for 500 cycles, and the
       cubic column passes the adder before residual x exists. A length
       tuned at 8 cycles per pixel is wrong at 9.43, and in the drain rows
       H+1 to H+3 no incoming column steps the cubic.
     - Critical
     - The vertical results wait in a FIFO that only the residual path pops.
       Its free space is part of the luma store's readiness, and so of
       ``in_ready``. The luma store runs LAYERS + 1 drain rows of its own,
       paced by the same space.
     - ``test=stall`` runs (``in_valid`` held low for 500 cycles after
       pixel x+3 of every row, ``out_ready`` held low for 500 cycles in every
       drain, random gaps and stalls), ``test=line_even`` (9.43 cycles per
       pixel), and the cubic's assertion that no residual finds its vertical
       columns missing

Release 1.2
-----------

The plan for the output range, made as a functional ECO on release 1.1's
routed database, had a review of its own against the statement of work and
the design as built at release 1.1. It gave these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Release 1.1's configuration case probes an unknown address at 0x401
       (word 605, data 64) and expects status 2. With the new register it is
       applied with status 0 and sets the low limit to 64, so 26 of the
       case's 320 pixel beats change and the configuration and stall runs and
       the model's status test fail.
     - Major
     - The test patch moves the probe to 0x403, every case is generated
       again in the ECO's copy of the sources, and the ECO's bench reads that
       copy. Words at 0x401 and 0x402 are no longer claimed to give the beats
       of release 1.1.
     - ``test=config`` and ``test=stall +seed=2`` of the patched bench (the
       probe at 0x403, a write of 0 to 0x401 with status 0), the patched
       model's status test, on the patched RTL and on the ECO's netlist
   * - E2
     - The cubic's registers sit behind one gate whose enable is the OR of
       its stage valids. A new output stage that loads on the block valid
       needs that term in the enable, or the gate stays shut at the last
       block of a frame and the last beat repeats the block before it. Range
       registers in a gated unit would miss writes while idle in the same
       way.
     - Critical
     - The range registers sit on the input link's ungated clock. The
       compare and select stay in the residual-add stage, which kept its
       slack, so no stage and no gate enable change. The cone copy takes
       every changed end point, clock-gate enables included.
     - Equivalence of the ECO's final netlist with the patched RTL (the
       project's equivalence run and the sign-off equivalence check), the
       sign-off gate-level runs on the ECO's netlist, and the last block of
       the 64 x 1, 64 x 2 and 65 x 3 frames checked in range in
       ``test=widths`` and ``test=stall +seed=1``
   * - E3
     - Four chains hold 1,277 flops and twelve 1,276. Twenty new flops put
       into the two or three nearest chains leave a spread of about seven,
       against the chain check's one.
     - Minor
     - The new flops are spread over all 16 chains, one or two each, nearest
       first.
     - The floorplan and chain check on the ECO's layout (``make
       range-checks``) and the scan shift simulation of the ECO's netlist
   * - E4
     - The worst FF hold of release 1.1 is +10.06 ps, on a scan link in the
       cubic beside the new select. A repair of the changed nets without the
       flow's margin leaves new links with a few ps.
     - Minor
     - The ECO repairs with the flow's 10 ps hold margin.
     - The slack check of the ECO's sign-off configuration at FF, and the
       worst new paths in the ECO's run record


Release 1.3
-----------

The plan for the spare cells, added as a base-layer change on release 1.2's
routed database, had a review of its own against the statement of work and
the design as built at release 1.2. It gave these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flop on a leaf of the feature store's column gate, linked
       after a flop on layer 2's lane gate, captures about 15 ps late, the
       case that failed 711 scan inputs at release 1.0. A spare on an SRAM
       gate launches 20 to 50 ps early and leaves about -30 to -60 ps on its
       outgoing link. The stage had no hold repair.
     - Critical
     - A spare flop joins a chain only where the released order's clock
       rule holds and never hangs on an SRAM or configuration gate. The
       stage repairs hold to 10 ps on every relinked scan input and every
       loaded leaf, with added buffers only.
     - FF hold in both modes from the slack check of the spare
       configuration's sign-off, the stage's before-and-after hold report
       (``spare:`` lines of the stage log, in the spare run record), and
       the scan shift simulation through every chain of the spare layout's
       netlist (``make spare-checks``)
   * - S2
     - Added leaf loads use up skew, slew and hold margins that nothing may
       rebalance. ``u_output_link.u_blk_fifo.count[0]`` on
       ``clkbuf_leaf_83_clk`` stands 24.6 ps above the mean, and at about
       1.3 ps per fF a spare with more than about 23 um of clock wire there
       passes 30 ps. Leaves 83 and 110 already carry a release 1.2 flop, and
       the worst FF hold path (+10.0 ps) drops under the margin if its
       capture leaf takes a spare.
     - Major
     - No spare flop on a leaf that drives a port register, took a release
       1.2 flop, carries a path under 13 ps of FF hold or has over 50 ps of
       TT slew. Clock wire within 10 um, one spare flop a leaf. The stage
       reports skew, slew and hold.
     - Port-register skew and TT clock slew from the project's clock script
       on the spare layout (``final_clock.rpt`` of the spare build) against
       release 1.2's, and the sign-off's FF hold
   * - S3
     - A flag flop for the output link hung on the output layer's gate gets
       no edge in horizontal blanking while the FIFO still pops, and repeats
       the previous flag; moving its clock is a clock-tree change. An M1 wire
       between two V1 cuts breaks the V0 width rule.
     - Major
     - A spare flop takes the clock of the unit that its cluster serves
       (ungated in the link and configuration regions, the layer's register
       gate in a layer), never an SRAM or configuration gate, and the spare
       list records each flop's leaf and gate. The integration notes give M2
       to M7 for a metal-only change.
     - The spare check (``make spare-checks``), which holds each flop's
       leaf and gate against its region's kind, and the integration notes
       (Spare cells, Metal-only change). The layer rule was also tried on
       one function-keeping change (``make metal-trial``, since retired): the metal-only
       check found the base layers and M1 outside the V1 landings unchanged,
       and the sign-off's frozen check passed with base layers, M8 and M9
       kept (run record of the metal-only trial). Release 1.4's change was
       routed on M2 to M7 and passed the same checks (run record of the
       frame-end flag). The flag flop's gate case itself was not tried:
       the trial's flag is on the ungated clock, and release 1.4 uses no
       spare flop.
   * - S4
     - The spare check as first written fails on the stage's own output:
       every spare flop has scan enable, scan input and clock connected and
       its QN on the next scan input, and every TIELO drives about 30
       inputs.
     - Major
     - The check is written per kind of cell: logic cells tied and
       unloaded, flops with D on the TIELO, scan enable on ``scan_en``, scan
       input and QN on their chain and no other load, clock on a recorded
       leaf, and tie cells loading only their own cluster.
     - The spare check passing on the spare layout, and ``make
       spare-faults``, in which it fails on a copy with a spare input moved
       to a working net, on a copy with a spare flop under an SRAM gate and
       on a copy with two spare flops on one leaf
   * - S5
     - 11 columns by 3 rows in the band, 6 channel clusters and 6 link
       clusters give 45 before any clock gate is counted, while the RTL has
       47 clock gates. One cluster per 84 um channel leaves part of the
       write packing more than 30 um away, and the SRAM-row gaps with the
       luma SRAMs' gates have none.
     - Minor
     - The grid is derived from every standard-cell region (band, channels
       along their length, gaps between SRAMs and row-end strips) with a
       cluster at each group of clock gates that has none within 15 um.
     - The spare check's largest distance from a logic cell to its nearest
       cluster, against 30 um


Release 1.4
-----------

The plan for the frame-end flag, made in metal alone on release 1.3's
routed database, had a review of its own against the statement of work and
the design as built at release 1.3. It gave these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The shared sign-off settings allow ``out_data[47:43]`` as constant
       outputs, and every configuration includes them. In release 1.4 bit
       43 switches, the allowance matches no finding and the structure check
       fails. Taking it out of the shared file fails releases 1.1 to 1.3
       instead.
     - Major
     - The allowance moves into each configuration: bits 47:43 for releases
       1.1 to 1.3, bits 47:44 for release 1.4.
     - The structure check in all four configurations of one ``make
       signoff``. The run record of the frame-end flag also shows the
       release 1.4 layout failing the structure check under the old
       allowance.
   * - M2
     - The port wire from the spare cluster to the pin crosses about 11
       DRC windows that hold no used cell, and the window script counts only
       windows with listed cells. A sample of 177 of the 884 windows holds a
       given window about one time in five, so a set of 11 comes up whole in
       few draws. The router also routes neighbouring nets again.
     - Major
     - The windows come from a wire difference of the two final DEFs, with
       every net whose wires differ. The window script takes those boxes,
       seeds are drawn until every window is checked, and a window left
       unchecked is listed.
     - ``scripts/wire_diff.py`` and ``scripts/drc_coverage.py --boxes``
       (``make frame-end-drc-windows``), and the DRC section of the run
       record of the frame-end flag, with its seeds and window count
   * - M3
     - A tie whose only load was ``out_data[43]`` is left with no connected
       pin, and the frozen check counts it as removed. A port moved onto a
       new net changes its DEF pin statement, which the metal-only check
       compares.
     - Major
     - The port keeps its own net and the port buffer's input moves. A
       freed tie keeps its output on its net. The stage counts cells as the
       frozen check does, with a cell present only while one of its signal
       pins is on a net, and fails on any difference.
     - The frozen check and the goals of release 1.4's configuration (no
       cell added, removed, moved or resized), the metal-only check against
       release 1.3 (pins and components equal), and ``make frame-end-faults``,
       in which the stage's comparison refuses a moved, a resized and an
       unconnected cell
   * - M4
     - QN through INVx1 and INVx3 drives ``~out_last_q``, so bit 43 would be
       1 on every beat but the frame's last and while ``out_valid`` is low.
     - Minor
     - The path is QN to INVx3, or QN to INVx1 to BUFx4, and the stage
       proves its netlist equal to the patched RTL before routing.
     - The stage's proof before routing (``make frame-end``), the proof
       refusing the port buffer on QN in ``make frame-end-faults``, and the
       bench's frame-end check on the final netlist
   * - M5
     - Release 1.4's Liberty has an arc on ``out_data[43]``, while the
       interface description says that bits 47:43 are 0 and the integration
       notes say that they are tied with no arc.
     - Minor
     - The interface description and the integration notes are edited in
       place, saying from which release bit 43 is set. Only RTL and test
       changes are patches.
     - The interface description (Output beats), the integration notes
       (Views, Timing models), and the view check on release 1.4's views
       (``make frame-end-handoff``)
   * - M6
     - The four-state reset simulation runs on RTL, not on the layout.
       ``out_last_q`` is already one of the 99 port registers, so the skew
       cannot move, while the new path's port setup and hold go unstated.
     - Minor
     - The reset simulation runs on the patched RTL, and the sign-off's
       gate-level simulation covers reset on the layout's netlist. The
       record gives ``out_data[43]``'s port setup and hold.
     - The run record of the frame-end flag (port timing), ``make
       frame-end-checks`` (reset simulation on the patched RTL), and the
       gatesim check of release 1.4's configuration

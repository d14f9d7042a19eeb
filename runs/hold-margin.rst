Hold margin
===========

Hold is repaired three times in the flow, each time to a margin of 10 ps
above the 8 ps hold uncertainty: after the clock tree on placement
estimates, after global routing on global-route estimates, and in the ECO
stage on extracted parasitics. The first two repairs see wires that detailed
routing then changes. This record measures that change on release 1.0
(commit e8d1879) and derives the margin from it.

Method
------

The hold slack of every timed endpoint (48,316 register data pins, SRAM
inputs and clock-gate inputs) was read in one layout session per database
and corner, each loading the stage through ``flow/setup.tcl`` as the flow
does:

* ``cts.odb`` with placement estimates, clock wires on M5 as the clock stage
  sets them;
* ``groute.odb`` with global-route estimates from its stored routes;
* ``route.odb``, routed and not yet repaired, with the flow's own extraction;
* ``final.odb`` with the SPEF that the sign-off command extracted.

Each session's worst slack agrees with the stage's own report:

=========  ===================  ===========  ===========
Database   Parasitics           FF (ps)      SS (ps)
=========  ===================  ===========  ===========
cts        placement            10.0         13.1
groute     global route         10.0         23.6
route      flow extraction      4.8          18.3
final      sign-off SPEF        9.2          26.2
=========  ===================  ===========  ===========

The stage logs give 10.0, 13.1, 10.0, 23.7, 4.8 and 18.0 ps. The sign-off
report gives 8.4 ps at FF on the same SPEF.

Shift
-----

The shift of an endpoint is its routed slack less its slack at the repair
stage. The table takes the endpoints with less than 40 ps at the repair
stage, where the shift can matter.

======  ================  ======  =========  ==========  ============  ==============
Corner  From, to          Count   Mean (ps)  Worst (ps)  1st pct (ps)  0.1th pct (ps)
======  ================  ======  =========  ==========  ============  ==============
FF      cts, final        34,786  +1.1       -24.7       -6.6          -14.1
FF      groute, final     34,073  -0.3       -20.3       -7.9          -12.8
FF      groute, route     34,073  +0.3       -20.8       -7.4          -13.6
SS      cts, final        3,278   +3.8       -6.3        -2.9          -5.8
SS      groute, final     2,589   -0.3       -10.5       -3.6          -8.9
SS      groute, route     2,589   +0.2       -20.3       -3.8          -11.5
======  ================  ======  =========  ==========  ============  ==============

Endpoints that the repair leaves near the margin, those under 20 ps at the
repair stage, shift less. At FF there are 14,309 of them after the clock
stage and 12,294 after global routing, and at SS only four.

======  ================  ======  =========  ==========  ============  ==============
Corner  From, to          Count   Mean (ps)  Worst (ps)  1st pct (ps)  0.1th pct (ps)
======  ================  ======  =========  ==========  ============  ==============
FF      cts, final        14,309  +1.5       -9.8        -2.4          -5.9
FF      groute, final     12,294  -0.1       -9.5        -3.4          -6.3
FF      groute, route     12,294  +0.2       -15.1       -3.2          -8.0
======  ================  ======  =========  ==========  ============  ==============

The rows to ``final`` include the later repairs, which took up endpoints
that fell under the margin on their own parasitics (the global-route repair
added 611 hold buffers and the ECO stage 24), so their tail is cut short.
The rows from ``groute`` to ``route`` have no repair between them and show
the routing change alone. The largest shifts are at SRAM inputs, whose
chains carry long wires. From global route to route at FF their 1,329
endpoints under 40 ps have a 1st percentile of -16.2 ps and a worst of
-20.8 ps, against -7.4 and -13.6 ps at D pins and -5.5 and -11.9 ps at SI
pins.

Of the 12,294 FF endpoints under 20 ps after global routing, this many
shifted by more than a given amount before the ECO stage:

==========  =====  ====  ====  ====  ====  =====  =====
Shift (ps)  < 0    < -2  < -4  < -6  < -8  < -10  < -15
==========  =====  ====  ====  ====  ====  =====  =====
Endpoints   5,351  257   88    32    13    3      1
==========  =====  ====  ====  ====  ====  =====  =====

Margin
------

The data supports a margin of 5 to 8 ps for the block's own sign-off, and
the 10 ps in the flow holds with a few picoseconds to spare. Before routing,
the 0.1th percentile of the routing shift at FF is -8.0 ps, and with 10 ps no
endpoint went below zero after detailed routing (the worst was 4.8 ps). After
the ECO stage the margin has to cover the difference between the flow's
extraction and the sign-off SPEF, at most 4.4 ps among FF endpoints under
20 ps (mean -0.3 ps), and the 0.8 ps by which the sign-off timer reads the
worst SRAM path lower than the layout tool. What is left of the 10 ps is for
the top level's flat timing, which this data does not measure.

The ECO stage repairs again on extracted parasitics, so a smaller margin at
the clock and global-route stages is caught there. In release 1.0 it repaired
23 endpoints that were between 4.8 ps and the margin, with 23 buffers and 4
resized cells, and 6 endpoints at the first flops of the chains, timed with
the scan inputs released (worst -3.4 ps), with one buffer and 5 resized
cells. With 4 ps before routing, fewer than 1% of the near-margin endpoints
(88 of 12,294) would fall below zero after routing, and the ECO stage would
take them up. Because that stage repairs to the same margin, the buffers
saved before routing would come back after it unless its target is lowered
too. SRAM inputs would need about 20 ps of their own before routing
to keep their tail out of the ECO stage.

Not checked
-----------

Shift mode was not run. The endpoints were matched by name, and an endpoint
whose path the later repairs changed counts its new path. The sign-off
command wrote one SPEF for all corners, so SS and FF use the same
parasitics. Figures at SRAM pins rest on the SRAM's typical-only view and
are estimates.

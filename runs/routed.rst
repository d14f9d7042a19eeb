First routed layout
===================

Routed-1 is the CI test of commit 719a2ac, run in a fresh clone with
``make test``: the full design with two-stage multiplies and 16 stitched scan
chains, from synthesis to GDS in about nine minutes at four threads. The
whole test took 19 minutes 23 seconds and passed all eight of its steps.

===========  ==================  ==================
Stage        SS setup / hold     FF setup / hold
             (ps)                (ps)
===========  ==================  ==================
cts          +8.5 / +19.7        +92.3 / +9.9
groute       +18.7 / +25.2       +104.2 / +10.0
route        +23.8 / +26.2       +110.8 / +5.3
eco          +10.8 / +26.2       +110.8 / +10.1
===========  ==================  ==================

The router left no DRC marker. Global routing left 97 edges over their
adjusted capacity, all with free tracks. The clock report gives a mean
insertion of 300 ps at SS (272 to 337), port registers within 9.8 ps of the
mean at SS and 7.3 ps at FF, and a clock slew of 41 ps at TT. The tree has
1,050 buffers, and hold repair added 5,872, mostly on scan links padded to
the 10 ps margin, which is not yet examined.

The first tries put the SRAM clock gates on the macro tree, 120 um from their
SRAMs, and the SRAM clocks came 400 ps after the registers, so hold repair
added 11,012 buffers. Each SRAM gate is now an ICGx4 fixed beside its SRAM's
clock pin, taken off the tree before it is built and hung back after, fed
through a buffer at the driver of the feeding net. Some SRAM inputs lost
about 19 ps of hold between global route and extraction, behind feed chains
of up to 14 BUFx2, and the ECO stage restores it.

The equivalence check proved the final netlist equal to the RTL (mode
replace, scan_en held at 0, eight reset cycles, registers that no reset sets
chosen after the reset, the 14 SRAMs compared at their pins). The routed
checks were seen to fail on a DRC report with one marker.

Not run: the whole sign-off on this layout, the drop analysis with the
top-level M8 straps, the SLVT share script and the hand-off views' own
checks. The slacks above are the layout tool's, with both corners loaded in
one session, and a single-corner session reads SS setup at +18.3 ps.

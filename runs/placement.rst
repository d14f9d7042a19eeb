Placement
=========

The first placements of the full design (commit 2bdcd62, flow of commit
77b8638) were judged at SS with scan flops, clock gates, 5% OCV, 20 ps
uncertainty and ideal clocks.

Placement-1 missed by 127 ps. Its repairs had used the platform's
fractional-size cells (``*xp*``), which synthesis bars, and which are weak
drivers on long nets. Adding ``set_dont_use`` for them to the layout setup
gave placement-2 at -57.6 ps.

Placement-2's worst path ran from ``rst_n`` to ``out_valid``::

  100.0  100.0 ^ input external delay
   86.9  279.6 ^ rebuffer3853/Y (INVx6_ASAP7_75t_SL)
   24.1  356.9 ^ u_output_link._2192_/Y (NOR2x2_ASAP7_75t_SL)
        396.6   data arrival time
        339.0   data required time
        -57.6   slack (VIOLATED)

The reset pin stands at the west end of the south edge, about 415 um of wire
from ``out_valid`` on the east edge, and the output link then also gated
``out_data`` with ``rst_n``, which put 43 more loads on that net. The gating of
``out_data`` was taken out, because the interface leaves ``out_data``
undefined while ``rst_n`` is low.

Placement-3 added a setup repair without pin swaps after detailed placement
and reached -24.9 ps, TNS -388.7 ps over 58 endpoints. The worst paths are
the cubic's horizontal sum (``window_top_q`` to ``sum_side_q``, -24.9 ps),
``rst_n`` to ``out_valid`` (-24.1 ps) and the single-cycle 8x8 and 10x8
multiplies of the pointwise lanes and the first layer (-10 to -23 ps).
These are within the -36 ps aimed for at placement. The multiplies and the
cubic sum are split into two register stages next, and the reset pin moves to
the middle of the south edge, beside the clock.

The global placer ended at a density overflow of 0.0998 and a utilization of
65.8% after detailed placement. A trial global route in a scratch run (not
part of the flow) cleared its overflow in ten rounds. Its most crowded spot
was the first layer's window column beside the luma SRAMs, at 118% of the
detailed router's capacity, with 2.3% of the die over 100%.

The slice check found 5,212 slice registers in place and in bit order, and
the floorplan check passed all 17 of its items. Each was seen to fail on a
placement with one register moved, with two bits swapped, with a buffer in
the keep-out, and with the north luma SRAM turned to R0.

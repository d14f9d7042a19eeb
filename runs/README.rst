Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) in functional mode, with scan flops, clock gates, 5% OCV and
20 ps of setup uncertainty, from the placement's own parasitic estimate.
Area is the standard-cell area. The records beside this file give the paths,
the cause and what followed.

=====================  =======  =========  ========  =========  =====  ========  =====  ==========
Run                    Commit   Stage      WNS (ps)  TNS (ps)   Hold   Overflow  DRC    Area (um2)
=====================  =======  =========  ========  =========  =====  ========  =====  ==========
first-synthesis        2bdcd62  synthesis  -19       n/a        n/a    n/a       n/a    12,028
placement-1            2bdcd62  placement  -127      n/a        n/a    0.10      n/a    n/a
placement-2            2bdcd62  placement  -57.6     -370.8     n/a    0.10      n/a    53,221 [1]_
placement-3            2bdcd62  placement  -24.9     -388.7     n/a    0.10      n/a    53,220 [1]_
placement-4            f0d74e1  placement  0.0       0.0        n/a    n/a       n/a    n/a
routed-1               719a2ac  GDS        +10.8     0.0        +10.1  0 [2]_    0      n/a
routed-2               4b4adad  GDS        +2.1      0.0        +9.8   0 [3]_    0      15,540
routed-3               32031d5  GDS        +12.2     0.0        +10.1  0 [4]_    0      15,455
routed-4               cd9c812  GDS        +12.2     0.0        +10.1  0 [4]_    0      15,455
clock-1                a13eadc  global     +30.5     n/a        +10.1  0 [5]_    n/a    n/a
                       [6]_     route                                 
clock-2                a13eadc  global     +8.9      n/a        +10.0  0 [5]_    n/a    n/a
                       [6]_     route                                 
clock-3                a13eadc  global     +13.4     n/a        +10.1  0 [5]_    n/a    n/a
                       [6]_     route                                 
clock-4                a13eadc  global     +12.3     n/a        +10.1  0 [5]_    n/a    n/a
                       [6]_     route                                 
routed-5               a13eadc  GDS        +16.7     0.0        +10.2  0 [5]_    0      n/a
                       [6]_                                           
routed-6               a13eadc  GDS        +16.7     0.0        +10.0  0 [5]_    0      n/a
                       [6]_                                           
routed-7               a13eadc  GDS        +16.8     0.0        +10.0  0 [5]_    0      n/a
routed-8 to routed-13  4bff29c  GDS        +1.3 to   0.0        +10.1  0 [7]_    0      n/a
                       [6]_                +19.0                to    
                                                                +10.4 
routed-14              4bff29c  GDS        +18.5     0.0        +10.6  0 [7]_    0      n/a
routed-15              6b9f844  GDS        +20.5     0.0        +10.3  0 [7]_    0      n/a
                       [6]_                                           
routed-16              6b9f844  GDS        +24.2     0.0        +10.5  0 [7]_    0      n/a
range-1 to range-13    [8]_     ECO, GDS   -40.5 to  0.0 to     +3.2   n/a       0      n/a
                                           +3.4      n/a        to    
                                                                +10.4 
range-14               3e2c606  ECO, GDS   +12.1     0.0        +10.3  n/a       0      15,136
spare-1                6ff405f  spare,     +11.7     0.0        +10.2  n/a       0      15,253
                                GDS
trial-1                b78cf0e  metal      +11.7     0.0        +10.2  n/a       0      15,253
                                trial,
                                GDS
frame-end-1            5cb96a8  metal      +11.7     0.0        +10.2  n/a       0      15,253
                                ECO, GDS
=====================  =======  =========  ========  =========  =====  ========  =====  ==========

.. [1] The placer's design area, macros included (14 x 2,793 um2 of SRAM).
.. [2] 97 global-route edges over the adjusted capacity, all with free tracks.
.. [3] 83 global-route edges over the adjusted capacity, all with free tracks.
.. [4] 219 global-route edges over the adjusted capacity, all with free tracks,
   with M1 left out of signal routing.
.. [5] 226 to 292 global-route edges over the adjusted capacity, all with free
   tracks.
.. [7] 226 to 315 global-route edges over the adjusted capacity after repair,
   all with free tracks; routed-16 has 252.
.. [6] Working versions of the clock stage that led to this commit; the
   record of the hold-buffer recovery gives what each changed.
.. [8] Working versions of the output-range ECO stage that led to commit
   3e2c606; ``range-eco.rst`` gives what each changed.

Hold is not judged before the clock tree. Overflow is the global placer's
final density overflow up to placement, and the global router's overflow
from the routed rows on. The routed rows give the flow's own slacks after
the ECO stage, with hold at FF, and the area of the final netlist's
standard cells. The whole sign-off runs on routed-2 to routed-4 are
recorded in ``signoff.rst``. Routed-4 differs from routed-3 only by the
buffer that the ECO stage adds at ``scan_en``, and is the layout that
passed the whole sign-off (whole-4). The same flow on commit d8a0ed3, whose
synthesized netlist is the same, rebuilt it with the same figures. Its
worst paths are in ``paths.rst``, its IR drop in ``ir.rst`` and its slice
report in ``slices.rst``. The rows of placement-1 to placement-3 were
made with the flow of commit 77b8638 and its working versions.

The clock and routed-5 to routed-7 rows come from the hold-buffer recovery
(``hold-recovery.rst``), which also counts their hold buffers: 7,270 in
routed-4 and 1,373 in routed-16. Routed-16 is the layout of release 1.1.

The range rows are the output-range ECO of release 1.2 on the layout of
routed-16, with the flow's own slacks after the ECO's last repair and the
area of its final netlist. Range-14 is the ECO that ``make range-final``
builds, and its record is ``range-eco.rst``. The release run of 1.2, from a
fresh clone of commit ce8e44c, built range-14 again with the same final DEF
and netlist (``signoff.rst``, release run 1.2).

The spare row is the spare stage of release 1.3 on the layout of range-14,
with the flow's own slacks after its last repair and the area of its final
netlist, spare cells included. Its record is ``spare-cells.rst``.

The trial row is a metal-only change on the layout of spare-1, which uses
four spare cells and adds none, with the flow's own slacks after routing.
It is no release. Its record is ``metal-trial.rst``.

The frame-end row is release 1.4, the frame-end flag made in metal alone on
the layout of spare-1 with one spare cell, with the flow's own slacks after
routing, which equal spare-1's. Its record is ``frame-end-eco.rst``, and
``frame_end.png`` shows the four nets that it routed again
(``make frame-end-image``).

``final.png`` is the layout picture of spare-1, made by ``flow/image.tcl``
from the final DEF, ``spare_cells.png`` the same layout with every spare
cell highlighted (``make spare-image``), and ``range_eco.png`` the output
range ECO's region with its added cells highlighted (``make range-image``). ``place.png`` is the layout picture of placement-3, made by ``make image``
(``flow/image.tcl``) from the placed DEF.

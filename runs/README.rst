Runs
====

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) in functional mode, with scan flops, clock gates, 5% OCV and
20 ps of setup uncertainty, from the placement's own parasitic estimate.
Area is the standard-cell area. The records beside this file give the paths,
the cause and what followed.

=====================  =======  =========  ========  =========  ====  ========  =====  ==========
Run                    Commit   Stage      WNS (ps)  TNS (ps)   Hold  Overflow  DRC    Area (um2)
=====================  =======  =========  ========  =========  ====  ========  =====  ==========
first-synthesis        2bdcd62  synthesis  -19       n/a        n/a   n/a       n/a    12,028
placement-1            2bdcd62  placement  -127      n/a        n/a   0.10      n/a    n/a
placement-2            2bdcd62  placement  -57.6     -370.8     n/a   0.10      n/a    53,221 [1]_
placement-3            2bdcd62  placement  -24.9     -388.7     n/a   0.10      n/a    53,220 [1]_
placement-4            f0d74e1  placement  0.0       0.0        n/a   n/a       n/a    n/a
routed-1               719a2ac  GDS        +10.8     0.0        +10.1 0 [2]_    0      n/a
=====================  =======  =========  ========  =========  ====  ========  =====  ==========

.. [1] The placer's design area, macros included (14 x 2,793 um2 of SRAM).
.. [2] 97 global-route edges over the adjusted capacity, all with free tracks.

Hold is not judged before the clock tree, and overflow is the global
placer's final density overflow. The rows of placement-1 to placement-3 were
made with the flow of commit 77b8638 and its working versions.

``final.png`` is the layout picture of routed-1, made by ``flow/image.tcl``
from the final DEF. ``place.png`` is the layout picture of placement-3, made by ``make image``
(``flow/image.tcl``) from the placed DEF.

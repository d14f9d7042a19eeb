Worst paths of the routed layout
================================

These are the three worst setup and hold paths of each mode at the slow
(SS, 0.63 V, 100 C, maximum RC) and fast (FF, minimum RC) corners, read
from the sign-off command's timing reports of the slack check
(``signoff run signoff/sru.toml --only slack,clocks``) on the routed layout
built from commit d8a0ed3. Its flow files are those of cd9c812 and the
synthesized netlist is the same, so the layout is routed-4's. The reports
use extracted parasitics, 5% OCV, 20 ps of setup and 8 ps of hold
uncertainty, and time one corner per session. Paths that end at an SRAM
pin rest on the SRAM's typical-only timing view and are estimates.

======  ======  =====  ==========  ====================================  ===============================================
Mode    Corner  Check  Slack (ps)  Startpoint                            Endpoint
======  ======  =====  ==========  ====================================  ===============================================
func    SS      setup  +18.0       ``out_ready``                         ``u_output_link.u_blk_fifo.count[0]``
func    SS      setup  +18.5       ``out_ready``                         ``u_output_link.u_blk_fifo.count[3]``
func    SS      setup  +19.1       ``out_ready``                         ``u_output_link.u_blk_fifo.count[2]``
func    SS      hold   +26.2       ``u_cubic.sum_near_q[3][5]``          ``u_cubic.sum_near_q[3][4]`` (SI)
func    SS      hold   +26.2       ``u_cubic.blk_pixels_q[30]``          ``u_output_link.u_blk_fifo.entry[5][28]`` (SI)
func    SS      hold   +26.3       ``gen_layer[2]...tap_high_q[7][3]``   ``u_output_link.u_ack_fifo.entry[2][29]`` (SI)
func    FF      setup  +139.7      ``rst_n``                             ``out_valid``
func    FF      setup  +148.8      ``out_ready``                         ``u_output_link.u_blk_fifo.count[0]``
func    FF      setup  +149.0      ``out_ready``                         ``u_output_link.u_blk_fifo.count[1]``
func    FF      hold   +8.4        ``gen_layer[1]...pack_q[21]``         ``gen_layer[1]...u_sram_b1.u_ram`` (``wd_in[21]``)
func    FF      hold   +9.7        ``u_cubic.u_fifo.entry[0][1]``        ``u_cubic.u_fifo.entry[5][1]`` (SI)
func    FF      hold   +9.8        ``gen_layer[2]...pack_q[0]``          ``gen_layer[1].u_layer.u_pw_config.weight[466]`` (SI)
shift   SS      setup  +3,862.3    ``scan_en``                           ``scan_out[5]``
shift   SS      setup  +3,862.6    ``scan_en``                           ``scan_out[15]``
shift   SS      setup  +3,863.0    ``scan_en``                           ``scan_out[8]``
shift   SS      hold   +22.1       ``scan_in[0]``                        ``u_first_layer.u_config.weight[373]`` (SI)
shift   SS      hold   +26.2       ``u_cubic.sum_near_q[3][5]``          ``u_cubic.sum_near_q[3][4]`` (SI)
shift   SS      hold   +26.2       ``u_cubic.blk_pixels_q[30]``          ``u_output_link.u_blk_fifo.entry[5][28]`` (SI)
shift   FF      setup  +3,917.2    ``scan_en``                           ``scan_out[5]``
shift   FF      setup  +3,917.5    ``scan_en``                           ``scan_out[15]``
shift   FF      setup  +3,917.9    ``scan_en``                           ``scan_out[9]``
shift   FF      hold   +8.4        ``gen_layer[1]...pack_q[21]``         ``gen_layer[1]...u_sram_b1.u_ram`` (``wd_in[21]``)
shift   FF      hold   +9.7        ``u_cubic.u_fifo.entry[0][1]``        ``u_cubic.u_fifo.entry[5][1]`` (SI)
shift   FF      hold   +9.8        ``gen_layer[2]...pack_q[0]``          ``gen_layer[1].u_layer.u_pw_config.weight[466]`` (SI)
======  ======  =====  ==========  ====================================  ===============================================

Elided names are inside ``u_layer.u_feature_store.gen_pack[N]`` or
``u_layer.u_depthwise``. Register names carry the synthesized suffix
(``$_DFFE_PP_``, ``$_DFF_P_``) in the reports, left out here.

Setup at SS
-----------

The worst setup paths start at ``out_ready``, which arrives 355 ps into the
cycle by the output link's budget, and end at the occupancy count of the
output link's block FIFO. The budget is referred to the clock's latency
at the port registers (318 ps here), while this count's flop is clocked
52 ps earlier, at 266 ps. From the port, the path is the port buffer and
eight cells (an OR2 of the pop, two inverters from repair, AND2, AND2, OR3,
INV and an AO32 into the count's D pin) and takes 248 ps, against 266 ps
left after the budget, the earlier capture clock, the setup time and the
uncertainty::

    0.3550    0.6728 v input external delay
    0.0381    0.7509 v u_output_link._1998_/Y (OR2x6_ASAP7_75t_SL)
    0.0252    0.9205 ^ u_output_link._3211_/Y (AO32x1_ASAP7_75t_SL)
              0.9387   data required time
              0.0180   slack (MET)

The count is the only state that ``out_ready`` reaches in one cycle. What
would be tried next is to compute the count after a pop and without one in
the cycle before, so that ``out_ready`` only selects between two
registered values. No register-to-register path in the lanes or windows is
among the worst; they have 20 ps or more at SS.

Hold at FF
----------

The worst hold path at FF ends at an SRAM's write-data pin, where the
typical-only view asks 50 ps of hold. The SRAM clock comes through its own
clock gate and two buffers that the flow hangs back on the register tree,
and arrives 20 ps after the launching flop's clock. The slack of 8.4 ps
is therefore an estimate on the SRAM's typical view. The next step would be
a hold margin of its own at the SRAM pins in the flow's repair, or the
SRAM clock taken from a leaf nearer the launching registers. The other
hold paths at FF and all hold paths at SS are scan links, ending at the SI
pin of the next flop in a chain, which the repair left with 8 to 26 ps. They
are timed in the functional mode too, although the functional constraints
hold ``scan_en`` at 0. The library gives the SI pin of each SDFH cell three
hold checks against CLK. Two carry the conditions ``D * SE`` and
``!D * SE``, which the constant on ``scan_en`` turns off, and the third has
no condition, so the timer applies it in every mode. Shift mode times the
same links with the same slack at FF, so the repair would be needed without
that check too.

Hold buffers
------------

The repair left 7,270 hold buffers (``hold*``) in the routed layout. A
query of the final database that follows each buffer's output to the pins
that it drives gives the table below. 2,789 buffers drive another hold
buffer, so the rest end 4,481 chains.

=====================================  =======
Pin at the end of a chain              Chains
=====================================  =======
SI of a scan flop                      3,220
D of a flop                            325
SRAM input                             321
Input of another gate (A, A1 to A3,    673
B2)
=====================================  =======

Nearly three quarters of the chains end at scan inputs, where a flop's QN
drives the next flop of its chain with no logic between. To bring the
count down, stitching would be made to use a delay cell or a longer wire
on such links, in place of the buffers that repair adds afterwards. The chains at SRAM inputs follow from the 50 ps hold of the
typical-only SRAM view. The chains at other gates were not followed
further.

Shift mode
----------

Shift setup has 3.86 ns or more of the 10 ns shift period, from
``scan_en`` through the AND gate at each chain's end. The worst shift hold
at SS is ``scan_in[0]`` into the first flop of its chain with a 0 ns input
delay, where the repair added one hold buffer ahead of the port's own
buffer, for 22.1 ps of slack.

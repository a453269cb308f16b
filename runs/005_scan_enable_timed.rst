Run 005: scan enable timed in shift mode, base signed off again
===============================================================

Both SDCs used to hold scan_en by case analysis, so the scan enable's own path, from its port through
its buffer tree to 6,859 scan multiplexers and the test enables of the clock gates, was timed in no
mode. The shift SDC now leaves scan_en free, so the 10 ns analysis with the tester's 3 ns budget covers
the enable and both the shift and the capture cycle. The functional SDC still holds it low.

Cause and fix
-------------

The first timing run with the enable free (``signoff run signoff/txdpd.toml --only
slack,electrical,...`` on the run-004 layout) failed two checks::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    fail hold/shift/FF: -0.020966 ns (at least 0), scan_en to u_filter.g_tap[1].q_rounded_11[15]$_DFF_P_/SE

The placement script built a tree by location, but the timing-driven global placement before it had
already buffered the net (an INVx4 and its tree), so the script found two loads on the port and built
nothing, and one scan flop stayed on the port net with no buffer. A root buffer alone moved the miss to
-6.4 ps. The tree is now built from the first placement, ahead of the timing-driven one: leaves of at
most 24 loads, levels above them, one root buffer at the pin. The port net and the leaf nets are held
(dont_touch). The nets between root and leaves span the die and are left to repair, since held they
broke the slew limit at the level-1 buffers (403 ps against 320 at SS). With that, shift setup, hold and
slew pass at every corner.

The layout otherwise moved only where placement followed the new tree. Layout stages are now redone
when the content of their inputs changes, not their dates.

Scan enable (scripts/scan_enable_report.tcl on the final layout, shift mode, flow parasitics)::

    scan_en setup at slow slack   6232.4 ps to u_capture.u_write_gate.u_icg/SE
    scan_en hold at fast slack     60.4 ps to u_filter.g_tap[1].q_rounded_21[12]$_DFF_P_/SE
    scan_en slew worst 278.1 ps at u_est.u_est_seq.capture_wait_3$_SDFF_PP0_/SE, of 6859 pins

Before and after
----------------

Sign-off figures of the base revision, from run 004 and from the release run of the same layout
(runs/007_release_1_0.rst).

=================================  ================  ================
Figure                             Run 004           Run 005 layout
=================================  ================  ================
Setup slack, func, SS              +22.3 ps          +23.0 ps
Setup slack, shift, SS             +6,651 ps         +6,258 ps
Hold slack, FF (func and shift)    +13.6 ps          +1.7 ps
Timed endpoints                    29,250            36,109
Clock insertion, max at SS         254.6 ps          265.3 ps
Clock skew at SS                   26.2 ps           28.8 ps
SLVT share                         6.9% of 52,232    8.6% of 52,511
Power, workload at SS              96.9 mW           97.2 mW
scan_en hold, FF                   not timed         +60.4 ps
=================================  ================  ================

The worst hold path is now a port path in functional mode, from scan_in[4] through its port buffer to
the SI pin of the first flop of chain 4, whose clock leaf arrives 16 ps after the mean: 1.7 ps of
slack at FF. It passes, but leaves little room, and the flow's own estimate read 9.3 ps there.

Worst paths
-----------

Setup, func, SS (sign-off report). The three worst register paths all end on a multiplier in the
forward path: the basis generator's cubic term (u_basis.x12_re_2[3] to cubic_re_3[18], +23.0 ps, and
u_basis.m2_2[5] to cubic_re_3[22], +23.1 ps) and the coefficient register into the first filter
product (u_coef.g_pair[0].e12[0] to u_filter.g_tap[0].x_product_12[16], +23.1 ps). The first::

     13  0.1318  0.1206  0.3619 ^ u_basis.x12_re_2[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     10  0.0881  0.0556  0.4175 v u_basis._1455_/Y (INVx1_ASAP7_75t_SL)
     ...  four full adders, then eleven AND-OR gates ...
      1  0.0236  0.0134  1.0934 ^ u_basis._2434_/Y (OAI21x1_ASAP7_75t_R)
                         1.0935   data arrival time
                         1.1164   data required time   (capture clock 37 ps earlier than launch)
                         0.0230   slack (MET)

The delay is logic: 20 cells, wires under 10 fF each, a clock-to-output of 121 ps on a flop with a
fanout of 13, and 37 ps of skew against the path. The second path has the same shape, 21 cells from
the |x|^2 register through one full adder into the cubic term, with a fanout of 14 at an OR gate::

      4  2.7573  0.0433  0.0800  0.3211 v u_basis.m2_2[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     14  9.0182  0.0523  0.0388  0.4897 ^ u_basis._2004_/Y (OR2x2_ASAP7_75t_SL)
      2  2.1069  0.1048  0.1100  0.7940 v u_basis._2112_/SN (FAx1_ASAP7_75t_R)
                         1.0940   data arrival time
                         1.1171   data required time
                         0.0231   slack (MET)

The third is a multiplier of the filter. The coefficient bit leaves a gated leaf (the ICG and its
own tree add 70 ps before the launch) and drives 15 loads, then the path runs through a carry chain
of seven full adders::

     15  8.8340  0.0661  0.1005  0.3428 v u_coef.g_pair[0].e12[0]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L)
     13  7.0437  0.0851  0.0525  0.3953 ^ u_filter._09391_/Y (INVx1_ASAP7_75t_SL)
      1  1.7101  0.0796  0.0529  0.5540 ^ u_filter._11162_/CON (FAx1_ASAP7_75t_R)
      ...  six more full adders, a MAJ and four AND-OR gates ...
                         1.0829   data arrival time
                         1.1060   data required time
                         0.0231   slack (MET)

None of the three has a wire longer than a few um or a macro arc. Hold, FF: the scan_in[4] port path
above, which launches at the mean clock arrival of the registers (123 ps at FF), as the port budgets
do, and reaches the SI pin through the port buffer in 33 ps::

                         0.1229 v input external delay
      1  5.3647  0.0183  0.0095  0.1324 v scan_in[4] (in)
      1  2.4179  0.0091  0.0224  0.1548 v scan_in_buffer_4/Y (BUFx4_ASAP7_75t_R)
                         0.1559   data arrival time
                         0.1542   data required time
                         0.0017   slack (MET)

If the period had to shrink by 5% (47 ps), we would first split the cubic multiplier of u_basis and
the coefficient-by-basis product of u_filter across one more register each (the forward latency would
go from 13 to 14 cycles, within the limit of 16), and buffer the fanout of 13 on the x12 registers,
rather than push more cells to SLVT.

Congestion
----------

doc/images/congestion.png (make doc-congestion, flow/congestion_image.tcl) is the global router's
congestion map of the routed base, with the flow's layer settings: no overflow, 25.3% of the capacity
used over the die. The hottest region is the upper part of the lane channel between the two columns of
covariance macros (x 134 to 172 um, y 25 to 52 um), where u_est_vec and the MAC lanes sit. It holds 70
of the 100 tiles that read 100%, and its hottest 10 um square averages 92.7% against 71.4% over the
die. The plan expected the band between filter and estimator to congest first. In this layout the
filter sits north-west (x 28 to 77 um), and that band reads 74.6%, no less than the filter itself
(73.7%), so the estimator's channel binds before it does.

DRC: eleven draws of the kit's deck on this layout (default and seeds 2 to 11) passed with no judged
marker and cover 185 of the 276 windows. The other 91 windows, most of them over the capture macros
and along the die's edges, were not drawn. Later draws on the same layout (run 007) brought the union
to 200 (runs/drc_windows.rst).

Not checked here: the 91 DRC windows that no draw took, and the typical-only views of the SRAM macros,
on which every timing, power and IR figure through them rests.

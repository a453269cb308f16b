Run 006: the ECO revision on the routed base
============================================

The two late changes were built as scripts on build/pnr/6_final.odb of the base (run 005 layout):
eco/denominator_floor.tcl, eco/clip_flag.tcl, then eco/route.tcl and the base's own final stage. This
record gives the runs that decided how. The sign-off of the result is in runs/007_release_1_0.rst.

Denominator floor
-----------------

The d register (32 flops, QN outputs) feeds the first stage of the reciprocal (negative, zero,
complement[30:0]) through 93 copies: the QN nets, the inverters of the hold feedback and the buffers
of repair. 167 pins of the first stage's cone read them, and every cell of that cone feeds only the
cone, so the script moves those pins and leaves the register, its feedback and its scan link alone.

The first script gave each copy net a floored copy of its own: 81 cells on the run-004 layout and 93
on the run-005 layout, since the count followed repair's buffering. It now gives one floored copy to
each bit and polarity (64 gates), with the compare (four AND gates, an inverter, a NAND2 and an AND2
select) and six select buffers: 78 cells on any layout. The price is slack, since one gate now drives
every pin of its bit.

The first proof of the floor netlist against the frozen RTL plus patch a ran 10 minutes and ended
INCONCLUSIVE: the 33 changed registers found no partner, because the proof's hints came from the
base synthesis. With hints from a synthesis of the patched copy (build/eco/synth_a) it is EQUIVALENT
in under a minute.

Sticky clip flag
----------------

The base netlist has no clip signal: synthesis removed the saturator's unused clip output and merged
the DC add into the saturator. For each rail the script finds the two select nets that all fifteen low
output bits read, and takes their meaning from the Liberty functions of the cells in front of those
bits: a rail clips where its bit no longer follows the sum. The flag is one SDFHx1 on the nearest
ungated clock leaf (clknet_leaf_40_clk) and scan-enable leaf, with 17 gates, and goes into chain 7
after u_coef.update_index_q[0], which makes chain 7 429 flops long. The proof against the frozen RTL
plus both patches is EQUIVALENT.

The first sign-off of the layout stopped at the structure check::

    ERROR: Cannot add cell `\eco_clip_address_high' because a signal with the same name was already created

A Verilog netlist has one name space for cells and nets, so the ECO nets now end in _net.

Routing
-------

eco/route.tcl removes the wires of the 195 nets that the changes touched (99 of them had wires),
routes them again with every other wire kept, and fills. The router finished with 0 violations and
0 antenna violations in 4 s of detailed routing.

Results
-------

=====================================  ==============  ==============
Figure                                 Base            ECO revision
=====================================  ==============  ==============
Cells added / removed / resized        -               96 / 0 / 0
Cells moved (goal: at most 1,050)      -               0
Nets rerouted (sign-off)               -               249
Slack, d register to first stage, SS   +240.0 ps       +97.6 ps
Slack into the first stage, SS         +168.0 ps       +97.6 ps
Slack into status bit 15, SS           +280.6 ps       +170.7 ps
Slack into the clip flag, SS           -               +19.2 ps
Hold into the first stage, FF          +26.1 ps        +32.1 ps
Scan chain 7                           428 flops       429 flops
=====================================  ==============  ==============

The slacks at the changed paths are from eco/paths.tcl (make eco-paths) with the flow's parasitics.
The worst path into the first stage of the base starts at the step counter, not at d.

Sign-off of the first complete ECO layout (``--only frozen,placement,structure,slack,electrical,
clocks,goals,routing``)::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  frozen       5 of 5 items passed
            note: clock_tree: frozen.except allows 1 changes
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed

Its goals failed only for the bench figures, which that run did not measure.

The floor costs 78 cells against the plan's estimate of about 50 gates, because the first stage reads
each bit of d in both polarities. The flag path is the tightest of the changes (+19.2 ps at SS), since
the clip comes from the saturator's selects at the east edge and the status register sits in the
readback engine.

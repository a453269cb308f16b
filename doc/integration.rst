Integration notes
=================

txdpd is delivered as a hard block for the transmit chain, one instance per chain. These notes give
what the chip needs to place, connect, time and test it. They also cover txdpd_m3, the derivative at
memory depth M = 3, which the chip can use in place of txdpd. Ports, packets and registers are in
interface.rst, and spec.rst describes the function.

Views
-----

Three revisions are delivered. The base revision is the frozen RTL as routed by flow/, with the HOLD
register added to the routed database by eco/hold.tcl. The ECO revision adds the denominator floor and
the sticky clip flag to the routed frozen base by the scripts in eco/, and then HOLD, with the clock
tree, the pins, their order and the outline unchanged. The metal revision adds the FLOOR status bit
and the revision number to the routed ECO revision with the spare gates alone, so its cells and their
places, the base layers and the upper metal (V5 to M9) are those of the ECO revision. The three are
interchangeable in the floorplan of the chip. ``make hold-handoff``, ``make eco-handoff`` and ``make
metal-handoff`` write the views into build/hold/pnr/handoff/, build/eco/pnr/handoff/ and
build/metal/pnr/handoff/. Every level has HOLD as interface.rst describes it, and CAP reads as it did
in release 1.2, so firmware cannot tell these views from that release's by a register. ``make signoff`` builds all four levels from a clean checkout, the derivative's views included, and
signs them off.

The derivative txdpd_m3 is a fourth deliverable. It is the metal revision's function at M = 3 in a
layout of its own, so it is not interchangeable with the revisions in the floorplan of the chip.
``make m3-handoff`` writes its views into build/m3/pnr/handoff/, with txdpd_m3 in place of txdpd in
every name below (txdpd_m3.gds, txdpd_m3.lef, txdpd_m3_SS.lib, txdpd_m3_FF.lib, txdpd_m3.v,
txdpd_m3.spef, txdpd_m3_func.sdc, txdpd_m3_shift.sdc, txdpd_m3.odb, txdpd_m3.def). Its top cell,
Liberty library and module are named txdpd_m3 too, so one library can hold both blocks.

The low-power implementation txdpd_lp is a fifth deliverable. It replaces the metal revision with the
same function, ports, budgets and CAP (0xD112), in a layout of its own with a clock gate in each SRAM
wrapper and clock gates inferred by synthesis, so it is not interchangeable with the revisions in the
floorplan of the chip. CAP reads the same on both, so a chip tells txdpd_lp from the metal revision by
its cell name only. ``make lp-handoff`` writes its views into build/lp/pnr/handoff/ under the RTL's top
name, and after sign-off ``make lp-handoff-check`` renames them into build/lp/pnr/handoff_lp/ as
txdpd_lp.v, txdpd_lp.def, txdpd_lp.lef, txdpd_lp_SS.lib, txdpd_lp_FF.lib, txdpd_lp.gds, txdpd_lp.spef,
txdpd_lp_func.sdc, txdpd_lp_shift.sdc and txdpd_lp.odb, and checks that each differs from its
signed-off view only in the name. A block cannot be renamed in place, so txdpd_lp.odb is read back from
the renamed DEF with the technology and libraries of the signed-off database, and takes over its
dont-touch marks, block properties, global connection rules and routing layers. The check writes both
databases back as DEF and finds them the same but for the name. The route guides and the router's
markers are not carried, because DEF has no place for them.

==================  =========================================================================
View                Content
==================  =========================================================================
txdpd.odb           routed database, with fill
txdpd.def           routed layout in DEF
txdpd.gds           the block's GDS; the SRAM macros are referenced by name and have no layout
txdpd.lef           abstract: outline, pins on M4 and M5, obstructions of the used layers
txdpd_SS.lib        timing model at SS, 0.63 V, 100 C, written with only that corner loaded
txdpd_FF.lib        timing model at FF, written in a session of its own
txdpd.v             final netlist, with scan chains and the cells of the clock tree
txdpd.spef          parasitics of the routed block (the kit has one set of extraction rules)
txdpd_func.sdc      functional constraints as the timer resolved them after the clock tree
txdpd_shift.sdc     scan-shift constraints, resolved the same way
==================  =========================================================================

The timing models are written without the port driving cell, so the parent's own drivers and wires
count once. For each port they carry the setup and hold of the input register against clk and the
delay from clk to the output, with the block's clock tree included. The budgets under Clocking are
what the block was closed against, so a parent that keeps to them meets those arcs. The SRAM macros have typical views only, so every figure that rests on them is an estimate, and the
constraints derate them by 10% where cells take 5%. The ECO scripts (eco/) and the run records
(runs/) belong to the hand-off, since the ECO and metal revisions are defined by them.

The revisions have the same ports, pins and timing budgets, and the derivative has the same ports and
budgets. They differ in these registers (interface.rst has the full map):

================================  ======  ============  ==============  ============
Register field                    Base    ECO revision  Metal revision  txdpd_m3
================================  ======  ============  ==============  ============
STATUS bit 15, CLIP (sticky)      0       yes           yes             yes
STATUS bit 7, FLOOR (live)        0       0             yes             yes
CAP bits 7:4, REV                 0       0             1               1
CAP bits 3:0, M                   2       2             2               3
Last coefficient register         0x51    0x51          0x51            0x59
Denominator floor in the update   no      yes           yes             yes
================================  ======  ============  ==============  ============

Firmware tells the revisions apart by REV and by a clip that sets CLIP. The port cells and wires are
the same in the ECO and the metal revision, but the rerouted nets change some parasitics, and the two
revisions' timing models differ by a few picoseconds in some tables. Each revision is timed at the
chip with its own views.

The derivative's outline is larger and the low-power level's smaller. Their pins sit on the same edges and layers as in the revisions,
and their positions follow its own edges.

=============  =====================  =====================  =====================
Outline        txdpd                  txdpd_m3               txdpd_lp
=============  =====================  =====================  =====================
die            221.40 x 112.86 um     235.980 x 120.150 um   217.620 x 110.970 um
core           217.08 x 108.54 um     231.660 x 115.830 um   213.300 x 106.650 um
=============  =====================  =====================  =====================

Clocking
--------

clk enters at the middle of the north edge. At SS the clock tree's insertion delay is 265.3 ps in the
base, the ECO and the metal revision, 269.3 ps in txdpd_m3 and 302.3 ps in txdpd_lp (run 015). The port budgets count from the mean arrival of the clock at the port registers. The CFR
and DAC-interface neighbors launch and capture on the same clock spine with no retiming FIFO, so the
chip's spine must deliver clk to this block's pin with the same latency, within the skew that the
neighbors' budgets allow. Every level is held to 350 ps of insertion delay and 80 ps of skew. The
derivative has a clock tree of its own on its larger die, with 37.5 ps of skew at SS in run 015.
txdpd_lp's tree also passes through the 101 gates that synthesis inferred, and each of its 22 macro
clock pins is driven by an ICGx8DC_ASAP7_75t_L of its own wrapper, opened by the macro's chip enable.
Run 015 measured 74.5 ps of skew on it at SS.

=============  =========  ========  ==================================================
Interface      Edge       Budget    Meaning
=============  =========  ========  ==================================================
TX in          west       330 ps    input delay, from the mean clock arrival
tx_in_tready   west       420 ps    output delay
TX out         east       470 ps    output delay
Loopback       south      420 ps    input delay
Status         south      420 ps    output delay
Scan           north      3000 ps   input and output delay in shift mode (10 ns)
=============  =========  ========  ==================================================

Reset
-----

rst_n is asynchronous, active low, and must stay low for at least 16 clock cycles with the clock
running, in txdpd and txdpd_m3 alike. The block synchronizes it in two stages, so its release may come
at any time. The block is in reset three edges after rst_n falls, and tx_in_tready rises three edges
after it rises.

Power
-----

The supply pins are the M9 straps of VDD and VSS. The grid is a mesh of M8 and M9 straps over the
whole block, joined to the standard-cell rails on M1 and M2 and to the macros' M4 supply pins by via
stacks, with no supply straps on M3 to M7. Nothing of the chip's grid may run on M1 to M7 over the
block, since those layers carry the block's signals. The static IR drop inside the block is held
under the specification's 3% per rail at SS. A chip-level analysis adds the drop of the chip's own
grid to it, so the two levels share the 3%.

Test
----

Scan shift runs with scan_en high and clk at 100 MHz through 16 chains between scan_in[i] and
scan_out[i] on the north edge. build/pnr/scan_chains.txt lists each chain's flops in shift order. The
kit's scan flops have an inverting output, so each chain passes data true or inverted by its number of
inversions, which the chain list and tests/scan/ give. The base's list is
build/hold/pnr/scan_chains.txt: its chain 5 holds HOLD and is one flop longer (429). The ECO
revision's list is build/eco/pnr/scan_chains.txt, whose chain 7 also holds the clip flag (429). The
metal revision adds no flop and keeps the ECO revision's chains. The derivative's list is
build/m3/pnr/scan_chains.txt, with 16 chains of 523 or 524 flops, and the low-power level's
build/lp/pnr/5_4_chains.txt, with 16 chains of 428 to 430 flops (HOLD in chain 5). The clock gates take scan_en as their
test enable and are open during shift, the 101 gates that synthesis inferred in txdpd_lp and its 22
macro gates included. The first stage of the reset synchronizer is the only register outside the
chains.

The parent must drive scan_en, scan_in[15:0] and clk for test, and read scan_out[15:0]. Each of them
meets one port buffer inside the block. scan_en feeds a buffer tree of its own (one root buffer, then
leaves of at most 24 loads) and is timed in shift mode from the pin to every scan multiplexer and
clock-gate test enable with the tester's budget of 3 ns, so the capture cycle after shift and the last
shift after capture are both covered. In functional mode scan_en must be held low.

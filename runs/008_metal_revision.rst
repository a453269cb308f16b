Run 008: the metal revision on the routed ECO revision
=====================================================

The FLOOR status bit and the revision number were built from the spare gates of the routed ECO
revision, with the base layers frozen: eco/floor_status.tcl on build/eco/pnr/6_final.odb, then
eco/metal_route.tcl, eco/metal_database.tcl and the base's own final stage (``make metal-layout``).
The figures below are those of the layout that run 009 built on a clean clone; its DEF has the same
md5 (aa783a81...) as the layout on which the scripts were developed.

The change as logic
-------------------

The RTL change (eco/c_floor_status.patch) brings the floor's compare out of the reciprocal unit and
sets STATUS bit 7 to ``below_floor & (UPD_INTERVAL != 0)``, and puts REV = 1 into CAP bits 7:4. In the
netlist both bits are ORed into the D inputs of status_data[7] and status_data[4], whose old value for
these addresses is 0. The script reuses what the ECOs built: the clip flag's decode of the readback
address (``eco_clip_address_not_clear``, and ``eco_clip_status_select_n``, which is low for a STATUS
word with no capture word in flight) and a buffered copy of the floor's compare.

The d register has no reset, so a live compare alone would put an unknown bit into STATUS after
power-up. The qualifier is UPD_INTERVAL, which reset clears and the first measured interval sets.
One bit of it would do at M = 2, since the register only ever holds 0 or 122, but the sign-off's
equivalence and the proof compare next-state functions register by register, so the script ORs all
16 bits (15 gates).

=====================  ========  ===============================================================
Gate                   Function  Spare
=====================  ========  ===============================================================
cap_address            NOR2      spare_1_0_nor2x1: address 0x00 from the decode and address bit 1
rev_n, rev             AOI, INV  spare_4_0_aoi22x1, spare_4_0_invx1: into status_data[4]
interval_or2_0..7      NAND2     five NAND2x1, two OAI22x1 and one AOI22x1 of groups 2_1, 2_2,
                                 3_1, 3_2, from the QN of UPD_INTERVAL
interval_nor4_0..3     NOR2      three NOR2x1 and one AOI22x1
interval_or8_0, _1     NAND2     spare_1_1_nand2x1, spare_3_1_oai22x1
interval_zero          NOR2      spare_1_1_nor2x1
floor_select           NOR2      spare_1_1_aoi22x1: STATUS word and UPD_INTERVAL not 0
below_tap              BUF       spare_4_1_bufx2, on eco_floor_below_0_net
floor_n, floor         AOI, INV  spare_3_0_aoi22x1, spare_3_0_invx1: into status_data[7]
repeater_0..5          BUF       the BUFx2 of groups 1_0, 2_0, 2_1, 3_0, 3_1, 4_0
=====================  ========  ===============================================================

An AOI22 or OAI22 stands in for a NAND2 or NOR2 with its inputs paired, or an OAI22 with one input
of each pair left on the tie. 28 of the 192 spare gates are used, from 10 of the 32 groups, and every
pin of a used spare that the change does not need stays on its tie cell.

Choice of the spares
--------------------

Each gate takes the free spare with the least summed distance to the pins it joins. The first
choice, with every pin counted once, put the AOI gates of both status bits in the middle of their
fan-in and crossed the two chains, and the paths into status_data[4] and [7] fell from +262 ps to
+41 and +85 ps (before the repeaters, first layout of this run). The status register's D pins, the
old read paths into them and the floor's compare now count four times, gates trade spares where both
gain, and a connection longer than 40 um gets a spare buffer near its middle where that adds at most
a quarter to its length. Six repeaters were placed, and the status paths kept +182 and +169 ps.

The tap of the floor's compare is the buffered copy whose wires stay on M2 to M4 and whose driver is
nearest to a free spare buffer. The load that it adds to that copy (from 7.9 to 13.0 fF) costs the
floor's path 15.6 ps.

Routing with every other wire held
----------------------------------

eco/floor_status.tcl removes the wires of the 61 nets that gain or lose a pin: 21 nets that the
change reads, the two old D nets, the 28 new nets and the tie nets of the 10 groups used. The scratch
session of eco/metal_route.tcl reads the patched DEF, turns the other 56,816 nets into special nets
with their wires as special shapes, routes the 61 nets on M2 to M4, and splices their wiring into the
patched DEF. The router ended with 0 violations and no antenna violation in 10 s of detailed
routing. The spliced DEF differs from the ECO revision's only in the NETS entries of those 61 nets,
and the final stage's DEF, read back from the database, is identical to it.

The new wires use M1 to M4 and V1 to V3 (the metal of each via counted). The removed wires also
used M5 and V4, because upd_interval[7]'s QN net had a 0.19 um jog on M5 on its way to the readback
multiplexer. So the change costs the masks M1, V1, M2, V2, M3, V3, M4, V4 and M5; V5 to M9 are held,
and the sign-off's frozen check finds 0 changes on each of them.

Timing
------

``make metal-paths`` times the ECO revision and the metal revision with their extracted parasitics.

=========================================  ==============  ==============
Path                                       ECO revision    Metal revision
=========================================  ==============  ==============
d register to the first stage, setup SS    +97.6 ps        +82.0 ps
d register to the first stage, hold FF     +42.5 ps        +42.5 ps
into status_data[4], setup SS              +262.4 ps       +181.6 ps
into status_data[4], hold FF               +47.8 ps        +70.9 ps
into status_data[7], setup SS              +262.7 ps       +169.0 ps
into status_data[7], hold FF               +52.3 ps        +79.4 ps
worst hold through a changed net, FF       +20.7 ps        +30.1 ps (upd_interval[3] QN)
=========================================  ==============  ==============

The worst setup path of the design stays the clip flag's (+22.3 ps in sign-off).

Equivalence and own checks
--------------------------

``make metal-equiv`` proves the final netlist EQUIVALENT to the frozen RTL with all three patches
(scan_en held at 0, scan outputs taken off). The scan shift simulation shifts all 16 chains of the
final netlist (the ECO revision's chains, 428 or 429 flops). The four-state reset check passes on the
patched RTL and on the final netlist, with a copy of its bench that expects CAP = 0xD112; with the
ECO revision's bench it failed on that word, as it must.

Sign-off
--------

A first whole run on this layout, before the bench had the metal tests, passed every check but the
function checks (the ECO revision's bench read CAP 0xD112 where it expects 0xD102) and the record,
which had no row yet. Its frozen check gave::

    PASS  frozen       16 of 16 items passed
    base_layers 0 changes, placement 0 changes, clock_tree 0 changes, pins, pin_order, outline 0 changes,
    layer/V5 ... layer/Pad 0 changes; cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
    nets_rerouted 61

The sign-off of the result, with the bench, is run 009.

Not checked
-----------

Sign-off's mutant draw on the metal RTL is the ECO revision's, and none of its mutants falls on the
new lines. Sixteen mutants of those lines were run by hand on the bench: 15 were caught, and the one
that ignores bit 0 of the UPD_INTERVAL test survives, because that bit is always 0 at M = 2. FLOOR's
cycle timing was measured in manual mode at M = 2 only.

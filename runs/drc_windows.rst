DRC window draws
================

On ASAP7 the sign-off's DRC check runs the flow's KLayout deck on 56 of the die's 276 windows, and
the seed picks the draw. The draws below were made on the layouts of the release run (run 007), in
the same clean clone: ``build/pnr/6_final.gds`` of the base (sha256 31fa12affb1d...) and
``build/eco/pnr/6_final.gds`` of the ECO revision (sha256 622720708a00...). The default draw of each
is the one in the full sign-off run, and the others were run three at a time, each on 4 cores, with
no full sign-off run beside them after the release::

    signoff run signoff/txdpd.toml --only drc --seed N --out build/drc/seed_N -j 4
    signoff run signoff/txdpd_eco.toml --only drc --seed N --out build/drc/eco_seed_N -j 4

Each DRC check took 12 to 15 minutes and about 3 GB. We ran seeds 2 to 19 on the base and 2 to 25 on
the ECO revision. Seed 1 was not run on its own, and we did not check whether it gives the default
draw. An earlier layout with the same DEF (run 005) gave the same windows for the default draw and
seeds 2 to 11, so the draw follows the layout and the seed, not the run.

Which windows a draw took
-------------------------

The reports do not name the windows. ``report.json`` notes only the count ("the deck ran on 56 of the
die's 276 windows"), and the logs and command files number the clips 0 to 55 in each run. Each clip
``drc/windowK.gds`` holds the whole top cell but only the shapes that reach into its window, so
``scripts/drc_windows.py`` places it from its own shapes. The die (221.4 x 112.86 um) is split into
23 columns and 12 rows of 9.626 x 9.405 um. The window index counts by rows from the south-west
corner (index = 23 x row + column), and a clip's window is the tile that holds most of its via and
contact cuts. Cells and wires that reach into a window are kept whole, so some cuts spill into the
neighbours. In the default draw of the base, read on the run-005 GDS of the same layout, the chosen
tile held 69% to 83% of the cuts, and 144,612 of the 146,137 stock markers of that run lie in the
windows found this way, 1,492 within 1.5 um of one and 33 further out.

``make drc-windows`` prints the base table below from the run folders, and ``make drc-windows-eco``
the ECO revision's. They fail when a run's verdict is FAIL or ERROR or its drc check did not pass,
when the run read another GDS than the configuration's current one, and when a report, a note or a
clip cannot be read. These cases were tried on changed copies of the default run (a FAIL verdict, a
missing, an empty and a corrupt clip, a report without its note, a missing report) and each failed,
as did a pattern that matches no folder, a run on an older layout, runs still in progress, and a
configuration that does not exist. ``--windows`` prints each draw's windows.

Base revision
-------------

Every draw passed with no judged marker. The stock markers are those of the 17 rules that stock
blocks break too, which the check counts and does not judge.

==============  =======  ======  =============  ===========  =====
Seed            Verdict  Judged  Stock markers  New windows  Union
==============  =======  ======  =============  ===========  =====
none (default)  PASS     0       146,137        56           56
2               PARTIAL  0       149,315        34           90
3               PARTIAL  0       146,367        27           117
4               PARTIAL  0       148,190        20           137
5               PARTIAL  0       143,787        13           150
6               PARTIAL  0       143,842        8            158
7               PARTIAL  0       148,501        6            164
8               PARTIAL  0       143,919        8            172
9               PARTIAL  0       147,471        6            178
10              PARTIAL  0       146,858        3            181
11              PARTIAL  0       146,280        4            185
12              PARTIAL  0       142,454        2            187
13              PARTIAL  0       147,023        3            190
14              PARTIAL  0       141,810        2            192
15              PARTIAL  0       145,351        1            193
16              PARTIAL  0       149,112        2            195
17              PARTIAL  0       147,618        0            195
18              PARTIAL  0       147,078        3            198
19              PARTIAL  0       145,898        2            200
==============  =======  ======  =============  ===========  =====

The 19 draws cover 200 of the 276 windows. The windows that no draw took::

    2-4, 11-13, 15-16, 18, 21-24, 26-30, 35, 41-46, 48-53, 55, 58, 64-70, 72-73, 76, 78, 89-94, 101,
    110-112, 114, 137, 147, 161, 184-185, 206-207, 229, 231, 250-255, 261-262, 272-275

ECO revision
------------

The ECO revision differs from the base only where the two changes placed cells and rerouted nets.
``make drc-windows-eco`` compares the top cells of both GDS files (each instance by cell and
placement, each shape by layer and coordinates) and counts a window as changed where a differing item
reaches into it, since a clip keeps every shape that does. 9,023 items differ (new cells, fill cells
moved or taken out, wires and vias of the rerouted nets), in 46 windows::

    9-10, 31-33, 37, 54, 58-60, 74-75, 77, 81-84, 97-100, 103-106, 120-122, 128-129, 144-146,
    151-152, 168-170, 174-175, 190-191, 193, 214, 216, 239

The base GDS compared with itself gives no differing item.

==============  =======  ======  =============  ===========  =====
Seed            Verdict  Judged  Stock markers  New windows  Union
==============  =======  ======  =============  ===========  =====
none (default)  PASS     0       146,278        56           56
2               PARTIAL  0       149,478        34           90
3               PARTIAL  0       144,315        27           117
4               PARTIAL  0       148,348        20           137
5               PARTIAL  0       143,925        13           150
6               PARTIAL  0       144,309        7            157
7               PARTIAL  0       148,652        6            163
8               PARTIAL  0       144,071        8            171
9               PARTIAL  0       147,638        6            177
10              PARTIAL  0       147,007        3            180
11              PARTIAL  0       146,299        4            184
12              PARTIAL  0       142,470        2            186
13              PARTIAL  0       147,039        3            189
14              PARTIAL  0       141,812        2            191
15              PARTIAL  0       145,508        2            193
16              PARTIAL  0       149,123        2            195
17              PARTIAL  0       147,650        0            195
18              PARTIAL  0       148,346        3            198
19              PARTIAL  0       144,652        2            200
20              PARTIAL  0       146,436        1            201
21              PARTIAL  0       146,477        1            202
22              PARTIAL  0       146,315        2            204
23              PARTIAL  0       143,895        2            206
24              PARTIAL  0       148,629        0            206
25              PARTIAL  0       147,206        1            207
==============  =======  ======  =============  ===========  =====

The 25 draws cover 207 of the 276 windows, and 45 of the 46 changed windows. Window 58 (x 115.5 to
125.1 um, y 18.8 to 28.2 um, over the west column of covariance macros) changed and was not
drawn. The base's draws add no window to the ECO union, because each seed took the same or
nearly the same windows on both layouts. Every draw of both revisions passed.

Windows that no draw of the ECO revision took (69), as a map with north at the top, ``#`` not
drawn::

    11  .##.....##.........####
    10  .#..................###
     9  #.....................#
     8  ##....................#
     7  #......................
     6  .......................
     5  ......................#
     4  ###......#........##..#
     3  ##.##..#.#..........###
     2  #.###.##.#..#.....#####
     1  ##.#####....#.....#####
     0  ...##......##...#.#..##

Metal revision
--------------

The metal revision's draws were made in the clean clone of run 009, on its
``build/metal/pnr/6_final.gds``, two at a time on 4 cores each, beside that run's sign-off runs::

    signoff run signoff/txdpd_metal.toml --only drc --seed N --out build/drc/metal_seed_N -j 4

Each took 15 to 45 minutes, the longer ones beside a full sign-off run and a CI run. We ran seeds 2 to
13. Seeds 14 and 15 were started and stopped after two minutes to free the machine for the sign-off,
and their folders were removed. ``make drc-windows-metal ECO_DRC_RUNS=build/signoff/txdpd_eco``
compares the metal GDS with the ECO revision's of the same clone, whose only draw there is the
default one: 1,845 top-cell items differ (the wires and vias of the 61 rerouted nets, and the pins of
the used spares on their new nets), in 48 windows::

    5-12, 28-29, 31-35, 51, 55, 58, 74, 78, 81-83, 96-102, 104-106, 120-125, 144-148, 168-171

==============  =======  ======  =============  ===========  =====
Seed            Verdict  Judged  Stock markers  New windows  Union
==============  =======  ======  =============  ===========  =====
none (default)  PASS     0       146,280        56           56
2               PARTIAL  0       149,480        34           90
3               PARTIAL  0       144,315        27           117
4               PARTIAL  0       148,350        20           137
5               PARTIAL  0       143,931        13           150
6               PARTIAL  0       144,313        7            157
7               PARTIAL  0       148,656        6            163
8               PARTIAL  0       144,075        8            171
9               PARTIAL  0       147,640        6            177
10              PARTIAL  0       147,009        3            180
11              PARTIAL  0       146,301        4            184
12              PARTIAL  0       142,470        2            186
13              PARTIAL  0       147,045        3            189
==============  =======  ======  =============  ===========  =====

The 13 draws cover 189 of the 276 windows, and 35 of the 48 changed windows. These 13 changed windows
were not drawn::

    11-12, 28-29, 35, 51, 55, 58, 78, 82, 101-102, 147

All lie in rows 0 to 6 between x = 48 and 135 um. Window 11 holds status_data[4], window 35 the spare
group 4_0 (rev_n, rev and a repeater), and window 58 is the one that the ECO revision's draws also
missed. Every
draw passed with no judged marker.

Derivative txdpd_m3
-------------------

The derivative's die is larger, so the deck divides it into 312 windows (24 x 13 of 9.832 x 9.242 um)
and draws 63 a run. Its default draw and seeds 2 to 22 were run on the final GDS of run 010's layout in
the working tree (DEF md5 85054e8c..., GDS md5 e72bf4d1...), which run 011 rebuilt for release 1.2.
Seeds 7 to 22 ran four at a time at three cores each (1,631 to 2,287 s a draw) with nothing else of
the project running, seeds 15 to 22 after the release run, and their union was taken with ``make
drc-windows-m3 M3_DRC_RUNS='build/drc/m3_default build/drc/m3_seed_*'``:

==============  =======  ======  =============  ===========  =====
Draw            Verdict  Judged  Stock markers  New windows  Union
==============  =======  ======  =============  ===========  =====
default         PARTIAL  0       169,826        63           63
2               PARTIAL  0       174,292        36           99
3               PARTIAL  0       170,937        27           126
4               PARTIAL  0       164,912        22           148
5               PARTIAL  0       168,270        10           158
6               PARTIAL  0       168,750        11           169
7               PARTIAL  0       170,460        5            174
8               PARTIAL  0       166,723        11           185
9               PARTIAL  0       167,517        5            190
10              PARTIAL  0       165,795        5            195
11              PARTIAL  0       166,610        4            199
12              PARTIAL  0       165,361        8            207
13              PARTIAL  0       162,445        3            210
14              PARTIAL  0       165,980        2            212
15              PARTIAL  0       163,210        5            217
16              PARTIAL  0       168,447        4            221
17              PARTIAL  0       166,902        1            222
18              PARTIAL  0       165,510        1            223
19              PARTIAL  0       169,445        2            225
20              PARTIAL  0       167,258        1            226
21              PARTIAL  0       170,438        1            227
22              PARTIAL  0       167,036        2            229
==============  =======  ======  =============  ===========  =====

The 23 draws cover 229 of the 312 windows, and every one passed with no judged marker. These 83
windows were not drawn::

    0-1, 4, 13, 16, 20-21, 24-28, 30, 33, 37, 44-47, 50-51, 53, 55, 57, 61, 67-69, 71, 74-75, 78-79,
    81, 85, 91, 93-97, 109, 117-120, 133, 141, 143-144, 166-169, 191-193, 215-217, 239-241, 251,
    263-265, 274-275, 280, 287-291, 294, 297, 299, 301-304, 311

The script's map (``--map``) shows where they lie, north at the top, with # for a drawn window and . for
one never drawn. Column c spans x = 9.832c to 9.832(c+1) um and row r spans y = 9.242r to
9.242(r+1) um from the die's lower-left corner::

                    012345678901234567890123
    row 12  110.91 um ....##.##.#.#....######.
    row 11  101.67 um ..########..####.######.
    row 10   92.42 um ..#########.###########.
    row  9   83.18 um ..#####################.
    row  8   73.94 um ..#####################.
    row  7   64.70 um ..#####################.
    row  6   55.45 um .#####################..
    row  5   46.21 um .############.#######.#.
    row  4   36.97 um ..###########.#######...
    row  3   27.73 um ##..##..#.###.#####.#...
    row  2   18.48 um ##..#.#.#.###.#####...#.
    row  1    9.24 um .....#.##.###.######....
    row  0    0.00 um ..##.########.##.###..##

Most windows left lie in four places: the west edge (columns 0 and 1, x below 19.7 um, beside the TX-in
pins), the south-west rows 0 to 3 over the six capture macros (x 13.8 to 96.3 um, y up to 44.2 um), the
east edge (columns 21 to 23, x above 206.5 um, east of the east covariance column, which ends at
x = 199.1 um, and beside the TX-out pins) and the north row 12 (y above 110.9 um). Each holds fewer cells
than the windows of the core's middle, which the draw favours. The last eight draws added 17
windows, one or two each.

Not done
--------

The requirement that every window of each revision's final layout be drawn before the release is
not met. 76 windows of the base, 69 of the ECO revision, 87 of the metal revision and 83 of the
derivative's 312 were not checked by the deck, among them the ECO's changed window 58 and 13 of the
metal revision's 48 changed windows. The draw favours windows with many cells: the new windows per draw fell
from 34 to 0 to 3 after the tenth draw, and the windows left are the south-west rows over the capture
macros, the south-east corner over and east of the east column of covariance macros, and the die's
north and east edges, which hold few cells. The sign-off command offers no way to name the windows to draw, so more seeds
are the only way to reach them, at one or two new windows per draw of about 14 minutes.

Low-power level txdpd_lp
------------------------

The low-power level's die divides into 264 windows (22 x 12 of 9.892 x 9.248 um), and the deck draws
53 a run. The draws below were made on the layout of run 014, the level with the SRAM wrappers'
clock gates, in its clean clone (GDS md5 2e1af2ba..., DEF md5 3a4d4ef3...). The default draw is that
of the full sign-off, and seeds 2 to 25 ran on the same GDS, two to five at a time at three cores
each, with the run's own checks and a CI run beside the first ones. Their union was taken with
``make drc-windows-lp``:

==============  =======  ======  =============  ===========  =====
Draw            Verdict  Judged  Stock markers  New windows  Union
==============  =======  ======  =============  ===========  =====
default         PASS     0       141,036        53           53
2               PARTIAL  0       145,298        32           85
3               PARTIAL  0       145,119        27           112
4               PARTIAL  0       144,032        19           131
5               PARTIAL  0       143,904        11           142
6               PARTIAL  0       142,839        8            150
7               PARTIAL  0       143,550        7            157
8               PARTIAL  0       142,477        3            160
9               PARTIAL  0       149,155        3            163
10              PARTIAL  0       142,502        2            165
11              PARTIAL  0       143,828        1            166
12              PARTIAL  0       141,249        4            170
13              PARTIAL  0       147,577        2            172
14              PARTIAL  0       137,799        3            175
15              PARTIAL  0       141,111        1            176
16              PARTIAL  0       145,096        3            179
17              PARTIAL  0       146,867        1            180
18              PARTIAL  0       145,785        1            181
19              PARTIAL  0       144,285        3            184
20              PARTIAL  0       147,765        2            186
21              PARTIAL  0       148,181        2            188
22              PARTIAL  0       143,699        1            189
23              PARTIAL  0       138,376        3            192
24              PARTIAL  0       141,427        1            193
25              PARTIAL  0       147,087        1            194
==============  =======  ======  =============  ===========  =====

Every draw passed with no judged marker. The 25 draws cover 194 of the 264 windows, short of 200;
seeds 26 to 30 were stopped unfinished and are not counted. The run 013 draws were made on an
earlier layout and no longer count. These 70 windows were not drawn, numbered by rows from the
south-west (index = 22 x row + column)::

    4, 11-12, 18, 21-23, 25-29, 32, 34, 40-44, 46-48, 50-56, 62-67, 69-70, 73, 75, 86-91, 105-107,
    153-154, 176-177, 197-198, 218-219, 221, 231, 240-241, 243-244, 250-251, 258-263

48 of them lie in the south rows 0 to 4: over the capture macros and the western covariance column
(columns 0 to 12) and in the south-east corner (columns 17 to 21). 13 lie on the west and east edge
columns of rows 6 to 11, 8 along the north edge (row 11, columns 8 and 9 and 16 to 21), and one in
the middle of row 10 (column 11).

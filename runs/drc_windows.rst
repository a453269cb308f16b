DRC window draws on the routed base
===================================

On ASAP7 the sign-off's DRC check runs the flow's KLayout deck on 56 of the die's 276 windows, and
the seed picks the draw. The draws made before were on an older layout, so we started again on the
current ``build/pnr/6_final.gds`` (sha256 9f6f06a4f374...). Each draw was one run, one at a time and
only with at least 24 GB of memory free::

    signoff run signoff/txdpd.toml --only drc --out build/drc/default -j 4
    signoff run signoff/txdpd.toml --only drc --seed N --out build/drc/seed_N -j 4

We ran the default draw and then seeds 2 to 11. Seed 1 was not run on its own, and we did not check
whether it gives the default draw. Each DRC check took 11 to 15 minutes.

Which windows a draw took
-------------------------

The reports do not name the windows. ``report.json`` notes only the count ("the deck ran on 56 of the
die's 276 windows"), and the logs and command files number the clips 0 to 55 in each run. Each clip
``drc/windowK.gds`` holds the whole top cell but only the shapes that reach into its window, so
``scripts/drc_windows.py`` places it from its own shapes. The die (221.4 x 112.86 um) is split into
23 columns and 12 rows of 9.626 x 9.405 um. The window index counts by rows from the south-west
corner (index = 23 x row + column), and a clip's window is the tile that holds most of its via and
contact cuts. Cells and wires that reach into a window are kept whole, so some cuts spill into the
neighbours. In the default draw the chosen tile held 69% to 83% of the cuts, and 144,612 of the
146,137 stock markers of that run lie in the windows found this way, 1,492 within 1.5 um of one and
33 further out.

``make drc-windows`` prints the table below from the run folders. It fails when a run's verdict is
FAIL or ERROR or its drc check did not pass, when the run read another GDS than the configuration's
current one, and when a report, a note or a clip cannot be read. These cases were tried on changed
copies of the default run (a FAIL verdict, a missing, an empty and a corrupt clip, a report without
its note, a missing report) and each failed, as did a pattern that matches no folder and the earlier
run on the older layout. For the ECO revision the configuration and the folders are given, for example
``make drc-windows DRC_CONFIG=signoff/txdpd_eco.toml DRC_RUNS='build/drc/eco_*'``.

Results
-------

Every draw passed with no judged marker. The stock markers are those of the 17 rules that stock
blocks break too, which the check counts and does not judge.

==============  =======  ======  =============  ===========  =====
Seed            Verdict  Judged  Stock markers  New windows  Union
==============  =======  ======  =============  ===========  =====
none (default)  PARTIAL  0       146,137        56           56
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
==============  =======  ======  =============  ===========  =====

The union covers 185 of the 276 windows, so no seed completed it. The new windows per draw fell
from 34 to 3 or 4, and the draw appears to favour windows with many cells. Of the 91 windows that no
draw took, 76 hold fewer than 50 logic cells (the median is 0), against a median of 320 in the drawn
ones, counted from the DEF's placed instances without fill and taps. They are mostly the south-west
rows over the capture macros and the east, north and west edges of the die. Five windows with no
logic cell were drawn, so the others are not shut out, but at three or four new windows per draw of
about 13 minutes the union would need many more draws.

Windows of each draw::

    default   34, 39, 47, 61, 71, 83-84, 86, 97, 99, 106, 109, 118, 123, 126-127, 129, 131-132, 134,
              139, 141-143, 150-151, 153, 155, 157, 159, 164, 166, 171, 175, 177, 180-182, 186, 195,
              201, 210-212, 220, 224-225, 234-235, 237, 241, 243, 245, 248, 264, 269
    seed 2    5, 34, 80, 83-84, 86, 104, 107-109, 117, 119-120, 122, 125-126, 131, 135, 145, 151-152,
              155-156, 177, 180-183, 186-189, 195, 197-198, 200-202, 204, 212-213, 217, 219, 221-224,
              236-238, 245-248, 265, 269
    seed 3    1, 33, 38, 40, 56, 63, 85, 87, 96, 107, 109, 121, 125-126, 132, 135, 141-143, 149-153,
              158, 165, 167, 173-174, 178, 180-182, 188, 190, 199-203, 214-215, 217, 219, 222-224,
              239, 241-242, 245, 247, 256-257, 265, 270
    seed 4    31, 37, 56, 60, 62-63, 80, 83-84, 97, 105, 107-108, 113, 115-116, 120, 122, 125-126,
              129-131, 135, 139-141, 149-150, 154, 158, 162, 166, 174-175, 178-182, 186-187, 191-192,
              196-197, 205, 211, 214, 216, 221, 233, 235, 240, 242, 248
    seed 5    0, 14, 34, 37, 61, 80, 83-84, 86, 97-98, 106, 108-109, 117, 132-136, 142, 144, 146, 150,
              158, 172, 175-176, 178, 182, 191, 193, 196, 198-199, 201-204, 209, 215, 217-218, 221,
              224, 235, 238, 240-241, 243, 245, 247, 257, 265-266, 269
    seed 6    7, 38, 56-57, 61-62, 80, 84, 88, 99, 103, 107, 115, 122, 125, 128-129, 131-132, 139,
              148-149, 151-152, 156, 165-166, 168, 172-175, 179-180, 186, 189, 195, 198, 200, 202,
              209-210, 215, 217, 220-222, 235, 237, 241-242, 244, 246, 265-266, 269
    seed 7    8, 33-34, 38, 40, 62-63, 83-84, 100, 117-118, 121-122, 124, 128-132, 139, 142, 145,
              152-153, 155, 165-166, 168-169, 171, 175, 178, 180-182, 186, 189, 200-201, 204, 213-214,
              216, 219, 223-225, 234, 237, 240, 243, 248, 259, 265, 267
    seed 8    8, 33, 38-39, 57, 59-60, 62-63, 83, 85, 95, 109, 121, 126, 128-129, 133, 135, 139-140,
              144-145, 152, 154-155, 160, 162-163, 167-168, 170-171, 173, 175-176, 178, 182, 186, 188,
              196-197, 200, 203, 205, 211, 214, 218, 220, 222, 227, 245, 248, 258, 265, 268
    seed 9    6, 10, 17, 31, 34, 37-39, 54, 57, 61, 74, 83-85, 105-107, 126, 130-131, 136, 145-146,
              149, 151, 155, 158, 167, 169, 173, 175, 180-182, 192, 205, 209, 211, 214-215, 219,
              221-225, 228, 234-235, 241, 243, 247-248, 264, 266
    seed 10   8-9, 31, 33, 37, 39, 56-57, 60-63, 83-84, 86, 97, 106-108, 115, 119-121, 128, 130-131,
              136, 140, 144, 148, 152, 154-155, 157, 164, 181-182, 190, 192, 199, 201-202, 209-211,
              213, 220, 223-225, 235, 248-249, 264, 267, 271
    seed 11   8, 10, 33, 36-37, 77, 81, 85-86, 108-109, 117-119, 121, 126, 129-132, 134, 140-143, 148,
              151, 155-156, 159, 165-169, 174, 177, 180, 186, 193-194, 202, 205, 211-212, 216-218,
              220, 223-224, 233, 242-243, 245, 248

Windows that no draw took::

    2-4, 11-13, 15-16, 18-30, 32, 35, 41-46, 48-53, 55, 58, 64-70, 72-73, 75-76, 78-79, 82, 89-94,
    101-102, 110-112, 114, 137-138, 147, 161, 184-185, 206-208, 226, 229-232, 250-255, 260-263,
    272-275

Not done
--------

The 91 windows above were not checked by the deck on this layout. The ECO layout
(``build/eco/pnr/6_final.gds``) was not drawn, because the base union was not complete.

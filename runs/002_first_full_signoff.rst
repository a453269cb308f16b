Run 002: first layout to GDS and the first whole sign-off
=========================================================

The committed flow of commit 3ee25e4 was run on a clean clone with four threads
(``make synth place cts route final gds``, about 5 minutes), then ``signoff run signoff/txdpd.toml``
in full (about 14 minutes), then the own checks (``make reports check-floorplan``).

The verdict was SIGNOFF FAIL, with 26 checks passed and three failed:

::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] ...: tx_in_tlast
    FAIL  drc          fail rule/M7.W.2: 114 of 'Max. horizontal width of M7 : 640nm' at (48.47, 38.30) ...
                       fail rule/V8.S.1-2: 1693 of 'Min. spacing between V8 : 57.nm' at (148.16, 29.16) ...
                       note: the deck ran on 56 of the die's 276 windows
    ERROR record       error run: runs/signoff.csv has no row for txdpd
    SIGNOFF FAIL txdpd (not signed off): 26 passed; failed: structure, drc, record

Timing, clocks, electrical rules, gate-level simulation, equivalence, crossings, routing, LVS, power
and IR drop all passed. The main figures:

=====================================  ==============  ======================================
Figure                                 Value           Source
=====================================  ==============  ======================================
Setup slack, func, SS                  +22.9 ps        sign-off, slack
Hold slack, FF (func and shift)        +14.8 ps        sign-off, slack
Clock insertion delay, SS              200 to 277 ps   scripts/clock_report.tcl
Clock skew, SS                         39.0 ps         scripts/clock_report.tcl
SLVT share                             7.6%            scripts/vt_share.tcl
Static IR drop                         1.45% (9.1 mV)  sign-off, ir
Power, workload at SS                  96.5 mW         sign-off, power (macros by Liberty)
Core                                   217.08 x 108.54 um, 4,020 sites by 402 rows
Die                                    221.40 x 112.86 um (24,987 um2)
Starting utilization                   44.93%          scripts/check_floorplan.tcl
Utilization after routing              47.5%           sign-off, placement
Cells, synthesis / placed              45,802 / 51,754 sign-off, size and placement
Global route overflow                  0               33 edges over the adjusted capacity
Router violations, signal nets         0               sign-off, routing
Router violations, supply vias         6,984 (V8)      router's own checker
=====================================  ==============  ======================================

Diagnosis and fixes:

- tx_in_tlast has no use in a stream without frames. It is now listed under [[allow]] with that
  reason, since the interface accepts it with every beat.
- Both DRC rules fall on the supply grid. The M7 markers stand in a column at x = 48.47 um, 0.77 um
  apart, where the via stacks from the rails to M8 leave landing pads wider than M7's 640 nm limit. The
  V8 markers are the via stacks placed inside the M8 to M9 via arrays at the same crossings. The grid
  script was then changed to drop the duplicated cuts and to keep stack pads within the layer widths
  (run 003).
- The record check needs runs/signoff.csv, which a run with --record writes once the layout is
  final.

Not checked in this run: the scan shift simulation and the four-state reset check on this netlist
(run on an earlier layout of the same RTL, see runs/README.rst), and the DRC windows that the deck did
not draw (220 of 276).

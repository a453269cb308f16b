Run 003: clean supply grid, one port left unbuffered
====================================================

``make THREADS=4 signoff`` on a clean clone of commit 719bad7, after the grid of flow/pdn.tcl stopped
repeating the V8 cuts of the M8/M9 via arrays and kept the stack pads within M7's width, with flops
and clock cells held on LVT and the inputs buffered at global placement.

The verdict was SIGNOFF FAIL with 27 checks passed and one failed:

::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[14], scan_out[15]
    SIGNOFF FAIL txdpd (not signed off): 27 passed; failed: electrical

=============================  ==========  ==========
Figure                         Run 002     Run 003
=============================  ==========  ==========
Setup slack, SS                +22.9 ps    +22.0 ps
Hold slack, FF                 +14.8 ps    +12.0 ps
Clock latency (sign-off), SS   232 ps      218 ps
Clock skew (sign-off), SS      32.5 ps     25.6 ps
Static IR drop                 1.45%       1.09%
DRC violations (judged)        1,807       0
Router violations              0           0
Placed cells                   51,754      52,187
=============================  ==========  ==========

Diagnosis: the scan stitch connected each scan_out port straight to the last flop of its chain,
after the placement had buffered the ports. Repair had since put a buffer in front of 14 of the 16
ports and left two. The stitch now adds a port buffer of its own on every scan_out, as it does on
every scan_in. make signoff stopped after the failing sign-off, so the own checks were not run in
this run; it now runs them in any case and fails at the end.

RTL freeze
==========

The RTL is frozen at commit 071752b, the last change to ``rtl/``. From then
on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

The freeze fixes the outline, taken from the first synthesis of the
complete RTL and the floorplan of run place-1:

====================  ==========================================
Figure                Value
====================  ==========================================
Die                   164.970 x 127.980 um, 21,113 um2
Core                  160.650 x 123.660 um, 19,866 um2
Aspect, core          1.30 : 1 (width to height)
Starting utilization  56.0% (standard cells of the scan netlist
                      and macros over the core)
Correlator lanes      1
====================  ==========================================

The figures come from ``flow/settings.tcl`` and from the placement and
sign-off reports of runs place-1 and signoff-1.

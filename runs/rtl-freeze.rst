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
Die                   166.374 x 127.980 um, 21,292 um2
Aspect, die           1.300 : 1 (width to height, 3,081 sites
                      by 474 rows)
Core                  160.650 x 123.660 um, 19,866 um2
Aspect, core          1.299 : 1 (2,975 sites by 458 rows)
Die margins           2.862 um west and east (53 sites), 2.16
                      um south and north (8 rows)
Starting utilization  56.0% (standard cells of the scan netlist
                      and macros over the core)
Correlator lanes      1
====================  ==========================================

The figures come from ``flow/settings.tcl`` and from the placement and
sign-off reports of runs place-1 and signoff-1, except the die.

The outline first fixed here was a die of 164.970 x 127.980 um (1.289:1),
with 2.16 um margins on every side, so that only the core was 1.3:1. The
specification's outline is the die, the footprint that integration places,
and a review of the signed-off layout found the difference. The die was
therefore widened by 0.702 um on the west and on the east, with the core
unchanged, and the specification's limits gained the goal of a die of at
most 21,300 um2. The RTL did not change.

Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS) in functional mode, in ps, and area is the standard cells' area.
Runs before routing use estimated wires and ideal clocks. The record of each
run is in this folder.

=======  =======  =========  =========  ===  ====  =========  ==========  ======  ========  ============================
Run      Commit   Stage      Setup WNS  TNS  Hold  Overflow   Router DRC  Cells   Area um2  Record
=======  =======  =========  =========  ===  ====  =========  ==========  ======  ========  ============================
place-0  a2c035e  placement  -53        -    -     -          -           -       -         place-1 (full adder allowed)
place-1  a2c035e  placement  +54.0      0    +5.7  0 (trial)  -           50,832  11,422    place-1
=======  =======  =========  =========  ===  ====  =========  ==========  ======  ========  ============================

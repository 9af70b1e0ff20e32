Fast grade, trial in release 1.4's outline
==========================================

The second trial places release 1.4's RTL, still with no change, in
release 1.4's own outline, the compact derivative's 157.950 x 121.500 um
(19,191 um2). It ran after the review of the plan's section Fast grade
(FG-10 asked what the larger outline of fast-place-0 was for), with the
same commands as fast-place-0: ``make fast fast-cells fast-trial
FAST_PATCHES=`` at the commit that records this run (four threads). The
settings are the spare-cell base's with the grade's constraints, so the
floorplan, the spare islands and the revision ties are the base's.

Outline against outline
-----------------------

=============================================  ================  ================
Figure                                         fast-place-0      fast-place-1
=============================================  ================  ================
Die                                            21,293 um2        19,191 um2
Start                                          56.7%             63.0%
Utilization as placed                          58%               65%
Standard cells as placed                       52,076            52,009
SLVT share as placed                           5.3%              4.6%
Ends over budget at placement                  43                2
Worst setup slack at placement, SS             -30.6 ps          -3.3 ps
Ends over budget after the tree stage          none              none
Worst setup slack after routing, SS            +38.1 ps          +36.9 ps
Worst hold slack after routing, FF             +14.2 ps          +14.3 ps
Spare islands (clk and fb_clk)                 54 and 4, then    54 and 4
                                               6 more in the
                                               channels
=============================================  ================  ================

The routed figures are the flow's own timing of each trial's final stage,
on extracted wires (``clk`` group; the layout's own bound on the reset
ports and test controls aside). The larger outline spreads the logic
over longer wires: the convolver's multipliers reach further to their
operands, so more ends miss before repair, and after repair both outlines
end within about a picosecond of each other. Its grid of islands also
misses the two capture channels, which needed six islands more
(fast-place-0's commit), while the base's grid already stands in them.

Paths over budget at placement
------------------------------

::

    worst slack max -3.30
    tns max -5.30

    end unit       failing   worst ps    TNS ps
    u_convolver         2       -3.3      -5.3

Both ends run from ``u_convolver.g_mult[0].u_mult.second`` through 16
levels into ``im_sum[15]`` and ``im_sum[17]``, as the worst end of
fast-place-0 did.

=======================================  ===================  ===================
Point                                    Placed               After the tree
=======================================  ===================  ===================
Correlator metric to ``corr_lag``        +13.7 ps, 20 levels  +77.9 ps
Accumulator add                          +34.7 ps, 19 levels  +47.9 ps
SRAM reads into the correlator           +370.7 ps, 2 levels  +353.7 ps
Solver                                   +29.8 ps, 14 levels  +43.7 ps
Coefficient sets to the multipliers      +303.4 ps, 5 levels  +302.8 ps
Packet decoder and reply                 +87.0 ps, 12 levels  +171.0 ps
``s_axis_tready`` and transmit out       +8.2 ps, 4 levels    +40.4 ps
Transmit in                              +319.2 ps, 0 levels  +214.0 ps
=======================================  ===================  ===================

Decision
--------

The grade takes release 1.4's outline. It is the smaller die, it needs no
island beyond the base's, and it closes as well as the larger one. It also
keeps release 1.4's pin positions, so the grade's hand-off is compared with
release 1.4's pin for pin. The RTL stays release 1.4's, as fast-place-0
decided.

.. image:: img/fast-place-1.png
   :width: 400px

The placed layout in release 1.4's outline.

What was not run
----------------

No sign-off command ran on either trial's layout for this comparison, and
neither trial ran the testbench.

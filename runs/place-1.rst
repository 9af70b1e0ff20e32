First synthesis and placement
=============================

The complete RTL at commit 071752b was synthesized and placed with the flow
at commit a2c035e (``make place``, four threads). This run fixed the number
of correlator lanes and the starting floorplan.

Synthesis
---------

Synthesis at SS gave 48,958 standard cells and 8,626 registers, with SLVT
at 5.1% of the cells. A first synthesis with the kit's full adder let the
convolver's sums map to a chain of six full-adder cells of about 110 ps
each, and that path was 53 ps short after placement. The full adder is now
barred, which costs about 12% of the standard-cell area, and the convolver
then met the clock.

==================  ===============  ===============
Unit                After synthesis  After placement
==================  ===============  ===============
``u_convolver``     17,238           17,853
``u_basis_gen``     6,207            6,476
``u_stream_tx``     841              872
``u_stream_rx``     548              620
``u_correlator``    11,817           12,078
``u_ldl_solver``    7,531            7,684
``u_update_ctrl``   2,196            2,286
``u_fb_capture``    1,149            1,245
Wrappers and glue   1,386            1,589
Total               48,958           50,832
==================  ===============  ===============

The placed count leaves out 2,711 tap cells. Cells without a unit in their
name are counted with the unit of the first named register they feed.

Correlator lanes
~~~~~~~~~~~~~~~~

With one lane the block has 50,832 cells as placed, before the clock tree
and hold buffers. A second lane adds about 4,800 cells (a lane is 4,562 in
the unit synthesis), which would take the block to about 55,600 as placed
and further from the specification's 50,000. ``NUM_LANES`` therefore stays
at 1. The update then takes 53,164 cycles in the testbench's workload run,
against the specification's 60,000.

Floorplan
---------

The core is 160.650 x 123.660 um (1.30:1), from 7,231.9 um2 of standard
cells, 628.8 um2 of scan-flop growth and 3,257.9 um2 of macros at 56.0%.
A first floorplan gave the macro halos as coordinates where the database
expects distances, and that removed 327 of the 438 rows below about 90 um.
The halos are now distances, and every row is present.

.. image:: img/place-1.png
   :width: 400

Placement
---------

Placement at a target density of 0.65 was chosen over 0.70, because over
four seeds 0.65 left 21 to 54 ps of setup slack and 0.70 left 9 to 24 ps.
The flow's constraints leave ``scan_en`` and ``test_mode`` free, so the
worst path reported is the reset bypass from ``fb_rst_n``, which only the
flow times.

::

    worst slack max 54.01
    tns max 0.00
    worst slack min 5.65
    Design area 11422 um^2 57% utilization.

=================  ==========  ======  ==========================================
Unit               Slack (ps)  Levels  Worst endpoint
=================  ==========  ======  ==========================================
``u_correlator``   54.0        19      ``g_lane[0].u_lane.re_sum[13]``
``u_convolver``    61.1        30      ``im_acc[22]``
``u_ldl_solver``   62.8        13      ``u_engine.result_fits``
``u_basis_gen``    63.3        19      ``square_sum1[8]``
``u_update_ctrl``  100.4       22      ``upd_stat_data[23]`` (reset bypass)
=================  ==========  ======  ==========================================

A trial global route outside the flow had no overflow, 19% track usage and
+44.4 ps of setup slack. Its most crowded place was at the pins of
``cap_y1``, 83% full. The early sign-off run on the placed DEF passed its
constraint, exception and SDC checks.

Not run here: the clock tree, hold repair, routing, and any check with
extracted parasitics.

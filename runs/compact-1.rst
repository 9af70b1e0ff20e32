Compact derivative, first sign-off run
======================================

Run compact-1 was the sign-off command on the derivative's first complete
layout, the one of run compact-place-1 (commit dee5325, ``make
signoff-command-compact`` on eight cores). It was stopped after 14 minutes,
so it is no sign-off, but its timing decided the next run's routed hold
margin.

What ran
--------

A first start on the layout whose pins the pin placer had ordered was
stopped after six minutes, once ``check-handoff-compact`` had found 136
pins out of release 1.1's order. The start on the layout with the kept
order ran 13 checks, all passing:

=============  ==========  =========================================
Check          Items       Note
=============  ==========  =========================================
lock           2 of 2
placement      4 of 4
size           2 of 2
grid           7 of 7
structure      6 of 6
design         14 of 14
parasitics     3 of 3
electrical     13 of 13
slack          36 of 36
corners        17 of 17
crossings      7 of 7
lvs            7 of 7      metal traced to the cells' pins
equiv          6 of 6
=============  ==========  =========================================

It was then stopped, because a make target run beside it rebuilt
``build/compact`` with the next run's setting, so its later checks (bench,
coverage, mutants, gate simulation, power, IR drop, DRC) would have read
another layout. None of those was judged.

Timing
------

==============================  ==================================================  ========
Check                           Path                                                Slack
==============================  ==================================================  ========
Setup, SS, ``func``             ``u_ldl_solver.u_engine.mul_d[10]`` to              +64.9 ps
                                ``u_multiplier.part_high[35]``
Hold, FF, ``func`` and          ``scan_in[14]`` through its input buffer and one    +9.1 ps
``shift``                       hold buffer to the scan input of
                                ``u_convolver.re_sum10[3]``, a chain's first flop 
==============================  ==================================================  ========

The next worst hold endpoints at FF are feedback inputs to
``u_fb_capture.sample_data``, at +10.5 to +10.8 ps::

    +9.1   scan_in[14]   to u_convolver.re_sum10[3]
    +10.5  fb_data[30]   to u_fb_capture.sample_data[30]
    +10.5  fb_data[6]    to u_fb_capture.sample_data[6]
    +10.7  fb_data[31]   to u_fb_capture.sample_data[31]
    +10.8  fb_data[4]    to u_fb_capture.sample_data[4]

The direct scan hops between flops, which held +6.5 ps in release 1.0, no
longer appear among them: the tree stage padded 2,948 of them to 15 ps.
The worst are now input ports timed from the mean clock arrival, which the
flow's own timing read about 1 ps better (its worst hold at FF was +10.1
ps, on ``u_basis_gen.sample2`` to ``sample3``).

.. image:: img/compact-1.png
   :width: 400

The picture is of the same layout, rebuilt afterwards from commit dee5325's
settings into a scratch folder, whose placement is identical to run
compact-place-1's.

Cause and fix
-------------

The routed repair kept the released hold margin of 2 ps, so every endpoint
that the flow saw above 2 ps was left as it was, and the ports stood 1 ps
closer in sign-off than in the flow. The derivative's routed repair now
pads every endpoint under 14 ps at FF (``eco_hold_margin`` in
``flow/compact.tcl``, commit d5413db). On the flow's extracted timing that
took the worst hold at FF from +10.1 to +14.2 ps, with 1,403 cells
added or resized in that stage, the setup slack at SS unchanged at +36.3 ps and the utilization at
67%. Run compact-2 signs off that layout.

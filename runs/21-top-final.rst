Top on run 20's partition
=========================

The top was built in run 20's build folder from a clean checkout of 4ecc97c:
``make top-route PARTITION_STAGE=cts`` on four threads beside the partition,
then, with run 20's final views written (one corner a session) and the top's
stage stamps brought up to date by hand, ``make top-final`` on eight threads.
Its repair stage stopped once in legalization (DPL-0036) on two buffers that
repair had put along a net over a partition, out of the legalizer's reach of
the strip's rows; ``flow/lib/eco.tcl`` now moves new cells off the rows onto
the nearest row before it clears room beside them (commit 3657a52, 39 cells
here), and the stage was run again. The partition's own stamps were brought up
to date by hand after that edit, since its repair stage had run before it.

================================ ==========================================
figure                           value
================================ ==========================================
die                              4,608.48 x 2,097.90 um (9,668,130 um2 at
                                 sign-off)
spare cells                      140 in 28 groups of five, one row 163.5 um
                                 apart (placed for a reach of 147 um)
extracted before / after repair  setup -0.45 / -0.069 ns, hold -0.01 /
                                 +0.142 ns
repair after routing             408 cells new or resized, 50 antenna nets
                                 given diodes; one antenna round (6 nets),
                                 none left
================================ ==========================================

.. image:: pictures/fdlm_final_21.png

The picture leaves out fill, labels and the supply layers above Metal4.

Sign-off
--------

``signoff run signoff/fdlm.toml -j 8 --only
placement,antenna,electrical,slack,clocks,corners,parasitics,size``, three
minutes, at the landing of this session; the other checks did not run:

==================== ==========================================
item                 run 21
==================== ==========================================
setup, slow, func    -0.060 ns on 2 of 5,611 endpoints, from
                     ``scan_in[15]`` to ``u_part3/scan_in[3]``
                     (TNS -0.117 ns)
hold                 +0.142 ns (fast corner)
antenna              none
slew / capacitance   0 / 0
clocks               pass (skew 0.575 ns)
==================== ==========================================

The setup miss is a port-to-partition path of functional mode: the scan input
reaches the partition's scan input pin through the input budget of 3 ns.

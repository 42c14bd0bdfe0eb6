Partition of run 06 taken through the clock tree and global routing
===================================================================

The placed partition of run 06 (RTL 1a9d4e1) was copied into a scratch build
and taken through the new clock tree, global routing and detailed routing
stages, to find the flow's faults before the RTL of run 09 was ready. Each
stage ran with the settings named below; nothing of this run was signed off.

Clock tree
----------

With buffers every 100 um (``CTS_BUF_DISTANCE``), the tree had 17 levels of
``sg13g2_buf_16`` and the registers' insertion delay ran from 2.30 to 3.06 ns,
the coefficient memory's clock pin being the latest. At 250 um the same
placement gave 1.90 to 2.49 ns, so the flow now uses 250 um.

::

  100 um:  2.30    3.06 latency   0.76 skew   (u_seq.u_coef.u_sram/A_CLK latest)
  250 um:  1.90    2.49 latency   0.59 skew

Repair after the tree worked through every failing endpoint (1,031) and took
over half an hour for little gain, so the flow now repairs the worst quarter
(``TNS_END_PERCENT`` = 25). The reset pins of the constant registers missed
recovery by 0.40 ns with 4.0 ns outside on ``core_rst_n``, which led to the 2.0 ns
budget of the reset and test ports, and the functional SDC leaves the setup of
``scan_en`` to the shift mode in the flow (its clock gates' enables missed by
2.36 ns against a 7.4 ns cycle that no shift has).

Global routing
--------------

With the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
global routing still overflowed after 90 extra iterations, almost all of it
upright over the state banks (1,259 tiles of no capacity). Making the bands
between memories taller, by 0.6 um for each live memory pin, drew more logic
between the memories and overflowed over every memory, so that change was taken
back. With 0.3, 0.25 and 0.1 the same database routed globally in 20 s:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          269409        164682           61.13%             0 /  0 /  0
  Metal3          362373        185080           51.07%             0 /  0 /  0
  Metal4          350895        115020           32.78%             0 /  0 /  0
  Metal5          439661         46367           10.55%             0 /  0 /  0

Detailed routing
----------------

Decap placement stopped on a one-site gap (``DPL-0002``), since no decap cell
is narrower than four sites; the fill cells now take such gaps in the same
step. The run then placed 33,310 decap cells. The detailed router ended its
first pass with 36,093 violations and was at 28,278 partway through its
second after 40 minutes on six threads, when it was stopped to give the
threads to run 10, which has the new RTL. How far the router converges on this
floorplan was not seen here.

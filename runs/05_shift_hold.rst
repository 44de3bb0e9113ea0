.. ==========================================================================
.. 05_shift_hold.rst   Shift mode hold and port buffers of the first route
.. ==========================================================================

===================================
Run 05: Shift Hold and Port Buffers
===================================

1. Purpose
==========

The first routed layout, made from the trees of run 04, was timed by
sign-off with ``--only slack,electrical,clocks``. At that point the back
end repaired the functional mode alone and left the ports as placement had
them. This run records what sign-off found and the change that cleared it.

2. Findings
===========

The functional mode met setup and hold at SS, TT and FF, and the clock
check passed. Shift mode and the ports failed, as the report showed.

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 41 ports meet logic with no buffer or pad between:
           cam0_sol, cam0_valid, cam1_sol, cam1_valid, cam2_sol and 36 more
   FAIL  slack        39 of 45 items passed
           fail removal/shift/SS: -0.11561 ns, px_rst_n to
           u_clock_reset.u_sync_px.stage1$_DFF_PN0_/RESETN; 6 of 20 endpoints miss
           fail hold/shift/SS: -0.12566 ns, scan_in[3] to
           u_ring_node.packet_data[16]$_DFFE_PP_/SI; 213 of 24606 endpoints miss

The shift constraints give every input port a least delay of 0 against the
mean arrival of scan_clk, and the scan inputs and resets reach registers
through few cells, so both miss hold and removal by up to 126 ps unless they
are padded. The functional repair could not see these paths.

3. Fix
======

The back end now reads both mode constraints into modes of their own and
times four scenes, each mode at the slow and the fast corner, so every
repair also pads shift paths. The clock stage puts a buffer on each input and
output port before the tree is built. The first repair with a hold margin of
5 ps left -2.0 ps of removal at ring_rst_n in shift mode at the fast corner
once the wires were extracted, so the margin was raised to 15 ps.

.. table:: Worst slack on extracted wires before and after

   =======================  ===============  ===============
   Figure                   First route      After the fix
   =======================  ===============  ===============
   hold, shift, SS          -125.7 ps        +43.3 ps
   removal, shift, SS       -115.6 ps        met
   hold, functional, FF     met              +12.3 ps
   hold, shift, FF          -55.9 ps         +7.4 ps
   setup, functional, SS    met              +72.9 ps
   ports without buffer     41               0
   =======================  ===============  ===============

The first column is sign-off's, the second the finish stage's own extraction
(build/final/finish.log). The whole sign-off of run 06 passed slack and
electrical on the fixed layout.

.. ==========================================================================
.. 12_hold_eco.rst   Hold ECO on the routed 1.0 layout
.. ==========================================================================

==============================
Run 12: Hold ECO
==============================

1. Purpose
==========

Release 1.0 met hold at FF by +3.6 ps, at the write data of the flat-field
tables, whose macro clock pins arrive about 47 ps after the table staging
flops that launch the data (run 10). Release 1.1 asks for at least +10 ps
of hold at SS and FF at every endpoint in both modes, setup in ``func`` at
SS of at least +90 ps and shift setup of at least +3.5 ns, with no cell of
the 1.0 layout moved or removed and its clock tree, pins and outline kept.
These are the goals of the ECO's own sign-off configuration
(signoff/alnasl_dse_eco.toml), whose ``[frozen]`` table starts at the
routed 1.0 layout.

2. Method
=========

``make eco`` rebuilds the 1.0 layout unchanged from its frozen RTL and
scripts and then runs the ECO stage on its database (flow/eco_hold.tcl,
settings in flow/eco_settings.tcl). Each round reads the previous database,
times it on extracted wires, and puts a chain of BUFx2 delay buffers in
front of every endpoint whose hold slack is under 16 ps in any scene, one
buffer for each 16 ps short, beside the pin. A macro pin's buffers go into
the rows outside the macro edge that holds the pin. Every cell of the start
is locked during legalization, so only the new buffers take sites, and only
the nets that touch them lose their wires and are routed again. The router's
extraction reads hold up to 4 ps above the sign-off's, which the 16 ps
margin covers. A reroute changes the wires of the other loads of a
buffered net, so three rounds run, each in a session of its own, and the
fill is put back after the last (flow/eco_finish.tcl).

.. table:: Rounds of the ECO (router's extraction)

   =====  ===================  =======  =============  ==============
   Round  Endpoints under 16   Buffers  Nets rerouted  FF hold before
   =====  ===================  =======  =============  ==============
   1      220                  220      434            7.4
   2      13                   13       22             10.9
   3      4                    4        7              11.9
   final                                               16.0
   =====  ===================  =======  =============  ==============

The picture below rings the 237 buffers on the routed layout. Most stand
beside the flat-field tables and row buffer banks, and the rest before scan
inputs and data pins of flops in the logic.

.. image:: ../doc/images/alnasl_dse_eco.png
   :width: 100%

3. Result
=========

``signoff run signoff/alnasl_dse_eco.toml --only
slack,electrical,frozen,goals`` on the ECO layout (build/so_eco_timing)
gave the following. The goals check also names two goals of the locked
limits whose figures only a whole run measures (``bench_line_cycles`` and
``die_area_um2``), so it ends in an error in such a partial run.

::

   PASS  frozen       6 of 6 items passed, 109 s
   PASS  electrical   13 of 13 items passed, 284 s
   PASS  slack        45 of 45 items passed, 285 s
   pass hold/func/FF: 0.012254 ns (at least 0), u_reg_bank.table_address[1]$_DFFE_PP_/QN to u_ffc.u_table_1.u_macro/addr_in[1]
   pass setup/func/SS: 0.10162 ns (at least 0), u_encoder.g_tree[0].g_column[4].u_column.product[3]$_DFF_P_/QN to u_encoder.g_tree[0].u_tree.half_sums[1][17]$_DFF_P_/D

.. table:: Sign-off figures before and after the ECO

   ==================================  ============  ==========  ======
   Figure                              1.0 layout    ECO layout  Goal
   ==================================  ============  ==========  ======
   hold, func, FF (ps)                 +3.6          +12.3       +10
   hold, shift, FF (ps)                +3.6          +12.3       +10
   hold, func, SS (ps)                 +41.5         +47.5       +10
   hold, shift, SS (ps)                +39.7         +41.7       +10
   setup, func, SS (ps)                +101.6        +101.6      +90
   setup, shift, SS (ns)               +3.836        +3.835      +3.5
   cells added, moved, removed         none          237, 0, 0
   nets rerouted                       none          453
   hold buffers, share of cell area    3.94%         4.14%       10%
   ==================================  ============  ==========  ======

The endpoints that were under 10 ps at FF are listed below with their
slack before and after, on the sign-off's parasitics of each layout. A dash
stands for more than 30 ps.

.. table:: Hold at FF of the shortest 1.0 endpoints (ps)

   =============================================  =====  =====
   Endpoint                                       1.0    ECO
   =============================================  =====  =====
   ``u_ffc.u_table_0.u_macro/wd_in[3]``           3.5    15.4
   ``u_ffc.u_table_0.u_macro/wd_in[15]``          5.0    16.6
   ``u_ffc.u_table_0.u_macro/wd_in[61]``          6.2    19.4
   ``u_ffc.u_table_1.u_macro/wd_in[17]``          6.2    12.6
   ``u_ffc.u_table_0.u_macro/wd_in[17]``          8.1    13.6
   ``u_blob_merger.head_label[0]/SI`` (shift)     8.9    20.4
   ``u_row_buffer.u_bank_3.u_macro/wd_in[43]``    9.1    25.4
   ``u_ffc.u_table_0.u_macro/wd_in[51]``          9.5    --
   ``u_row_buffer.u_bank_7.u_macro/wd_in[43]``    9.7    25.3
   =============================================  =====  =====

The worst path before and after, at FF in ``func``, is shown below. The
buffer adds 27.4 ps with its wire, and the clock side is unchanged.

::

   before   19.7  242.5 v _048780_/Y (INVx4_ASAP7_75t_R)
            30.1  272.6 v u_ffc.u_table_0.u_macro/wd_in[3] (fakeram_256x128)
                    3.6   slack (MET)
   after    19.2  243.3 ^ _048780_/Y (INVx4_ASAP7_75t_R)
            14.5  257.7 ^ eco_hold_1_7579/A (BUFx2_ASAP7_75t_R)
            27.4  285.2 ^ eco_hold_1_7579/Y (BUFx2_ASAP7_75t_R)
             0.4  285.6 ^ u_ffc.u_table_0.u_macro/wd_in[3] (fakeram_256x128)
                   15.4   slack (MET)

The new worst hold endpoint, ``u_ffc.u_table_1.u_macro/addr_in[1]`` at
+12.3 ps, was +12.0 ps on the 1.0 layout and got no buffer, because the
router's extraction put it over the 16 ps margin.

4. Not covered
==============

This run judged timing, the electrical limits, the frozen table and the
goals only. DRC, LVS, the bench on the ECO netlist and the rest of the
sign-off ran in the whole sign-off of release 1.1, which its own record
gives. The ECO changes no function, so no patch in eco/ goes with it.

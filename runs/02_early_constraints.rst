.. ==========================================================================
.. 02_early_constraints.rst   Early sign-off of the constraints
.. ==========================================================================

===================================
Run 02: Early Sign-off Constraints
===================================

1. Purpose
==========

The early sign-off was run on the placed stand-in of run 01 to hold both mode
constraints to the locked limits before the RTL landed.

2. Findings
===========

Two checks failed, as the report showed.

::

   FAIL  constrained  18 of 19 items passed, 119 s
           fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
   FAIL  exceptions   2 of 3 items passed, 119 s
           fail reasons: 2 of 18 exceptions have no reason ... set_max_delay at
           constraints/alnasl_dse_func.sdc:100, set_false_path at ...:101

The stitched scan inputs reach only scan data pins, which scan_en leaves
unread in functional mode, so the functional constraints now hold scan_in at
0 by case analysis. The reason for the reset bound stood above the port query
and not above the exceptions, and it was moved down to them.

3. Results
==========

The same check on the first placement of the real RTL (run 03) passed every
item that an early run judges.

.. table:: Early sign-off before and after

   ============  =========  ==========
   Check         Run 02     Run 03
   ============  =========  ==========
   lock          pass       pass
   placement     pass       pass
   constrained   18 of 19   19 of 19
   exceptions    2 of 3     3 of 3
   sdc           24 of 24   24 of 24
   ============  =========  ==========

.. ==========================================================================
.. 27_unit_tests.rst   Unit tests of five units in CI
.. ==========================================================================

==================================
Run 27: Unit Tests of Five Units
==================================

1. Purpose
==========

tb/unit holds unit tests of the ring node, register bank, camera front
(receivers, correction and stitcher), blob merger and descriptor output,
written with those units. Besides the encoder's unit test and the 32-column
smoke run, no make target and no CI step ran them, so nothing told when one
stopped passing. The broken RTL copy ``ring_request_toggle_kept_alone`` (run
21) also stayed uncaught, since the locked bench has no trial that resets
the core alone after a write with no access during the reset. This run
brings the five tests into CI and gives that copy a test that catches it.

2. State found
==============

Each test was run alone on the RTL of main (commit cc1538f) in the
simulator, on one core.

.. table:: Unit tests as found

   ==========  =============================================================
   Test        Result
   ==========  =============================================================
   ring        318 passed, 0 failed
   reg_bank    did not compile: the register bank's ports ``scan_en``,
               ``recipe_write_toggle`` and ``encode_recipe_write_taken`` of
               the 40-column RTL (commit 91ad199) were missing, and it still
               drove the 32-column constants toggle
   front       88 passed, 0 failed
   blob        927 passed, 0 failed
   desc_out    604 passed, 0 failed
   ==========  =============================================================

3. Changes
==========

- ``make check-units`` runs the five tests, each on the whole RTL with the
  SRAM models and the two cell models of tb/unit/models, and
  checks/unit_verdict.py judges each log: the simulator's status 0, exactly
  one count line with more than zero passed and none failed, and no error
  or watchdog line.
- The register bank test takes the 40-column ports. Its recipe trial now
  writes each of the eight words of the selected recipe and checks that
  words 0 to 4 and 7 flip ``recipe_write_toggle`` and raise
  ``STATUS.RECIPE_PENDING`` until the encoder's copy follows, and that
  words 5 and 6 and the words of another recipe do not (specification,
  sections 5.2 and 15).
- The ring test adds a core reset alone after an answered write, with no
  access during the reset, once the request toggle stands at 1. The
  toggle must clear in the reset, no access may be made after the release,
  and the next read must cross once (specification, section 11; interface
  specification, section 4.2).
- ``make check-units-fails`` writes each broken copy of
  tb/unit/unit_faults.py and requires the test that it names to fail:
  ``ring_request_toggle_kept`` (the change of
  ``ring_request_toggle_kept_alone``) and ``recipe_word4_not_copied`` (word
  4 of the selected recipe written without a recopy).
- CI runs both targets in its bench lane, after the broken copies of the
  bench.

4. Result
=========

On commit 7f7f66d, on cores 12 to 14 at one thread, ``make check-units``
ended in ``units: every unit test passes`` (ring 356, reg_bank 507, front
88, blob 927, desc_out 604 checks passed) in 2.8 s, and ``make
check-units-fails`` in ``units: every broken copy fails its unit test``:

::

   units: ring_request_toggle_kept caught, unit_ring: FAIL the simulator ended with status 1;
     353 passed, 3 failed; 3 error lines, the first: ... request toggle cleared by a core reset alone
   units: recipe_word4_not_copied caught, unit_reg_bank: FAIL the simulator ended with status 1;
     505 passed, 2 failed; 2 error lines, the first: ... word 4 of the recipe recopied

Before the new ring trial, the ring test passed on the broken copy (318
passed). With a copy that changes nothing added for a trial and then taken
out again, ``make check-units-fails`` printed ``units: no_effect not caught
by the ring unit test`` and failed.

5. Not changed
==============

- The locked bench still does not catch ``ring_request_toggle_kept_alone``,
  which stays a listed miss of ``make check-bench-faults``; its reason now
  names the ring unit test that catches the same change.
- The sign-off command does not count unit tests, so its mutants and
  coverage figures are unchanged by this run.
- The five tests were not run on the netlist, and the front, blob and
  descriptor tests were not extended.

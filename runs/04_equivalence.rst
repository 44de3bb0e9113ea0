.. ==========================================================================
.. 04_equivalence.rst   Equivalence of the synthesized netlist with the RTL
.. ==========================================================================

=======================
Run 04: Equivalence
=======================

1. Purpose
==========

The synthesized netlist must be proved equal to the RTL before its layout is
trusted. Eight jobs were run, two on the stand-in of run 01 and six on the
RTL. Jobs 3 to 6 took the RTL as it stood in the working tree before commit
656a905, and jobs 7 and 8 took commit 45e8940. Every job used the reference
written by synthesis from the same RTL, the hints of the same synthesis run
and eight threads. The verdicts are kept in tools/logs/equivalence.txt.

2. Results
==========

No job proved the netlist equal, and none found a difference. Each ended
without an answer, which counts as a failure, so the equivalence targets
fail.

.. table:: Equivalence jobs

   ===  ===========================================  ==========  ===============================
   Job  Change against the job before                Wall time   End
   ===  ===========================================  ==========  ===============================
   1    stand-in, registers free after a reset       17 min      no answer, reset not named
   2    resets named, clock gates as enables         0 min       refused, no reset length
   3    RTL, reset held 16 cycles, x of the RTL      10 min      no answer, 14,572 registers
        taken as any value                                       of the RTL unrelated
   4    registers paired by name                     0 min       refused beside free x values
   5    paired, x values held exact                  11 min      no answer, 16,549 registers
                                                                 without a partner
   6    registers settled after a few cycles         21 min      no answer, 14,361 unrelated
   7    as job 3, crossings taken as best effort     10 min      no answer, 14,353 unrelated
   8    as job 7, test_mode held at 0                49 min      budget share spent, 7,186
                                                                 unrelated
   ===  ===========================================  ==========  ===============================

3. Diagnosis
============

With test_mode free, every register is clocked through a test clock mux from
two clocks, and the checker related only a few hundred registers of the
reference to the netlist. Holding test_mode at 0, which is the functional mode
that the comparison stands for, halved the registers left unrelated, but the
search then spent its share of the one-hour budget.

The job template now holds test_mode and scan_en at 0, takes crossings as best
effort and has the default budget of two hours. That job has not been run,
so equivalence of the netlist with the RTL is unchecked. The 248 leaf clock
gates of synthesis stay without a partner in every job, although they are
compared as enables, and they are the next suspect if the longer job also
ends without an answer.

.. ==========================================================================
.. 28_seams_and_enable.rst   Line period by seam setting, ENABLE restarts
.. ==========================================================================

=====================================================
Run 28: Line Period by Seam Setting, ENABLE Restarts
=====================================================

1. Purpose
==========

Commit 548157c mends two defects of the release 2.0 RTL (commit f703590)
that no bench run showed. The 32-entry pixel queue ran dry at large seam
overlaps, since the stitcher steps through cropped camera pixels one a
cycle, so lines took longer than the 4 L cycles of specification, section
1.1. Two rising edges of ``ENABLE`` before a line cancelled in the row
buffer, so the first line after them was scored against a line received
before the restart (specification, section 4). This run adds bench runs
that check both at the ports and shows each failing on the release 2.0 RTL
and passing on 548157c.

2. Runs
=======

The runs are in tb/seam_and_enable_rules.svh and are extra benches of the
sign-off configuration. Both load the new case ``enable_restart``
(model/make_cases.py), whose recipe scores eight times the centre pixel,
with ``THRESHOLD`` 1016, ``CLEANUP_K`` 1 and flat-field words of unit gain.
``check-cases`` passes on 84 files of 12 cases.

``line_rate`` sends zero lines back to back on all four cameras with
``desc_tready`` high, seven lines at each of six seam settings, and writes
the seams with ``ENABLE`` low between settings. The periods between camera 0
sol beats are judged from line 2 on, as the workload run measures
``FIGURE line_cycles``. A sol beat is taken at a ``px_clk`` edge once the
FIFO has room, and the stitcher reads camera words in bursts, so on the
mended RTL the periods alternate 31,992 and 32,008 at two settings while
their mean is exactly 32,000. Each period is therefore held to 4 L within
one ``px_clk`` period (8 core cycles), and the span of the four periods from
line 2 to line 6 to 16 L within 8 cycles, which finds a mean excess above 2
cycles a line. The run also checks ``LINE_LENGTH`` at each setting and that
zero lines give no descriptor.

``enable_restart`` sends the three lines of the scene with ``ENABLE`` set,
waits for ``STATUS`` to read 0, clears ``ENABLE``, waits again, sets it,
clears it at once (the next ring access), after 2 us or after 30 us, sets it
50 us later and sends the scene again, with no camera line between the
first and the last rising edge. Every descriptor is compared with the
model, then ``LINE_COUNT`` before the flush (one short of the final value,
since the flush scores the last line) and the final registers, among them
``BLOBS_DISCARDED`` and ``LINES_DISCARDED``. Between trials the pipeline is
flushed, ``ENABLE`` cleared and set and the counters cleared, so no reset
is used. A fourth trial sets ``ENABLE`` and clears it 5 us later while
cameras 2 and 3 start their line 10 us after cameras 0 and 1, sets it once
that line has gone by, sends two lines and reads ``LINES_DISCARDED`` (0),
``LINE_COUNT`` (1) and ``BLOBS_DISCARDED`` (2).

The model gives the following for the restart trials. The first descriptor
after the restart closes the spot of the first line scored, line 0, with
top padding.

.. table:: Expected values of the enable_restart case

   ================================  ==========================================
   Value                             Model
   ================================  ==========================================
   first descriptor after restart    x 4096 to 4104, y 0 to 0, area 9
   LINE_COUNT after the second scene 2
   LINE_COUNT after the flush        3
   BLOBS_DISCARDED                   2 (the bar and the spot at 700)
   LINES_DISCARDED                   0
   ================================  ==========================================

3. Results
==========

Each run was made in the simulator on the tree of this branch and on a copy
whose rtl/ holds the files of commit f703590, at three threads on cores 7
to 9. The camera 0 periods of ``line_rate`` were as follows, from line 0 to
line 6 of each setting.

::

   548157c
   NOTE line rate: seams 152,20,20, L 8000, camera 0 line periods 31232 32008 32000 32000 32000 32000 core cycles
   NOTE line rate: seams 8,8,176, L 8000, camera 0 line periods 31216 32008 31992 32008 31992 32008 core cycles
   NOTE line rate: seams 122,35,35, L 8000, camera 0 line periods 31232 32000 32000 32000 32000 32000 core cycles
   NOTE line rate: seams 64,64,64, L 8000, camera 0 line periods 31216 32008 31992 32008 31992 32008 core cycles
   NOTE line rate: seams 156,156,158, L 7722, camera 0 line periods 30104 30888 30888 30888 30888 30888 core cycles
   NOTE line rate: seams 254,254,254, L 7430, camera 0 line periods 28936 29720 29720 29720 29720 29720 core cycles
   f703590
   NOTE line rate: seams 152,20,20, L 8000, camera 0 line periods 31456 32040 32032 32040 32032 32040 core cycles
   NOTE line rate: seams 8,8,176, L 8000, camera 0 line periods 31488 32032 32056 32064 32056 32064 core cycles
   NOTE line rate: seams 122,35,35, L 8000, camera 0 line periods 31432 32000 32008 32000 32008 32000 core cycles
   NOTE line rate: seams 64,64,64, L 8000, camera 0 line periods 31408 32008 31992 32008 31992 32008 core cycles
   NOTE line rate: seams 156,156,158, L 7722, camera 0 line periods 30416 31016 31008 31008 31008 31008 core cycles
   NOTE line rate: seams 254,254,254, L 7430, camera 0 line periods 29560 30136 30096 30136 30128 30128 core cycles

The mean period from line 2 to line 6, which the run prints after the
periods, is listed below.

.. table:: Mean line period from line 2 to line 6, in core cycles

   ===============  ======  ========  ============  ============
   Seams            L       4 L       f703590       548157c
   ===============  ======  ========  ============  ============
   152, 20, 20      8,000   32,000    32,036        32,000
   8, 8, 176        8,000   32,000    32,060        32,000
   122, 35, 35      8,000   32,000    32,004        32,000
   64, 64, 64       8,000   32,000    32,000        32,000
   156, 156, 158    7,722   30,888    31,008        30,888
   254, 254, 254    7,430   29,720    30,122        29,720
   ===============  ======  ========  ============  ============

On release 2.0, 122, 35, 35 passes every single period and fails only the
span (128,016 against 128,000), and 64, 64, 64 passes. On 548157c every
setting meets 4 L.

The verdicts of both runs are listed below.

.. table:: Verdicts on the RTL of release 2.0 and of 548157c

   ====================  ======================================  ===========
   Run                   f703590                                 548157c
   ====================  ======================================  ===========
   line_rate             BENCH FAIL, 21 errors at five settings  BENCH PASS
   enable_restart        BENCH FAIL, 25 errors                   BENCH PASS
   ====================  ======================================  ===========

On release 2.0 each of the three restart trials failed alike, the first as
follows. The first descriptor after the restart is the spot of line 2, the
first new line scored the old line 2, and ``LINE_COUNT`` read 3 after three
lines and 4 after the flush.

::

   ERROR 337206.420 ns: descriptor beat 1: got tlast=1 data=00000007f800002b00020002105b1031, expected tlast=1 data=00000007f80000090000000010081000
   ERROR 369276.210 ns: restart at once: LINE_COUNT is 3 after the second scene, not 2
   ERROR 404222.210 ns: final read of 002c: got 00000004 (ok), expected 00000003

The skewed trial read ``LINES_DISCARDED`` 0 on both RTLs. On release 2.0 it
failed on ``LINE_COUNT``, 2 after the two lines, where the restart of the
last rising edge was lost in the row buffer.

::

   NOTE  1166686.210 ns: skewed cameras: LINES_DISCARDED 0, LINE_COUNT 2 after two lines

The runs take 1.45 ms (``line_rate``) and 1.17 ms (``enable_restart``) of
simulated time, 2.8 s and 5.9 s in the simulator.

In Verilator, from the sign-off command's build of this branch, both runs
ended in ``BENCH PASS`` with the same periods.

::

   line_rate:      - Verilator: $finish at 1ms; walltime 16.445 s; speed 88.258 us/s
   enable_restart: - Verilator: $finish at 1ms; walltime 14.275 s; speed 82.396 us/s

The sign-off command's bench check on this branch (``--only
lock,design,bench``, an out folder of its own, cores 7 to 9) passed
19 of 19 items in 256 s, with ``bench_line_cycles`` 32000. It runs the
twelve runs of design.json, which took 79 s, and not the extra benches.

4. Not done or open here
========================

- The form in which release 2.0 reads ``LINES_DISCARDED`` 3 with skewed
  cameras was not reproduced. The skewed trial here (cameras 2 and 3 10 us
  behind, ``ENABLE`` cleared 5 us after it was set) counts no discarded
  line on either RTL and catches release 2.0 only by ``LINE_COUNT``. Other
  skews and clear times were not tried.
- The line period is judged at camera 0 to one ``px_clk`` period a line
  and 8 cycles over four lines. An excess of 2 cycles a line or less is not
  resolved, and the check holds the mean, not each line, to 4 L exactly.
- Only 40 columns were run. At 32 columns (``P`` of 5) the runs were not
  made, and ``PIXEL_CYCLES`` is fixed at 4.
- The coverage, mutant and gate-level checks of the sign-off command were
  not run with the new extra benches. The two runs add about 31 s of
  Verilator time to every pass of those checks.
- The last change to the runs, a note in place of a printed figure for the
  mean period, was run in the simulator alone (the periods above), not
  again in Verilator.

.. ==========================================================================
.. 26_joint_inputs.rst   The router's timer against the sign-off's
.. ==========================================================================

======================================================================
Run 26: Gate Inputs on One Signal in the Router's and Sign-off's Timer
======================================================================

1. Purpose
==========

In run 23 the router's timer, on the sign-off's own parasitics of the
40-column layout, gave 53.5 ps of setup slack at SS at the endpoint
``u_blob_merger.state[4]``, where the sign-off gives 73.6 ps. The data path
was 18.3 ps longer; the launch clock was 1.8 ps earlier on the branch that
both clocks share, which the reconvergence credit (39.1 against 41.0 ps)
takes back. The cause had not been looked for. This run finds it and measures what it moves over the
whole layout in both modes at SS and FF.

2. Inputs
=========

The routed DEF of run 18, which run 24 rebuilt byte for byte, and the SPEFs
of the flow's extraction stage (``make extract``), which equal those of run
24's sign-off line for line except the date. The path reports of the
sign-off are those of run 24 (mode func, SS).

3. Cause
========

First a set of scratch sessions, outside the repository, timed the endpoint
in OpenROAD, the sign-off's timer, and changed one input at a time against
the sign-off's figure: the kit's sequential libraries in place of the
sign-off's edited copies (which drop a condition of the clock-gate arcs),
the libraries in the flow's order, the routed DEF with the LEFs in place of
the sign-off's database, and the parasitics read a second time after the
SDC, as the timing evidence does. Each gave 73.6 ps. The router's timer on
the same DEF, parasitics and SDC gave 53.5 ps. Only the timer made the
difference.

Stage by stage the two reports of the data path agree to 0.2 ps except at
three gates, each of which the path enters by a net that drives two of its
inputs. Synthesis left these ties in the netlist.

.. table:: The three gates on the path to u_blob_merger.state[4] at SS (ps)

   =========  =========  ==============  ===========  ========  ====
   Gate       Cell       Inputs on the   Sign-off's   Router's  Step
                         path's net      stage delay  stage
   =========  =========  ==============  ===========  ========  ====
   _092869_   AO32x1     A2, A3          45.3         52.0      6.7
   _094944_   OA33x2     A1, B1          72.6         79.3      6.7
   _094949_   OA332x1    A1, B1          69.1         75.4      6.3
   =========  =========  ==============  ===========  ========  ====

The router's timer times the inputs of a gate that carry one signal as
switching together, and by default adds to such an arc the delay that the
second input's edge costs (5.7 to 6.3 ps on these arcs in its delay
report, before the block's 5% derate). The sign-off's timer times each input
alone. With the router set to time them one by one, as tools/README says,
the endpoint reads 73.5 ps, 0.1 ps from the sign-off. The three steps add
to the 20.1 ps of run 23.

4. Whole layout
===============

``make joint_inputs`` (commit ebd3034, cores 12 to 14 at three threads, 19
s) timed the routed layout on the flow's extraction in both modes at SS and
FF under both settings and compared the 300 worst endpoints of each path
group. Its table follows (build/reports/joint_inputs/summary.rst, the last
column shortened).

::

   mode   corner  check  worst joint  worst apart  endpoints  moved >1  largest move  least slack that moved
   func   SS      setup  53.5         65.1         1414       67        -20.0         state[4]/D 53.5 (-20.0)
   func   SS      hold   43.6         43.6         1111       186       -22.0         packet_open/D 65.4 (-8.7)
   func   FF      setup  440.1        440.2        1421       142       -9.2          state[1]/D 454.2 (-2.8)
   func   FF      hold   10.7         10.7         1109       124       -11.1         packet_open/D 30.2 (-3.8)
   shift  SS      setup  3778.7       3779.1       320        35        -16.7         packet_data[16]/D 3866.9 (-5.6)
   shift  SS      hold   19.8         19.8         292        8         -8.7          packet_open/D 39.0 (-8.7)
   shift  FF      setup  4245.0       4245.0       319        35        -8.0          packet_data[24]/D 4274.3 (-2.8)
   shift  FF      hold   6.6          6.6          320        0         +0.0          none

A move is the slack with the inputs switching together less the slack with
them one by one. Joint edges make some late paths slower and some early
paths faster, so both setup and hold slacks fall. The worst setup slack
falls only in mode func at SS, to 53.5 ps. No worst hold slack moves in any
mode or corner, and the least hold slack among the endpoints that moved is
30.2 ps at FF.

5. Reading
==========

Where two inputs of a gate carry one signal, their edges do arrive
together, so the router's reading is the more cautious one for those gates
and the sign-off's may be optimistic by up to 20 ps on a late path and 22
ps on an early one. The 40-column layout meets under both readings: setup
+53.5 ps at SS and hold +10.7 ps (func) and +6.6 ps (shift) at FF. The
sign-off's verdicts stand as the block's sign-off, and the layout's stages
keep the router's default, under which the layout was repaired. The
integration notes give the sign-off's figures; this run gives the margin
that the cautious reading leaves.

6. Checks of the script
=======================

In its first run flow/joint_inputs.py stopped on a line that it could not
read, the heading of the path group ``path delay``, whose name holds a
space; the pattern of group headings was widened and every line of the
eight reports is now read. It also stops on a missing or empty report and
on path groups that differ between the two settings.

7. Not checked
==============

- Endpoints outside the 300 worst of each group under both settings were
  not compared one by one; only the worst slack of each mode, corner and
  check covers them.
- Mode func at TT was not run.
- Neither timer's figure for a gate with tied inputs was compared with a
  circuit simulation of the cell, so which reading is nearer the silicon
  is argued above, not measured.
- The scratch sessions of section 3 are not in the repository; the last
  step, the router with inputs timed one by one, is repeated by
  ``make joint_inputs``.

.. ============================================================================
.. r32_access_time.rst     Register port access times at 3 and 4 lanes
.. ============================================================================

=====================================================
R32: register port access times at 3 and 4 lanes
=====================================================

R32 measures the access times of the register port on release 1.4's RTL
(``build/mend/src``) at ``LANES = 3`` and 4 with ``tests/access/run.py``
(``make access``, verification document, section 8). The access-time table
of the ports and registers document (section 2.1) gave one wait and one
longest time for a history read behind a peak search, 12 clk_core and 14
clk_host cycles, which hold at three lanes only.

1 Result
========

``python3 tests/access/run.py`` took 71 s (two builds, eight simulations,
three at a time) and passed. Its table reads::

   access: LANES  kind                                              accesses  bins  longest  expected  wait  expected
   access:     3  history read                                         25827   125        7         7     0         0
   access:     3  history read behind a pass dump, longest wait          651   125        9         9     3         3
   access:     3  history read behind a peak search, longest wait        316   125       14        14    12        12
   access:     3  next request                                         54173   119        4         4     -         -
   access:     4  history read                                         26007   125        7         7     0         0
   access:     4  history read behind a pass dump, longest wait          653   125        9         9     4         4
   access:     4  history read behind a peak search, longest wait        319   125       17        17    16        16
   access:     4  next request                                         54414   120        4         4     -         -
   access: PASS LANES 3, 4, 70 s

Register reads and writes and table writes take at most 6 clk_host cycles,
and table reads 7, at both lane counts. The figures for the document are
given below.

.. table:: Longest access times (clk_host cycles)

   ==========================================  =========  =========
   Access                                      LANES = 3  LANES = 4
   ==========================================  =========  =========
   history read behind a peak search (wait)    14 (12)    17 (16)
   history read behind a pass dump (wait)      9 (3)      9 (4)
   edge that takes the next request            fourth     fourth
   ==========================================  =========  =========

The next request is taken at the fourth clk_host edge after the edge that
raises ``host_ack`` and never at the third, in 119 and 120 of the 125
phase bins that a follow-on request can reach with these two periods.

2 Bad input
===========

A copy of the source with one more clk_core flop in the bridge's request
crossing (under ``build/access``, not committed) failed::

   access: FAIL LANES 3: table read longest 8, expected 7
   access: FAIL LANES 3: history read longest 8, expected 7
   access: FAIL LANES 3: history read behind a peak search longest 15, expected 14
   access: FAIL LANES 3: next request longest 5, expected 4
   access: FAIL 4 problems, 33 s

``--lanes 5`` failed as well: the script has no expected figures there, the
aimed runs counted ``254 chirps sent, CHIRP_COUNT 0``, and a mixed run
waited in vain for the acknowledge of a history read with the peak search's
read request still raised. The peak index has four bits, so the search never
reaches the last of 20 bins.

3 Not checked
=============

The bench runs the zero-delay RTL, so metastability and the crossing delay
that the constraints allow (up to two more clk_host cycles) are not
modelled. Only clk_host periods of 20.08 and 19.92 ns were run. The
workload case is built for three lanes, and at four lanes it serves as load
only; history contents are not checked. A history read behind a pass dump
(9 cycles) has no row of its own in the document's table and falls within
the peak-search row.

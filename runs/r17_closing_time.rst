r17: the closing round timed on an idle machine
===============================================

``make closing THREADS=8`` in a clean clone of commit 132972e, on run r15's
build folder with ``5_4_closing.odb`` removed, so that make ran the closing
round of the flow on main again on r13's routed database, from 03:06 to
03:50. For its first 8 minutes a sign-off run of the electrical check at
4 cores ran beside it; after that the machine ran nothing else.

- The round took 2,651 s (44.2 minutes), against 60.5 minutes in run r15
  beside a sign-off run (load 16 to 18).
- Its database equals r15's byte for byte (``5_4_closing.odb``, SHA-256
  a631b2393ecb...), so the round repeats exactly at 8 threads.

From its log::

   [INFO DRT-0267] cpu time = 00:57:52, elapsed time = 00:07:43, ...    (pin access)
   [INFO DRT-0199]   Number of violations = 1579.
   [INFO DRT-0267] cpu time = 01:53:35, elapsed time = 00:14:41, ...    (first pass)
   [INFO DRT-0199]   Number of violations = 412.
   [INFO DRT-0267] cpu time = 01:43:10, elapsed time = 00:13:18, ...    (second pass)
   [INFO DRT-0199]   Number of violations = 337.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:58:25, elapsed time = 00:31:12, ...    (detailed routing)
   [INFO ANT-0002] Found 0 net violations.

Pin access and the router's first two passes, each over the whole die,
take 36 of the 44 minutes. The changes of the round are a few hundred
nets, so a router restricted to the regions of those nets is where the
remaining time lies; it was not tried.

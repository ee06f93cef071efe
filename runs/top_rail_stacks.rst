Top level: rail stacks two cuts wide
====================================

Run 33 rebuilt the top from run 31's floorplan with the power grid of commit
5b9df6a and the back end of commit 1543e2f, at 6 threads on a shared
machine, against the partitions' final views of runs 15 and 26.

Cause
-----

Run 30's detailed route left 5,581 violations after its third pass, 2,158 of
them M3 shorts among the top's own cells. The top's rails reach its M7
straps through a via stack at every rail under every strap, 2.7 um apart,
and pdngen drew each stack at the strap's full width (seven cuts, 0.544 um).
The M3 and M4 pads of these stacks, one at every rail, closed about a
quarter of M3's tracks in the top's region. The router's stacks to its
0.12 um M5 straps are two cuts wide, and it routes clean.

Fix
---

``add_pdn_connect -max_columns 2`` on the M2 to M7 stacks. Each net keeps
its 3,153 (VDD) and 3,386 (VSS) stacks, now ``VIA23_1_2`` to ``via6_7_1_2``
instead of ``1_7``. M7 and the layers above are unchanged.

Results
-------

============================ ============ ============
detailed route               run 30       run 33
============================ ============ ============
after pass 0                 18,879       14,268
after pass 1                 6,116        3,436
after pass 2                 5,581        3,071
after pass 3                 stopped      213
after pass 5 (the last)                   4
M3 shorts after pass 1       2,268        429
============================ ============ ============

The route stage ended after its six passes with 4 violations (3 metal
spacing, 1 end-of-line keep-out), in 3 h 5 min. Run 25 ended its six
passes with 510. On the extracted wires, still on run 26's router views:

.. code-block:: text

   setup WNS -36.2 ps, TNS -1525.3 ps, worst slack -36.2 ps (slow)
   hold WNS -25.5 ps, TNS -215.1 ps, worst slack -25.5 ps (fast)

The worst setup paths are the release loop of ``u_control``
(``u_writeback.result_tag[5]_reg`` to ``release_wake[33]_reg``), which had
0.2 ps to spare at global route. The worst hold paths run from
``u_control.intake_desc`` registers into the quad queue's register file at
FF. Global route had ended with 0 overflow, setup 0.0 ps and clean hold.

Not run
-------

The ECO, finish, GDS and sign-off of run 33 were not run in this pass. The
top was balanced against run 26's router, whose views give a clock-tree
insertion of 297 ps; run 34's give 248 ps, so the ECO stage now delays a
partition's clock pin when its final views bring its registers earlier than
the top's own. Run 33 used the back end of 1543e2f, without the scan-flop
sizing in setup repair that the flow has since 5b9df6a.

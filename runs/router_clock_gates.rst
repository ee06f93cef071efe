Router clock gates: split by place, clocked one buffer later
==========================================================

Run 32 rebuilt the router's tree, global route and detailed route from the
placement of run 28 (same netlist, commit a24fa37), with the stage scripts
of commit 5b9df6a, at 8 threads.

Cause
-----

Run 28 routed clean but missed setup by 40.1 ps at SS. Its two worst
groups were clock-gate enables, and both gates were clocked far ahead of
their registers:

.. code-block:: text

   Startpoint: res_valid (input port clocked by clk)
   Endpoint: u_result_clock_gate.u_icg
                         342.2  342.2   clock network delay (propagated)
                         178.0 1121.0   clock network delay (propagated)
                                -40.1   slack (VIOLATED)

   Startpoint: u_queue.fill[1]_reg
   Endpoint: u_queue.g_word[1].u_clock_gate.u_icg
                         146.0 1089.0   clock network delay (propagated)
                                -34.1   slack (VIOLATED)

Each of the router's eight large gates drove 512 to 631 registers spread
over most of the block (the result gate 534 registers over 103 um, each
output word gate 566 over 175 um). The tree builder hangs a subtree under
each gate and balances the gates' clock pins against the other registers,
so a gate comes as early as its subtree is deep, and its enable loses that
much of the cycle. The third group (-34.9 ps) ran from the read-lane
select registers through the pack crossbar into the word registers, and
the output ports after it began at an SDFHx1 select register that drove 37
loads through one buffer.

Changes
-------

1. **Gates split by place.** Before the tree, every gate over 24 registers
   is split into gates of at most 24 nearby registers (halving the group
   across its longer side), each placed at its group's centre, with the
   first gate's clock, enable and test enable. The router's 90 such gates
   became 450. Sign-off's logic check takes cloned gates.
2. **Root buffer in front of the gate.** The tree builder puts a BUFx12f at
   the root of every gate's subtree. That buffer now moves in front of the
   gate, and the gate becomes an ICGx3 so that it can drive the next level.
   The registers are clocked as before, and the gate one buffer later.
3. **Scan flops sized in setup repair.** The platform's SDF* pattern had
   barred every scan flop from repair. SDFHx2 to SDFHx4 are free while setup
   is repaired.
4. **Setup margin.** Run 28's worst path read 18.5 ps worse once routed and
   extracted than after the global-route repair, so the router's setup
   repairs aim 15 ps above zero.

Each change was tried on the tree stage in turn:

The table gives setup after the stage's repair, and how far the result
gate's clock pin came ahead of the launch of ``res_valid`` (the registers'
mean), both at SS on the placement estimate:

=============================================== ========== ============= =========
tree stage                                      setup WNS  result gate   spread
=============================================== ========== ============= =========
run 28                                          -14.5 ps   -164 ps       79.1 ps
gates of at most 64                             -14.4 ps   -111 ps       64.5 ps
gates of at most 24                             -24.2 ps   -109 ps       36.8 ps
root buffer in front, gate left ICGx1           not run                  61.5 ps
root buffer in front, gate ICGx3                -4.4 ps    -90 ps        36.2 ps
and scan flops sized in repair                  0.0 ps     met, unlisted 36.2 ps
=============================================== ========== ============= =========

With the gate left at ICGx1 the gated registers came 25 ps later and the
spread grew, so the gate takes the root buffer's drive. The ``-balance_levels``
option of the tree builder, which the stage had passed since its first
version, is obsolete in this OpenROAD (CTS-0132) and was dropped; a run
without it built the same tree.

Results
-------

=================================== ============ ============
stage (SS)                          run 28       run 32
=================================== ============ ============
tree, after repair                  -14.5 ps     0.0 ps
global route, before repair         -62.5 ps     -48.1 ps
global route, after repair          -21.6 ps     -1.5 ps
overflow                            0            0
result gate clocked ahead of launch 164 ps       94 ps
hold buffers after global route     3,258        2,147
utilization after global route      58.5%        60.9%
=================================== ============ ============

The worst path at global route is now an output port (``regw_data[44]``,
-1.5 ps), and the result gate's enable has 3.5 ps to spare.

Routed
------

Run 32's detailed route reached 0 violations after its sixth pass (run 28
needed eight) in 72 minutes at 8 threads on a shared machine. Once routed
and extracted, setup read -37.1 ps at SS, hold was clean, and 22 pins were
over the 320 ps slew limit by up to 10.6 ps. The result gate's enable no
longer fails. The worst path is run 28's crossbar path again:

.. code-block:: text

   Startpoint: read_lane_source[1]_reg
   Endpoint: u_queue.g_word[1].stored[84]_reg
        7   16.0  208.9  140.0  418.6 ^ read_lane_source[1]_reg/QN (SDFHx1_ASAP7_75t_L)
        1   19.5  182.3  122.8  983.4 v _26018_/Y (AND3x1_ASAP7_75t_L)
                                -37.1   slack (VIOLATED)

The same path had 20.4 ps to spare on the global-route estimate. Its clocks
moved by less than 4 ps, and its data arrived 58 ps later, because every net
on it carried 10 to 23% more capacitance once routed. Over a sample of 282
signal nets, the extracted wire capacitance was 10% above the global-route
estimate (12% on nets over 5 fF, median 3%). Setup repair had also worked
only on the worst endpoint at each stage, so a path clear of it by 20 ps was
never touched.

Run 34 therefore repeats the tree and global route with the router's signal
wires estimated 12% more capacitive, and with setup repair on every failing
endpoint, now that the gate enables no longer fail in their thousands.

Run 34
------

========================================= ============ ============
stage (SS)                                run 32       run 34
========================================= ============ ============
tree, after repair                        0.0 ps       0.0 ps
global route, after repair                -1.5 ps      -20.3 ps
routed and extracted                      -37.1 ps     -16.3 ps
hold after routing (FF)                   +3.3 ps      +3.3 ps
detailed-route passes to 0 violations     6            5
pins over the 320 ps slew limit           22 (330.6)   up to 419.8
========================================= ============ ============

With the heavier estimate, the global-route figure now lies below the routed
one (-20.3 against -16.3 ps), so the routed wires no longer come as a
surprise. The worst path at global route was the result gate's enable again
(clocked 100 ps ahead of the launch), and once routed the crossbar into the
words. The slew misses grew, on pins whose nets setup repair had left as
they were.

The ECO stage repaired 14 cells and tore up 531 nets, 517 of them because
their global-route guides ran over a changed cell on M1 to M3. Its routing
stopped once on DRT-1231 at two nets, ran again with them torn up, and
ended its passes with 3,636 violations against none before, so the round
was dropped and the routed database kept, as the stage intends. The same
stage on run 28's database (42 cells, 1,451 nets torn up besides) went
from 14,365 violations after its first pass to 2,005 after its second, and
was stopped there. Without the extra nets, run 28's ECO had stayed at 1,423
violations from its fourth pass to its ninth. An ECO that routes only what
it changed is not yet found for the router.

Run 34's final database, GDS and views were built from the routed database,
and its whole sign-off was run (see the run table).

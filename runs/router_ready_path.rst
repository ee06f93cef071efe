Sample router, regw_ready after the clock tree
==============================================

Runs: ``make build/sru_router/base/final.gds`` from commits cc0fab3,
f4fb1ab, 198f522 and c680565, 8 threads, each stopped after its tree stage
or during global route once its tree-stage report showed the next cause.
Slack is at SS on placement parasitics with the built tree, hold at FF.

The router had placed with +51.4 ps, with ideal clocks. Once the tree was
built, its worst paths all started at ``regw_ready``, the shader's ready
input, which arrives with the partition's input budget of 613 ps:

.. code-block:: text

   Startpoint: regw_ready (input port clocked by clk)
   Endpoint: u_queue.g_entry[1].u_clock_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
                         293.7  293.7   clock network delay (propagated)
                         613.0  906.7 v input external delay
   ...
                         105.6 1048.6   clock network delay (propagated)
                        -176.6   slack (VIOLATED)

A clock gate sits at the root of its own subtree, so the tree builder
clocks it as much earlier than its registers as that subtree is deep, here
188 ps. Any enable that depends on a late input loses that time. The queue
decided per cycle whether the input word went into an entry or straight
into the output register, and that decision waited for ``regw_ready``.

Three RTL changes followed, one a run:

1. An input is written at the write pointer whether or not it stays in the
   queue (f4fb1ab). An entry that the pointer passes over is free, and the
   next input overwrites it, so the entries' gate enables no longer depend
   on ``regw_ready``.
2. The output register's gate opens whenever the queue or its input holds a
   word, and ``regw_ready`` selects between the next word and the held one
   at the registers' D inputs (198f522).
3. The stalled choice between the held word and the next one is made from
   registered state, so that ``regw_ready`` drives only the last select
   (c680565). Synthesis merged the two selects back into an OR of
   ``regw_ready`` with the loaded flag, so this change gained nothing.

=================== =========== ============ ============== =========== =============
commit              setup WNS   setup TNS    worst endpoint  hold        hold buffers
=================== =========== ============ ============== =========== =============
cc0fab3             -176.6 ps   -869.5 ps    entry gates     +9.7 ps     6,379
f4fb1ab             -113.5 ps   -133.3 ps    output gate     +8.2 ps     6,276
198f522             -35.8 ps    -7,662.9 ps  output D        +9.4 ps     6,601
c680565             -54.5 ps    -21,090.9 ps output D        +9.0 ps     6,309
=================== =========== ============ ============== =========== =============

All ten bench runs and the four-state check passed after each change. The
remaining path runs from the pin through an OR (60 to 66 ps) and a buffer
tree of three stages to about 600 D inputs, whose gated clock arrives 41 ps
before the flops' mean. It stays open: keeping the last select out of
synthesis's reach, or registering ``regw_ready`` in front of a two-word
skid register, are the candidates.

Global routing
--------------

With the slice's reservation of M2 and M3 (0.45 and 0.35) the router
overflowed, and it still did at the platform's uniform 0.25. Each time its
extra iterations failed, the global router gave up the double-spaced rule
of one gated subtree's root and started again:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_mask_copy.g_entry\[41\].entry_clk

That ran for over 40 minutes. With the non-default rules taken off the
router's clock nets before global routing (6402e6f), it reached 0 overflow
after 11 extra iterations, in 337 s, at 58.9% usage of the derated tracks.

The global route then ran to its end at b7044e9 (1,014 s) and left
-204.3 ps at SS, 98 overflowed edges after its incremental repair, and
7,639 hold buffers among 35,082 cells:

.. code-block:: text

   Startpoint: regw_quad[16]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: regw_data[16] (output port clocked by clk)
        3   34.4  446.6  215.9  563.4 ^ regw_quad[16]_reg/QN (SDFHx1_ASAP7_75t_L)
                                -204.3   slack (VIOLATED)

The output registers now also feed the held-word select, so the placer no
longer keeps them at their north pins, and a register drives 34 fF with a
446 ps transition that global-route repair left in place. Detailed routing
was not started in this pass.

Kept select and port registers
------------------------------

Run: ``make build/sru_router/base/final.gds`` at commit 766a13c, 8 threads.

Three changes went in together:

1. The output registers' hold select is a module of its own
   (``sru_router_hold_select``), which synthesis maps on its own and then
   flattens. Each bit is one AO22 driven by ``regw_ready`` and its
   complement, so the mapper can no longer merge ``regw_ready`` with the
   loaded flag. The netlist grew from 24,573 to 25,308 cells, and the
   slice's netlist is unchanged.
2. Before global placement, every port register (a flop whose D or Q is
   on a pin's net, or behind one buffer or inverter on it) is packed into
   the free sites nearest its pin and held there while the rest is placed.
   1,629 registers moved, the farthest 5.97 um from its pin.
   ``regw_ready`` and ``regw_valid`` moved to the middle of the north row.
3. The tree stage delays the subtree behind the output registers' clock
   gate until those 566 registers reach the level's mean arrival (278.8 to
   293.1 ps on placement parasitics).

The first try of change 2 alone, with ``regw_ready`` at the west end of the
row, built a chain of seven buffers along the 106 um row (-59.5 ps after
the tree).

================================ ============ ============ =========== =============
stage                            setup WNS    setup TNS    hold (FF)   hold buffers
================================ ============ ============ =========== =============
tree, before (c680565)           -54.5 ps     -21,090.9 ps +9.0 ps     6,309
tree, now                        -18.4 ps     -3,570.9 ps  +9.4 ps     6,268
global route, before (b7044e9)   -204.3 ps                 n/a         7,639
global route, now                -108.9 ps    -16,126.8 ps -23.2 ps    8,313
================================ ============ ============ =========== =============

Global routing reached 0 overflow after 17 extra iterations. The output
registers now stay at their pins (``regw_data`` paths are no longer among
the worst), and the worst paths at global route are of three other kinds:

.. code-block:: text

   Startpoint: read_data[129]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[0] (output port clocked by clk)
        2   33.6  441.9  191.2  548.3 ^ read_data[129]_reg/QN (SDFHx1_ASAP7_75t_L)
                               -108.9   slack (VIOLATED)
   Startpoint: res_valid (input port clocked by clk)
   Endpoint: u_result_clock_gate.u_icg
                         148.5 1091.5   clock network delay (propagated)
                                -82.4   slack (VIOLATED)
   Startpoint: regw_ready (input port clocked by clk)
   Endpoint: regw_quad[44]_reg (rising edge-triggered flip-flop clocked by clk)
                                -57.1   slack (VIOLATED)

The last flop of each chain, chosen by the tree stage's restitch, drives
its ``scan_out`` pin across the router with no buffer after the hold
repair, and the port keeps its 613 ps functional budget. The result
register's clock gate is clocked 180 ps before the flops' mean, as in the
first tree. ``regw_ready`` still reaches its 566 loads through a buffer
chain built by placement's design repair, and the gated registers came out
55 ps early again on global-route parasitics. Setup repair at this stage
works on the worst endpoint only (``repair_tns`` 0 for the router). Detailed
routing was started from this database so that the first pass completes,
and these paths are the next work.

Detailed routing started from this database at 8 threads. Its violations
fell from 38,184 after the first iteration to 184 after the sixteenth, in
about three hours, and the eighteenth iteration's wider search put them up
to 1,728 again:

========== ============ ==========
iteration  violations   time
========== ============ ==========
0          38,184       30 min
1          12,957       30 min
2          11,993       26 min
3          2,644        14 min
4 to 9     1,425 to 540 6 to 7 min each
10 to 16   516 to 184   6 to 10 min each
17         1,728
18         399
19         192
========== ============ ==========

The 184 left after the sixteenth iteration were mostly end-of-line
keep-outs and shorts on M2 to M5 (50 eolKeepOut and 14 shorts on M4). The
nineteenth and twentieth iterations brought the count back to 399 and 192.
The run was still in its last iteration (numbered 20, counting from 0)
when this pass ended, so it wrote no database, and the ECO, fill, GDS and
views of the router wait for the next pass.

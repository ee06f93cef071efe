Slice register files under the north edge
==========================================

Runs 37 to 40 of the bank slice: the register-file floorplan of the record
"Slice register files away from the die ends" taken into the flow, with the
router's clock-gate split, at commits 34158b1 and 943c395. Figures are from
each stage's summary (SS for setup, FF and SS for hold).

Floorplan
---------

The four register files stand against the north core edge as two pairs
(MY, a 5.4 um gap, R0), from ``pairs_from`` east of the west core edge.
``place_macro`` lifts a macro by up to one M4 track to put its pins on
track, so the floorplan asks for a place one track lower. Clock gates over
more than 24 registers are split by place, and each gate's subtree root is
moved in front of it (``clock_gate_split_sinks``), as in the router.

Run 37, from 15.0 um (the place of the trial record) at 7 threads, read
-4.7 ps after the tree, -15.3 ps after global route with no overflow, and
-9.0 ps routed and extracted (0 routing violations). Every failing path ran
from ``rst_n`` to clock-gate enables (``u_fast_clear``, ``u_tile``,
``u_return``, ``u_read``, ``u_write``). The worst, to
``u_fast_clear.g_row[13].u_gate.u_icg/ENA``: the reset pin on the east edge
at x 125.7 um, its input buffer, a NAND2 at x 70.2 um, and an AO21 at
x 66.4 um that drives 21.3 fF to the gate at x 14.3 um (125 ps of slew, so
59 ps of gate setup).

Reset budget
------------

The slice's reset comes from the top's reset synchronizer in the centre
column, which the slice's east pins face, at most about 100 um away. Its
budget outside the slice is now 400 ps (``constraints/sru_slice/func.sdc``),
which leaves the slice the rest of the period to spread it over its 126 um;
every other port keeps 613 ps, and the slice's sign-off configuration holds
each port to its own. The top's flat timing covers the whole reset path.

With the new budget the same floorplan placed differently (timing-driven
placement), and global routing overflowed: 90 (3 at most), all horizontal
at x 50 to 60 um, over the R0 copy of the east pair, where the logic east of
the pairs reaches their gap on M6 alone (the register file blocks M1 to M4).
Its repair ran on after 11 minutes, and the run was stopped. Trials from the
same netlist and scripts, to global route at 3 or 4 threads:

================================= ======== ============ ==================
pairs from, gap                   overflow setup, tree  setup, global route
================================= ======== ============ ==================
15.0 um, 5.4 um (run 38)          90       +3.2 ps      stopped
15.0 um, 8.1 um                   3        +0.1 ps      -2.5 ps
12.5 um, 5.4 um                   0        -0.2 ps      +0.3 ps
10.0 um, 5.4 um                   0        +9.5 ps      +2.8 ps
5.0 um, 5.4 um                    0        +15.4 ps     +4.5 ps
================================= ======== ============ ==================

From 10.0 um the pairs span x 11.08 to 55.32 um in the slice and lie over a
bump column of each supply of the top in both the R0 and the MY copy. The
trial record read 1.53% of spread drop with the pairs from 10.0 um (its
x 11.08 row). The flow takes 10.0 um. The floorplan setting of a channel
without rows under the pairs had no effect (rows are cut by each macro's
own 1.08 um keep-out, not by tapcell's), so it was dropped; the floorplan
written without it is identical.

Run 40
------

Run 40 at 7 threads repeated the trial's figures at global route exactly
(+2.8 ps, 0 overflow, so placement and global routing do not depend on the
thread count). Detailed routing converged from 3,907 violations through
461, 397, 7, 5, 4 and 4 to none, in 2,051 s. The ECO found nothing to
repair. The final database:

.. code-block:: text

   setup WNS 0.0 ps, TNS 0.0 ps, worst slack 11.0 ps (slow)
   hold WNS 0.0 ps, TNS 0.0 ps, worst slack 7.0 ps (fast); hold WNS 0.0 ps (slow)
   clock insertion at the flops 238.1 ps mean, 225.8 to 259.3 ps (slow, late), spread 33.5 ps over 2544 flops
   clock slew at the flops at most 25.9 ps, at u_write.quad_valid_reg/CLK (slow)
   cells 10374, SLVT 23 (0.2%), hold buffers 1425
   utilization 56.9% (cells 1768.9 um2, macros 1123.6 um2)

Sign-off of run 40 (``signoff run signoff/sru_slice.toml -D variant=base
-j 4 --record``): SIGNOFF PASS, 27 checks passed. A run before it without
``--record`` passed every check but the record of run 15's figures (cell
area 1,768.9 against 1,711.3 um2, power 42.23 against 40.76 mW, wire length
98,976 against 92,653 um). Its lines:

.. code-block:: text

   setup/func/SS: 0.011092 ns (at least 0), tile_st_ready to tile_done_reg/D
   hold/func/SS: 0.016039 ns (at least 0), rb_pop to u_return.pop_reg/D
   port_skew/func/SS/clk: 0.012177 ns (at most 0.04715); 0 of 870 port registers over
   slew/func/TT: 21.676 ps (at most 60), u_write.quad_valid_reg/CLK; 0 of 2544 pins over
   drop/VDD: 0.70186 % (at most 1); drop/VSS: 0.69514 % (at most 1)
   SIGNOFF PASS sru_slice-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

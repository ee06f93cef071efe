Top ECO: register-file clock feed, stronger leaf and drivers
============================================================

Runs 82 to 84: the base revision's three levels built again by ``make``
from an empty build folder on a new machine, with three edits added to
the first round of the top's ECO (commit 75a2402; the edits are in
``flow/backend/eco_edits.tcl`` and run only at the top). The top's
detailed routing, ECO and finish ran at 13 threads instead of 8 and 11,
as ``flow/threads.mk`` now pins them.

Cause and change
----------------

Run 80's base top failed sign-off's slew limit at two pins and the
project's skew check, each for a reason that the top's ECO could mend
without touching the stages before it:

- The clock stage gives the queue's register file a clock buffer of its
  own beside its pins and chooses the buffer's feed by the arrival that
  the feed gives. It chose ``clk_u_slice2_delay_2``, the last net of
  ``u_slice2``'s delay chain, 210 um away, so that the buffer's input read
  0.42 ns of slew at SS. ``rehang_far_macro_clocks`` now moves such a
  buffer (feed more than 30 um away) onto the ungated tree net within
  reach that keeps the register file's clock arrival closest to what it
  is, each candidate timed in turn.
- The ECO split the two far flops of a leaf clock net over 60 ps of slew
  off onto a BUFx8 of their own, and that buffer made them the top's two
  latest flops, 118.0 ps after the earliest against the skew bar of
  94 ps. ``upsize_slow_clock_leaves`` first makes such a leaf's own buffer
  stronger, up to a BUFx24, and the split takes only what is still over.
- ``wire243``, a BUFx16f, sat 94 um from its BUFx3 driver and read
  0.332 ns at SS against 0.32. The ECO's ``repair_design`` stops at
  RSZ-0074 on the top before it repairs any slew (Known weaknesses in the
  README). ``upsize_slow_drivers`` swaps the buffer or inverter driving
  any pin over 260 ps at SS for a stronger one of its family, up to three
  times; a pin driven by another kind of cell is left and reported.

The edits were tried first on a routed slice in a scratch session, with
limits set low so that each one acted: four register-file buffers were
moved or reported with no net in reach, three leaf buffers went from
BUFx12f to BUFx16f or BUFx24 (worst flop clock slew 21.8 ps against a
20 ps trial limit), and 192 of 394 drivers over a 130 ps trial limit were
made stronger. That session wrote nothing back.

Runs
----

The slice and the router ran side by side at the thread counts of
``flow/threads.mk``, then the top. The second revision was not built (see
Not done).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stages
     - figures
     - against
   * - 82
     - sru_slice base
     - synthesis to GDS, whole sign-off with ``--record``
     - SIGNOFF PASS, 27 checks passed, record not applicable (the 18
       figures written to ``runs/signoff.csv`` equal run 76's); setup
       +11.092 ps, hold +7.067 ps, 10,374 cells, wire 98,976 um, 42.23 mW
     - same as run 76
   * - 83
     - sru_router base
     - synthesis to GDS beside the slice, whole sign-off with ``--record``
     - SIGNOFF PASS, 26 checks passed, record not applicable (figures
       equal to run 77's); setup +0.04 ps, hold +5.07 ps; ECO round 1
       +0.1 ps with 12 scan-enable slew misses, round 2 one cell; 29,133
       cells, wire 388,755 um, 24.78 mW
     - same as run 77
   * - 84
     - sru base
     - synthesis to GDS, whole sign-off with ``--record``, own checks
     - SIGNOFF OPEN, 28 checks passed, open: ir; ECO setup +0.9 ps,
       hold +5.0 ps, 0 routing violations, 20,883 cells, SLVT 3.6%;
       sign-off setup +0.930 ps, hold +4.983 ps, wire 347,328 um,
       210.06 mW; flat timing fails, clock skew 93.5 ps passes
     - run 80

The base top
------------

The top's netlist, floorplan, placement, tree and global route are those
of run 80, and gave its figures again stage by stage. Detailed routing at
13 threads (3,043 s, against 4,474 s at 8 threads in run 80) left the same
8 violations and the same setup miss of 21.0 ps (TNS -405.5 ps).

=========================== ============ ============ ========== ============
stage                       setup at SS  hold at FF   SLVT       cells
=========================== ============ ============ ========== ============
detailed placement          +1.9 ps
tree (4_cts)                +26.2 ps     +10.0 ps     2.4%       20,343
global route                +11.4 ps     +10.1 ps     3.2%       20,883
detailed route              -21.0 ps     +5.0 ps      3.2%       20,883
ECO Vt round (78 swaps)     +10.1 ps     +5.0 ps      3.6%       20,883
ECO round 1 (kept)          +0.9 ps      +5.0 ps      3.6%       20,883
=========================== ============ ============ ========== ============

The first round's new edits did this, as the ECO's log gives it:

- ``clkbuf_regfile_0`` moved from ``clk_u_slice2_delay_2`` (210 um away)
  to ``clknet_3_0__leaf_clk_regs`` (1 um) of 16 nets tried: the register
  file's clock at SS 548.9 ps before, 549.7 ps on the new feed.
- The leaf net of ``u_control.u_quad_table.g_entry[23].entry_clk`` got a
  BUFx16f for its BUFx12f, which took its worst flop clock slew to
  58.2 ps, under the 60 ps at which flops are split off, so no flop was
  split and no buffer was added.
- Of 18 drivers of pins over 260 ps, 4 buffers were made stronger
  (``place3693`` BUFx6f to BUFx24, 268.4 ps left on 11 pins; ``wire2227``
  BUFx12 to BUFx24; ``wire299`` BUFx12f to BUFx24; ``place3841``, the
  BUFx3 that drove ``wire243``, to BUFx24, 252.7 ps). The other 14 are
  ``SDFHx1`` flops of the quad table with 263 to 303 ps at their loads,
  reported and left, under sign-off's 320 ps.
- ``repair_design`` stopped at RSZ-0074 as in every earlier ECO of the
  top.

The round changed 5 cells, routed 504 nets with 0 violations (3,203 s at
13 threads), made no hold miss and left no slew or capacitance violation,
and was kept. Its setup fell from +10.1 to +0.9 ps once the 504 nets were
routed again; the worst path, ``u_control.u_writeback.result_tag[3]_reg``
to ``u_control.release_wake[34]_reg`` through 22 cells, launches from a
BUFx8 leaf of the register tree with 12 loads. Which change of the round
cost the 9 ps was not analysed. The finished top has 20,883 cells, SLVT
3.6%, and its flops' clock slew is at most 60.0 ps at SS
(``u_control.u_quad_table.g_entry[27].mask[9]_reg``).

Sign-off and own checks of the base top
---------------------------------------

``signoff run signoff/sru.toml -D variant=base -j 8 --record`` on run 84's
final database, after the partitions' own runs (82 and 83), first failed
on one item alone::

  fail pending/*: nothing fails under the pending row sru:electrical: remove the row

The slew limit now holds at every pin, so the row was removed from
``signoff/pending`` and the whole run was made again (each run about 15
minutes; each wrote the top's figures to ``runs/signoff.csv``)::

  SIGNOFF OPEN sru-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup +0.930 ps and hold +4.983 ps, wire 347,328 um and 210.06 mW.
The IR check, tried again, puts each partition's current on the same
single nodes as before and reads ``fail drop/VDD: 3.7261 %`` at
``u_slice2`` and ``fail drop/VSS: 2.9909 %`` at ``u_slice1``, both open
under the tool row.

The own checks on run 84 and the partitions' final databases:

=========================== ==================================================
check                       result
=========================== ==================================================
check-flat-timing           FAIL: func/slow setup -28.8 ps (TNS -146.8 ps, 19
                            endpoints), hold met; func/fast hold met;
                            shift/fast hold -10.7 ps (TNS -852.9 ps, 315
                            endpoints); shift/slow setup met, hold -6.2 ps
                            (TNS -60.5 ps, 32 endpoints); 0 unconstrained
                            endpoints, 91,529 cells
check-clock-skew            PASS: top flops 93.5 ps (94 ps allowed); slice
                            33.5 ps, router 62.8 ps, partition offset
                            +27.4 ps at most (``u_slice3``)
check-utilization           PASS: slice 50.0%, router 49.3% at the floorplan
check-vt                    PASS: SLVT 3.6% of 20,883 cells at the top, 0.2%
                            in the slice, 0.5% in the router
check-four-state-gates      PASS: 240 checks on the final netlists, 35 s
check-scan-shift            PASS at every level: top 9 chains, slice 8,
                            router 20
check-ir-spread             PASS: 1.532% on VDD in ``u_slice2`` (2.0%
                            allowed)
=========================== ==================================================

The flat setup misses run from ``scan_in`` ports into the scan inputs of
``u_slice3`` and ``u_router`` (worst ``scan_in[27]`` into
``u_slice3/rb_data[97]_reg/SI``): the port's 330 ps input delay is
counted from ``u_router/u_context_fifo.g_entry[6].stored[9]_reg``,
clocked at 529.1 ps, while the slice register's clock arrives at
468.0 ps. The hold misses in shift run from ``res_data`` inputs into
``u_router``'s ``res_data_q`` registers: at FF the input delay is counted
from ``u_slice2/store_pos[0]_reg`` at 264.5 ps while the router register's
clock arrives at 327.4 ps; at SS from ``u_slice2/u_read.quad_pos[3]_reg``
at 437.6 ps against 543.6 ps. The constraints count each port's delay from
the register whose clock arrival is nearest the mean of the flops timed
(``at_mean_arrival``); with the partitions expanded, that register is a
partition's, far from the capturing register's own arrival. No fix was
tried on this layout; the misses stand in ``signoff/pending``.

Against run 80, both slew misses and the skew miss are gone; the top's
sign-off setup slack is 5.6 ps lower (not traced to one edit), flat setup
in func is 6.3 ps better, and flat hold in shift is 0.8 ps worse at FF and
5.1 ps worse at SS.

Not done
--------

The second revision was not built again: its router alone takes about
2.5 hours and its top about 4 hours after it, more than the time left
beside the base's runs. Its verdicts stay those of runs 78, 79 and 81
(the top of the current logic not judged), and its flat timing on the
current logic is not measured. The three new edits run in the second
revision's top as well, since it uses the same ECO script. No script of an
earlier ECO was set aside: the top's ECO runs generic edits on whatever
the routed database needs.

Release bars on the base revision
=================================

``signoff run ... --release`` applies the release bars, under which no item
may stay open. It was run on the final databases of runs 40 (slice), 39
(router) and 45 (top), each from a checkout of commit b785b9e with its own
``--out`` folder.

.. list-table::
   :header-rows: 1

   * - level
     - last line
     - run time
   * - sru_slice
     - ``SIGNOFF PASS sru_slice-base: 28 passed``
     - about 17 min, 4 cores
   * - sru_router
     - ``SIGNOFF PASS sru_router-base: 27 passed``
     - about 18 min, 6 cores
   * - sru
     - ``SIGNOFF FAIL sru-base (not signed off): 29 passed; failed: ir``
     - about 16 min, 6 cores

Both partitions pass the release bars with the figures recorded in
``runs/signoff.csv`` (slice: setup +11.1 ps, hold +7.1 ps; router: setup
+0.04 ps, hold +5.1 ps).

The top fails the release bars on its IR check alone, the item that stays
open on its ``tool:`` row (3.7261% on VDD and 2.9914% on VSS, with each
partition's current on one node at its centre; ``make check-ir-spread``
reads 1.53%). Every other check of the top passes, with setup +6.3 ps and
hold +2.2 ps. Release 1.0 is therefore not made.

Second revision
---------------

The release bars were applied in the same way to the second revision's
final databases of runs 50 (slice), 62 (router) and 64 (top), each from a
checkout of commit e617dbf with its own ``--out`` folder, three runs side
by side at 4 cores each.

.. list-table::
   :header-rows: 1

   * - level
     - last line
     - run time
   * - sru_slice
     - ``SIGNOFF PASS sru_slice-short: 29 passed``
     - about 24 min, 4 cores
   * - sru_router
     - ``SIGNOFF FAIL sru_router-short (not signed off): 25 passed; failed: slack, clocks, electrical``
     - about 33 min, 4 cores
   * - sru
     - ``SIGNOFF FAIL sru-short (not signed off): 29 passed; failed: ir, levels``
     - about 38 min, 4 cores

The slice passes with the figures of its whole sign-off run (setup +10.5
ps, hold +8.0 ps). The router fails on run 62's misses: setup -21.0 ps at
18 ``rb_data`` inputs and -0.8 ps at ``regw_data[410]``, the scan enable's
slew at ``u_queue.g_entry[1]``'s clock gates (16 pins over 320 ps at SS and
TT, 23 at FF, worst 427 ps) and 7 clock pins at 69.4 ps against 60 at TT.
The top fails on its IR check, read as in the base, and on the router's
level; every other check passes.

Release 1.0 (run 75)
--------------------

The release bars were run again on the final databases rebuilt from an
empty build folder (runs 67 to 74), each level with its own ``--out``
folder under ``build/release/``, side by side with the other runs of the
session: the base slice and router, and the second revision's slice and
router at 2 cores and low priority from a checkout of commit b97d1ec; the
base top at 4 cores beside ``make signoff``'s own run of the top, once the
partitions' runs that it reads had ended, at commit e09693b; the second
revision's top in the same way beside ``make signoff VARIANT=short``. Those
commits differ from the release's only in documents and in the order of
``make signoff``'s steps.

.. list-table::
   :header-rows: 1

   * - level
     - last line
     - run time
   * - sru_slice base
     - ``SIGNOFF PASS sru_slice-base: 28 passed``
     - 3,419 s, 2 cores
   * - sru_router base
     - ``SIGNOFF PASS sru_router-base: 27 passed``
     - 4,555 s, 2 cores
   * - sru base
     - ``SIGNOFF FAIL sru-base (not signed off): 29 passed; failed: ir``
     - 2,423 s, 4 cores
   * - sru_slice short
     - ``SIGNOFF PASS sru_slice-short: 29 passed``
     - 2,076 s, 2 cores
   * - sru_router short
     - ``SIGNOFF FAIL sru_router-short (not signed off): 25 passed; failed: slack, clocks, electrical``
     - 3,269 s, 2 cores
   * - sru short
     - ``SIGNOFF FAIL sru-short (not signed off): 29 passed; failed: ir, levels``
     - 2,165 s, 4 cores

Every verdict is the one of the earlier release-bar runs above, with the
same figures: the base top fails on its IR check alone (``fail drop/VDD:
3.7261 %``, ``fail drop/VSS: 2.9914 %``, each partition's current on one
node, the ``tool:`` row), with setup +6.286 ps, hold +2.233 ps and 210.06
mW; the second revision's router fails on run 62's misses. Release 1.0 is
made from these databases, with the block not signed off.

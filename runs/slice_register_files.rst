Slice register files away from the die ends
===========================================

Run: the spread IR check of ``make check-ir-spread`` on the placed top of
run 33, with copies of the slice's final database in which only the four register files
were moved, then the slice rebuilt by ``make`` at 3 threads in a trial folder from the
floorplan of this change, with the stage scripts of commit ffc643c. The partitions' power is sign-off's, and the top's
own cells take the power of the routed top's report, as in the record "Top
power grid: the register files at the die ends".

Cause
-----

The spread check read 2.78% on VDD (``u_slice2``) and 2.58% on VSS
(``u_slice1``) on the placed top of run 33, against a limit of 2.0%. The
slice's four register files draw 35.4 of its 40.76 mW, and they stood at the
slice's west core edge. The east slices are mirrored, so each die end holds
the register files of two slices, and each end lacks a bump column of one
net for 35.6 um. The current of those register files crossed M8 sideways to
the next column.

Candidates
----------

Each candidate moved the register files inside a copy of the slice's final
database, as two pairs (MY, 5.4 um gap, R0) abutting each other, without
legalizing the cells around them. Every pin of the slice stays where it is.
The place is the west edge of the first register file in the slice's own
coordinates. Worst drop in percent of 0.7 V, over the slices and over the
whole die (the top's own cells read 1.12% on VDD and 0.91% on VSS in every
candidate):

================================== ============ ============ ==========
place                              VDD, slices  VSS, slices  whole die
================================== ============ ============ ==========
x 1.08, south edge (as built)      2.78         2.58         2.78
x 11.08, north edge                1.53         1.30         1.53
x 16.08, north edge                1.22         1.06         1.22
x 30.0, north edge                 1.04         0.85         1.12
x 40.87, north edge (centred)      1.27         1.09         1.27
x 80.61, north edge (east end)     1.20         1.04         1.20
================================== ============ ============ ==========

A sweep on the placed top of run 31, whose grid differs only in its rail via
stacks, put the register files against the south edge at x 20 to 80.6 um
and read between 0.90% and 1.15% on the slices, on the worse net. The south edge was not
kept, because the tile pins enter there from x 46 um. The east end was not
kept either, because the router and top-logic pins take the east edge from
y 8.0 to 41.9 um.

Floorplan
---------

In the trial, the pairs stand against the north core edge from ``pairs_from`` (15.0
um) east of the west core edge, so they span x 16.08 to 60.32 um. In both
the R0 and the MY copy they then lie over a bump column of each supply of
the top. ``place_macro`` lifts a macro by up to one M4 track to put its pins
on track, so the floorplan asks for a place one track lower.

With the pairs against the north edge, their gaps are closed at the top,
and the logic east of them reaches the register-file pins from below or
over the macros on M6. The first try, with the pairs at 30 um and nothing
else changed, left 9 overflows in global routing, all but a few over the
R0 macro of the east pair. With that overflow the last slew repair of the
global-route stage rerouted after every buffer and had not finished after
45 minutes, so the run was stopped. The trial's floorplan takes the rows out of
a channel under the pairs (``pair_channel``, 1.62 um), so that it holds no
cells:

=============================== ======== ==================== ========================
floorplan                       overflow setup after the tree setup after global route
=============================== ======== ==================== ========================
pairs at 30 um, no channel      9        -13.4 ps             not reached
pairs at 30 um, 3.24 um channel 0        -59.3 ps             -76.4 ps
pairs at 15 um, no channel      7        -14.0 ps             not reached
pairs at 15 um, 1.62 um channel 0        -21.2 ps             -27.4 ps
=============================== ======== ==================== ========================

The failing paths run from ``rst_n`` to the enables of the clock gates
(``u_fast_clear``, ``u_return``, ``u_write``), which are clocked about
150 ps ahead of the flops' mean. The slice of the last sign-off had -5.7 ps
at the same stage. The floorplan check passes all 20 of its items on the
placed slice (51.5%, pairs 5.40 um apart).

Results
-------

The spread check on the placed top of run 33, with the slice after global
route and the power of the last sign-off matched by instance name (9,999
instances, 28.63 of 28.76 mW before the register files' fixed 3 mW each):

============== ========== ========= ========== =========
group          VDD before VDD after VSS before VSS after
============== ========== ========= ========== =========
``u_slice0``   0.75       1.23      2.49       0.89
``u_slice1``   0.71       0.97      2.59       0.90
``u_slice2``   2.78       1.07      0.78       0.97
``u_slice3``   2.75       0.84      0.80       1.06
top's cells    1.89       1.12      1.66       0.91
============== ========== ========= ========== =========

The detailed route of this floorplan converged in six passes and 92
minutes, from 3,769 violations after its first pass through 585, 348, 30
and 5 to none. The ECO stage found no hold miss and no slew or capacitance
violation, and changed nothing. On the extracted wires:

.. code-block:: text

   setup WNS -16.5 ps, TNS -58.7 ps, worst slack -16.5 ps (slow)
   hold WNS 0.0 ps, TNS 0.0 ps, worst slack 5.9 ps (fast); hold WNS 0.0 ps (slow)
   clock insertion at the flops 270.5 ps mean, 257.2 to 306.9 ps (slow, late), spread 49.8 ps over 2544 flops

The slice of the last sign-off had +2.2 ps of setup at SS in sign-off, so
this floorplan misses setup by about 16 ps, on the paths from ``rst_n``
to the clock-gate enables of ``u_return`` and ``u_fast_clear``.

Not checked
-----------

The figures after global route are an estimate, because the slice's own
power report of this floorplan was not made. The finish stage, the GDS and
the views were built, but the slice's sign-off was not run on them, so the
slice is not signed off on this floorplan, and the setup miss above would
fail it. The second revision's slice was not floorplanned, though the pairs keep their
place from the west core edge and its narrowing is taken at the east end.
The top was not placed again on the new slice views.

Decision
--------

The floorplan change is not in the flow, because it fails the slice's setup,
and the flow's slice keeps its register files at the west core edge and its
sign-off of run 15. The failing paths have the router's fault of run 28: clock
gates clocked far ahead of their registers. The router's fix (gates split by
place, each subtree's root buffer moved in front of the gate, scan flops sized
in setup repair; record: Router clock gates) was not yet tried on this slice,
and is the next trial.

Design review
=============

The plan was reviewed before design work by reviewers who were given only the
requirements and the plan. Each finding below came with a failing case, and
the plan was corrected before the RTL was written. A second review of the plan
added the cases S1 and S2, and the change of the router's output stage after
layout added S3. The last column names the test or run that covers each case.
A run that has not been made yet is marked as planned.

Severity is high where the case loses or corrupts data or hangs the block,
medium where it breaks a rule at a limit or in an error case, and low where
only a figure in the plan was wrong.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every partition port registered, a result's write reaches the
       register file at W5 while a quad waiting on it issues at W2 and reads
       at W4, so it reads the color from before its predecessor's write.
     - high
     - The router keeps a copy of each tag's issued mask and takes
       ``res_tag`` at its input, so the unpack selects are ready at W1 and the
       write stays at W4. The top takes ``res_tag`` from the pins. The release
       is taken exactly three edges before the write, so an added write stage
       delays the release with it (see Pipeline and partition interfaces).
     - Pipeline model (``model/pipeline.m``) over every read and write offset;
       bench run ``test=ordering`` (same-pixel chains at the minimum round
       trip).
   * - R2
     - ``regw_ready`` falls at edge N and the stall reaches the slices two
       edges late through registered ports, so two or three quads already
       sent from the return buffers have nowhere to land. Waiting for a
       registered ready instead gives two quads in three cycles.
     - high
     - The router holds an elastic queue of three quads ahead of a two-word
       output buffer at its ``regw`` pins, five slots in all, and the slices
       pop their return buffers only against the router's credits.
     - Bench run ``test=stalls`` (stalls of every length from 1 to 20 cycles
       at full rate, every quad checked); ``test=regw_stalls`` (see S3);
       ``FIGURE quads_per_kcycle`` of the workload run.
   * - R3
     - After a tile clear, A writes samples 0 and 1 of pixel p (a fill write:
       clear color into samples 2 and 3, bit cleared) at W4 while the free
       quad B, covering samples 2 and 3 of p, reads p at W4. B gets the
       previous tile's color.
     - high
     - The bypass compares every read with the write latched on the same
       edge for that pixel and merges per sample, fill samples included. The
       fast-clear bit is sampled with the read address, forwarded samples
       override it, and the write stage sees the bit as updated by the write
       one cycle ahead.
     - Bench run ``test=ordering`` (clear, then two disjoint quads on one
       pixel at every relative offset); pipeline model with fast-clear state.
   * - R4
     - The release of A (mask 0xFFFF) wakes B1 to B4 while free quads arrive
       every cycle. Round-robin serves the woken entries first, so every free
       quad reaches ``regw`` at edge 12 or later.
     - high
     - A quad that is free at allocation issues at the next edge, ahead of
       waiting entries. Woken entries take the slots that no free quad claims.
     - Wake-up bursts in the workload run, measured by
       ``FIGURE free_quad_latency`` (at most 11); release-to-reissue with idle
       intake in ``test=ordering``.
   * - R5
     - A store of tile k is followed by a load of tile k+1. ``tile0_st_ready``
       drops for 20 cycles while load words keep arriving, and the load
       overwrites pixels before they are stored. A clear after a store does
       the same.
     - medium
     - A tile command also waits until the previous tile command has
       finished: a store when its last word is accepted on every port, a load
       when its last word is written.
     - Bench run ``test=tile`` (store then load, store then clear, with store
       back-pressure on one port).
   * - R6
     - ``rst_n`` is asserted for 20 cycles while ``regw_ready`` is low. The
       gated ``regw`` stage and every idle table entry get no clock edge, so
       ``regw_valid`` stays high through reset and an issued entry never
       releases.
     - high
     - The clock-gate wrapper opens the gate while its domain's synchronized
       reset is asserted. The ``regw`` stage is now an output buffer whose
       flags, select registers and valid register are not gated, and whose
       two gated words are not reset.
     - Bench run ``test=reset_core`` (core reset in mid-traffic with the
       shader stalled, then an access in the first cycle after reset);
       ``test=regw_reset`` (reset in mid-stall); gate-level simulation of the
       same runs on the final netlists of the slice and the router in their
       sign-off runs (runs 40 and 39, gatesim 24 of 24 items each).
   * - R7
     - A result with ``res_mask`` 0x00FF for a quad issued with 0x000F
       overwrites another quad's samples 4 to 7. A result tagged with a
       waiting entry releases it. Tags 48 to 63 index past the table.
     - medium
     - The write is enabled by ``res_mask`` AND the issued mask. A result
       whose tag is not an issued entry writes nothing, releases nothing and
       sets ``BAD_TAG``. The shader drops its outstanding quads with
       ``rst_n``.
     - Bench run ``test=errors`` (bad tags of every kind and oversized masks,
       with the error flags and the tile contents checked).
   * - R8
     - ``rst_n`` is held low while software reads a core status register, so
       ``apb_pready`` stays low for the whole reset. Counters kept in the
       ``apb_pclk`` domain miss one-cycle core events.
     - medium
     - The core reset has a synchronizer in the ``apb_pclk`` domain, and core
       accesses then end at once with ``apb_pslverr``. Counters and sticky
       flags live in the ``clk`` domain and are read as held status.
     - Bench run ``test=reset_core`` (APB access during and after a core
       reset); counter totals against the bench's own counts in the workload
       run.
   * - R9
     - The router's outline reaches the north edge, so its abstract blocks M1
       to M6 where the block's M5 pins stand, and its M5 straps leave about
       940 pin places for 1,104 pins.
     - high
     - A channel of about 3 um above the router carries the pin stubs, and
       the router keeps its straps out of the north pin strip.
     - Floorplan check in CI (pin sides and spans); global route of the top
       with no overflow (runs 30 and 33).
   * - R10
     - Four register files in one row with their pin edges facing the
       datapath leave only the nearest macro's pins facing it, and no sites
       for the hold buffers of the inputs.
     - medium
     - Two mirrored pairs (R0 and MY) with their pin edges facing a shared
       gap of at least 3 um. The register files' clock pins hang on the
       register tree with an advance of about 60 ps, so launch flops meet the
       50 ps input hold without buffers.
     - Slice floorplan picture and placement in CI. On the routed slice
       (run 15) the register files are clocked 57 to 85 ps ahead of the
       flops, their inputs meet hold at FF with at least 31.3 ps to spare,
       and the slice has 1,517 hold buffers, most of them on scan and
       flop-to-flop paths (run record: Bank slice, first pass to GDS and
       sign-off).
   * - R11
     - One feed point a bump at a 50 um pitch drops about 2.7% at the block's
       power density, above the top's share of 2.0%.
     - medium
     - ``power.sources`` gives points along the M9 straps under each bump
       pad, at the bump pitch.
     - ``ir`` at the top in the sign-off checks of run 25 (5.39%, open), and
       ``make check-ir-spread`` with each partition's current spread over its
       pin straps (run record: Top power grid).
   * - R12
     - The locked cell counts are twice the estimates, so a slice of three
       times its estimate would pass the size check and fill its outline well
       past 50%.
     - medium
     - Not changed: the locked figure is a ceiling, because synthesis
       settings alone move the count by half. The estimates are held by the
       first synthesis count and the utilization check.
     - First-synthesis cell counts in the run records; utilization in the CI
       floorplan check.
   * - R13
     - The second revision's strip was given as 30 to 40 um. With slices
       narrowing by about 14 um each and the router keeping its width, it is
       about 28 um.
     - low
     - Corrected in the plan.
     - ``make check-kept-pins`` between the two revisions' placements (run
       record: Second revision, floorplan and placement trial), and the
       strip's width of 22.656 um in the integration notes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A waiting quad becomes ready while free quads arrive every cycle on
       other positions. Free quads win every issue slot, the table never
       fills, so the waiting quad is not issued until the stream pauses. Free
       quads that missed their slot for lack of a credit are stuck the same
       way.
     - high
     - When a ready entry has been passed over by a newly accepted free quad
       for 8 cycles in a row, ``quad_ready`` is held low for one cycle, which
       opens an issue slot two edges later. Accepted free quads keep their
       bound.
     - Bench run ``test=ordering`` (starvation case with an endless stream of
       free quads).
   * - S2
     - The APB side's copy of the core reset was asserted asynchronously and
       fed APB logic that is not itself in reset. A core reset falling inside
       the setup window of an ``apb_pclk`` edge can leave the access state
       machine and the response register split, so an access completes twice
       or hangs. RTL simulation has no such window.
     - medium
     - The copy passes through two more synchronizer flops before any APB
       logic uses it, so its assertion is synchronous too. The held status
       word is kept out of the core reset, so it is stable while it is read.
     - Crossing structure in sign-off (``crossings`` passed in the router's
       whole run of run 23 and in the top's checks of run 25); bench run
       ``test=reset_core`` (access waiting when the core reset arrives).

Router output stage
-------------------

The router's ``regw`` stage was changed after its routed layout of run 26 and
reviewed again against the specification and the interface and pipeline
descriptions.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S3
     - ``regw_ready`` selected between the next and the held word ahead of
       every bit of the ``regw`` output register. In the routed router it
       reached about 600 selects through four wire buffers, an inverter and
       a two-stage tree, and setup failed by 98.4 ps at SS on 564 endpoints,
       all from ``regw_ready``.
     - medium
     - An elastic queue of three quads ahead of a two-word output buffer at
       the ``regw`` pins, which a 2:1 multiplexer drives from the words with
       a registered select held in 16 copies of about 35 pins each. The
       fill is decided from the registered flags, the queue state and the
       input's valid, so ``regw_ready`` reaches only the select registers,
       the two full flags, the valid register and the pop control's two
       registers. The five credit slots, the latency of 9 edges and one
       transfer a cycle under any stall pattern are kept. The stage is reset
       from the router's registered reset, and ``regw_valid`` and ``rb_pop``
       stay gated by the pin, which needs at least two edges low.
     - Bench run ``test=regw_stalls`` (stalls of 1 to 20 cycles at eight
       phases, ready toggling, stalls as the buffer fills and empties, and
       after supply gaps that empty it); ``test=regw_reset`` (reset in
       mid-stall with the shortest pulse and with 20 cycles, with ready high
       and with ready low, then the first transfer after reset, 9 edges
       after acceptance, and a free quad behind a one-cycle stall, at edge
       10 in a stream); assertions in every run on the flags, the valid
       register, the select copies and the queue's fill; the router's
       sign-off timing of run 39, in which every path from ``regw_ready`` and
       to the ``regw`` outputs meets setup and hold at every corner (worst
       setup +0.04 ps at SS, from ``res_valid``).

Interface
=========

Murcia-SRU accepts 16-sample quads from the raster, holds each quad until
every earlier quad that covers one of its samples has written back, reads the
tile colors of its covered samples into the shader's registers and writes the
shader's results back under the sample mask. The tile is 32x32 pixels with 4
samples a pixel and a 32-bit color a sample. This page gives everything that
is seen at the ports and registers.

Every valid/ready link transfers when both signals are high at a rising edge
of ``clk``. A source must hold its data stable while valid is high and ready is
low, and must not drop valid before the transfer. The block's own valid and
ready outputs are driven from registers, gated by the core reset.

Ports
-----

Core clock and reset
~~~~~~~~~~~~~~~~~~~~

=========== === ==============================================================
port        dir description
=========== === ==============================================================
``clk``     in  core clock, 1.06 GHz (943 ps)
``rst_n``   in  core reset, active low, asserted asynchronously
=========== === ==============================================================

Quad intake (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~

=============== === ==== =====================================================
port            dir bits description
=============== === ==== =====================================================
``quad_valid``  in  1    a descriptor is offered
``quad_ready``  out 1    the block takes it
``quad_desc``   in  64   descriptor, see below
=============== === ==== =====================================================

Register write to the shader (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ === ==== ======================================================
port             dir bits description
================ === ==== ======================================================
``regw_valid``   out 1    a quad's colors are offered
``regw_ready``   in  1    the shader takes them
``regw_data``    out 512  16 lanes of 32 bits, lane ``j`` in bits
                          ``[32*j+31:32*j]``
``regw_mask``    out 16   the quad's sample mask
``regw_tag``     out 6    tag to return with the result
``regw_context`` out 32   the descriptor's context
================ === ==== ======================================================

Lane ``j`` holds the color of the ``j``-th covered sample of the quad, counted
in sample order from sample 0. Lanes at and above the number of covered
samples are 0.

Result from the shader (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= === ==== ========================================================
port          dir bits description
============= === ==== ========================================================
``res_valid`` in  1    a result is offered
``res_ready`` out 1    the block takes it
``res_data``  in  512  16 lanes of 32 bits, packed as on ``regw_data``
``res_mask``  in  16   samples to write
``res_tag``   in  6    the tag received on ``regw_tag``
============= === ==== ========================================================

Lane ``j`` of ``res_data`` is written to the ``j``-th covered sample of the
mask that the quad was issued with, and only where ``res_mask`` is also set.

Tile ports (south edge, ``N`` = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== === ==== ==================================================
port                dir bits description
=================== === ==== ==================================================
``tileN_ld_valid``  in  1    a load word is offered
``tileN_ld_ready``  out 1    the block takes it (only during a tile load)
``tileN_ld_data``   in  128  one pixel, sample ``k`` in bits ``[32*k+31:32*k]``
``tileN_st_valid``  out 1    a store word is offered (only during a tile store)
``tileN_st_ready``  in  1    the tile write-back takes it
``tileN_st_data``   out 128  one pixel, as on ``tileN_ld_data``
=================== === ==== ==================================================

Port ``N`` carries the pixels of slice ``N``, that is pixel ``N`` of every
quad. Its words go in pixel index order 0 to 255, where the index of the pixel
in quad ``(x, y)`` is ``16*y + x``.

APB3 (east edge)
~~~~~~~~~~~~~~~~

================= === ==== =====================================================
port              dir bits description
================= === ==== =====================================================
``apb_pclk``      in  1    APB clock, 100 MHz, asynchronous to ``clk``
``apb_presetn``   in  1    APB reset, active low, asserted asynchronously
``apb_psel``      in  1
``apb_penable``   in  1
``apb_pwrite``    in  1
``apb_paddr``     in  12   byte address, ``apb_paddr[1:0]`` ignored
``apb_pwdata``    in  32
``apb_prdata``    out 32
``apb_pready``    out 1
``apb_pslverr``   out 1
================= === ==== =====================================================

Test (west edge)
~~~~~~~~~~~~~~~~

============== === ==== ======================================================
port           dir bits description
============== === ==== ======================================================
``scan_en``    in  1    shift enable, 0 in functional mode
``test_mode``  in  1    bypasses the reset synchronizers, 0 in functional mode
``scan_in``    in  61   one bit a scan chain
``scan_out``   out 61   one bit a scan chain
============== === ==== ======================================================

Bits 0 to 31 serve the slices (8 chains each, slice 0 first), bits 32 to 51
the router and bits 52 to 60 the top's own logic, whose last chain holds the
``apb_pclk`` registers. In functional mode
``scan_en`` and ``test_mode`` must be 0.

Descriptor
----------

========= =========== =========================================================
bits      field       meaning
========= =========== =========================================================
2:0       opcode      0 quad, 1 tile clear, 2 tile load, 3 tile store,
                      4 to 7 unknown
3         reserved    ignored
7:4       x           quad column in the tile, 0 to 15
11:8      y           quad row in the tile, 0 to 15
27:12     mask        sample mask of a quad
31:28     reserved    ignored
63:32     context     returned on ``regw_context``; clear color of a tile clear
========= =========== =========================================================

Sample ``4*p + k`` of the mask is sample ``k`` of pixel ``p`` of the quad,
and pixel ``p`` lies at pixel coordinates ``(2*x + p[0], 2*y + p[1])``. The
fields x, y and mask are ignored for tile commands. A quad with mask 0 is
handled like any other quad and is issued with no covered samples.

Quad ordering
-------------

Two quads collide when they have the same position and their masks share a
sample. A quad is held until every earlier quad (in acceptance order) that it
collides with has been released, and its colors are then read. Each covered
sample therefore reads the color written by the latest earlier quad that
covered it and whose result wrote it, or the tile's content before those.
Quads that do not collide may reach the shader in any order.

A quad is released one edge after its result is taken with a good tag. A quad
is free when the result of every colliding predecessor was taken at an edge
before the one at which the quad is accepted. With the shader ready and the
return buffers and the router's queue and output buffer empty, a free quad is
transferred on ``regw`` at most 11 edges after the edge at which it was
accepted (9 in this design). Note that quads held in the return buffers after
a ``regw_ready`` stall are sent one a cycle, so while new quads keep arriving
every cycle the return buffers do not empty, and a free quad then takes up to
4 edges more. Each cycle without a new quad takes one edge off that delay. A
waiting quad is issued one edge after its last predecessor is released when
nothing else claims that slot, so with the shader ready it is transferred on
``regw`` 9 edges after the edge at which that predecessor's result was taken.

Newly accepted free quads go first, and ready entries take every issue slot
left over. A ready entry is a quad that waited and whose predecessors have
been released, or a free quad that could not be issued at once because every
return-buffer credit was taken (after a ``regw_ready`` stall). While free
quads keep arriving, such a quad is issued only through the starvation relief
below, so it can wait well past the bound of a free quad. If ready
entries are passed over for 8 cycles in a row, ``quad_ready`` is held low for
one cycle to open a slot, and again until they are issued.

The block holds at most 64 quads between acceptance and release (parameter
``QUAD_TABLE_DEPTH``). Tags are 0 to 63, the entry numbers. ``quad_ready``
falls one edge after fewer than two entries are free, counting the quad in the
intake register, so a full table holds exactly ``QUAD_TABLE_DEPTH`` quads. It
is also low while a tile command waits or runs, and in reset.

One quad that does not collide with a quad in flight is read and one result
is written back each cycle as long as the shader's round trip (from the ``regw`` transfer to the result) is at most
``QUAD_TABLE_DEPTH`` - 16 cycles. ``res_ready`` is high whenever the core is
out of reset and no tile command is running.

Results
-------

A result with a good tag writes ``res_mask`` AND the issued mask, then
releases the quad. A tag is good when it was sent on ``regw_tag`` and no
result has been taken for it since. The shader must return a tag only after
its ``regw`` transfer: the block cannot tell a quad that is still on its way to
``regw`` from one that has arrived, and would release it early. A result with any other tag (a tag of a
waiting or a free entry, or a second result for a tag)
writes nothing, releases nothing and sets ``BAD_TAG``. A good result whose
``res_mask`` has samples outside the issued mask writes only the issued
samples and sets ``MASK_OUTSIDE``.

Fast clear and tile commands
----------------------------

A tile clear sets every pixel to the clear color without writing the memory.
A later partial write to a cleared pixel writes the clear color into the
pixel's other samples. A tile load takes 256 words on every ``tileN_ld`` port
and replaces the tile. A tile store sends 256 words on every ``tileN_st`` port,
with cleared pixels given as the clear color.

A tile command waits until every earlier quad has been released and written,
and until the previous tile command has finished. It then runs, and later
quads are accepted only when it has finished. A load has finished when its last
word has been written on every port, a store when its last word has been
accepted on every port, a clear one cycle after it starts. A descriptor behind
a clear is taken 6 edges after the clear, or 8 edges after the last earlier
result if that is later. Load words may
arrive with gaps, and store back-pressure may last any number of cycles on any
port.

A descriptor with an unknown opcode is taken, dropped and sets
``UNKNOWN_OPCODE``.

Where requests meet
-------------------

========================================== ====================================
case                                       outcome
========================================== ====================================
read and write of one pixel in one cycle   the read sees the write for every
                                           sample the write covers, fill
                                           samples included
result releases entry A while quad B is    B is not counted as waiting for A
accepted on A's samples                    and is free
release of an entry and an allocation      the new quad takes another free
in one cycle                               entry; the released one is reused
                                           later
two quads on one pixel, disjoint masks     no wait, any order, each sample
                                           keeps its own writer's color
tile command behind quads                  runs after their last writes
tile command behind a tile command         runs after the first has finished
quad behind a tile command                 accepted after the command has
                                           finished
results with bad tags or masks             see Results
result during a tile command               not taken (``res_ready`` low)
APB access during a core reset             see Registers
========================================== ====================================

Registers
---------

The registers are reached over APB3 at 32-bit word addresses. Accesses to
``ID`` and ``CONTROL`` complete without a wait state. Registers of the core
domain are read or written through a handshake with ``clk`` and complete after
at most 6 ``apb_pclk`` cycles plus 8 ``clk`` cycles (3 wait states at the rated
clocks), with ``apb_pready`` low until then. An access to a core register waits
while ``clk`` is stopped and completes when it runs again. An access to an
address not listed completes without a wait state with ``apb_pslverr`` and
``apb_prdata`` 0. Writes to read-only registers are ignored without an error.
Bits that the table does not name read 0, and writes to them are ignored.

=========== ================== ====== ======= =====================================
address     name               access domain  content
=========== ================== ====== ======= =====================================
0x000       ``ID``             RO     APB     0x5352_0001
0x004       ``CONTROL``        RW     APB     bit 0 ``COUNT_ENABLE`` (reset 1)
0x010       ``STATUS``         RO     core    bits 6:0 quads held, bit 8 tile
                                              command waiting or running, bit 9
                                              intake register full
0x014       ``ERROR``          RW1C   core    bit 0 ``BAD_TAG``, bit 1
                                              ``MASK_OUTSIDE``, bit 2
                                              ``UNKNOWN_OPCODE``
0x020       ``QUAD_COUNT``     RO     core    quads accepted
0x024       ``RESULT_COUNT``   RO     core    results taken with a good tag
0x028       ``WAIT_COUNT``     RO     core    quads that had to wait when accepted
0x02C       ``TILE_COUNT``     RO     core    tile commands run
=========== ================== ====== ======= =====================================

The counters are 32 bits wide, wrap, and count only while ``COUNT_ENABLE`` is
1. ``CONTROL`` takes effect in the core within 8 ``apb_pclk`` cycles plus 8
``clk`` cycles after a write to it completes, after an APB reset is released,
or after a core reset that overlapped either is released, and events in that
time may be counted either way. A core reset alone does not change
``COUNT_ENABLE``. Until ``apb_pclk`` has run after power-up, whether the
counters count is free. The counters and the error flags are cleared by the
core reset. The data path never depends on a register.

Resets
------

A core reset (``rst_n`` low) empties the quad table, the queues and the
buffers, clears the fast-clear bits and leaves the tile contents undefined, so
a tile clear or load must follow before colors are read again. The shader must
drop its outstanding quads with the same reset. From the moment ``rst_n``
falls, ``quad_ready``, ``res_ready`` and every ``tileN_ld_ready`` are low and
``regw_valid`` and every ``tileN_st_valid`` are low, until the reset has been
released and synchronized (two ``clk`` edges after ``rst_n`` rises).
``quad_ready`` rises at the third ``clk`` edge after ``rst_n`` rises, so a
descriptor offered in the first cycle after the reset is taken at the fourth.
An APB access to a core register while the core is in reset, or one that is
waiting when the core reset reaches the APB side, completes at once with
``apb_pslverr``. ``ID`` and ``CONTROL`` stay accessible. ``CONTROL`` is sent to the core again when the core leaves reset.

An APB reset (``apb_presetn`` low) resets ``CONTROL`` and the APB side of the
handshake and never disturbs the quad traffic. While it is asserted and until
two ``apb_pclk`` edges after it is released, ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are 0, and an access that is open when the reset ends is
completed after those two edges, with one wait state for ``ID``, ``CONTROL``
and unlisted addresses and through the handshake for core registers.
``CONTROL`` is sent to the core again after the reset.

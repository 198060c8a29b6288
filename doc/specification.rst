Vanadinite-TC specification
===========================

Vanadinite-TC is the texel cache of one texture processor. Each cycle it takes
one pixel quad from the address unit, as four bilinear footprints, and hands
the sixteen texels of a quad to the filter unit. Each pixel lane has a slice
(``vtc_slice``) with a small L0 of decoded texel quads and one 8 KB bank of
the compressed L1. The always-on top (``vtc_top``) holds what the lanes share:
the lane-to-bank crossbar, one block decoder, the refill sequencer, the L2
port, the AHB-Lite registers and the power controller. The slices sit on the
switchable rail ``VDD_TX`` and the top on ``VDD``. The kit is ASAP7 and the
core clock runs at 1.1 GHz (909 ps).

The ports and registers are specified in *Ports and registers*. Sizes and
latencies here are derived from the RTL unless a run is named, and figures
that rest on the SRAMs' abstract or typical-only views are estimates.

Names
-----

==============  ==============================================================
Item            Name
==============  ==============================================================
Levels          ``vtc_top`` (top), ``vtc_slice`` (hardened partition, four
                copies ``u_slice0`` to ``u_slice3``, slice i serves lane i and
                holds bank i)
Clocks          ``clk`` (core), ``hclk`` (fabric, asynchronous to ``clk``)
Resets          ``rst_n`` (core), ``hresetn`` (fabric), both synchronous and
                active low
Supplies        ``VDD`` (top, always on), ``VDD_TX`` (slices and their SRAMs),
                ``VSS``
Size parameter  ``L0_ENTRIES`` of ``vtc_slice``, 6 (6 to 12 allowed), never
                overridden at an instance
==============  ==============================================================

The package ``vtc_pkg`` holds the widths and these sizes.

======================  =====  ===============================================
Parameter               Value  Use
======================  =====  ===============================================
``LANE_QUEUE_DEPTH``    16     lane queue entries, and the top's lane request
                               credits
``SEQ_W``               4      block sequence number, for 16 outstanding block
                               requests and 16 parking slots a lane
``QUAD_NUM_W``          5      quad number stamped by the request register
``REFILL_CREDITS``      4      refill buffer entries in each slice
``TEX_CREDITS``         4      texel FIFO entries for each lane in the top
``BLOCK_REQ_CREDITS``   4      crossbar FIFO entries for each lane
``BANK_REQ_CREDITS``    4      bank input FIFO entries
``BANK_RSP_CREDITS``    4      result buffer slots for each bank in the top
``TRACKER_ENTRIES``     8      outstanding L1 lines for each bank
``WAITER_ENTRIES``      16     bank requests waiting on a tracker entry, for
                               each bank
``L2_MISS_FIFO_DEPTH``  8      misses waiting for the L2 port, for each bank
======================  =====  ===============================================

Formats
-------

A footprint address is 40 bits: texture handle [39:28], mip level [27:24],
y [23:12] and x [11:0]. The top bit of the handle (address bit 39) gives the
block format, 0 for BC1 and 1 for BC4. The footprint is the four texels
t0 = (x, y), t1 = (x+1, y), t2 = (x, y+1) and t3 = (x+1, y+1), where x+1 and
y+1 wrap modulo 4096. The address unit has already aligned the sample to the
texel grid, so x and y may be odd. The 128-bit result of a footprint holds t0
to t3 in 32-bit fields from the low bits up (t0 in [31:0], t3 in [127:96]). A
texel is RGBA8 with R in [7:0], G in [15:8], B in [23:16] and A in [31:24].

===============  ========================================  ===================
Unit             Address                                   Layout
===============  ========================================  ===================
Quad (L0 entry)  tag {handle, mip, y[11:1], x[11:1]},      texel (i, j) =
                 38 bits                                   (x[0], y[0]) at
                                                           [32*(2j+i) +: 32]
Block            {handle, mip, y[11:2], x[11:2]}, 36 bits  64 bits compressed,
                                                           and decoded, texel
                                                           (i, j) =
                                                           (x[1:0], y[1:0]) at
                                                           [32*(4j+i) +: 32]
                                                           of 512 bits
L1 line          {handle, mip, y[11:3], x[11:3]}, 34 bits  256 bits, block
                                                           b = {y[2], x[2]} at
                                                           [64*b +: 64]
L1 bank          {y[3], x[3]}                              bank 0 to 3, held by
                                                           slice 0 to 3
L1 set           {y[6:4], x[6:4]}                          64 sets of 4 ways
L1 tag           {handle, mip, y[11:7], x[11:7]}, 26 bits
===============  ========================================  ===================

For example, the footprint at x = 5, y = 3 covers texels in x 5 and 6 and in
y 3 and 4. Those lie in four quads (x[11:1] of 2 and 3, y[11:1] of 1 and 2), in
two blocks (x[11:2] = 1 with y[11:2] of 0 and 1) and in one line of bank 0. A
footprint at x = y = 3 mod 4 touches four blocks, the heaviest case for the
refill path.

Block decoding
~~~~~~~~~~~~~~

A BC1 block holds color0 in [15:0] and color1 in [31:16], both RGB565 (R in
[15:11], G in [10:5], B in [4:0]), and the 2-bit index of texel (i, j) in
bits [32 + 2*(4j+i) +: 2]. Each endpoint is widened to RGB888 by bit
replication: R8 = {R5, R5[4:2]}, G8 = {G6, G6[5:4]}, B8 = {B5, B5[4:2]}. With
e0 and e1 the widened channel values of color0 and color1, each channel of the
palette is built as below. Division truncates.

===========================  =========  =========  ==========================  ==========================
Condition (16-bit unsigned)  p0         p1         p2                          p3
===========================  =========  =========  ==========================  ==========================
color0 > color1              e0, A 255  e1, A 255  (2*e0 + e1 + 1) / 3, A 255  (e0 + 2*e1 + 1) / 3, A 255
color0 <= color1             e0, A 255  e1, A 255  (e0 + e1 + 1) / 2, A 255    R, G, B and A all 0
===========================  =========  =========  ==========================  ==========================

A BC4 block holds r0 in [7:0], r1 in [15:8] and the 3-bit index of texel
(i, j) in bits [16 + 3*(4j+i) +: 3]. The palette is v0 = r0 and v1 = r1, and
then:

* if r0 > r1, v(k) = ((8-k)*r0 + (k-1)*r1 + 3) / 7 for k = 2 to 7,
* otherwise v(k) = ((6-k)*r0 + (k-1)*r1 + 2) / 5 for k = 2 to 5, v6 = 0 and
  v7 = 255.

A BC4 texel is R = v, G = 0, B = 0, A = 255.

Slice
-----

Lane lookup
~~~~~~~~~~~

A footprint is looked up in the cycle it arrives from the top's request
register. The quad tags of t0 to t3 are each compared with all ``L0_ENTRIES``
entries and the texels of the hits are selected. At the next edge the lane
queue takes the address, the quad number (``lane_req_quad``), a 4-bit hit mask
and the 128 texel bits with the hits filled in. The top sends only with a lane
queue credit, so the lane always accepts.

Replacement is least recently used, from an age matrix. Entries hit or
installed in one cycle become newest and keep their order among themselves.
The k quads installed in a cycle take the k oldest entries, the lowest texel
slot taking the oldest. After reset entry 0 is the oldest, and invalid entries
are always older than valid ones. Missed quads are installed from the
last-refill register one cycle after the head takes their block. A lookup in
that cycle misses and asks for the block again, so the L0 may briefly hold two
equal copies of a quad, and a lookup may take either.

Lane queue and block requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane queue has ``LANE_QUEUE_DEPTH`` entries, with a write pointer
(lookup), an issue pointer and a head. A ``lane_req_credit`` goes back to the
top as an entry leaves at the head.

The issue pointer walks the queue in order, one block a cycle, and an all-hit
entry takes one issue cycle. An entry's blocks are taken in the order of its
missing texels t0 to t3, each distinct block once. A block equal to the lane's
most recent block request reuses that request, and the entry records the
reuse. Only that request can be reused, because the head keeps just the last
block it took. For example, if footprint A needs blocks k and k+1 and the next
footprint needs only k, that footprint requests k anew. Any other block goes
out as a new block request with the lane's next 4-bit sequence number
(wrapping) and the entry's quad number (``blk_req_quad``), and becomes the
most recent request. A new request needs a crossbar credit and fewer than 16
requests outstanding, each counted from the cycle it is sent until its block
is taken at the head.

A lane stops sending new block requests while it is 8 or more quads ahead of
the texel join, counted as the entries from the head up to, not including, the
issue pointer plus the texel credits in use. The comparison is registered, so
one more block request can go out in the cycle after the count reaches 8.
Entries that hit or share the most recent request still pass the issue
pointer. The limit must be larger than ``TEX_CREDITS`` so that the head entry
can always issue.

Refill buffer and head
~~~~~~~~~~~~~~~~~~~~~~

Refills arrive in request order into a refill buffer of ``REFILL_CREDITS``
blocks of 512 bits. The head takes its entry's blocks in request order, one a
cycle, a new block from the refill buffer (returning a ``refill_credit``) and
a reused one from the 512-bit last-refill register. Every block taken is then
written into that register. The head can take an all-hit entry in the cycle
the issue pointer passes it, and an entry with misses only after that. A
footprint leaves in the cycle of its last block if a texel credit is
available, and moves into the output register (``lane_tex_valid``) as its
queue entry frees. The output register also collects texels while the head
waits, so ``lane_tex_data`` changes while ``lane_tex_valid`` is 0.

Bank pipeline
~~~~~~~~~~~~~

The bank takes requests from the crossbar into an input FIFO of
``BANK_REQ_CREDITS`` entries and looks them up in three stages. The tag read
and the 4-way compare in stage C are a critical path of the slice.

=====  =======================================================================
Stage  Work
=====  =======================================================================
L      One request is selected and its set address goes to the four tag
       macros, one for each way. Stage L has no register of its own.
C      The tags come out and are compared with the request, with the valid
       bits held in flops. On a hit, the read of data macro y[2] at row
       {set, way} is started, and a result credit is taken.
R      The 64-bit half x[2] of the data word is selected into the result
       register (``bank_rsp_*``).
=====  =======================================================================

Stage L takes a replay from the tracker first, then the retry register, then
the head of the input FIFO. The FIFO also waits while the retry register is
full or the lookup in C could become blocked, so the retry register is always
free for it. Nothing is selected while a fill is written or while C holds a
request that stays there.

==========================  =================================================
Lookup in C                 Result
==========================  =================================================
hit with a result credit    the data read is started
hit, no result credit       waits in C, and no tags are read meanwhile, so the
                            macro outputs it compares stay valid
miss on a pending line      joins the tracker entry as a waiter, if a waiter
                            slot is free
miss on any other line      allocates an entry and is its first waiter, if an
                            entry, a waiter slot and an unreserved way in the
                            set are free
blocked miss                moves to the one-entry retry register (no free
                            waiter slot, no free entry, or all four ways of
                            the set reserved)
any lookup in a fill cycle  moves to the retry register and repeats its lookup
                            later, whatever its set
==========================  =================================================

A blocked miss must not wait in C, because only replays through C free
entries, waiter slots and ways (a deadlock found by the protocol models, see
*Protocol models*). Bank requests can therefore finish out of order, which is
allowed because results carry their lane and sequence number.

Tracker and fills
~~~~~~~~~~~~~~~~~

Each bank has ``TRACKER_ENTRIES`` entries and ``WAITER_ENTRIES`` waiter
slots. An allocation takes the lowest-numbered free entry and a victim way
that no live entry has reserved, from the bank's round-robin pointer, which
skips reserved ways. The way's valid bit is cleared at allocation, so no later
request hits the old line, and ``miss_valid``, ``miss_entry`` and
``miss_line`` go out. Joins and allocations take the lowest-numbered free
waiter slot.

A fill (``fill_valid``) writes the tag macro of the reserved way, both data
macros at row {set, way} and the valid bit in one cycle, ahead of the
pipeline. Data macro 0 gets line[127:0] and data macro 1 gets line[255:128].
Tag bits [25:0] hold the tag, and bits [27:26] are written 0 and never
compared. The entry's waiters are then replayed into stage L, one a cycle,
lowest-numbered first, each taking its set and way from the entry without a
tag read. A waiter leaves the table as its replay is launched, and the entry
frees when a replay finishes C and no waiter for it remains. Two rules keep a
fill off a way that is still in use:

* the line match for joins counts only entries still waiting for their fill,
  because a request to a filled line hits,
* the reserved ways include entries whose fill is written but whose waiters
  still replay.

Macros
~~~~~~

=============  ========================  =====================================
Use            Macro                     Arrangement
=============  ========================  =====================================
L1 tags        four ``fakeram7_64x28``   one for each way, row = set
L1 data        two ``fakeram_256x128``   macro m = y[2], row {set[5:0],
                                         way[1:0]}, block x[2] = 0 in [63:0]
                                         and x[2] = 1 in [127:64]
Parking (top)  two ``fakeram7_64x256``   side by side, one 512-bit decoded
                                         block in each row {lane[1:0],
                                         seq[3:0]}
=============  ========================  =====================================

The macros are single-ported and give their read data in the cycle after the
address. The abstract gives 218 ps from clock to read data and 50 ps of setup
and hold. Each sits behind a wrapper (``vtc_sram_tag``, ``vtc_sram_data``,
``vtc_sram_park``).

Top
---

Request stage
~~~~~~~~~~~~~

``req_ready`` is a register, 1 when ``accept_enable`` from the power controller
was 1 in the cycle before and each lane has a queue credit for the next
transfer. A transfer loads the 160-bit request register along the north edge,
which drives ``lane_req_valid`` and ``lane_req_addr`` of all four slices and
takes one credit from each lane. Each lane has its own valid flop, kept apart
through synthesis and placed beside its slice, because one merged flop drove
every slice from one place (run ``top-signoff-1``, -321.1 ps into u_slice3).
The request event counter reads a fifth, equal flop in the centre, since lane
0's flop beside slice 0 was too far from the counters' clock gates (run
``top-grt-18``, -74.6 ps at an enable before repair).

The register also stamps the quad with a 5-bit quad number
(``lane_req_quad``), the number of quads accepted before it since the slices
were reset, modulo 32. It serves only to rank requests by age. A quad is in
flight from its transfer until it leaves the texel join, which counts the
oldest quad in flight in the same way. At most
``LANE_QUEUE_DEPTH`` + ``TEX_CREDITS`` = 20 quads can be in flight, so the
number never wraps onto a live quad.

Crossbar
~~~~~~~~

Each lane's block requests enter a FIFO of ``BLOCK_REQ_CREDITS`` entries,
which returns a ``blk_req_credit`` as an entry leaves. The bank of a request
is {addr[11], addr[1]} of the 36-bit block address, that is {y[3], x[3]}.
While it holds a bank request credit, each bank takes the oldest quad among
the lane FIFO heads that target it, and heads of equal age take turns round
robin. Age is the quad number less the oldest quad in flight, so it survives
the wrap. The age order of the four heads is registered a cycle ahead to keep
the subtract and compare out of the grant, so a head that has just changed is
ranked by its predecessor for one cycle. The ``bank_req_*`` outputs are
registers.

Result buffers and decoder arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's results enter a result buffer of ``BANK_RSP_CREDITS`` slots, which
can leave in any order, with an age matrix for their arrival order. One result
a cycle goes to the decoder input register. A lane is owed the first sequence
number not yet taken into the decoder, the hold registers or parking. It has
room while its refill credits exceed its blocks in the last two decoder stages
and the hold registers. The arbiter takes

#. a slot whose result is owed and whose lane has room, preferring lanes whose
   texel FIFO is empty, because the texel join waits for them,
#. otherwise the oldest released slot of a bank, round robin over the banks.

A result not yet owed is held in its slot. It is released for parking only
when the bank's four slots are full, which would stop the bank, or when its
lane has gone 3 cycles without a refill, which most likely means that the owed
block is an L1 miss. The marks (owed, room, released) are registered a cycle
ahead of the pick. With the hold, the peak workload parks nothing.

Decoder
~~~~~~~

The decoder takes one block a cycle of either format through three stages
behind its input register. The palette arithmetic was about 35 gate levels,
too many for one stage at 909 ps, so stage one divides the endpoint distances
and stage two finishes the palette. For BC1 stage one computes
t = (abs(e1 - e0) + 1) / 3, and for BC4 a quotient and remainder by 7 or 5.
Both forms were checked exhaustively against the formulas of section Block
decoding. Stage three selects the sixteen texels into the decoder output
register.

Sequencer and parking
~~~~~~~~~~~~~~~~~~~~~

The sequencer hands each lane its blocks in sequence order. For each lane it
keeps the next sequence number it owes, 16 parked flags and a refill credit
count (starting at ``REFILL_CREDITS``). The refill bus is one 512-bit register
with one valid for each lane (``refill_valid``), seen by all four slices. Each
cycle the bus register takes one block, in this order of priority:

#. the parked block read in the previous cycle,
#. a block in a hold register, if its lane is owed it and has a credit (the
   lowest-numbered register first),
#. the decoder output, on the same condition.

A decoder output that is not sent moves into a free one of four hold
registers, and is otherwise written to parking slot {lane, seq}. Held blocks
are never parked. A parked block is read when its lane is owed
it and has a credit. Parked reads win the single port, so the decoder holds
for a cycle when its block must be parked while a read goes out. Sending a
block, or starting the read of a parked one, takes the lane's credit and
advances its owed number.

Texel join
~~~~~~~~~~

Each lane has a texel FIFO of ``TEX_CREDITS`` entries. ``tex_valid`` is 1
when all four FIFOs hold an entry, and ``tex_data`` comes from the four FIFO
heads. A transfer pops all four, returns a ``lane_tex_credit`` to each slice
and advances the oldest quad in flight, so quads leave in the order they were
accepted.

L2 port
~~~~~~~

Each bank's misses enter an L2 miss FIFO of ``L2_MISS_FIFO_DEPTH`` entries,
which cannot overflow because each of the bank's eight tracker entries sends
one miss. A round-robin arbiter sends one miss a cycle, only with an L2
credit, through the ``l2_req_valid`` and ``l2_req_data`` registers, with the
return tag {bank[1:0], tracker entry[2:0]}. The credit counter follows
*Ports and registers*, section L2 port. Credit pulses and returns are
registered at the east edge. A return then loads the fill register of bank
``l2_rsp_tag[4:3]``, which raises that bank's ``fill_valid`` and drives
``fill_entry`` and ``fill_data`` to all four slices. The return registers'
clock gate is open while any return is owed (section Slice clock branches), so
the return link meets only register inputs. Between returns the data and tag
registers take words that no valid qualifies.

Clamps
~~~~~~

Each slice output passes a clamp (``vtc_clamp``, an AND2 wrapper) opened by
``~slice_clamp | scan_en``, and valids, requests and data all clamp to 0.
``slice_clamp`` is one register for each slice, placed at that slice and
loaded with the same next value as the power controller's ``clamp``, so that
each enable tree spans one slice's edges rather than the die. The clamps of
the control outputs (``busy``, the credits, the valids and the events) are not
timed from their enable (section Budgets). For the texel, crossbar, result and
L2 miss FIFOs the register behind the clamp is the FIFO entry itself, because
a separate clamp register would make the all-hit latency 5 cycles. The scalar
outputs (credits, ``busy``, events) each get a plain clamp register. Each
top-to-slice signal comes from a top register that holds 0 while the slices
are in reset.

Registers and the clock crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave is on ``hclk`` and the registers it reaches are on ``clk``.
Each access crosses by a four-phase request and acknowledge handshake through
``vtc_sync`` synchronisers. The slave holds the address, the write flag and
the used write data bits in ``hclk`` registers while the request is high, and
the register block holds the read data in a ``clk`` register while the
acknowledge is high.

After a fabric reset or an abandoned access, the acknowledge of an old request
may still be on its way, so the slave starts no new request until it has seen
the synchronised acknowledge low for four cycles in a row. After a core reset
the register block holds its alive flag (``core_alive``) low for 16 ``clk``
cycles, so that ``hclk`` sees even a one-cycle core reset. While the slave
sees the flag low it answers ERROR, gives up any waiting access and withdraws
its request, so a request from before the reset is never served after it.

Each event counter is an 8-bit low part and a 24-bit high part with a
registered carry between them, to keep the adder short at 909 ps. An access to
a counter waits one ``clk`` cycle while a carry is pending, so a read never
sees a wrapped low byte without its carry. ``l2_credit_load`` pulses in the
cycle ``STARTED`` is set.

Pipeline and latency
--------------------

Edges count from the transfer on the request link (cycle 0), with nothing
older in any lane. The testbench measures the all-hit path against its limit
of 5 cycles.

=================  ============================================================
Path               Edge and register
=================  ============================================================
All-hit footprint  request register (1, L0 lookup and select in cycle 1),
                   lane queue entry (2, at the head in cycle 2), slice output
                   register (3), clamp and texel FIFO (4, ``tex_valid`` in
                   cycle 4)
L0 miss, L1 hit    request register (1), lane queue (2, issue pointer in
                   cycle 2), block request register (3), clamp and crossbar
                   FIFO (4), bank arbitration and ``bank_req`` register (5),
                   bank input FIFO (6, stage L in cycle 6), stage C register
                   (7), stage R (8), result register (9), clamp and result
                   buffer (10), decoder arbiter and input register (11),
                   decoder stages one, two and three (12, 13, 14), sequencer
                   and refill bus register (15), refill buffer (16), head and
                   slice output register (17), clamp and texel FIFO (18,
                   ``tex_valid`` in cycle 18)
=================  ============================================================

An L1 miss adds the L2 round trip T (``l2_req_valid`` to ``l2_rsp_valid``) and
7 cycles for the miss register, miss FIFO, request register, return and fill
registers and replay, 25 + T cycles in all.

Throughput and credit loops
---------------------------

The unit must carry four footprints a cycle on L0 hits, and one block refill a
cycle under the peak workload (every lane missing L0, every refill hitting
L1). The locked goals are ``bench_hit_footprints_per_cycle`` of at least 3.99
and ``bench_refill_blocks_per_cycle`` of at least 0.99.

Every link across the slice boundary is credit based. It carries one transfer
a cycle with as many credits as its loop is long, and a returned credit counts
in the cycle it reaches the sender's register.

=============  ===================================================  ======  ==============================
Link           Loop, from the cycle the credit is spent (0)         Length  Credits
=============  ===================================================  ======  ==============================
Lane request   transfer, request register (1), queue (2), head      5       16 (``LANE_QUEUE_DEPTH``)
               leaves and credit register (3), clamp register (4),
               ``req_ready`` register (5)
Texels         head decides, output register (1), texel FIFO (2),   3       4 (``TEX_CREDITS``)
               pop and credit register (3)
Block request  issue pointer sends, request register (1), crossbar  3       4 (``BLOCK_REQ_CREDITS``)
               FIFO (2), wins and credit register (3)
Bank request   crossbar grants, ``bank_req`` register (1), input    4       4 (``BANK_REQ_CREDITS``)
               FIFO (2), stage L and credit register (3), clamp
               register (4)
Bank result    stage C reserves, stage R (1), result register (2),  4       4 (``BANK_RSP_CREDITS``)
               result buffer (3), decoder arbiter takes it and
               credit register (4)
Refill         sequencer decides, refill bus register (1), refill   4       4 (``REFILL_CREDITS``)
               buffer (2), head takes it and credit register (3),
               clamp register (4)
=============  ===================================================  ======  ==============================

The spare credit on the texel and block request links covers a lane that runs
a cycle ahead in the join and a lost arbitration round. The lane queue needs
only 5 entries for the hit rate. It has 16 to keep accepting hits behind an L0
miss for the 18 cycles of an L1 hit, and to match the lane's 16 outstanding
block requests. With 4 refill credits one lane alone can take a block a cycle
(design review, case S4), as the uneven stream needs. In that stream (bench
run ``uneven``) lane 0 sits at x = y = 3 mod 4 and needs four blocks a
footprint while the others need one, seven blocks a quad.

A parked block costs a write and a read on the single port of the parking
macros. With a parked fraction f the port carries 2f operations a block, and
the refill rate holds while f stays under one half. Blocks are parked when
lanes that need one block a footprint run ahead of a lane that needs four,
which saturated the port at 0.62 blocks a cycle in the first RTL (design
review, case T1). Four measures keep f low: the crossbar sends the oldest quad
first, a lane stops issuing 8 quads ahead of the texel join, the result
buffers hold results not yet owed, and four hold registers after the decoder
keep the blocks of the lanes that run ahead, whose refill buffers wait on the
join, until their credits return. The uneven stream still falls short of one
block a cycle. The banks return a lane's blocks out of order, and the bus
waits while the owed one comes through the decoder after the later ones. Over
a sample of 1,003 such streams the lowest rate is 0.937 blocks a cycle and the
median 0.982 (*Verification*, section Results). The goal is not among the
locked limits.

Sizes and margins
-----------------

Flops and cells of each unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flops are counted by instance prefix (for example ``u_lane.u_l0.``) in the
flat netlists of runs ``slice-place-7`` (``L0_ENTRIES`` = 6) and
``top-place-16`` (RTL of commit 9b0796d), where the four slices and the two
parking SRAMs are macros. Cells are counted in a second synthesis that keeps
every module (``SYNTH_HIERARCHICAL``) and so cannot optimize across them. It
ends with 1,179 more cells at the slice (2.8%) and 2,537 more at the top
(6.0%), where it also keeps 448 flops that the flat run merges. The unit rows
add up to its totals, and the flat totals are the figures of record. The slice
boundary cells are the clamps (one AND2 for each of the 301 output bits of a
slice) and the root clock gates.

.. include:: unit_counts.inc

The large groups follow from the sizes above. In a slice the lane queue
entries hold 16 x (40 + 5 + 4 + 128) = 2,832 flops, the refill buffer
4 x 512 = 2,048, the last-refill register 512, and the L0
6 x (38 + 128 + 1) + 15 age bits = 1,017. In the top the texel FIFOs hold
4 lanes x 4 entries x 128 = 2,048 flops of data, the result buffers
4 banks x (4 slots x 71 + 20 age and valid bits) = 1,216, the L2 miss FIFOs
4 banks x 8 entries x 37 = 1,184 of data, the sequencer's four hold registers
4 x 400 = 1,600, the fill registers 4 x 256 = 1,024 and the crossbar FIFOs 4 lanes x 4 entries x 45 = 720 of data. Pointers and
counters make up the rest of each group.

The requirements estimate about 22,000 cells for a slice and 17,000 for the
top, about 105,000 in all. The synthesized unit is
4 x 42,220 + 42,221 = 211,101 cells with no function added. Most of the excess
is storage that the estimate left out. In each slice that is the refill buffer
(2,052 flops with its pointers, four blocks for the 4-cycle credit loop) and
the texel bits of the lane queue. In the top it is the texel FIFOs, the result
buffers, the per-bank fill registers (moved from the slices) and the refill
staging registers. The top's estimate is therefore corrected to 40,000 cells
(*Vanadinite-TC architecture plan*, section Corrections after the first full
pass), and the four hold registers of the sequencer (section Uneven stream of
the verification document) take the top to 42,221. Even the whole L0
(13,117 cells with its module kept) is small against the excess of about
106,000 cells, so no setting of ``L0_ENTRIES`` closes the gap.

With ``L0_ENTRIES`` at the planned 8 the slice synthesized to 47,921 cells
(run ``slice-place-3``) against the ceiling of 44,000. Throughput does not
depend on the L0 size, so we set it to 6, the lowest allowed value. The
ceilings are twice the planned counts, because synthesis settings alone move a
count by half. At most 28% of the cells at each level may be SLVT.

Parking slots and tracker
~~~~~~~~~~~~~~~~~~~~~~~~~

Parking slot {lane, seq[3:0]} is fixed by the request, so 4 lanes x 16 = 64
slots fill the 64 rows of the parking macros without allocation. A slot is
never written while full, because a lane's at most 16 outstanding requests
differ in sequence number modulo 16. Sixteen outstanding requests also cover
the L1-hit refill latency of 14 cycles (issue pointer in cycle 2 to refill
buffer in cycle 16, *Pipeline and latency*) for one lane at one block a cycle.

The eight tracker entries of each bank give 32 lines in flight. With an L2
round trip of T cycles that sustains 32/T line fills a cycle, which keeps up
with one block refill a cycle for T up to 32 when each line serves one block,
and up to 128 when all four blocks of each line are used. The 16 waiters of a
bank allow two requests for each entry on average.

Clocks and resets
-----------------

``clk`` enters at the middle of the north edge, where a root gate for each
slice stops a slice that has nothing to do, to meet the idle power budget.
Register groups are written through clock gates instead of load muxes. The
slice has one for each of its 16 lane queue entries, 4 refill buffer entries,
last-refill register, output register and each L0 entry. The top has about
100, on every FIFO entry, wide register group and event counter. ``scan_en``
drives the SE pin of every gate. ``hclk`` clocks only the AHB slave and its
synchronisers. Clock gates and synchronisers are wrappers around ASAP7 cells
(``vtc_clock_gate`` around ICGx1, ``vtc_sync`` around two flops).

``rst_n`` resets everything on ``clk``, the registers, the power controller
and the L2 included. ``hresetn`` resets only the AHB slave and its half of the
handshake. *Ports and registers* gives what each reset does at the ports.

Slice clock branches
~~~~~~~~~~~~~~~~~~~~

Each slice's clock leaves its root gate (``g_boundary[i].u_clock_gate``,
output ``slice_clk[i]``) and runs to the slice as its branch. The top's
registers written straight from slice i's clamped outputs, and those that
drive its inputs, run on the same branch, so the long branch is common to
launch and capture. Like the slice, they are reset by ``lanes_rst_n``.

==============  ===========================================================  ======
Unit            Registers on slice i's branch                                Flops
==============  ===========================================================  ======
Request stage   lane request credit register                                 1
Crossbar        lane i's block request FIFO (4 entries of 45 bits,           232
                pointers, count), ``blk_req_credit``, bank i's request
                registers (valid, 36-bit address, sequence number, lane),
                bank request credit
Result arbiter  bank i's result buffer (4 slots of 71 bits, valids, age      305
                bits), ``bank_rsp_credit``
Sequencer       ``refill_valid[i]``, refill credit                           2
L2 port         bank i's miss FIFO (8 entries of 37 bits, pointers, count),  566
                fill register (valid, entry, 256-bit line)
Texel join      lane i's texel FIFO (4 entries of 128 bits, pointers,        520
                count), ``lane_tex_credit``
Activity        ``slice_invalidate[i]``, four event registers                5
Total                                                                        1,631
==============  ===========================================================  ======

A few registers meet a slice but stay on ``clk``. The request register (valid
and 40-bit address of each lane, and the shared quad number) loads on a
transfer, which is known only in its own cycle, so its branch would have to
run whenever ``req_ready`` is high. The 512-bit refill data register feeds all
four slices. ``busy_seen``, the gate enables and their hold counts must see a
slice while its branch is stopped. Paths from these registers into a slice,
and between a branch and the centre column, carry the remaining skew.

The gate enable is a register:

``gate_enable[i] <= slice_clock_allow & (slice_clock_force | reason[i] | hold_count[i] != 0)``

``reason[i]`` is ``transfer | invalidate | busy_seen[i] | work_ahead[i]`` or
an event pulse from slice i, where ``busy_seen[i]`` is the slice's ``busy``
after its clamp register. In ``work_ahead[i]`` each unit reports what can load
one of its branch registers at the next edge (table below). ``hold_count[i]``
keeps the gate open for 4 cycles after the last reason, which covers the edge
at which the slice takes the value. A transfer loads the request register at
the next edge and the slices look it up on the edge after, which the
registered enable still meets. An enabled but idle unit therefore stops the
slice clocks.

==============  =========================================================  ==========================================
Unit            Term of ``work_ahead[i]``                                  Registers it covers
==============  =========================================================  ==========================================
Request stage   ``lane_req_credit[i]``                                     the credit register
Crossbar        any lane FIFO holding a request or any ``blk_req_valid``,  lane i's FIFO pops, ``blk_req_credit``,
                and ``bank_req_credit[i]``                                 bank i's request registers
Result arbiter  any slot of bank i valid, or ``bank_rsp_valid[i]``         picks and ``bank_rsp_credit``
Sequencer       a block of lane i in the last two decoder stages, the      ``refill_valid[i]`` and the refill credit
                hold register or parking, a parked read of lane i,
                ``refill_valid[i]``, ``refill_credit[i]``
L2 port         bank i's miss FIFO holding or receiving a miss, or a       FIFO pops and the fill register
                return owed to bank i
Texel join      lane i's texel FIFO holding or receiving a footprint       FIFO pops and ``lane_tex_credit``
==============  =========================================================  ==========================================

A return is owed to bank i from the edge that sends its miss to the L2 until
the edge after the return is registered. A 5-bit count for each bank
(``owed``, reset by ``rst_n`` alone like the L2) keeps that term, and also
opens the branch for a return to a miss sent before a slice reset. The return
itself never reaches the enable registers. On the clock tree of
``top-cts-12`` the path from ``l2_rsp_tag`` through the enable register to the
root gate at the north edge needed 130 ps more than its 1.4 cycles.

Assertions in ``vtc_top`` (``g_branch_check[i].branch_request``,
``branch_crossbar``, ``branch_result``, ``branch_refill``, ``branch_l2``,
``branch_texel`` and ``branch_events``) list the events that change each
unit's branch registers. Each fails in any cycle with such an event while
``gate_enable[i]`` and ``scan_en`` are both low, and every bench run executes
them. With the texel term taken out of ``work_ahead`` (a local edit), 11 of
the 12 bench runs stopped on ``branch_texel``.

Top clock tree
~~~~~~~~~~~~~~

Each branch register that takes a slice output through its clamp, or drives a
slice input, is placed just outside the clamps of that pin, on the slice edge
that holds it. That is 1,580 of the 1,631 flops of each branch: result slots,
crossbar and miss FIFO entries on the inner edge, fill registers on the north
edge and the texel FIFO on the south edge.

The flow's own scripts build the upper levels of the tree. One buffer at the
clock pin drives the four root gates beside it and the trunks of the centre
column. Trunks with a BUFx12 every 60 um run from there to each 60 um square
of the centre's ungated registers, and from each root gate to its slice's
clock pin and its branch's ungated registers. Every other clock gate stands in
a block at the end of its own trunk, with the gates whose registers lie in the
same 60 um square. The tree builder builds only the trees below the trunk ends
and the gates. A group is the registers below one gate, one square of the
centre's ungated registers, the ungated registers of a branch, or one slice
(counted at its pin's arrival plus its view's insertion delay). Every group is
then brought to the latest one with up to 24 BUFx4 cells in front of its trunk
end or gate.

The tree is built to the latest group's insertion delay, which the longest
trunks set (those to the branches of slices 0 and 3). In ``top-cts-t24`` that
is 574.1 ps at SS and 379.9 ps at FF, and every group mean lies within -24.1
to +31.2 ps of it at SS and -58.0 to +0.1 ps at FF. With the centre's ungated
registers as one group (``top-cts-12``), a branch's ungated registers and the
centre's differed by at most 24 ps at SS and FF, each slice's internal
registers sat 30 to 32 ps after the centre's at SS, and the centre's own tree
spread over 100.9 ps, which the squares replace. Paths into a gate's enable
lose the tree below the gate, 180 to 280 ps. These figures are estimates on
placement parasitics and the typical-only SRAM views. The run records on
branch registers, gate blocks and the L2 return path give the trials behind
this structure.

Resets in the top
~~~~~~~~~~~~~~~~~

All per-lane and per-bank state in the top is reset with the slices by
``lanes_rst_n`` (``rst_n & slice_rst_n``), or a power cycle would leave the
two out of step. That state is the request valid, quad number, lane request
credits, crossbar FIFOs, result buffers, decoder, sequencer numbers, parked
flags, refill credits, texel FIFOs, L2 miss FIFOs, fill registers and event
registers. For example, lane 0 has used seven sequence numbers when the slices
go off and restarts at 0 after power-up, and a top that still owed it 7 would
park block 0 as early and hang the lane.

A few flops must keep working through a slice reset and follow ``rst_n``
alone: the root gate enables and their hold counters, which stay open through
the reset steps of a power sequence, and the L2 credit counter, the
``l2_req_valid`` register, the east return register, the counts of returns
owed and the stall event.

The root gate enables reset to 1, so the branch registers take the reset from
the second edge of a core reset on and may hold anything until then at
power-up. A flop on ``clk`` in the texel join (``out_of_reset``) therefore
keeps ``tex_valid`` low in the first cycle of a reset, and ``rst_n`` must be
held low for at least two ``clk`` edges.

Control flops, in the top and in the slice, take a reset value. Data registers
(FIFO entries, the request, bus, result and fill data, and the handshake
payload) have none, and a reset valid or count qualifies each of them.

The power-sequence simulation still judges these data registers like every
other top flop. From the ``CTRL`` write that starts the first power-off to the
end of the run, it samples every flop and clock-gate latch outside the slices,
and every top output (``tex_data`` and ``l2_req_data`` included, whatever
their valid), at each falling edge of ``clk`` and ``hclk``. Any X or Z fails.
A data register is unknown after the core reset until first written, so the
warm-up traffic must write every texel FIFO entry, ``l2_req_data`` and the
handshake payload. This is checked once, four ``clk`` cycles after the
warm-up's last register read, and a register still unknown then fails an item
of its own (``warm-up``). After that, a new unknown in the top comes from a
slice output, either forced to X while ``VDD_TX`` is off or read from a slice
data flop that power-up left unknown. That is the leak the run looks for, so
it counts even in a register whose valid is 0.

Modes
-----

==============  ======  ======================================================
Mode            Levels  Setting
==============  ======  ======================================================
``func``        both    ``clk`` at 909 ps, ``hclk`` at 2.5 ns, ``scan_en`` = 0
``scan_shift``  both    both clocks at 10 ns, ``scan_en`` = 1, which opens all
                        clock gates and clamps
``slices_off``  top     ``clk`` and ``hclk`` as in ``func``, ``scan_en`` = 0,
                        the clamp enables held at 0 by case analysis so that
                        no path from a slice output is timed
==============  ======  ======================================================

Power controller
----------------

The board regulator switches ``VDD_TX`` off in display-only and video states.
Both rails run at the same voltage, so there are no level shifters, and the
slices retain no state while off. The UPF, with its two domains, is described
in *Integration notes*, section Power intent.

The power controller runs on the ungated ``clk``, is reset by ``rst_n`` and
follows ``CTRL.POWER`` through the steps of *Ports and registers*, section
Power sequence. After a core reset it starts clamped, with the slices in reset
and their clocks stopped. In the reset steps of a power-up or power-down it
forces the slice clocks on (``slice_clock_force``) while ``slice_rst_n`` is
low. The root gate enables follow ``slice_clock_force`` a cycle late, so the
slices see about 3 gated edges in reset on the way down. While the slices are
on, ``accept_enable`` follows ``ENABLE`` one cycle late, and a pending
invalidate is taken before a pending power-down.

``drained`` is 1 when every unit of the top is idle (all credit counters full,
no pulse in flight) and every slice's ``busy`` has been low for 4 cycles in a
row. It is looked at only after the wait of step 5 of the power sequence,
which leaves room for a request that the registered ``req_ready`` still took.

An invalidate drops ``accept_enable`` at the edge where ``INVALIDATING`` is
set. Once the unit has drained, so that no tracker entry is outstanding, one
``invalidate`` pulse clears the L0 valid bits, the match on the most recent
block request and all L1 valid bits. The pulse reaches the slices through two
registers, so that the root gate can open a cycle ahead of it.

Scan
----

The design is full scan with synchronous resets, and chains never mix clocks.
Each slice has 8 chains, and the top 8 of its own, chains 0 to 6 on ``clk``
and chain 7 on ``hclk`` (bits in *Ports and registers*). The RTL declares the
scan ports, drives every ``scan_out`` bit with 0 and leaves ``scan_in``
unread. The flow swaps in scan flops and stitches the chains, so a slice chain
holds about 7,908 / 8 = 989 flops and a top ``clk`` chain about 1,340, with
the short ``hclk`` chain holding the rest of the top's flops (*Flops and cells
of each unit*). Registers on a slice branch trace through the root gate to
``clk``, and a ``clk`` chain that passes registers on up to five branches
carries their skew in ``scan_shift``.

Floorplan
---------

Slice outline and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice outline is an upright 1.5:1 rectangle at 54% utilization of standard
cells and macros over the core. The flow derives it from the synthesized
netlist, counting each flop at the size of its scan flop. It was fixed at RTL
freeze from run ``slice-place-6`` (``slice-place-7`` gives the same figures).
The later freezes, at commit 79f1394 for the request valid flops and 00f0f17
for the slice clock branches, left the slice's RTL of commit 539a178 alone.

====================================  ========================================
Item                                  At RTL freeze
====================================  ========================================
standard cells                        42,220 (7,908 flops), 6,126 um2
macros                                two 256x128 (16.72 x 84 um) and four
                                      64x28 (14.63 x 6 um), 3,160 um2
core at 54%, 1.5:1                    (6,126 + 3,160) / 0.54 = 17,196 um2,
                                      107.08 x 160.65 um
slice outline (and 1.08 um margin)    109.24 x 162.81 um
====================================  ========================================

The placed slice uses 54.8% of its core.

Two data macros end to end would need 168 um of a 163 um edge, so they stand
side by side against the outer edge (west, as placed left of centre) near the
north edge, both mirrored to face east. The outer one's pins escape north and
south through an 11 um channel between the two. The four tag macros are
stacked below them, also facing east. Each macro has a 1 um halo and a 1.5 um
hard keep-out along its pin edge. The L0 and lane queue sit between the north
and south pins, and the tracker and bank pipeline toward the inner edge.

============  =====  =========================================================
Slice edge    Layer  Pins (as placed left of centre)
============  =====  =========================================================
North         M5     ``fill_*`` over the data macros, then ``lane_req_*``
                     (with ``lane_req_quad`` and ``lane_req_credit``) further
                     east
South         M5     ``lane_tex_*``
Inner (east)  M4     everything else, ``clk`` and ``rst_n`` at the middle
============  =====  =========================================================

Top outline and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

The slices stand in a row in the order S0, channel, S1, centre column, S2,
channel, S3, with S2 and S3 mirrored so that every slice's inner edge faces
the centre. The plain channels are 10 um, under the 12 um limit. The flow
derives the outline from the slice's abstract. The core is
4 x 109.242 + 2 x 10 + 70 + 2 x 5 = 536.97 um wide (slices, channels, centre
column and end margins), and a 2.16 um margin on each side makes the die
541.3 um wide. At 2.5:1 the die is 216.3 um high, rounded down to whole rows,
which leaves about 49 um of core height for the north and south strips around
the 162.8 um slices (runs ``top-place-5`` to ``top-place-7``).

=============  ===============================================================
Region         Contents
=============  ===============================================================
West margin    AHB slave, handshake, registers and counters, power
               controller, ``tx_pwr_*`` registers
Channels       clamps and clamp registers of the outer slice's inner edge,
               refill bus drops
Centre column  slice clock gates under the ``clk`` entry, crossbar, bank
               request registers, result buffers, decoder arbiter, decoder,
               sequencer, hold and refill bus registers, parking macros
East margin    L2 request and return registers
North strip    request register and lane credits, L2 miss FIFOs and fill
               registers toward the east
South strip    ``lane_tex_*`` clamps, texel FIFOs and the texel join
=============  ===============================================================

The two parking macros (33.25 x 46.8 um, pins on one long edge) are stacked in
the middle of the centre column, the lower one with its pins west and the
upper one mirrored with its pins east, so that each half of the 512-bit row
escapes into about 16 um of logic on its side. The refill bus to the outer
slices crosses the inner ones on M6 and M7 and drops through the channels.

========  =====  =============================================================
Top edge  Layer  Pins
========  =====  =============================================================
North     M7     ``clk`` and ``rst_n`` at the middle, ``req_valid`` and
                 ``req_ready`` beside them, ``req_addr`` lane i above slice i
South     M7     ``tex_valid`` and ``tex_ready`` at the middle, ``tex_data``
                 lane i below slice i
East      M6     ``l2_*``
West      M6     AHB-Lite, ``tx_pwr_req``, ``tx_pwr_ack``, ``scan_en``,
                 ``scan_in``, ``scan_out``
========  =====  =============================================================

Slices route signals on M1 to M5, the top routes to M7, and M8 and M9 carry
only the supplies.

Power grid
----------

The static drop may reach 3% on each rail at 1.25 times the power of the peak
workload. The drops of the two levels add, so we give 0.375% to the slice,
whose dense M5 straps drop little, and 2.625% to the top, whose M9 is thin and
whose sites are few. Sign-off measures at the workload's power, and the drop is
linear in current, so the limits become 0.3% for the slice and 2.1% for the
top (0.8 times each share). The slice's analysis feeds ``VDD_TX`` at its M5
pins, and the top's feeds all three nets at their bump sites. The SRAM power
for IR, at one access a cycle, is 3.5 mW for each 256x128, 0.8 mW for each
64x28 and 4 mW for each 64x256 (estimates).

The top's grid carries ``VDD``, ``VDD_TX`` and ``VSS`` on M8 and M9 over the
whole die, one 1.6 um strap of each net every 10 um on each layer. The straps
stand 3, 5 and 7 um from every row and column of the 50 um bump array, so each
16 um pad on M9 covers two straps of every net. Over each slice the top's M6
and M7 straps bring ``VDD_TX`` and ``VSS`` down to the slice's M5 pins, and
the ``VDD`` straps stay on M8 and M9. The four slices' ``VDD_TX`` is therefore
one net on one grid, and ``VSS`` is one grid for both rails. In the strips,
margins and centre column the top's M6 and M7 straps carry ``VDD`` and
``VSS``.

Below M6, each level has followpins on M1 and M2 and vertical M5 straps, to
which the SRAMs' M4 supply pins are joined. The slice's M5 straps, 0.12 um
wide in pairs at a 2.16 um pitch, are its ``VDD_TX`` and ``VSS`` pins. One pair
is centred on the middle of the tag SRAMs (x = 8.395 um), where each M4 supply
stripe of a tag SRAM meets its strap through a two-cut via and where the
slice's worst drop lies (0.285% on both rails in ``slice-signoff-3``). Wider
straps lower that drop but take M3 tracks under their via stacks, and 0.216 um
straps cost the global route 200 ps of setup (``slice-grid-1``).

Bump sites are shared out by current (table below). The 40 sites, at
x = 45.65 + 50c and y = 33.1 + 50r (die coordinates in um), form a
checkerboard of power and ``VSS`` sites that starts the other way round in the
centre column.
That kept ``VSS`` to 1.79% instead of 2.04% in the estimate of run
``top-grid-2``. Each slice has four ``VSS`` sites, three ``VDD_TX`` sites and
one ``VDD`` site in its first or last row next to the plain channel, and the
centre column has four ``VDD`` and four ``VSS`` sites. The integration notes
list every site.

==========  =====  ===============================  ==============================
Net         Sites  Current at the workload's power  Drop at placement, estimate
                                                    (``top-grid-2``)
==========  =====  ===============================  ==============================
``VDD``     8      about 45 mA                      1.95%
``VDD_TX``  12     about 108 mA                     1.77%
``VSS``     20     about 153 mA (both rails)        1.79%
==========  =====  ===============================  ==============================

The estimates come from OpenROAD's drop analysis on the placed top at the
typical corner with default activity, scaled to the workload's currents. On
the routed top of ``top-final-2`` the same analysis read ``VDD`` at 4.74%
where sign-off read 2.63%, so it overstates ``VDD`` by about 1.8 times.
Sign-off's grid check passes on all three nets of the routed top of
``top-final-3``, and its drop check reads 1.23% on ``VDD``, 2.64% on
``VDD_TX`` and 2.45% on ``VSS`` there (run ``top-signoff-2``, estimates from
the SRAMs' typical views). The two rails
of the slices miss the 2.1% budget, so for them the placement estimate was
low.

Budgets
-------

========================  ==================================  ================================
Budget                    Value                               Reason
========================  ==================================  ================================
Core clock                909 ps, 27 ps setup and 8 ps hold   1.1 GHz at SS 0.63 V 100 C, hold
                          uncertainty                         also closed at FF
Variation                 5% on cells and nets, 10% on the    the SRAMs have a typical view
                          SRAMs                               only
Idle standard-cell power  at most 15% of full load at each    the GPU's idle budget for
                          level                               texture units
========================  ==================================  ================================

The requirements fix the request, texel, L2 and AHB budgets, and we choose the
rest. Ports are timed from the mean clock arrival at their registers, and the
constraint files of each level and mode carry these values.

======================================  =========================  ==============================================
Top ports                               Budget                     Reason
======================================  =========================  ==============================================
``req_valid``, ``req_addr``             input 360 ps               adjacent address unit, fixed
``tex_valid``, ``tex_data``             output 410 ps              adjacent filter unit, fixed
``l2_*``                                500 ps each way            across the die, fixed, registers at the east
                                                                   edge
AHB-Lite, ``hresetn`` included          1.25 ns of 2.5 ns          fixed
``req_ready``                           output 450 ps (50%)        a register at the north edge, and the address
                                                                   unit needs about half the cycle to stall its
                                                                   160-bit stage
``tex_ready``                           input 410 ps (45%)         the same share as the filter unit's outputs,
                                                                   and ``tex_ready`` fans out to four FIFOs
                                                                   along the south strip
``rst_n``                               input 300 ps (33%)         fans out to all top registers
``tx_pwr_req``                          output 450 ps (50%)        a register at the west edge
``tx_pwr_ack``                          at most 500 ps to the      asynchronous
                                        first synchroniser flop,
                                        no hold check
``scan_in``, ``scan_out``               200 ps against the clock   ample at the 10 ns shift clock
                                        of their chain
``scan_en``                             0 in ``func`` and          static within each mode
                                        ``slices_off``, 1 in
                                        ``scan_shift``, by case
                                        analysis
Crossings between ``clk`` and ``hclk``  at most 909 ps, no hold    the held data settles before the synchronised
                                        check                      flag that qualifies it
Enables of the control outputs' clamps  not timed                  a clamp opens or closes only while those
                                                                   outputs are 0 or the core reset clears their
                                                                   readers (assertion ``clamp_quiet``)
Drive and load                          BUFx4_ASAP7_75t_R on each  a modest neighbour, repeaters being the
                                        input, clocks included,    integrator's
                                        5 fF on each output
======================================  =========================  ==============================================

Every slice port meets a top register, which keeps the two levels' budgets
simple.

==========================================================  ====================  ==========================================
Slice ports                                                 Budget                Reason
==========================================================  ====================  ==========================================
``lane_req_valid``, ``lane_req_addr``, ``lane_req_quad``    input 150 ps (16%)    the L0 lookup and texel select follow in
                                                                                  the same cycle, and the request register
                                                                                  sits just above the north edge
``fill_valid``, ``fill_entry``, ``fill_data``, ``rst_n``    input 300 ps (33%)    the fill writes the SRAMs in the same
                                                                                  cycle through the fill priority mux, and
                                                                                  ``rst_n`` fans out to all slice registers
all other inputs, ``scan_in`` included                      input 360 ps (40%)    top register, channel and the route over
                                                                                  the inner slices
all outputs                                                 output 450 ps (50%)   route, clamp and top register
Drive and load                                              BUFx4_ASAP7_75t_R on  the clamp and a short route in the top
                                                            each input, 4 fF on
                                                            each output
==========================================================  ====================  ==========================================

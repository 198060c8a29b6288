Protocol models
===============

Two jobs of Vanadinite-TC are ordering and replay protocols: the lanes' block
requests, which come back out of order from four banks and must be consumed in
request order, and the L1 bank's miss handling, which merges misses and replays
them after the fill. We checked both in Murphi before their RTL was written, and
both now follow the bank RTL's handling of blocked misses. The
message model follows block requests from the lane through the crossbar, the
banks, the L2 port, the decoder and the sequencer back to the lane head. The
bank pipeline model runs one bank's L, C and R stages cycle by cycle with its
tag macros, valid bits, tracker and waiter table.

``make model`` runs both with ``model/run.sh``. It generates each verifier with
rumur (4 threads), compiles it with ``cc -O2 -mcx16`` and runs it for at most
300 s. An error, a deadlock or a time-out fails the target. The models are not
part of CI.

Message model
-------------

``model/vtc_messages.m`` has one rule per message step. A rule fires whenever
its message can move, so every interleaving of the lanes, banks and the L2 is
explored. Each lane keeps the design's lane queue, with one footprint per entry
as a list of up to two blocks in t0..t3 order. At acceptance the L0 decides
which blocks hit. The request step then marks each missing block as shared (equal
to the lane's most recent request) or sends it as a new request with the next
sequence number, under the crossbar credit and the outstanding limit. The head
takes blocks in the same order, new ones from the refill buffer and shared ones
from the last-refill register, writes each into that register and the L0, and
frees the entry.

In the top, a block request waits in the lane's crossbar FIFO and moves to its
bank's input FIFO under a bank credit. The bank looks the line up. A hit goes
to the result FIFO under a result credit, a miss joins the tracker entry for
its line or allocates one, and the entry's miss goes to the L2 under an L2
credit. The L2 returns the credit when it takes the request and the fill at
any time after, in any order across entries. After the fill
every waiter is replayed through the lookup stage, ahead of new requests. A
miss that can neither join an entry nor allocate one moves from the lookup
stage to the bank's retry register, as in the RTL. The lookup stage takes a
replay first, then the retry register, then the input FIFO, and the FIFO waits
while the retry register is full. A retry that would be blocked again leaves
the state as it was, so only a retry that gets through is a step. The
decoder arbiter takes a result that its lane is owed now (with a refill credit)
when one exists, and any result otherwise. The sequencer sends an owed block to
the refill buffer and parks any other in slot {lane, seq}. A parked block is
sent when it is owed and its lane has a credit.

Data is modelled as a version number for each line. The texture memory can be
written (version 0 to 1) only while the unit is drained, immediately followed
by the invalidate pulse, which clears the L0, the L1 valid bits and the
most-recent-request match. Every block that a lane takes, from the L0, the
refill buffer or the last-refill register, must be the block that the
footprint asked for, at the memory's current version.

.. list-table:: Message model size
   :header-rows: 1

   * - item
     - model
     - design
   * - lanes, banks
     - 2, 2
     - 4, 4
   * - lines (one block each)
     - 3: lines 0 and 1 in bank 0, line 2 in bank 1
     - any
   * - footprints
     - lane 0: block 0, block 1, or blocks 0 then 1; lane 1: block 0 or block 2
     - up to 4 blocks
   * - lane queue, parking slots per lane (sequence range)
     - 2, 2
     - 16, 16
   * - crossbar, bank input, bank result, refill credits
     - 1 each
     - 4 each
   * - tracker entries, waiters per bank
     - 2, 2
     - 8, 16
   * - L2 credits
     - 1
     - L2_CREDITS register
   * - L0
     - one entry (the last block taken)
     - L0_ENTRIES quads

The model fails on any of these:

- a lane takes the wrong block, or a block of an older version, at the head or
  on an L0 hit;
- a refill reaches the lane out of sequence order;
- a message reaches a state that does not expect it: a fill for an entry that
  is not waiting, a second L2 request for one entry, a block for a parking slot
  that is in use, a refill or result without a credit, a miss on a line whose
  entry is already filled, a blocked miss while the retry register is full;
- a credit counter plus the entries it guards differs from the loop's size
  (lane queue, crossbar, bank input, bank result, refill and L2 credits);
- an outstanding block request is held in no place or in two;
- two tracker entries hold one line, or an entry has no waiter;
- no rule can move (deadlock).

Bank pipeline model
-------------------

``model/vtc_bank_pipeline.m`` follows ``vtc_bank``, ``vtc_tracker`` and
``vtc_bank_fifo`` cycle by cycle. It has a single rule, the clock, whose
parameters are the inputs of one cycle: a new request for one of four lines or
none, a fill for one pending tracker entry or none, and a result credit back
from the top or none. The rule first works out the RTL's combinational signals
from the registers (tag compare, line match, reserved ways, free entry and
waiter slot, replay candidate, the stage C outcome and the stage L select) and
then updates every register and table as the clock edge does.

Stage L has no register of its own. In the cycle a request is selected, its set
address goes to the four tag macros, and at the edge the request moves into the
stage C register. The selection order is:

#. a replay, the lowest-numbered waiter whose entry is filled;
#. the retry register;
#. the head of the input FIFO, which also waits while the request in C is a
   lookup that could be blocked.

Nothing is selected while a fill is written or while C holds a request that
stays there. C compares the tag macro outputs with the valid flops as they are
in that cycle. A hit without a result credit waits in C, and since nothing is
selected meanwhile, the macro outputs that it compares stay as they were. A
replay reads no tag macro and takes its set and way from its entry.

A lookup leaves C in one of four ways:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - hit with a result credit
     - the data read is launched
   * - miss that can join a pending entry or allocate one
     - the request is added to the waiter table (after an allocation, as the
       entry's first waiter)
   * - miss that is blocked (no waiter slot, or no line match and no free
       entry or no free way in the set)
     - the request moves to the retry register
   * - any lookup in a cycle with a fill, whatever its set
     - the request moves to the retry register and repeats its lookup later

The retry register holds one request. It is counted as an L1 miss when it
goes there blocked, and a lookup cut short by a fill is counted at its repeat,
so each request gives exactly one ``ev_l1_hit`` or ``ev_l1_miss``. The line
match counts only pending entries. The reserved ways count pending entries and
filled entries whose waiters still replay. An entry frees when one of its
replays finishes C and no waiter for it remains in the table. The allocation
clears the victim's valid bit, and the fill writes the tag, both data macros
and the valid bit of the entry's way.

Stage R and the result register only delay the data macro output, which a
fill write leaves unchanged, so the model checks the answer as the data read
launches. The result credit is taken at the launch and may come back in any
later cycle.

.. list-table:: Bank pipeline model size
   :header-rows: 1

   * - item
     - model
     - design
   * - sets, ways
     - 2, 2
     - 64, 4
   * - lines
     - 4: lines 0, 1 and 2 in set 0, line 3 in set 1
     - any
   * - requests in flight
     - 4, interchangeable (symmetry reduced)
     - bounded by the credits
   * - input FIFO, result credits
     - 2, 1
     - 4, 4
   * - tracker entries, waiter slots, retry register
     - 2, 2, 1
     - 8, 16, 1

Four requests are the fewest at which the retry register matters. A blocked
miss needs two requests in the tracker, and a second lookup can only meet it
from behind. With two entries and two ways, a set runs out of ways exactly
when the tracker runs out of entries, so the two conditions are not told apart.

The model fails on any of these:

- an answer carries a line other than the request's (a stale tag, or a way
  that was refilled under a waiter);
- C compares tags read for another set, a line is valid in two ways, or a miss
  allocates for a line that its set holds;
- a fill writes a way that another live entry holds or that a waiter still
  needs, or a pending entry's way is valid before its fill;
- a replay reads an entry that is not filled or a way that is not valid;
- the retry register is written while it holds a request that is not leaving;
- a request is held in no place or in two (FIFO, C, retry register, waiter
  table), or is counted as a hit or miss twice or not at all;
- the bank stops with work in it (deadlock), or runs on for more than four
  cycles without answering when no input can arrive.

The last check stands in for a liveness property. Every input (a FIFO slot, a
fill, a credit) is used up by work that only the bank can finish, so once none
is possible the bank must answer on its own. A ``liveness`` property gave the
same result, but rumur took more than three minutes to prove it on one thread.

Decisions
---------

These points are settled in the RTL and in the models.

.. list-table::
   :header-rows: 1

   * - point
     - decision
   * - where a blocked miss waits
     - in the one-entry retry register, not in C (see the finding below)
   * - stage L select
     - replays, then the retry register, then the input FIFO. The FIFO waits
       while the retry register is full or while the lookup in C could be
       blocked, so the retry register is always free for that lookup.
   * - the allocating request
     - is the entry's first waiter and takes a waiter slot
   * - a fill cycle
     - nothing enters C, a replay in C stays, and every lookup in C moves to
       the retry register, whatever its set
   * - hit without a result credit
     - waits in C, and no tag macro is read until it leaves
   * - valid bits
     - are read in C in the compare cycle, so a way cleared by an allocation
       in the cycle before is seen as a miss
   * - join
     - only to an entry that is still pending. A request to a filled line hits.
   * - replay order
     - the lowest-numbered waiter whose entry is filled. Its slot frees as it
       enters C, and the entry and its way are freed when the last replay
       finishes C.
   * - choice of entry and waiter slot
     - the lowest-numbered free one
   * - victim
     - the round-robin pointer's way, or the next way after it that no entry
       holds. The pointer moves to the way after the victim.
   * - decoder arbiter
     - when any bank result is owed now and its lane has a refill credit, the
       arbiter takes one of those, otherwise any
   * - invalidate
     - is only pulsed drained. The texture memory is written only while the
       unit is drained, before the pulse.

Findings
--------

**A miss that stalls in stage C deadlocks the bank.** The first plan stalled
the pipeline in C when the waiter table was full, or when a new entry was
needed and none was free or every way of the set was held. Entries, waiters
and ways are freed only when the waiters of a filled entry launch their data
reads, and those replays must pass through C. With C held by the stalled miss,
nothing moves again. Both models found it. The first bank pipeline model,
which had a stage L register and reread the tags in place after a fill, gave
this trace:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 1, 2
     - requests 0 and 1 for line 0 (set 0) arrive, then request 2 for line 3
       (set 1)
   * - 4
     - request 0 misses in C and allocates entry 0 with way 0 (waiter 0)
   * - 5
     - request 1 misses in C and joins entry 0 (waiter 1), so the waiter
       table is full. Request 2 moves into C.
   * - 6
     - request 2 misses and has no waiter slot, so it stalls in C. The fill
       for entry 0 arrives and waiter 0 enters L as a replay.
   * - 7 on
     - the replay waits for C, and C waits for a waiter slot

The message model reached the same state from two quads. Lane 0 needs blocks
0 and 1 and lane 1 needs block 0. Bank 0 allocates an entry for line 0 for
lane 0, adds lane 1 as its second waiter, and then stalls lane 0's request for
line 1, so the fill of line 0 can never be replayed. At full size the same
happens with 16 waiters, with 8 entries, or with four misses outstanding in one
set.

The RTL clears C instead of stalling it. A blocked miss, and every lookup in C
during a fill, moves to the retry register, and replays go ahead of it into
stage L. In the trace above, request 2 goes to the retry register as soon as
it finds no waiter slot. After the fill, waiters 0 and 1 replay through C one
after the other, the second one frees entry 0, and request 2 then comes back
from the retry register, misses again and allocates an entry. Both models now
find no error. An
earlier fix, which let a new request into L only when a miss would still find
a free entry, waiter slot and way, is no longer used. It held back hits as
well as misses whenever the tracker was nearly full.

**A lookup never meets a filled entry.** Replays go ahead of lookups, and a
fill sends any lookup in C to the retry register, so when a lookup is in C
every entry is free or pending. The model checks this as an invariant. Two
consequences follow. The reserved ways would give the same result if they
counted pending entries only, and a planted fault of that kind is not caught
(see below). And a blocked miss in C can only be waiting for a fill, because
nothing else frees an entry or a waiter slot, and that fill moves it to the
retry register anyway. A variant in which a blocked miss simply waits in C
(with its miss event counted when it goes through) also passes every check.
The retry register is therefore needed for the fill case, while moving a
blocked miss there at once is not needed for correctness. It does cost power,
since the request goes back and forth between the retry register and C and
reads the four tag macros every second cycle until the fill arrives.

The testbench takes each form of the deadlock as a test, each with a long L2
latency and with the texels checked:

- one bank, 16 block requests to one missing line from several lanes (filling
  the waiter table), then one to another line;
- one bank, 9 different missing lines (tracker entries);
- one bank, 5 different missing lines in one set (ways);
- each of these with a hit to a resident line queued behind the blocked miss,
  which must come back only after the blocked miss has gone through C again;
- a fill that arrives while a hit waits in C for a result credit (no result
  credit returned for a while), so that the hit repeats its lookup and is
  counted once in ``L1_HITS``;
- a fill to one set while a lookup to the other set is in C.

**Planted faults.** Each model was seen to fail on a planted fault in a
scratch copy:

.. list-table::
   :header-rows: 1

   * - model
     - planted fault
     - result
   * - message
     - the invalidate pulse keeps the most-recent-request match
     - "head took stale data" after 6,295 states
   * - message
     - a blocked miss waits in the lookup stage (the first plan)
     - deadlock after 211,953 states
   * - bank pipeline
     - a lookup in C stays there during a fill
     - "miss on a line that its set holds" after 820 states
   * - bank pipeline
     - the victim may be a way that another entry holds
     - "fill into a way that another entry holds" after 8,716 states
   * - bank pipeline
     - the FIFO ignores a lookup in C that could be blocked
     - "retry register overwritten" after 693 states
   * - bank pipeline
     - replays wait while the retry register is full
     - "no progress with every input used up" after 4,193 states
   * - bank pipeline
     - a blocked miss stays in C, with its miss event counted each cycle
     - "request counted twice" after 604 states
   * - bank pipeline
     - the reserved ways count pending entries only
     - no error (3,211,064 states), as explained above

Cuts and what the models leave out
----------------------------------

The first message model (four blocks, every footprint kind in both lanes, an
L0 and L1 that could lose any line at any time, the texel join and a separate
stop-and-drain phase for invalidate) had explored about 12 million states
after five minutes, with about a million more still queued. To bring it under
the limit we made these cuts, and the models do not check what they remove:

- Each line holds one block. Merges of different blocks of one line are
  therefore not in the message model. The bank pipeline model works on lines
  and covers them.
- Footprints are restricted per lane (see the size table), so a two-block
  footprint is only in lane 0 and bank 1 is only reached by lane 1.
- The L0 holds only the last block taken, and neither the L0 nor the L1 drops
  a line except at invalidate. L1 replacement is checked in the bank pipeline
  model only.
- The texel FIFOs and the texel join are left out. A footprint leaves the
  lane as soon as its last block is taken.
- The stop-and-drain phase of invalidate is folded into the guard of the
  pulse, and only line 0 is ever written.
- A fill does not send a request in the lookup stage to the retry register,
  because a lookup step reads the L1 at once and cannot see a stale tag. The
  order that the RTL gives then (replays ahead of that request) is reached in
  the model when the request arrives just after the fill.
- The decoder's two stages, the hold registers beside the parking macros and
  the single parking port are not modelled. A decoded block reaches the
  sequencer in the step that takes it from the result FIFO.

The bank pipeline model leaves out data versions and invalidate with a memory
write (the message model checks those), the L2 port, the credit loops' own
delays (a new request, a fill and a credit may come in any cycle that the
counts allow), stage R and the result register (see above), the block and
format fields, the ``busy`` output and the event registers themselves (their
pulses are checked as described). Reset and the power sequences are outside
both models.

Results
-------

Final runs of ``make model`` (rumur 2025.02.02, 4 threads, ``--pack-state
off``, ``cc -O2 -mcx16``):

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 8,206,468
     - 40,058,159
     - 221 s
     - no error
   * - bank pipeline
     - 3,211,064
     - 17,095,993
     - 54 s
     - no error

Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked from the requirements and the plan alone. Each row gives a fault they
showed with a concrete case, how severe it is, what was changed, and the bench
run or flow run that covers it. Rows R1 to R12 come from that review. Rows S1
to S4 come from a second pass over the refined design, and give how the design
handles each case. Row P1 is the finding of the protocol models, and row T1
comes from the throughput runs of the testbench on the RTL. Rows C1 to C4 come
from a review of the changes made after the first routed runs of both levels,
by a reader who had no part in them. Bench runs are named by their ``+test``
name, and a run that has not been made yet is marked "not yet run".

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The refill bus had no flow control. A lane whose head waits (an older L2
       miss, or ``tex_ready`` low) is sent blocks that only the head can take.
       The third one is dropped and the unit deadlocks. Holding 16 blocks in a
       slice would cost 8,192 flops.
     - high
     - Each slice has a refill buffer of ``REFILL_CREDITS`` blocks and returns
       a credit as the head takes each one. A block whose lane has no credit
       stays parked.
     - ``stall`` (``tex_ready`` held low, lane 0 waiting on an L2 miss while
       the others stream L0 misses that hit L1)
   * - R2
     - Sequence numbers outlived a power cycle. Lane 0 has used 7 numbers when
       the slices go off. After power-up the lane sends 0 while the top owes 7,
       so the block is parked as early and the lane hangs.
     - high
     - All per-lane and per-bank state in the top is reset by ``slice_rst_n``
       with the slices.
     - ``power`` (off, on, off with 7 sequence numbers used before the first
       power-down, texels checked after power-up)
   * - R3
     - Single-ported parking cost the refill rate. With round-robin bank
       arbitration a lane's blocks come out of order (B, C, A, D). Each parked
       block costs a write and a read on the one port, giving 4 blocks in 5
       cycles against a goal of 0.99.
     - high
     - The decoder arbiter prefers a result its lane is owed now, and four
       hold registers after the decoder let a parked read and a decoder
       result share a cycle and keep the early blocks of lanes that run ahead
       off the parking port.
     - ``workload`` (``refill_blocks_per_cycle`` and the parked fraction, with
       bank conflicts in the traffic)
   * - R4
     - Reusing an earlier block request lost data. Footprint A requests blocks
       k and k+1, the next footprint needs only k and reuses A's request, and
       at the head finds k neither on the bus nor in the L0.
     - high
     - A block reuses only the lane's most recent request, and the head keeps
       the last block it took in a 512-bit register.
     - ``walk`` (random walks across block edges at odd x and y, one lane
       wrapping at 4095)
   * - R5
     - The 5-cycle hit bound ignored the texel join. A lane that hits waits for
       a lane of the same quad that misses, so the quad leaves after about 16
       cycles.
     - medium
     - The bound applies to a quad whose four footprints all hit, with nothing
       older in any lane. The goal ``bench_hit_latency_cycles`` of at most 5 is
       locked.
     - ``hits`` (``hit_latency_cycles``)
   * - R6
     - A core reset alone left the L2 and the regulator out of step. A request
       made before the reset came back after it under a reused tag, and credits
       overran. A reset of the power controller in mid-sequence could unclamp a
       rail that was still switching.
     - high
     - The L2 shares ``rst_n``, so a core reset cancels its outstanding
       requests. After a core reset the power controller starts clamped with the
       slices in reset, and unclamps only when the synchronised acknowledge
       matches its request.
     - ``core_reset`` (mid-traffic with L2 misses outstanding, then a request
       and an access in the first cycle after, and a core reset during
       power-down)
   * - R7
     - A fabric reset alone reset control values the core was using (requester
       number, power bit, credit count), so traffic broke or a power-down
       started.
     - high
     - The registers live on ``clk`` and are reset by ``rst_n`` only. The AHB
       slave reaches them through a request and acknowledge handshake and
       answers ERROR while the core is in reset.
     - ``fabric_reset`` (mid-traffic, then an AHB access in the first cycle
       after), ``core_reset`` (AHB access during a core reset)
   * - R8
     - Scan shift ran the slice chains through live clamps. The clamp enable
       flop is itself on a chain, so a 0011 flush clamps the slices'
       ``scan_out`` half the time.
     - medium
     - ``scan_en`` opens every clamp.
     - scan shift simulation (``make check-scan``) through all 40 chains from
       the top's ports, the slice chains through their clamps (``top-final-3``
       with the slice of ``slice-eco-10``)
   * - R9
     - A 40 um centre column could not hold the crossbar, decoder and sequencer
       beside the 33.25 um macro stack, and the 1,042 macro pins and over 700
       slice pins had a 6.75 um slot to escape through.
     - medium
     - The column is 70 um, with the macros stacked in its middle and about
       16 um of logic on each side. The top is about 470 x 188 um.
     - first top placement (column utilization, congestion map and picture in
       its run record)
   * - R10
     - The two 84 um data macros cannot stand end to end on a 138 um edge, and
       side by side the outer one's pins face the inner one's back. The plan's
       area at 54% gives 92 x 138 um, not 95 x 142 um.
     - medium
     - The slice is about 92 x 138 um until RTL freeze. The data macros stand
       side by side with an 11 um pin channel, or lie along the north and south
       edges with pins facing in, as the first placement decides.
     - first slice placement (macro placement, congestion and picture in its
       run record)
   * - R11
     - The limits locked values the requirements leave open (driver, load and
       the budgets of ``req_ready``, ``tex_ready``, ``rst_n``, scan and the
       regulator request). The ``cells`` ceiling of twice the estimate was read
       as a relaxed target.
     - medium
     - Only the port budgets the requirements fix are locked, and the
       specification chooses the rest. The ``cells`` ceiling stays at twice
       each level's estimate, ``L0_ENTRIES`` brings the slice nearest 22,000,
       and the README reports the measured counts.
     - ``signoff run --only lock,design,bench`` and ``signoff run --early`` on
       both levels
   * - R12
     - The IR split was not derived from the bumps that fit. A 50 um array
       gives a 92 x 138 um slice about six sites for ``VDD_TX`` and ``VSS``
       together, so the top's share of 1.9% was likely short while the slice
       kept 0.5%.
     - medium
     - Each bump site is assigned to a rail, and the split is 0.3% slice and
       2.1% top at the workload's power.
     - ``ir`` at both levels with the bump sites as sources, and a trial top
       grid sized before routing
   * - S1
     - A core reset during a power-down leaves ``tx_pwr_ack`` high from before
       the reset, which a new request could take as its answer and unclamp a
       rail that is switching off.
     - high
     - ``tx_pwr_req`` resets to 0, and the controller waits until the
       acknowledge is seen low for 4 cycles in a row before it raises the
       request again.
     - ``core_reset`` (core reset while the acknowledge of a power-down is
       still 1)
   * - S2
     - Footprints accepted after an invalidate could return old data from the L0,
       the L1 or a reused block request.
     - high
     - The invalidate drains the unit, then clears the L0 and L1 valid bits and
       the most recent request match, before acceptance resumes.
     - ``invalidate`` (texture rewritten in mid-traffic, new data checked on
       quads accepted after the write completes)
   * - S3
     - ``L2_CREDITS`` and ``REQUESTER`` changed under traffic would corrupt the
       credit count or the return routing.
     - medium
     - Both are taken at the first ``ENABLE`` only and later writes are
       ignored. ``ENABLE`` resets to 0 and no quad is accepted before it.
     - ``registers`` (writes after ``ENABLE`` ignored), ``credits`` (one L2
       credit, returned late)
   * - S4
     - The refill credit loop is 4 cycles (sequencer, bus register, slice
       buffer, credit register, clamp register), so fewer than 4 credits
       cannot feed one lane at one block a cycle.
     - medium
     - Each lane has 4 refill credits and 4 buffer entries, from the 4-cycle
       loop. The uneven stream (lane 0 at x = y = 3 mod 4, the others one
       block each) is in the throughput runs, as a random stream and as
       three fixed ones of 64 quads sent 12 times. With four hold registers
       after the decoder the lowest rate over a sample of 1,003 such streams
       is 0.937 blocks a cycle (median 0.982), so the case is still open.
     - ``uneven``
   * - P1
     - A miss blocked in stage C (no free waiter slot, no free entry, or all
       four ways of its set reserved) stalled the bank pipeline there.
       Entries, waiter slots and ways are freed only by replays, which must
       pass through C, so the bank deadlocks. For example, 16 requests for
       one missing line fill the waiter table, and a miss on another line then
       holds C while the fill's replays wait for it.
     - high
     - A blocked miss moves to a one-entry retry register. Stage L takes
       replays first, then the retry register, then the input FIFO, and the
       FIFO waits while the retry register is full or the lookup in C could
       be blocked.
     - ``make model`` (both models), ``l1_miss``
   * - T1
     - On the uneven stream, lanes that need one block a footprint ran ahead
       of lane 0. Their blocks came back long before they were owed and were
       parked, and the single-ported parking macros saturated. The refill rate
       was 0.62 blocks a cycle on the uneven stream, and 0.958 with a parked
       fraction of 0.41 on the peak workload.
     - high
     - Quads are numbered and each bank's crossbar arbiter sends the oldest
       quad first. A lane stops issuing 8 quads ahead of the texel join. The
       result buffers hold a result that is not owed yet. Four hold
       registers after the decoder keep the blocks of lanes waiting on the
       join. The first fixed uneven stream parked 947 of 5,376 blocks at
       0.892 blocks a cycle with one hold register, and parks 2 at 0.994 with
       four (RTL of commit 9b0796d). Parking no longer costs cycles on these
       streams (20 parked blocks at no cost on the second fixed stream), but
       the lowest rate over 1,003 of them is 0.937 blocks a cycle. The peak
       workload parks nothing.
     - ``uneven``, ``workload``
   * - C1
     - The corrected size still leaves the whole unit at
       4 x 42,220 + 42,221 = 211,101 cells against the requirements' estimate
       of about 105,000. The whole L0 is 13,117 cells of a slice, so no setting
       of ``L0_ENTRIES`` closes the gap. Most of the excess is storage,
       for example the four-block refill buffer (2,052 flops in each slice) and
       the texel FIFOs of the top (2,048 flops).
     - high
     - None to the design. The requirements give every cell count as an
       estimate, so the estimate is corrected and the ``cells`` ceiling stays at
       twice it. The refill buffer depth follows from the 4-cycle refill credit
       loop (S4). The specification gives the flops and cells of each unit so
       that the total can be followed.
     - flop and cell table in the specification (section Sizes and margins),
       generated by ``make unit-counts`` from the synthesized netlists of
       ``slice-place-7`` and ``top-place-7``
   * - C2
     - The IR split of 0.3% to the slice and 2.1% to the top is kept although
       the routed slice already measures 0.313%, and the top's share on
       ``VDD_TX`` and ``VSS`` has never been measured, because neither net was
       in one piece.
     - medium
     - The split stays. The slice grid is strengthened at the tag SRAMs, and
       the top's ``VDD_TX`` and ``VSS`` are judged once each is one net on one
       grid.
     - ``ir`` at both levels on all three nets, and the sum of the two levels
       against 3% at 1.25 times the workload's power. Not yet run, because it
       needs routed runs of the corrected grid.
   * - C3
     - Giving bump sites to the rails in turn, by count, puts 12 sites on
       ``VDD`` for its 45 mA and leaves ``VDD_TX`` (108 mA) and ``VSS``
       (153 mA) with 25 to 33% more current a site than the routed top.
     - medium
     - Sites are shared out by current. Over each slice about one site is
       ``VDD``, in the row next to a strip, three are ``VDD_TX`` and four
       ``VSS``, and the centre column and margins keep ``VDD`` and ``VSS``.
     - ``ir`` at the top with the bump sites as sources, and the bump table in
       the integration notes. Not yet run, because it needs a routed top with
       the corrected grid.
   * - C4
     - The slice clock pins were 502 to 556 ps after the root at SS, of which
       only 236.5 ps is the slice's own tree. The top's wire from the root
       scales 1.5 to 2 times from FF to SS while the trees scale 1.67 times, so
       a balance at SS leaves 14 to 31 ps of skew at FF. With 5% OCV on about
       305 ps each side, every path from a slice into the top needs about
       70 ps of minimum delay.
     - high
     - The clock to each slice leaves its root gate as a buffered branch on M6
       and M7. The top's per-lane registers that exchange data with the slice
       are clocked from that branch and placed beside it, so that the long
       branch is common to launch and capture. The remaining skew between a
       branch and the centre column, with the hold margin it needs, goes into
       the specification at SS and FF once that tree is built.
     - clock tree run of the top with insertion delay and skew at SS and FF
       across the hierarchy, flat hold at FF and the hold-buffer count. Not
       yet run, because it needs a routed top with the corrected tree.

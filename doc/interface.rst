Ports and registers
===================

Vanadinite-TC is seen from outside through the ports and registers of
``vtc_top``, listed here with the ports of the hardened ``vtc_slice``. The
design behind them, the port budgets and the address and block formats are in
the *Vanadinite-TC specification*.

Top ports
---------

Each link on ``clk`` is sampled at the rising edge. The value in reset is the
value from the first edge that samples the reset low until the reset ends.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 17 50

   * - Port
     - Dir
     - Width
     - In reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, synchronous to ``clk``, active low, held low for at
       least two ``clk`` edges
   * - ``req_valid``
     - in
     - 1
     - ignored
     - a quad is offered
   * - ``req_ready``
     - out
     - 1
     - 0
     - the top takes a quad at the next edge if ``req_valid`` is 1 (register
       output)
   * - ``req_addr``
     - in
     - 160
     - ignored
     - footprint address of lane i in [40i+39:40i]

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 17 50

   * - Port
     - Dir
     - Width
     - In reset
     - Meaning
   * - ``tex_valid``
     - out
     - 1
     - 0
     - a quad's texels are offered
   * - ``tex_ready``
     - in
     - 1
     - ignored
     - the filter unit takes them
   * - ``tex_data``
     - out
     - 512
     - not defined
     - texels of lane i in [128i+127:128i], t0 to t3 from the low bits up

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 17 50

   * - Port
     - Dir
     - Width
     - In reset
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - 0
     - a line request (register output)
   * - ``l2_req_data``
     - out
     - 48
     - not defined
     - requester [47:39], tag {bank, entry} [38:34], line address [33:0]
       (register output)
   * - ``l2_req_credit``
     - in
     - 1
     - must be 0
     - each cycle at 1 returns one request credit
   * - ``l2_rsp_valid``
     - in
     - 1
     - must be 0
     - a line return
   * - ``l2_rsp_tag``
     - in
     - 5
     - ignored
     - tag of the request being answered
   * - ``l2_rsp_data``
     - in
     - 256
     - ignored
     - the line, block {y[2], x[2]} in [64b +: 64]

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 17 50

   * - Port
     - Dir
     - Width
     - In reset
     - Meaning
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     -
     - fabric reset, synchronous to ``hclk``, active low
   * - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``
     - in
     - 1, 2, 1, 3, 1
     - ignored
     - AHB-Lite address phase
   * - ``haddr``
     - in
     - 12
     - ignored
     - byte address in a 4 KB window
   * - ``hwdata``
     - in
     - 32
     - ignored
     - write data
   * - ``hreadyout``
     - out
     - 1
     - 1
     - AHB-Lite ready (register output)
   * - ``hresp``
     - out
     - 1
     - 0
     - 1 for ERROR (register output)
   * - ``hrdata``
     - out
     - 32
     - 0
     - read data (register output)
   * - ``tx_pwr_req``
     - out
     - 1
     - 0 (``rst_n``)
     - asks the regulator for ``VDD_TX`` (register output)
   * - ``tx_pwr_ack``
     - in
     - 1
     -
     - the regulator's answer, asynchronous
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in scan shift, 0 otherwise
   * - ``scan_in``
     - in
     - 40
     -
     - top chains in [7:0] (chain 7 on ``hclk``, unread in the RTL), slice i
       in [8i+15:8i+8]
   * - ``scan_out``
     - out
     - 40
     -
     - same split, the top's bits 0 in the RTL and a slice's through its
       clamp

The AHB outputs take their reset values from the first ``hclk`` edge that
samples ``hresetn`` low. ``hreadyout``, ``hresp`` and ``hrdata`` are not
affected by ``rst_n`` alone. ``tex_data`` and ``l2_req_data`` are defined only
while their valid is 1.

Request and texel links
-----------------------

Both links follow the usual valid and ready rules, with a transfer at each
edge where both are 1.

* ``req_ready`` is a register and does not depend on ``req_valid``. It is 1
  only while the slices are on, ``CTRL.ENABLE`` is 1, no invalidate or
  power-down is under way and each lane has room. It follows a register write
  within two ``clk`` cycles, well before the AHB access completes.
* ``tex_valid`` does not depend on ``tex_ready``. Once 1 it stays 1 with
  ``tex_data`` unchanged until the transfer, except in a core reset.
* Quads leave in the order they were accepted. Lane i of the n-th quad out
  holds the texels of footprint i of the n-th quad in, decoded from the lines
  that the L2 returned.
* The unit does not watch the L2 for changes. A line stays in use until it is
  evicted, invalidated, or lost when the slices go off or the core is reset.

L2 port
-------

The L2 runs on ``clk`` and is reset by the same ``rst_n``.

* The top sends at most one request a cycle (``l2_req_valid`` at 1 for one
  cycle for each request), and only while its credit counter is at least 1.
  There is no ready.
* The counter is 0 after reset. It is loaded with ``L2_CREDITS`` within two
  cycles after ``CTRL.ENABLE`` is first written 1, so no request goes out
  before then. It then gains one for each cycle with ``l2_req_credit`` at 1 and
  loses one for each request. A pulse is registered at the east edge before it
  counts, so a credit returned in cycle t can pay for a request in cycle t+2 at
  the earliest. The L2 must keep the count at 127 or below and must send no
  credit before the first cycle with ``ENABLE`` at 1, and every pulse from then
  on counts.
* No two outstanding requests carry the same tag or the same line address. The
  requester field is ``REQUESTER`` as it stood at the first ``ENABLE``.
* The L2 answers each request exactly once, in any order, from the cycle after
  the request on, with at most one ``l2_rsp_valid`` a cycle. The tag must be
  that of an outstanding request. The top takes a return in any cycle.
* While ``rst_n`` is low, ``l2_rsp_valid`` and ``l2_req_credit`` must be 0.
  After ``rst_n`` rises no return or credit may arrive for a request made
  before the reset.

AHB-Lite slave
--------------

The slave answers word accesses only. An address phase is taken at an ``hclk``
edge (E0) where ``hsel``, ``htrans[1]`` and ``hready`` are 1. SEQ is handled as
NONSEQ, and IDLE and BUSY transfers get a zero-wait OKAY.

* A word access (``hsize`` = 2, ``haddr[1:0]`` = 0) to a mapped register holds
  ``hreadyout`` low while it crosses to ``clk`` and back, and then completes
  with OKAY. Reads and writes take the same time.
* Write data is taken from ``hwdata`` at E1, the edge after the address phase,
  and only ``hwdata[8:0]`` is kept, since no register has more writable bits.
  Read data is valid on ``hrdata`` in the cycle ``hreadyout`` returns to 1.
  ``hrdata`` changes only when a read completes with OKAY, and holds the last
  read value at other times.
* Any other size or alignment, an unmapped offset, or an access while the slave
  sees the core in reset gets the two-cycle ERROR response: ``hresp`` = 1 with
  ``hreadyout`` = 0 after E0, then ``hresp`` = 1 with ``hreadyout`` = 1 after
  E1, ending at E2. The access has no effect.
* An access that is waiting when a core reset begins completes with OKAY, if
  the core half had already served it, or otherwise with ERROR. A write caught
  in this way is not in effect after the reset, and a read may return a value
  from before the reset.
* From the first ``hclk`` edge that samples ``hresetn`` low, ``hreadyout`` is 1
  and ``hresp`` is 0, and transfers are ignored.

The request for the core rises at E1 and is served at the second ``clk`` edge
after the first ``clk`` edge that follows E1, 1.82 to 2.73 ns after E1. The
table gives the resulting data phase in ``hclk`` cycles, up to the edge that
samples ``hreadyout`` at 1. A metastable synchroniser can add one cycle of its
receiving clock to each crossing, and an access to a counter can wait one more
``clk`` cycle for a pending carry, so a testbench should accept the ranges.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Data phase (``hclk`` cycles)
   * - single read or write, ``hreadyout`` high after E4 or E5
     - 5 or 6 (4 or 5 wait states)
   * - access whose address phase comes within 5 ``hclk`` cycles of the
       previous access's completion, which must wait for the previous
       acknowledge to fall
     - 5 to 8
   * - access whose address phase comes in the first ``hclk`` cycle after
       ``hresetn`` rises
     - 8 to 12, and within the next 12 cycles: 5 to 12
   * - ERROR response
     - 2
   * - any access while the slave sees the core in reset, from 2 to 3 ``hclk``
       cycles after the first ``clk`` edge that samples ``rst_n`` low until 16
       ``clk`` cycles plus 2 to 3 ``hclk`` cycles after ``rst_n`` rises
     - ERROR

Registers
---------

All registers are 32 bits wide at byte offsets in the 4 KB window. Bits that
are not listed read 0 and ignore writes. The registers live on ``clk`` and are
reset by ``rst_n`` only, so ``hresetn`` leaves them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 9 17 15 14 45

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5654_4301
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0002
     - [0] ``ENABLE``, [1] ``POWER`` (slices wanted on), [2] ``INVALIDATE``
       (write 1 starts, reads 1 until done)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0020
     - [0] ``STARTED``, [1] ``ON``, [2] ``INVALIDATING``, [3] ``TX_PWR_REQ``,
       [4] ``TX_PWR_ACK`` (synchronised), [5] ``DRAINED``
   * - 0x00C
     - ``REQUESTER``
     - RW until ``STARTED``
     - 0
     - [8:0] requester number
   * - 0x010
     - ``L2_CREDITS``
     - RW until ``STARTED``
     - 8
     - [5:0] initial L2 credit count
   * - 0x014
     - ``L2_CREDIT_COUNT``
     - RO
     - 0
     - [6:0] current L2 credit counter
   * - 0x020
     - ``REQUESTS``
     - RW, write clears
     - 0
     - quads accepted
   * - 0x024
     - ``L0_HITS``
     - RW, write clears
     - 0
     - footprints whose quads all hit L0, summed over lanes
   * - 0x028
     - ``L0_MISSES``
     - RW, write clears
     - 0
     - footprints with a quad that missed L0
   * - 0x02C
     - ``L1_HITS``
     - RW, write clears
     - 0
     - bank requests that hit L1 at their first lookup
   * - 0x030
     - ``L1_MISSES``
     - RW, write clears
     - 0
     - bank requests that missed L1 at their first lookup
   * - 0x034
     - ``REFILLS``
     - RW, write clears
     - 0
     - blocks sent on the refill bus
   * - 0x038
     - ``PARKED``
     - RW, write clears
     - 0
     - blocks written to parking
   * - 0x03C
     - ``STALLS``
     - RW, write clears
     - 0
     - cycles with ``req_valid`` = 1 and ``req_ready`` = 0

Offsets 0x018, 0x01C and 0x040 to 0xFFC are unmapped.

* ``STATUS`` shows live values. Its reset value assumes ``tx_pwr_ack`` low.
  ``STARTED`` is set in the cycle after ``ENABLE`` is first written 1 and stays
  set until a core reset, and the L2 credit counter is loaded at the next
  edge. ``ON`` means the slices are unclamped, so it also reads 1 while an
  invalidate or a power-down drains. ``DRAINED`` reads 1 whenever nothing is in
  flight in the top or any slice, also while quads can be accepted.
* Writes to ``ID``, ``STATUS`` and ``L2_CREDIT_COUNT`` are ignored with OKAY.
  Writes to ``REQUESTER`` and ``L2_CREDITS`` are ignored with OKAY once
  ``STARTED`` is 1.
* ``ENABLE`` resets to 0 and no quad is accepted before it is set. Clearing it
  stops acceptance, and quads in flight finish.
* A ``CTRL`` write sets ``ENABLE`` and ``POWER`` to the written bits. Writing
  ``INVALIDATE`` as 1 asks for an invalidate, and a request while one has not
  yet been pulsed merges with it. Writing it as 0 does nothing.
* A counter write clears the counter to 0 whatever the data, and the events of
  that cycle are lost. Counters are 32 bits and wrap. The event counters see
  their events a few cycles late, through the clamp registers. While the slices
  are off only ``STALLS`` counts.
* ``L1_HITS`` plus ``L1_MISSES`` equals the number of block requests that
  reached a bank. Each is counted once, at its first lookup that decides, and a
  miss that waits in the retry register counts as a miss.
* The L0 replacement order is not visible at the ports except in ``L0_HITS``,
  ``L0_MISSES`` and the latency, and the L1 victim order only in ``L1_HITS`` and
  ``L1_MISSES``. A testbench should not expect exact values of these counters in
  traffic that evicts.

Regulator handshake
-------------------

``tx_pwr_req`` and ``tx_pwr_ack`` form a four-phase handshake. The regulator
must follow these rules.

* It raises ``tx_pwr_ack`` only while ``tx_pwr_req`` is 1 and ``VDD_TX`` is
  within its operating range, and holds it while ``tx_pwr_req`` stays 1.
* After ``tx_pwr_req`` falls it drops ``tx_pwr_ack``, and it may switch
  ``VDD_TX`` off from then on. Once ``tx_pwr_req`` has fallen, it does not raise
  ``tx_pwr_ack`` again until ``tx_pwr_req`` has risen again.
* ``tx_pwr_ack`` is glitch free. Any delay is allowed, and the top waits as long
  as it takes.

Power sequence
--------------

The slices are powered up after each core reset, because ``POWER`` resets to
1. The steps below are those of the power controller, as seen at the ports.
"Seen" means through the two-flop synchroniser on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 6 54 10 10 20

   * - Step
     - Action
     - ``tx_pwr_req``
     - ``ON``
     - ``req_ready``
   * - 1
     - After ``rst_n`` rises, wait until ``tx_pwr_ack`` is seen 0 for 4 cycles
       in a row. ``tx_pwr_req`` rises at the fifth ``clk`` edge at the
       earliest.
     - 0
     - 0
     - 0
   * - 2
     - If ``POWER`` is 1, raise ``tx_pwr_req`` and wait until ``tx_pwr_ack`` is
       seen 1.
     - 1
     - 0
     - 0
   * - 3
     - Run the slice clocks with the slices in reset for 4 cycles, release the
       reset and run the clocks for 2 more cycles.
     - 1
     - 0
     - 0
   * - 4
     - Unclamp. Quads are accepted while ``ENABLE`` is 1.
     - 1
     - 1
     - as the link rules
   * - 5
     - On a ``POWER`` write of 0, stop accepting and wait until the unit has
       drained, which needs ``tex_ready`` to take all quads out and the L2 to
       answer all requests. The drain is not checked before the eighth cycle
       after acceptance stops.
     - 1
     - 1
     - 0
   * - 6
     - Clamp, and one cycle later hold the slices in reset with their clocks
       running for 4 cycles.
     - 1
     - 0
     - 0
   * - 7
     - Stop the clocks and drop ``tx_pwr_req`` at the same edge, and wait until
       ``tx_pwr_ack`` is seen 0. The slices are off. Go to step 2 when
       ``POWER`` is 1.
     - 0
     - 0
     - 0

While the slices are not on, ``req_ready`` stays 0, and the registers and the
L2 port keep answering. A power-down loses the contents of both cache levels.
The event counters, ``REQUESTER``, ``L2_CREDITS`` and the L2 credit counter are
kept.

Invalidate
----------

Writing ``CTRL.INVALIDATE`` as 1 stops acceptance, waits until the unit has
drained, clears the L0 and L1 valid bits of all slices and the lanes' record
of their most recent block request, and then accepts again, unless a
power-down is pending.
``CTRL.INVALIDATE`` and ``STATUS.INVALIDATING`` read 1 until it is done.
``req_ready`` falls at the latest one cycle after ``INVALIDATING`` is set. Each
quad accepted after the AHB response of the write returns data fetched
from the L2 after the invalidate. Quads accepted earlier may return data from
before.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Everything on ``clk`` is reset, the registers, counters and power
       controller included, and quads in flight are lost. ``req_ready``,
       ``tex_valid`` and ``l2_req_valid`` are 0 from the first edge that samples
       ``rst_n`` low. ``tx_pwr_req`` falls, so the regulator takes ``VDD_TX``
       through a full off and on cycle. The AHB slave keeps running and answers
       ERROR as described above.
   * - ``hresetn`` alone
     - Only the AHB slave and its half of the handshake are reset. Traffic,
       registers and the power state carry on. An access in progress gets no
       response, and the core half may still perform it, so a write may take
       effect.
   * - Both
     - Everything is reset. The two may end in either order. If ``hresetn``
       ends first, the slave answers ERROR until it sees the core out of reset.

A transfer at the edge that first samples ``rst_n`` low is void on all links,
because the reset wins. ``rst_n`` must be low for at least two ``clk`` edges,
because the slice clock branches take the reset from the second edge on.
``hresetn`` needs only one ``hclk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - First cycle after the reset ends
   * - ``req_ready``
     - 0 after ``rst_n``. It stays 0 until the slices are on and ``ENABLE`` has
       been written, so an offered quad waits.
   * - ``tex_valid``
     - 0 after ``rst_n``
   * - ``l2_req_valid``
     - 0 after ``rst_n``, and no request goes out before the first ``ENABLE``
   * - ``l2_rsp_valid``, ``l2_req_credit``
     - nothing is outstanding after ``rst_n``, so the L2 sends neither
   * - ``tx_pwr_req``
     - 0 after ``rst_n``, then as step 1 of the power sequence
   * - AHB after ``rst_n``
     - Every access gets ERROR for the time given in the AHB-Lite slave
       section (up to about 10 ``hclk`` cycles). Later accesses are served.
   * - AHB after ``hresetn``
     - ``hreadyout`` is 1 and an address phase in the first cycle is taken. The
       access waits, with ``hreadyout`` low, until the slave has seen the
       handshake acknowledge low for 4 cycles in a row, and takes as long as
       the AHB-Lite slave section gives for a first access.
   * - Other ports after ``hresetn``
     - unchanged

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two lanes ask for one block in the same cycle
     - Each lane sends a separate block request. The bank serves them one after
       the other, and each lane gets a decoded copy. The order between the
       lanes is free.
   * - Several lanes ask for blocks of one bank in the same cycle
     - The bank takes one a cycle, the request of the oldest quad first and
       lanes of equal age in turn. The others wait in their lanes' crossbar
       FIFOs.
   * - A lane is 8 quads ahead of the texel join
     - It stops sending block requests until the join catches up. Lookups and
       hits go on.
   * - One lane needs the same block for two footprints in a row
     - The second footprint reuses the first request, and the head hands it the
       last block it took.
   * - One lane needs block k again after a different block
     - A new request is sent for k.
   * - Two misses on one line (same or different lanes or blocks)
     - The first allocates a tracker entry and one L2 request. The second joins
       the entry as a waiter, and both are answered after the fill.
   * - A fill and a lookup in stage C in the same cycle, whatever the set
     - The fill writes first. The lookup goes to the retry register and repeats,
       so it sees the filled line, and is counted once.
   * - A hit in stage C without a result credit
     - It waits in C and no tags are read until it leaves.
   * - A request to a line whose fill has been written but whose waiters are
       still replaying
     - It hits the filled way. The entry takes no new waiter, and the way stays
       reserved until the last waiter has read it.
   * - A new miss when all four ways of its set are reserved, or no entry or
       waiter is free
     - It moves to the bank's retry register. Replays go ahead of it and free
       entries, waiters and ways, and new requests wait behind it. Bank results
       can therefore leave out of arrival order.
   * - A bank result that its lane is not owed yet
     - It stays in its result slot until its lane is owed it, the bank's four
       slots are full, or the lane has gone 3 cycles without a refill. Only
       then can it be parked.
   * - A parked read and a decoder result in the same cycle
     - The parked block takes the refill bus. The decoder result goes to a
       free hold register. If all four are full the decoder holds for a
       cycle, because the read has the parking port.
   * - Two blocks want the refill bus in one cycle
     - The parked block read in the previous cycle goes first, then the hold
       registers, then the decoder output. The others wait.
   * - A decoded block for slot {lane, seq}
     - The slot is always empty, because a lane's outstanding sequence numbers
       differ modulo 16.
   * - A lookup of a quad in the cycle after the head took its block
     - The install is not yet done, so the lookup misses and asks for the block
       again. The data are still correct.
   * - An L2 credit pulse and a request in one cycle
     - Both count, the request at once and the pulse one cycle later, so the
       counter ends where it was.
   * - An L2 return and a request for the same bank in one cycle
     - Independent. The return is for a different line.
   * - ``INVALIDATE`` written while traffic is in flight
     - Acceptance stops, quads in flight finish with the data they have, then
       both cache levels are cleared.
   * - ``INVALIDATE`` written while one is under way
     - It merges with the pending one if that has not yet been pulsed, and
       otherwise runs after it.
   * - ``INVALIDATE`` written during a power sequence, or while off
     - It waits for the sequence to end. If the slices end up on it runs, and if
       they end up off it is cleared without a pulse.
   * - ``INVALIDATE`` and ``POWER`` = 0 both pending while on
     - The invalidate runs first, then the power-down. No quad is accepted
       between them.
   * - ``POWER`` written during a power sequence
     - The value standing when the sequence ends decides the next one. A write
       of 0 and then 1 during a power-up has no effect. A power-down that
       follows a power-up accepts no quad between them.
   * - ``ENABLE`` written during a power sequence
     - It takes effect at once, but quads are accepted only once the slices are
       on.
   * - ``REQUESTER`` or ``L2_CREDITS`` written after the first ``ENABLE``
     - Ignored.
   * - A counter cleared in a cycle with an event
     - The counter reads 0 and the event is lost.
   * - A core reset during a power-down
     - The controller starts again at step 1 of the power sequence, clamped
       with ``tx_pwr_req`` low, so a stale acknowledge never unclamps the
       slices.

Slice ports
-----------

The slice is used only inside ``vtc_top``. Each input comes from a top
register. Valids, credits and ``invalidate`` are 0 while the slices are in
reset, and data inputs are defined only with their valid. Each output is a
slice register, which the top passes through a clamp and then a top register.
A credit pulse is one cycle at 1 and returns one credit, and credit counters
are full after reset. A fill comes no sooner than 5 cycles after its entry's
``miss_valid``, and a refill no sooner than 12 cycles after its block's
``blk_req_valid``.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - slice clock, from the top's clock gate for this slice
   * - ``rst_n``
     - in
     - 1
     - slice reset from the power controller, synchronous, active low
   * - ``invalidate``
     - in
     - 1
     - pulse, clears the L0 and L1 valid bits and the most recent request match,
       sent only while drained
   * - ``busy``
     - out
     - 1
     - the slice holds work (queue, FIFOs, buffers, tracker, waiters, pending
       output or credit), which keeps its clock gate open
   * - ``lane_req_valid``, ``lane_req_addr``, ``lane_req_quad``
     - in
     - 1, 40, 5
     - footprint for this lane, sent only with a credit, and its quad number
       (quads accepted before it since reset, modulo 32), the same in all four
       lanes
   * - ``lane_req_credit``
     - out
     - 1
     - a lane queue entry freed, the top starts with ``LANE_QUEUE_DEPTH`` (16)
   * - ``lane_tex_valid``, ``lane_tex_data``
     - out
     - 1, 128
     - a finished footprint and its texels. ``lane_tex_data`` may change
       while ``lane_tex_valid`` is 0.
   * - ``lane_tex_credit``
     - in
     - 1
     - a texel FIFO entry freed, the slice starts with ``TEX_CREDITS`` (4)
   * - ``blk_req_valid``, ``blk_req_addr``, ``blk_req_seq``, ``blk_req_quad``
     - out
     - 1, 36, 4, 5
     - block request with the lane's sequence number and the quad number of
       the footprint that issued it
   * - ``blk_req_credit``
     - in
     - 1
     - crossbar FIFO entry freed, the slice starts with ``BLOCK_REQ_CREDITS`` (4)
   * - ``bank_req_valid``, ``bank_req_addr``, ``bank_req_lane``,
       ``bank_req_seq``
     - in
     - 1, 36, 2, 4
     - request to this bank (its bank bits equal this bank), with the asking
       lane and its sequence number
   * - ``bank_req_credit``
     - out
     - 1
     - bank input FIFO entry freed, the top starts with ``BANK_REQ_CREDITS`` (4)
   * - ``bank_rsp_valid``, ``bank_rsp_lane``, ``bank_rsp_seq``,
       ``bank_rsp_format``, ``bank_rsp_block``
     - out
     - 1, 2, 4, 1, 64
     - compressed block found, with the request's lane, sequence number and
       format (handle[11])
   * - ``bank_rsp_credit``
     - in
     - 1
     - result slot freed, the slice starts with ``BANK_RSP_CREDITS`` (4)
   * - ``refill_valid``, ``refill_data``
     - in
     - 1, 512
     - decoded block for this lane, in request order, on a bus common to all
       slices
   * - ``refill_credit``
     - out
     - 1
     - the head took a refill block, the top starts with ``REFILL_CREDITS`` (4)
   * - ``miss_valid``, ``miss_entry``, ``miss_line``
     - out
     - 1, 3, 34
     - a tracker entry was allocated, fetch this line
   * - ``fill_valid``, ``fill_entry``, ``fill_data``
     - in
     - 1, 3, 256
     - L2 line for an outstanding entry of this bank, data on a bus common to
       all slices
   * - ``ev_l0_hit``, ``ev_l0_miss``
     - out
     - 1 each
     - pulse for each footprint looked up with all quads hit, or with a miss
   * - ``ev_l1_hit``, ``ev_l1_miss``
     - out
     - 1 each
     - one pulse for each bank request, at its first lookup that decides. A
       miss that goes to the retry register counts as a miss.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan, ``scan_out`` driven 0 in the RTL and stitched by the flow

Slice pins are on the north edge for ``lane_req_*`` and ``fill_*``, on the
south edge for ``lane_tex_*``, and on the inner edge for everything else.

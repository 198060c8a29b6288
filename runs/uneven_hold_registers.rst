Uneven stream: four hold registers after the decoder
=====================================================

The bench now sends a fixed uneven stream in run ``uneven``: 64 quads with lane
0 at x = y = 3 mod 4 (four blocks) and lanes 1 to 3 inside one block each, sent
once to warm the L1 and then 12 times back to back. On the RTL with one hold
register it measured 0.892 blocks a cycle, with 947 of its 5,376 refills
parked, against the random uneven stream's 0.961.

Cause
-----

We counted, with a probe around the testbench that is not part of the bench,
what the decoder and the parking port did from the last quad of the first pass
to the last quad of the twelfth (5,525 cycles). Lanes 1 to 3 run up to 8 quads
ahead of the texel join, so their texel FIFOs and refill buffers fill and their
next blocks leave the decoder owed but without a refill credit. The one hold
register was full 74% of the time, so those blocks were parked:

::

  PROBE bus 4908 (lanes 2815 697 698 698) pick 4902 stall 306 read 912 write 910
  PROBE nopick: not_offered 355 offered_but_stalled 260

Each parked block takes the single port twice. When a read went out while the
decoder's block also had to be parked, the decoder was held (306 cycles), and
because every block passes the decoder exactly once such a cycle is lost for
good. Lane 0 never lacked a refill credit in this window.

Fix
---

Four hold registers instead of one (commit 9b0796d). A block that is not sent
goes to any free one, the lowest-numbered owed one is sent first, and a block
is parked only when all four are full. The variants were built from the same
RTL and run on the fixed stream and on the random stream over seeds 1 to 7
(``+verilator+seed+N``):

============================================  ======  ======  ========================
variant                                       fixed   parked  random, 7 seeds
============================================  ======  ======  ========================
one hold register (before)                    0.892   947     0.928 to 0.980
two hold registers                            0.990   66      0.966 to 0.990
four hold registers (kept)                    0.994   2       0.972 to 0.990
two, early decode when nothing is offered     0.941   1,457   0.942 (default seed)
four, early decode when three are free        0.994   2       0.972 to 0.990
four, early decode when nothing is offered    0.973   484     0.972 to 0.994, bench fail
four, texel FIFOs of 8 with early credits     0.997   0       0.973 to 0.984
============================================  ======  ======  ========================

"Early decode" picks a result that is not owed yet when the arbiter has no
owed or released one to offer.

The signoff bench on commit 9b0796d (``top-function-s16``) gives 0.994 on the
fixed stream, 0.981 on the random one and 0.998 on the peak workload with
nothing parked. The fixed stream's bar of 0.99 passes.

What is left
------------

With four hold registers the probe sees no parked read and no held decoder.
The decoder still has no pick in 56 cycles of 4,957: in 46 of them results
wait in the result buffers but none is owed, because lane 0's owed block is
still in a bank pipeline while its later blocks, which came first from other
banks, wait behind it, and in 10 no buffer holds a result. So the stream stays
short of one block a cycle, and the figures above are measurements of the
streams named, not a bound for every stream of this kind. The four registers
add 1,554 flops to the centre, next to the sequencer. Their effect on the top's
timing is read from the next placement of the top.

Layout of the new RTL
---------------------

The slice was rebuilt from committed files with the same figures as before
and signs off (``slice-signoff-10``, SIGNOFF PASS, after the bench figures were
recorded again). The top was built on its views through global route:

================  ==============================================================
run               result
================  ==============================================================
``top-place-16``  42,227 cells at synthesis; func +0.8 ps at SS, the hold
                  registers' select into ``refill_data`` at +1.0 ps
``top-cts-16``    -85.8 ps at SS (268 endpoints), hold -34.9 / -80.1 ps; hold
                  repair stopped at 14,875 buffers (RSZ-0060)
``top-grt-21``    failed: ``GRT-0229 ... usage=65535 limit=3400`` in the
                  incremental route after repair
``top-grt-22``    -28.2 ps at SS (138 endpoints, TNS -1,275.7 ps), hold
                  -13.1 / -6.8 ps, after every net was routed again
================  ==============================================================

The top's detailed route, ECO stage, GDS and sign-off did not run.

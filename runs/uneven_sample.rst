Uneven streams: a sample of 1,000 and its lowest rate
=====================================================

A second fixed uneven stream of 64 quads, of the same kind as the bench's
first (lane 0 at x = y = 3 mod 4 needing four blocks, lanes 1 to 3 one block
each, sent once to warm the L1 and then 12 times back to back), measured 0.939
blocks a cycle on the RTL of commit 9b0796d and parked 20 blocks. The figures
that we quoted until now (0.994 on the first fixed stream, 0.972 to 0.990 on
the random stream over seven seeds) do not hold for it.

Sample
------

``tests/cases/uneven_streams.py`` draws streams of this kind. Every footprint
occurs once a pass, lanes 1 to 3 never use a block twice in a pass, and lane
0 uses a block again only eight or more quads later, so the L0 never hits and
each quad needs seven refills. ``scripts/uneven_sample.py`` builds the RTL
bench with a probe on the sequencer (``tb/probe/vtc_refill_probe.sv``), runs
``+test=uneven +uneven_stream=FILE`` on the bench's fixed streams and on seeds
1 to 1,000, and fails on any run that does not end in ``BENCH PASS`` with its
figure. On a stream whose lane 1 uses a block again in the next quad it stops
with ``bad: run failed or unparsed``, the bench having found 5,364 refills
where 5,376 were due. Every run of the sample had 5,376 refills, no L1 miss after the warm pass and no L0
hit.

::

  fixed: 0.9941 blocks a cycle, 2 parked
  parked: 0.9390 blocks a cycle, 20 parked
  lowest: 0.9380 blocks a cycle, 8 parked
  drawn streams, seeds 1 to 1000: 1000, lowest 0.9380, median 0.9817, highest 1.0008

==========================  =====================
rate (blocks a cycle)       streams of 1,000
==========================  =====================
below 0.95                  3
below 0.96                  28
below 0.972                 155
below 0.99                  876
1.0 or more                 2
==========================  =====================

The lowest stream is seed 840, at 4,928 blocks in 5,254 cycles (0.93795).
It is now the bench's third fixed stream (``uneven_stream_lowest.hex``), next
to the 0.939 stream (``uneven_stream_parked.hex``), and run ``uneven`` fails
either of them below 0.937. A lower stream may exist outside the sample, so
0.937 is the lowest measured rate, not a bound.

Cause
-----

The probe puts each cycle of the measured window (the last quad of the first
pass to the last quad of the twelfth) in the first class that holds:

==========================================  =======  =======  =======  ============
class                                       fixed    parked   lowest   all 1,000
==========================================  =======  =======  =======  ============
a block goes out on the refill bus          4,909    4,912    4,908    4,911,161
a parked read starts                        0        0        1        523
an owed block waits for a credit            0        0        0        0
the decoder's block is not owed             35       178      201      68,164
the owed block is still in the decoder      9        154      140      41,868
results wait, none owed                     0        0        0        0
nothing waiting                             4        4        4        4,000
blocks parked                               0        20       8        1,619
decoder held for a parked read              0        0        0        213
==========================================  =======  =======  =======  ============

No lane ever lacked a refill credit, and parking cost the 0.939 stream
nothing: its 20 parked blocks were read back without a held decoder cycle.
The bus idles when no lane's owed block has passed the decoder. The banks
return a lane's blocks out of order, the arbiter sends the later ones through
the decoder into the hold registers, and the owed one reaches the bus three
stages after it is picked. Every stream has exactly four "nothing waiting"
cycles, which points to the edges of the window; that was not traced. The
probe does not say which lane was owed in these cycles.

The three changes that were tried against this loss (decoding early, texel
FIFOs of 8 with early credits, a six-block refill buffer in each slice) are in
``uneven_hold_registers.rst``. None reached one block a cycle within the cell
limits, so the target stays open with 0.937 as its figure.

What was not run
----------------

The sample ran on RTL only. The probe and the sample script are outside the
signoff bench and CI; the bench's own check is run ``uneven``.

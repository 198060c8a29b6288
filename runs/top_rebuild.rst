Rebuild on a new machine: the request event register, port hold and SRAM clocks
===============================================================================

The build folder was lost with the machine, so both levels were built again
from committed files. The slice came out as before, figure for figure. The
top was built again from synthesis with three changes, each from a class
read on the earlier runs:

- ``ev_request`` has a register of its own in the centre (commit 8902016).
  Lane 0's valid register, which stands beside slice 0 since
  ``top-place-14``, had fed the event counters' clock gate enables across
  the die (-74.6 ps before repair in ``top-grt-18``).
- The global route's hold repair gives the 569 registers behind the data and
  scan input ports 20 ps more margin (commit 148289a). From ``top-grt-17``
  to ``top-route-4`` those paths lost 18 ps at SS and 22 ps at FF, and every
  hold miss after routing was on one of them.
- Each SRAM's clock buffer is brought to the clock groups' target like a
  gate, after the groups are balanced (commit cc01dcd), for the reason
  below.

Slice
-----

``make slice-final slice-abstract`` at 8 threads, RTL and slice flow
unchanged. Every figure equals the earlier build's (``slice-place-11`` to
``slice-eco-8``):

=========================  ==========================================
run                        result
=========================  ==========================================
``slice-place-12``         func +0.1 ps at SS (ideal clocks)
``slice-cts-9``            -10.7 ps (2 endpoints), hold +25.2 / +7.3 ps,
                           6,177 hold buffers
``slice-grt-10``           -13.8 ps (118 endpoints), hold +21.9 / +0.6 ps
``slice-route-6``          0 violations after the router's passes, 57 min
``slice-eco-9``            +2.0 ps at SS, hold +17.7 / +4.1 ps; route round
                           1 clean (136 nets changed, every wire routed
                           again)
``slice-signoff-8``        SIGNOFF PASS, 28 checks, with ``--record``:
                           the figures in the run table are unchanged
=========================  ==========================================

Top trial on the slice's tree-stage views
-----------------------------------------

While the slice was routed, the top ran in a folder of its own on views
written from the slice's tree stage (``SLICE_VIEW_SOURCE=cts``, 6 threads):
``top-place-t7``, ``top-cts-t25``, ``top-grt-t4``. The global route stage,
with the new port margin, took 1 h 8 min.

=================================  ========================  ======================
flow SDC, slow corner unless named ``top-cts-13``,           trial
                                   ``top-grt-18``
=================================  ========================  ======================
placed, func setup                 -2.6 ps (2)               -17.4 ps (14;
                                                             ``pick_block``)
after the tree's repair, setup     -54.5 ps (205)            -84.2 ps (242)
after the tree's repair, hold      -42.0 / -81.3 ps          -52.8 / -61.3 ps
hold buffers in the tree stage     13,347                    14,162
global route, setup                -39.2 ps (75)             -62.7 ps (163)
global route, setup TNS            -815.4 ps                 -1,507.1 ps
global route, hold SS / FF         -6.2 / +0.9 ps            +2.1 / -6.4 ps
global route, hold buffers         1,234                     2,084
global route, slew violations      16                        5
=================================  ========================  ======================

Classes on the trial's global route, in a timing session of its own on the
stage's database (global route parasitics, func at SS; -57.4 ps worst there
against the stage's -62.7 ps):

==========================================================  ========  =====
start, end                                                  worst     count
==========================================================  ========  =====
L2 port bank FIFO read pointer, ``l2_req_data``             -57.4 ps  1
``tex_ready``, texel FIFO counts, pointers, oldest quad     -32.3 ps  9
crossbar FIFO entries, crossbar FIFO read pointers          -30.3 ps  2
``u_decoder.out_lane``, arbiter credit, decoder gates, SRAM  -23.0 ps  4
``l2_rsp_data``, ``u_l2_port.response_data``                -20.8 ps  117
request address registers, slice ``lane_req_addr``          -18.9 ps  15
``pick_block``, decoder stage 1                             -15.1 ps  11
==========================================================  ========  =====

The ``ev_request`` class is gone. The ``l2_rsp_data`` class is the price of
the port margin: ``response_data[122]`` has 8 hold buffers, misses setup
by 20.8 ps at SS and holds with 54.1 ps to spare at FF. Its capture clock,
behind the response gate and two of repair's wire buffers, comes 126 ps
before the port reference pin at SS but 39 ps after it at FF, so the window
between the two checks is narrow. The ECO stage, on extracted wires, can
remove a hold buffer where hold allows it.

The SRAM clocks
---------------

The first main build of the top, on the final slice views (``top-place-15``,
``top-cts-14``, 8 threads), missed after the tree's repair by -153.1 ps at
SS (223 endpoints, the parking SRAM's address) and held -208.0 ps at SS and
-71.0 ps at FF (269 and 552 endpoints, ``u_sequencer.refill_data``), with
14,189 hold buffers. The path at FF:

.. code-block:: text

   134.7  u_sequencer.u_park_high.u_ram/clk      (clkbuf_sram_0 off clktrunk_18)
   330.9  u_park_high.u_ram/rd_out[185]
   381.2  u_sequencer.refill_data[441]/D         arrival
   497.5  u_sequencer.refill_data[441]/CLK       (after the refill gate)
   508.8  required                                slack -127.6

``cts_repair.tcl`` hooks each SRAM's clock buffer to the tree level nearest
the registers' mean arrival as built, 432.4 ps at SS. On the top,
``top_clock_levels.tcl`` then brings every group to the latest one
(593.1 ps), so the SRAM, which is no group, was left 415 ps ahead
(177.7 ps at SS). The trial had hooked it one level lower (203.5 ps), which
its hold repair could still cover. Each SRAM clock buffer now gets BUFx4
cells in front of it, counted as for a gate, after the gates are balanced.
The stage was stopped in its global route (``top-grt-19``, 8 minutes in)
and run again from the tree (``top-cts-15``): the high SRAM took 16 buffers
and came to -30.3 / -47.9 ps of the target at SS / FF, the low one needed
none (+12.8 / -12.8 ps).

=====================================  ====================  ====================
flow SDC, slow corner unless named     ``top-cts-14``        ``top-cts-15``
=====================================  ====================  ====================
before the tree's repair, setup        -450.0 ps (1,068)     -232.9 ps (1,066)
before the tree's repair, hold SS      -290.0 ps (2,854)     -107.8 ps (2,598)
after the tree's repair, setup         -153.1 ps (223)       -136.5 ps (336)
after the tree's repair, hold SS / FF  -208.0 / -71.0 ps     -25.1 / -71.0 ps
hold buffers                           14,189                13,841
worst setup endpoint after repair      parking SRAM address  ``u_request.g_lane[3]``
                                                             gate enable
=====================================  ====================  ====================

The worst class after the tree is now the request registers' lane gate
enables, as in ``top-cts-t24`` (-113.3 ps there): ``transfer`` from
``req_valid`` reaches four gates that stand beside their lanes' registers
along the north edge, and a gate's clock comes ahead of its registers'.

Global route of the rebuilt top
-------------------------------

``top-grt-20`` (``top-cts-15``, 8 threads, 44 min): first route 1,084,978 um
of wire without overflow, 807 buffers for slew, 26 for setup, 1,615 hold
buffers, then the incremental route.

=====================================  ====================  ====================
flow SDC, slow corner unless named     ``top-grt-18``        ``top-grt-20``
=====================================  ====================  ====================
setup WNS (endpoints)                  -39.2 ps (75)         -53.4 ps (226)
setup TNS                              -815.4 ps             -2,984.5 ps
setup at FF                            +68.7 ps              +48.7 ps
hold SS / FF                           -6.2 / +0.9 ps        -8.8 / +3.8 ps
hold buffers in the stage              1,234                 1,615
slew violations                        16                    2
=====================================  ====================  ====================

It passes the route gate (-100 ps setup, -40 ps hold). Classes, in a timing
session of its own on the stage's database (global route parasitics, func
at SS; the same -53.4 ps as the stage):

==========================================================  ========  =====
start, end                                                  worst     count
==========================================================  ========  =====
``l2_rsp_data``, ``u_l2_port.response_data``                -53.4 ps  177
``req_valid``, request lane gate enables and ``req_ready``  -34.0 ps  3
``pick_block``, decoder stage 1                             -23.7 ps  16
``tex_ready``, texel FIFO read pointer and oldest quad      -19.2 ps  2
crossbar FIFO entries and pointers, crossbar read side      -17.8 ps  10
sequencer ``hold_lane``, ``refill_data``                    -8.7 ps   5
L2 port bank FIFO read pointers, ``l2_req_data``            -7.5 ps   3
everything else                                             -6.2 ps   10
==========================================================  ========  =====

The ``ev_request`` class and the parking SRAM classes are gone, but the
port margin overshot on ``l2_rsp_data``. ``response_data[25]`` has 8 hold
buffers and holds with 62.6 ps to spare at FF, 32.6 ps more than the 30 ps
that the repair asked for, and misses setup by 53.4 ps at SS. The repair
judged the new buffers' nets on placement estimates, and the incremental
route laid them longer. The margin therefore stands against its own
evidence here: without it the class would most likely hold with some 40 ps
to spare on this route and meet setup. The same stage with the margin at 0
(``top-grt-t5``: ``GLOBAL_ROUTE_PORT_HOLD_MARGIN=0`` on the command line, a
trial in a folder of its own on the same tree database, 8 threads) measured
it:

=====================================  ====================  ====================
flow SDC, slow corner unless named     ``top-grt-20``        ``top-grt-t5``
                                       (margin 20 ps)        (margin 0)
=====================================  ====================  ====================
setup WNS (endpoints)                  -53.4 ps (226)        -37.4 ps (95)
setup TNS                              -2,984.5 ps           -752.7 ps
setup at FF                            +48.7 ps              +50.5 ps
hold SS / FF                           -8.8 / +3.8 ps        -24.7 (1) / +1.5 ps
hold buffers in the stage              1,615                 779
slew violations                        2                     2
=====================================  ====================  ====================

The committed setting is still 20 ps, so ``top-grt-20`` is the main
build's global route. Which one to route is the next decision: the margin
costs 16 ps of setup here, and without it ``top-route-4`` lost 22 ps of
hold at FF on the port paths after routing, which the ECO stage would have
to buy back with buffers on a routed database.

Picture ``runs/top_grt20.png``: the estimated congestion (RUDY) of the
global route; the slices read high because they block M1 to M5, and the
north channel carries the request bus.

Not done
--------

The top's detailed route, ECO stage, GDS and sign-off have not run on this
RTL and flow. The decision on the port margin comes first, then the
detailed route of the chosen global route (about 2 to 2.5 h at 12 threads).
The worst hold endpoint of ``top-grt-t5`` at SS (-24.7 ps) was not read.

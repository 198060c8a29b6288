Top: detailed route on the RTL with four hold registers
=======================================================

The top of commit 9b0796d was built on the views of ``slice-eco-10`` through
global route (``top-grt-22``, record ``runs/uneven_hold_registers.rst``) and
then routed in detail at the committed settings, 12 threads, with the 20 ps
port hold margin of the global route kept (``top-route-6``). The global route
passed the route gate (-100 ps setup, -40 ps hold) with -28.2 ps at SS and
hold -13.1 / -6.8 ps at SS / FF.

Detailed route
--------------

The first pass ended at 35,232 markers, against 27,079 on ``top-route-4``, and
the router brought them down quickly. From the 22nd iteration, about 2 h 20 min
into the stage, one short on M2 was left::

    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M2
    Short                1

=========  ========  ========
iteration  markers   time
=========  ========  ========
0          35,232    30 min
1          5,158     38 min
2          3,940     18 min
3          618       13 min
4 to 21    321 to 2  about 40 min
22 to 52   1         about 30 min
53         1         49 min (stubborn tiles)
60         1         more than 40 min (stubborn tiles)
=========  ========  ========

The iterations that widen the search around a stubborn marker run on four
threads only and take most of an hour each on the top, where the slice's took
4 min (``slice-route-7``). With the router's default of 64 iterations the
stage could not end earlier than the last of them.

The short sits between the input net of ``hold30415`` (``net30414``) and a
wire of ``net39251`` that passes over that buffer, at (536.43, 208.48) um,
8 um from the north-east corner, among the hold buffers of the port inputs.

Stopping the route
------------------

The route now stops after its 30th iteration (``DETAILED_ROUTE_END_ITERATION``
in the top's configuration), and a stage of its own (``route_markers.tcl``)
moves each cell under a marker that is left. A placement blockage over the
cell's old place keeps legalisation from putting it back, every other cell is
locked, and the nets of the moved cells and of the markers lose their wires
and are routed again with all other wires kept. A pin that loses its access
point (DRT-1231) frees the nets of its neighbours within 2 um, as in the ECO
stage, and the stage fails if markers are left after four rounds.

``top-route-7`` (the same global route, 12 threads) repeated
``top-route-6`` iteration for iteration and ended after 2 h 22 min with the
same short:

::

    35232 5158 3940 618 321 147 112 103 101 71 64 64 19 16 16 16 3 3 2 2 2 1 ... 1
    Total wire length = 928167 um.
    Total number of vias = 890138.

The picture ``top_route7.png`` shows its signal wires, M6 horizontal and M7
vertical over the inner slices and the centre column.

On the slice's routed database with a made-up marker over one buffer, the
stage moved the buffer four rows up and met DRT-1231 on a flop's scan-enable
pin in its first round, as the ECO stage had (``slice-eco-6``). That trial was
stopped in its second round to give its memory back to the top's route.

Marker stage on the top
-----------------------

On the top, the marker stage moved ``hold30415`` 4.6 um west and one row up
(531.684, 208.71 um), legalisation displacing nothing else, and three nets lost
their wires. The router then visited every tile of the top again, although
only three nets had no wires (``top-markers-2``, 12 threads)::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 698.
    Metal Spacing      248 (M1)   430 (M2)
    [INFO DRT-0267] cpu time = 04:25:15, elapsed time = 00:24:13, memory = 28450.75 (MB)
    [INFO DRT-0199]   Number of violations = 688.      (iteration 1, 25 min)
    [ERROR DRT-1231] Pin u_crossbar.g_bank\[0\].u_arbiter.priority_mask\[2\]$_SDFFE_PN1P_/SI
                     does not have access point      (iteration 2)

The markers are spacing against the kept wires next to cell pins, which the
router can't move. With 12 iterations of 25 min a round and up to four rounds,
the stage could not end within a session, so it was stopped in its second
round. The ECO stage routes the same way when it keeps the unchanged wires,
and its full route ran over 3 h 30 min before (``top-eco-1``). Neither route
mode of the ECO can therefore finish on the top. The top's flow now leaves the
marker stage out (``TOP_ROUTE_MARKERS`` = 0) and runs its ECO stage in report
mode (``TOP_ECO_REPAIR`` = 0). Both stay in the flow for a level where they
finish.

Report-only ECO and GDS
-----------------------

The ECO stage read the routed top of ``top-route-7`` with its own extraction
and left the database unchanged (``top-eco-2``). GDS followed in 15 minutes
(``top-final-3``). The flow's reading, with the flow SDC::

    slow: setup WNS -63.0 ps, TNS -5999.6 ps (358 endpoints), hold WNS -20.8 ps (1 endpoints)
    fast: setup WNS 117.4 ps, TNS 0.0 ps (0 endpoints), hold WNS -15.2 ps (181 endpoints)

Sign-off run
------------

``signoff run signoff/vtc_top.toml`` on ``top-final-3`` (``top-signoff-2``)
gave these results against ``top-signoff-1`` on the older RTL and grid:

=====================  =============================  ===============================
check                  ``top-signoff-1``              ``top-signoff-2``
=====================  =============================  ===============================
setup at SS            -321.1 ps, 720 endpoints       -63.0 ps, 445 endpoints (TNS
                                                      -7,279 ps), L2 port FIFO
                                                      pointer to ``l2_req_data``
hold at SS / FF        -29.4 / -89.9 ps               -6.9 / -14.6 ps (1 and 153
                                                      endpoints), scan inputs
slew at SS             999 pins, worst 1,007 ps       4 pins, worst 376.7 ps
capacitance            308 pins                       none
port skew at SS        117.5 ps                       89.9 ps (135 of 3,493 port
                                                      registers) against 45.5 ps
clock slew at TT       162.4 ps, 80 pins              104.3 ps, 99 of 10,675 pins
IR drop                VDD 2.63%                      VDD 1.23%, VDD_TX 2.64%,
                                                      VSS 2.45% against 2.1%
grid, macros           VDD_TX and VSS in pieces       pass
routing, LVS           (older route)                  one M2 short,
                                                      ``net30414`` to ``net39251``
=====================  =============================  ===============================

The worst setup paths run from the L2 port's FIFO read pointers to the
``l2_req_data`` registers, the worst hold paths end at the scan inputs of the
result buffers and the crossbar. These are the violations that the ECO's
repair would take up. The IR drop of ``VDD_TX`` and ``VSS`` peaks over
``u_slice2`` and ``u_slice3``, where OpenROAD's analysis of the same grid at
placement had estimated 1.77% and 1.79% (``top-grid-2``). Bench, coverage,
equivalence, gate-level simulation, crossings, the RTL match, power, corners,
SDC, constrained endpoints and exceptions pass.

Mutants, DRC, levels and goals: the top's mutant score stays 25 of 30 against
the bar of 26 with the same five survivors, DRC passes over its 242
windows, the levels check finds the slice's passing run on the same GDS, and
the goals pass. The run's verdict was FAIL, because the pending list then still
held the grid, macro and levels rows, which now pass, and did not yet name the
short. The record check failed on the figures of ``top-signoff-1`` in
``runs/signoff.csv``. A second run on the same database
(``top-record-s19``: size, design, exceptions, slack, power, grid, macros,
levels, routing, LVS and record, then ``top-record-s19b``: placement,
constrained endpoints and record, both with ``--record``) renewed them. With the new pending list grid, macros and levels
pass, and routing, LVS and slack are open on their rows.

Own checks on the final netlists
--------------------------------

=====================================  ==========================================
check                                  result
=====================================  ==========================================
power-sequence simulation              12 of 12 items, 10,791 top flops and
(``top-final-3``, ``slice-eco-10``)    latches known at all 3,131 samples, 4,441
                                       cycles, every quad matches the reference
                                       model
scan shift                             52 of 52, all 40 chains from the top's
                                       ports (41,055 flops)
idle standard-cell power               slice 0.126 of 8.615 mW = 1.5%, top 3.522
(typical SPEF of both runs)            of 29.549 mW = 11.9%
SLVT share                             slice 11.0%, top 7.3%
flat timing (``slice-signoff-11``,     setup -73.6 ps at SS (top only; top to
``top-signoff-2``)                     slice -7.4 ps, slice to top -22.5 ps,
                                       inside a slice +3.8 ps), hold -8.2 / -14.6
                                       ps at SS / FF
=====================================  ==========================================

ECO with a full route
---------------------

After the sign-off run, the ECO stage ran with its repair on and a full route
of every signal wire, capped at 30 iterations like the detailed route, in a
build folder of its own (``top-eco-3``, 12 threads, started from the same
``top-route-7`` database)::

    make TOP_ECO_REPAIR=1 TOP_ECO_REROUTE_ALL=1 ECO_ROUTE_ITERATIONS=30 .../vtc_top/eco.done

The repair on the ECO's extraction took 12 minutes. It resized 340 cells,
added 4 buffers for slew and 291 hold buffers and changed 1,365 nets, and
setup repair stopped at the L2 port's ``l2_req_data`` paths
(RSZ-0062). The route then ran clean at its 17th iteration, 1 h 38 min in::

    35579 5578 4186 643 255 187 159 157 ... 143 140 24 23 23 3 3 3 0
    [INFO DRT-0199]   Number of violations = 0.
    eco: route round 1 clean

==================  =========================  =========================
flow SDC            ``top-eco-2`` (report)     ``top-eco-3`` (repair)
==================  =========================  =========================
setup at SS         -63.0 ps, 358 endpoints    -55.1 ps, 88 endpoints
setup TNS at SS     -5,999.6 ps                -1,251.6 ps
hold at SS / FF     -20.8 / -15.2 ps           +3.3 / -7.4 ps (31
                                               endpoints at FF)
slew, capacitance   6 pins over                none
route markers       1 (short from the route)   0
==================  =========================  =========================

The full route took less than the 3 h 30 min of ``top-eco-1`` on older RTL,
because it stops at 30 iterations and ended at its 17th. The ECO's repair and
full route are now the top's default (``TOP_ECO_REPAIR`` = 1,
``TOP_ECO_REROUTE_ALL`` = 1, ``TOP_ECO_ROUTE_ITERATIONS`` = 30, commit
ffadfef). Its GDS (``top-final-4``) then went through part of sign-off from
a clone of that commit (``top-eco3-check``: routing, LVS, slack, electrical
and clocks). Routing, LVS and the electrical check pass, and only the pending
rows that named the short and the slew pins failed, because nothing fails
under them there. Slack:

=====================  ===============================  ===============================
sign-off               ``top-signoff-2``                ``top-eco3-check``
                       (``top-final-3``)                (``top-final-4``)
=====================  ===============================  ===============================
setup func at SS       -63.0 ps, 445 endpoints          -55.1 ps, 162 endpoints (TNS
                                                        -1,680 ps), crossbar FIFO to
                                                        the request clock gate enable
setup slices_off SS    -63.0 ps, 411 endpoints          -36.0 ps, 82 endpoints
                                                        (``l2_req_credit`` input)
hold at SS             -6.9 ps, 1 endpoint              pass
hold at FF             -14.6 ps, 153 endpoints          -8.8 ps, 32 endpoints
                                                        (``pick_block`` to decoder
                                                        scan inputs)
slew, capacitance      4 slew pins                      pass
routing, LVS           one M2 short                     pass
=====================  ===============================  ===============================

The clocks check reads as before the repair: port skew 89.2 ps at SS against
45.5 ps (134 of 3,493 port registers) and clock slew 107.0 ps at TT against
60 ps (100 of 10,675 clock pins), since the ECO does not touch the tree.

Not done
--------

The full sign-off run and the own checks have not run on ``top-final-4``, so
the README's top figures stay those of ``top-final-3`` apart from the partial
run above. IR, DRC, mutants and the other checks of the repaired top are not
judged yet. The IR drop of the slice rails (2.64% and
2.45% against 2.1%) was not analysed further.

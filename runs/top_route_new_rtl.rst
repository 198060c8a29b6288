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

Not done
--------

On the top, the marker stage moved ``hold30415`` 4.6 um west and one row up
(531.684, 208.71 um), legalisation displacing nothing else, and three nets lost
their wires. Its detailed route of them was still running, 45 minutes in, when
this record was written, so it has no result here. The ECO stage, GDS, sign-off
run, flat timing, idle power and the power sequence on the final netlist of
the current top have not run. Two checks ran on
earlier databases of the current RTL, as estimates:

==================================  ==========================================
check                               result
==================================  ==========================================
power-sequence simulation           12 of 12 items, 10,791 top flops and
(``top-grt-22``, ``slice-eco-10``)  latches known at every sample, 4,441
                                    cycles, every quad matches the reference
                                    model
idle standard-cell power            slice 1.7%, top 2.939 of 20.078 mW = 14.6%
(same netlists, no parasitics)      against 15%
==================================  ==========================================

The power-sequence check first failed on ``top-grt-22``: ``isolation signal
clamp_open is not a net of vtc_top``. Since each slice has its own clamp
register, ``clamp_open`` is a four-bit vector, and flat synthesis names the
net of each bit after the clamp module's port
(``g_boundary[0].u_clamp.open``). The UPF now has one strategy per slice,
signalled at that port, and the check takes one strategy per slice instance
(commit 975c8e3). Its two bad cases (a misnamed slice instance, a clamp
left out in the RTL) still fail as they must.

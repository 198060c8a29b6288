Top: the L2 return path, the centre's clock squares and repair at global route
================================================================================

After ``top-cts-12`` the worst class at SS was the L2 return into the
activity unit (-176.0 ps after repair, 16 endpoints), then the return gate's
enable (-127.8 ps), the return tag (-63.5 ps) and the request word (-56.5 ps).
The global route of that tree (``top-grt-11``) had stalled in its design rule
repair. This record covers the cause of each, the RTL and flow changes that
followed, and the trials that judged them.

The return path across the die
------------------------------

A return raises ``wake_bank`` at the port, so that the bank's root gate
opens for the edge at which its fill register loads. That made one path of
1.4 cycles from ``l2_rsp_tag`` (east edge, 500 ps input delay) through the
enable register to the root gate's enable at the clock pin on the north edge,
431 um apart. On ``top-cts-12`` both halves were read with the register where
placement put it, at (245, 53) um:

=======================================================  ==========  ===========
path (func, SS, after repair)                            slack       wire
=======================================================  ==========  ===========
``l2_rsp_tag[3]`` to ``u_activity.gate_enable[0]/D``     -173.4 ps   297 um
``u_activity.gate_enable[2]`` to the root gate's ENA     +43.7 ps    187 um
sum                                                      -129.7 ps
=======================================================  ==========  ===========

The root gate's clock arrives 41 ps after the port and its setup is 76.5 ps,
so moving the register or its clock cannot close both halves. The wake now
comes from a count of returns owed to each bank (``owed``, 5 bits, reset by
``rst_n``), which rises with the miss sent to the L2 and falls the edge after
the return is registered, so the return itself never reaches the enable
registers. A slice's ``busy`` already covers every miss of its tracker, but
not a return for a miss sent before a slice reset, which the count also
covers.

The return registers' gate had the same kind of path: its enable was
``l2_rsp_valid`` straight from the port, and with the gate beside its 261
registers in the north-east corner it missed by 192.0 ps in ``top-cts-t23``.
The gate now opens while any return is owed, and the registers take words
that no valid qualifies between returns.

Checks on the new RTL (``signoff run signoff/vtc_top.toml -j 4 --only
lock,design,bench,coverage,mutants``), with the count (``top-mutants-2``) and
with the gate's new enable as well (``top-mutants-3``): bench 16 of 16 and
coverage 4 of 4 pass, and mutants catch 24 of 30 and 18 of 20, as before;
``make check-reset`` passes 33 of 33. The draw position of the earlier
``wake_bank`` survivor now falls on the count's decrement (stuck at 0), which
keeps a branch clock running and changes no port. An assertion that every
root gate is closed while ``drained`` is high stopped every bench run in its
first power-up, because the enables follow ``slice_clock_force`` a cycle
late; it was not kept. An elaboration for ``make check-reset`` stopped on the
first form of the count's range assertion (one label inside a ``for`` loop:
``Assert `count_id(cell->name) == 0' failed``); it is now one assertion for
each bank in a generate loop.

Registers held at the L2 pins (top-place-t4, taken back)
-------------------------------------------------------

The first trial also held the 313 registers and gates joined to an
``l2_*`` port beside their pins through global placement. Most of those pins
face slice 3, where the core leaves a 5 um column, and every net from there
to the centre had to go round the slice. Placement repair found 446 slew
violations and 285 long wires (109 and 50 in ``top-place-13``), and the
placed top missed by 393.7 ps at SS (``pick_format`` of the result arbiter,
through repair buffers placed up to 150 um off the path). The script was
removed; the return registers now need no held place.

=======================================  ==============  ==============  ==============
func SDC at SS, placement                top-place-13    top-place-t4    top-place-t5
=======================================  ==============  ==============  ==============
RTL                                      wake on return  owed count      owed count
L2 link registers held at their pins     no              yes             no
setup WNS                                -83.9 ps        -393.7 ps       -8.7 ps
failing endpoints                        20                              3
hold WNS (SS / FF)                       14.4 / -6.6                     13.4 / -6.3
=======================================  ==============  ==============  ==============

The three failing endpoints of ``top-place-t5`` are crossbar FIFO pointers
(lane 0 to lane 3, depth 20).

The centre's free registers in squares
--------------------------------------

In ``top-cts-12`` the centre's 468 ungated registers hung under one trunk
end, and their tree spread over 100.9 ps at SS (492.3 to 593.2 ps); the
activity and texel join registers came 70 to 120 ps before the port budgets'
reference. They now stand in squares of one trunk step (60 um), each at the
end of a trunk of its own, and ``top_clock_levels.tcl`` balances each square
as a group. In ``top-cts-t23`` (on ``top-place-t5``) the eight squares were
left 17 to 65 ps early: those beside the clock pin needed more than the 16
level buffers that one trunk end could take, so the bound is now 24.

Results of top-cts-t23 (flow SDC, placement parasitics):

=========================  ====================  ====================
                           top-cts-12            top-cts-t23
=========================  ====================  ====================
latest group (SS / FF)     565.0 / 374.9 ps      575.5 / 365.8 ps
groups against it, SS      -17.7 to +31.7 ps     -65.3 to +21.2 ps
setup WNS before repair    -244.0 ps             -404.6 ps
setup WNS after repair     -176.0 ps (223)       -192.0 ps (425)
hold WNS after (SS / FF)   -58.9 / -80.5 ps      -219.7 / -86.5 ps
=========================  ====================  ====================

The activity class fell to -23.0 ps. The worst classes were the return
gate's enable (-192.0 ps, above), the parking SRAM ``u_park_high`` inputs
(-154.0 ps, its clock hung on an early square) and the request lane gates
(-123.0 ps).

The whole change (``top-place-t6``, ``top-cts-t24``)
---------------------------------------------------

The trial of the RTL with both changes and the flow of this record, from
synthesis in a build folder of its own (6 threads), places with one failing
endpoint and gives back 62.7 ps of setup and most of the hold after the
tree's repair:

=========================  ====================  ====================  ====================
func or flow SDC, SS / FF  top-place-13 /        top-place-t5 /        top-place-t6 /
                           top-cts-12            top-cts-t23           top-cts-t24
=========================  ====================  ====================  ====================
placement, setup WNS       -83.9 ps (20)         -8.7 ps (3)           -0.1 ps (1)
placement, hold WNS        14.4 / -6.6 ps        13.4 / -6.3 ps        12.6 / -4.9 ps
latest group               565.0 / 374.9 ps      575.5 / 365.8 ps      574.1 / 379.9 ps
groups against it, SS      -17.7 to +31.7 ps     -65.3 to +21.2 ps     -24.1 to +31.2 ps
groups against it, FF      -43.7 to +0.2 ps      -62.4 to +16.4 ps     -58.0 to +0.1 ps
level buffers              734                   773                   837
setup before repair        -244.0 ps             -404.6 ps             -209.2 ps
setup after repair         -176.0 ps (223)       -192.0 ps (425)       -113.3 ps (227)
setup TNS after repair     -7,362.2 ps           -6,862.2 ps           -2,835.4 ps
setup at FF after repair   +9.5 ps               +36.7 ps              +106.5 ps
hold after (SS / FF)       -58.9 / -80.5 ps      -219.7 / -86.5 ps     -8.5 / -66.8 ps
hold buffers               13,289                                      13,610
=========================  ====================  ====================  ====================

The worst classes after repair (func at SS) are now the request lane gates'
enables (``u_request.g_lane[i].u_clock_gate``, -113.3 ps, 4 endpoints),
crossbar FIFO pointers (-47.7 ps), ``lane_req_valid`` into slice 3 (-44.2
ps) and ``pick_block`` (-32.5 ps, 61 endpoints). The activity unit is at
-16.3 ps, and neither the return gate nor the parking SRAM is among the
failing endpoints. Picture (``runs/top_cts_t24.png``): the placed top with
the RUDY estimate; the slices show as blockages, and the busiest strips are
the north channel with the request pins and the centre column.

Repair at global route
----------------------

``top-grt-11`` had stalled in ``repair_design`` at 23,000 of 62,276 nets. A
stack of the running process (gdb) gave the cause::

    grt::FastRouteCore::getOverflow3D()
    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::ensureWireParasitic(...)
    rsz::Resizer::resizeToTargetSlew(...)
    rsz::RepairDesign::makeRepeater(...)

With the global route's parasitics, each buffer that the resizer inserts
routes its nets again at once, and each incremental route scans the whole
grid for overflow. Three ways were run on the tree of ``top-cts-12``:

* ``top-grt-12``: ``rsz::repair_net_cmd`` on each of the nets that break a
  limit. It stopped with SIGFPE in ``dpl::Opendp::pointOffMacro`` (the
  detailed placer's grid is not set up outside ``repair_design``).
* ``top-grt-13``: ``repair_design`` with every other net marked
  ``dont_touch``, on the 1,041 nets that break a slew or capacitance limit
  on the global route. After 40 minutes it had not finished (the stack
  above), and it was stopped.
* ``top-grt-14``: the same nets repaired on placement estimates within 90 um
  (1,035 buffers in a few minutes). The flow's incremental pass after
  legalization then stopped with SIGSEGV in
  ``grt::GlobalRouter::addDirtyNet``, because the router did not know the
  new nets.

``top_grt_repair.tcl`` now finds the violating nets on the global route,
repairs them on placement estimates within ``GLOBAL_ROUTE_WIRE_LENGTH`` (90
um, half the placement's 180 um, since a net that crosses a slice measures
about twice its estimate on the global route), legalizes, and routes the top
again. Timing is reported there and repaired by the ECO stage on extracted
parasitics.

``top-grt-15`` ran that stage on the tree of ``top-cts-12`` in the build
folder: 1,041 violating nets, 1,035 buffers, both routes without overflow.
The stage completes, but its slack on the global route's parasitics is far
below the placement estimate of the same database:

==========================================  ==================  ==================
``top-grt-15`` database, func at SS         placement estimate  global route
==========================================  ==================  ==================
setup WNS                                   -189.3 ps           -1,162.3 ps (flow)
setup WNS, the top routed again alone                           -471.5 ps
hold WNS (SS / FF, flow SDC)                                    -294.5 / -264.8 ps
slew / capacitance violations                                   766 / 4
==========================================  ==================  ==================

A global route of that database in a session of its own (-471.5 ps) shows
the cause: the paths from the branches into the centre (the L2 request word
from the miss FIFOs, ``pick_block`` from the result slots, crossbar
pointers) cross up to 250 um of wire between buffers, for example 204 ps
behind a BUFx6f that drives 48 fF. The slices take M1 to M5 from 61% of the
die, so every such net goes over them on M6 and M7 or round them, and the
placement estimate sees neither. The figure of the flow's own run (-1,162.3
ps) also holds the incremental pass after its second route and has not been
read path by path.

``top-grt-16`` ran the same stage on the tree of ``top-cts-t24``: 627 nets
break a limit on the first route (1,041 on ``top-cts-12``), 638 buffers, no
overflow, and the first route is 7% shorter (1,112,517 against 1,197,725
um). Its slack on the global route's parasitics is as far off: -1,171.6 ps at
SS (1,738 endpoints) and -765.8 ps at FF, hold -587.7 / -527.8 ps, with 872
slew and 4 capacitance violations left. Setup at FF and hold that far off at
both corners, against +106.5 ps and -8.5 ps after the tree, point at the
repair and the routes that follow it rather than at the tree. A global route
of ``top-cts-t24``'s database in a session of its own, without any repair,
reads -554.4 ps at SS and -138.1 ps hold (``top-grt-t1``), on the same paths
from the branches into the centre (``pick_block`` from the result slots at
-554.4 ps, the L2 request word at -468.4 ps). So the stage's repair, as it
stands in ``top_grt_repair.tcl``, makes the global route's figure about
600 ps worse, and its paths were not read before this stop. The top was not
routed.

Build rules
-----------

The outline rules of both levels listed their Tcl script as a prerequisite
by date. A new checkout of the flow in a second work tree, sharing the
slice's build folder, therefore ran the slice's floorplan again; it was
stopped before it wrote a database. Both rules now take the floorplan stamp,
which already holds the script's content.

Not run
-------

No route, ECO, final or sign-off run of the top; the routed figures of
``top-signoff-1`` stand. The unit table (``make unit-counts``) was generated
on the RTL with the count of returns owed and before the return gate's
enable changed, which adds one OR tree of 20 inputs.

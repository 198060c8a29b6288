Top: branch registers beside their slices, and gate blocks at their registers
==============================================================================

In ``top-cts-t13`` the latest clock groups were result buffer slots whose
registers lay half in the channel beside slice 0 or 3 and half by the centre
column, so every other group was padded to a 430 ps tree below one gate
(record: top clock trunks). These trials put each branch register that takes
a slice output through its clamp, or drives a slice input, beside that pin,
as the plan's correction to the clock trees asks, and then moved the gates of
each group to their registers. The slice's views come from its final
database of this machine (``slice-eco-8``; insertion 225.3 ps at SS against
234.1 ps for the clock tree views of t13). As in t9 to t14, no trial ran
repair after the tree.

Placement (top-place-t3, top-place-13)
---------------------------------------

``top_branch_registers.tcl`` holds the linked registers FIRM during global
placement on a grid of free places along the pin's slice edge (1.6 x 0.54 um,
about 40% dense), the first place 3.5 um from a vertical edge or 3 um from a
horizontal one, just outside the clamps. Of the 1,632 registers on each
branch, 1,580 are linked: 807 on the pin edge (result slots, crossbar and
miss FIFO entries), 260 on the north edge (fill registers) and 513 on the
south edge (texel FIFO). The first version put each register on its pin
itself, four deep on the result pins, and global placement diverged::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

with the overflow stuck at 0.54 for 1,500 iterations. The held registers
total about 2,300 um2 against 4,016 um2 of movable cells, so stacked on the
pins they overfilled their bins. With the grid the placer converged as
before.

The trial ``top-place-t3`` ran global placement and the later steps on the
pin placement of ``top-place-12``; ``top-place-13`` is the same flow from
synthesis in the build folder at 1d772b8, 8 threads throughout. The clock
trials below ran on ``top-place-t3``.

=================================  ==============  ==============  ==============
func SDC at SS, placement          top-place-12    top-place-t3    top-place-13
=================================  ==============  ==============  ==============
setup WNS                          -50.0 ps        -64.1 ps        -83.9 ps
setup TNS                          -543.6 ps       -804.0 ps       -1,014.6 ps
failing endpoints                                  18              20
hold WNS (SS / FF)                 13.6 / -9.3     13.5 / -6.1     14.4 / -6.6
=================================  ==============  ==============  ==============

Every failing endpoint is the L2 return into the activity unit, as before
(``l2_rsp_valid`` to ``u_activity.gate_enable[2]``, depth 10, in
``top-place-13``). The result arbiter's paths from bank 3's slots into
``pick_block`` now run from the channel beside slice 3 to the centre and meet
timing within 1 ps either way. The placement checks pass.

Clock tree
----------

===========  =============================================  ==============  ======
Trial        trunks and gates                               latest group    level
                                                            at SS / FF      buffers
===========  =============================================  ==============  ======
t13          committed at db2bc92 (top-place-12)            728.1 / 429.7   1,146
t15          as t13, on top-place-t3                        684.2 / 423.5   1,031
t16          a gate block for each side of each slice       605.7 / 368.5   798
t17          a gate block for each 60 um square, centre     571.1 / 351.4   643
             and branches
===========  =============================================  ==============  ======

With the registers beside their slice, a branch's groups lie on three sides
of it, up to 160 um apart, so one gate block at the branch's mean place (t15)
still left bank 3's slots 345 ps below their gate. A block for each side
(t16) brought every branch group to 548 ps or less, and the latest group
became the L2 response registers at the east edge, 404 ps below their gate in
the centre's block. In t17 every gate, in the centre as on a branch, stands
in a block with the other gates whose registers lie in the same 60 um square,
at the end of its own trunk. The latest group is then the texel FIFO under
slice 3 (gate at 423.3 ps, registers at 571.1 ps), whose trunk from the root
beside the clock pin crosses the die diagonally. After balancing, the groups
lie within -21.7 to +20.2 ps of the target at SS and -24.6 to +16.6 ps at FF.

Before repair, from the stage's own report (flow SDC):

======  ===================  ===================  ==================  ==================
Trial   setup SS             setup FF             hold SS             hold FF
======  ===================  ===================  ==================  ==================
t13     -510.9 ps            -143.3 ps            -294.6 ps           -214.2 ps
t15     -542.0 ps            -179.6 ps            -383.8 ps           -227.3 ps
t16     -525.2 ps            -163.3 ps            -312.8 ps           -173.7 ps
t17     -702.8 ps            -484.8 ps            -259.9 ps           -142.9 ps
======  ===================  ===================  ==================  ==================

The worst paths in ``func`` at SS end at gate enables. In t16 they were the
register file's counter gates (``rst_n`` to ``g_counter[4]``, -524.4 ps): the
gate stood in the centre's block with its clock pin at 322 ps, while its
registers by the west end of the south strip came 328 ps later. In t17 that
gate stands at its registers and the path misses by 206.2 ps. The request
lane gates went from -415.4 to -262.4 ps.

t17's worst path is new and comes from the move itself. The L2 response gate
now stands at its registers by the east edge, but the ``l2_rsp_valid`` net
still carries the buffers that placement repair put in for the old place in
the centre, so the last wire to the enable takes 326 ps::

     27.9 1450.7 v place19203/Y (BUFx12f_ASAP7_75t_SL)
    326.1 1776.7 v u_l2_port.u_response_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)

The worst hold paths are scan inputs between groups (-142.9 ps at FF into
``u_l2_port.g_fill[2].entry[0]``), which hold repair fixes with delay cells.

Enable nets of the moved gates
------------------------------

A repair of the design's electrical rules after the gates were moved (t18)
added 62 buffers but kept each net's topology, so the response gate's enable
still ran from the east edge to the centre and back and missed by 511.3 ps.
In t19 the buffers in front of every moved gate's enable come off (27 cells)
before that repair, which then buffers those nets for the gates' new places.
The resizer's own ``remove_buffers``, given those 27 cells, reported 7,056
buffers removed, so the script takes each one out itself.

Two more changes were judged and taken back. Without the buffer after each
gate and with clusters of 24 sinks within 40 um for the tree builder (t20),
the L2 request gate drove its east-edge registers through its own ICGx1, the
latest group came at 627.0 ps and 986 level buffers were needed. The larger
clusters alone (t21) left the latest group at 571.1 ps and gained 14 ps of
setup at SS but lost 24 ps at FF.

======  ===================  ===================  ==================  ==================
Trial   setup SS             setup FF             hold SS             hold FF
======  ===================  ===================  ==================  ==================
t18     -519.6 ps            -263.8 ps            -247.9 ps           -133.6 ps
t19     -296.0 ps            +13.4 ps             -247.9 ps           -133.6 ps
t20     -299.9 ps            -21.0 ps             -304.0 ps           -164.0 ps
t21     -281.7 ps            -10.3 ps             -248.5 ps           -132.2 ps
======  ===================  ===================  ==================  ==================

In t19 the worst paths in ``func`` at SS are gate enables whose logic starts
at registers of the free group: ``u_sequencer.next_owed[5]`` to the result
arbiter's pick gate (-293.8 ps, ten cells) launches at 601.5 ps and is
captured at the gate's clock pin at 294.2 ps, with a 95.5 ps setup time of
the ICG. Below a gate, the tree builder's three or four levels and the gate's
own buffer take 180 to 280 ps.

Repair after the tree
---------------------

The build folder ran the committed flow with its bounded repair (the worst
tenth of the setup endpoints in ``func``, hold up to 25% more cells):
``top-cts-10`` with the scripts of 1d772b8 (t17) and ``top-cts-11`` with those
of ba3a73c (t19), both on ``top-place-13``.

===========  ===================  ===================  ==================  ==================  ============
Run          setup SS             setup FF             hold SS             hold FF             hold buffers
===========  ===================  ===================  ==================  ==================  ============
top-cts-10   -683.2 / -438.6 ps   -483.2 / -221.5 ps   -278.1 / -77.0 ps   -150.7 / -50.3 ps   13,862
top-cts-11   -317.4 / -164.2 ps   +11.5 / +18.0 ps     -266.0 / -62.6 ps   -141.4 / -64.0 ps   13,768
===========  ===================  ===================  ==================  ==================  ============

(before / after repair, flow SDC). After repair in ``top-cts-11`` the worst
setup paths in ``func`` are the L2 return into the activity unit again
(``l2_rsp_tag[3]`` to ``u_activity.gate_enable[0]``, -164.9 ps), and the fill
flags ``u_l2_port.g_fill[i].filled`` (-144.2 ps). The activity registers'
clock comes at 471.0 ps at SS, 140 ps before the mean arrival that the port
budgets count from, so the 500 ps input delay leaves that much less. The fill
flag's clock came at 298.7 ps through ``clone_1_clktrunk_107``::

     28.0 1131.3 ^ max_length19993/Y (BUFx12f_ASAP7_75t_SL)
     76.4 1207.7 ^ clone_1_clktrunk_107/Y (BUFx12_ASAP7_75t_L)
      0.0 1207.7 ^ u_l2_port.g_fill[2].filled$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

The tree builder had cloned five trunk buffers (14 registers in all), and a
clone takes its input in front of the level buffers of its trunk end. In t22
the trunk buffers are FIRM with the gates while the tree builder runs, and
no trunk buffer is cloned:

======  ===================  ===================  ==================  ==================
Trial   setup SS             setup FF             hold SS             hold FF
======  ===================  ===================  ==================  ==================
t19     -296.0 ps            +13.4 ps             -247.9 ps           -133.6 ps
t22     -229.9 ps            +18.1 ps             -101.2 ps           -102.5 ps
======  ===================  ===================  ==================  ==================

``top-cts-12`` is the committed flow at 8813d2e on the same placement:

===========  ===================  ===================  ==================  ==================  ============
Run          setup SS             setup FF             hold SS             hold FF             hold buffers
===========  ===================  ===================  ==================  ==================  ============
top-cts-12   -244.0 / -176.0 ps   +2.8 / +9.5 ps       -145.3 / -58.9 ps   -114.2 / -80.5 ps   13,289
===========  ===================  ===================  ==================  ==================  ============

Its latest group is slice 3's ungated branch registers, at 565.0 ps at SS and
374.9 ps at FF, and the groups lie within -17.7 to +31.7 ps at SS and -43.7
to +0.2 ps at FF. After repair the L2 return into the activity unit is the
worst class (-173.4 ps, 11 of the 12 worst endpoints; the activity registers'
clock comes at 461.4 ps against a mean of 609.6 ps), then the L2 response
gate's enable (-125.2 ps). The worst hold endpoints are scan inputs
(-80.5 ps at FF into ``u_texel_join.g_lane[0].u_fifo.count[1]``).

The global route of ``top-cts-11`` (``top-grt-10``) ended with no overflow
(20.7% of the resources used, 1,062,077 um of wire in 9 min 50 s), but its
repair was stopped after 12 minutes, at 24,000 of the 62,658 nets of its
design rule pass, to rebuild the tree with the fix of t22. The hold repair at
the tree inserts about 13,800 buffers. The worst hold endpoints are scan
inputs whose previous flop sits in another clock group, since the chains are
stitched by place and not by group; that count was not split by endpoint.

The global route of ``top-cts-12`` (``top-grt-11``) also ended with no
overflow (22.96% of the resources used, 12 min 51 s). Its design rule repair
reached 23,000 of 62,276 nets in 35 minutes and then stood for 10 minutes
with no new line in the log, so it was stopped. The repair at global route,
and any timing after it, was not read on the current tree.

.. image:: top_cts_t17.png

Picture: slot 0 of bank 3 (green) in the channel beside slice 3, the texel
FIFO of lane 3 (magenta) under slice 3, trunk buffers (yellow) and gates
(cyan).

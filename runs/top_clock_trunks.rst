Top: clock trunks built by hand, and the L2 return path at placement
====================================================================

The machine was new, so the slice was rebuilt from committed files, and its
clock tree database gave the views for these trials (``SLICE_VIEW_SOURCE=cts``).
The top was placed from committed files on those views (``top-place-12``), and
every clock tree trial started from that database. No trial ran repair after
the tree (``CTS_REPAIR_TCL`` pointed at an empty file on the command line), so
the tree alone is judged. Nothing was routed.

Placement and the L2 return path
--------------------------------

``top-place-12`` misses by 50.0 ps at SS in ``func``, again on the L2 return
into the root gate enables (``top-place-11``: -83.4 ps)::

    -50.0     8  l2_rsp_tag[4]     u_activity.gate_enable[2]$_SDFF_PN1_/D

Two attempts were tried on copies and neither was kept.

* The 16 enable and hold-count registers were held FIRM beside the
  ``l2_rsp_valid`` pin through global placement. Their input logic stayed in
  the centre column, so the wire crossed the die twice, and the placed top
  missed by 230.2 ps.
* In the RTL the L2 port sent its return term apart from ``work_ahead``, and
  the activity unit ORed it in last. An equivalence run of Yosys
  (``equiv_make``, ``equiv_simple``, ``equiv_induct``) on the old and new top
  RTL with the slices cut proved 30,518 of 30,526 same-named signals, every
  register and output among them. The eight left are ``l2_wake`` and
  ``u_l2_port.wake_bank``, which lost the term on purpose. The bench passed 16
  of 16 and the mutants stayed at 24 of 30. The placed top missed by 65.5 ps
  against 50.0 ps on the same inputs, so the change was taken back.

The path's time is in the wire. Placement puts the L2 port's registers in the
centre column (``u_l2_port.response_valid`` at x = 257 um), 285 um from the
port, and two repeaters on that wire take 260 ps at placement parasitics::

     1   38.3   18.8   26.9  532.9 v wire5407/Y (BUFx16f_ASAP7_75t_SL)
     3   21.8   34.8  165.2  698.2 v wire18052/Y (BUFx16f_ASAP7_75t_SL)
     1    0.9   23.2   95.6  793.8 v _60611_/Y (AO33x2_ASAP7_75t_SL)

The plan puts the L2 port's registers at the east edge. That needs a region
for them, which was not tried.

Clock tree
----------

The tree builder nested a whole tree under every gate (``top-cts-t6``). Here
the upper levels are built by hand (``top_clock_trunks.tcl``): a buffer at the
port, the four root gates beside it, and trunks with a BUFx12 every 60 um to
the centre's registers, to each slice's clock pin and to each branch. The tree
builder then builds only the trees below the trunk ends and below the gates
(``-clk_nets``), and ``top_clock_levels.tcl`` brings every group to the latest
one with BUFx4 cells in front of its trunk end or gate. A slice counts as a
group at its pin's arrival plus the insertion delay of its view.

=====  ===========================================  ==============  ====================  ======
Trial  change                                       latest group    groups after          level
                                                    at SS           balancing, SS / FF    buffers
=====  ===========================================  ==============  ====================  ======
t9     trunks; gates at their registers             708.0 ps        -42.4 to +31.1 /      1,014
                                                                    -57.7 to +2.3 ps
t10    gates in a block at their trunk's end        1,350.8 ps      -590.8 to -8.3 ps     3,572
                                                    (clone)         at SS
t11    a buffer after each root gate                1,350.8 ps      -644.0 to -8.3 ps     3,608
                                                    (clone)         at SS
t12    gates FIRM while the tree is built           704.2 ps        -47.0 to +16.2 /      1,131
                                                                    -27.0 to +23.8 ps
t13    a buffer after each gate                     728.1 ps        -46.7 to +13.9 /      1,146
                                                                    -27.9 to +22.5 ps
t14    as t13 with the gates at their registers     837.1 ps        -129.0 to +19.4 /     1,604
                                                                    -95.5 to +12.4 ps
=====  ===========================================  ==============  ====================  ======

What each trial showed:

* t10, t11: the tree builder clones a gate whose registers form groups far
  apart, and with a list of nets it builds no tree under the clone. 260
  registers of the L2 response sat on one net of
  ``clone_1_u_l2_port.u_response_gate``. It leaves fixed cells alone, so the
  gates are FIRM while the tree is built (t12).
* t11: an ICGx1 root gate drove both of its trunks in 115 ps with a 220 ps
  slew. With a buffer at its output, slice 0's branch trunk ends at 275.7 ps
  instead of 351.3 ps.
* t12 to t13: an ICGx1 that drives the wire to its tree's root took 171 ps with
  a 381 ps slew, over the 320 ps limit of the SDC, which repair does not mend
  on clock nets. A buffer after each gate removes that, but the latest group
  came 24 ps later and hold before repair was worse.

Before repair, in the flow SDC at the stage's own report:

======  ===================  ===================  ==================  ==================
Trial   setup SS             setup FF             hold SS             hold FF
======  ===================  ===================  ==================  ==================
t6      -517.5 ps            not read             -292.7 ps           -189.7 ps
t12     -485.0 ps            -114.6 ps            -121.2 ps           -103.7 ps
t13     -510.9 ps            -143.3 ps            -294.6 ps           -214.2 ps
======  ===================  ===================  ==================  ==================

The t6 row comes from ``top-place-11`` with the routed slice's views, so it
compares only roughly. The committed scripts are those of t13, because no
clock net there breaks the slew limit.

What is open
------------

The latest groups are the result buffer slots of banks 0 and 3. The 72
registers of one slot lie in two groups about 100 um apart, one in the channel
beside slice 0 and one by the centre column (picture: slot 0 of bank 0 in
green, trunk buffers in yellow), and the tree from the slot's gate to them
takes 430 ps at SS. Every other group is padded to that, so the registers'
mean insertion is 779 ps at SS and the gates' clock pins come 300 to 430 ps
earlier. Paths into gate enables lose that much. The worst in ``func`` at SS
runs from ``rst_n`` into the gate of ``g_counter[3]`` (-498.0 ps in t13), with
a 339 ps slew at the gate's enable, which stands in the block far from its
logic. The parking SRAMs' clocks come 180 ps before the register mean, because
the nearest tree level is no later.

The next step is the one the plan gives: place each branch's registers in a
region beside their slice, so that a slot's registers lie together, the latest
group comes down and the padding with it.

.. image:: top_cts_t13.png

Top: the lane valid registers beside their slices
=================================================

On the routed top of ``top-route-4`` the worst setup path at SS ran from
``u_request.lane_req_valid[3]`` to slice 3 (-70.4 ps), and the ECO stage's
repair (``top-eco-1``) left exactly this class, four endpoints, at -59.0 ps.
The four valid registers are free-running and stood together at the north end
of the centre column (x = 250 to 253 um), while the slices' ``lane_req_valid``
pins lie on their north edges at x = 79, 198, 342 and 462 um. Slice 3's view
asks for the valid 425.2 ps ahead of its clock pin, so 170 ps remained for
the register and 210 um of wire, which took 240.6 ps:

.. code-block:: text

   598.7  u_request.lane_req_valid[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   690.7  u_request.lane_req_valid[3]$_DFF_P_/QN
   735.4  place19524/Y (BUFx5_ASAP7_75t_SL)
   787.0  _36195_/Y (INVx3_ASAP7_75t_SL)
   814.1  place19388/Y (BUFx6f_ASAP7_75t_SL)
   839.3  u_slice3/lane_req_valid          required 768.9, slack -70.4

The register's input, ``transfer``, has the whole cycle. We therefore hold a
free-running register beside the slice pin when its output reaches the input
of exactly one slice, directly or through one buffer or inverter, in the same
way as the branch registers (``flow/scripts/top_branch_registers.tcl``). On
the netlist this rule picks the four valid registers and nothing else; the
quad number registers reach all four slices and stay in the centre. The
clock tree gives each of them a square of its own, at the end of a trunk from
the root, balanced like the centre's other squares.

Result
------

The rule was run in a build folder of its own from the placement stage (``top-place-14``, ``top-cts-13``, ``top-grt-18``; 3
threads), on the synthesis, floorplan and slice views of the main build. The
registers land at x = 80, 197, 342 and 461 um, 3 to 4 um above their pins
(picture ``runs/top_grt18.png``, labels only).

=====================================  ====================  ====================
flow SDC, slow corner unless named     before                with the rule
=====================================  ====================  ====================
placed, func setup                     -0.1 ps (1)           -2.6 ps (2)
after the tree's repair, setup         -113.3 ps (227)       -54.5 ps (205)
after the tree's repair, hold SS / FF  -8.5 / -66.8 ps       -42.0 / -81.3 ps
hold buffers in the tree stage         13,610                13,347
global route and repair, setup         -90.3 ps (52)         -39.2 ps (75)
global route, setup TNS                -812.0 ps             -815.4 ps
global route, setup at FF              +97.6 ps              +68.7 ps
global route, hold SS / FF             -18.2 / -31.1 ps      -6.2 / +0.9 ps
global route, slew violations          6                     16
first global route wirelength          1,064,357 um          1,117,844 um
=====================================  ====================  ====================

Before is ``top-place-t6``, ``top-cts-t24`` and ``top-grt-17``; counts of
endpoints in parentheses. To compare the class itself, one timing session
was run on each tree stage's database with propagated clocks and placement
estimates. That session reads the worst path about 50 to 110 ps worse than
the stages' own reports, so only the difference is taken from it:

=============================  ===================  ===================
``lane_req_valid`` paths       top-cts-t24          top-cts-13
=============================  ===================  ===================
into slice 0 / 1 / 2 / 3       -8.9 / -0.3 /        +99.4 / +62.1 /
                               -26.6 / -30.8 ps     +57.0 / +87.9 ps
into the registers, worst      -14.3 ps             -21.9 ps (lane 3)
=============================  ===================  ===================

What the change costs
---------------------

Lane 0's valid register is also the request event (``ev_request``), which
feeds the event counters' clock gate enables in the register block. With the
register at slice 0, those enables became the worst class of the global
route's repair (``u_control.u_registers.g_counter[6].u_gate.u_icg/ENA``,
-74.6 ps before repair on the first route's wires). The stage's final report
gives only the worst figure (-39.2 ps) and not its endpoint, so whether this
class is still the worst after the incremental route was not read. If the
ECO stage cannot close it, a register of its own for ``ev_request`` is the
fix (an RTL change, with the bench, coverage and mutants run again).

Hold after the tree is worse at both corners (-42.0 ps on 3 endpoints at
SS), but the global route's repair leaves -6.2 ps at SS and meets hold at FF.
The global route has 16 slew violations, the worst 687.8 ps against 320 ps at
``u_slice3/refill_data[258]``; the ECO stage's design rule repair runs on
extracted wires after detailed routing.

Not done
--------

The detailed route of this database (``top-route-5``) was started with 12
threads and had not finished when this record was written. The ECO stage of
the earlier database (``top-eco-1``, ECO_REROUTE_ALL=1) was stopped after
3 h 40 min of its full reroute to free the memory for it, so the top still
has no routed figure after an ECO, no GDS of the current RTL and no sign-off
run.

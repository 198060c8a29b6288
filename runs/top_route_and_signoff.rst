Top route and first full sign-off of the top
============================================

The top was routed from the global route of ``top-grt-2`` with no repair
after routing (``ECO_REPAIR=0``), taken to GDS and through the full sign-off
run. This is the first time the top has been judged on its layout, and the
run shows where the next pass has to start.

Detailed route
--------------

``top-route-2`` died with its session in the fourth pass. The same database
was routed again at 12 threads (``top-route-3``, route gate floors lowered on
the command line as before) and finished clean in 2 h 59 min::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 30:02:50, elapsed time = 02:58:56, memory = 22038.00 (MB), peak = 26604.40 (MB)
    [INFO ANT-0002] Found 0 net violations.

=========  ===========  ==========
pass       markers      time
=========  ===========  ==========
0          25,492       42 min
1          4,099        58 min
2          3,023        37 min
3          159          20 min
4          9            a few min
later      1 to 3, 0
=========  ===========  ==========

Wire length is 892,244 um with 618,612 vias, 44,207 um of it on M7.

Final stage
-----------

The first attempt (``top-final-1``) stopped in the flow's final report::

    [WARNING PSM-0039] Unconnected instance u_slice0/VSS at location (61.752um, 110.582um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The flow's drop analysis needs each rail in one piece. The top config now
runs it on VDD only (``GND_NETS_VOLTAGES`` empty), and the second attempt
wrote the GDS. The same fault then showed in sign-off, see below, so the
empty setting only moves the verdict to the place where it belongs.

Sign-off run
------------

``signoff run signoff/vtc_top.toml -j 12 --record`` on the final top
(``top-signoff-1``, 53 min). Every check on the pending list's old rows
passed, among them gate-level simulation, equivalence, the RTL match,
crossings, placement, routing, antennas, DRC (no marker outside the rules
that stock blocks break), LVS, corners, parasitics and power. Open:

==============  ============================================================
check           result
==============  ============================================================
structure       24 unread AHB inputs (``htrans[0]``, ``hwdata[31:9]``); now
                listed under ``[[allow]]`` with the reason, and a run of the
                check alone passes
macros, grid    ``VDD_TX`` and ``VSS`` are not in one piece (318 pins and
                shapes of each cut off)
ir              VDD 2.63% against 2.1%; VDD_TX and VSS not judged
slack           setup -321.1 ps at SS, hold -29.4 ps at SS and -89.9 ps at FF
clocks          port skew 117.5 ps against 45.5 ps at SS; clock slew
                162.4 ps against 60 ps at TT on 80 pins
electrical      999 slew and 308 capacitance violations at SS
levels          the slice's own run is not PASS
==============  ============================================================

Setup and hold by mode, at the worst corner of each:

==========  ===============  ============  ============
mode        setup SS         hold SS       hold FF
==========  ===============  ============  ============
func        -321.1 ps        -29.4 ps      -89.9 ps
scan_shift  +219.3 ps        -29.4 ps      -89.9 ps
slices_off  -321.1 ps        +11.5 ps      -37.4 ps
==========  ===============  ============  ============

What the reports show
---------------------

**One request valid for four slices.** The worst setup path starts at
``u_request.lane_req_valid[0]``, which drives ``lane_req_valid`` of all four
slices::

    u_request.lane_req_valid[0]$_SDFF_PN0_/CLK    0.6612
    place15594/Y (BUFx10_ASAP7_75t_SL)            0.9967
    u_slice3/lane_req_valid                       1.0730   (233 ps slew)
    required                                      0.7519
    slack                                        -0.3211

The RTL has a valid flop for each lane, but all four load the same value, and
synthesis merged them into one flop that drives all four slices from one place.
Each lane's valid flop is now kept (``keep`` on its own ``always_ff``), so
that it can sit beside its slice. With that change the top's bench passed
(16 of 16), coverage was unchanged, and the mutant check drew the same six
survivors as before (``--only lock,design,bench,coverage,mutants`` on a copy
of the repository). The slice's RTL is unchanged.

**Long nets never buffered on real wires.** The refill bus, the slice outputs
into the clamps and the slice resets cross the top on wires that placement
estimated at well under half of what routing built. For ``refill_data[12]``, one
``INVx3`` drives all four slices:

====================  ==========  ============  ================
                      placement   global route  routed, sign-off
====================  ==========  ============  ================
load on the INVx3     58.6 fF     136.4 fF      153.6 fF
slew at u_slice0      409.9 ps    1,889.9 ps
====================  ==========  ============  ================

The top is routed as its tree left it (``SKIP_INCREMENTAL_REPAIR``), so no
repair ever saw the global-route wires. A trial on a copy with repair at
global route (``top-grt-3``) mended 722 nets with 1,285 buffers, but its hold
repair then stopped at the 2% buffer limit with -250.3 ps left on the result
buffers' inputs from the slices, and the global route stage failed
(RSZ-0060). Neither that setting nor a design-wide 320 ps slew limit in the
flow SDC (tried in the same run) was kept.

**Grid islands.** ``top_pdn.tcl`` builds ``VDD_TX`` and ``VSS`` over each
slice as a grid of its own, with its own bump sites, and sign-off wants each
supply net in one piece. The next grid has to join the slices' ``VSS`` to the
core grid and carry ``VDD_TX`` from slice to slice on M8 and M9. VDD's drop is
worst in the channel between u_slice0 and u_slice1 (18.4 mV), because its
only four bump sites are in the centre column.

**Clock tree.** The free registers hang below ten ``BUFx12`` delay buffers
(about 300 ps at SS), which the tree builder added to match the gated
branches. The mean insertion is 508.8 ps at SS, and the registers on the
ports spread over 117.5 ps around it.

Own checks on the final top
---------------------------

With the routed slices of ``slice-route-2``:

==========================  ==================================================
check                       result
==========================  ==================================================
power-sequence simulation   12 of 12 items pass, every quad after power-on
                            matches the reference model
SLVT share                  top 7.7% (4,234 of 54,786 standard cells)
scan shift                  52 of 52 checks, every chain of both levels
idle power                  slice 1.4%, top 14.9% of full load (typical SPEF
                            of the sign-off runs)
flat timing                 setup -557.6 ps at SS (refill register into
                            u_slice0's refill buffer), hold -47.4 / -89.9 ps
                            at SS / FF; 583.5 ps mean insertion at SS
==========================  ==================================================

The hand-off views of both levels (``make handoff``) were written from these
final databases.

Not done
--------

No ECO repair ran on the routed top, and the slice was not rerun in this
pass. The next top needs the kept valid flops, repair on routed or global
route wires with a hold repair that does not stop the stage, slew limits on
the slice views' pins, a grid with each rail in one piece and more VDD bump
sites, and a shallower tree.

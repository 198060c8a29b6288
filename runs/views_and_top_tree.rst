Slice views and the top's tree
==============================

The first pass left the top 387 ps short of setup and 191 ps short of hold
between the levels after its tree (``top-cts-4``), and the slice's ECO stage
read +79.0 ps of setup where sign-off read -77.4 ps. Both came from timing
that was missing a part of the layout.

Parasitics that never reached the timer
---------------------------------------

``extract_parasitics`` fills the database only. The timer goes on without
wire parasitics until the SPEF is written and read back, which the flow's own
sessions (the ECO stage and the views) never did. Timed on the routed slice of
``slice-route-2`` in the functional mode at SS, the worst path reads:

==========================================  ==============  ==============
                                            extracted only  SPEF read back
==========================================  ==============  ==============
wire ``place6423`` to ``place6422/A``       0.0 ps          106.8 ps
launch clock (free register)                203.0 ps        326.6 ps
slack                                       +243.6 ps       -77.4 ps
==========================================  ==============  ==============

The second column equals sign-off's figure. ``rcx.tcl`` now writes and reads
back the SPEF wherever the flow extracts, and the ECO stage reads::

    slow: setup WNS -77.4 ps, TNS -6600.4 ps (513 endpoints), hold WNS -7.0 ps (1 endpoints)
    fast: setup WNS 216.4 ps, TNS 0.0 ps (0 endpoints), hold WNS 3.2 ps (0 endpoints)

Its electrical report lists the scan-enable pins over the 320 ps slew limit
that sign-off lists (368.7 ps at ``u_lane.g_refill[*].entry_block[87]``).

Views with the slice's tree
---------------------------

The slice's Liberty views were written with ideal clocks, so their arcs began
at the slice's clock pin. The top then saw the slice's registers clocked
about 240 ps early at SS, balanced them against its own, and missed hold from
the slices by up to 196 ps. The views are now written from the routed slice
with propagated clocks and the extracted wires, one corner a session:

======================================  ===========  ===========
                                        before       now
======================================  ===========  ===========
``busy`` clock-to-output, slow          117.2 ps     379.5 ps
registers' mean insertion, slow         not given    236.5 ps
registers' mean insertion, typical      not given    176.4 ps
registers' mean insertion, fast         not given    142.3 ps
======================================  ===========  ===========

The mean insertion delay is written beside each view, and the top's tree
takes each slice clock from the level that brings the slice's registers
closest to the top's at both corners. All four came out on the clock port's
net (``top-cts-5``)::

    cts_repair: slice insertion delay from the views slow 236.5 fast 142.3 ps, top register means slow 512.5 fast 307.4 ps
    cts_repair: u_slice0 clock pin from clk, registers off the top's by slow -10.1 fast 8.7 ps
    cts_repair: u_slice1 clock pin from clk, registers off the top's by slow 43.6 fast -4.4 ps
    cts_repair: u_slice2 clock pin from clk, registers off the top's by slow 38.0 fast -8.7 ps
    cts_repair: u_slice3 clock pin from clk, registers off the top's by slow -8.6 fast 7.4 ps

Both trees grow about 1.67 times from the fast corner to the slow one
(512.5 / 307.4 ps at the top, 236.5 / 142.3 ps in the slice), but u_slice1
and u_slice2 are reached over longer buffered wires, which leaves their
registers 38 to 44 ps late at SS.

Before repair, with placement parasitics:

==============================  ====================  ====================
                                top-cts-4             top-cts-5
==============================  ====================  ====================
setup WNS, slow                 -393.4 ps             -393.4 ps
hold WNS, slow                  -196.2 ps (6,406)     -139.6 ps (1,665)
hold WNS, fast                  -155.0 ps (7,381)     -94.2 ps (2,607)
==============================  ====================  ====================

The setup figure did not move because it is not between the levels: it is
the clock-gating check of the slices' root gates, which sit beside the clock
pin while their enable registers sit on a leaf, behind an ``INVx1`` that
drives the wire across the die. Setup repair mends those nets (the worst
endpoint after ten iterations was ``u_slice3/lane_req_valid``).
Clocking the enable registers from the root instead (``top-cts-6``) made
their data 929 ps late and was taken back out.

After repair and global route
-----------------------------

Setup repair on the worst tenth of the failing endpoints and hold repair
(10,740 buffers, under the new limit of 25%) left the top at
(``top-cts-7``, placement parasitics)::

    slow: setup WNS -242.6 ps, TNS -4231.6 ps (359 endpoints), hold WNS 5.9 ps (0 endpoints)
    fast: setup WNS 59.1 ps, TNS 0.0 ps (0 endpoints), hold WNS 7.7 ps (0 endpoints)

The global route took 18 extra iterations to clear its overflow, which the
hold buffers caused along the north edge and the fill bus, and ended with none
(19.4% of M2 to M7). With its parasitics (``top-grt-2``)::

    slow: setup WNS -362.5 ps, TNS -27338.9 ps (913 endpoints), hold WNS -24.6 ps (71 endpoints)
    fast: setup WNS 47.3 ps, TNS 0.0 ps (0 endpoints), hold WNS -81.8 ps (1076 endpoints)

The worst setup paths are the lane requests into the far slices, the refill
bus into u_slice0 and u_slice3, the texel outputs and the sequencer's refill
register. The worst of them::

    u_request.lane_req_valid[0]$_SDFF_PN0_/CLK    676.1  (clock, 164 ps after the registers' mean)
    u_request.lane_req_valid[0]$_SDFF_PN0_/QN     755.4
    place15594/Y (BUFx10)                        1057.8  (four buffers across the die)
    u_slice3/lane_req_valid                      1133.3  (229.9 ps slew on the last wire)
    required                                      770.7
    slack                                        -362.5

The slice's view asks for the request 150 ps after the registers' mean
arrival, as its budget says, and would have 108 ps to spare had the top
launched it at the mean. The top loses 164 ps to the request register's place
in the tree, behind the lane's clock gate, and about 380 ps to the wire from
the north centre to the east end. Either needs the request registers placed
near their slices and clocked early; the RTL is frozen, so no pipeline stage
was added.

Own checks on the routed slice
------------------------------

With the routed slice and the top after its tree (``slice-route-2``,
``top-cts-7``):

======================  ==========================================================
check                   result
======================  ==========================================================
scan shift              52 of 52, 40 chains and 41,055 flops, after the fix below
power sequence          12 of 12, 9,537 top flops known at every sample
SLVT share              slice 10.0%, top 7.7%
idle power (slice)      0.124 of 8.788 mW, 1.4%, typical parasitics of the sign-off run
======================  ==========================================================

The scan trace first failed all 32 slice chains at the top (``0 scan loads
after`` each chain's last flop), because the frozen top gates the slice
chains' ``scan_out`` bits with ``scan_en`` and the trace did not pass those
gates. It now does, when the gate's other input is ``scan_en`` through buffers.

What failed or was not checked
------------------------------

- Repair on the routed slice with an incremental route, which kept the wires
  of unchanged nets and destroyed those of the 805 changed nets, reached
  644,293 router markers at 30% of its first pass and was stopped. The ECO
  stage routes every signal wire again.
- Hold repair at the top stopped at its buffer limit in ``top-cts-5``
  (RSZ-0060, 5,336 buffers at 10% more instances) with -120.8 ps left at the
  scan inputs of ``u_control.u_registers``, which the ``scan_in`` ports reach
  without a port buffer. The limit was raised to 25% and the error is caught.

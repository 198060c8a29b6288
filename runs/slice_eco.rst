Slice: ECO stage and sign-off
=============================

``slice-signoff-4`` failed routing, DRC and LVS because the ECO stage wrote
its database after ``extract_parasitics``. We checked the cause on the
database of ``slice-route-4``: a DEF written straight after reading it holds
78,803 patch rectangles, and one written after the extraction holds 1,183.
The extraction rewrites every wire, so no session that extracts may write the
routed database or route on it.

Incremental route
-----------------

The stage now extracts in a session of its own (``eco_extract.tcl``) and the
ECO session reads that SPEF (commit ``da0b0d5``). With the kept wires intact,
the router's first pass no longer exploded as in ``slice-eco-3`` (0 markers at
20% of the slice), but it stopped twice with DRT-1231 on pins of unchanged
flops beside the repaired cells, and then settled at 515 markers that twelve
more iterations did not move (``slice-eco-6``)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      8      0      2      0
    EOL                  0      6      0      8      0      1      0      0
    Metal Spacing       14     36      0     22      0      0      0      0
    Short                0     93      2    151      1      6      0     12
    eolKeepOut           0     93      0     54      0      6      0      0

Two rounds that freed the markers' 396 nets gave the same 515, and so did a
full route of every wire in the same session, with the markers spread over the
whole slice and a tenth of them against the supply nets. A full route on a
fresh session had been clean (``slice-eco-5``), so whatever the incremental
rounds leave in the database, likely the pins' access points, survives them.
The stage now routes every wire by default (``ECO_REROUTE_ALL`` = 1, commit
``fdaf1bf``); the incremental mode stays selectable and is open.

Full route and sign-off
-----------------------

``slice-eco-7`` ran the stage as committed (commit ``fdaf1bf``) on the
database of ``slice-route-4``. Repair on the SPEF of the separate extraction
was the same as in ``slice-eco-5``: 136 changed nets, two delay buffers above
the free registers (which sat 6.7 ps early at SS). The full route of every
wire ran clean in its first round, in 28 minutes at 12 threads::

    [INFO DRT-0199]   Number of violations = 0.
    eco: route round 1 clean
    slow: setup WNS 2.0 ps, TNS 0.0 ps (0 endpoints), hold WNS 17.7 ps (0 endpoints)
    fast: setup WNS 215.0 ps, TNS 0.0 ps (0 endpoints), hold WNS 4.1 ps (0 endpoints)

The first sign-off run on its final database (``slice-signoff-5``) failed
only on the three pending rows of the lost patches, whose checks now passed,
and on the record. With the rows removed, ``slice-signoff-6`` (run with
``--record``) ends::

    SIGNOFF PASS vtc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ==================  ==================
Figure                                  ``slice-signoff-4``  ``slice-signoff-6``
======================================  ==================  ==================
setup at SS (func)                      +2.0 ps             +2.0 ps
hold at FF (func)                       +3.9 ps             +3.9 ps
port skew at SS                         25.5 ps             25.5 ps
clock slew at TT                        38.6 ps             40.6 ps
IR drop VDD_TX / VSS                    0.285% / 0.285%     0.285% / 0.285%
routing, DRC, LVS                       fail (lost patches)  pass
======================================  ==================  ==================

The worst setup path runs from ``u_lane.head_select[1]`` to the lane's texel
output register, and the worst hold from the bank's retry register into a
queue entry's scan input. The SLVT share is 11.0% and the scan shift passes
10 of 10 checks on the final database (``scripts/slvt_share.py``,
``scripts/scan_shift.py``). The slice's views were written again from it, one
corner a session, with the registers' mean insertion delay at 225.3 ps (SS),
168.3 ps (TT) and 136.0 ps (FF). The top has not been rebuilt on them.

Rebuild on a new machine
------------------------

The machine was replaced, and ``make slice-final`` rebuilt the slice from
committed files at 8 threads. Every stage gave the same figures as before:
``slice-cts-8`` -10.7 ps with 6,177 hold buffers, ``slice-grt-9`` -13.8 ps
without overflow, ``slice-route-5`` clean after 5 passes in 1 h 35 min, and
``slice-eco-8`` clean in its first round::

    eco: route round 1 clean
    slow: setup WNS 2.0 ps, TNS 0.0 ps (0 endpoints), hold WNS 17.7 ps (0 endpoints)
    fast: setup WNS 215.0 ps, TNS 0.0 ps (0 endpoints), hold WNS 4.1 ps (0 endpoints)

The full sign-off run on it (``slice-signoff-7``, 12 jobs, 26 minutes) ends::

    SIGNOFF PASS vtc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures of ``slice-signoff-6`` (setup +2.0 ps, hold +3.9 ps, port
skew 25.5 ps, clock slew 40.6 ps, IR 0.285%, 32.1 mW). The views were not
written again from it in this pass.

.. image:: slice_eco7.png

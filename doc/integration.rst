Integration notes
=================

Vanadinite-TC is handed to chip integration as a hardened top, ``vtc_top``,
that contains four copies of the hardened slice, ``vtc_slice``. The top is
placed once in each texture processor, next to the address unit (north), the
filter unit (south), the route to the L2 (east) and the fabric (west). Its
ports, registers and power sequence are specified in *Ports and registers*,
and its budgets and floorplan in the *Vanadinite-TC specification*. The slice
is hardened with ``L0_ENTRIES`` at 6, and the top instantiates it four times
without overrides.

Hand-off views
--------------

The Makefile builds all views from a clean checkout. Figures in the reports
that rest on the SRAMs' abstract or typical-only views are estimates.

Each timing model is written from the routed level with its extracted
parasitics and propagated clocks, in a session of its own for each corner and
from constraints without a driving cell on the clock port. Its arcs therefore
include the level's clock tree, and the chip's tree must clock the level's
``clk`` pin ahead of the chip's own registers by the insertion delay given
beside the model (225.3 ps at the slow corner, 168.3 ps typical and 136.0 ps
fast for the slice from ``slice-eco-7``).

``make handoff`` collects every view in ``build/handoff/``. The table gives
the target that builds each view and the run whose output is described here.

.. list-table::
   :header-rows: 1
   :widths: 16 22 31 31

   * - View
     - Target
     - ``vtc_slice``
     - ``vtc_top``
   * - GDS
     - ``slice-final``, ``top-final``
     - routed slice after the ECO stage (``slice-eco-10``, signed off in
       ``slice-signoff-11``)
     - routed top with the four slices in place (``top-final-3``)
   * - LEF
     - ``slice-abstract``, ``handoff``
     - abstract for the top's flow (``slice-eco-10``)
     - abstract for the chip (``top-final-3``)
   * - Liberty
     - ``slice-abstract``, ``handoff``
     - timing model at the slow, typical and fast corners, used by the top,
       with the registers' mean clock insertion delay in a file beside each
       (``slice-eco-10``)
     - timing model for the chip (``top-final-3``)
   * - Netlist
     - ``slice-abstract``, ``handoff``
     - final netlist with scan
     - final netlist with scan, slices as instances
   * - SPEF
     - ``slice-abstract``, ``handoff``
     - extracted parasitics, nominal rules
     - extracted parasitics, nominal rules
   * - Constraints
     - ``handoff`` (copies of ``sdc/``)
     - SDC for ``func`` and ``scan_shift``
     - SDC for ``func``, ``scan_shift`` and ``slices_off``
   * - UPF
     - ``handoff`` (copies of ``upf/``)
     - ``VDD_TX`` domain
     - both domains, the clamps and the supply ports
   * - IR results
     - ``signoff``, then ``handoff``
     - ``VDD_TX`` and ``VSS`` from the slice's M5 pins, with a drop map of
       each (``slice-signoff-11``)
     - ``VDD``, ``VDD_TX`` and ``VSS`` from the bump sites (``top-signoff-2``)

The platform's extraction rules hold one nominal corner, so ``make handoff``
writes one SPEF a level and no SPEF at the slow and fast extraction corners.
The IR results are copied from the sign-off runs' folders, so ``make handoff``
needs a ``make signoff`` first and stops when a level's results are missing.

Bump sites
----------

Each site is a 16 x 16 um pad on M9 at the centre given below (die
coordinates, um). The currents are estimates from the drop analysis of run
``top-grid-2`` on the placed top, scaled to the workload's currents of 45 mA
(``VDD``), 108 mA (``VDD_TX``) and 153 mA (``VSS``). The middle-row ``VDD_TX``
sites over a slice take about three times the current of the edge-row ones,
because that analysis feeds each slice's current in at the middle of its M5
pins.

.. list-table::
   :header-rows: 1
   :widths: 10 25 20 20 25

   * - Site
     - Centre x, y
     - Over
     - Net
     - Current (mA)
   * - 1
     - 45.65, 183.13
     - ``u_slice0``
     - ``VSS``
     - 3.6
   * - 2
     - 45.65, 133.13
     - ``u_slice0``
     - ``VDD_TX``
     - 12.7
   * - 3
     - 45.65, 83.14
     - ``u_slice0``
     - ``VSS``
     - 10.5
   * - 4
     - 45.65, 33.14
     - ``u_slice0``
     - ``VDD_TX``
     - 4.0
   * - 5
     - 95.65, 183.13
     - ``u_slice0``
     - ``VDD``
     - 1.3
   * - 6
     - 95.65, 133.13
     - ``u_slice0``
     - ``VSS``
     - 9.7
   * - 7
     - 95.65, 83.14
     - ``u_slice0``
     - ``VDD_TX``
     - 10.6
   * - 8
     - 95.65, 33.14
     - ``u_slice0``
     - ``VSS``
     - 4.2
   * - 9
     - 145.65, 183.13
     - ``u_slice1``
     - ``VSS``
     - 3.2
   * - 10
     - 145.65, 133.13
     - ``u_slice1``
     - ``VDD_TX``
     - 11.0
   * - 11
     - 145.65, 83.14
     - ``u_slice1``
     - ``VSS``
     - 9.3
   * - 12
     - 145.65, 33.14
     - ``u_slice1``
     - ``VDD``
     - 2.7
   * - 13
     - 195.65, 183.13
     - ``u_slice1``
     - ``VDD_TX``
     - 4.4
   * - 14
     - 195.65, 133.13
     - ``u_slice1``
     - ``VSS``
     - 10.1
   * - 15
     - 195.65, 83.14
     - ``u_slice1``
     - ``VDD_TX``
     - 12.2
   * - 16
     - 195.65, 33.14
     - ``u_slice1``
     - ``VSS``
     - 3.3
   * - 17
     - 245.65, 183.13
     - centre column
     - ``VDD``
     - 9.6
   * - 18
     - 245.65, 133.13
     - centre column
     - ``VSS``
     - 13.7
   * - 19
     - 245.65, 83.14
     - centre column
     - ``VDD``
     - 8.5
   * - 20
     - 245.65, 33.14
     - centre column
     - ``VSS``
     - 7.5
   * - 21
     - 295.65, 183.13
     - centre column
     - ``VSS``
     - 13.1
   * - 22
     - 295.65, 133.13
     - centre column
     - ``VDD``
     - 12.4
   * - 23
     - 295.65, 83.14
     - centre column
     - ``VSS``
     - 13.0
   * - 24
     - 295.65, 33.14
     - centre column
     - ``VDD``
     - 6.4
   * - 25
     - 345.65, 183.13
     - ``u_slice2``
     - ``VSS``
     - 3.5
   * - 26
     - 345.65, 133.13
     - ``u_slice2``
     - ``VDD_TX``
     - 12.0
   * - 27
     - 345.65, 83.14
     - ``u_slice2``
     - ``VSS``
     - 9.7
   * - 28
     - 345.65, 33.14
     - ``u_slice2``
     - ``VDD_TX``
     - 4.3
   * - 29
     - 395.65, 183.13
     - ``u_slice2``
     - ``VDD``
     - 2.4
   * - 30
     - 395.65, 133.13
     - ``u_slice2``
     - ``VSS``
     - 9.2
   * - 31
     - 395.65, 83.14
     - ``u_slice2``
     - ``VDD_TX``
     - 10.3
   * - 32
     - 395.65, 33.14
     - ``u_slice2``
     - ``VSS``
     - 3.0
   * - 33
     - 445.65, 183.13
     - ``u_slice3``
     - ``VSS``
     - 3.0
   * - 34
     - 445.65, 133.13
     - ``u_slice3``
     - ``VDD_TX``
     - 11.1
   * - 35
     - 445.65, 83.14
     - ``u_slice3``
     - ``VSS``
     - 9.1
   * - 36
     - 445.65, 33.14
     - ``u_slice3``
     - ``VDD``
     - 1.6
   * - 37
     - 495.65, 183.13
     - ``u_slice3``
     - ``VDD_TX``
     - 3.9
   * - 38
     - 495.65, 133.13
     - ``u_slice3``
     - ``VSS``
     - 10.7
   * - 39
     - 495.65, 83.14
     - ``u_slice3``
     - ``VDD_TX``
     - 11.4
   * - 40
     - 495.65, 33.14
     - ``u_slice3``
     - ``VSS``
     - 3.5

Supplies and power domains
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Supply
     - Domain
     - Use
   * - ``VDD``
     - top, always on
     - everything in ``vtc_top`` outside the slices, including the parking
       macros, clamps, registers and power controller
   * - ``VDD_TX``
     - slices, switchable
     - the four slices and their SRAMs, switched off by the board regulator in
       display-only and video states
   * - ``VSS``
     - both
     - common ground, joined in metal between the two grids

Both rails run at the same voltage, so there are no level shifters. No state is
retained in the slices while ``VDD_TX`` is off, and there is no power switch on
the die. ``VDD_TX`` must only be fed from bumps over the slices. The bump sites
and their rails are listed under Bump sites above, and the chip's bump map
must match them. The static drop budget is 0.3% of the supply
within a slice and 2.1% from the bumps in the top, at the power of the peak
workload.

The grid of run ``top-grid-2`` joins the four slices' ``VDD_TX`` into one net
and ``VSS`` into one grid for both rails. Sign-off's grid and macro checks pass
on the routed top of ``top-final-3`` (run ``top-signoff-2``), where the static
drop is 1.23% on ``VDD``, 2.64% on ``VDD_TX`` and 2.45% on ``VSS``, the last two
over the 2.1% budget and highest over ``u_slice2`` and ``u_slice3``. These
are estimates, because the SRAMs' power is only what their views state.

Clamps and isolation
--------------------

Each slice output is clamped to 0 inside the top by an AND gate on ``VDD``
before it reaches a top register. The UPF declares these gates as the isolation
of the slice domain, with a clamp value of 0 and the enable from the power
controller. The clamps are closed whenever the slices are not on (after a core
reset, during power-up until the slices are out of reset, and from the start
of a power-down). ``scan_en`` opens them, so it must be 0 whenever ``VDD_TX``
may be off.

Each valid, credit and control signal from the top to a slice comes from a top
register that holds 0 while the slices are in reset. The slice clocks are
stopped while the slices are off. While they are on, each slice clock is gated
near the root in the top and runs only while the top has work on its way to
the slice or the slice reports ``busy``. The
top's ``scan_in`` bits of the slice chains go straight to the slices, so the
chip should hold them at 0 outside scan test.

Regulator handshake
-------------------

The top asks for ``VDD_TX`` with ``tx_pwr_req`` and waits for ``tx_pwr_ack``,
which it synchronises into ``clk``. The integrator provides a regulator, or a
controller in front of it, that keeps to the rules of the Regulator handshake
section of *Ports and registers*. In short, ``tx_pwr_ack`` rises only while the
request is high and the rail is good, falls after the request falls, and does
not rise again before the request has risen again. A core reset drops
``tx_pwr_req``, so the regulator must accept a request that falls before it has
answered.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Port
     - What the chip provides
   * - ``clk``
     - 1.1 GHz core clock at the middle of the north edge, also the clock of
       the L2 interface. 10 ns in scan shift.
   * - ``hclk``
     - 400 MHz fabric clock on the west edge, asynchronous to ``clk``. 10 ns in
       scan shift.
   * - ``rst_n``
     - synchronous to ``clk``, active low, and the same reset as the L2's side
       of the port, so that no return or credit for an earlier request arrives
       after it. It must be held low for at least two ``clk`` edges. AHB
       accesses get ERROR for up to about 10 ``hclk`` cycles after it ends.
   * - ``hresetn``
     - synchronous to ``hclk``, active low, from the fabric. One cycle low is
       enough, and it may be applied in mid-traffic. The first access after it
       takes 8 to 12 ``hclk`` cycles.

The clock trees and clock gates are inside the hardened blocks, so the chip
only delivers the two clocks to their pins.

Scan
----

The design is full scan with synchronous resets. There are 40 chains.
``scan_in[7:0]`` and ``scan_out[7:0]`` are the top's (chains 0 to 6 on
``clk``, chain 7 on ``hclk``), and bits [8i+15:8i+8] are slice i's. In shift
``scan_en`` is 1, both clocks run at 10 ns, and all clock gates and clamps are
open. ``VDD_TX`` must be on during scan test. Outside scan test ``scan_en``
must be 0, and ``scan_out`` then carries the last flop of each chain.

What the integrator provides
----------------------------

* The two clocks and resets as above, with ``rst_n`` common to the L2 port.
* An L2 that follows the L2 port rules, including a credit count
  matched to ``L2_CREDITS``.
* Software that writes ``REQUESTER`` and ``L2_CREDITS`` before setting
  ``CTRL.ENABLE``, and that handles an AHB ERROR response, in particular by
  retrying after a core reset. A register access takes 5 or 6 ``hclk`` cycles
  and up to 8 when it directly follows another.
* A regulator that keeps to the handshake rules, and bumps that match the
  specification's rail assignment.
* ``scan_en`` held at 0 and the slices' ``scan_in`` bits held at 0 outside
  scan test.
* Drivers and loads at the ports no worse than the budgets assume, with
  repeaters on the L2 route across the die.

Deliverables
------------

For each of ``vtc_slice`` and ``vtc_top``:

* GDS,
* netlists (synthesized and final, with scan),
* UPF,
* constraints for each mode of the level,
* IR results for both rails (``VDD_TX`` for the slice, ``VDD`` and ``VDD_TX``
  for the top),
* LEF, Liberty and SPEF views,
* the sign-off report of the level and the power-sequence simulation on the
  final netlist.

Power intent
------------

The power intent is written in IEEE 1801 (UPF 2.1). ``upf/vtc_top.upf`` covers
the top with its four slices, and ``upf/vtc_slice.upf`` covers the hardened
slice alone, for the slice's own implementation and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Object
     - Name
     - Contents
   * - Supply ports and nets
     - ``VDD``, ``VDD_TX``, ``VSS``
     - one port and one net each, connected by name
   * - Supply sets
     - ``SS_VDD``, ``SS_VDD_TX``
     - power ``VDD`` or ``VDD_TX``, ground ``VSS``
   * - Domain ``PD_TOP``
     - top scope
     - primary ``SS_VDD``, state ``ON`` only
   * - Domain ``PD_TX``
     - ``u_slice0`` to ``u_slice3``
     - primary ``SS_VDD_TX``, states ``ON`` and ``OFF`` (simstate
       ``CORRUPT``), default isolation supply ``SS_VDD``
   * - Isolation ``iso_tx_slice0`` to ``iso_tx_slice3``
     - outputs of ``u_slice0`` to ``u_slice3``, one strategy each
     - location parent, supply ``SS_VDD``, signal ``g_boundary[i]/u_clamp/open``
       active low, clamp value 0
   * - Interface cells ``iso_tx_clamps``
     - for the four strategies
     - ``AND2x2``, ``AND2x4`` and ``AND2x6`` in the R, L and SL flavours

The clamps already exist in the RTL and the netlists: one AND2 per slice
output bit, named ``g_boundary[i].u_clamp.g_bit[n].u_and``, 301 for each
slice. The isolation strategies describe these cells, and
``use_interface_cell`` ties them to the AND2 cells, so that a tool reading the UPF
maps the strategy onto the existing clamps instead of inserting a second set.
The flow may resize a clamp or change its threshold voltage, which is why every
AND2 size and flavour is listed. No UPF-aware implementation or simulation
tool is installed here, so no such tool has read these files. The project's own
reader in ``scripts/power_sequence.py`` reads every command in them.

Each slice has a clamp register of its own, so each slice has its own
strategy. Its signal is the clamp module's enable port, which is
``clamp_open[i]`` of the top, ``~clamp | scan_en``. The UPF names the port
because flat synthesis keeps that name for the net and drops the top's. The
clamp comes from the power controller, so ``scan_en`` must be 0 whenever
``VDD_TX`` may be off.

There is no power switch, retention or level shifter. The board regulator
switches ``VDD_TX`` on the ``tx_pwr_req`` and ``tx_pwr_ack`` handshake, no
slice state survives a power-down, and both rails run at 0.70 V. Inputs of the
slices need no isolation, because each comes from a top register that holds 0
while the slices are in reset.

``make check-power-sequence`` reads ``upf/vtc_top.upf`` and drives the
power-sequence simulation from it, as described in *Verification*. An
integrator who renames the slice instances or the clamp enable must change the
UPF to match, or that check fails.

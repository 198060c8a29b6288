# Vanadinite-TC

Vanadinite-TC is the two-level texel cache of a GPU texture processor, in ASAP7 at
1.1 GHz. It takes one pixel quad a cycle as four bilinear footprint addresses and
returns the sixteen RGBA8 texels. Each of the four pixel lanes has its own slice
(`vtc_slice`), with an L0 of decoded texel quads in flops and an 8 KB bank of the
compressed BC1/BC4 L1. The slices sit on the switchable rail `VDD_TX`. The always-on
top (`vtc_top`) holds the crossbar, the shared block decoder, the refill sequencer
with its parking SRAMs, the L2 port, the AHB-Lite registers and the power controller.

![Routed top](runs/top_route7.png)

The routed top on the current RTL (run `top-route-7`, the wires of the final top `top-final-3`; signal wires only): four slices in a
row with S2 and S3 mirrored, the wires over the inner slices and the centre column on M6
(horizontal) and M7 (vertical), the two parking SRAMs in the centre column, request pins
along the north edge and texel pins along the south edge.

## Targets and results

Not signed off as a whole. The slice is signed off: `signoff run signoff/vtc_slice.toml`
gives SIGNOFF PASS on the database of `slice-eco-10`, rebuilt from committed files on the
current RTL (run `slice-signoff-11`, commit 77b9372, with the bench's three fixed uneven
streams). The top of the current RTL (commit 9b0796d) has been routed, written to GDS and
run through sign-off (`top-signoff-2` on `top-final-3`), which leaves it open. That top was
built with its ECO stage in report mode, so it keeps the detailed route's one M2 short and
its timing as routed. Since then the ECO with repair and a full route, now the top's default,
ran clean (`top-eco-3`). Part of sign-off on its GDS (`top-eco3-check` on `top-final-4`)
passes routing, LVS and the electrical check and reads -55.1 ps setup at SS and -8.8 ps hold
at FF; the full run has not been made (record `runs/top_route_new_rtl.rst`). The figures name the
run that gave them (records in `runs/`).

| target | limit | measured | source |
|---|---|---|---|
| L0-hit throughput | >= 3.99 footprints/cycle | 4.0 | bench `hits` |
| refill throughput, peak workload | >= 0.99 blocks/cycle | 0.998, parked fraction 0 | bench `workload` in `top-signoff-2` |
| refill throughput, uneven stream | 1 block/cycle | 0.937, the lowest rate over 1,003 streams of this kind (the bench's three fixed streams and 1,000 drawn ones; median 0.982), a measurement and not a bound (open) | `scripts/uneven_sample.py` on RTL 9b0796d (record `runs/uneven_sample.rst`); bench `uneven` checks 0.937 |
| all-hit latency | <= 5 cycles | 4 | bench `hits` |
| coverage, lines and branches | >= 90% | top 100% / 99.75%, slice 100% / 100% | `signoff --only coverage` |
| slice cells (planned 22,000) | ceiling 44,000 | 42,220 at synthesis, `L0_ENTRIES` = 6 | `slice-place-7` |
| top cells (estimate corrected to 40,000) | ceiling 80,000 | 42,221 at synthesis with 4 slices and 2 SRAMs (RTL 9b0796d) | `top-place-16`, `make unit-counts` |
| slice utilization and outline | 54%, 1.5:1 | 54.8%, 109.24 x 162.81 um (fixed at RTL freeze) | `slice-place-7` |
| top outline | 2.5:1 | 541.3 x 216.3 um | `top-place-7` |
| timing in every mode at SS and FF with OCV | slack >= 0 | slice +2.0 ps setup at SS, +3.9 ps hold at FF (signed off); top -63.0 ps setup at SS (func, slices_off; 445 endpoints, the L2 port's FIFO pointers to `l2_req_data`), +150.3 ps in scan_shift, hold -6.9 / -14.6 ps at SS / FF (1 and 153 endpoints, scan inputs), without the ECO's repair (open) | `slice-signoff-11`; `top-signoff-2` on `top-final-3` |
| flat timing across the hierarchy | slack >= 0 | setup -73.6 ps at SS (top only; top to slice -7.4 ps, slice to top -22.5 ps, inside a slice +3.8 ps); hold -8.2 ps at SS, -14.6 ps at FF (open); insertion delay 630.6 ps mean at SS over all register clock pins, top and slice registers within 10 ps at the means | `scripts/flat_timing.py` on `slice-signoff-11`, `top-signoff-2` |
| SLVT share | <= 28% at each level | slice 11.0%, top 7.3% (both final) | `make check-slvt` on `slice-eco-10` and `top-final-3` |
| static IR drop at the workload's power (1.25x peak) | 0.3% slice, 2.1% top (0.375%, 2.625%) | slice 0.285% on VDD_TX and on VSS, at the tag SRAM `u_bank.g_tag[3]`; top VDD 1.23%, VDD_TX 2.64% and VSS 2.45%, highest over `u_slice2` and `u_slice3` (open); estimates, from the SRAMs' typical views | `slice-signoff-11`; `top-signoff-2` |
| idle standard-cell power | <= 15% of full load | slice 1.5%, top 11.9% (3.522 of 29.549 mW), final netlists with typical extracted parasitics, SRAMs left out | `scripts/idle_power.py` on `slice-signoff-11`, `top-signoff-2` |
| power-sequence netlist simulation | no unknown at top outputs and flops | 12 of 12 items pass, 10,791 top flops and latches known at every sample, every quad after power-on matches the reference model | `scripts/power_sequence.py` on `top-final-3`, `slice-eco-10` |
| no unknown control output after reset | four-state simulation | none (top RTL, slice RTL, slice netlist) | `make check-reset` |
| scan shift through every chain | every flop on a chain | 40 chains from the top's ports, 41,055 flops (slices included), 52 of 52 checks, the slice's 8 chains alone 10 of 10 | `make check-scan` on `slice-eco-10`, `top-final-3` |

Testbench figures come from `signoff run --only bench` on the RTL. Slack uses the SRAMs'
typical-only views with a 10% derate, so every timing figure is an estimate.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and `rumur` (Debian
package) for the protocol models.

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, testbench, coverage and mutants at both levels, the slice flow through global placement with its checks and early sign-off, the top's synthesis on views of that slice with its early sign-off, the floorplan rules, the four-state reset simulation, the short bad cases of the own checks |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make slice-place`, `make top-place` | the flow through placement; each stage redoes when the content of its inputs changes |
| `make slice-final`, `make top-final` | clock tree, global and detailed route, the ECO stage and GDS (`ECO_REPAIR=0`, or `TOP_ECO_REPAIR=0` at the top, reports the violations left after routing without repairing them). Each level's ECO repairs and routes every signal wire again, the top's for at most 30 iterations like its detailed route. The marker stage (`TOP_ROUTE_MARKERS=1`) stays in the flow but does not finish on the top |
| `make unit-counts` | both levels synthesized again with every module kept, and the specification's table of flops and cells per unit (`doc/unit_counts.inc`) |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC and UPF of both levels in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, then the full `signoff run` of the slice and the top and every own check with its bad cases |
| `make checks`, `make checks-bad` | SLVT share, four-state reset simulation, scan shift, flat timing, idle power, power sequence; the short bad cases (`make checks-bad-full` adds those that simulate a whole level) |

`build/` holds every result. `.ci/run` runs `make test` on a clean clone.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the three SRAM macros |
| `tb/`, `ref/`, `tests/cases/` | the top-level testbench, the Python reference model, generated vectors with their generator |
| `model/` | Murphi models of the messages and of the bank pipeline |
| `sdc/` | constraints by level and mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's hook scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `upf/` | power intent of both levels |
| `runs/` | the run table and the records of runs that decided something |

## Status

Every miss and every check that has not run stands in `signoff/pending` with its figure.
The state below is that of commit 14c39c8 and the runs named in it, and commit ffadfef
made the ECO's repair and full route the top's default after run `top-eco-3`.

Closed: the specification and review table, the protocol models, the RTL at full size, the
testbench with its goals and coverage, constraints, UPF, and the project's own checks with
their bad cases. The slice signs off (`slice-signoff-11`, 29 checks passing, among them slack,
clocks with port skew 25.5 ps and clock slew 40.6 ps at TT, IR 0.285% on both rails, routing,
DRC, LVS, gate-level simulation and equivalence). Its ECO stage extracts in a session of its
own and routes every signal wire again (record `runs/slice_eco.rst`).

Closed on the RTL of commit 9b0796d (record `runs/uneven_hold_registers.rst`): the power
controller accepts quads only while `POWER` is 1, so none is taken between an invalidate or
a power-up and a power-down behind it (bench run `power`); the sequencer has four hold
registers after the decoder, which take the bench's fixed uneven stream from 0.892 to 0.994
blocks a cycle; the placed check counts OpenSTA's singular messages ("There is 1
unconstrained endpoint.") and combinational loops, and CI runs it once on a bad case that
must fail. The mended check found the regulator acknowledge's first synchroniser stage
unconstrained at the top, which an input delay on `clk` now closes. The UPF gives each
slice an isolation strategy of its own, signalled at its clamp module's enable.

The top on that RTL (`top-signoff-2` on `top-final-3`, record `runs/top_route_new_rtl.rst`)
passes size, placement, structure, grid, design, equivalence, crossings, bench, macros,
parasitics, corners, the RTL match, power, coverage, exceptions, constrained endpoints, SDC,
gate-level simulation, DRC, levels and goals, and its own checks pass on the final netlists: power sequence
12 of 12, scan 52 of 52, idle power 11.9%, SLVT 7.3%. Open at the top:
- one M2 short between `net30414` and `net39251` (routing, LVS), left by the detailed route
  from its 22nd iteration; the stage that moves the cell under a marker and routes its nets
  again visits every tile of the top at 25 min an iteration and did not finish
  (`top-markers-2`), while the ECO's full route of `top-eco-3` leaves no marker;
- setup -63.0 ps and hold -6.9 / -14.6 ps at SS / FF, 4 slew violations, port skew 89.9 ps
  and clock slew 104.3 ps, on a top built without the ECO's repair; the repaired and routed
  top of `top-final-4` (commit ffadfef flow) passes routing, LVS and the electrical check and
  reads -55.1 ps setup at SS and -8.8 ps hold at FF in a partial sign-off run
  (`top-eco3-check`) and waits for its full run;
- IR drop on `VDD_TX` (2.64%) and `VSS` (2.45%) against 2.1%;
- flat timing (-73.6 ps setup, -14.6 ps hold at FF), the top's mutant score of 25 of 30
  against 26 (`top-signoff-2`; none of the five survivors shows at the ports, verification
  document, section Mutants), and the uneven-stream throughput (0.937, the lowest of 1,003
  streams, `runs/uneven_sample.rst`). Hold repair after the top's tree stopped at the
  resizer's buffer limit (RSZ-0060) in `top-cts-16`.

The marker stage, which the current top does not use, stays in the flow outside CI
(`TOP_ROUTE_MARKERS=1`, `flow/scripts/route_markers.tcl`, last run at commit 3be9fc9 as
`top-markers-2`).

The clock tree, grid and global route of the top are described in
`runs/top_clock_trunks.rst`, `runs/top_branch_registers.rst`, `runs/top_l2_return.rst`,
`runs/top_global_route.rst` and `runs/top_rebuild.rst`.
Earlier records are in `runs/slice_second_pass.rst`, `runs/slice_third_pass.rst`,
`runs/top_grid.rst`, `runs/top_repair.rst`, `runs/top_branch_clocks.rst`,
`runs/first_full_pass.rst`, `runs/views_and_top_tree.rst` and
`runs/top_route_and_signoff.rst`.

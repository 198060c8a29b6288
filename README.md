# Vanadinite-TC

Vanadinite-TC is the two-level texel cache of a GPU texture processor, in ASAP7 at
1.1 GHz. It takes one pixel quad a cycle as four bilinear footprint addresses and
returns the sixteen RGBA8 texels. Each of the four pixel lanes has its own slice
(`vtc_slice`), with an L0 of decoded texel quads in flops and an 8 KB bank of the
compressed BC1/BC4 L1. The slices sit on the switchable rail `VDD_TX`. The always-on
top (`vtc_top`) holds the crossbar, the shared block decoder, the refill sequencer
with its parking SRAMs, the L2 port, the AHB-Lite registers and the power controller.

![Routed top](runs/top_route4.png)

The routed top before its ECO stage (run `top-route-4`, signal wires only): four slices in a
row with S2 and S3 mirrored, the wires over the inner slices and the centre column on M6
(horizontal) and M7 (vertical), the two parking SRAMs in the centre column, request pins
along the north edge and texel pins along the south edge.

## Targets and results

Not signed off as a whole. The slice is signed off: `signoff run signoff/vtc_slice.toml`
gives SIGNOFF PASS on the database of `slice-eco-7` (run `slice-signoff-6`, flow at commit
fdaf1bf), and two rebuilds from committed files on new machines gave the same figures and
SIGNOFF PASS again (`slice-signoff-7` on `slice-eco-8`, flow at db2bc92; `slice-signoff-8`
on `slice-eco-9`, commit 8902016). The top is not: its RTL has changed since it was last
routed to GDS, so its routed sign-off figures below are still those of `top-signoff-1`.
Since then its branch registers and free-running slice-input registers stand beside their
slice pins, its clock is built from trunks with gates at their registers and the centre's
ungated registers in squares, the L2 port wakes a bank from a count of returns owed, and the
global route is resistance-aware with repair on its own wires (records
`runs/top_branch_registers.rst`, `runs/top_l2_return.rst`, `runs/top_global_route.rst`,
`runs/top_free_registers.rst`). The last detailed route (`top-route-4`, commit f2f1863)
ended clean at -70.4 ps at SS before the ECO stage. The current top (record
`runs/top_rebuild.rst`: a register of its own for the request event, 20 ps more hold margin
behind the input ports at global route, SRAM clocks brought to the groups' target) places
at -3.1 ps, reads -136.5 ps after the tree's repair, and -53.4 ps at SS on 226 endpoints
with hold -8.8 / +3.8 ps at SS / FF on its global route (`top-grt-20`, commit cc01dcd, flow
SDC), where the port margin's hold buffers cost setup on `l2_rsp_data`. Its detailed route,
ECO stage, GDS and sign-off have not run.
The figures name the run that gave them (records in `runs/`).

| target | limit | measured | source |
|---|---|---|---|
| L0-hit throughput | >= 3.99 footprints/cycle | 4.0 | bench `hits` |
| refill throughput, peak workload | >= 0.99 blocks/cycle | 0.998, parked fraction 0 | bench `workload` in `top-signoff-1` |
| refill throughput, uneven stream | 1 block/cycle | 0.994 on the fixed stream, 0.981 on the random one; 0.972 to 0.990 over random seeds 1 to 7, not a bound for every such stream (open) | bench `uneven` in `top-function-s16` (RTL 9b0796d); verification document, section Uneven stream |
| all-hit latency | <= 5 cycles | 4 | bench `hits` |
| coverage, lines and branches | >= 90% | top 100% / 99.75%, slice 100% / 100% | `signoff --only coverage` |
| slice cells (planned 22,000) | ceiling 44,000 | 42,220 at synthesis, `L0_ENTRIES` = 6 | `slice-place-7` |
| top cells (estimate corrected to 40,000) | ceiling 80,000 | 39,844 at synthesis with 4 slices and 2 SRAMs (RTL 8902016) | `top-place-15` |
| slice utilization and outline | 54%, 1.5:1 | 54.8%, 109.24 x 162.81 um (fixed at RTL freeze) | `slice-place-7` |
| top outline | 2.5:1 | 541.3 x 216.3 um | `top-place-7` |
| timing in every mode at SS and FF with OCV | slack >= 0 | slice +2.0 ps setup at SS, +3.9 ps hold at FF (signed off); top -321.1 ps setup at SS (func, slices_off), +219.3 ps in scan_shift, hold -29.4 / -89.9 ps at SS / FF (open, older RTL, without the ECO); the top of the current RTL, routed, misses -70.4 ps at SS before its ECO stage, hold -36.0 / -53.0 ps at SS / FF (flow SDC, extracted wires, slice views of `slice-eco-8`); current RTL and flow, -53.4 ps at SS and hold -8.8 / +3.8 ps on the global route | `slice-signoff-6` to `slice-signoff-8`; `top-signoff-1` on `top-final-2`; `top-route-4`; `top-grt-20` |
| flat timing across the hierarchy | slack >= 0 | setup -557.6 ps at SS (top to slice, the refill bus), -91.6 ps inside a slice; hold -47.4 ps at SS, -89.9 ps at FF (open); insertion delay 583.5 ps mean at SS over all register clock pins, top and slice registers within 4.1 ps at the means | `make check-flat-timing` on `slice-signoff-1`, `top-signoff-1` |
| SLVT share | <= 28% at each level | slice 11.0%, top 7.7% (both final) | `scripts/slvt_share.py` on `slice-eco-7` and `slice-eco-8`; `make check-slvt` on `top-final-2` |
| static IR drop at the workload's power (1.25x peak) | 0.3% slice, 2.1% top (0.375%, 2.625%) | slice 0.285% on VDD_TX and on VSS, at the tag SRAM `u_bank.g_tag[3]`; top VDD 2.63% on the previous grid (open); new top grid estimated at 1.95% (VDD), 1.77% (VDD_TX), 1.79% (VSS) at placement, not yet judged by sign-off | `slice-signoff-6`; `top-signoff-1`; estimate of `top-grid-2` |
| idle standard-cell power | <= 15% of full load | slice 1.4%, top 14.9% (final netlists, typical extracted parasitics, SRAMs left out) | `make check-idle-power` on `slice-signoff-1`, `top-signoff-1` |
| power-sequence netlist simulation | no unknown at top outputs and flops | 12 of 12 items pass, 9,537 top flops known at every sample, every quad after power-on matches the reference model (final netlists of both levels) | `make check-power-sequence` on `top-final-2`, `slice-route-2` |
| no unknown control output after reset | four-state simulation | none (top RTL, slice RTL, slice netlist) | `make check-reset` |
| scan shift through every chain | every flop on a chain | 40 chains from the top's ports, 41,055 flops (slices included), 52 of 52 checks; the slice alone 8 chains, 10 of 10 checks on its signed-off database | `make check-scan` on `slice-route-2`, `top-final-2`; `scripts/scan_shift.py` on `slice-eco-7` and `slice-eco-8` |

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
| `make slice-final`, `make top-final` | clock tree, global and detailed route, the ECO stage and GDS (`ECO_REPAIR=0` reports the violations left after routing without repairing them; `ECO_REROUTE_ALL=0` keeps the unchanged wires, which is open) |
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
Closed at commit 539a178 and later: the specification and review table, the protocol
models, the RTL at full size, the testbench with its goals, coverage and mutant scores,
constraints, UPF, and the project's own checks with their bad cases. Both levels have been
routed to GDS, and in their last full runs (`slice-signoff-1`, `top-signoff-1`) both pass
gate-level simulation, equivalence, the RTL match, crossings, placement, routing,
antennas, DRC, LVS, corners, parasitics, power, coverage and mutants.

Closed at the slice (commits d19aadd to fdaf1bf, records in `runs/slice_third_pass.rst`
and `runs/slice_eco.rst`): SIGNOFF PASS in `slice-signoff-6` on the database of
`slice-eco-7`, 28 checks passing, among them slack (+2.0 ps setup at SS, +3.9 ps hold at
FF), clocks (port skew 25.5 ps, clock slew 40.6 ps at TT), IR (0.285% on both rails),
routing, DRC, LVS, gate-level simulation and equivalence. The ECO stage extracts in a
session of its own, because `extract_parasitics` rewrites every wire and drops the
router's patches, and it routes every signal wire again. Its incremental mode, which keeps
the unchanged wires, stopped at 515 markers on the slice (`slice-eco-6`) and is open. Own
checks on that database: SLVT share 11.0%, scan shift 10 of 10. The slice's views were
written again from it.

Closed at commits 8740aea to 2e1d3a3 (record `runs/uneven_hold_registers.rst`): the power
controller accepts quads only while `POWER` is 1, so none is taken between an invalidate or a
power-up and a power-down behind it (bench run `power`); the sequencer has four hold registers
after the decoder, which take the bench's fixed uneven stream from 0.892 to 0.994 blocks a
cycle; the placed check counts OpenSTA's singular messages ("There is 1 unconstrained
endpoint.") and combinational loops, and CI runs it once on a bad case that must fail. The
mended check found the regulator acknowledge's first synchroniser stage unconstrained at the
top, which an input delay on `clk` now closes; CI synthesizes the top on views of the global-placed slice and runs its early sign-off.
These change the top's RTL and constraints, so the top's layout figures below predate them.

Open at the top (records `runs/top_clock_trunks.rst`, `runs/top_branch_registers.rst` and
`runs/top_l2_return.rst`): the clock tree is built from trunks, with the branch registers
beside their slices, the gates at their registers and the centre's ungated registers in
squares, and the group means are balanced within about 60 ps at SS and FF. The tree's repair
leaves setup misses at SS in paths into gate enables, which lose the tree below their gate
(the request lane gates at -113.3 ps), and in paths from the branches into the centre. The
global route is resistance-aware and repaired on its own wires, and the detailed route of
`top-route-4` leaves -70.4 ps at SS and -53.0 ps hold at FF for the ECO stage (record
`runs/top_global_route.rst`). Hold repair adds about 15,500 buffers in all (13,841 after the
tree and 1,615 at global route in `top-grt-20`). On the current top the worst classes at
global route are `l2_rsp_data` into the response register (-53.4 ps, hold buffers of the
port margin), the request lane gate enables (-34.0 ps) and `pick_block` into the decoder
(-23.7 ps) (record `runs/top_rebuild.rst`). Until the top is routed again, the
routed figures of `top-signoff-1` (setup, hold, port skew, clock slew, slew and capacitance,
IR on the old grid) stand. The top's mutant score is 25 of 30 against 26 (`top-function-s16`); none of the five survivors
shows at the ports (verification document, section Mutants). Also open: the
uneven-stream throughput (0.994 on the bench's fixed stream with four hold registers
after the decoder, 0.972 to 0.990 on random ones), flat timing, idle power after repair and the power
sequence on final netlists. Earlier records
are in `runs/slice_second_pass.rst`, `runs/top_grid.rst`, `runs/top_repair.rst`,
`runs/top_branch_clocks.rst`, `runs/first_full_pass.rst`, `runs/views_and_top_tree.rst`
and `runs/top_route_and_signoff.rst`.

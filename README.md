# Vanadinite-TC

Vanadinite-TC is the two-level texel cache of a GPU texture processor, in ASAP7 at
1.1 GHz. It takes one pixel quad a cycle as four bilinear footprint addresses and
returns the sixteen RGBA8 texels. Each of the four pixel lanes has its own slice
(`vtc_slice`), with an L0 of decoded texel quads in flops and an 8 KB bank of the
compressed BC1/BC4 L1. The slices sit on the switchable rail `VDD_TX`. The always-on
top (`vtc_top`) holds the crossbar, the shared block decoder, the refill sequencer
with its parking SRAMs, the L2 port, the AHB-Lite registers and the power controller.

![Placed top](runs/top_placement.png)

The placed top (run `top-place-5`): four slices in a row with S2 and S3 mirrored, the
two parking SRAMs stacked in the centre column, request logic along the north edge and
the texel join along the south edge.

## Targets and results

Not signed off. RTL frozen at commit 539a178. The slice has been routed to GDS and through
a full sign-off run (slack, port skew, slew on its scan-enable net and IR drop miss); the top
has its clock tree balanced against the slices' timing views and was still in detailed
routing when this pass ended. The figures below name the run that gave them (records in
`runs/`).

| target | limit | measured | source |
|---|---|---|---|
| L0-hit throughput | >= 3.99 footprints/cycle | 4.0 | bench `hits` |
| refill throughput, peak workload | >= 0.99 blocks/cycle | 1.002, parked fraction 0 | bench `workload` |
| refill throughput, uneven stream | 1 block/cycle | 0.936 to 0.964 over bench versions (open) | bench `uneven` |
| all-hit latency | <= 5 cycles | 4 | bench `hits` |
| coverage, lines and branches | >= 90% | top 100% / 99.75%, slice 100% / 100% | `signoff --only coverage` |
| slice cells (planned 22,000) | ceiling 44,000 | 42,220 at synthesis, `L0_ENTRIES` = 6 | `slice-place-7` |
| top cells (planned 17,000) | ceiling 34,000 | 39,736 at synthesis with 4 slices and 2 SRAMs (open) | `top-place-7` |
| slice utilization and outline | 54%, 1.5:1 | 54.8%, 109.24 x 162.81 um (fixed at RTL freeze) | `slice-place-7` |
| top outline | 2.5:1 | 541.3 x 216.3 um | `top-place-7` |
| timing in every mode at SS and FF with OCV | slack >= 0 | slice -77.4 ps setup, -3.2 ps hold at SS, routed, before the ECO's repair (open); top -362.5 ps setup at SS, -24.6 / -81.8 ps hold at SS / FF at global route (open) | full `signoff run` on `slice-route-2`; `top-grt-2` |
| flat timing across the hierarchy | slack >= 0 | top to slice -35.6 ps, slice to top -47.5 ps at SS (estimates on placed levels; open) | `make check-flat-timing` on `slice-place-7`, `top-place-6` |
| SLVT share | <= 28% at each level | slice 10.0% (routed), top 7.7% (after its tree) | `make check-slvt` on `slice-route-2`, `top-cts-7` |
| static IR drop at the workload's power (1.25x peak) | 0.3% slice, 2.1% top (0.375%, 2.625%) | slice 0.313% on VDD_TX, 0.313% on VSS (0.391% at 1.25x), open; top not run | full `signoff run` on `slice-route-2` |
| idle standard-cell power | <= 15% of full load | slice 1.4% (final netlist, extracted parasitics); top 10.5% (estimate before routing) | `make check-idle-power` on `slice-route-2` with the top of `top-cts-7`; `top-place-6` |
| power-sequence netlist simulation | no unknown at top outputs and flops | 12 of 12 items pass, 9,537 top flops known at every sample (the top after its tree, the routed slices) | `make check-power-sequence` on `top-cts-7`, `slice-route-2` |
| no unknown control output after reset | four-state simulation | none (top RTL, slice RTL, slice netlist) | `make check-reset` |
| scan shift through every chain | every flop on a chain | 40 chains from the top's ports, 41,055 flops (slices included), 52 of 52 checks | `make check-scan` on `slice-route-2`, `top-cts-7` |

Testbench figures come from `signoff run --only bench` on the RTL. Slack uses the SRAMs'
typical-only views with a 10% derate, so every timing figure is an estimate.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, and `rumur` (Debian
package) for the protocol models.

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, testbench, coverage and mutants at both levels, the slice flow through placement, early sign-off of both levels, the floorplan rules, the short bad cases of the own checks |
| `make model` | the two Murphi protocol models (outside CI, about five minutes) |
| `make slice-place`, `make top-place` | the flow through placement; each stage redoes when the content of its inputs changes |
| `make slice-final`, `make top-final` | clock tree, global and detailed route, the ECO stage and GDS (`ECO_REPAIR=0` reports the violations left after routing without repairing them) |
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
models, the RTL at full size and frozen, the testbench with its goals, coverage (top 100%
of lines and 99.75% of branches, slice 100% and 100%) and mutant scores (top 26 of 30 and
18 of 20, slice 28 of 30 and 20 of 20), constraints, UPF, placement of both levels, and
the project's own checks with their bad cases. The power-sequence simulation and the scan
shift through all 40 chains pass on the top after its tree with the routed slices.

Open: the slice passes placement, macros, grid, routing (no marker), antennas, DRC, LVS,
equivalence, the RTL match, gate-level simulation, crossings, power, coverage and mutants
in its full sign-off run, and misses setup by 77.4 ps and hold by 3.2 ps at SS, port skew
by 3.1 ps at 10 registers, slew on 99 scan-enable pins, and IR drop by 0.013 points
(`slice-route-2`). The ECO stage now reads the same slack as sign-off, but its repair has
not yet been carried through a routed slice. The slice's timing views now carry its clock
tree (236.5 ps of insertion delay at SS), and the top's tree clocks the slices' registers
within -10.1 to +43.6 ps of its own at SS and within 8.7 ps at FF (`top-cts-7`). At global route
the top misses setup by 362.5 ps, mostly on the lane requests into the far slices, and hold
by 81.8 ps at FF (`top-grt-2`). Its detailed route had not finished when this pass ended, so
there is no full sign-off run of the top, no flat timing on extracted parasitics and no
hand-off views. Also open: the uneven-stream throughput (0.936 to 0.964) and the top's cell
count (39,736 against 34,000). Records are in `runs/first_full_pass.rst` and
`runs/views_and_top_tree.rst`.

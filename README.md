# Getxo-ILA

Getxo-ILA is the transaction layer of one Interlaken Look-Aside port, built in ASAP7 at 1.125 GHz. Eight lookup clusters send it 192-bit requests. It tags each one, sends it to a search coprocessor in CRC24-protected bursts through a PCS that carries two 64-bit words per cycle each way, checks the responses that come back in any order and returns them to each cluster in request order. The block is eight copies of one hardened engine partition (`ila_engine`, with a 256x64 context memory and a 256x128 reorder buffer each) in two rows of four under a top level (`ila_top`) whose logic sits in a spine between the rows.

![placed engine](runs/pictures/ila_engine_placed.png)

**Status: not signed off.** Both levels are synthesized, scan-replaced and placed on designed floorplans with setup met at placement, and the continuous integration holds them there. The engine's global route is clean and its detailed route had reached 440 violations in its third pass, so neither level has a routed database, a GDS or a complete `signoff run` yet. The top has been taken through scan stitching and its clock tree against a provisional engine view. Every open item stands in `signoff/pending`, and `runs/runs.rst` lists the runs behind the figures below.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Requests per 1,000 cycles | at least 571 | 571 | `+test=workload`, sign-off bench, commit `20ef151` |
| Responses per 1,000 cycles | at least 571 | 571 | `+test=workload`, commit `20ef151` |
| Idle response latency | at most 12 cycles | 9 | `+test=latency`, commit `20ef151` |
| Mutants caught, top (all / control) | 85% / 70% | 96.7% / 90.0% | `build/so-top-mut2`, commit `20ef151` |
| Mutants caught, engine (all / control) | 85% / 70% | 93.3% / 95.0% | `build/so-engine-mut`, commit `303a16b` |
| Line and branch coverage, top | 90% | 99.7% / 99.0% | `build/so-top-mut`, commit `e0a7a01` |
| Line and branch coverage, engine | 90% | 100% / 100% | `build/so-engine-mut`, commit `303a16b` |
| Engine cells (`REQ_DEPTH` 12) | 46,000 in the limits | 18,128 synthesized, 18,757 placed | `runs/engine_depth.rst` |
| Engine placed setup, SS, `func` | no worse than -44 ps | +4.7 ps | `runs/engine_route.rst`, commit `280af28` |
| Top placed setup, SS, `func` | no worse than -44 ps | +51.1 ps, issue loop +109.9 ps | `runs/top_spine.rst`, commit `342dacb` |
| Engine utilization, placed | 53% routed | 47.5% | `make check-utilization` on the placement of commit `280af28` |
| Spine utilization, placed | 53% routed | 53.1% of all the top's cells and taps over the 141-row spine (45.5% counting the cells inside it) | `make check-utilization` on the placement of commit `342dacb` |
| SLVT share, engine / top / whole | at most 35% | 15.6% / 8.5% / 14.4% | `make check-vt`, placed databases of commits `dd4085a` and `9f9ad2b` |
| Pass-through register stages | exactly 2 | 2 on all 512 bits | `make check-passthrough`, synthesized top |
| Control outputs known after reset | none unknown | none unknown | `make check-reset-x`, commit `e45c46b` |
| Engine global route | no overflow, setup nearly met | 0 overflows, setup -6.1 ps after repair | `runs/engine_route.rst`, commit `d2e7dad` |
| Engine detailed route | no violation | 440 after the third pass, not finished | `runs/engine_route.rst` |
| Top global route (placement stage) | no overflow | 601, all at the east end | `runs/top_spine.rst`, commit `342dacb` |
| Scan chains | at most 1,200 flops | engine 4 x 1,155; top 5 x 1,064 | `build/ila_engine/scan_chains.txt`, top stitch stage, commit `d90b2c2` |
| Static IR drop, engine / top | 0.4% / 2.0% at peak | not measured | |
| Setup and hold, routed, both modes | no negative slack | not measured | |

## Building

The flow needs the tools of this machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and, for `make model` only, rumur (installed from Debian by the model's make file). `build/` is the only output folder.

| Command | Result |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` (function checks, engine flow through placement, early checks) |
| `make bench` | every testbench run on the RTL with Verilator |
| `make model` | the Murphi models of the tag, credit and release protocol |
| `make engine-place`, `make top-groute` | each level through placement (the top through global route) |
| `make checks` | the project's own checks (reset, pass-through, Vt, utilization, scan shift, flat timing, IR map) |

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | the design, one module per file (`engine/`, `top/`, `lib/` for the wrappers) |
| `sim/` | the SRAM models and the clock-gate model for simulation |
| `tb/` | the reference model, the top-level testbench and the benches of the project's checks |
| `model/` | Murphi models |
| `constraints/` | one SDC per mode and level |
| `flow/` | synthesis settings and the OpenROAD stages of each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `tests/cases/` | bad inputs on which each check is seen to fail |
| `doc/` | the specification, interface, design review, integration notes and flow reference |
| `runs/` | the runs table, run records and layout pictures |

## Known weaknesses

- The top's global route at the placement stage leaves 601 overflows at the east end, where the packer, the receive parser, the second pass-through stage and 774 pins meet.
- The top's timing rests on a provisional engine view with no clock insertion delay until the engine's routed Liberty views exist.
- Four mutants survive at both levels together. Each changes only a grant decision by one cycle, a first cycle after reset, or a latency within the limit of 12 cycles, which the interface leaves free (`runs/mutants.rst`).
- With mixed-column sets of busy clusters, the round robin's shares can differ by 4:3. The testbench allows up to 1.5:1.
- The scan replacement and stitching scripts of the two levels repeat each other and are not yet shared.

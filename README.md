# Getxo-ILA

Getxo-ILA is the transaction layer of one Interlaken Look-Aside port, built in ASAP7 at 1.125 GHz. Eight lookup clusters send it 192-bit requests. It tags each one, sends it to a search coprocessor in CRC24-protected bursts through a PCS that carries two 64-bit words per cycle each way, checks the responses that come back in any order and returns them to each cluster in request order. The block is eight copies of one hardened engine partition (`ila_engine`, with a 256x64 context memory and a 256x128 reorder buffer each) in two rows of four under a top level (`ila_top`) whose logic sits in a spine between the rows.

![routed engine](runs/pictures/ila_engine_routed.png)

**Status: not signed off.** Both levels are routed, streamed to GDS and run through the complete `signoff run` in both modes by `make signoff` on a clean clone of commit `81af667`, whose build folder was a copy of the flow's databases, so that only stages whose inputs had changed would have run (none had; 91.5 minutes). Both runs end `SIGNOFF OPEN`, with every failing item in `signoff/pending`. The engine routes clean and passes 25 checks, with slack and the slew on its clock gates' test-enable pins open (`runs/engine_signoff.rst`). The top passes 21 checks. Its detailed route stops after two passes with 5,777 violations, half of them by the west-edge pins, where the grid's M2-to-M5 stacks sit, and routing, DRC, LVS shorts, slew, IR, slack, its RTL comparison and the levels check stay open (`runs/top_route.rst`). The top's LVS well-tap item counts the engines' n-wells against the top's own taps; the project's well-tap check stands in for it. `runs/runs.rst` lists the runs behind the figures below.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Requests per 1,000 cycles | at least 571 | 571 | sign-off bench `+test=workload`, engine run of commit `f627ac0` |
| Responses per 1,000 cycles | at least 571 | 571 | same run |
| Idle response latency | at most 12 cycles | 9 | `+test=latency`, same run |
| Mutants caught, top (all / control) | 85% / 70% | 96.7% / 90.0% (29 of 30, 18 of 20) | top sign-off run of `make signoff`, commit `81af667` (first in `build/so-top-mut2`, commit `20ef151`) |
| Mutants caught, engine (all / control) | 85% / 70% | 100% / 95% (30 of 30, 19 of 20; survivor 90 in `runs/mutants.rst`) | engine sign-off run, commit `f627ac0` |
| Line and branch coverage, top | 90% | 99.7% / 99.0% (740 of 742 lines, 288 of 291 branches) | top sign-off run of `make signoff`, commit `81af667` |
| Line and branch coverage, engine | 90% | 100% / 100% (217 lines, 110 branches) | engine sign-off run, commit `f627ac0` |
| Engine cells (`REQ_DEPTH` 12) | 46,000 in the limits | 18,036 synthesized, 23,506 routed | engine sign-off run, `runs/engine_signoff.rst` |
| Engine setup and hold, routed, SS and FF | no negative slack | setup -23.7 ps (16 `iss_req_data` outputs), hold -2.6 ps | engine sign-off, commit `f627ac0`, the same in `make signoff` at `81af667` (`runs/engine_signoff.rst`) |
| Engine detailed route | no violation | 0 after 21 passes | `runs/engine_route.rst`, flow of `9642ff0` |
| Engine LVS, equivalence, gate-level simulation | pass | pass | engine sign-off run |
| Engine DRC | no violation | 0 judged markers on 36 of 126 windows | engine sign-off run |
| Static IR drop, engine | 0.4% | 0.224% VDD, 0.202% VSS; at most 0.224% within 5 um of each SRAM's pin edge | engine sign-off run; `make check-ir-map` |
| Engine power, top's workload at `u_eng0`, TT | | 9.164 mW | engine sign-off run |
| Engine utilization, routed | 53% | 52.7% | `make check-utilization` in `make signoff`, commit `81af667` |
| Top global route after the clock tree | no overflow | 773 (M2 412, M4 293, M6 68) | `doc/flow_top.rst`, commit `f627ac0` |
| Top setup, SS, `func`, after global-route repair | no negative slack | -96.9 ps, on cluster inputs into the engines | `runs/top_route.rst` |
| Top detailed route | no violation | 5,777 after two passes (18,109 after the first) | `runs/top_route.rst`, commit `3b7696a` |
| Top setup and hold, routed, flow's extraction | no negative slack | setup -69.4 ps at SS, hold +3.3 ps at FF | `build/ila_top/6_final.log`, commit `3b7696a` |
| Top utilization, routed spine | 53% | 45.2% | `make check-utilization` in `make signoff`, commit `81af667` |
| SLVT share, engine / top / whole | at most 35% | 5.2% / 9.0% / 5.8% of cells | `make check-vt` in `make signoff`, commit `81af667` |
| Pass-through register stages | exactly 2 | 2 on all 512 bits (1,024 plain flops) | `make check-passthrough` in `make signoff`, commit `81af667` |
| Control outputs known after reset | none unknown | none unknown at either level | `make check-reset-x` in `make signoff`, commit `81af667` |
| Scan chains | at most 1,200 flops | engine 4 x 1,155; top 5 x 1,063 or 1,064 | `make check-scan-shift` in `make signoff`, commit `81af667` passes on both routed netlists (37 chains at the top, the engines' included) |
| Static IR drop, top, from the bumps | 2.0% | VDD 4.499% (at an engine's supply node), VSS 6.280% (the spine's east end) | top sign-off run of `make signoff`, commit `81af667` (`runs/top_route.rst`) |
| Top setup and hold, sign-off | no negative slack | setup -70.8 ps (75 cluster-input endpoints), hold +3.3 ps | top sign-off run of `make signoff`, commit `81af667` |
| Top power, TT, each engine with the 9.164 mW of its own run | | 101.7 mW | top sign-off run of `make signoff`, commit `81af667` |
| Flat setup and hold across both levels, func and shift, SS and FF | no negative slack | setup -24.6 ps (SS, func; engine outputs into `u_issue.pending`), hold -21.0 ps (FF, func; inputs into their first registers) | `make check-flat-timing` on both sign-off runs of `make signoff`, commit `81af667` (`signoff/pending`) |
| Static IR drop at the SRAM pin edges, top | 2.0% | 4.723% at `u_eng6`'s context SRAM (the engine's own drop plus the top's at each engine's supply node) | `make check-ir-map IR_LEVEL=ila_top` in `make signoff`, commit `81af667` |
| Well taps, both levels, flattened | every n-well tapped | 3,115 of 3,115 n-wells at the top, 377 of 377 in the engine | `make check-wells` in `make signoff`, commit `81af667` (stands in for the top's sign-off wells item) |

## RTL freeze

The RTL is frozen at commit `6b55d65`. Later changes need a reason from a report, a review or a failing test. One is proposed with its report: at the top, the engines' `clu_rsp_ready` paths into the output stage's clock gates miss setup by about 74 ps after the clock tree (`build/ila_top/4_cts.log`), because the skid register's enable depends on the ready input and the gate is clocked ahead of its registers. Loading the skid register whenever it is empty takes the input out of that enable without changing what the block delivers.

Routed areas and the outlines that give 53% routed utilization:

| Level | Routed cells | SRAMs | Current outline | Utilization | Outline at 53% |
| --- | --- | --- | --- | --- | --- |
| `ila_engine` | 3,545.8 um2 with 59.2 um2 of taps | 2,106.7 um2 (two) | 52.704 x 204.12 um | 52.7% | 52.704 x 203.04 um (750 core rows), so the present outline stands |
| `ila_top` spine | 5,038.3 um2 with 37.7 um2 of taps (the top's own cells, port buffers included) | none at this level (16 inside the engines) | spine 228.096 x 48.87 um (181 rows), die 228.096 x 461.43 um | 45.2% | spine 228.096 x 41.85 um (155 rows), die 228.096 x 454.41 um |

Both figures come from `make check-utilization` on the routed databases (engine of commit `fa28ebb`, top of commit `3b7696a`). The top's outline at 53% is not proposed for the next pass: the spine is held by its horizontal routing tracks, not by its cell area, and a spine of 141 rows did not complete global routing after the clock tree (DR-25). At 454.41 um the bump array of the same rule would have its nine rows from y = 27.205 um to 427.205 um at 50 um pitch, VDD on the first, and its five columns from x = 14.048 um. The present die keeps its rows from y = 30.715 um (`signoff/ila_top.sources.toml`).

## Building

The flow needs the tools of this machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and, for `make model` only, rumur (installed from Debian by the model's make file). `build/` is the only output folder.

| Command | Result |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` (function checks, engine flow through placement, early checks) |
| `make bench` | every testbench run on the RTL with Verilator |
| `make model` | the Murphi models of the tag, credit and release protocol |
| `make engine-place`, `make top-groute` | each level through placement (the top through global route) |
| `make engine-views` | the engine to its GDS, abstract and Liberty views |
| `make top-finish` | the top to its GDS, with the engine built first |
| `make checks` | the project's own checks (reset, pass-through, Vt, utilization, scan shift, flat timing, IR map, well taps); `make check-cases` runs each on its bad input |
| `make signoff` | every level from the committed files to GDS, `signoff run` at each level and the project's checks, outside CI; `build/signoff-status.txt` lists each step |

The detailed router takes about 2.5 hours on the engine with 8 threads, so `make signoff` runs for several hours.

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
| `scripts/` | the project's own checks, the stream's short-wire fix and the layout picture |
| `tests/cases/` | bad inputs on which each check is seen to fail |
| `doc/` | the specification, interface, design review, integration notes and flow reference |
| `runs/` | the runs table, run records and layout pictures |

## Next pass

Each change below answers a report of this pass; none is in the flow yet, because each rebuilds a level from the stage it touches.

| Change | Reason | Rebuilds |
| --- | --- | --- |
| Keep the grid's M2-to-M5 stacks out of the first 8 um of the spine at the west and east edges, and spread the west-edge pins (`flow/ila_top/pdn.tcl`, `floorplan.tcl`) | 2,711 of the top's 5,777 route violations, the west-edge DRC markers and the supply shorts in LVS lie by 1,092 pins, under them and in their fan-out, where those stacks sit; removing the stacks within 1.5 um cleared most of the pin shorts in an experiment (`runs/top_route.rst`) | the top from its floorplan |
| Add VSS straps on M8 through the spine, and strengthen the spine's edge rows | VSS drop 6.28% from the bumps, 44 mV at the spine's east end (`signoff/pending`) | the top from its grid |
| Map the register arrays to flops ahead of synthesis's memory passes (`flow/common/synth.tcl`) | the top's `rtl` check pairs no flop of `u_issue.count` and its like; a trial synthesis restored the names (`runs/top_route.rst`) | both levels from synthesis |
| Load the engine's skid register whenever it is empty (the RTL change proposed under RTL freeze) | cluster inputs into the skid clock gates miss by 70.8 ps at the top and 17.6 ps flat | both levels from synthesis |
| Repair the engine's scan-enable nets with `scan_en` free once the clock gates are split | 244 test-enable pins over the slew limit (`runs/engine_signoff.rst`) | the engine from its clock tree, then the top from its clock tree |
| Let the top's detailed route run to convergence rather than two passes | 5,777 violations left; a second call restarts the router's schedule and made no progress | the top from its detailed route |

## Known weaknesses

- Every path from the cluster ports into the engines' output-stage clock gates misses at the top, because the top's clock reaches its registers and the engines by separate branches of about 600 ps each, and the variation between them takes 45 ps to 60 ps from paths that pass in the engine alone. The RTL change proposed under RTL freeze removes the worst of them.
- The engine's ECO stage is off: its first use made the detailed router's first pass explode to 507,690 violations on nets it had not touched, and the cause is not found.
- The top's detailed route stops after two passes, so its GDS holds the 5,777 violations those passes leave. Half of them lie within 10 um of the west edge, by the column of 1,092 pins, where the spine's first two M5 pairs drop an M2-to-M5 stack from every rail row under the pins and into their fan-out; two more passes on the routed database changed nothing, and removing the stacks within 1.5 um of the edges cleared most of the pin shorts but not the fan-out region.
- The top's grid drops 4.5% on VDD and 6.3% on VSS from the bumps, against 2%. The VDD figure lies at the node where the top's IR run puts each engine's 9.164 mW (one node for each engine, at its middle), and it was not determined whether that stands for the current through the engine's M5 pins. In the spine, where VDD dropped 2.3% before the engines counted with their own power, there is no VSS strap on M8 (its VSS bump rows lie 25 um to 50 um beyond it), and the edge rows and east end draw through the thin lower grid.
- Synthesis widens the top's register arrays (such as `u_issue.count`) before it maps them to flops, so their flops lose the names of their array elements and sign-off's RTL comparison cannot pair them. Mapping the arrays first restored the names in a trial synthesis, which is not yet in the flow.
- Flat timing over both levels finds misses that neither level's own run shows: setup at SS from the engines into `u_issue.pending` and from `u_reset.tmo_hold` into the engines (up to 24.6 ps), and hold on the top's inputs, whose budgets count from the mean clock arrival, which the engines' earlier flops pull down in a flat analysis.
- The clock gates' test-enable nets in the engine are not buffered after the gates are split, because every later repair holds `scan_en` at 0.
- The top's clock trunk to the engines and the delay chain are built by the project's script, not the tree builder, and are balanced at SS only.
- Repair after global routing gave -6.1 ps and -21.0 ps on the engine in two runs whose placements differed only in supply connections, so that stage is sensitive to small changes.
- Four mutants survive at both levels together. Each changes only a grant decision by one cycle, a first cycle after reset, or a latency within the limit of 12 cycles, which the interface leaves free (`runs/mutants.rst`).
- With mixed-column sets of busy clusters, the round robin's shares can differ by 4:3. The testbench allows up to 1.5:1.
- The scan replacement, stitching and clock-gate splitting scripts and the GDS stream rules of the two levels repeat each other and are not yet shared.

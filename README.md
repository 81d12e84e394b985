# Getxo-ILA

Getxo-ILA is the transaction layer of one Interlaken Look-Aside port, built in ASAP7 at 1.125 GHz. Eight lookup clusters send it 192-bit requests. It tags each one, sends it to a search coprocessor in CRC24-protected bursts through a PCS that carries two 64-bit words per cycle each way, checks the responses that come back in any order and returns them to each cluster in request order. The block is eight copies of one hardened engine partition (`ila_engine`, with a 256x64 context memory and a 256x128 reorder buffer each) in two rows of four under a top level (`ila_top`) whose logic sits in a spine between the rows.

![placed top, 155-row spine](runs/pictures/ila_top_placed.png)

The picture is the spine of the top placed on its 228.096 x 454.41 um outline, with the spine's units in colour between the two rows of four engines (outlines only) and the east and west pins in green; the first and last 6 um of the spine hold no rows (the sixth build's placement at `912fef6`, `runs/top_pass6.rst`). The routed top's layout is `runs/pictures/ila_top_routed.png`.

**Status: the engine is signed off; the top is not signed off.** On this pass (`runs/top_pass7.rst`) the top was rebuilt at `c5e4253`, where each engine's reset register is kept beside its engine instead of the one merged register that missed flat setup by 23.5 ps. Its sign-off run (`signoff run signoff/ila_top.toml -j 12 --record` on the database of `make top-finish` at `c5e4253`) passes slack (setup +0.320 ps, hold +1.996 ps), IR (VDD 1.332%, VSS 1.185% against 2.0%), routing, DRC, `rtl` and every other item but two: `electrical`, with one pin over the slew limit (`_32706_/C`, 0.369 ns against 0.32 ns, at the end of a 151 um net from the ECO stage's pin buffer at `u_eng7`), and `lvs` wells, whose 3,016 n-wells are those inside the engines' abstracts (`signoff/pending`, 'tool:'; `make check-wells` stands in and passes). The engine's sign-off run of this pass ends `SIGNOFF PASS ila_engine`. `make check-flat-timing` now passes setup (+0.3 ps) and misses hold by 3.2 ps at the engines' cluster inputs; `make check-utilization` misses its band (engine 52.1%, top spine 52.49%, against 52.5% to 53.5%). Two flow changes answer the misses and are judged short of a full build: the engine's hold repair keeps 10 ps on its inputs (`b0afb1c`; global route on 3 threads: no overflow, setup +2.0 ps), and the top's ECO inserts a repeater where no driver serves (`fa7e3c2`; the slew pin's net, in a trial round). `make handoff` collected both levels' views from this pass's runs and read each back (pass). Release 1.0 was not made. Every open item stands in `signoff/pending`, and `runs/runs.rst` lists the runs behind the figures below.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Requests per 1,000 cycles | at least 571 | 571 | sign-off bench `+test=workload`, engine sign-off run of release 1.0 (`make signoff` at `9c4bdce`, `runs/release_1.0.rst`) |
| Responses per 1,000 cycles | at least 571 | 571, 71 at each engine | same run |
| Idle response latency | at most 12 cycles | 9 | `+test=latency`, same run |
| Pass-through toggles in the workload window | half the bits | 256 of 512 in every cycle from 1,848 ns to 26,712 ns | same run |
| Mutants caught, top (all / control) | 85% / 70% | 96.7% / 95.0% (29 of 30, 19 of 20) | `signoff run --only ...,mutants` on the top at `d750184`'s testbench (`runs/mutants.rst`) |
| Mutants caught, engine (all / control) | 85% / 70% | 100% / 95% (30 of 30, 19 of 20) | engine sign-off run of release 1.0 (`make signoff` at `9c4bdce`, `runs/release_1.0.rst`) |
| Line and branch coverage, top | 90% | 99.7% / 99.0% (740 of 742, 288 of 291) | top function run at `d750184` |
| Line and branch coverage, engine | 90% | 100% / 100% (217 of 217, 110 of 110) | same run |
| Engine cells | 46,000 planned in the limits | 18,115 synthesized, 23,030 routed (taps, fill and SRAMs aside) | same run and the engine flow of `make signoff` at `9c4bdce` |
| Engine setup and hold, SS and FF, both modes | no negative slack | setup +10.0 ps, hold +4.1 ps (second pass +13.0 ps, +2.7 ps) | engine sign-off run of release 1.0 (`make signoff` at `9c4bdce`, `runs/release_1.0.rst`) |
| Engine detailed route | no violation | 0 after 24 iterations (7,583 after the first), 65 min on 8 threads | engine flow of `make signoff` at `9c4bdce` (`runs/release_1.0.rst`) |
| Engine DRC, LVS, equivalence, RTL comparison, gate-level simulation | pass | pass | engine sign-off run of release 1.0 (`make signoff` at `9c4bdce`, `runs/release_1.0.rst`) |
| Engine slew, capacitance | within limits | pass, worst slew 0.315 ns at `u_rob.g_status[14].u_status_gate.u_icg/ENA` | same run |
| Static IR drop, engine | 0.4% | 0.325% VDD, 0.177% VSS | same run |
| Engine power, top's workload window at `u_eng0`, TT | | 9.181 mW | same run |
| Utilization, routed, engine / top spine | 52.5% to 53.5% | 52.1% / 52.49% (both miss) | `make check-utilization` on the seventh pass's databases, `runs/top_pass7.rst` |
| Top outline | at most 103,650 um2 | 228.096 x 454.41 um (103,650 um2) in the flow; 228.096 x 461.43 um in the last sign-off run | `runs/top_floorplan_155.rst`; `make signoff` at `81af667` |
| Top global route after placement | no overflow | 0 | `runs/top_floorplan_155.rst` |
| Top global route after the clock tree and hold repair | no overflow | 0 (530 on the second pass, 773 on the first) | fifth build, `build/top_p5` at `1281a42`, `runs/top_pass4.rst` |
| Top hold buffers after the clock tree | | 2,342 `HB4xp67` (2,220 on the third attempt, 4,160 `BUFx2` on the second pass) | same run |
| Top setup after the clock tree, SS, placement parasitics | no negative slack | -18.5 ps (+2.2 ps on the third attempt, -22.7 ps on the second pass) | same run |
| Top setup at global route after its repair, SS | no negative slack | -29.3 ps on `u_eng3`'s `iss_lookup_channel[0]` into `u_issue.pending` (-15.1 ps on the third attempt); the ECO stage's pin buffers took that path to -9.1 ps in a trial on this database | same run |
| Top RTL comparison | pass | pass on the placed top (7 of 7 items) | `runs/top_rtl_compare.rst` |
| Static IR drop, top grid, from the bumps at peak | 2.0% | estimate 0.945% VDD, 1.546% VSS (1.181% and 1.933% at 1.25 times peak) | `scripts/grid_ir.tcl` on the placed top, `runs/top_floorplan_155.rst` |
| Top detailed route | no violation | 0 after eight iterations (16,297 after the first), 2 h 8 min on 12 threads; the sixth build took ten iterations | `make top-finish` at `c5e4253`, `runs/top_pass7.rst` |
| Top setup and hold, sign-off | no negative slack | setup -70.8 ps, hold +3.3 ps | top sign-off run of `make signoff`, commit `81af667` |
| Top setup and hold, sign-off of the routed top | no negative slack | setup +0.320 ps, hold +1.996 ps in both modes at every corner (sixth build: +1.882 ps, +3.977 ps) | top sign-off run of the seventh build at `c5e4253`, `runs/top_pass7.rst` |
| Top slew and capacitance, sign-off | within limits | one pin over: `_32706_/C` 0.369 ns against 0.32 ns (sixth build: none) | same run |
| Top setup after the ECO stage, stage's extraction | no negative slack | +0.3 ps at SS after round 3 from -63.8 ps routed, hold +2.0 ps at FF, one slew violation (sixth build: +1.9 ps, none) | `make top-finish` at `c5e4253`, `runs/top_pass7.rst` |
| Static IR drop, top, sign-off, routed | 2.0% | VDD 1.332% (9.32 mV at `u_eng5`), VSS 1.185% (8.30 mV at `u_eng2`); worst cells 3.70 mV and 7.79 mV | top sign-off run of the seventh build at `c5e4253`, `runs/top_pass7.rst` |
| Top setup and hold, extracted routed database before the ECO | no negative slack | setup -63.4 ps at SS, hold -0.4 ps at FF, 132 slew violations | ECO stage of `build/top_p5`, `runs/top_pass4.rst` |
| Flat setup and hold across both levels | no negative slack | setup +0.3 ps, hold -3.2 ps at the engines' cluster inputs (sixth build: -23.5 ps, -3.7 ps) | `make check-flat-timing` on the seventh build and the engine, `runs/top_pass7.rst` |
| SLVT share, engine / top / whole | at most 35% | 5.2% / 9.0% / 5.8% of cells | `make check-vt` in `make signoff`, commit `81af667` |
| Pass-through register stages | exactly 2 | 2 on all 512 bits | `make check-passthrough` in `make signoff`, commit `81af667` |
| Control outputs known after reset | none unknown | none unknown at either level | `make check-reset-x` in `make signoff`, commit `81af667` |
| Scan chains | at most 1,200 flops | engine 4 x 1,155; top 5 chains of its own | `make check-scan-shift` in `make signoff`, commit `81af667` |
| Well taps, both levels, flattened | every n-well tapped | 3,115 of 3,115 at the top, 377 of 377 in the engine | `make check-wells` in `make signoff`, commit `81af667` |

Figures from `make signoff` at `81af667` are those of the first pass; the checks they name were run again on the seventh pass's databases (`runs/top_pass7.rst`): check-reset-x, check-passthrough, check-vt, check-scan-shift, check-wells and check-ir-map at both levels pass, check-utilization misses at both levels and check-flat-timing misses hold by 3.2 ps. The engine's rows name the second pass's run at `9bda59e`; the sixth pass's engine sign-off run gave the same figures.

## RTL freeze

The RTL is frozen at commit `6b55d65`. Later changes need a reason from a report, a review or a failing test. One has been made since, with its report as the reason: the engine's skid register loads whenever it is empty (commit `d13fbc1`), because the cluster's `clu_rsp_ready` reached the skid clock gates and missed setup by 70.8 ps at the top (`runs/top_route.rst`). Every testbench run, coverage and mutants pass on it at both levels.

The outlines are fixed as goals in the locked limits: the engine at most 10,758 um2 (52.704 x 204.12 um) and the top at most 103,650 um2 (228.096 x 454.41 um, a spine of 155 rows). The flow builds both. At the engine's outline the second pass's routed cells fill 52.1%, below the specification's band of 52.5% to 53.5%, which would need a core of 742 rows (52.704 x 200.88 um).

## Building

The flow needs the tools of this machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Xvfb (`xvfb-run`, from Debian's `xvfb` and `xauth`, for the top's congestion pictures at global route) and, for `make model` only, rumur (installed from Debian by the model's make file). `build/` is the only output folder.

| Command | Result |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` (function checks, engine flow through placement, early checks) |
| `make bench` | every testbench run on the RTL with Verilator |
| `make model` | the Murphi models of the tag, credit and release protocol |
| `make engine-place`, `make top-groute` | each level through placement (the top through global route) |
| `make engine-views` | the engine to its GDS, abstract and Liberty views |
| `make top-finish` | the top to its GDS, with the engine built first |
| `make checks` | the project's own checks (reset, pass-through, Vt, utilization, scan shift, flat timing, IR map, well taps); `make check-cases` runs each on its bad input |
| `make top-congestion-cts` | congestion pictures and track counts of the top's global route after the clock tree (`runs/pictures/ila_top_cts_*.png`) |
| `make clock-report` | insertion delay and skew of the top's clock at the engines' pins and the top's registers, at SS and FF |
| `make handoff` | each level's hand-off views with a manifest, read back by the tools that consume them (`make check-handoff-case` on damaged copies) |
| `make signoff` | every level from the committed files to GDS, `signoff run` at each level and the project's checks, outside CI; `build/signoff-status.txt` lists each step |

The detailed router takes about 2.5 hours on the engine with 8 threads, and its first two iterations on the top took 32 and 53 minutes with 12 threads, so `make signoff` runs for many hours.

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

| Change | Reason | Rebuilds |
| --- | --- | --- |
| Release 1.0: `make signoff` and `make handoff` from a clean checkout at the release commit, then `signoff run --release` at each level | the engine's input hold margin and the ECO's repeater are judged at global route and in one trial round only, so the release run is their first full build; it is made at the start of a pass, since it takes about five hours here | both levels from empty |
| The issue logic nearer the die's centre | `u_issue` sits 25 um to 66 um from the west edge in both builds, so `iss_lookup_*` from the east engines crosses 150 um; the issue loop read -1.8 ps after the tree on the sixth build and -25.2 ps on the seventh, and the ECO's register skew closed it both times | the top from placement |
| Bring the utilization into its band at both levels, or state in the specification why it cannot be | engine 52.1%, top spine 52.49% against 52.5% to 53.5% | the level whose outline or content changes |

## Known weaknesses

- The ECO stage's detailed route drops the clock nets' non-default rules, because a restarted router reported 1,794 spacing markers at them on the unchanged routed engine, which the routing session had not. Why the saved rules give markers was not found; sign-off's routing check holds those nets to the LEF's spacing (`runs/eco_stage.rst`).
- The top's detailed route takes 2 h 17 min on 12 threads on this machine (sixth build; 3 h 42 min for the fifth on the previous machine), ran about 40 minutes of one iteration on a single thread, and writes its database only at the end, so a pass must start it early. The spine's M2 is at 72% and its M6 at 94% of their free tracks in the worst tenth of the width at placement (sixth build).
- Global routing of the top moves long nets and the clock trunk's nets by tens of picoseconds from one run to the next (-60.7 ps before and -96.0 ps after repair on one database, -23.0 ps and -15.1 ps on another; `runs/top_pass3.rst`), so slack at global route is a rough guide at the top.
- Sign-off's own IR run on the top puts each engine's current at one node, and that node now sets both rails' figures (9.32 mV VDD, 8.30 mV VSS); the spine's worst cells read 3.41 mV and 7.43 mV. The project's placement-stage model (`scripts/placed_power.tcl` with `scripts/grid_ir.tcl`) reads the activity file that a `signoff run --only power` leaves in its output folder, a file of the sign-off command's own whose format the project does not control; the script stops if that file sets no activity, but does not check that it covers every pin.
- About 2,340 hold cells remain at the top after the clock tree (2,342 on the fifth build), each an `HB4xp67`. Most come from the inputs into their first registers, whose 0 ps hold budget counts from a reference register with no reconvergence credit, and from scan hops between branches and out of the registers that useful skew clocks later (`runs/top_pass3.rst`).
- Useful skew spreads the top's registers over 81 ps at SS (`make clock-report`); the registers on port paths keep their clock, but the spread was not yet checked against sign-off's clocks item on a routed top.
- The engine's Liberty view counts every output arc from the engine's latest clock-tree path, about 24 ps later than the launching flop's own, so the top sees the engine's outputs pessimistically.
- Repair after global routing is sensitive to small changes at both levels. Keeping the nine reset registers apart moved the issue logic's placement and cost the issue loop 23 ps after the tree (`runs/top_pass7.rst`).
- With mixed-column sets of busy clusters, the round robin's shares can differ by 4:3. The testbench allows up to 1.5:1.
- The scan replacement, stitching, clock-gate splitting, ECO and view scripts and the GDS stream rules of the two levels repeat each other and are not yet shared; within the top, the second ECO round repeats the first one's locked run of the detailed placer (`eco_round2.tcl` and `eco.tcl`).

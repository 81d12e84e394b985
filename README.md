# Getxo-ILA

Getxo-ILA is the transaction layer of one Interlaken Look-Aside port, built in ASAP7 at 1.125 GHz. Eight lookup clusters send it 192-bit requests. It tags each one, sends it to a search coprocessor in CRC24-protected bursts through a PCS that carries two 64-bit words per cycle each way, checks the responses that come back in any order and returns them to each cluster in request order. The block is eight copies of one hardened engine partition (`ila_engine`, with a 256x64 context memory and a 256x128 reorder buffer each) in two rows of four under a top level (`ila_top`) whose logic sits in a spine between the rows.

![placed top, 153-row spine](runs/pictures/ila_top_placed.png)

The picture is the spine of the top placed on its 226.8 x 448.47 um outline, with the spine's units in colour between the two rows of four engines (outlines only) and the east and west pins in green; the first and last 6 um of the spine hold no rows. It was taken by `make top-groute` (6 threads) on the twelfth pass's placed top (`build/ila_top/3_place.odb` at `4cee2d2`, `runs/pass12.rst`), as were the congestion pictures `runs/pictures/ila_top_congestion*.png`. The routed layouts `runs/pictures/ila_top_routed.png` and `runs/pictures/ila_engine_routed.png` are those of the twelfth pass's rebuild, from its GDS files (`make top-picture-routed`, `make engine-picture-routed`; the engine's picture is the same as the eleventh pass's, whose build it repeats).

**Status: the hand-off is the twelfth pass's rebuild of both levels (`runs/pass12.rst`). The engine is signed off; the top is not signed off. Release 1.0 (commit `5380d49`, `runs/release_1.0.rst`) was the last release run, and its netlist carries none of the twelfth pass's mends.** The ninth to eleventh passes (`runs/pass9.rst`, `runs/pass10.rst`, `runs/pass11.rst`) build a smaller outline, an engine of 746 rows (52.704 x 201.42 um) and a die of 226.8 x 448.47 um with a spine of 153 rows. The twelfth pass mends three defects at the ports in the top's RTL (the standard Interlaken CRC24, a drain that ends once after each reset, and a round robin that serves each engine once a round), has the single run judge one busy cluster at the Specification's figures (500 per 1,000 cycles in request order, 418 out of order, where 500 is a listed miss), counts the spine's utilization over the spine's own cells, places each cluster port's buffer at its pin, and rebuilds both levels once from an empty `build/`, running the stages of `make signoff` by hand in its order (the top's ECO stage went on at its second round from the saved first round, after the session that ran it had stopped). The figures below are that build's.

- `ila_engine`: `SIGNOFF PASS` (setup +6.047 ps, hold +4.012 ps, IR VDD 0.229%, VSS 0.207%, gate-level simulation 24 of 24, coverage 100% / 100%, mutants 100% / 95%), and `signoff run --release` passes with the lock compared.
- `ila_top`: every item passes (setup +0.253 ps, hold +0.950 ps, worst slew 0.3197 ns, IR VDD 1.806%, VSS 1.798%, DRC, routing, `rtl`, `levels`, gate-level simulation 24 of 24, coverage 99.5% / 98.6%, mutants 93.3% / 95%) but `lvs` wells, whose 2,976 n-wells are those inside the engines' abstracts, which the item traces as black boxes (`signoff/pending`, 'tool:'; `make check-wells` stands in and passes). The run therefore ends `SIGNOFF OPEN`, and no `signoff run --release` of the top was made, since it fails on an open item.
- The project's checks pass but `make check-utilization`, whose band the top's spine misses (50.0% of its own cells; the engine's 53.3% is within it); flat timing across both levels passes (setup +0.3 ps, hold +1.0 ps).
- `make handoff` collected both levels' views from this build and its sign-off runs and read each back.

Every open item stands in `signoff/pending` with its cause, and `runs/runs.rst` lists the runs behind the figures below.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Requests per 1,000 cycles | at least 571 | 571 | sign-off bench `+test=workload`, engine and top sign-off runs of the twelfth pass |
| Responses per 1,000 cycles | at least 571 | 571, 71 at each engine | same runs |
| Responses per 1,000 cycles, one busy cluster | 500 | 418 with responses out of order, a miss (1,678 delivered and 1,782 accepted in 4,000 cycles, 30 to 200 cycles late); 500 in request order (2,000 and 2,000) | `+test=single` (seed 1), engine sign-off run of the twelfth pass |
| Idle response latency | at most 12 cycles | 9 | `+test=latency`, engine and top sign-off runs of the twelfth pass |
| Pass-through toggles in the workload window | half the bits | 256 of 512 in every cycle from 1,848 ns to 26,712 ns | same runs |
| Mutants caught, top (all / control) | 85% / 70% | 93.3% / 95.0% (28 of 30, 19 of 20; survivors 1, 21 and 90) | top sign-off run of the twelfth pass |
| Mutants caught, engine (all / control) | 85% / 70% | 100% / 95% (30 of 30, 19 of 20) | engine sign-off run of the twelfth pass |
| Line and branch coverage, top | 90% | 99.5% / 98.6% (747 of 751, 290 of 294) | top sign-off run of the twelfth pass |
| Line and branch coverage, engine | 90% | 100% / 100% (217 of 217, 110 of 110) | engine sign-off run of the twelfth pass |
| Engine cells | 46,000 planned in the limits | 18,115 synthesized, 23,378 routed (taps, fill and SRAMs aside) | engine sign-off run of the twelfth pass; engine flow of the twelfth pass |
| Engine setup and hold, SS and FF, both modes | no negative slack | setup +6.047 ps, hold +4.012 ps | engine sign-off run of the twelfth pass |
| Engine detailed route | no violation | 0 after 27 iterations (8,669 after the first), 2 h 46 min on 8 threads beside other runs | engine flow of the twelfth pass |
| Engine DRC, LVS, equivalence, RTL comparison, gate-level simulation | pass | pass | engine sign-off run of the twelfth pass |
| Engine slew, capacitance | within limits | pass, worst slew 0.2795 ns at `u_rob.g_status[15].u_status_gate.u_icg/ENA` at SS | same run |
| Static IR drop, engine | 0.4% | 0.229% VDD, 0.207% VSS | same run |
| Engine power, top's workload window at `u_eng0`, TT |  | 9.325 mW | same run |
| Utilization, routed, engine / top spine's own cells | 52.5% to 53.5% | 53.3% / 50.0% (4,685.2 of 9,369.1 um2), the top a miss; the spine is bound by its routing (`signoff/pending`) | `make check-utilization` on the twelfth pass's build |
| Top outline | at most 103,650 um2 | 226.8 x 448.47 um (101,713 um2) | top sign-off run of the twelfth pass (`goals`) |
| Top global route after placement | no overflow | 0; spine M2 at 77% of its free tracks in the worst tenth | `make top-groute` at `4cee2d2` on the twelfth pass's placed top |
| Top global route after the clock tree and hold repair | no overflow | 0 (1 before repair) | top flow of the twelfth pass |
| Top hold buffers after the clock tree |  | 1,719 (eleventh pass 1,699) | same run |
| Top setup after the clock tree, SS, placement parasitics | no negative slack | -5.5 ps on the issue loop (`u_eng*`'s `iss_lookup_*` into `u_issue.pending`) | same run |
| Top setup at global route after its repair, SS | no negative slack | -19.5 ps | same run |
| Top detailed route | no violation | 0 after 13 iterations (17,862 after the first), 4 h 50 min on 11 threads | same run |
| Top setup and hold after the ECO stage, stage's extraction | no negative slack | setup +0.3 ps at SS after round 3 from -44.4 ps routed, hold +1.0 ps at FF, no slew violation | same run |
| Top setup and hold, sign-off | no negative slack | setup +0.253 ps (`u_reqpath.stage_data[3][2]` into `u_cfg.limits[4][5]`), hold +0.950 ps at FF, in both modes at every corner | top sign-off run of the twelfth pass |
| Top slew and capacitance, sign-off | within limits | pass, worst slew 0.3197 ns at `place9425/Y` at SS | same run |
| Top DRC, routing, equivalence, RTL comparison, gate-level simulation | pass | pass (the DRC deck on 207 of the die's 1,035 windows, as the command chooses) | same run |
| Top LVS | pass | all but `wells` pass; `wells` counts the engines' 2,976 n-wells (open, 'tool:'; `make check-wells` stands in) | same run |
| Static IR drop, top, sign-off | 2.0% | VDD 1.806% (12.6 mV at `u_eng6`), VSS 1.798% (12.6 mV at `u_eng1`) | same run |
| Power of the block at peak, TT |  | 102.80 mW (eight engines 74.60 mW) | same run |
| Drop at the SRAM pin edges, both levels added | 2.0% at peak | at most 0.705% (`u_eng6`'s context memory, VSS 4.94 mV) | `make check-ir-map IR_LEVEL=ila_top` on the twelfth pass's build |
| Flat setup and hold across both levels | no negative slack | setup +0.3 ps at SS, hold +1.0 ps at FF, in both modes | `make check-flat-timing` on the twelfth pass's build |
| SLVT share, engine / top / whole | at most 35% | 7.6% / 7.9% / 7.7% of cells | `make check-vt` on the twelfth pass's build |
| Pass-through register stages | exactly 2 | 2 on all 512 bits | `make check-passthrough` on the twelfth pass's build |
| Control outputs known after reset | none unknown | none unknown at either level | `make check-reset-x` on the twelfth pass's RTL |
| Scan chains | at most 1,200 flops | engine 4 x 1,155; 37 at the top with the engines' (longest 1,155) | `make check-scan-shift` on the twelfth pass's build |
| Well taps, both levels, flattened | every n-well tapped | 3,059 n-wells at the top and 372 in the engine, none without a tap | `make check-wells` on the twelfth pass's build |

The twelfth pass's build and its runs are in `runs/pass12.rst`. Release 1.0's figures are in `runs/release_1.0.rst`, and those of other builds in the pass records of `runs/`.

## RTL freeze

The RTL is frozen at commit `6b55d65`. Later changes need a reason from a report, a review or a failing test. Four have been made since. The engine's skid register loads whenever it is empty (commit `d13fbc1`), because the cluster's `clu_rsp_ready` reached the skid clock gates and missed setup by 70.8 ps at the top (`runs/top_route.rst`). Three defects at the ports are mended in the top, each with a testbench check that fails before its mend (`runs/pass12.rst`): every control word carries the standard Interlaken CRC24, inverted, and the receive side compares with the inverted value (`ac7b570`, the errors run); the drain ends once after each reset (`1786693`, `+test=redrain`); an engine granted out of turn gives up its next turn in every case (`3d7eaa7`, `+test=fairness`). Every testbench run passes on the RTL. The single run judges one busy cluster at the Specification's two figures, 500 per 1,000 cycles with responses in request order and 418 with responses out of order; the miss of 500 out of order stands in the targets table.

The outlines are fixed as goals in the locked limits: the engine at most 10,758 um2 (52.704 x 204.12 um) and the top at most 103,650 um2 (228.096 x 454.41 um, a spine of 155 rows). The flow builds both. At the engine's outline release 1.0's routed cells fill 52.3%, and at the spine the top's fill 51.8% on the earlier count of every standard cell over the spine, below the specification's band of 52.5% to 53.5%. The ninth pass set the engine at 746 rows (53.3% on the twelfth pass's routed engine) and the die at 226.8 x 448.47 um with a spine of 153 rows, whose own cells fill 50.0% on the twelfth pass's routed top; the band would need about 145 rows, and spines of 152 and 151 rows overflowed global routing (`make check-utilization`, Specification, Floorplan).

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

`make signoff` from an empty `build/` took 4 h 43 min on this machine's 15 cores in release 1.0's release run (`runs/release_1.0.rst`; the engine's detailed route 65 min on 8 threads, the top's 1 h 40 min on 12), so it stays outside CI.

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
| A second port or two banks for the engine's context memory and reorder buffer | one busy cluster reaches 418 responses per 1,000 cycles with responses out of order against 500, because at 500 both single-port memories are busy in every cycle (`runs/pass12.rst`) | both levels from synthesis, with the engine's floorplan |
| A shallower issue loop in the RTL (a register stage on the engines' lookup requests ahead of the grant logic), with the specification and tests | the loop is bound by its logic, and the ECO stage's useful skew carried it to +0.138 ps and +1.727 ps at sign-off in the tenth and eleventh passes, and on the twelfth pass's build from -44.4 ps routed to +0.3 ps, with the top's sign-off setup at +0.253 ps | the top from synthesis |

## Known weaknesses

- The ECO stage's detailed route drops the clock nets' non-default rules, because a restarted router reported 1,794 spacing markers at them on the unchanged routed engine, which the routing session had not. Why the saved rules give markers was not found; sign-off's routing check holds those nets to the LEF's spacing (`runs/eco_stage.rst`).
- The ECO stage's detailed route can stop with DRT-1231 on a pin beside a new cell; the stage then removes the named net's wires and routes again in a new session, which repeats the router's first iterations over the whole die. Round 3 of the twelfth pass's stage stopped twice so, and each attempt took about 22 minutes (`runs/pass12.rst`).
- The top's detailed route took 1 h 40 min on 12 threads in release 1.0's release run, 82 min in the tenth pass and 3 h 10 min in the eleventh (2 h 17 min on the sixth build, 3 h 42 min for the fifth on an earlier machine). It ran about 40 minutes of one iteration on a single thread on the sixth build, and in the eleventh pass its 8th and 9th iterations took 57 and 22 minutes, mostly on one thread, on about 40 markers among `u_txpack`'s entry clock buffers beside a grid stack (`runs/pass11.rst`). The tree stage now keeps a free site beside every tree cell (`7dc65b3`), and the twelfth pass's route (4 h 50 min on 11 threads) still ran from its fourth iteration on about one thread for about 100 minutes, on markers at `u_txpack`'s and `u_rxparse`'s entry clock nets and beside the grid's VSS stripes (`runs/pass12.rst`). It writes its database only at the end, so a pass must start it early. The spine's M2 is at 72% and its M6 at 94% of their free tracks in the worst tenth of the width at placement (sixth build).
- Global routing of the top moves long nets and the clock trunk's nets by tens of picoseconds from one run to the next (-60.7 ps before and -96.0 ps after repair on one database, -23.0 ps and -15.1 ps on another; `runs/top_pass3.rst`), so slack at global route is a rough guide at the top.
- Sign-off's own IR run on the top puts each engine's current at one node, and that node sets both rails' figures (12.6 mV on both rails on the twelfth pass's build); the project's pin model reads the spine's worst cells at 6.68 mV VDD and 10.63 mV VSS, at its east end (`make check-ir-map IR_LEVEL=ila_top`). The project's placement-stage model (`scripts/placed_power.tcl` with `scripts/grid_ir.tcl`) reads the activity file that a `signoff run --only power` leaves in its output folder, a file of the sign-off command's own whose format the project does not control; the script stops if that file sets no activity, but does not check that it covers every pin.
- About 1,700 to 2,050 hold cells remain at the top after the clock tree (1,719 on the twelfth pass's build, 2,052 in release 1.0's release run, 2,446 on the seventh build), each an `HB4xp67`. Most come from the inputs into their first registers, whose 0 ps hold budget counts from a reference register with no reconvergence credit, and from scan hops between branches and out of the registers that useful skew clocks later (`runs/top_pass3.rst`).
- Useful skew spreads the top's registers over 108.7 ps at SS after the tree on the twelfth pass's build (`make clock-report` on its `4_cts.odb`, placement parasitics; 81 ps in `runs/top_pass3.rst`), and its ECO stage skews 35 of `u_issue`'s registers further; the registers on port paths keep their clock, and sign-off's `clocks` item passes on the twelfth pass's routed top.
- The engine's Liberty view counts every output arc from the engine's latest clock-tree path, about 24 ps later than the launching flop's own, so the top sees the engine's outputs pessimistically.
- Repair after global routing is sensitive to small changes at both levels. Keeping the nine reset registers apart moved the issue logic's placement and cost the issue loop 23 ps after the tree (`runs/top_pass7.rst`).
- The top's worst slew at sign-off was 0.3196 ns against the limit of 0.32 ns in release 1.0's release run (`place10369/Y` at SS), and on the eleventh pass's build one pin was over it (`output4379/A`, 0.3208 ns, behind `u_eng6`'s `scan_out[2]`). On the twelfth pass's build the worst is 0.3197 ns at `place9425/Y` at SS, 0.3 ps under it. The ECO stage's repeaters, for nets that no driver brings under the limit (`fa7e3c2`) and for nets that an engine's pin drives (`runs/pass11.rst`), have each run only in a trial round: the twelfth pass's stage needed none.
- The top's margins at sign-off are thin: setup +0.253 ps (`u_reqpath.stage_data[3][2]` into `u_cfg.limits[4][5]`) and hold +0.950 ps at FF on the twelfth pass's build, after the ECO stage had closed the issue loop with useful skew on `u_issue`'s registers; +0.138 ps setup in the tenth pass, and +1.727 ps setup and +0.348 ps hold in the eleventh.
- Builds do not repeat exactly at fixed thread counts: in the tenth pass the engine's detailed route (8 threads) took 27 iterations where the ninth pass's took 30 from the same global route, so the engine's views and, from the top's tree on, the top differ too (1,863 hold cells after the tree against 1,784; `runs/pass10.rst`); the cause in the router was not found.
- The engine's FF timing model holds the engine's clock tree without the 5% late derate that flat timing gives it, so the top reads about 6 ps more hold at the engines' cluster inputs than flat timing does (release 1.0's release run: +2.8 ps against -2.9 ps). The top's flow now repairs with a 16 ps hold margin at the engines' clock pins, and on the twelfth pass's build flat hold (+1.0 ps) equals the top's own (+0.950 ps).
- The single run's pair windows allow 2%, narrower than their spread over seeds: on seeds 1 to 48 four runs deliver 741 to 758 against 760 in one pair window (three at `b5b5182`, 737 to 749; `runs/pass12.rst`). `design.json` runs the first seed only, which passes. The redrain run writes `drain` 300 and 700 cycles into traffic with answers 20 to 200 cycles late, shorter than the case that found the fault, and its 64-cycle bound on a gap between sent lookups is the testbench's own choice. The testbench's transmit CRC24 check skips a control word after data words that a mid-run reset cut, and its coprocessor never sends a bad CRC24 on an idle word or on a burst word that closes nothing.
- Top mutant 1 survives: the holder's `first_of` term for bit 6 in `top_issue.v` stuck at 0 changes only the order of grants within a round (200 to 268 of the fairness run's 4,000 grants move, every share and total stays), which the testbench cannot judge from the ports, since the grant of each cycle depends on the packer FIFO's room and the request-path slots (`runs/pass12.rst`). The fairness run's count of grants behind a full FIFO catches the same change at bits 7 and 15.
- With mixed-column sets of busy clusters, the round robin's shares can differ by 4:3. The issue run allows up to 1.5:1 on its mixed-column sets, and the fairness run holds five sets behind a full packer FIFO to 4:3.
- The scan replacement, stitching, clock-gate splitting, ECO and view scripts and the GDS stream rules of the two levels repeat each other and are not yet shared; within the top, the second ECO round repeats the first one's locked run of the detailed placer (`eco_round2.tcl` and `eco.tcl`).

# triglav-rbn

The flying-focal-spot rebinner of a CT acquisition processor. It takes the readings of one detector group (24 channels by 64 rows, four focal positions) on a 64-bit AXI4-Stream and sends parallel-beam views on the doubled channel and row grid (48 by 128 samples a view), or passes the readings through unchanged. It is built in IHP SG13G2 at 90 MHz as two levels: the always-on shell `triglav_rbn` on VDD (AHB-Lite registers, bypass, clamps, power sequencer, head of the 1687 segment) and the hardened partition `rbn_core` on the externally switched supply VDD_SW (twelve 2048x64 SRAMs, input writer, ray geometry, bank scheduler, one interpolation lane, output packer, memory BIST).

![triglav_rbn](doc/images/triglav_rbn_gds.png)

The whole block from its GDS, 7,336 x 1,820 um, with `rbn_core` and the banks merged in and the supply grid (Metal5, TopMetal1, TopMetal2) left out (`make picture-gds` on the build of `runs/clock_balance.rst`; the release build gives the same picture, pixel for pixel). The shell is the 280 um strip at the west end, beside the partition's hub, and the twelve banks stand in two rows of six with their pins facing the central channel. `doc/images/rbn_core_routed.png` and `doc/images/triglav_rbn_routed.png` show each level's routed database.

## Results

Every figure comes from the release 1.1 run (`runs/release_1_1.rst`): `make signoff` and `make handoff` at `NUM_CORES=8` on commit `80392e2`, from a clean clone into an empty build folder. Release 1.0's figures are in `runs/release_1_0.rst`, and `runs/release_1_1.rst` sets each beside release 1.1's.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Output samples per cycle | at least 0.63 | 0.9814 | bench `+test=workload` |
| Samples per lane and cycle | at least 0.75 | 0.9814 (`LANES` = 1) | bench `+test=workload` |
| Bypass latency | at most 4 cycles | 3 cycles | bench `+test=bypass` |
| Input stall at the sustained rate | none | 0 cycles | bench `+test=sustained` |
| Cells, both levels | about 32,000 | 36,788 synthesized (release 1.0's RTL), 52,607 routed without fill (47,299 + 5,308) | `make synth`, `make check-layout` |
| Setup at slow, rbn_core | 0 ns | +0.064 ns in func_on and mbist, register to register at the lane's taps (57 of 57 slack items); +4.391 ns on the `reg_busy` output's port budget, from the new register | `signoff run signoff/rbn_core_eco.toml`, `make reg-busy-paths` |
| Hold, rbn_core | 0 ns | +0.030 ns at fast, +0.038 ns at slow | `signoff run signoff/rbn_core_eco.toml` |
| Slew, capacitance and fanout, rbn_core | Liberty's limits | 0 pins over in every mode and corner; at slow the worst slew is 0.549 ns of 0.595 ns (a bank address pin) and the worst load 273.8 of 300 fF | `signoff run signoff/rbn_core_eco.toml` |
| Setup and hold, triglav_rbn | 0 ns | met in every mode and corner (78 of 78 items): setup +1.569 ns at slow, hold +0.126 ns at fast; hold from `reg_busy` into `u_stream/u_busy_sync` +0.131 ns at fast | `signoff run signoff/triglav_rbn_eco.toml`, `make reg-busy-paths` |
| Flat timing, both levels | 0 ns | met in every mode: setup +0.064 ns at slow, hold +0.030 ns at fast; no pin over Liberty's capacitance, slew or fanout limits | `make flat-timing` |
| Insertion delay, `core_clk` | balanced across the levels | shell 4.849 ns, partition 4.786 ns mean at slow (2.165 and 2.174 at fast); all 7,839 sinks 3.991 to 5.630 ns, the banks' clock pins and late branches at the ends | `make flat-timing` |
| Insertion delay, `hclk` | | 0.497 to 0.511 ns at slow, 0.206 to 0.219 at fast (156 sinks) | `make flat-timing` |
| Insertion delay, `tck` | balanced across the levels | shell 3.227 ns, partition 3.237 ns mean at slow (1.437 and 1.498 at fast); all 335 sinks 3.143 to 3.956 ns | `make flat-timing` |
| Skew at the port registers | sign-off's 0.5 ns | `s_axis` 0.045, `m_axis` 0.049, `ahb` 0.014, `ijtag` 0.294 ns at slow; sign-off's port skew at the top 0.036 ns | `make flat-timing`, `signoff run signoff/triglav_rbn_eco.toml` |
| Utilization | 52% | 52.08% in the freeze outline | `make check-layout` |
| Pin sides and clamps | plan | 0 of 561 pins off their edge, 128 of 128 outputs clamped | `make check-layout` |
| Mutants caught, triglav_rbn | 85% all, 70% control | 28 of 30, 16 of 20 | `signoff run signoff/triglav_rbn_eco.toml` |
| Mutants caught, rbn_core | 85% all, 70% control | 28 of 30, 18 of 20 | `signoff run signoff/rbn_core_eco.toml` |
| Line and branch coverage, triglav_rbn | 90% lines, 90% branches | 100% of 1,019 lines, 100% of 412 branches, with 5 exclusions | `signoff run signoff/triglav_rbn_eco.toml` |
| Line and branch coverage, rbn_core | 90% lines, 90% branches | 100% of 780 lines, 100% of 291 branches, with 5 exclusions | `signoff run signoff/rbn_core_eco.toml` |
| Static IR drop, rbn_core | 1.2% of the supply at the workload | 0.67% on VDD_SW and 0.71% on VSS, from the plan's taps | `signoff run signoff/rbn_core_eco.toml` |
| Static IR drop, triglav_rbn | 0.4% of the supply at the workload | sign-off: 2.43% on VDD_SW and 1.64% on VSS, with the partition's power at one node (two `tool:` rows), 0.26% on VDD. The top's own metal with the partition's current at its taps: 0.26% on VDD, 0.22% on VSS, 0 on VDD_SW | `signoff run signoff/triglav_rbn_eco.toml`, `make ir-levels` |
| Power at the workload | | 82.77 mW, 76.60 of them in `rbn_core` | `signoff run signoff/triglav_rbn_eco.toml` |
| DRC, rbn_core | clean | 0 markers in the front end, back end and wells; the kit's extra rules are left out at over 10,000 cells | `signoff run signoff/rbn_core_eco.toml` |
| LVS, rbn_core | clean | clean: 1,585,475 instances, 47,792 nets and 275 ports compared | `signoff run signoff/rbn_core_eco.toml` |
| DRC and LVS, triglav_rbn | clean | clean: 0 markers of 862 rules; LVS 10 of 10, 116,859 instances, 5,304 nets and 291 ports, `rbn_core` a black box that its own run passed | `signoff run signoff/triglav_rbn_eco.toml` |

The clock figures are arrivals from the block's ports without OCV derates, on both levels' final netlists and sign-off's extraction. The Specification, section Clock trees, gives them in full with each bank's late branch.

## Status

Release 1.1 is commit `80392e2`. `make signoff` and `make handoff` ran on it to the end from a clean clone into an empty build folder, in 5 h 32 min at `NUM_CORES=8` (`runs/release_1_1.rst`). It is release 1.0 (commit `3295f6b`, `runs/release_1_0.rst`) with one change, an ECO that registers `rbn_core`'s output `reg_busy` (Design review, R18 and E1 to E7). Release 1.0 drives that output from an OR of 21 `core_clk` registers that the shell samples on `hclk`, and in a drain of two or more views the OR can pulse low and let the sequencer power the domain down under the last view. The ECO's RTL and bench changes are patches in `eco/` that `make eco-src` applies to a copy. `eco/reg_busy.tcl` adds one scan flop ahead of the port's own buffer on the partition's routed database and stitches it into chain 1. The top's database stays as release 1.0 has it, with its GDS merged again and its views written again with the ECO's partition. Power down and the return to bypass now come one `core_clk` cycle later (Interface, section rbn_core ports). `make flat-crossings` is the own check for the hazard and fails on release 1.0's netlists (`make flat-crossings-bad`). `runs/eco_reg_busy.rst` gives the ECO's builds and the two faults that they found.

`rbn_core` is signed off: `signoff run signoff/rbn_core_eco.toml` in the release ends in SIGNOFF PASS (31 checks, the record check among them), and a run of it with the release bars (`--release`) on the development build, whose figures the release repeated, passed as well.

The top, `triglav_rbn`, is not signed off. `signoff run signoff/triglav_rbn_eco.toml` ends in SIGNOFF OPEN: 29 checks passed, DRC, LVS and timing among them, and the only open items are five `tool:` rows in `signoff/pending`. Two are the drop on VDD_SW (2.43%) and VSS (1.64%), against a limit of 0.4%. Sign-off draws the partition's whole current at one node joined to the middle of each of its pin shapes, so each tap's current runs half the partition's height along one of the partition's own stripes. In their place stands `make ir-levels`, the top's own metal: 0.26% on VDD, 0.22% on VSS and 0 on VDD_SW. The other three are the frozen check and the goals `cells_added` and `cells_moved`, which read its figures. Sign-off will not compare a database with its equal copy (`frozen.start is the final layout itself`), and the ECO leaves the top's database equal to release 1.0's. `make eco-top-frozen` stands in and finds the two equal byte for byte. The top stays not signed off for as long as those rows stand.

Every own check passes on the release build. The hand-off set of both levels is `build/handoff/` after `make handoff`; its manifest from the release is `runs/release_1_1_manifest.tsv`.

The RTL is frozen at commit `72a23d9`, the last change to `rtl/`. Later changes need a reason from a report, a review or a failing test.

The outline comes from the routed cell area of the first pass (`runs/first_pass.rst`): 85,271 um2 in the shell and 926,346 um2 in the partition without fill, with 5,899,603 um2 of SRAMs, 6,911,220 um2 in all. At 52% this needs 13,290,808 um2 of top-level core. `flow/outline.tcl` takes 471 partition rows from a 4:1 strip and the width that gives the top's core that area. The die is 7,336.32 x 1,820.38 um (13.355 mm2, within the limits' goal of 13,350,000 to 13,360,000 um2) and `rbn_core` 7,046.40 x 1,780.38 um.

## Test command

    make test

It runs the lock, design and bench checks of `signoff` at both levels, for release 1.0 and for the ECO's patched copy, the coverage and mutant checks at both levels, the bench's power-switch check on the sequencer fault of `tests/cases/sequencer_stale_ack.sed` (`make bench-bad`), `rbn_core`'s flow through global placement with the flow checks and their bad input, `signoff run --early` at both levels, and the floorplan and scan check with its bad input. It ends with a line `N passed, M failed`. CI runs it through `.ci/run`; a clean clone with an empty HOME took about 14 minutes on this machine (15 cores, commit `097d952`).

Other targets: `make eco-src`, `make eco-build` (the ECO at both levels), `make flat-crossings`, `make reg-busy-paths` (the paths at the new register, which sign-off gives no slack of its own), `make eco-top-frozen`, `make synth`, `make place-core`, `make views-core`, `make place-top`, `make model` (the scheduler study), the own checks `make scan-flush`, `make power-sim`, `make check-layout`, `make flat-timing` (with the clock tree figures), `make ir-levels` and `make antenna-strict` (about an hour on the top's GDS), and the hand-off targets `make views-top` and `make handoff`. Each check has a `-bad` target that must fail.

`make signoff` rebuilds both levels of release 1.0 from the committed files to GDS, applies the ECO, and runs the sign-off command on the ECO's configuration of each level and the own checks on the ECO's databases. The partition is built first (`make place-core`, `make -f flow/backend.mk core`). The ECO then runs beside the top's build (`make place-top`, `make -f flow/backend.mk top`), and the partition's run goes alongside the checks that read only the layouts. The top's run follows, flat timing and the drop at the top come next, since they read sign-off's extraction and power, and the flat crossing check's bad case on release 1.0's netlists comes last. `make signoff-core-run` and `make signoff-top-run` sign off release 1.0 itself. It takes several hours and runs outside CI. Run it at 8 threads (`NUM_CORES=8`), since the thread count is part of each stage's key, and follow it with `make handoff`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout; and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Hand-off files

`make handoff` writes the hand-off set of both levels from the ECO's final databases (release 1.1's) into `build/handoff/LEVEL/`, with `build/handoff/manifest.tsv` listing every item, its size, checksum and source. It fails on a missing, empty or unread item. The integration notes (`doc/integration.rst`) say how the chip uses them.

| File | rbn_core | triglav_rbn |
|---|---|---|
| Layout | `rbn_core.gds` | `triglav_rbn.gds`, with `rbn_core` and the banks merged in |
| Abstract | `rbn_core.lef` | `triglav_rbn.lef`, supplies at the fourteen tap landings, TopMetal2 free |
| Timing views | `rbn_core_{slow,typ,fast}.lib` | `triglav_rbn_{slow,typ,fast}.lib`, `func_on` |
| Netlists | `rbn_core.v` (the flow's), `rbn_core_pg.v` (every cell, supply pins) | `triglav_rbn.v`, `triglav_rbn_pg.v`, `u_core` an instance of `rbn_core` |
| Parasitics | `rbn_core_{slow,typ,fast}.spef`, the flow's extraction | `triglav_rbn_{slow,typ,fast}.spef` |
| Constraints | `rbn_core_{func_on,scan_shift,mbist}.sdc` | `triglav_rbn_{func_on,func_off,scan_shift,mbist}.sdc` |
| Power intent | | `triglav_rbn.upf` (domains, supplies and clamps; not read by the flow) |
| Drop and tap currents | `rbn_core_ir.rst` | `triglav_rbn_ir.rst` |

Each timing view is written in a session of its own from the extraction. Sign-off's own report of each level stays in `build/signoff/LEVEL/report.json` until its next run.

## Open items

The open items stand in `signoff/pending` where sign-off fails them, in `runs/index.rst` and here, by class.

Tool
- Sign-off's drop at the top draws the partition's 76.6 mW at one node, joined by 1 mOhm to the middle of each of the partition's pin shapes (the top's `write_pg_spice` shows it). Each VDD_SW tap's 16.0 mA then runs 870 um along the 10 um TopMetal1 stripe it lands on, 87 squares at 0.021 ohm, which is 29.2 mV or 2.43% of 1.2 V, the figure sign-off reports (1.64% on VSS). That stripe belongs to the partition, whose own run measures it from the same taps with its cells' current where they lie (0.67%). The top has no metal of its own there but the landings, and TopMetal2 is the chip's. The two drop items stand as `tool:` rows (best figures in `runs/clock_balance.rst`, the same in `runs/release_1_0.rst` and `runs/release_1_1.rst`, where sign-off 1.6d still draws the node), and `make ir-levels` (the top's own metal, `doc/own_checks.rst`) stands in for them. It leaves out current that the VSS join at the partition's west edge carries between the levels.
- Release 1.1's top: sign-off's frozen check stops on a database equal to its start (`frozen.start is the final layout itself`), and the ECO leaves the top's database as release 1.0 has it. The check and the goals `cells_added` and `cells_moved`, which read its figures, stand as three `tool:` rows, and `make eco-top-frozen` stands in by comparing the two databases byte for byte (`runs/eco_reg_busy.rst`, `runs/release_1_1.rst`).
- The top's timing views hold the partition's clock pin alone in the `min_clock_tree_path` and `max_clock_tree_path` arcs of `core_clk` and `tck` (0.578 and 0.228 ns at slow), and miss every register behind it. The integration notes give the measured insertion delays in their place. The views also leave out the constraints' derates and give each output its late delay only, which the notes state with the margins they cost.

Margin
- The partition's setup margin at slow is 64 ps, register to register at the lane's taps, and the `reg_busy` port has 4.39 ns to spare behind the new register (`runs/release_1_1.rst`). In release 1.0 the margin was 15 ps on that port's budget and 62 ps register to register (`runs/release_1_0.rst`). `runs/closure.rst` lists what limits it and what would be tried next.
- Hold at fast is 30 ps in the partition (29 ps in release 1.0), at the ECO's repair target of 30 ps.

ECO
- The ECO round buffers a driver that has no stronger cell, and judges that net again only after the next extraction. A net buffered in the second round is judged by sign-off alone. On the top's build of `runs/clock_balance.rst`, and again in the release, the second round put in one hold buffer, which the top's whole run passed.

Antenna
- `make antenna-strict` runs a stricter copy of the kit's antenna deck, which counts a diode only where the metal below it already joins the gate, and lets a metal ratio stand up to 1.1 times the limit of 200. On the top's GDS of `runs/clock_balance.rst` and of both releases it passes with four gates over 200, all inside the partition: two of the flop `u_packer/m_axis_tlast` at 202.1 from Metal2 and two of `g_bank[8].u_slice/u_bank/addr_q[10]` at 200.3 from Metal3, the same two nets as on every build of this partition, and none at the partition's edge. Sign-off's antenna check passes them. Fixing them needs another routing round of the partition.

Floorplan
- `flow/rbn_core/macros.tcl` places the banks from the hub in the order of their instance names, while the tap chain of `rbn_core.sv` numbers its links from the east end, so the chain runs from the hub eastward and the lane's cells sit in the channel rather than in the hub (`runs/closure.rst`). Its paths have over 5.6 ns, and the other order was not tried.
- Bank 4's late branch clocks its interface registers 1.31 to 1.34 ns after its `A_CLK` at slow, against about 0.8 ns planned, since its delay cells were sized on the placed estimate. Its paths meet timing.

Mutants
- Mutants that survive the bench (both bars are met, and each was read for a test that could catch it): `ahb_hrdata` outside a read data phase, which AHB-Lite leaves undefined; the core clock enable's synchronizer, whose only effects are the gated clock running during the core's reset and a ready one cycle later, at a time that the specification does not fix; a lane's tap return stage (one at each level), which needs two cycles between a sample's first and last grant, and the writer never blocks one bank two cycles running with one lane; the BIST engine's wind-down, two cycles shorter; the core registers' read data following the register after the acknowledge, within the same transfer; the packer's view count wrapping at 2048, which takes 2048 views (about 140 ms of simulation); the writer's error length without reset, which is loaded on the first edge while the core is still in reset; a bank's read column taken without a hit, which only a second lane would use; and the BIST fail flag, which no bench run can set since the kit's macro model has no fault. A thirteenth bench run that bound a stuck-at-0 cell into each bank's model (`bind` on the macro, the cell written through the model's array) was tried after the release: every bank then ended its march with `FAIL` and its word in `FAIL_ADDR`, it caught this mutant at `rbn_core` (19 of 20 control mutants), reached the engine's mismatch branch without its coverage exclusion, and passed the RTL and gate-level runs at both levels (`runs/release_1_0.rst`, section After the release). Sign-off's design check fails it, since the bench may not reach inside the design (`bench/inside`, the `bind`) and has twelve runs at most (`bench/runs`), so it was taken out.

Limits and kit
- No limit was found to misstate the requirements.
- The SRAM's Liberty gives `A_DOUT` a `max_capacitance` of 6.4e-14 in a file whose unit is the picofarad. The flow reads run-time copies with 0.064. Sign-off lists the pins under `[[timing.macro_pin]]`.
- `rbn_iso_and` clamps are described in the UPF, but OpenROAD's `read_upf` rejects the supply commands and per-element isolation, so the UPF is not read by the flow.
- The top's DRC reads the partition as a black box only once a run of the partition has passed DRC and LVS on the same GDS. Without one, its decks ran the kit's extra rules flat over the whole die, and with three running together one reached 20 GB on a 47 GB machine. `make signoff` therefore runs the top with 6 jobs only after the partition's run has passed, and with 2 otherwise.

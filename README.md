# triglav-rbn

The flying-focal-spot rebinner of a CT acquisition processor. It takes the readings of one detector group (24 channels by 64 rows, four focal positions) on a 64-bit AXI4-Stream and sends parallel-beam views on the doubled channel and row grid (48 by 128 samples a view), or passes the readings through unchanged. It is built in IHP SG13G2 at 90 MHz as two levels: the always-on shell `triglav_rbn` on VDD (AHB-Lite registers, bypass, clamps, power sequencer, head of the 1687 segment) and the hardened partition `rbn_core` on the externally switched supply VDD_SW (twelve 2048x64 SRAMs, input writer, ray geometry, bank scheduler, one interpolation lane, output packer, memory BIST).

![triglav_rbn](doc/images/triglav_rbn_gds.png)

The whole block from its GDS, 7,336 x 1,820 um, with `rbn_core` and the banks merged in and the supply grid (Metal5, TopMetal1, TopMetal2) left out (`make picture-gds` on the release 1.3 build). The shell is the 280 um strip at the west end, beside the partition's hub, and the twelve banks stand in two rows of six with their pins facing the central channel. `doc/images/rbn_core_routed.png` and `doc/images/triglav_rbn_routed.png` show each level's routed database.

## Results

Every figure comes from the release 1.3 run (`runs/release_1_3.rst`): both levels built by the flow from `rtl/` and signed off at `NUM_CORES=8` on the development build. Release 1.2's figures are in `runs/release_1_2.rst`, and `runs/release_1_3.rst` sets each beside release 1.3's.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Output samples per cycle | at least 0.63 | 0.9814 | bench `+test=workload` |
| Samples per lane and cycle | at least 0.75 | 0.9814 (`LANES` = 1) | bench `+test=workload` |
| Bypass latency | at most 4 cycles | 3 cycles | bench `+test=bypass` |
| Input stall at the sustained rate | none | 0 cycles | bench `+test=sustained` |
| Cells, both levels | about 32,000 | 36,820 synthesized (33,520 + 3,300), 52,733 routed without fill (47,523 + 5,210) | `make synth`, `make check-layout` |
| Setup at slow, rbn_core | 0 ns | +0.062 ns in func_on and mbist, register to register at the lane's taps (57 of 57 slack items); outputs +3.214 ns on their port budgets | `signoff run signoff/rbn_core.toml` |
| Hold, rbn_core | 0 ns | +0.029 ns at fast, +0.036 ns at slow | `signoff run signoff/rbn_core.toml` |
| Slew, capacitance and fanout, rbn_core | Liberty's limits | 0 pins over in every mode and corner; at slow the worst slew is 0.544 ns of 0.595 ns (a bank address pin) and the worst load 271.1 of 300 fF | `signoff run signoff/rbn_core.toml` |
| Setup and hold, triglav_rbn | 0 ns | met in every mode and corner (78 of 78 items): setup +1.483 ns at slow, hold +0.134 ns at fast in func_on and +0.108 ns in scan_shift (`u_core/scan_out[6]` to `scan_out[8]`) | `signoff run signoff/triglav_rbn.toml` |
| Flat timing, both levels | 0 ns | met in every mode: setup +0.062 ns at slow, hold +0.029 ns at fast; no pin over Liberty's capacitance, slew or fanout limits | `make flat-timing` |
| Insertion delay, `core_clk` | balanced across the levels | shell 4.807 ns, partition 4.754 ns mean at slow (2.149 and 2.169 at fast); all 7,839 sinks 4.056 to 5.474 ns, the banks' clock pins and late branches at the ends | `make flat-timing` |
| Insertion delay, `hclk` | | 0.496 to 0.510 ns at slow, 0.207 to 0.219 at fast (155 sinks) | `make flat-timing` |
| Insertion delay, `tck` | balanced across the levels | shell 2.935 ns, partition 2.869 ns mean at slow (1.304 and 1.341 at fast); all 335 sinks 2.705 to 2.936 ns | `make flat-timing` |
| Skew at the port registers | sign-off's 0.5 ns | `s_axis` 0.044, `m_axis` 0.064, `ahb` 0.014, `ijtag` 0.229 ns at slow; sign-off's port skew at the top 0.040 ns | `make flat-timing`, `signoff run signoff/triglav_rbn.toml` |
| Utilization | 52% | 52.11% in the freeze outline | `make check-layout` |
| Pin sides and clamps | plan | 0 of 561 pins off their edge, 128 of 128 outputs clamped | `make check-layout` |
| Mutants caught, triglav_rbn | 85% all, 70% control | 28 of 30, 16 of 20 | `signoff run signoff/triglav_rbn.toml` |
| Mutants caught, rbn_core | 85% all, 70% control | 28 of 30, 18 of 20 | `signoff run signoff/rbn_core.toml` |
| Line and branch coverage, triglav_rbn | 90% lines, 90% branches | 100% of 1,043 lines, 100% of 434 branches, with 5 exclusions | `signoff run signoff/triglav_rbn.toml` |
| Line and branch coverage, rbn_core | 90% lines, 90% branches | 100% of 780 lines, 100% of 291 branches, with 5 exclusions | `signoff run signoff/rbn_core.toml` |
| Static IR drop, rbn_core | 1.2% of the supply at the workload | 0.68% on VDD_SW and 0.72% on VSS, from the plan's taps | `signoff run signoff/rbn_core.toml` |
| Static IR drop, triglav_rbn | 0.4% of the supply at the workload | sign-off: 2.43% on VDD_SW and 1.65% on VSS, with the partition's power at one node (two `tool:` rows), 0.28% on VDD. The top's own metal with the partition's current at its taps: 0.28% on VDD, 0.20% on VSS, 0 on VDD_SW | `signoff run signoff/triglav_rbn.toml`, `make ir-levels` |
| Power at the workload | | 83.25 mW, 76.69 of them in `rbn_core` | `signoff run signoff/triglav_rbn.toml` |
| DRC, rbn_core | clean | 0 markers in the front end, back end and wells; the kit's extra rules are left out at over 10,000 cells | `signoff run signoff/rbn_core.toml` |
| LVS, rbn_core | clean | clean: 1,584,401 instances, 47,997 nets and 275 ports compared | `signoff run signoff/rbn_core.toml` |
| DRC and LVS, triglav_rbn | clean | clean: 0 markers of 862 rules; LVS 10 of 10, 117,031 instances, 5,206 nets and 291 ports, `rbn_core` a black box that its own run passed | `signoff run signoff/triglav_rbn.toml` |

The clock figures are arrivals from the block's ports without OCV derates, on both levels' final netlists and sign-off's extraction. The Specification, section Clock trees, gives them in full with each bank's late branch.

## Status

Release 1.3 is commit `d93f615`, the last change to the RTL, constraints and flow. Later commits change the own checks' bad cases, records and documents. It is release 1.2 (commit `3565c91`, `runs/release_1_2.rst`) with antenna diodes on two nets of the routed partition. Release 1.2 mended three faults of release 1.1: `hresetn` dropped `pwr_sw_req` ahead of the clamps, a core reset while `START` was 1 started a march that `START` did not ask for, and an AHB-Lite transfer in the first cycle after `hresetn` was answered OKAY and lost. The bench holds a test of each fault, which fails on release 1.1's RTL and passes on the RTL and final netlists of release 1.2 and 1.3. The stricter antenna deck failed two gates of release 1.2's partition, on a bank address pin whose long Metal3 wire joins its driver only through higher metal. The flow's stage `diodes` now puts a diode beside each pin that `make antenna-pins` lists from that deck's report, and the top was built again on the partition's new views (`runs/release_1_3.rst`).

The release run is the development build: the partition's stages from `diodes` on, then the partition's sign-off beside the top's build, the own checks, the top's sign-off, flat timing, the top's drop and the flat crossing check's bad case, in the order of `make signoff` but for the partition's run, which started beside the top's build, and `make handoff`. Both sign-off runs wrote their figures with `--record`. A clean clone of `d93f615` with an empty build folder ran `make signoff NUM_CORES=8` and `make handoff` beside it and gave the same figures and hand-off files, but for the dates inside the GDS and SPEF files. Its top run failed the record check alone, since the clone's `runs/signoff.csv` still held release 1.2's setup figure (`runs/release_1_3.rst`, section Clean clone).

`rbn_core` is signed off: `signoff run signoff/rbn_core.toml` ends in SIGNOFF PASS (28 checks).

The top, `triglav_rbn`, is not signed off. `signoff run signoff/triglav_rbn.toml` ends in SIGNOFF OPEN: 29 checks passed, DRC, LVS, timing and the levels check among them, and the only open items are the two `tool:` rows of `signoff/pending`, the drop on VDD_SW (2.43%) and VSS (1.65%) against a limit of 0.4%. Sign-off draws the partition's whole current at one node joined to the middle of each of its pin shapes, so each tap's current runs half the partition's height along one of the partition's own stripes. The rows were tried again in this run and failed as before. In their place stands `make ir-levels`, the top's own metal: 0.28% on VDD, 0.20% on VSS and 0 on VDD_SW. The top stays not signed off for as long as those rows stand.

Every own check passes on the release build, the stricter antenna deck among them (no gate over the limit). The hand-off set of both levels is `build/handoff/` after `make handoff`; its manifest from the release is `runs/release_1_3_manifest.tsv`.

The outline comes from the routed cell area of the first pass (`runs/first_pass.rst`): 85,271 um2 in the shell and 926,346 um2 in the partition without fill, with 5,899,603 um2 of SRAMs, 6,911,220 um2 in all. At 52% this needs 13,290,808 um2 of top-level core. `flow/outline.tcl` takes 471 partition rows from a 4:1 strip and the width that gives the top's core that area. The die is 7,336.32 x 1,820.38 um (13.355 mm2, within the limits' goal of 13,350,000 to 13,360,000 um2) and `rbn_core` 7,046.40 x 1,780.38 um.

## Test command

    make test

It runs the lock, design and bench checks of `signoff` at both levels, the coverage and mutant checks at both levels, the bench's power-switch check on the sequencer fault of `tests/cases/sequencer_stale_ack.sed` (`make bench-bad`), `rbn_core`'s flow through global placement with the flow checks and their bad input, `signoff run --early` at both levels, and the floorplan and scan check with its bad input. It ends with a line `N passed, M failed`. CI runs it through `.ci/run`; a clean clone with an empty HOME took 16 minutes on this machine (15 cores, commit `ce6259f`, at low priority beside a sign-off run).

Other targets: `make synth`, `make place-core`, `make views-core`, `make place-top`, `make model` (the scheduler study), the own checks `make scan-flush`, `make power-sim`, `make check-layout`, `make flat-crossings`, `make flat-timing` (with the clock tree figures), `make ir-levels` and `make antenna-strict` (about 40 minutes on the top's GDS, with `make antenna-pins` to list the partition's pins that need a diode), and the hand-off targets `make views-top` and `make handoff`. Each check has a `-bad` target that must fail.

`make signoff` builds both levels from the committed files to GDS and runs the sign-off command on each level and the own checks on the final databases. The partition is built first (`make place-core`, `make -f flow/backend.mk core`), then the top (`make place-top`, `make -f flow/backend.mk top`). The partition's sign-off run goes alongside the checks that read only the layouts, the top's run follows, and flat timing, the drop at the top and the flat crossing check's bad case come last, since they read sign-off's extraction and power. It takes hours and runs outside CI. Run it at 8 threads (`NUM_CORES=8`), since the thread count is part of each stage's key, and follow it with `make handoff`. `SIGNOFF_FLAGS=--record` writes both runs' figures to `runs/signoff.csv`, which a release run does after a change that moves them.

The ECO of release 1.1 (`eco/`, `signoff/rbn_core_eco.toml`, `signoff/triglav_rbn_eco.toml`, `scripts/reg_busy_paths.tcl` and `tests/cases/busy_port_register.py`) registered `reg_busy` on release 1.0's routed partition. Its register is in the RTL now, so the build and CI leave those files out. They run at commit `b889951`, where `make signoff` applies the ECO.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout; and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Hand-off files

`make handoff` writes the hand-off set from the final databases of both levels into `build/handoff/LEVEL/`, with `build/handoff/manifest.tsv` listing every item, its size, checksum and source. It fails on a missing, empty or unread item. The integration notes (`doc/integration.rst`) say how the chip uses them.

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
- Sign-off's drop at the top draws the partition's 76.7 mW at one node, joined by 1 mOhm to the middle of each of the partition's pin shapes (the top's `write_pg_spice` showed it in `runs/clock_balance.rst`). Each VDD_SW tap's current then runs about 870 um along the 10 um TopMetal1 stripe it lands on, which gives the 29.2 mV or 2.43% of 1.2 V that sign-off reports (1.65% on VSS). That stripe belongs to the partition, whose own run measures it from the same taps with its cells' current where they lie (0.68%). The top has no metal of its own there but the landings, and TopMetal2 is the chip's. The two drop items stand as `tool:` rows, tried again in release 1.3 with the same figures (sign-off 1.6d), and `make ir-levels` (the top's own metal, `doc/own_checks.rst`) stands in for them. It leaves out current that the VSS join at the partition's west edge carries between the levels.
- The top's timing views hold the partition's clock pin alone in the `min_clock_tree_path` and `max_clock_tree_path` arcs of `core_clk` and `tck`, and miss every register behind it. The integration notes give the measured insertion delays in their place. The views also leave out the constraints' derates and give each output its late delay only, which the notes state with the margins they cost.

Antenna
- Sign-off's antenna check and OpenROAD's both credit a driver that only a higher metal joins, and pass gates that `make antenna-strict` fails. The partition's diode stage mends the pins that `make antenna-pins` lists from that deck's report, which are taken from a layout without the diodes. A change upstream of the stage that reroutes other nets can bring a new gate over the limit, which only `make antenna-strict` on the new GDS shows.

Margin
- The partition's setup margin at slow is 62 ps, register to register at the lane's taps. The tap chain crosses every bank slice, and the flow's second ECO round left one tap at -0.368 ns after its reroute, which a third round fixed by sizing one cell (`runs/release_1_2.rst`). `runs/closure.rst` lists what limits the margin and what would be tried next.
- Hold at fast is 29 ps in the partition, against the ECO round's hold target of 30 ps, and 108 ps at the top in scan_shift, at the output `scan_out[8]` from the partition's chain.

ECO
- The ECO round buffers a driver that has no stronger cell, and judges that net again only after the next extraction. A net buffered in the last round is judged by sign-off alone.
- OpenROAD's resizer stops with EST-0104 on extracted parasitics after a cell was replaced or a buffer inserted. The ECO round works round it with a fresh placement estimate and the extraction read over it before each repair.

Floorplan
- `flow/rbn_core/macros.tcl` places the banks from the hub in the order of their instance names, while the tap chain of `rbn_core.sv` numbers its links from the east end, so the chain runs from the hub eastward and the lane's cells sit in the channel rather than in the hub (`runs/closure.rst`). The other order was not tried.

Mutants
- Mutants that survive the bench (both bars are met, and each was read for a test that could catch it). The same ten classes survived in release 1.3's runs: `ahb_hrdata` outside a read data phase, which AHB-Lite leaves undefined; the core clock enable's synchronizer, whose only effects are the gated clock running during the core's reset and a ready one cycle later, at a time that the specification does not fix; a lane's tap return stage (one at each level), which needs two cycles between a sample's first and last grant, and the writer never blocks one bank two cycles running with one lane; the BIST engine's wind-down counter; the core registers' read data following the register after the acknowledge, within the same transfer; the packer's view count wrapping at 2048, which takes 2048 views (about 140 ms of simulation); the writer's error length without reset, which is loaded on the first edge while the core is still in reset; a bank's read column taken without a hit, which only a second lane would use; and the BIST fail flag, which no bench run can set since the kit's macro model has no fault. A thirteenth bench run with a stuck-at-0 cell bound into each bank's model caught the last one after release 1.0 (`runs/release_1_0.rst`, section After the release), but sign-off's design check fails a bench that reaches inside the design or has more than twelve runs, so it was taken out.

Release run
- Release 1.3 was signed off on the development build, with a clean clone's `make signoff` beside it, which ended in status 2 on the top's record check (see Status).
- Its check extraction after the diode stage (`5_8_check`) was run by hand with the stage's arguments and then added to the stage's recipe (`runs/release_1_3.rst`).

Limits and kit
- No limit was found to misstate the requirements.
- The SRAM's Liberty gives `A_DOUT` a `max_capacitance` of 6.4e-14 in a file whose unit is the picofarad. The flow reads run-time copies with 0.064. Sign-off lists the pins under `[[timing.macro_pin]]`.
- `rbn_iso_and` clamps are described in the UPF, but OpenROAD's `read_upf` rejects the supply commands and per-element isolation, so the UPF is not read by the flow.
- The top's DRC reads the partition as a black box only once a run of the partition has passed DRC and LVS on the same GDS. Without one, its decks ran the kit's extra rules flat over the whole die, and with three running together one reached 20 GB on a 47 GB machine. `make signoff` therefore runs the top with 6 jobs only after the partition's run has passed, and with 2 otherwise.

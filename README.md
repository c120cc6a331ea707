# triglav-rbn

The flying-focal-spot rebinner of a CT acquisition processor. It takes the readings of one detector group (24 channels by 64 rows, four focal positions) on a 64-bit AXI4-Stream and sends parallel-beam views on the doubled channel and row grid (48 by 128 samples a view), or passes the readings through unchanged. It is built in IHP SG13G2 at 90 MHz as two levels: the always-on shell `triglav_rbn` on VDD (AHB-Lite registers, bypass, clamps, power sequencer, head of the 1687 segment) and the hardened partition `rbn_core` on the externally switched supply VDD_SW (twelve 2048x64 SRAMs, input writer, ray geometry, bank scheduler, one interpolation lane, output packer, memory BIST).

![rbn_core routed](doc/images/rbn_core_routed.png)

`rbn_core` after routing, grid and fill left out: the hub at the west end, the two rows of six banks with their pins facing the central channel. The shell (`doc/images/triglav_rbn_routed.png`) is the 280 um strip west of it.

## Test command

    make test

It runs the lock, design and bench checks of `signoff` at both levels, the coverage and mutant checks at both levels, the bench's power-switch check on the sequencer fault of `tests/cases/sequencer_stale_ack.sed` (`make bench-bad`), `rbn_core`'s flow through global placement with the flow checks and their bad input, `signoff run --early` at both levels, and the floorplan and scan check with its bad input. It ends with a line `N passed, M failed`. CI runs it through `.ci/run`; a clean clone took about 21 minutes on this machine (15 cores).

Other targets: `make synth`, `make place-core`, `make views-core`, `make place-top`, `make model` (the scheduler study), and the own checks `make scan-flush`, `make power-sim`, `make check-layout`, `make flat-timing` and `make ir-levels`, each with a `-bad` target that must fail, and `make antenna-strict` (about an hour on the top's GDS).

`make signoff` rebuilds both levels from the committed files to GDS (`make place-core`, `make -f flow/backend.mk core`, `make place-top`, `make -f flow/backend.mk top`), runs the sign-off command at each level and then the own checks. It takes several hours and runs outside CI. Run it at 8 threads (`NUM_CORES=8`), since the thread count is part of each stage's key.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout; and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Hand-off files

After `make signoff`, with `R(level)` for `build/flow/LEVEL/results/ihp-sg13g2/LEVEL/base`:

| File | rbn_core | triglav_rbn |
|---|---|---|
| Layout | `R(rbn_core)/6_final.gds` | `R(triglav_rbn)/6_final.gds`, with `rbn_core` and the banks merged in |
| Abstract | `R(rbn_core)/final/rbn_core.lef` | none: the level is the top |
| Timing views | `R(rbn_core)/final/rbn_core_{slow,typ,fast}.lib`, each corner written in a session of its own from the extraction | none |
| Netlist | `R(rbn_core)/6_final.v` | `R(triglav_rbn)/6_final.v`, `u_core` an instance of `rbn_core` |
| Constraints | `constraints/rbn_core.sdc` | `constraints/triglav_rbn.sdc` |
| Parasitics | `build/signoff/rbn_core/parasitics/*.spef` | `build/signoff/triglav_rbn/parasitics/*.spef` |
| Power intent | | `upf/triglav_rbn.upf` (domains, supplies and clamps; not read by the flow) |
| Supply taps | `flow/rbn_core/power_sources.toml` | `flow/triglav_rbn/power_sources.toml` |
| Sign-off report | `build/signoff/rbn_core/report.json` | `build/signoff/triglav_rbn/report.json` |

## Status

`rbn_core` is signed off: both levels were rebuilt from the committed files into an empty build folder (`runs/clean_rebuild.rst`), and the partition's whole sign-off run on that build ends in SIGNOFF PASS with the same figures as the build of `runs/electrical_pass.rst`. The top, rebuilt with the shell's VSS stripe joined to the partition's by TopMetal1 bridges (`runs/top_join.rst`), ends its whole run in SIGNOFF OPEN: 29 checks passed, DRC and LVS among them, and only the drop open. It is not signed off. The drop on VDD_SW and VSS stands in `signoff/pending` as two `tool:` rows: sign-off draws the partition's whole current at one node joined to the middle of each of its pin shapes, so each tap's current runs half the partition's height along one of the partition's own stripes. `make ir-levels` gives the top's own drop in its place (0.27% on VDD, 0.22% on VSS, 0 on VDD_SW against 0.4%).

The RTL is frozen at commit `72a23d9`, the last change to `rtl/`. Later changes need a reason from a report, a review or a failing test.

The outline comes from the routed cell area of the first pass (`runs/first_pass.rst`): 85,271 um2 in the shell and 926,346 um2 in the partition without fill, with 5,899,603 um2 of SRAMs, 6,911,220 um2 in all. At 52% this needs 13,290,808 um2 of top-level core. `flow/outline.tcl` takes 471 partition rows from a 4:1 strip and the width that gives the top's core that area. The die is 7,336.32 x 1,820.38 um (13.355 mm2) and `rbn_core` 7,046.40 x 1,780.38 um.

Figures of `rbn_core` below come from the rebuild from an empty build folder (`runs/clean_rebuild.rst`, RTL of `72a23d9`), which repeats those of the build of commit `b13367b` (`runs/electrical_pass.rst`). Figures of `triglav_rbn` and of the own checks come from the top built again on that partition with the bridged join (`runs/top_join.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Output samples per cycle | at least 0.63 | 0.9814 | bench `+test=workload` |
| Samples per lane and cycle | at least 0.75 | 0.9814 (`LANES` = 1) | bench `+test=workload` |
| Bypass latency | at most 4 cycles | 3 cycles | bench `+test=bypass` |
| Input stall at the sustained rate | none | 0 cycles | bench `+test=sustained` |
| Cells, both levels | about 32,000 | 36,788 synthesized, 52,980 routed without fill (47,298 + 5,682) | `make synth`, `make check-layout` |
| Setup at slow, rbn_core | 0 ns | +0.015 ns in every mode, on the `reg_busy` output's port budget; +0.062 ns register to register (57 of 57 slack items) | `signoff run signoff/rbn_core.toml` |
| Hold, rbn_core | 0 ns | +0.029 ns at fast, +0.038 ns at slow | `signoff run signoff/rbn_core.toml` |
| Slew, capacitance and fanout, rbn_core | Liberty's limits | 0 pins over in every mode and corner; at slow the worst slew is 0.549 ns of 0.595 ns (a bank address pin) and the worst load 273.8 of 300 fF | `signoff run signoff/rbn_core.toml` |
| Setup and hold, triglav_rbn | 0 ns | met in every mode and corner (78 of 78 items): setup +0.136 ns at slow, hold +0.034 ns at fast | `signoff run signoff/triglav_rbn.toml` |
| Flat timing, both levels | 0 ns | met in every mode: setup +0.062 ns at slow, hold +0.029 ns at fast; no pin over Liberty's capacitance, slew or fanout limits | `make flat-timing` |
| Utilization | 52% | 52.13% in the freeze outline | `make check-layout` |
| Pin sides and clamps | plan | 0 of 561 pins off their edge, 128 of 128 outputs clamped | `make check-layout` |
| Mutants caught, triglav_rbn | 85% all, 70% control | 28 of 30, 16 of 20 | `signoff run signoff/triglav_rbn.toml` |
| Mutants caught, rbn_core | 85% all, 70% control | 28 of 30, 18 of 20 | `signoff run signoff/rbn_core.toml` |
| Line and branch coverage, triglav_rbn | 90% lines, 90% branches | 100% of 1,014 lines, 100% of 410 branches (99.3% and 98.8% before the 5 exclusions) | `signoff run --only coverage` |
| Line and branch coverage, rbn_core | 90% lines, 90% branches | 100% of 775 lines, 100% of 289 branches, with 5 exclusions | `signoff run signoff/rbn_core.toml` |
| Static IR drop, rbn_core | 1.2% of the supply at the workload | 0.67% on VDD_SW and 0.71% on VSS, from the plan's taps | `signoff run signoff/rbn_core.toml` |
| Static IR drop, triglav_rbn | 0.4% of the supply at the workload | sign-off: 2.43% on VDD_SW and 1.64% on VSS, with the partition's power at one node (two `tool:` rows), 0.27% on VDD. The top's own metal with the partition's current at its taps: 0.27% on VDD, 0.22% on VSS, 0 on VDD_SW | `signoff run signoff/triglav_rbn.toml`, `make ir-levels` |
| DRC, rbn_core | clean | 0 markers in the front end, back end and wells; the kit's extra rules are left out at over 10,000 cells | `signoff run signoff/rbn_core.toml` |
| LVS, rbn_core | clean | clean: 1,585,491 instances, 47,791 nets and 275 ports compared | `signoff run signoff/rbn_core.toml` |
| DRC and LVS, triglav_rbn | clean | clean: 0 markers of 862 rules; LVS 10 of 10, 115,371 instances, 5,676 nets and 291 ports, `rbn_core` a black box that its own run passed | `signoff run signoff/triglav_rbn.toml` |

Open items are listed in `signoff/pending`, `runs/index.rst` and below.

- Sign-off's drop at the top draws the partition's 76.6 mW at one node, joined by 1 mOhm to the middle of each of the partition's pin shapes (the top's `write_pg_spice` shows it). Each VDD_SW tap's 16.0 mA then runs 870 um along the 10 um TopMetal1 stripe it lands on, 87 squares at 0.021 ohm, which is 29.2 mV or 2.43% of 1.2 V, the figure sign-off reports (1.64% on VSS). That stripe belongs to the partition, whose own run measures it from the same taps with its cells' current where they lie (0.67%). The top has no metal of its own there but the landings, and TopMetal2 is the chip's. The two drop items stand as `tool:` rows, and `make ir-levels` (the top's own metal, `doc/own_checks.rst`) stands in for them. It leaves out current that the VSS join at the partition's west edge carries between the levels.
- The top's DRC reads the partition as a black box only once a run of the partition has passed DRC and LVS on the same GDS; without one (the freeze build), its decks ran the kit's extra rules flat over the whole die, and with three running together one reached 20 GB on a 47 GB machine. `make signoff-run` therefore runs the top with `TOP_SIGNOFF_JOBS` (2) at once. `levels` at the top passes on the partition's whole run on the same GDS.
- `make antenna-strict` runs a stricter copy of the kit's antenna deck, which counts a diode only where the metal below it already joins the gate, and lets a metal ratio stand up to 1.1 times the limit of 200. On the top's GDS of `runs/top_join.rst` it passes with four gates over 200, all inside the partition: two of the flop `u_packer/m_axis_tlast` at 202.1 from Metal2 and two of `g_bank[8].u_slice/u_bank/addr_q[10]` at 200.3 from Metal3, the same two nets as on the earlier builds, and none at the partition's edge. Sign-off's antenna check passes them.
- The partition's setup margin at slow is 15 ps, on the `reg_busy` output's port budget; register to register it is 62 ps.
- The ECO round buffers a driver that has no stronger cell, and judges that net again only after the next extraction. A net buffered in the second round is judged by sign-off alone. On this build the second round buffered none.
- Flat timing passes only because the top's flow repairs hold at the stream, 1687 and scan inputs against a minimum delay of -0.5 ns. Flat, the port delays count from the partition's mean clock arrival, up to 0.43 ns ahead of the shell's, which the top's own run cannot see.
- The SRAM's Liberty gives `A_DOUT` a `max_capacitance` of 6.4e-14 in a file whose unit is the picofarad. The flow reads run-time copies with 0.064. Sign-off lists the pins under `[[timing.macro_pin]]`.
- Mutants that survive the bench (both bars are met, and each was read for a test that could catch it): `ahb_hrdata` outside a read data phase, which AHB-Lite leaves undefined; the core clock enable's synchronizer, whose only effects are the gated clock running during the core's reset and a ready one cycle later, at a time that the specification does not fix; a lane's tap return stage (one at each level), which needs two cycles between a sample's first and last grant, and the writer never blocks one bank two cycles running with one lane; the BIST engine's wind-down, two cycles shorter; the core registers' read data following the register after the acknowledge, within the same transfer; the packer's view count wrapping at 2048, which takes 2048 views (about 140 ms of simulation); the writer's error length without reset, which is loaded on the first edge while the core is still in reset; a bank's read column taken without a hit, which only a second lane would use; and the BIST fail flag, which no bench run can set since the macro model has no fault.
- `rbn_iso_and` clamps are described in the UPF, but OpenROAD's `read_upf` rejects the supply commands and per-element isolation, so the UPF is not read by the flow.

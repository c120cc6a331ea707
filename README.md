# triglav-rbn

The flying-focal-spot rebinner of a CT acquisition processor. It takes the readings of one detector group (24 channels by 64 rows, four focal positions) on a 64-bit AXI4-Stream and sends parallel-beam views on the doubled channel and row grid (48 by 128 samples a view), or passes the readings through unchanged. It is built in IHP SG13G2 at 90 MHz as two levels: the always-on shell `triglav_rbn` on VDD (AHB-Lite registers, bypass, clamps, power sequencer, head of the 1687 segment) and the hardened partition `rbn_core` on the externally switched supply VDD_SW (twelve 2048x64 SRAMs, input writer, ray geometry, bank scheduler, one interpolation lane, output packer, memory BIST).

![rbn_core routed](doc/images/rbn_core_routed.png)

`rbn_core` after routing, grid and fill left out: the hub at the west end, the two rows of six banks with their pins facing the central channel. The shell (`doc/images/triglav_rbn_routed.png`) is the 280 um strip west of it.

## Test command

    make test

It runs the lock, design and bench checks of `signoff` at both levels, the coverage and mutant checks at both levels, the bench's power-switch check on the sequencer fault of `tests/cases/sequencer_stale_ack.sed` (`make bench-bad`), `rbn_core`'s flow through global placement with the flow checks and their bad input, `signoff run --early` at both levels, and the floorplan and scan check with its bad input. It ends with a line `N passed, M failed`. CI runs it through `.ci/run`; a clean clone took 18 minutes on this machine (15 cores).

Other targets: `make synth`, `make place-core`, `make views-core`, `make place-top`, `make model` (the scheduler study), and the own checks `make scan-flush`, `make power-sim`, `make check-layout` and `make flat-timing`, each with a `-bad` target that must fail.

`make signoff` rebuilds both levels from the committed files to GDS (`make place-core`, `make -f flow/backend.mk core`, `make place-top`, `make -f flow/backend.mk top`), runs the sign-off command at each level and then the own checks. It takes several hours and runs outside CI. Run it at 8 threads (`NUM_CORES=8`), since the thread count is part of each stage's key.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout; and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Status

The design is not signed off. Both levels have been taken once to GDS in the trial outline and the sign-off command has been run whole at each level (`runs/first_pass.rst`). Its misses stand in `signoff/pending`, with those of our own checks.

The RTL is frozen at commit `72a23d9`, the last change to `rtl/`. Later changes need a reason from a report, a review or a failing test.

The outline for the frozen RTL comes from the routed cell area of the first pass: 85,271 um2 in the shell and 926,346 um2 in the partition without fill, with 5,899,603 um2 of SRAMs, 6,911,220 um2 in all. At 52% this needs 13,290,808 um2 of top-level core. With 482 rows (1,821.96 um) and the trial's margins the core is 7,295.04 x 1,821.96 um and the die 7,299.84 x 1,831.72 um (13.37 mm2, 3.99 to 1). It is not yet in `flow/outline.tcl`, which still holds the trial outline (die 7,141.44 x 1,782.58 um).

Figures below come from the first full pass on commit `cca9794` and its successors (RTL of `72a23d9`), unless the run says otherwise.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Output samples per cycle | at least 0.63 | 0.9814 | bench `+test=workload` |
| Samples per lane and cycle | at least 0.75 | 0.9814 (`LANES` = 1) | bench `+test=workload` |
| Bypass latency | at most 4 cycles | 3 cycles | bench `+test=bypass` |
| Input stall at the sustained rate | none | 0 cycles | bench `+test=sustained` |
| Cells, both levels | about 32,000 | 36,788 synthesized, 52,302 routed without fill (47,204 + 5,098) | `make synth`, `make check-layout` |
| Setup at slow, rbn_core | 0 ns | -0.725 ns func_on (13 endpoints), -0.398 ns scan_shift | `signoff run signoff/rbn_core.toml` |
| Hold, rbn_core | 0 ns | -0.029 ns at fast (4 endpoints), -0.001 ns at slow | `signoff run signoff/rbn_core.toml` |
| Setup and hold, triglav_rbn | 0 ns | met in every mode and corner (78 of 78 items) | `signoff run signoff/triglav_rbn.toml` |
| Flat timing, both levels | 0 ns | setup -0.725 ns at slow, hold -0.230 ns at fast | `make flat-timing` |
| Utilization | 52% | 54.63% in the trial outline | `make check-layout` |
| Pin sides and clamps | plan | 0 of 561 pins off their edge, 128 of 128 outputs clamped | `make check-layout` |
| Mutants caught, triglav_rbn | 85% all, 70% control | 27 of 30, 15 of 20 | `signoff run --only mutants` |
| Mutants caught, rbn_core | 85% all, 70% control | 27 of 30, 17 of 20 | `signoff run --only mutants` |
| Line and branch coverage, triglav_rbn | 90% lines, 90% branches | 100% of 1,014 lines, 100% of 410 branches (99.3% and 98.8% before the 5 exclusions) | `signoff run --only coverage` |
| Line and branch coverage, rbn_core | 90% lines, 90% branches | 100% of 775 lines, 100% of 289 branches (99.1% and 98.3% before the 5 exclusions) | `signoff run --only coverage` |
| Static IR drop, rbn_core | 1.2% of the supply at the workload | 0.56% on VDD_SW and 0.56% on VSS, from the plan's taps | `signoff run signoff/rbn_core.toml` |
| Static IR drop, triglav_rbn | 0.4% of the supply at the workload | 0.29% on VDD and 0.28% on VSS; VDD_SW has no metal at the top | `signoff run signoff/triglav_rbn.toml` |
| DRC, LVS | clean | not finished in the first pass | |

Open items are listed in `signoff/pending`, `runs/index.rst` and below.

- The partition's bank read path to the lane misses setup by 0.725 ns at slow with sign-off's maximum RC. The ECO round took its 0.03 ns margin on the flow's own extraction. The next round must read sign-off's SPEF of each corner.
- The partition's ECO round routed 16 nets again without antenna repair. The round now repeats antenna repair and routing, but has not been run again on the partition, so `make signoff` will give a partition that differs from the one measured.
- DRC and LVS did not finish in the first pass. The partition's deck still ran the kit's extra rules after 80 minutes, so they are now left out at that level as at a release (`[decks]` in `signoff/rbn_core.toml`). The top's LVS needs the partition's decks to pass first. A first top run found a VDD to VSS short where the VDD band crosses the shell, now removed (`runs/first_pass.rst`).
- Flat timing (`runs/flat_timing.rst`) times the port budgets from a reference pin inside the partition, and shows hold misses of 0.230 ns at fast on the shell's stream input registers that the top's own run does not.
- The SRAM's Liberty gives `A_DOUT` a `max_capacitance` of 6.4e-14 in a file whose unit is the picofarad. The flow reads run-time copies with 0.064. Sign-off lists the pins under `[[timing.macro_pin]]`.
- Mutants that survive the bench (both bars are met, but each still needs a better test): in the BIST engines the march element decode, the wait counter and the start and refusal conditions of one bank (no bench run can inject a memory fault, so a march that skips work still passes); `ahb_hrdata` outside a read data phase; the core registers' read data while no access is pending; the core clock enable's synchronizer; a stage of the lane's return information; the packer's view count above bit 10; the stream select's offer term; the writer's error pulse reset and the input register's skid word; and one tap-column select that changes nothing observable.
- `rbn_iso_and` clamps are described in the UPF, but OpenROAD's `read_upf` rejects the supply commands and per-element isolation, so the UPF is not read by the flow.

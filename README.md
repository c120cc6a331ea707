# triglav-rbn

The flying-focal-spot rebinner of a CT acquisition processor. It takes the readings of one detector group (24 channels by 64 rows, four focal positions) on a 64-bit AXI4-Stream and sends parallel-beam views on the doubled channel and row grid (48 by 128 samples a view), or passes the readings through unchanged. It is built in IHP SG13G2 at 90 MHz as two levels: the always-on shell `triglav_rbn` on VDD (AHB-Lite registers, bypass, clamps, power sequencer, head of the 1687 segment) and the hardened partition `rbn_core` on the externally switched supply VDD_SW (twelve 2048x64 SRAMs, input writer, ray geometry, bank scheduler, one interpolation lane, output packer, memory BIST).

![rbn_core placed](doc/images/rbn_core_placed.png)

`rbn_core` after placement: the hub at the west end, the two rows of six banks with their pins facing the central channel. The shell (`doc/images/triglav_rbn_placed.png`) is the 280 um strip west of it.

## Test command

    make test

It runs the lock, design and bench checks of `signoff` at both levels, the mutant checks at both levels, `rbn_core`'s flow through global placement with the flow checks and their bad input, `signoff run --early` at both levels, and the floorplan and scan check with its bad input. It ends with a line `N passed, M failed`. CI runs it through `.ci/run`; a clean clone took 18 minutes on this machine (15 cores).

Other targets: `make synth`, `make place-core`, `make views-core`, `make place-top`, `make model` (the scheduler study), `make scan-flush` and `make power-sim` (own netlist checks, each with a `-bad` target that must fail).

## Tools

The project needs the machine's `signoff` command, which is its sign-off; OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout; and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Status

The design is not signed off. It stands at the trial netlist: the full-size RTL of both levels, the bench and reference model, the constraints of every mode, the UPF, and both levels placed. `rbn_core` has been taken through its clock tree (bank registers on a late branch) and global routing by `make -f flow/backend.mk cts-core grt-core` (`runs/backend_core_trial.rst`); detailed routing, GDS, the top's back end and the whole sign-off run are open. The RTL is not frozen.

Figures come from commit `b76729a` (RTL unchanged since `72a23d9`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Output samples per cycle | at least 0.63 | 0.9814 | bench `+test=workload` |
| Samples per lane and cycle | at least 0.75 | 0.9814 (`LANES` = 1) | bench `+test=workload` |
| Bypass latency | at most 4 cycles | 3 cycles | bench `+test=bypass` |
| Input stall at the sustained rate | none | 0 cycles | bench `+test=sustained` |
| Cells, both levels | about 32,000 | 36,788 synthesized | `make synth` |
| Setup at slow, rbn_core placed | 0 ns (issue target -0.55 at placement) | -0.216 ns, 9 endpoints, all on the register bus bound | `make place-core` |
| Setup at slow, top placed | 0 ns | +2.216 ns core_clk, +2.921 ns hclk | `make place-top` |
| Utilization | 52% | 53.1% (trial outline) | `make place-top` |
| Mutants caught, triglav_rbn | 85% all, 70% control | 27 of 30, 15 of 20 | `signoff run --only mutants` |
| Mutants caught, rbn_core | 85% all, 70% control | 26 of 30, 16 of 20 | `signoff run --only mutants` |
| Line and branch coverage, triglav_rbn | 90% lines, 90% branches | 100% of 1,014 lines, 100% of 410 branches (99.3% and 98.8% before the 5 exclusions) | `signoff run --only coverage` |
| Line and branch coverage, rbn_core | 90% lines, 90% branches | 100% of 775 lines, 100% of 289 branches (99.1% and 98.3% before the 5 exclusions) | `signoff run --only coverage` |
| Setup and hold, every mode, extracted | no negative slack | not run | |
| Static IR drop | under 2% at 1.25 x workload | not run | |
| DRC, LVS | clean | not run | |

Open items are listed in `runs/index.rst` and below.

- No clock tree yet, so the late branch of the bank registers (review finding R8) and hold are not measured.
- The SRAM's Liberty gives `A_DOUT` a `max_capacitance` of 6.4e-14 in a file whose unit is the picofarad. The flow reads run-time copies with 0.064; sign-off reads the kit's views and will need a decision on those pins.
- Mutants that survive the bench (both bars are met, but each still needs a better test): in the BIST engines the march element decode, the wait counter and the start and refusal conditions of one bank (no bench run can inject a memory fault, so a march that skips work still passes); `ahb_hrdata` outside a read data phase; the core registers' read data while no access is pending; the core clock enable's synchronizer; a stage of the lane's return information; the packer's view count above bit 10; the stream select's offer term; the writer's error pulse reset, its count rounding at the 192-reading wrap and the input register's skid word; and one tap-column select that changes nothing observable.
- The sign-off crossing check fails at the top on the placed netlist: the shell's chains are stitched through synchronizer stages (`runs/crossings_placed.rst`). `rbn_core` passes it.
- `rbn_iso_and` clamps are described in the UPF, but OpenROAD's `read_upf` rejects the supply commands and per-element isolation, so the UPF is not read by the flow.

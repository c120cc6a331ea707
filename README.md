# triglav-rbn

The flying-focal-spot rebinner of a CT acquisition processor. It takes the readings of one detector group (24 channels by 64 rows, four focal positions) on a 64-bit AXI4-Stream and sends parallel-beam views on the doubled channel and row grid (48 by 128 samples a view), or passes the readings through unchanged. It is built in IHP SG13G2 at 90 MHz as two levels: the always-on shell `triglav_rbn` on VDD (AHB-Lite registers, bypass, clamps, power sequencer, 1687 segment head) and the hardened partition `rbn_core` on the externally switched supply VDD_SW (twelve 2048x64 SRAMs, writer, geometry, scheduler, lane, packer, memory BIST).

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, and the review table in `doc/design_review.rst`.

## Test command

    make test

It runs, in order: the lock, design and bench checks of `signoff` at both levels, the mutant checks, `rbn_core`'s flow through global placement with its own checks, `signoff run --early` at both levels, and the floorplan and scan check with its deliberately bad input. It closes with a line `N passed, M failed`. CI runs it through `.ci/run`.

## Tools

The project needs the machine's `signoff` command (the sign-off checks), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Status

The design is not signed off. It stands at the trial netlist: full-size RTL of both levels, the bench and the reference model, the constraints of every mode, and both levels placed.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Output samples per cycle | at least 0.63 | 0.9814 | bench `+test=workload` |
| Samples per lane and cycle | at least 0.75 | 0.9814 (`LANES` = 1) | bench `+test=workload` |
| Bypass latency | at most 4 cycles | 3 cycles | bench `+test=bypass` |
| Input stall at the sustained rate | none | 0 cycles | bench `+test=sustained` |
| Cells, both levels | about 32,000 | 36,870 synthesized | `make synth` |

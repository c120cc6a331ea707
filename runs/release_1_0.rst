Release 1.0
===========

Release 1.0 is commit ``3295f6b``, built from a clean clone of it into an empty build folder on a machine of 15 cores and 47 GB. Nothing was carried over from an earlier build. The run was:

::

    git clone <repository> release && cd release     # build/ a link to an empty folder
    make signoff NUM_CORES=8; make handoff NUM_CORES=8

``make signoff`` builds both levels from RTL to GDS, runs the sign-off command at each level and then every own check. ``make handoff`` writes the timing views of the top and the hand-off set. Both ended with status 0. The run started at 01:43:55 and ended at 04:25:45 UTC, 2 h 42 min in all. The bad case of each own check ran afterwards on the same build (section Bad cases).

Every figure of both levels equals the one recorded for ``rbn_core`` in ``runs/clean_rebuild.rst`` and for ``triglav_rbn`` in ``runs/clock_balance.rst``. Sign-off's record check, which compares each level's main figures with ``runs/signoff.csv``, passed 27 of 27 items at both levels. The top's GDS picture from ``make picture-gds``, taken to 1200 pixels as in the README, equals ``doc/images/triglav_rbn_gds.png`` pixel for pixel (ImageMagick ``compare -metric AE``: 0). The stages therefore repeat exactly at ``NUM_CORES=8``, and the README's figures did not move.

Stage times
-----------

Times are from the flow's result files and the run's log. The partition's ECO rounds are those of ``runs/clean_rebuild.rst``: round 1 sized 14 drivers, buffered 3, upsized 36 and put in 147 hold buffers; round 2 buffered none.

=============================================== ============= =========
Stage                                           Ended (UTC)   Took
=============================================== ============= =========
``rbn_core`` synthesis and floorplan            01:44:41      1 min
``rbn_core`` placement                          01:48:51      4 min
``rbn_core`` clock tree                         01:52:04      3 min
``rbn_core`` global route                       01:56:05      4 min
``rbn_core`` detailed route                     02:20:33      24 min
``rbn_core`` ECO rounds                         02:53:25      33 min
``rbn_core`` clock pin buffer, GDS              02:55:26      2 min
``rbn_core`` final views, three corners         02:58:53      3 min
``triglav_rbn`` synthesis to GDS (1)            03:09:57      10 min
``rbn_core`` sign-off (``-j 7``)                03:43:07      43 min
layout checks (scan, power, layout, antenna)    03:52:58      43 min
``triglav_rbn`` sign-off (``-j 6``)             04:20:16      37 min
``flat-timing`` and ``ir-levels``               04:23:09      3 min
``make handoff`` (top views, 30 items)          04:25:45      3 min
=============================================== ============= =========

(1) Including the partition's placed views (``make views-core``), a prerequisite of the top's floorplan. The partition's sign-off ran beside the top's build and the layout checks; ``make antenna-strict`` took 38 min of the latter. The top's sign-off started once the partition's had passed, with 6 jobs.

rbn_core
--------

``signoff run signoff/rbn_core.toml -j 7``: ``SIGNOFF PASS rbn_core: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults``.

=================== ==============================================================
Check               rbn_core
=================== ==============================================================
slack               57 of 57; setup at slow +0.015 ns in func_on, scan_shift and
                    mbist (``u_regs/enable`` to ``reg_busy``, port budget),
                    +0.062 ns register to register; hold +0.038 ns at slow,
                    +0.029 ns at fast; TNS 0
electrical, clocks  28 of 28, 24 of 24; worst clock pin slew 89.0 ps; port skew
                    at most 0.268 ns in func_on
drc                 590 KLayout rules, no marker (the kit's extra rules left out
                    over 10,000 cells)
lvs                 10 of 10; 1,585,491 instances, 47,791 nets, 275 ports
ir                  VDD_SW 0.670%, VSS 0.708% (at most 1.2%)
power               76.60 mW at typical on the workload
size                47,298 cells, 926,643 um2, utilization 54.6%
bench, coverage     16 of 16; 100% of 775 lines and 289 branches (5 exclusions)
mutants             28 of 30, 18 of 20 control
record              27 of 27
=================== ==============================================================

triglav_rbn
-----------

``signoff run signoff/triglav_rbn.toml -j 6``: ``SIGNOFF OPEN triglav_rbn (not signed off): 30 passed; open: ir; not applicable: frozen, rebuilt, faults``. The top is not signed off. The two failing drop items are the ``tool:`` rows of ``signoff/pending``, and their figures did not move: sign-off 1.6d still draws the partition's current at one node, ``u_core`` (2717.73, 892.45).

=================== ==============================================================
Check               triglav_rbn
=================== ==============================================================
slack               78 of 78; setup at slow +1.569 ns (``m_axis_tready`` to
                    ``u_stream/u_output_buffer/skid_data[53]``), +3.576 ns in
                    scan_shift; hold at fast +0.126 ns (``ahb_hwdata[7]`` to
                    ``u_ahb/timeout[7]``), +0.400 ns at slow; TNS 0
electrical, clocks  37 of 37, 44 of 44; worst clock pin slew 36.3 ps; port skew
                    36 ps
drc                 862 KLayout rules, no marker; ``rbn_core`` a black box that
                    its own run passed
lvs                 10 of 10; 116,859 instances, 5,304 nets, 291 ports
ir                  open: VDD_SW 2.431% and VSS 1.642% at ``u_core`` under the two
                    ``tool:`` rows; VDD 0.262% (at most 0.4%)
power               82.76 mW with the partition, 6.17 mW of it in the shell
size                5,308 cells, 87,352 um2; die 13,354,890 um2 (goal met)
levels, goals       pass; 0.9814 output samples a cycle
mutants             28 of 30, 16 of 20 control
record              27 of 27
=================== ==============================================================

Own checks
----------

=================== ====================================================================================
Check               Result on the release build
=================== ====================================================================================
``scan-flush``      PASS core 7,695 flops in 8 chains; top 8,286 flops in 10 chains, 1,041 shifts;
                    the shell holds ``pwr_sw_req`` and both core resets
``power-sim``       PASS with VDD_SW never on and switched off (768 beats each, equal); power up
                    (STATUS b4); first view 1,536 beats equal the reference model; power down
``check-layout``    PASS utilization 52.08%, pins 0 of 561 off their edge, clamps 128 of 128
``antenna-strict``  PASS four gates over 200 inside the partition, 202.1 and 200.3, none over 220,
                    no other marker
``flat-timing``     PASS in every mode: setup +0.062 ns at slow, hold +0.029 ns at fast; no pin over
                    Liberty's capacitance, slew or fanout limits; clock figures as in the
                    Specification, section Clock trees
``ir-levels``       PASS top VDD 0.262%, VSS 0.217%, VDD_SW 0 (at most 0.4%); with the partition
                    VSS 0.92% and VDD_SW 0.67% (at most 1.6%)
``views-top``       PASS (read back below)
``handoff``         PASS 30 items, none missing, empty or failed
=================== ====================================================================================

Flat timing's clock figures at slow: ``core_clk`` shell mean 4.849 ns and partition mean 4.793 ns (gap +0.056 ns), all 7,838 sinks 3.998 to 5.637 ns; ``hclk`` 0.497 to 0.511 ns; ``tck`` shell 3.227 ns and partition 3.237 ns (gap -0.010 ns); port register skew ``s_axis`` 0.045, ``m_axis`` 0.049, ``ahb`` 0.014, ``ijtag`` 0.294 ns; bank late branches 0.51 to 0.97 ns, bank 4 at 1.31 to 1.34 ns.

Views read back
---------------

``make views-top`` wrote each of ``triglav_rbn_{slow,typ,fast}.lib`` in an OpenROAD session of its own, and read each view back (``scripts/check_views.tcl``):

- ``triglav_rbn.lef`` into OpenROAD with the kit's technology and cell LEFs: 288 signal pins in 38 ports against the 288 bits of the final netlist's 38 ports; the 288 pin shapes against ``6_final.odb``; the supply pins VDD 5, VSS 5 and VDD_SW 4, each 10.0 by 20.0 um on TopMetal1 at the taps of ``flow/triglav_rbn/power_sources.toml``; obstructions on Metal1 to TopMetal1 over the outline, TopMetal2 free.
- Each Liberty view into sta with a one-instance netlist of the block: 288 signal pins in 38 ports and 11 buses against the netlist, and the pg_pins VDD, VDD_SW and VSS.

Written again by the bad cases below, the four views came out byte for byte the same (sha256 equal to the hand-off manifest).

Hand-off set
------------

``make handoff`` wrote 30 items (748 MB) into ``build/handoff/rbn_core`` and ``build/handoff/triglav_rbn``: per level the GDS (the top's with ``rbn_core`` and the banks merged), LEF, Liberty at three corners, the flow's netlist and one with every cell and supply pin, SPEF at three corners from the flow's extraction, one SDC per mode (written by sta from the constraints with the mode fixed, and read back), the IR table, and the top's UPF. ``runs/release_1_0_manifest.tsv`` is its manifest, with every item's size and sha256. The ``rbn_core`` GDS checksum equals the one in sign-off's report of the partition.

Tap currents at the workload, from the IR tables: VDD 5.14 mA over its five taps, VDD_SW 63.83 mA over four (79.79 mA at 1.25 times the workload), VSS 68.97 mA over five, as in the integration notes.

Bad cases
---------

After the release run, each own check's bad case ran on the same build (04:29 to 04:37 UTC):

=========================== ========================================================================
Target                      Result
=========================== ========================================================================
``scan-flush-bad``          stopped: its top case (a ``sed`` script) matched only a synthesized
                            netlist and left the final flat netlist unchanged; see below
``power-sim-bad``           each of the four cases fails its clamp check alone
``check-layout-bad``        each of the six cases fails its own check alone
``flat-timing-bad``         ``FAIL annotation: 1562 drivers unannotated``, exit 2
``ir-levels-bad``           FAIL VDD 1.308%, FAIL VSS 1.083%
``antenna-strict-bad``      four gates FAIL at 250.4 to 252.7
``views-top-bad``           the LEF with a pin removed and the Liberty with a direction flipped fail
``handoff-bad``             fails on ``rbn_core/rbn_core.lef`` alone
=========================== ========================================================================

The top case of ``scan-flush-bad`` is now ``tests/cases/sequencer_test_mode.awk``, which ties the sequencer's ``test_mode`` in either form of the netlist. Run again on the release build (``TOP_CHAINS`` as in ``make signoff``), the target passes: the core with chain 3 cut fails chain 3 alone, and the top with the sequencer out of test mode fails the shell's hold at 835 samples while all ten chains pass. The change is to the bad case and the Makefile target only; release 1.0 itself is ``3295f6b``.

After the release
-----------------

``signoff run signoff/rbn_core.toml --release -j 6 --out build/signoff_core_release`` on the release build (04:42 to 05:37 UTC) ended ``SIGNOFF PASS rbn_core: 29 passed``, with the release bars applied (``"release": true`` in its report) and the same figures: setup +0.015 ns, hold +0.029 ns, no DRC marker, drop 0.708%, 76.60 mW. As at every run of the partition, its DRC left out the kit's extra rules, which a release of over 10,000 cells does, and density.


A bench run for one of the two control mutants that survive at ``rbn_core``, the BIST fail flag cleared in every cycle (``rtl/rbn_bist_engine.sv`` line 205), was written and tried, and then taken out. It bound a module into the bank macro's model that held one cell of each bank at 0, at a different word and bit in each bank, and ran a march on every bank with the fault and one without it. ``signoff run --only design,bench,coverage,mutants,gatesim -j 4`` at each level, on the release build with that bench:

- bench 17 of 17 at ``rbn_core`` and 18 of 18 at the top; gate-level runs 26 of 26 at each level, on the synthesized and the final netlists;
- ``rbn_core`` mutants 28 of 30 and 19 of 20 control (the flag's mutant caught); the top's unchanged at 28 of 30 and 16 of 20;
- coverage 100% without the exclusion of the engine's mismatch branch: 778 lines and 291 branches at ``rbn_core``, 1,017 and 412 at the top;
- design failed at both levels, on ``bench/runs`` (13 runs, at most 12) and ``bench/inside`` (the ``bind`` reaches inside the design). The bench may not reach inside the design, so the run cannot stand, and the mutant stays a survivor.

Not checked
-----------

- The top's drop on VDD_SW and VSS: open under the ``tool:`` rows, with ``make ir-levels`` standing in. The top is not signed off.
- The kit's extra DRC rules on the partition (left out over 10,000 cells, as at every run) and density at both levels.
- ``signoff run --release`` at the top: not run, since its two open drop items would fail it.
- The typical corner's clock figures: flat timing runs slow and fast.

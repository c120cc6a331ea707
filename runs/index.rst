Runs
====

Each row is one flow run that decided something. Slack is the worst at the slow corner with scan flops, OCV derates and clock uncertainty, before clock tree synthesis (ideal clocks) unless the stage says otherwise. Hold is the worse of the slow and fast corners, and is not reported before the tree is built. Overflow is the global router's estimate at placement. DRC is counted only after detailed routing. Area is the standard-cell area of the level (macros and the partition aside).

================== =========== ============ ======== ======== ====== ======== ============ ===============
Run                Level       Stage        WNS (ns) TNS (ns) Hold   Overflow DRC          Cell area (um2)
================== =========== ============ ======== ======== ====== ======== ============ ===============
place_trial        rbn_core    placement    -0.216   -0.993   n/a    0        n/a          782,493
place_trial        triglav_rbn placement    +2.216   0.000    n/a    0        n/a          70,328
backend_core_trial rbn_core    clock tree   +0.04    0.000    +0.05  n/a      n/a          n/a
backend_core_trial rbn_core    global route +0.17    0.000    -0.003 0        n/a          n/a
first_pass         rbn_core    sign-off     -0.725   -4.302   -0.029 0        not finished 926,346
first_pass         triglav_rbn sign-off     +1.859   0.000    +0.040 0        not finished 85,271
freeze_pass        rbn_core    sign-off     +0.050   0.000    +0.030 0        20,731       925,997
freeze_pass        triglav_rbn sign-off     +0.496   0.000    +0.023 0        unfinished   94,191
grid_pass          rbn_core    sign-off     +0.072   0.000    +0.029 0        0            926,596
grid_pass          triglav_rbn sign-off     +0.227   0.000    +0.018 0        not run      95,298
electrical_pass    rbn_core    sign-off     +0.015   0.000    +0.029 0        0            926,643
electrical_pass    triglav_rbn sign-off     +0.136   0.000    +0.034 0        1            94,106
clean_rebuild      rbn_core    sign-off     +0.015   0.000    +0.029 0        0            926,643
clean_rebuild      triglav_rbn sign-off     +0.136   0.000    +0.034 0        1            94,106
top_join           triglav_rbn sign-off     +0.136   0.000    +0.034 0        0            94,106
clock_balance      triglav_rbn sign-off     +1.569   0.000    +0.126 0        0            87,352
release_1_0        rbn_core    sign-off     +0.015   0.000    +0.029 0        0            926,643
release_1_0        triglav_rbn sign-off     +1.569   0.000    +0.126 0        0            87,352
eco_reg_busy       rbn_core    ECO sign-off +0.064   0.000    +0.030 n/a      0            926,707
eco_reg_busy       triglav_rbn ECO sign-off +1.569   0.000    +0.126 n/a      0            87,352
release_1_1        rbn_core    ECO sign-off +0.064   0.000    +0.030 n/a      0            926,707
release_1_1        triglav_rbn ECO sign-off +1.569   0.000    +0.126 n/a      0            87,352
release_1_2        rbn_core    sign-off     +0.062   0.000    +0.029 0        0            931,635
release_1_2        triglav_rbn sign-off     +1.802   0.000    +0.075 0        0            84,620
release_1_3        rbn_core    sign-off     +0.062   0.000    +0.029 0        0            931,656
release_1_3        triglav_rbn sign-off     +1.483   0.000    +0.108 0        0            86,293
================== =========== ============ ======== ======== ====== ======== ============ ===============

Records:

- ``synth_lanes.rst``: the lane count from the first synthesis.
- ``bench_yosys_partselect.rst``: rebinned samples lost in the RTL as Yosys reads it.
- ``place_trial.rst``: the trial placement of both levels.
- ``crossings_placed.rst``: the crossing check on the placed netlists.
- ``backend_core_trial.rst``: the first clock tree and global route of ``rbn_core``.
- ``first_pass.rst``: both levels to GDS and the whole sign-off run at each level.
- ``flat_timing.rst``: flat timing of both final netlists in sta.
- ``gatesim_reset_fabric.rst``: the gate-level ``reset_fabric`` failures and the switch model's count of requests.
- ``freeze_pass.rst``: both levels in the freeze outline, the ECO round on sign-off's capacitance, and the grid faults of the partition.
- ``grid_pass.rst``: the partition's grid redrawn between the rails, the partition's whole sign-off runs, and the clock pin buffer stage.
- ``electrical_pass.rst``: slew and capacitance repaired in the ECO rounds, the partition's whole run that passes, and the top's whole run, which fails drop and DRC.
- ``clean_rebuild.rst``: both levels rebuilt from an empty build folder, the partition's whole run that passes again, the slit at the shell's joined VSS stripe, and the top's drop traced to sign-off's model of the partition.
- ``top_join.rst``: the top built again with the shell's VSS stripe joined to the partition's by bridges, its whole run (DRC clean, drop open under the tool rows), the own checks and flat timing on that build.
- ``clock_balance.rst``: the top's clock tree balanced to the partition's mean arrival, with the gate's output buffered, its whole run (drop open under the tool rows), the own checks and the clock figures of flat timing on that build.
- ``closure.rst``: the worst paths and pins of each class at both levels, what limits each and what would be tried next.
- ``release_1_0.rst``: release 1.0, ``make signoff`` and ``make handoff`` on ``3295f6b`` from a clean clone into an empty build folder: stage times, each level's whole run, the own checks and their bad cases, the views read back and the hand-off set. ``release_1_0_manifest.tsv`` is that set's manifest (written by ``scripts/handoff.sh``).
- ``eco_reg_busy.rst``: the ECO that registers ``reg_busy`` (release 1.1), its builds, the equivalence failure that moved the register and the fanout failure that changed where its reset and scan enable come from, the flat crossing check, and the whole sign-off runs of both levels on the last build.
- ``release_1_1.rst``: release 1.1, ``make signoff`` and ``make handoff`` on ``80392e2`` from a clean clone into an empty build folder: stage times, the ECO's sign-off runs of both levels, the own checks, figures beside release 1.0's, the bad cases and the hand-off set. ``release_1_1_manifest.tsv`` is that set's manifest.
- ``release_1_2.rst``: release 1.2, the three faults of release 1.1 mended in the RTL and both levels laid out again on the development build: the faults and their tests, the flow's ECO round fixes, stage times, both sign-off runs beside release 1.1's, the own checks and what failed. ``release_1_2_manifest.tsv`` is the hand-off set's manifest.
- ``release_1_3.rst``: release 1.3, release 1.2 with antenna diodes on two nets of the routed partition found by the stricter antenna deck, the top built again on the partition's views: the cause, the diode stage, stage times, both sign-off runs beside release 1.2's and the own checks. ``release_1_3_manifest.tsv`` is the hand-off set's manifest.
- ``signoff.csv``: figures of the last whole sign-off run of each level, written by ``signoff run --record``.

Open items, by class, with the best figure and the run that gave it:

========= ============================================================================== ====================================
Class     Item                                                                           Run
========= ============================================================================== ====================================
Tool      top drop on VDD_SW 2.43% and VSS 1.65% in sign-off, with the partition at one  ``clock_balance``, ``release_1_3``
          node; make ir-levels stands in with VDD 0.278%, VSS 0.204%, VDD_SW 0
Tool      the top's views: clock tree arcs of ``core_clk`` and ``tck`` hold the          ``clock_balance``, ``release_1_3``
          partition's pin alone; no derates, outputs with their late delay only
Margin    partition setup +0.062 ns register to register; hold +0.029 ns at fast         ``release_1_3``
ECO       OpenROAD's EST-0104 on extracted parasitics, worked round with a fresh         ``release_1_2``
          estimate before each repair
Antenna   the partition's diode list comes from a layout without the diodes; a new       ``release_1_3``
          gate over the limit shows only in ``make antenna-strict``
Floorplan the bank order runs the tap chain from the hub eastward                        ``closure``
Mutants   ten survivors; 28 of 30 at each level, 18 and 16 of 20 control mutants         ``release_1_3``
Release   signed off on the development build; the clean clone's top run failed its      ``release_1_3``
          record check against release 1.2's recorded setup slack
========= ============================================================================== ====================================

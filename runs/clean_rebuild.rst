Rebuild from an empty build folder
==================================

Both levels were built again from the committed files into an empty build folder, on a machine that held none of the earlier results: ``make place-core``, ``make views-core`` and ``make -f flow/backend.mk core`` at ``NUM_CORES=8``, then ``make place-top`` and ``make -f flow/backend.mk top``. The RTL is that of ``72a23d9``. Against the build of ``runs/electrical_pass.rst`` the flow changed in three places, none of them inside the partition's layout:

- The placed and the final views are written by one script, ``flow/scripts/write_views.tcl``, with ``VIEW_STAGE`` naming the database. Each corner still has a session of its own.
- The shell's last VSS stripe on TopMetal1 gave up 0.18 um of its west edge (``flow/triglav_rbn/join.tcl``), meant to make the shape it forms with the partition's first stripe 29.90 um wide, under the 30 um above which the kit asks for slits (Slt.c.TM1). The last whole run of the top had one marker there, on a shape 30.08 um wide. It did not remove the marker (see below), and the join has since been redrawn.
- The clock pin buffer stage asks for the typical bank view it reads. The rebuild stopped there once, since only the final views had asked for that file before, and went on from the stage after the change.

The bench gained a second march over the banks that rebinning has written (``bist``) and a leave of rebinning while the input waits at the high-water mark (``modes``). They catch four mutants that had survived. After both whole runs, the two march polls of the ``bist`` run were made one task with no change in what they drive or check. The whole runs used the bench before that change, and CI runs bench, coverage and mutants on it.

Flow
----

The partition's stages repeat the earlier build's figures exactly, which the fixed thread count should give.

============== =========================================================================
Stage          rbn_core
============== =========================================================================
Synthesis      33,483 cells
Placement      12 min to detailed placement
Clock tree     6 min, 2,605 hold buffers after the tree, reg_busy -0.93 ns before repair
Global route   10 min, overflow 0, 8 hold buffers
Detailed route 66 min, then antenna rounds to 0
ECO, round 1   17 drivers over with the margin, 14 sized up and 3 buffered; 36 cells
               upsized for setup, 147 hold buffers
ECO, round 2   no driver over; 3 cells upsized, 2 hold buffers
Check          setup +0.015 ns (reg_busy port budget), hold +0.030 ns
Clock pins     1 register clock pin over 140 ps at typical, buffered
Whole          about 3 hours 10 minutes from synthesis to the final views
============== =========================================================================

The top took 20 minutes from synthesis to GDS on the partition's final views. Its ECO check read setup +0.133 ns and hold +0.034 ns, as before.

Own checks
----------

On the final databases of both levels:

=================== ====================================================================================
Check               Result
=================== ====================================================================================
``check-layout``    PASS utilization 52.13%, pins 0 of 561 off their edge, clamps 128 of 128 (66 buffers,
                    131 diodes)
``scan-flush``      PASS core 7,695 flops in 8 chains, 1,041 shifts; top 10 chains, the shell holds
                    ``pwr_sw_req`` and both core resets through 1,041 shifts
``power-sim``       PASS, the bypass and the first view (1,536 beats) equal the reference model, 261 s
                    in Icarus
=================== ====================================================================================

Whole run of the partition
--------------------------

``signoff run signoff/rbn_core.toml -j 7 --record`` ran whole in 95 minutes, beside the top's build and own checks, and ended ``SIGNOFF PASS rbn_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record``. ``runs/signoff.csv`` came out unchanged.

=================== ==============================================================
Check               rbn_core
=================== ==============================================================
slack               57 of 57; setup at slow +0.015 ns in every mode (``reg_busy``
                    port budget), hold +0.038 ns at slow and +0.029 ns at fast
electrical          28 of 28; worst slew at slow 0.549 of 0.595 ns on
                    ``g_bank[9]`` ``A_ADDR[9]``, worst load 273.8 of 300 fF
clocks              24 of 24, worst clock pin slew 89.0 ps
ir                  VDD_SW 0.67%, VSS 0.71% (at most 1.2%)
power               76.60 mW at typical on the workload
drc                 0 markers, 590 rules of the kit's deck
lvs                 10 of 10; 1,585,491 instances, 47,791 nets and 275 ports
gatesim             24 of 24, with the new ``bist`` and ``modes`` stimulus
mutants             28 of 30 and 18 of 20 (27 and 17 on the earlier bench)
coverage            100% of 775 lines and 289 branches, 5 exclusions
placement, grid     pass; 47,298 cells, 926,643 um2
=================== ==============================================================

Flat timing
-----------

``make flat-timing FLAT_TOP_OUT=build/signoff_top_par`` read the top's netlist and parasitics from ``signoff run signoff/triglav_rbn.toml --only parasitics --out build/signoff_top_par`` and the partition's from its whole run. It passed in every mode: setup +0.062 ns at slow (``func_on``, ``mbist``), hold +0.029 ns at fast, and no pin over Liberty's capacitance, slew or fanout limits, as on the earlier build.

Whole run of the top
--------------------

``signoff run signoff/triglav_rbn.toml -j 6 --record`` was started once the partition's run had passed and ran whole in 59 minutes. It ended ``SIGNOFF FAIL triglav_rbn (not signed off): 28 passed; failed: drc; open: ir``, so nothing was recorded.

=================== ==============================================================
Check               triglav_rbn
=================== ==============================================================
slack               78 of 78; setup at slow +0.136 ns (``func_on``, ``func_off``,
                    ``mbist``), +3.549 ns (``scan_shift``); hold at fast
                    +0.034 ns (``func_off`` +0.125 ns)
electrical, clocks  37 of 37, 44 of 44
lvs                 10 of 10; 115,371 instances, 5,676 nets and 291 ports, with
                    ``rbn_core`` a black box that its own run passed
levels, goals       pass; 0.9814 samples a cycle against 0.63 and 0.75
mutants             28 of 30, 16 of 20 (4 more proved equivalent)
power               83.07 mW with the partition's 76.60 mW
ir                  open: VDD_SW 2.43%, VSS 1.96% under the two ``tool:`` rows;
                    VDD 0.27% (at most 0.4%)
drc                 fail: 1 marker, Slt.c.TM1 at (284.88, 889.99) um
=================== ==============================================================

Slit marker
-----------

The join had narrowed the shell's last VSS stripe on TopMetal1 to start at x = 270.02 um, but only its wire. The stripe's pin (``define_pdn_grid -pins TopMetal1``) kept its box from 269.84 um, and so did the 236 TopVia1 arrays under it (``via5_6_10000_440``, 10 um wide). In the GDS the merged shape therefore still ran from 269.84 to 299.92 um over the full height. Narrowing the pin as well would have left the vias' TopMetal1 as 0.18 um ledges 1.26 um tall, which the width rule would flag.

``flow/triglav_rbn/join.tcl`` now leaves the shell's stripe, its pin and its vias as ``pdngen`` drew them, and joins it to the partition's first stripe by 29 bridges of TopMetal1, each 20 um tall, every 60 um. Only the top's floorplan was built with it. On that database the stripe and its pin run from 269.84 to 279.84 um and the bridges from 279.84 to 290.92 um. The kit's Slt.c.TM1 sizing (down 3 and 12 um, up 15 um), applied in KLayout to these boxes and the partition's stripe, gives no marker, where the old single piece gives one, and the width and space checks at 1.64 um find nothing. The top was not routed, streamed or run with this join.

Drop at the top
---------------

Sign-off's ``ir/VDD_SW.voltage.csv`` holds one node, ``u_core`` at (2717.73, 892.45) um, at 1.17083 V. ``write_pg_spice`` of the top with the partition's power on ``u_core`` shows that node joined by 1 mOhm resistors to the middle of each of the partition's pin shapes (Metal1 and Metal5 at its edges, and every TopMetal1 stripe at y = 888.56 um), and the four sources at y = 18.56 um on the stripes that the taps land on::

    R421 ITermNode_Metal1_2717728_892449 Node_TopMetal1_324920_888560 R=1.000000e-03
    V0 Node_TopMetal1_1164920_18560 0 DC 1.200000

Each tap's current, 76.6 mW / 1.2 V / 4 = 16.0 mA, therefore runs 870 um up one 10 um stripe, 87 squares at the kit's 0.021 ohm: 29.2 mV, or 2.43%, the figure of the run. That stripe is the partition's own grid, which its own run feeds at the same taps and loads with its cells' current where they lie (0.67%). VSS reads 1.96% the same way from the north taps, with some of the current through the shell's tap and the join.

``make ir-levels`` on this build, with the power table of the whole run:

::

    shell power 6.473 mW over 115371 instances
    PASS VDD    top 0.272% (limit 0.4%) over 115370 nodes
    PASS VSS    top 0.242% (limit 0.4%) over 115371 nodes, partition 0.71% (limit 1.2%), both 0.95% (limit 1.6%)
    PASS VDD_SW top 0.000% (limit 0.4%) over 1 nodes, partition 0.67% (limit 1.2%), both 0.67% (limit 1.6%)

``make ir-levels-bad`` fails VDD at 1.358% and VSS at 1.210%.

Not run on this build: the stricter antenna deck, and any run of the top with the bridged join.

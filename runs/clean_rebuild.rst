Rebuild from an empty build folder
==================================

Both levels were built again from the committed files into an empty build folder, on a machine that held none of the earlier results: ``make place-core``, ``make views-core`` and ``make -f flow/backend.mk core`` at ``NUM_CORES=8``, then ``make place-top`` and ``make -f flow/backend.mk top``. The RTL is that of ``72a23d9``. Against the build of ``runs/electrical_pass.rst`` the flow changed in three places, none of them inside the partition's layout:

- The placed and the final views are written by one script, ``flow/scripts/write_views.tcl``, with ``VIEW_STAGE`` naming the database. Each corner still has a session of its own.
- The shell's last VSS stripe on TopMetal1 gives up 0.18 um of its west edge (``flow/triglav_rbn/join.tcl``), so that the shape it forms with the partition's first stripe is 29.90 um wide, under the 30 um above which the kit asks for slits (Slt.c.TM1). The last whole run of the top had one marker there, on a shape 30.08 um wide.
- The clock pin buffer stage asks for the typical bank view it reads. The rebuild stopped there once, since only the final views had asked for that file before, and went on from the stage after the change.

The bench gained a second march over the banks that rebinning has written (``bist``) and a leave of rebinning while the input waits at the high-water mark (``modes``). They catch four mutants that had survived.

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

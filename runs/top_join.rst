Top rebuilt with the bridged VSS join
=====================================

The top was built again from its floorplan with the join of ``flow/triglav_rbn/join.tcl`` that leaves the shell's last VSS stripe on TopMetal1, its pin and its vias as ``pdngen`` drew them, and joins that stripe to the partition's first stripe by 29 bridges of TopMetal1, each 20 um tall, every 60 um (``runs/clean_rebuild.rst`` has the reason). The build folder of ``runs/clean_rebuild.rst`` was used: ``make place-top NUM_CORES=8`` and ``make -f flow/backend.mk top NUM_CORES=8``, with the partition's final views, its GDS and its whole run unchanged. The RTL is that of ``72a23d9``, the flow that of ``2c611a2``. Placement to GDS took 24 minutes.

Flow
----

============== ====================================================================
Stage          triglav_rbn
============== ====================================================================
Floorplan      stripe and pin from 269.84 to 279.84 um, bridges to 290.92 um
ECO            one round: 4 hold buffers, setup -0.062 ns before repair
Check          setup +0.13 ns (``s_axis_tvalid`` into the input skid buffer),
               hold +0.03 ns (output skid buffer); no net buffered in the round
============== ====================================================================

TopMetal1 of the GDS (layer 126/0), merged and put through the kit's Slt.c.TM1 sizing (down 3 um, down 12 um, up 15 um) in KLayout's Python module: 361 shapes, no marker. Near the join, the merged shape spans 269.84 to 299.92 um only where a bridge crosses.

Whole run of the top
--------------------

``signoff run signoff/triglav_rbn.toml -j 6 --record`` on this build, after the slit row had been taken off ``signoff/pending``, ran whole in 54 minutes and ended ``SIGNOFF OPEN triglav_rbn (not signed off): 29 passed; open: ir; not applicable: frozen, rebuilt, faults, record``. It wrote its figures to ``runs/signoff.csv``: against the run of ``runs/electrical_pass.rst`` hold moved from +0.0345 to +0.0340 ns, power from 83.0691 to 83.0689 mW and wire length from 477,476 to 477,473 um.

=================== ==============================================================
Check               triglav_rbn
=================== ==============================================================
drc                 pass; 862 KLayout rules, no marker; GDS and database agree
lvs                 10 of 10; 115,371 instances, 5,676 nets and 291 ports, with
                    ``rbn_core`` a black box that its own run passed
slack               78 of 78; setup at slow +0.136 ns (``s_axis_tvalid`` into the
                    input skid buffer); hold at fast +0.034 ns
electrical, clocks  37 of 37, 44 of 44; port skew at most 32 ps
levels, goals       pass; 0.9814 samples a cycle
mutants             28 of 30, 16 of 20 (4 more proved equivalent)
power               83.07 mW with the partition
ir                  open: VDD_SW 2.43% at ``u_core`` (2717.73, 892.45) and VSS
                    1.64% at ``u_core`` (2715.25, 887.94) under the two
                    ``tool:`` rows; VDD 0.27% (at most 0.4%)
=================== ==============================================================

VSS fell from 1.96% to 1.64% at the top with the bridges: sign-off's node for the partition now reaches the shell's VSS tap over 29 bridges in place of one shared edge. VDD_SW is the same 29.2 mV, 87 squares of one partition stripe at 16.0 mA, since nothing changed on that net. Sign-off 1.6d was used, and the partition is still drawn at one node, so the ``tool:`` rows stand.

Own checks
----------

On the final databases of both levels, with the top's figures from this whole run:

=================== ====================================================================================
Check               Result
=================== ====================================================================================
``check-layout``    PASS utilization 52.13%, pins 0 of 561 off their edge, clamps 128 of 128 (66 buffers,
                    131 diodes)
``scan-flush``      PASS 8,286 flops, 1,041 shifts; the shell holds ``pwr_sw_req`` and both core resets
``power-sim``       PASS, the bypass and the first view (1,536 beats) equal the reference model, 266 s
                    in Icarus
``flat-timing``     PASS in every mode: setup +0.062 ns at slow (``func_on``, ``mbist``), hold +0.029 ns
                    at fast, no pin over Liberty's capacitance, slew or fanout limits
``ir-levels``       PASS top VDD 0.272%, VSS 0.222%, VDD_SW 0 (at most 0.4%); with the partition's run
                    VSS 0.93% and VDD_SW 0.67% (at most 1.6%)
``ir-levels-bad``   fails VDD at 1.358% and VSS at 1.110%, as it must
``antenna-strict``  PASS, 4 gates over the metal limit of 200, worst 202.1, none over 220, no marker of
                    another rule; 61 minutes in KLayout on one thread. ``antenna-strict-bad`` fails all
                    four gates at 250.4 to 252.7, as it must
=================== ====================================================================================

The stricter antenna deck's four gates all lie inside ``rbn_core`` (its coordinates): two gates of the flop ``u_packer/m_axis_tlast`` at (103.61, 246.66) and (104.49, 248.26) um, at 202.1 from Metal2 up, and two of the flop ``g_bank[8].u_slice/u_bank/addr_q[10]`` at (5697.84, 1074.74) and (5698.09, 1076.34) um, at 200.3 from Metal3 up; the instances were found from those points on the partition's final database. The same two nets read 202.1 and 200.3 on the earlier builds. The first ``make antenna-strict`` on this build lost its report, since KLayout took the relative report path from the GDS's folder and ended with status 0; the reader failed on the missing file. The script now gives KLayout absolute paths and fails on an ``ERROR`` line in its log, and the figures above come from the run after that change, read again by the reader once it named each marker's cell.

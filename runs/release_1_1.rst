Release 1.1
===========

Release 1.1 is commit ``80392e2``, built from a clean clone of it into an empty build folder on a machine of 15 cores and 47 GB, with nothing else running. It is release 1.0 with the ECO that registers ``rbn_core``'s output ``reg_busy`` (Design review, R18 and E1 to E7; the ECO's builds are in ``runs/eco_reg_busy.rst``). The run was:

::

    git clone <repository> release && cd release     # build/ a link to an empty folder
    make signoff NUM_CORES=8; make handoff NUM_CORES=8

``make signoff`` rebuilds release 1.0's databases of both levels from the committed files, applies the ECO to the partition, merges the top's GDS again and writes its views with the ECO's partition, and then runs the sign-off command on the ECO's configuration of each level and every own check on the ECO's netlists. It ends with the flat crossing check's bad case on release 1.0's netlists. ``make handoff`` writes the hand-off set from the ECO's databases. Both ended with status 0. The run started at 06:37:27 and ended at 12:09:22 UTC, 5 h 32 min in all.

Every figure of both sign-off runs equals the one of the ECO's whole runs on the development build (``runs/eco_reg_busy.rst``) but for the bench's simulation time, and the record check passed 29 of 29 items at each level. The ECO stage printed the same lines, and the extraction of the ECO's partition equals the development build's but for its date line.

Stage times
-----------

Times are from the flow's log files and the run's log.

=============================================== ============= =========
Stage                                           Ended (UTC)   Took
=============================================== ============= =========
``rbn_core`` synthesis and floorplan            06:39:08      2 min
``rbn_core`` placement                          06:48:05      9 min
``rbn_core`` clock tree                         06:54:43      7 min
``rbn_core`` global route                       07:04:10      9 min
``rbn_core`` detailed route                     08:06:33      62 min
``rbn_core`` ECO rounds                         08:59:27      53 min
``rbn_core`` final report, clock pin buffer,    09:15:17      16 min
GDS
``rbn_core`` final views, three corners         09:21:33      6 min
``triglav_rbn`` synthesis to GDS (1)            09:43:56      22 min
ECO of ``rbn_core``: patched RTL, stage, GDS,   09:49:04      27 min
views (1)
ECO of ``triglav_rbn``: GDS merged, views       09:50:36      2 min
``rbn_core-eco`` sign-off (``-j 7``) (2)        11:09:41      77 min
layout checks on the ECO (2)                    10:55:15      65 min
``triglav_rbn-eco`` sign-off (``-j 6``)         11:59:20      50 min
``flat-timing`` and ``ir-levels``               12:04:07      5 min
``flat-crossings-bad``                          12:04:49      1 min
``make handoff`` (top views, 30 items)          12:09:22      5 min
=============================================== ============= =========

(1) The ECO of the partition ran beside the top's build, from 09:22. (2) The partition's sign-off started at 09:52 beside the own checks that read only the layouts (scan flush, power simulation, check-layout, flat crossings, the strict antenna deck and ``eco-top-frozen``).

rbn_core-eco
------------

``signoff run signoff/rbn_core_eco.toml -j 7``: ``SIGNOFF PASS rbn_core-eco: 31 passed; not applicable: rebuilt, levels, faults``. Every one of its 143 figures equals the one of the ECO's whole run on the development build (``runs/eco_reg_busy.rst``), but for the bench's simulation time.

=================== ==============================================================
Check               rbn_core-eco
=================== ==============================================================
slack               57 of 57; setup at slow +0.064 ns in func_on and mbist
                    (``g_bank[0].u_slice/u_bank/dout[6]`` to
                    ``g_lane[0].u_lane/tap[38]``), +0.074 ns in scan_shift; on
                    ``reg_busy`` +3.168 ns by sign-off's output item (which names
                    the worst output, ``reg_rebin``); hold +0.038 ns at slow,
                    +0.030 ns at fast; TNS 0
electrical, clocks  28 of 28, 24 of 24; worst clock pin slew 89.0 ps; port skew
                    at most 0.267 ns in func_on; fanout at most 8
frozen              7 of 7 against release 1.0's ``6_final.odb``: ports, pins,
                    pin order, outline, placement and clock tree unchanged; cells
                    added 1, removed 0, resized 0, moved 0; nets rerouted 32
equiv               6 of 6 against the resynthesized patched RTL (7,696 registers,
                    120 outputs, 3,456 macro inputs)
goals               cells added 1 (at most 1), cells moved 0 (at most 0)
drc                 590 KLayout rules, no marker (the kit's extra rules left out
                    over 10,000 cells)
lvs                 10 of 10; 1,585,475 instances, 47,792 nets, 275 ports
ir                  VDD_SW 0.670%, VSS 0.708% (at most 1.2%)
power               76.60 mW at typical on the workload
size                47,299 cells, 926,707 um2, utilization 54.6%
bench, coverage     12 runs, all passing; 100% of 780 lines and 291 branches
                    (5 exclusions)
mutants             28 of 30, 18 of 20 control
record              29 of 29 against ``runs/signoff.csv``
=================== ==============================================================

triglav_rbn-eco
---------------

``signoff run signoff/triglav_rbn_eco.toml -j 6``: ``SIGNOFF OPEN triglav_rbn-eco (not signed off): 29 passed; open: frozen, ir, goals; not applicable: rebuilt, faults``. Every one of its 163 figures equals the one of the ECO's whole run on the development build, but for the bench's simulation time.

The top is not signed off. Its open items are the five ``tool:`` rows of ``signoff/pending`` alone: the two drop items of release 1.0, whose figures did not move (sign-off 1.6d still draws the partition's current at one node, ``u_core`` at (2717.73, 892.45)), and the frozen check with the goals ``cells_added`` and ``cells_moved``, which read its figures. Sign-off stops that check with ``frozen.start is the final layout itself``, since the ECO leaves the top's database equal to release 1.0's. ``make eco-top-frozen`` stands in for it and passed.

=================== ==============================================================
Check               triglav_rbn-eco
=================== ==============================================================
slack               78 of 78; setup at slow +1.569 ns (``m_axis_tready`` to
                    ``u_stream/u_output_buffer/skid_data[53]``), +7.248 ns in
                    scan_shift; hold at fast +0.126 ns (``ahb_hwdata[7]`` to
                    ``u_ahb/timeout[7]``), +0.369 ns at slow (``u_core/reg_busy``
                    to ``u_stream/u_busy_sync/meta``); TNS 0
electrical, clocks  37 of 37, 44 of 44; worst clock pin slew 36.3 ps; port skew
                    36 ps
drc                 862 KLayout rules, no marker; ``rbn_core`` a black box that
                    its own run passed
lvs                 10 of 10; 116,859 instances, 5,304 nets, 291 ports
equiv               6 of 6 against the resynthesized patched RTL
ir                  open: VDD_SW 2.431% and VSS 1.642% at ``u_core`` under the two
                    ``tool:`` rows; VDD 0.262% (at most 0.4%)
frozen, goals       open under three ``tool:`` rows; the goals on output samples
                    (0.9814 a cycle) and die area pass
power               82.77 mW with the partition, 6.17 mW of it in the shell
size                5,308 cells, 87,352 um2; die 13,354,890 um2
levels              pass, ``rbn_core-eco`` says PASS
bench, coverage     12 runs, all passing; 100% of 1,019 lines and 412 branches
mutants             28 of 30, 16 of 20 control
record              29 of 29 against ``runs/signoff.csv``
=================== ==============================================================

Own checks
----------

``make signoff`` ran each own check on the ECO's final netlists and databases. They read the release build alone.

=================== ====================================================================================
Check               Result on the release build
=================== ====================================================================================
``scan-flush``      PASS core 7,696 flops in 8 chains (chain 1 963); top 8,287 flops in 10 chains,
                    1,041 shifts; the shell holds ``pwr_sw_req`` and both core resets
``power-sim``       PASS with VDD_SW never on and switched off (768 beats each, equal); power up
                    (STATUS b4); first view 1,536 beats equal the reference model; power down
``check-layout``    PASS utilization 52.08%, pins 0 of 561 off their edge, clamps 128 of 128
``flat-crossings``  PASS 0 failed, 5 passed, 2 apart (the core's reset synchronizers), 69 within
                    one level; both busy synchronizers end at ``reg_busy$_DFF_PN0_``
``antenna-strict``  PASS four gates over 200 inside the partition, 202.1 and 200.3, none over 220,
                    no other marker
``eco-top-frozen``  PASS the top's ECO database equals release 1.0's (sha256 ``0e843907...``)
``flat-timing``     PASS in every mode: setup +0.064 ns at slow, hold +0.030 ns at fast; no pin over
                    Liberty's limits; clock figures equal to the development build's
``ir-levels``       PASS top VDD 0.262%, VSS 0.217%, VDD_SW 0 (at most 0.4%); with the partition
                    VSS 0.92% and VDD_SW 0.67% (at most 1.6%)
``reg-busy-paths``  not run on the release build; its figures are from the development build
=================== ====================================================================================

Flat timing's clock figures at slow: ``core_clk`` shell mean 4.849 ns and partition mean 4.786 ns, all 7,839 sinks 3.991 to 5.630 ns; ``tck`` shell 3.227 and partition 3.237 ns.

Before and after
----------------

Release 1.0's figures are those of ``runs/release_1_0.rst``. "Run" names the check of this run that gave the release 1.1 figure.

=============================================== ====================== ====================== ===============================
Figure                                          Release 1.0            Release 1.1            Run
=============================================== ====================== ====================== ===============================
``rbn_core`` setup at slow on ``reg_busy``      +0.015 ns              +4.391 ns              ``make reg-busy-paths``
``rbn_core`` worst setup at slow                +0.015 ns              +0.064 ns (lane tap)   ``rbn_core-eco`` slack
``rbn_core`` register to register, slow         +0.062 ns              +0.064 ns              ``rbn_core-eco`` slack
``rbn_core`` worst hold at slow / fast          +0.038 / +0.029 ns     +0.038 / +0.030 ns     ``rbn_core-eco`` slack
Scan links into and out of the new register     none                   +0.210 / +0.215 ns     ``make reg-busy-paths``
Removal at the new register, fast               none                   +0.695 ns              ``make reg-busy-paths``
``rbn_core`` electrical, clocks                 28 of 28, 24 of 24     28 of 28, 24 of 24     ``rbn_core-eco``
``rbn_core`` DRC                                no marker (590 rules)  no marker (590 rules)  ``rbn_core-eco`` drc
``rbn_core`` LVS                                10 of 10, 1,585,491    10 of 10, 1,585,475    ``rbn_core-eco`` lvs
                                                instances              instances (1)
``rbn_core`` cells, cell area                   47,298, 926,643 um2    47,299, 926,707 um2    ``rbn_core-eco`` size
Cells added / moved / nets rerouted             n/a                    1 / 0 / 32             ``rbn_core-eco`` frozen
Equivalence                                     n/a                    6 of 6, patched RTL    ``rbn_core-eco`` equiv
``rbn_core`` coverage                           775 lines, 289         780 lines, 291         ``rbn_core-eco`` coverage
                                                branches, 100%         branches, 100%
``rbn_core`` mutants                            28 of 30, 18 of 20     28 of 30, 18 of 20     ``rbn_core-eco`` mutants
``rbn_core`` drop VDD_SW / VSS                  0.67% / 0.71%          0.67% / 0.71%          ``rbn_core-eco`` ir
``rbn_core`` power                              76.60 mW               76.60 mW               ``rbn_core-eco`` power
``triglav_rbn`` setup at slow                   +1.569 ns              +1.569 ns              ``triglav_rbn-eco`` slack
``triglav_rbn`` hold at fast                    +0.126 ns              +0.126 ns              ``triglav_rbn-eco`` slack
``triglav_rbn`` hold at slow                    +0.400 ns              +0.369 ns (2)          ``triglav_rbn-eco`` slack
Hold into ``u_stream/u_busy_sync``, fast        not read               +0.131 ns              ``make reg-busy-paths``
``triglav_rbn`` DRC, LVS                        no marker, 10 of 10    no marker, 10 of 10    ``triglav_rbn-eco`` drc, lvs
``triglav_rbn`` drop VDD_SW / VSS / VDD         2.43% / 1.64% / 0.26%  2.43% / 1.64% / 0.26%  ``triglav_rbn-eco`` ir
``triglav_rbn`` power with the partition        82.76 mW               82.77 mW (3)           ``triglav_rbn-eco`` power
``triglav_rbn`` coverage                        1,014 lines, 410       1,019 lines, 412       ``triglav_rbn-eco`` coverage
                                                branches, 100%         branches, 100%
``triglav_rbn`` mutants                         28 of 30, 16 of 20     28 of 30, 16 of 20     ``triglav_rbn-eco`` mutants
Flat timing, setup at slow / hold at fast       +0.062 / +0.029 ns     +0.064 / +0.030 ns     ``make flat-timing``
``core_clk`` partition mean, slow               4.793 ns               4.786 ns (4)           ``make flat-timing``
Flat crossings                                  fails on ``reg_busy``  5 passed               ``make flat-crossings``
Scan flush, partition / top flops               7,695 / 8,286          7,696 / 8,287          ``make scan-flush``
Utilization, pins, clamps                       52.08%, 0 of 561,      52.08%, 0 of 561,      ``make check-layout``
                                                128 of 128             128 of 128
Strict antenna deck, worst gate                 202.1                  202.1                  ``make antenna-strict``
Top's own metal, VDD / VSS / VDD_SW             0.262% / 0.217% / 0    0.262% / 0.217% / 0    ``make ir-levels``
=============================================== ====================== ====================== ===============================

(1) The stage took out 18 fill cells where the register went and put back one, so 16 fewer instances with the new flop.

(2) The new short path from the register to the shell's ``u_stream/u_busy_sync`` at slow. It is the top's worst hold at slow now, and at fast (+0.131 ns) it stays behind ``ahb_hwdata[7]`` (+0.126 ns). In release 1.0 the path came through the OR and three buffers.

(3) The new register's own power, 0.004 mW (82.7629 against 82.7668 mW in ``runs/signoff.csv``).

(4) The stage's detailed routing gave the partition's clock root net ``net22723`` a shorter route (855 to 814 ohm), so the whole tree below it is 7 ps earlier (``runs/eco_reg_busy.rst``). The shell's mean did not move, and flat timing's setup and hold include the larger gap.

Hand-off set
------------

``make handoff`` wrote 30 items into ``build/handoff``, none missing, empty or failed (241 s). ``runs/release_1_1_manifest.tsv`` is its manifest.

Bad cases
---------

``make flat-crossings-bad`` ran in the release run and failed on release 1.0's netlists as it must, on the two busy synchronizers alone (``FAIL flat crossings: 2 failed, 3 passed, 2 apart, 69 within one level``). The other bad cases were not run on the release build. They failed as they must on the development build (``runs/eco_reg_busy.rst``).

What failed or went unchecked
-----------------------------

- The top is not signed off. Its drop on VDD_SW and VSS stays open under the two ``tool:`` rows of release 1.0, with ``make ir-levels`` standing in. Its frozen check and the goals ``cells_added`` and ``cells_moved`` stay open under three ``tool:`` rows, since sign-off will not compare a database with its equal copy, with ``make eco-top-frozen`` standing in. Each of the five was tried again in this run and failed as before.
- ``signoff run --release`` at the top: not run, since its open items would fail it. At the partition, this run did not apply the release bars. ``signoff run signoff/rbn_core_eco.toml --release`` ran on the development build, whose figures this run repeated (``SIGNOFF PASS``, 31 passed, ``runs/eco_reg_busy.rst``), and not again on the release build.
- The kit's extra DRC rules on the partition (left out over 10,000 cells, as at every run) and density at both levels.
- The partition's setup on ``reg_busy`` has no goal in the configuration, since sign-off gives no slack per port. ``make reg-busy-paths`` reads it.
- The ECO stage's detailed routing is not held to the six nets that it destroys, and it changed 26 more, the clock root net among them (``runs/eco_reg_busy.rst``). Sign-off judged the result, and flat timing includes it.
- The typical corner's clock figures: flat timing runs slow and fast.

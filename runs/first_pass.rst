First full pass to GDS
======================

Both levels were taken from the trial netlist to GDS with ``make place-core``, ``make -f flow/backend.mk core``, ``make place-top`` and ``make -f flow/backend.mk top``, at 8 threads, in the trial outline (top die 7,141.44 x 1,782.58 um). The partition was routed first, its views were written one corner per session, and the top was floorplanned on those views. The sign-off command was then run whole at each level (``signoff run signoff/rbn_core.toml -j 6`` and the same for ``triglav_rbn``). The RTL is the one of commit ``3b73c59``.

Flow
----

===================== ======================================= ======================================
Stage                 rbn_core                                triglav_rbn
===================== ======================================= ======================================
Placement             core_clk +0.218 ns, tck +8.479 ns,      core_clk +2.573 ns, hclk +3.352 ns,
                      overflow 0, 56.2% of its core           tck +10.265 ns (partition's final views)
Scan                  7,695 flops in 8 chains, 4 lockups      591 flops in 2 chains, 3 lockups
Clock tree            5 min 8 s, 2,290 cells added by repair  14 s, 76 delay buffers balancing the
                      after the tree                          partition's latency, 148 hold buffers
Global route          8 min 23 s, overflow 0, 250 hold        42 s, 4 hold buffers, 272 diodes at
                      buffers, antennas 407 to 0              the partition's pins, antennas 34 to 0
Detailed route        56 min 15 s, 14,127 to 0 violations in  5 min 22 s, 1,649 to 0 violations
                      four passes, then two antenna rounds
ECO round             setup -0.844 to +0.027 ns, hold -0.222  setup +2.030 ns, hold +0.027 to
                      to -0.053 ns, 1,048 nets routed again   +0.057 ns, 2 nets routed again
===================== ======================================= ======================================

ECO figures are the flow's own extraction (OpenRCX with the platform's rules) with both corners loaded, before and after the round.

Scan
~~~~

Each synchronizer's first stage is now stitched just ahead of its own second stage, so it feeds one flop only, on its data and its scan data pins. The sign-off crossing check then passes at both levels on the placed and on the final netlists (16 of 16 items at the top, 10 of 10 in the partition), where the shell's chains had failed it before (``crossings_placed.rst``).

Clock trees
~~~~~~~~~~~

The bank registers of ``rbn_core`` are clocked 0.75 to 1.07 ns after their bank's ``A_CLK`` at the slow corner, by placement parasitics (target 0.8 ns, review finding R8). Banks 8 to 11 spread furthest (0.82 to 1.07 ns). The repair after the tree still needed about 2,200 hold buffers, so the late branch saved fewer than the review expected. The partition's written views give its clock pin a tree of 3.19 to 4.67 ns at slow and 1.59 to 2.20 ns at fast.

A first top-level tree on the partition's placed views put 988 delay buffers on ``core_clk``. Those views give the clock pin the whole untreed clock net (19.3 pF), so the top can only be built on the routed views, as it now is.

Top grid
~~~~~~~~

The first routed top had a VDD to VSS short on Metal5 at (94.84, 1750.14) um, found by sign-off's routing and LVS checks. The VDD band's Metal5 stripe runs across the shell, and the shell's rows reached into it, so the via stacks from the VSS rails up to TopMetal1 crossed the stripe. The shell now has no rows from one row below the band up (9 rows removed), and the top was built again from its floorplan. The figures in the table are from that second build.

ECO round
~~~~~~~~~

The flow's repairs run on estimated parasitics. After routing, a scripted round (``flow/backend/eco.tcl``) reads the flow's extraction of the routed database, repairs setup and then hold with 0.03 ns of margin, locks every cell that repair left alone while the new ones are legalized, removes the wires of the nets that touch a new or changed cell and routes them again. Three traps were met on the way:

- The first rounds extracted in the same session that wrote the database. Extraction drops the router's patches, and the router then read the database back with 438,255 violations and skewed segments at the banks' pins (DRT-1010). Extraction now runs in a session of its own that writes only a SPEF.
- The constraints must be read after the parasitics, because the port budgets count from the mean clock arrival. Read before, they showed a hold miss of 0.875 ns at ``scan_out`` that was not there.
- The rerouted nets broke the antenna rule again (16 nets in the partition). The round now repairs antennas and routes again until the checker finds none. This was added after the partition's round had run, so the partition's final database still has those 16 nets and its round has not been run again.

Sign-off
--------

Both runs read the final databases above (``signoff run signoff/NAME.toml -j 6``). The partition's run took over 80 minutes to reach its decks, and neither level's DRC and LVS had finished when this record was written. Hold is the worst at each corner, setup at slow.

=============== ============ ============ ============ ============ ==========================================
Level, mode     Setup WNS    Setup TNS    Hold slow    Hold fast    Other
=============== ============ ============ ============ ============ ==========================================
rbn_core                                                            power 77.7 mW (typical, workload); drop
func_on         -0.725       -4.302       -0.001       -0.029       0.56% on VDD_SW and on VSS (limit 1.2%)
scan_shift      -0.398       -0.560       -0.001       -0.029
mbist           -0.725       -4.302       -0.001       -0.029
triglav_rbn                                                         power 6.6 mW; drop 0.29% on VDD and
func_on         +1.859       0            +0.333       +0.045       0.28% on VSS (limit 0.4%); VDD_SW has no
func_off        +1.859       0            +0.333       +0.045       metal at the top
scan_shift      +4.756       0            +0.111       +0.040
mbist           +1.859       0            +0.333       +0.045
=============== ============ ============ ============ ============ ==========================================

::

    rbn_core:  FAIL  slack        48 of 57 items passed
               fail setup/func_on/slow_1p08V_125C: -0.7245 ns (at least 0), g_bank[0].u_slice/u_bank/dout[8]$_DFF_PN0_/Q
                    to g_lane[0].u_lane/tap[8]$_DFF_PN0_/D; 13 of 17288 endpoints miss, by 4.302 ns in all
               FAIL  antenna      0 of 1 items passed
               FAIL  gatesim      22 of 24 items passed
    triglav_rbn: FAIL grid        8 of 9 items passed
               fail fed/VDD_SW: has no block pin (define_pdn_grid -pins) and no power.sources

Passed at both levels: lock, design, size, structure, equivalence, bench, crossings, coverage, mutants, placement, macros, grid (partition), parasitics, power, corners, clocks, constraints and exceptions as far as run. The partition's setup miss is its bank read path into the lane, which the ECO round judged met (+0.027 ns) on the flow's own extraction; sign-off's slow corner takes the maximum RC. Every miss stands in ``signoff/pending``.

Own checks on the final databases: scan flush PASS at both levels (8,286 flops at the top, ``pwr_sw_req`` and the core resets held through 1,048 shifts), the four-state power simulation PASS with the synthesized top and the final partition, layout checks PASS for pins and clamps and FAIL for utilization (54.63% in the trial outline), flat timing MISS (``flat_timing.rst``).

What was left out
-----------------

- DRC and LVS at both levels, which had not finished. The partition's deck is now run without the kit's extra rules, as a release does at over 10,000 cells.
- The top's VDD_SW pins, which the top does not have yet.

- The ECO round's margin of 0.03 ns did not cover sign-off's extraction, which takes the slow corner with maximum RC.
- ``flow/backend/eco.tcl`` was changed (antenna repair) after the partition's round, so ``make signoff`` will run that round again and give a database that differs from the one measured here.

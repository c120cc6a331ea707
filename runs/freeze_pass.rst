Pass in the freeze outline
==========================

Both levels were built again from the frozen RTL in the outline that the first pass's routed cell area gives (``first_pass.rst``): 1,011,617 um2 of cells without fill and 5,899,603 um2 of SRAMs over 52% of the top's core area, 471 partition rows. The die is 7,336.32 x 1,820.38 um (13.355 mm2, 4.03 to 1), and ``rbn_core`` is 7,046.40 x 1,780.38 um. The run was ``make signoff-build NUM_CORES=8`` from a clean build folder, then ``signoff run signoff/NAME.toml`` at each level and the own checks.

The flow differs from the first pass in three places:

- The ECO round reads the flow's extraction scaled as sign-off scales it, repairs setup by sizing alone, locks the placement while hold is repaired, and runs twice (below).
- The top has VDD_SW and VSS pins on pieces of its own TopMetal1 over the partition's stripes at the plan's tap landings (``flow/triglav_rbn/join.tcl``), and lists those taps as power sources.
- The top's flow repairs hold on the stream inputs against a minimum input delay of -0.35 ns, and keeps its repairs 15% clear of the capacitance and slew limits.

Flow
----

===================== ======================================= ======================================
Stage                 rbn_core                                triglav_rbn
===================== ======================================= ======================================
Placement             core_clk +0.249 ns, tck +7.022 ns,      core_clk +2.670 ns, hclk +3.329 ns,
                      overflow 0, 53.5% of its core           tck +10.283 ns (partition's final views)
Clock tree            4 min 40 s, 2,605 hold buffers after    13 s, 90 delay buffers balancing the
                      the tree                                partition's latency, 146 hold buffers
Global route          10 min 29 s, overflow 0, 261 hold       43 s, 3 hold buffers
                      buffers, 281 diodes
Detailed route        59 min 19 s, 14,090 to 0 violations,    6 min 35 s, 1,560 to 0 violations
                      then antenna rounds to 0
ECO, first round      setup -1.549 to -0.280 ns, hold -0.291  setup +0.456 to +0.447 ns, hold
                      to +0.030 ns; 53 cells upsized, 11 hold -0.083 to +0.024 ns, 28 nets
                      buffers, 477 nets routed again
ECO, second round     setup -0.280 to +0.050 ns, hold         setup +0.447 ns, hold +0.023 ns,
                      +0.030 ns; 5 cells upsized, 18 nets     2 nets
===================== ======================================= ======================================

ECO figures are the flow's extraction with sign-off's scaling, both corners loaded, before and after each round. The top was built twice. The first build had a -0.35 ns margin on the stream inputs alone, and flat timing of it still missed hold (below). The figures are those of the second build, with -0.5 ns on the stream, 1687 and scan inputs, which is the one signed off.

ECO round on sign-off's capacitance
-----------------------------------

The first pass left the partition at -0.725 ns setup at slow, where the flow's own extraction had shown +0.027 ns. The two extractions use the same rules and via resistances. Sign-off then scales the capacitance by 1.12 at the slow corner and by 0.88 at the fast one (``*C_UNIT 1.12 PF`` in its slow SPEF), and the bank read path to the lane, with several weak gates on long nets, is the one that loses most by it. ``eco_extract.tcl`` now writes a slow and a fast copy of the flow's SPEF with the same units, and the ECO round, its check and the partition's views read them. On the first pass's routed database the partition then read -1.355 ns setup and -0.176 ns hold before repair.

Three tool problems were met on the way:

- ``repair_timing -setup`` stopped on ``u_regs/_01706_`` with RSZ-0074 ("found route to 1 pins, expected 3"), a net whose driver and one load lie in one global cell. It did so after a fresh global route too. Without an incremental global route the resizer crashed in the global router's callback (signal 11 in ``GlobalRouter::addDirtyNet``).
- Setup is now repaired by sizing alone (``-skip_buffering``), with repaired nets estimated from placement and the SPEF read over the estimate. In a trial session on the first pass's database this took setup from -1.355 to +0.041 ns with 24 cells upsized.
- Hold repair legalizes the whole block after inserting its buffers. On the first pass's database that moved enough cells to send 1,178 nets to the router, and the reroute and antenna repair moved setup back to -0.189 ns. Every placed cell is now locked while hold is repaired, and the round runs twice, the second time from the first one's result.

In the freeze build the first round took the partition from -1.549 to -0.280 ns and the second to +0.050 ns, and sign-off's own extraction of the final database then read +0.050 ns at slow and +0.030 ns hold at fast. The flow's check and sign-off now agree to the picosecond.

Top tap landings
----------------

The top had no VDD_SW metal, so sign-off could neither feed nor judge VDD_SW at that level. ``join.tcl`` now draws a 10 x 20 um piece of TopMetal1 over the partition's stripe at each of the four VDD_SW and four VSS landings, checks that it lies on a stripe of the same net in the partition's LEF, and makes it a pin. The top's power sources list those landings with the shell's taps. On the first pass's partition, ``signoff run --only grid,ir,routing`` at the top then passed ``fed/VDD_SW`` and ``drop/VDD_SW`` and routing (6 of 6). The top's drop on VDD_SW is 0 mV, since its VDD_SW metal is only the landings. The partition's grid is judged in its own run, and the two drops add.

Sign-off
--------

The whole run of ``rbn_core`` (``signoff run signoff/rbn_core.toml -j 8 --record``) was stopped by the kernel's out-of-memory killer after 47 minutes, while the top's decks ran beside it with four processes of 8 to 16 GB. By then it had passed lock, design, size, structure, bench, equivalence, coverage, antenna, gate-level simulation, placement, grid, mutants, macros, crossings, the RTL comparison and power, and its DRC processes went on to write their reports. Timing, routing, LVS and drop were then run again with ``--only`` into folders of their own (``build/signoff_final/``), and the top was run with ``--only logic,layout,timing,decks`` and ``--only function``. Neither level has a whole run on this build, so ``levels``, ``goals`` and ``record`` were not judged, and ``runs/signoff.csv`` was not written.

Setup is the worst at slow, hold at fast and slow, from the runs with ``--only timing`` (``rbn_core``) and ``--only logic,layout,timing,decks`` (``triglav_rbn``). The typical corner is met too.

=============== ============ ============ ============ ============
Level, mode     Setup WNS    Setup TNS    Hold slow    Hold fast
=============== ============ ============ ============ ============
rbn_core
func_on         +0.050       0            +0.067       +0.030
scan_shift      +0.050       0            +0.067       +0.030
mbist           +0.050       0            +0.067       +0.030
triglav_rbn
func_on         +0.496       0            +0.377       +0.023
func_off        +0.496       0            +0.377       +0.107
scan_shift      +3.975       0            +0.347       +0.023
mbist           +0.496       0            +0.377       +0.023
=============== ============ ============ ============ ============

=============================== ============================================ ============================================
Check                           rbn_core                                     triglav_rbn
=============================== ============================================ ============================================
lock, design, size, structure,  pass                                         pass
equiv, rtl, crossings
bench, coverage, gatesim        pass (16, 8 and 24 items)                    pass (17, 8 and 24 items)
mutants                         27 of 30, 17 of 20                           27 of 30, 15 of 20
placement, macros, grid,        pass                                         pass (grid 9 of 9 with the tap landings)
antenna
routing                         5 of 6: one VDD_SW to VSS short              6 of 6
timing groups                   pass (slack 57 of 57)                        pass (slack 78 of 78, electrical 37 of 37)
power                           76.7 mW, typical, workload (sum of           6.5 mW in the shell
                                ``power/instances.tsv``)
drop                            VDD_SW 0.54%, VSS 0.59% (limit 1.2%)         VDD 0.28%, VSS 0.25%, VDD_SW 0 (limit 0.4%)
drc                             20,731 markers (grid, below)                 not finished
lvs                             9 of 10: the grid's VDD_SW to VSS short      not finished
=============================== ============================================ ============================================

Grid faults in the partition
----------------------------

The partition's GDS breaks three rules of the kit's deck: TopVia1 space (TV1.b, 13,780 markers), TopVia1 width (TV1.a, 6,171) and Metal5 space (M5.b, 780), 20,731 markers in all, with none in the front end or the wells. Sign-off's routing check also finds one short of VDD_SW to VSS on Metal5 at (5.000, 26.460) um. All of them come from the same place in ``flow/rbn_core/pdn.tcl``:

- Each Metal1 rail reaches TopMetal1 through a via stack of its own grid (``core_grid``), two cuts wide, under every TopMetal1 stripe of its net.
- The horizontal Metal5 stripes (4 um at a 30 um pitch) form a second grid (``lateral_grid``) with TopVia1 arrays of their own, 4 by 11 cuts, under the same TopMetal1 stripes.
- A Metal5 stripe is wider than a row (3.78 um), so it always covers a rail. Where the rail is of the same net, the stack's 1 by 2 TopVia1 array lands inside the stripe's 4 by 11 array on a different cut grid, and the stack's Metal5 landing ends 0.07 um past the stripe's edge. At (5.0, 26.46) um the rail is VSS under the VDD_SW stripe, and the stack's Metal5 landing shorts the two.

From the database (``6_final.odb``) at the VDD_SW stripe of x = 3,515 um:

::

    VDD_SW block:via5_6_10000_4000_4_11_840_840 3510000 654280 3520000 658280
    VDD_SW block:via5_6_10000_440_1_2_840_840   3510000 657090 3520000 658350

The grid must keep the rail stacks and the Metal5 stripes apart, either with Metal5 stripes narrower than a row placed between two rails, or with no rail stack under a Metal5 stripe, and the partition must then be built again from its floorplan. The first pass had the same grid, but its decks never finished, so the fault was not seen there.

A first probe of the fix ran ``pdngen`` on this build's floorplan (``2_3_floorplan_tapcell.odb``) with the Metal5 stripes 2.0 um wide at a pitch of 30.24 um (eight rows), centred between two rails, and counted TopVia1 arrays whose outlines overlap: 5,090 with the present grid and none with the probe. The gap from a stack's Metal5 landing to the stripe is then 0.26 um (Metal5 space 0.21 um). The probe was not streamed or run through the deck, and the narrower stripes will raise the partition's drop (0.54% on VDD_SW now, limit 1.2%).

Flat timing
-----------

``make flat-timing FLAT_TOP_OUT=build/signoff_final/triglav_rbn`` on both final netlists with sign-off's SPEFs met every mode at slow and fast: setup +0.050 ns (the partition's own read path, as in its run) and hold +0.030 ns at fast. The first top build, with its -0.35 ns margin on the stream inputs alone, had missed hold flat by 0.379 ns at slow on ``ijtag_se`` into ``u_sib/u_sib/open`` and by 0.11 ns at fast in scan shift on ``scan_in`` into the partition's first scan flops, and by 0.02 ns on the stream inputs. Flat, ``tck`` counts from a reference 0.25 ns ahead of the shell's registers (326 of 335 ``tck`` registers lie in the partition) and ``core_clk`` from one 0.43 ns ahead at fast. The second build's margin of -0.5 ns on all three port groups covers both.

Own checks
----------

On the final databases of this build:

- ``make check-layout``: utilization PASS, 52.13% (top cells 94,190.9 um2 in 5,656 cells, ``rbn_core`` cells 925,997.2 um2 in 47,224, SRAMs 5,899,603.4 um2, over 13,274,596.7 um2); pin sides PASS, 0 of 561 off their edge; clamps PASS, 128 outputs to 128 gates through 24 buffers and 132 diodes.
- ``make scan-flush``: PASS, 7,695 flops in the partition's 8 chains and 8,286 at the top, ``pwr_sw_req`` and both core resets held through 1,041 shifts.
- ``make power-sim`` with both final netlists: PASS, 128 clamp gates found in the flat top, the bypass equal with VDD_SW off (768 beats), and the first view after power-up equal to the model (1,536 beats).
- ``make flat-timing``: PASS, above.

Scan flush and the power simulation were run on the first top build, and on the second one after it.

What was left out
-----------------

- A whole sign-off run at either level, and so ``levels``, ``goals`` and ``record``.
- The top's DRC. Its extra-rule decks were stopped by the out-of-memory killer (one reached 25 GB) and then by hand, so that the partition's runs could finish.
- A fix of the grid. It needs the partition built again from its floorplan, about three hours on this machine.

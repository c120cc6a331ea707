Slew and capacitance repair after routing
=========================================

The partition's whole run on the grid build (``grid_pass.rst``) failed electrical alone: 13 pins over Liberty's slew limit and 2 over its capacitance limit at slow, on nets that the flow's last repair, at global route, had estimated shorter than the extraction found them. The ECO rounds on the routed database now repair both, and the partition and the top were built again from the ECO stage (commit ``b13367b``, RTL of ``72a23d9``) with ``make -f flow/backend.mk core NUM_CORES=8``, then ``make place-top`` and ``make -f flow/backend.mk top``.

Repair
------

``flow/backend/eco_procs.tcl`` holds what the ECO stages share: the snapshot of every instance, the legalization of new and resized cells alone, and the reroute of their nets with the antenna rounds (before, ``eco.tcl`` and ``clock_sinks.tcl`` each had a copy). Its slew and capacitance repair reads the slow corner's extraction with sign-off's scaling and 10% more wire capacitance (a ``*C_UNIT`` of 1.232 in place of 1.12, written by ``eco_extract.tcl``), takes the pins that ``report_check_types`` finds over their limits, and gives each net's driver the next stronger cell of the same function. Where the kit has none (``a22oi``, ``nand3``, ``dlygate4sd3``), a ``sg13g2_buf_4`` beside the driver takes over the net. It runs before the setup and hold repair of each round.

Tried first on the grid build's final database with sign-off's slow SPEF, the repair found 16 drivers at the margin (the 15 misses come from 6 of them), sized 13 up, buffered 3, and left no pin over either limit with the margin. A buffered net's parasitics still name its old driver until the next extraction, so such a net is judged again in the second round, not in the first.

Flow
----

============== ==========================================================================
Stage          rbn_core
============== ==========================================================================
ECO, round 1   17 drivers over with the margin: 14 sized up (4 flops to ``sdfrbpq_2``,
               6 buffers to ``buf_2``, a ``nor2``, an ``a21oi``, 2 inverters), 3
               buffered; setup -1.89 ns
               and hold -0.52 ns before; 36 cells upsized for setup, 147 hold buffers,
               454 nets routed again; 28 minutes
ECO, round 2   no driver over with the margin; setup -0.30 ns and hold +0.029 ns
               before; 3 cells upsized, 2 hold buffers, 13 nets routed again
Check          setup +0.015 ns (``reg_busy``, a port budget), hold +0.030 ns
Clock pins     1 register clock pin over 140 ps at typical (166.7 ps), buffered
GDS, views     8 minutes
============== ==========================================================================

The ECO figures are the flow's extraction with sign-off's scaling, both corners loaded. The top's ECO round found no driver over the margin; its check read setup +0.133 ns and hold +0.034 ns.

Whole run of the partition
--------------------------

``signoff run signoff/rbn_core.toml -j 7 --record`` on this build passed every check but electrical, which failed on the two rows of ``signoff/pending`` that had listed the slew and capacitance misses: nothing failed under them any more. With the rows removed, ``signoff run signoff/rbn_core.toml -j 10 --record`` ran whole in 89 minutes and ended ``SIGNOFF PASS rbn_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record``. The figures of both runs are the same, apart from the RTL simulation's run time.

=================== ==============================================================
Check               rbn_core
=================== ==============================================================
lock, design, size, pass
structure, equiv,
rtl, crossings
bench, coverage,    pass (16, 8 and 24 items; coverage 100% of 775 lines and
gatesim             289 branches)
mutants             27 of 30, 17 of 20
placement, grid,    pass; 47,298 cells, 926,643 um2
antenna, macros
slack, corners      pass (57 and 15 items)
electrical          28 of 28: no pin over Liberty's limits in any mode or corner;
                    at slow the worst slew is 0.549 ns on
                    ``g_bank[9].u_slice/u_bank/u_sram/A_ADDR[9]`` (limit 0.595 ns)
                    and the worst load 273.8 fF (limit 300 fF)
clocks              24 of 24, worst clock pin slew 89.0 ps at typical
power               76.60 mW, typical, workload
ir                  VDD_SW 0.67% at ``clkbuf_5_9_1_core_clk_regs``, VSS 0.71% at a
                    hold buffer of bank 7 (limit 1.2%)
routing             6 of 6: 0 shorts, 0 opens, 0 rule violations
drc                 3 of 3, 0 markers in the front end, back end and wells; the
                    kit's extra rules are left out at over 10,000 cells
lvs                 10 of 10, 1,585,491 instances, 47,791 nets, 275 ports compared
=================== ==============================================================

=========== ========================= ============ ============
Mode        Setup slow                Hold slow    Hold fast
=========== ========================= ============ ============
func_on     +0.015 (``reg_busy``),    +0.038       +0.029
            +0.062 register to
            register
scan_shift  +0.015, +0.075            +0.038       +0.029
mbist       +0.015, +0.062            +0.038       +0.029
=========== ========================= ============ ============

The setup margin fell from +0.072 ns on the grid build to +0.015 ns. The worst path is now the ``reg_busy`` output against its port budget, from ``u_regs/enable``; register to register the worst is a bank's read data into the lane's taps at +0.062 ns. Setup TNS is 0 in every mode.

Top
---

The top was built again on the partition's new views (``make place-top``, ``make -f flow/backend.mk top``, about 30 minutes). Its ECO round found no driver over the slew and capacitance margin. ``signoff run signoff/triglav_rbn.toml --only layout,timing -j 4 --out build/signoff_top_timing``, run beside the partition's whole run, passed every check it ran: placement, antenna, routing (6 of 6), grid (9 of 9), macros, power (6.47 mW in the shell), parasitics, corners, electrical (37 of 37), slack (78 of 78), drop, clocks (44 of 44), constrained, exceptions and sdc.

=========== ============ ============ ============ ============
Mode        Setup slow   Setup fast   Hold slow    Hold fast
=========== ============ ============ ============ ============
func_on     +0.136       +3.803       +0.396       +0.034
func_off    +0.136       +3.803       +0.396       +0.125
scan_shift  +3.549       +9.278       +0.396       +0.034
mbist       +0.136       +3.803       +0.396       +0.034
=========== ============ ============ ============ ============

Drop at the top read 0.27% on VDD and 0.24% on VSS (limit 0.4%) in that run, without the partition's power (below).

The top's whole run (``signoff run signoff/triglav_rbn.toml -j 5 --record``) was started once the partition's run had passed, with the machine otherwise free but for CI. Its DRC reads ``rbn_core`` as a black box that its own run passed, so its decks stayed under 1.2 GB each while watched (the freeze build's, run flat, reached 20 GB). It ran whole in 50 minutes and ended ``SIGNOFF FAIL triglav_rbn (not signed off): 28 passed; failed: ir, drc``. LVS passed (10 of 10), levels passed on the partition's run, goals passed (0.9814 samples a cycle against 0.63 and 0.75), mutants 27 of 30 and 15 of 20, and power read 83.07 mW with the partition. It failed:

::

    FAIL  ir           1 of 3 items passed, 2153 s
            fail drop/VDD_SW: 2.4308 % (at most 0.4), 29.2 mV at u_core (2717.73, 892.449)
            fail drop/VSS: 1.9573 % (at most 0.4), 23.5 mV at u_core (2715.25, 887.938)
    FAIL  drc          3 of 4 items passed, 2821 s
            fail rule/Slt.c.TM1: 1 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (284.88, 889.99) in triglav_rbn

VDD passed at 0.27%. Sign-off gives ``u_core`` the 76.6 mW of the partition's own run, and its voltage file for VDD_SW holds that one node, at the partition's centre, fed from the four taps on the south edge. The ``--only layout,timing`` runs of the top, on this build and on the grid build, ran while the partition's whole run was rewriting its report, found no report, and so counted no partition power: they read VDD_SW 0 and VSS 0.24% (0.25% on the grid build). Those drop figures leave the partition out. Where the 29 mV on VDD_SW lies, in the top's tap landings and grid over the partition or in the node's connection, is not traced yet. The DRC marker is one merged TopMetal1 shape 30.08 um wide, from x = 269.84 to 299.92 um over the die's full height, 10 um of it inside the partition's edge.

Own checks and flat timing
--------------------------

On the final databases of this build:

- ``make check-layout``: utilization PASS, 52.13% (top cells 94,105.7 um2 in 5,682, partition cells 926,643.1 um2 in 47,298, SRAMs 5,899,603.4 um2, over 13,274,596.7 um2); pin sides PASS, 0 of 561 off their edge; clamps PASS, 128 outputs to 128 gates.
- ``make scan-flush``: PASS, 8,286 flops through the top's chains in 1,041 shifts, ``pwr_sw_req`` held.
- ``make power-sim``: PASS, the bypass equal with VDD_SW off (768 beats), the first view after power-up equal to the model (1,536 beats).
- ``make flat-timing FLAT_TOP_OUT=build/signoff_top_timing``: PASS in every mode, setup +0.062 ns at slow, hold +0.029 ns at fast, and no pin over Liberty's capacitance, slew or fanout limits besides the 768 bank ``A_DOUT`` pins that sign-off lists under ``[[timing.macro_pin]]``. The fanout count now leaves out antenna diodes, as sign-off does; the 22 fanout misses of the grid build's flat run were all diodes.
- The stricter antenna deck (``grid_pass.rst``) on this build's top GDS ran 66 minutes in 5.9 GB and found the same two nets as on the grid build, at 202.1 and 200.3 against the limit of 200.

CI (``.ci/run`` on a clean clone with an empty HOME) passed 15 of 15 on commit ``87c5e79`` in about 20 minutes.

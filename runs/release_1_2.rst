Release 1.2
===========

Release 1.2 mends three faults of release 1.1 and is a new layout of both levels. Release 1.1 was release 1.0's layout with an ECO that registered ``rbn_core``'s output ``reg_busy`` (``runs/release_1_1.rst``). That register is now in ``rtl/rbn_core.sv``, the three mends are in the RTL beside it, and the flow ran again from synthesis on both levels. The ECO's patches, scripts and configurations stay in ``eco/``, ``signoff/rbn_core_eco.toml`` and ``signoff/triglav_rbn_eco.toml`` and run at commit ``b889951``.

The faults
----------

Each fault was seen on release 1.1's RTL (``rtl/`` at ``b889951`` with ``eco/reg_busy_rtl.patch``) by a test that the bench now holds, and each test passes on the mended RTL. The failure counts are from the bench built with Verilator on each RTL.

``hresetn`` dropped ``pwr_sw_req`` ahead of the clamps
    The sequencer's reset cleared ``switch_request``, and ``pwr_sw_req`` is that register, so the request fell with ``hresetn`` (0.0 ns after it in the RTL bench), while the stream clamp register takes the clamp through a ``core_clk`` synchronizer. A board that switches off on the fall of the request would take VDD_SW away with the core's stream outputs still reaching the shell, which the power simulation below shows. The request register now has a clear of its own, ``hresetn`` together with a low ``pwr_sw_ack``. With the switch acknowledged it keeps its level through the reset, and the sequencer, finding it up in ``OFF``, goes through ``CLAMP`` and ``RELEASE`` and drops it as in a normal power down. With the acknowledge low the domain is off and the request clears at once, at power-up too. The crossing of ``pwr_sw_ack`` into that clear is listed in ``signoff/triglav_rbn.toml`` with its reason.

A core reset while ``START`` was 1 started a march
    ``START`` keeps its level in the ``tck`` test data register, but its ``core_clk`` synchronizer and the engine's ``start_last`` reset to 0, so the release of ``core_rst_n`` looked like a rise. Both now reset to 1, and a rise counts only once ``START`` has been seen at 0 after the reset.

The first AHB-Lite transfer after ``hresetn`` was lost
    ``u_hclk_reset_sync`` releases the slave at the second ``hclk`` edge after ``hresetn`` rises, an edge after a master that leaves the same reset may put its first address phase on the bus, and the slave in reset answered that transfer OKAY with no effect. The slave's address phase registers now leave reset with ``hresetn`` itself, which is safe because AHB-Lite keeps the bus idle around the release, and a data phase waits with ``ahb_hreadyout`` low until the shell registers are out of reset. A core access in that cycle ends with ERROR and sets ``ERROR.BRIDGE``, since the core is off or going down after ``hresetn``.

================================================ ============== ============== ==============
Bench run and case                               Release 1.1    Mended RTL     Checks added
================================================ ============== ============== ==============
``reset_fabric``: request held through
``hresetn``, ``CLAMP`` and ``RELEASE`` seen,
no view beat after the fall; first transfer
after ``hresetn`` at four phases of ``hclk``     23 failures    PASS           fault 1 and 3
``reset_core``: core reset during and after
a march with ``START`` left at 1, then a real
rise                                             17 failures    PASS           fault 2
================================================ ============== ============== ==============

Two older checks of ``reset_fabric`` asked for the request to fall in reset with the acknowledge high, and for a write in the first cycle after ``hresetn`` to be dropped. They now ask for the opposite, as the Interface note does. With the request held through ``hresetn``, the run no longer reached ``OFF`` with a stale acknowledge, so ``make bench-bad`` passed its faulty sequencer. A step with ``hresetn`` in ``WAIT_ACK_LOW`` followed by ``PWR_ON`` at once brings that case back, and ``make bench-bad`` fails the faulty sequencer again (``pwr_sw_req rose while pwr_sw_ack was high``).

The power simulation has a new step, ``hresetn`` with the domain on, where the supply goes with the fall of ``pwr_sw_req``. Release 1.1's shell (synthesized at ``b889951``) with this tree's placed partition fails it::

    FAIL clamp outputs 00000000000xxxxxxxxxxxxxxxxxxxxx on the pins and ... with the supply off, first at u_clamps/u_stream_iso/g_bit[0].u_and (at 136429.3 ns)
    FAIL control output unknown: tready 1 tvalid x tlast x hreadyout 1 hresp 0 req 0 so 0 (at 136458.4 ns)

This tree's synthesized shell passed every step on the same partition (97 s in Icarus).

Flow
----

Two stops of the flow's ECO round came with this run, both ``EST-0104`` (inconsistent parasitics state) from OpenROAD's resizer on extracted parasitics. The first came from ``insert_buffer`` on a hold buffer (``hold23905``, ``sg13g2_dlygate4sd3_1``) whose output was over its slew limit, and the second from setup repair in the second round, after the slew round had replaced a cell. Buffering now runs on a fresh placement estimate with the extraction read over it, and so does each ``repair_timing``. On the second round's input (setup -0.254 ns) the repair then ran to +0.062 ns.

One more round closed the partition. The second round's reroute left ``g_lane[0].u_lane/tap[14]`` at -0.368 ns, through ``g_bank[3].u_slice/_479_`` (an ``a21oi_1``) driving 0.155 pF from bank 3's slice to bank 4's, on the tap chain that crosses every bank slice. A third round (stage ``eco_last``, after the clock sink step) sized one cell, and its check extraction read setup +0.062 ns and hold +0.029 ns. The flow's logs show::

    5_5_check  Extracted timing of 5_route.odb: setup -0.368 ns, hold 0.030 ns
    5_7_check  Extracted timing of 5_route.odb: setup 0.062 ns, hold 0.029 ns

How the run went
----------------

The run was made on the development build at ``NUM_CORES=8``, not from a clean clone. The partition's placement was first run once more at 4 threads by a ``make views-core NUM_CORES=4`` beside the flow, which changed the stage keys, and the flow stopped twice at the ECO round. Every stage of the result was then run again at 8 threads from the stamps, so the stamps of the build hold the keys of an 8-thread run. The partition's sign-off started beside the top's build, since it reads nothing of the top, and the rest followed in the order of ``make signoff``. Both sign-off runs wrote their figures with ``--record``.

Stage times are from the flow's log files and the run's log (UTC, 24 December).

=============================================== ============= =========
Stage                                           Ended         Took
=============================================== ============= =========
``rbn_core`` placement (8 threads)              23:05         5 min
``rbn_core`` clock tree                         23:08         2 min
``rbn_core`` global route                       23:13         5 min
``rbn_core`` detailed route                     23:40         27 min
``rbn_core`` ECO rounds 1 and 2                 00:45         35 min
``rbn_core`` clock sinks, third ECO round,      01:11         20 min
GDS, views
``triglav_rbn`` synthesis to GDS                01:20         9 min
``rbn_core`` sign-off (``-j 7``)                01:59         48 min
own layout checks                               01:59         39 min
``triglav_rbn`` sign-off (``-j 6``)             02:22         23 min
``flat-timing``, ``ir-levels``,                 02:24         2 min
``flat-crossings-bad``
``make handoff`` (top views, 30 items)          02:26         2 min
=============================================== ============= =========

The ECO rounds ran twice from the routed database before this, once to the first ``EST-0104`` stop and once to the second.

rbn_core
--------

``signoff run signoff/rbn_core.toml -j 7 --record``: ``SIGNOFF PASS rbn_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record``.

=================== ==================================== ====================================
Check               Release 1.1 (``rbn_core-eco``)       Release 1.2 (``rbn_core``)
=================== ==================================== ====================================
setup at slow       +0.064 ns                            +0.062 ns (``g_bank[0]`` ``dout[1]``
                                                         to ``g_lane[0].u_lane/tap[49]``)
hold at fast        +0.030 ns                            +0.029 ns
worst slew          0.549 of 0.595 ns                    0.544 of 0.595 ns
drc, lvs            no marker, 10 of 10                  no marker (590 rules), 10 of 10;
                                                         1,584,404 instances, 47,997 nets
ir                  VDD_SW 0.670%, VSS 0.708%            VDD_SW 0.681%, VSS 0.716%
power               76.60 mW                             76.69 mW
size                47,299 cells, 926,707 um2            47,519 cells, 931,635 um2,
                                                         utilization 54.7%
bench, coverage     12 runs; 780 lines, 291 branches     12 runs and 12 gate-level runs;
                                                         780 lines, 291 branches, all covered
mutants             28 of 30, 18 of 20 control           28 of 30, 18 of 20 control
frozen, goals       ECO against release 1.0              not applicable (a new layout)
=================== ==================================== ====================================

triglav_rbn
-----------

``signoff run signoff/triglav_rbn.toml -j 6 --record``: ``SIGNOFF OPEN triglav_rbn (not signed off): 29 passed; open: ir; not applicable: frozen, rebuilt, faults, record``.

The top is not signed off. Its open items are the two ``tool:`` rows of ``signoff/pending``, which were tried again and failed with the same figures as in every run since ``runs/clock_balance.rst``: VDD_SW 2.434% and VSS 1.644% at ``u_core`` (2717.73, 892.45), VDD 0.272%. The frozen check and its goals no longer apply, since the top is a new layout.

=================== ==================================== ====================================
Check               Release 1.1 (``triglav_rbn-eco``)    Release 1.2 (``triglav_rbn``)
=================== ==================================== ====================================
setup at slow       +1.569 ns                            +1.802 ns (``s_axis_tvalid``)
hold at fast        +0.126 ns                            +0.139 ns in func_on, +0.075 ns in
                                                         scan_shift (``u_seq/switch_request``
                                                         to ``scan_out[0]``)
drc, lvs            no marker, 10 of 10                  no marker (862 rules), 10 of 10;
                                                         117,413 instances, 5,144 nets
power               82.77 mW                             82.81 mW
size                5,308 cells, 87,352 um2              5,147 cells, 84,620 um2
coverage            1,019 lines, 412 branches            1,043 lines, 434 branches, all covered
mutants             28 of 30, 16 of 20 control           28 of 30, 16 of 20 control
crossings           all passed                           18 of 18, with ``hresetn`` into the
                                                         AHB-Lite slave's address phase and
                                                         ``pwr_sw_ack`` into the request's
                                                         clear taken on their reasons
open                frozen, goals, ir (5 ``tool:``       ir (2 ``tool:`` rows)
                    rows)
=================== ==================================== ====================================

Own checks
----------

=================== ====================================================================================
Check               Result on the release build
=================== ====================================================================================
scan-flush          PASS, 8 core chains (954 to 977 flops) and 10 top chains, ``pwr_sw_req`` held at 1
                    and both core resets released through 1,041 shifts
power-sim           PASS at every step, ``hresetn`` with the domain on among them; 27,475 control
                    output samples, 6,095 clamp samples with the supply off; the view equals the
                    reference model in all 1,536 beats
check-layout        PASS: utilization 52.10%, 0 of 561 pins off their edge, 128 of 128 outputs clamped
flat-crossings      PASS: 5 passed, 2 apart, 69 within one level
flat-crossings-bad  failed as it must: both busy synchronizers of the shell, with ``reg_busy``'s
                    register replaced by a buffer
antenna-strict      FAIL: two gates at 235.3 from Metal3 at (5867.41, 582.05) and (5867.41, 583.86) um,
                    bank 9's pin row inside ``rbn_core``, over 1.1 times the limit; two more at 200.1
                    stand. Sign-off's antenna check passes them
flat-timing         PASS in every mode: setup +0.062 ns at slow, hold +0.029 ns at fast
ir-levels           PASS: VDD 0.272%, VSS 0.215%, VDD_SW 0 in the top's own metal
CI                  ``.ci/run`` on a clean clone of ``3565c91`` with an empty HOME: 15 passed, 0 failed,
                    14 minutes at low priority beside the partition's sign-off
=================== ====================================================================================

What failed or went unchecked
-----------------------------

- The stricter antenna deck fails two gates inside the partition (above). The fix is a diode on each net and another routing round of the partition, followed by both sign-off runs, and was left for the next release.
- The top is not signed off while its two ``tool:`` drop rows stand.
- No clean clone ran ``make signoff`` for this release, so the stage keys' repeatability at 8 threads rests on the release 1.0 and 1.1 runs.
- The bad cases of the own checks were run on this build after the hand-off, and each failed its check as it must: ``power-sim-bad`` (51 s), ``check-layout-bad`` (94 s), ``flat-timing-bad`` (43 s), ``ir-levels-bad``, ``views-top-bad``, ``handoff-bad`` (114 s), ``antenna-strict-bad`` and ``check-floorplan-bad``. ``scan-flush-bad`` stopped when called alone, since the top's chains then come from no report (``FAIL chain 0: in no report``), and passed with ``TOP_CHAINS`` set to the top's ``scan_chains.rpt``, as ``make signoff`` sets it for the clean run.

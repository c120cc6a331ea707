Integration
===========

``triglav_rbn`` goes into the acquisition processor as a hard block: a 4:1 strip with the always-on shell at its west end and the switched partition ``rbn_core`` (instance ``u_core``) filling the rest. The chip places it between the detector front end and the link framer, lands its TopMetal2 supplies on the block's fourteen taps, times it from the hand-off views and constraints, and reaches its memory test through the 1687 segment. The ports and registers are specified in the Interface note, and these notes give only what the chip has to provide.

Placement
---------

``flow/outline.tcl`` fixes the outline, and the final database (``build/flow/triglav_rbn/results/ihp-sg13g2/triglav_rbn/base/6_final.odb``) has the same die, with ``u_core`` placed R0 at x 289.92 um:

============== ===================== ======================= ================================================
Region         x (um)                y (um)                  Contents
============== ===================== ======================= ================================================
Die            0 to 7,336.32         0 to 1,820.38           13.355 mm2
Shell (VDD)    0 to 279.84           full height             AHB-Lite, bypass, clamps, sequencer, shell SIB, shell chains
``u_core``     289.92 to 7,336.32    0 to 1,780.38           ``rbn_core`` on VDD_SW, with the twelve SRAMs
VDD band       289.92 to 7,336.32    1,780.38 to 1,820.38    VDD stripe and four VDD taps, no cells
============== ===================== ======================= ================================================

- The block is placed R0, with its north edge facing the detector front end and its south edge facing the link framer (Specification, section Floorplan). The input stream then enters from the north neighbour and the output leaves towards the south one, both at the west end.
- The chip may route over the block on TopMetal2 only. The block's signals use Metal1 to Metal5 and its grids Metal5 and TopMetal1 over the whole outline. The partition's abstract (``build/flow/rbn_core/results/ihp-sg13g2/rbn_core/base/final/rbn_core.lef``) obstructs Metal1 to TopMetal1 for the same reason.
- The chip's TopMetal2 connects to the block only at the supply taps (Supplies below).

Pins
----

We counted the pins by edge and layer in an OpenROAD session on the final database, and ``make check-layout`` finds the same (``build/own/layout/check_layout.log``: 122 west, 83 north and 83 south, none off its edge).

======= ========= ===== ======================================================== ===========================
Edge    Layer     Pins  Ports                                                    Pin shapes (um)
======= ========= ===== ======================================================== ===========================
north   Metal4    83    ``s_axis_*``                                             x 21.50 to 257.86, pitch 2.88
south   Metal4    83    ``m_axis_*``                                             x 21.50 to 257.86, pitch 2.88
west    Metal3    122   ``ahb_*``, ``hclk``, ``hresetn``, ``core_clk``,          y 708.44 to 1,115.20, pitch 3.36
                        ``core_rst_n``, ``pwr_sw_*``, ``tck``, ``ijtag_*``,
                        ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
east    none      0
======= ========= ===== ======================================================== ===========================

Both stream rows lie over the shell, which ends at 279.84 um, well inside the west third of the strip (up to 2,445.44 um). Along the west edge the groups run from north to south in the order of ``flow/triglav_rbn/pins.tcl``: AHB-Lite, ``hclk`` and ``hresetn``, ``core_clk`` and ``core_rst_n``, the power handshake, ``tck`` and the 1687 segment, ``test_mode`` and ``scan_en``, ``scan_in``, ``scan_out``. Pin shapes are 0.2 x 0.8 um on the north and south edges and 0.8 x 0.2 um on the west edge.

The supply pins are TopMetal1 shapes inside the outline (122 of VDD, 9 of VSS, 4 of VDD_SW). The database also marks the east end of the band's Metal5 stripe as a VDD pin. The chip feeds the supplies at the taps alone, which is how every drop figure below was taken.

Supplies
--------

The block has three supplies at 1.2 V:

- VDD feeds the shell. It enters at one tap over the shell and four along the band.
- VDD_SW feeds ``rbn_core``. It comes from pads of its own, switched on the board under the handshake below, and enters at four taps on the south edge. The chip must never join it to VDD.
- VSS is shared. The shell's VSS and the partition's are joined inside the block by 29 TopMetal1 bridges at the partition's west edge (``flow/triglav_rbn/join.tcl``). The chip ties all five VSS taps to its ground.

Each tap is a landing on a TopMetal1 stripe for the chip's TopVia2. ``flow/triglav_rbn/power_sources.toml`` gives the positions in die coordinates, and sign-off and ``make ir-levels`` feed each tap as a 10 um square centred there.

The currents are those of the sustained workload (bench ``+test=workload``) at the typical corner, 76.69 mW in ``rbn_core`` and 6.56 mW in the shell. Each is the current through the edge of the tap's 10 um square in a solved grid, and the taps of each net add up to its power over 1.2 V. VDD and the shell's share of VSS come from ``make ir-levels`` on the top's metal. The partition's VDD_SW and VSS come from its own sign-off run and are added at the top's tap that lands on each of its taps. The grid is linear, so every current scales by 1.25 at 1.25 times the workload. ``make handoff`` writes this table (``build/handoff/triglav_rbn/triglav_rbn_ir.rst``, rows ``shell+core``), and the figures are those of the release 1.3 build (``runs/release_1_3.rst``).

======== ===== ======================= ========================= ============== ===============
Net      Tap   Position x, y (um)      Lands on                  Workload (mA)  1.25 times (mA)
======== ===== ======================= ========================= ============== ===============
VDD      1     124.84, 910.19          shell VDD stripe          5.054          6.317
VDD      2     1,144.84, 1,800.38      band                      0.412          0.515
VDD      3     2,944.84, 1,800.38      band                      0.001          0.001
VDD      4     4,684.84, 1,800.38      band                      under 0.001    under 0.001
VDD      5     6,484.84, 1,800.38      band                      under 0.001    under 0.001
VSS      1     154.84, 910.19          shell VSS stripe          3.547          4.434
VSS      2     1,194.92, 1,760.38      partition VSS stripe      15.234         19.043
VSS      3     2,934.92, 1,760.38      partition VSS stripe      16.783         20.978
VSS      4     4,674.92, 1,760.38      partition VSS stripe      16.826         21.033
VSS      5     6,474.92, 1,760.38      partition VSS stripe      16.993         21.241
VDD_SW   1     1,164.92, 20.00         partition VDD_SW stripe   14.573         18.216
VDD_SW   2     2,904.92, 20.00         partition VDD_SW stripe   16.377         20.471
VDD_SW   3     4,704.92, 20.00         partition VDD_SW stripe   16.435         20.544
VDD_SW   4     6,444.92, 20.00         partition VDD_SW stripe   16.516         20.645
======== ===== ======================= ========================= ============== ===============

VDD carries 5.47 mA in all, VDD_SW 63.90 mA and VSS 69.38 mA. The figures leave out the current that the VSS join carries between the levels at the partition's west edge, since each level's grid was solved alone. The VDD_SW pads are sized from 79.88 mA at 1.25 times the workload.

Drop
~~~~

The limit is 2% at 1.25 times the workload's power, which is 1.6% at its power (Specification, section Power grid). The drops of the two levels add, so the limit is shared out as ``ir_drop_pct`` of ``signoff/rbn_core.limits.toml`` (1.2%) and ``signoff/triglav_rbn.limits.toml`` (0.4%). All drops are taken from the taps, so the chip's own drop up to each tap comes on top of them, in the chip's budget. The figures are those of the release 1.3 build (``runs/release_1_3.rst``), as ``make handoff`` writes them into ``LEVEL_ir.rst``.

============= ======= ======== ============== ============== =============================================
Level         Limit   VDD      VDD_SW         VSS            Measured by
============= ======= ======== ============== ============== =============================================
rbn_core      1.2%             0.681%         0.716%         sign-off of ``rbn_core`` (passed)
triglav_rbn   0.4%    0.278%   2.434%         1.649%         sign-off of the top, VDD_SW and VSS under ``tool:`` rows
triglav_rbn   0.4%    0.278%   0.000%         0.204%         ``make ir-levels``
============= ======= ======== ============== ============== =============================================

The two levels' drops add up to 0.68% on VDD_SW and 0.92% on VSS, within the 1.6% (``make ir-levels``).

The top's sign-off draws the partition's whole current at one node, joined to the middle of each of the partition's pin shapes, so each tap's current runs half the partition's height along one partition stripe. That stripe is the partition's own grid, which its own run measures from the same taps. The two items stand in ``signoff/pending`` as ``tool:`` rows (``triglav_rbn:ir:drop/VDD_SW`` and ``triglav_rbn:ir:drop/VSS``), and ``make ir-levels`` stands in for them with the drop in the top's own metal (Netlist simulation checks, section Drop at the top). It leaves out the current that the VSS join carries between the levels.

Board switch handshake
----------------------

The board switch takes ``pwr_sw_req`` as a level and answers with ``pwr_sw_ack``. The sequencer (``rtl/rbn_power_seq.sv``, on ``hclk``) keeps the order of clamps, clock and reset on its side (Specification, section Power sequencer, and Interface, section Power handshake). The board must meet the following:

==================== ==========================================================================================
Item                 Board side
==================== ==========================================================================================
Levels               Both active high. ``pwr_sw_req`` 1 asks for VDD_SW, and ``pwr_sw_ack`` is 1 only while VDD_SW is within its range.
Timing               Both asynchronous. ``pwr_sw_req`` comes from an ``hclk`` register, and ``pwr_sw_ack`` enters a two-flop ``hclk`` synchronizer. The constraints bound each to 13.333 ns between port and register and check no hold.
Power up             The acknowledge must rise within ``PWR_TIMEOUT - 1`` ``hclk`` cycles of the request, which leaves two cycles for the synchronizer.
Timeout              Without an acknowledge the request falls ``PWR_TIMEOUT + 1`` cycles after it rose, 65,536 cycles or 873.8 us at the reset value ``0xFFFF`` and 75 MHz. The sequencer sets ``ERROR.PWR_TIMEOUT`` and waits for the acknowledge to be low before it returns to ``OFF``.
Power down           After the request falls the board switches VDD_SW off and then drops the acknowledge. The sequencer waits for that without a limit.
Fabric reset         ``hresetn`` leaves the request at 1 while the acknowledge is 1. After the release the sequencer passes ``CLAMP`` and ``RELEASE`` (4 ``hclk`` cycles each) and then drops it. With the acknowledge low the request falls at once.
Stale acknowledge    The request rises only after the synchronized acknowledge has been seen low, and the synchronizer resets to 1. An acknowledge still high after ``hresetn`` alone, a timeout or a withdrawn request keeps the block off (``STATUS.ACK`` reads 1) and is never taken for a new request.
Lost acknowledge     A fall in ``CLOCK``, ``RESET`` or ``ON``, or in ``CLAMP`` and ``RELEASE`` while the request is still high, is a power loss. The sequencer drops the request, sets ``ERROR.PWR_LOST`` and clamps the core at once. The board drops the acknowledge ahead of the supply by the margin of Interface, section Power handshake.
Test mode            ``pwr_sw_req`` stays 1 while ``test_mode`` is 1, so VDD_SW stays on through scan.
==================== ==========================================================================================

The request can also fall before any acknowledge, when software withdraws it in ``REQUEST``. The board then leaves the acknowledge low, or raises it and drops it again once the supply is off.

After a fall of the acknowledge the register clamps are set on the third ``hclk`` edge (``rtl/rbn_power_seq.sv``, ``rtl/rbn_stream_select.sv`` and ``rtl/rbn_shell_sib.sv``). The stream clamps and the core reset follow on the third ``core_clk`` edge after that, and the 1687 clamp on the third ``tck`` edge. At the functional clocks that is about 73 ns for the clamps of the streams and registers and 190 ns for the 1687 clamp, well inside that margin.

The top-level testbench (``tb/triglav_rbn_tb.sv``, with the switch model ``tb/rbn_power_switch.sv``, 400 ns to switch either way) covers the timeout in ``+test=power``, which measured a request of 41 cycles for a ``PWR_TIMEOUT`` of 40 (``build/signoff/triglav_rbn/bench/run.test=power.log``). The stale acknowledge after ``hresetn`` is covered in ``+test=reset_fabric``, where the switch model fails any request that rises while its acknowledge is high, and a loss in mid-view in ``+test=power_loss``.

Clocks and resets
-----------------

The three clocks are mutually asynchronous. ``constraints/triglav_rbn.sdc`` gives them these periods and uncertainties, with derates of 5% on cell and net delays:

========== ============ =================== ==================== ===================
Clock      Period (ns)  Scan shift (ns)     Setup uncertainty    Hold uncertainty
========== ============ =================== ==================== ===================
core_clk   11.111       50                  0.3 ns               0.05 ns
hclk       13.333       50                  0.4 ns               0.05 ns
tck        50           50                  1.0 ns               0.05 ns
========== ============ =================== ==================== ===================

The constraints declare no clock groups. Every crossing is bounded by a ``set_max_delay`` that ignores clock latency, with its hold check false. A chip that times the block flat must keep these bounds, and must not declare the three clocks asynchronous with ``set_clock_groups``, which would leave the crossings unchecked.

The core's ``core_clk`` passes one clock gate in the shell, so the chip sees only the three clock ports. Insertion delay from each port to the block's sinks, without OCV derates, timed flat on the final netlists and sign-off's extraction of both levels (``make flat-timing`` on the release 1.3 build, ``runs/release_1_3.rst``), in ns:

========== ======================= ======================= =========================== ===========================
Clock      Slow min / mean / max   Fast min / mean / max   Port registers, slow mean   Port registers, fast mean
========== ======================= ======================= =========================== ===========================
core_clk   4.056 / 4.757 / 5.474   1.876 / 2.168 / 2.445   4.816 (s_axis), 4.799       2.152 (s_axis), 2.147
                                                           (m_axis)                    (m_axis)
hclk       0.496 / 0.500 / 0.510   0.207 / 0.211 / 0.219   0.500 (ahb)                 0.211 (ahb)
tck        2.705 / 2.870 / 2.936   1.268 / 1.340 / 1.374   2.869 (ijtag)               1.341 (ijtag)
========== ======================= ======================= =========================== ===========================

The spread of ``core_clk`` comes from the partition's banks, whose clock pins are its earliest sinks and whose interface registers sit on a late branch (Specification, section Clock trees). Each port is driven by ``sg13g2_buf_4`` in these figures, as in the constraints. The chip balances its own registers that talk to a port against that port's registers. The timing views carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs for each clock port, but for ``core_clk`` and ``tck`` they do not describe the registers behind the partition's clock pin. For ``core_clk`` both arcs hold 0.584 ns for a rising edge at slow, less than the 0.770 ns at which flat timing reaches the first cell in the partition. For ``tck`` the minimum arc holds 0.236 ns at slow, and the maximum arc 2.771 ns at slow but 0.109 ns at fast, against the 2.705 to 2.936 ns and 1.268 to 1.374 ns above (``triglav_rbn_slow.lib`` and ``triglav_rbn_fast.lib`` of ``make handoff``). We did not find why ``write_timing_model`` writes them so. The chip must take the figures above instead of those arcs.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock (``rtl/rbn_reset_sync.sv``). The AHB-Lite slave's address phase registers are the exception. They leave reset with ``hresetn`` itself, so that a transfer in the first cycle after the reset is taken, and rely on the bus being idle while ``hresetn`` rises, as AHB-Lite asks of a master in reset. In test mode the synchronizers are bypassed and each reset port reaches its flops directly. What each reset does at the ports is given in Interface, section Clocks and resets. For the chip:

================ ========== ====================================================================================
Reset            Clock      Alone
================ ========== ====================================================================================
``hresetn``      hclk       Resets the AHB-Lite slave, the shell registers and the sequencer, which then takes VDD_SW down. A fabric reset therefore switches the core off, and bypass traffic goes on.
``core_rst_n``   core_clk   Resets the shell's stream logic and the core's ``core_clk`` logic. Both streams stall while it is low and the power state is kept.
``ijtag_rst_n``  tck        Closes the shell SIB and resets the bank SIBs and test data registers. A march in progress runs to its end.
================ ========== ====================================================================================

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's port registers. Sign-off found every port register within 38 ps of that mean at every corner (``clocks`` in ``build/signoff/triglav_rbn/report.json``). Every input is taken as driven by ``sg13g2_buf_4`` and every output as loaded with 20 fF.

======================================= ========== ============= ============= ======================
Ports                                   Clock      Input (ns)    Output (ns)   Block keeps (ns)
======================================= ========== ============= ============= ======================
``s_axis_*``                            core_clk   4.4           4.4           6.411
``m_axis_*``                            core_clk   5.0           5.0           5.811
``ahb_*``                               hclk       6.7           6.7           6.233
``ijtag_*``                             tck        22.0          22.0          27.0
every port in scan shift                each       22.0          22.0          27.0 to 27.7
======================================= ========== ============= ============= ======================

For the chip each figure is its own share of the path. On an input it runs from the chip's launching edge, taken at the block's mean clock arrival, to the port, and on an output from the port to the chip's capturing register, setup included. The block keeps the period less the budget and its setup uncertainty. The minimum delay is 0 on every port, so the chip keeps an input steady until the block's clock has reached its port registers, and its capture of an output must need no hold past that time. Both sides of this depend on the insertion delays above.

The other ports carry no budget:

============================================== ============================================================================
Ports                                          Constraint
============================================== ============================================================================
``pwr_sw_ack``, ``pwr_sw_req``                 13.333 ns from the port to its synchronizer and from the register to the port, no hold
``core_rst_n``, ``hresetn``, ``ijtag_rst_n``   one period of their clock to the first register (11.111, 13.333 and 50 ns), no hold
``test_mode``, ``scan_en``                     held at 0 in ``func_on``, ``func_off`` and ``mbist``, at 1 in ``scan_shift``
``scan_in``, ``scan_out`` outside shift        20 ns, no hold, since they carry nothing there
============================================== ============================================================================

1687 segment
------------

The segment is one data register path from ``ijtag_si`` to ``ijtag_so``, stepped by the chip's TAP through ``ijtag_sel``, ``ijtag_ce``, ``ijtag_se`` and ``ijtag_ue`` at up to 20 MHz. ``rtl/rbn_shell_sib.sv``, ``rtl/rbn_ijtag_core.sv``, ``rtl/rbn_sib.sv`` and ``rtl/rbn_bank_tdr.sv`` build it in this order, counted from ``ijtag_so``:

========= ===================== ======= ======================================= ==========================================
Order     Register              Bits    Reset                                   Inserted behind it when open
========= ===================== ======= ======================================= ==========================================
0         shell SIB             1       ``ijtag_rst_n``                         the twelve bank SIBs
1         bank 11 SIB           1       ``ijtag_rst_n`` or the core reset       bank 11 TDR, 16 bits, bit 15 first
2 to 11   bank 10 to 1 SIBs     1 each  ``ijtag_rst_n`` or the core reset       that bank's TDR, 16 bits
12        bank 0 SIB            1       ``ijtag_rst_n`` or the core reset       bank 0 TDR, its bit 0 next to ``ijtag_si``
========= ===================== ======= ======================================= ==========================================

The path is 1 bit with the shell SIB closed, 13 bits with only the shell SIB open, 16 more for each open bank, and 205 bits with every bank open. The core reset is the sequencer's, so every power up starts the core's segment closed. The TDR fields are given in Interface, section 1687 segment.

The shell holds its SIB closed, and the core's ``ijtag_so`` clamped, while VDD_SW is not on and until the core's ``tck`` reset has ended. The hold passes a ``tck`` synchronizer, so it follows the sequencer only while ``tck`` runs, and it acts only in cycles without ``ijtag_se``. In test mode the hold is off.

The testbench runs a march on every bank and reads its result in ``+test=bist`` (task ``test_bist`` of ``tb/triglav_rbn_tb.sv``). Its sequence, with every scan as long as the path:

#. Power the core up (``CTRL.PWR_ON``, until ``STATUS.STATE`` is ``ON`` with ``READY``) and leave rebinning disabled with ``CORE_STATUS.BUSY`` at 0.
#. Scan a 1 into the shell SIB with capture and update, and measure the path. Repeat until it is 13 bits, since the hold may still be set for a few ``tck`` cycles after power up.
#. Scan 13 bits with a 1 in the shell SIB and in each bank SIB to open, with update. With all twelve open the path is 205 bits.
#. Scan with ``START`` at 1 in each bank to test, with update. A rising ``START`` starts the bank's march.
#. Poll by capture and shift without update until each bank reads ``DONE`` without ``RUNNING``, then read ``FAIL`` and ``FAIL_ADDR``. The testbench polls every 10 us, and all twelve marches took 244 us (``FIGURE bist_march_us`` in ``build/signoff/triglav_rbn/bench/run.test=bist.log``).
#. Scan ``START`` back to 0 with update, so that the next march sees a rising level.
#. Close the shell SIB before the core is switched off, since power down waits while it is open. The bank SIBs may stay open, as the next power up resets them.

A march requested while rebinning is enabled is refused and sets ``REFUSED``, which the same run checks on bank 5.

Scan
----

Each of the ten chains stays within one power domain. Chains 0 and 1 are the shell's, and chains 2 to 9 are the partition's chains 0 to 7. Lengths come from the flow's chain reports (``build/flow/triglav_rbn/reports/ihp-sg13g2/triglav_rbn/base/scan_chains.rpt`` and the same file of ``rbn_core``), which list each chain from ``scan_in`` to ``scan_out``:

======= ========= =========== ======= =================================== ===============
Chain   Domain    Level       Flops   Clocks, from ``scan_in``            Lockup latches
======= ========= =========== ======= =================================== ===============
0       VDD       shell       292     core_clk 239, hclk 53               1
1       VDD       shell       298     core_clk 188, hclk 101, tck 9       2
2       VDD_SW    rbn_core    954     core_clk                            0
3       VDD_SW    rbn_core    962     core_clk 912, tck 50                1
4       VDD_SW    rbn_core    977     core_clk 865, tck 112               1
5       VDD_SW    rbn_core    954     core_clk                            0
6       VDD_SW    rbn_core    954     core_clk                            0
7       VDD_SW    rbn_core    974     core_clk 880, tck 94                1
8       VDD_SW    rbn_core    966     core_clk 896, tck 70                1
9       VDD_SW    rbn_core    955     core_clk                            0
======= ========= =========== ======= =================================== ===============

That is 8,286 flops, and one load of the longest chain takes 977 shifts or 48.9 us at 20 MHz. ``make scan-flush`` on the final netlists of both levels passed every chain at these lengths, with ``pwr_sw_req`` at 1 and both core resets released through all 1,041 shifts (``build/simchecks/scan_flush_top/scan_flush.log``).

The conditions for a scan test are:

- The core is powered up by the normal sequence before ``test_mode`` rises.
- While ``test_mode`` is 1, ``pwr_sw_req`` is held at 1, every clamp is open, the core clock gate is enabled, and the core's resets follow ``core_rst_n`` and ``ijtag_rst_n`` alone.
- ``scan_en`` at 1 shifts. Every clock port is pulsed from one 20 MHz tester clock, and ``core_rst_n``, ``hresetn`` and ``ijtag_rst_n`` stay at 1, since in test mode they reach the flops directly.
- Shifting leaves tester data in every flop, so every reset is asserted after ``test_mode`` falls, ``hresetn`` first among them for the sequencer (Interface, section Test ports).

Capture cycles (``scan_en`` at 0 with ``test_mode`` at 1) are timed in no mode of the constraints, and the scan flush never leaves shift.

Power intent
------------

``upf/triglav_rbn.upf`` describes the block:

================ ======================================================================================
Item             Content
================ ======================================================================================
Domains          ``PD_TOP`` on VDD and VSS (the shell), ``PD_CORE`` on VDD_SW and VSS (``u_core``)
Supply ports     ``VDD``, ``VDD_SW``, ``VSS``, no switch and no retention, since the board switches VDD_SW
Isolation        ``iso_stream`` (84 outputs, enable ``u_clamps/stream_open``), ``iso_register`` (43 outputs, enable ``u_clamps/register_open``), ``iso_ijtag`` (``ijtag_so``, enable ``u_clamps/ijtag_open``), each clamping to 0 with the enable low, in the parent, on ``sg13g2_and2_1``
================ ======================================================================================

The clamps are RTL instances (``rbn_iso_and``), not cells added from the UPF. The final netlist holds all 128 as ``sg13g2_and2_1``, named ``u_clamps/u_GROUP_iso/g_bit[i].u_and`` in a top that is flat apart from ``u_core``. The UPF's enables are named by the RTL's hierarchy, so a tool that applies it to the final netlist must map them.

The chip's UPF must add:

- the block's UPF, loaded in the scope of the block's instance;
- its supply nets joined to the block's ports: VDD to the chip's always-on supply, VDD_SW to a net of its own from its own pads, VSS to the common ground;
- the power states, which the block's UPF does not declare: VDD_SW on at 1.2 V and off, and never on while VDD is off, since the clamps and the sequencer are on VDD;
- isolation of the chip's own logic that drives the block's inputs from a domain that can be off. Every port of the block is on VDD, so the block needs no clamp or level shifter at its boundary.

The flow does not read the UPF, because OpenROAD's ``read_upf`` rejects the supply commands and the per-element isolation. The flow scripts build the domains' grids themselves, and sign-off does not judge the UPF. The clamps are shown instead by ``make power-sim``, which switches VDD_SW off on the final netlists with the core's outputs forced unknown, and by the ``clamps`` rule of ``make check-layout`` (Netlist simulation checks).

Timing views
------------

The top's Liberty views (``triglav_rbn_slow.lib``, ``triglav_rbn_typ.lib`` and ``triglav_rbn_fast.lib``) cover ``func_on`` alone. The block itself was timed in every mode at slow, typical and fast with extracted parasitics (``slack`` in ``build/signoff/triglav_rbn/report.json``, all items passed). The other modes are timed by the chip as follows, each with its own SDC file written by ``make handoff``:

- ``func_off`` adds only held values inside the block to ``func_on`` (the core clock gate, the clamp enables and the core's resets), which remove paths, so the ``func_on`` views cover it.
- ``mbist`` has the clocks (``core_clk`` 90, ``hclk`` 75 and ``tck`` 20 MHz), budgets and held values of ``func_on``. It differs only inside ``rbn_core``, where each bank wrapper selects the macro's BIST port with ``A_BIST_EN``, and the partition's constraints time both ports of every bank in both modes. The chip times ``mbist`` with the ``func_on`` views and the ``mbist`` SDC.
- ``scan_shift`` runs every clock at 50 ns with the same waveform, as one tester clock, so the chains' changes of clock are timed as one clock through their lockup latches. It holds ``test_mode``, ``scan_en`` and the three resets at 1, and gives every port 22 ns, the scan ports against each of the three clocks. The views do not describe these paths. The chip meets the 22 ns at each port from its tester paths, and times the block flat with the final netlists, the extracted parasitics and the ``scan_shift`` SDC where it needs the whole path, as ``make flat-timing`` does for both levels.

What the views leave out:

- The constraints' 5% OCV derates. The chip applies its own to the block's arcs. On the build of ``runs/top_join.rst``, against derated flat timing, the views read up to 0.49 ns optimistic for setup and 0.42 ns for hold at slow on the ``core_clk`` stream ports.
- A separate early delay on each output arc. An output carries its late clock-to-output only, so a hold check at the chip's capturing register reads optimistic (``ahb_hrdata[0]`` on the release 1.2 build: 3.010 ns from the view against 1.366 ns flat at slow). The chip checks hold on the block's outputs flat, or with that margin.
- The registers behind the partition's clock pin, which the clock tree arcs of ``core_clk`` and ``tck`` do not describe (Clocks and resets above).
- ``test_mode``, ``scan_en`` and the unread ``ahb_htrans[0]``, which have no arcs in ``func_on``. ``scan_in`` has setup arcs and ``scan_out`` clock-to-output arcs from their bounds only, and the reset ports and ``pwr_sw_ack`` have setup arcs only.

Each mode's SDC names one reference register per clock for its port budgets at every corner, where sign-off picks one for each corner. The port registers of each clock lie within 0.040 ns of their mean at slow (sign-off's port skew), so the choice moves a budget by no more than that.

Files
-----

``make handoff`` writes both levels into ``build/handoff``, with ``manifest.tsv`` listing every item, its size, checksum and source:

===================================== ================================================================
File                                  Content
===================================== ================================================================
``LEVEL.gds``                         layout; the top's holds ``rbn_core`` and the banks
``LEVEL.lef``                         abstract; the top's with its supplies at the fourteen landings
``LEVEL_{slow,typ,fast}.lib``         timing views (the top's of ``func_on``)
``LEVEL.v``                           the flow's final netlist, without physical-only cells
``LEVEL_pg.v``                        every cell, antenna diodes and fill included, with supply pins
``LEVEL_{slow,typ,fast}.spef``        the flow's extraction, capacitance times 1.12, 1 and 0.88
``LEVEL_MODE.sdc``                    one mode of the constraints, as sta reads them
``triglav_rbn.upf``                   power intent
``LEVEL_ir.rst``                      drop and tap currents of every rail
===================================== ================================================================

The flow's netlist lacks the antenna diodes that the SPEF holds, and sta then finds some of the top's drivers partly annotated. Read with ``triglav_rbn_pg.v`` (sta warns on the supply pins), the top's SPEF annotates every driver that has a load.

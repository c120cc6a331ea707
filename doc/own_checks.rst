Netlist simulation checks
=========================

The sign-off command neither traces scan chains nor simulates a supply that is switched off. We cover both with two short Icarus simulations of our own, a scan flush on each level and a four-state power simulation of the whole chip ("Requirements: flying-focal-spot rebinner", section "Verification and sign-off"). Both take their netlists as arguments. They ran first on the placed ``rbn_core`` and the synthesized ``triglav_rbn``. ``make own-checks`` runs them on the routed netlists, where the power simulation is the last condition of the hand-off.

Cell models
-----------

Both checks read the kit's Verilog models of the standard cells and the functional model of the SRAM (``-DFUNCTIONAL``). A netlist given as a database is first written out with ``write_verilog``.

Flops and latches get 100 ps from clock to Q, in a copy of the cell models written into the run folder. With no delay, Icarus lets a flop behind a clock buffer or clock gate take its neighbour's new value, so a chain loses bits and registers on the gated core clock take the shell's next value. Clock paths keep zero delay, so every clock edge reaches every flop before any Q moves. Setup and hold are left to sign-off.

Scan flush
----------

::

    scripts/scan_flush.sh core CORE_NETLIST CORE_CHAIN_REPORT
    scripts/scan_flush.sh top TOP_NETLIST CORE_NETLIST CORE_CHAIN_REPORT [TOP_CHAIN_REPORT]

The testbench (``tests/netlist/scan_flush_tb.sv``) holds ``test_mode`` and ``scan_en`` at 1 and drives every clock from one 20 MHz clock. It pulses the resets, releases them and then shifts for the longest chain's length plus 64 cycles. Each chain gets the bits 0011 0101 followed by 56 random bits of its own, so a chain fed from a neighbour's input is caught too. The chain lengths come from the flow's chain report, and the core's chains 0 to 7 are chains 2 to 9 at the top.

It asserts that:

- every chain puts out its whole pattern after exactly its flop count of shifts, with no unknown bit;
- at the top, ``pwr_sw_req`` is 1 and the core's ``core_rst_n`` and ``ijtag_rst_n`` pins are 1 at every clock edge and every change of the shift (review finding R7);
- a chain that no report lists keeps its ``scan_out`` at 0, and is then printed as a NOTE, not as a pass.

Two bad inputs show that it fails. ``tests/cases/scan_cut_chain.sed`` feeds the head of core chain 3 from ``scan_in[2]``, and ``tests/cases/sequencer_test_mode.awk`` ties the sequencer's ``test_mode`` input to 0 in the top's netlist: the pin of the instance ``u_seq`` in a synthesized netlist, or in a flat one each connection of a ``u_seq/`` cell to the ``test_mode`` port or a buffer behind it. ``make scan-flush-bad`` runs both on the netlists of the last ``make scan-flush``, and asks that the first fail chain 3 alone and the second fail the shell's hold with every chain passing. Its first form, a ``sed`` script that matched only the synthesized netlist's ``u_seq`` instance, left the final flat netlist unchanged, so the target stopped on the release build of ``runs/release_1_0.rst``; the script above replaced it.

================================================ ========= ===================================================== ========
Netlist                                          Chains    Result                                                Icarus
================================================ ========= ===================================================== ========
``rbn_core`` placed (``3_place.odb``)            8         PASS, 7,695 flops, 1,026 shifts                       50 s
``triglav_rbn`` synthesized, with the placed     2 + 8     PASS for chains 2 to 9 and the shell holds,           46 s
core under ``u_core``                                      chains 0 and 1 not stitched yet
``rbn_core`` with chain 3 cut                    8         FAIL chain 3 (pattern never seen), the rest pass      46 s
``triglav_rbn`` with the sequencer out of test   2 + 8     FAIL shell holds (``pwr_sw_req`` 0 at all 1,026       46 s
mode                                                       samples), the chains pass
``rbn_core`` final (``6_final.odb``)             8         PASS, 7,695 flops, 1,048 shifts                       78 s
``triglav_rbn`` final, with the final core       2 + 8     PASS, 8,286 flops, 1,048 shifts, the shell holds      103 s
``rbn_core`` final, chain 3 cut (release 1.0)    8         FAIL chain 3 (pattern never seen), the rest pass      59 s
``triglav_rbn`` final, sequencer out of test     2 + 8     FAIL shell holds (broken at 835 samples), all ten     65 s
mode (release 1.0)                                         chains pass
================================================ ========= ===================================================== ========

The final rows come from ``make own-checks`` targets on the first full pass (``runs/first_pass.rst``). What it leaves out:

- capture cycles, since ``scan_en`` never falls, and any fault coverage;
- clock skew between the chains' clocks. They run in phase, so a lockup latch is passed but its margin is not tested;
- timing, as the simulation has no delays besides the 100 ps above.

Four-state power simulation
---------------------------

::

    scripts/power_sim.sh TOP_NETLIST CORE_NETLIST
    make power-sim [TOP_NETLIST=...] [CORE_NETLIST=...] [OUT=...]
    make power-sim-bad [OUT=...]

The testbench (``tests/netlist/power_sim_tb.sv``) links the core's netlist under ``u_core`` of the top's and runs the clocks at their functional rates. It uses the AHB-Lite master and the board switch model of the top-level testbench (400 ns to switch). VDD_SW is taken as off at the start and again from the fall of ``pwr_sw_req`` until the switch acknowledges a new request. While it is off, all 128 output bits of ``u_core`` are forced to X.

The run goes through these steps and stops at the end of the first that fails:

#. Reset with the domain never powered. From 20 ``hclk`` cycles after reset to the end of the run, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``ahb_hreadyout``, ``ahb_hresp``, ``pwr_sw_req`` and ``ijtag_so`` are read at every edge of every clock and must be 0 or 1.
#. Two readings (768 beats) through the bypass, with ``m_axis_tready`` low a quarter of the time. Every beat out must equal its beat in, ``tuser`` and ``tlast`` included.
#. Power up by ``CTRL.PWR_ON``, until the sequencer is ``ON`` with ``READY``.
#. Tables for ``SPAN`` 2 whose values reach both channel clamps and the view clamp, ``ENABLE``, and eight readings. The first view's 1,536 beats must carry ``tuser`` 0 and ``tlast`` on the last beat only.
#. ``ENABLE`` cleared, ``BUSY`` seen at 0, ``PWR_ON`` cleared, until the sequencer is ``OFF``. The core's outputs are forced to X again, and two more readings must pass the bypass unchanged.
#. Power up again, then ``hresetn`` for four ``hclk`` cycles with the domain on. The supply goes with the fall of ``pwr_sw_req``, so the clamps must be set by then. The sequencer must reach ``OFF`` with a third cut of the supply, and two more readings must pass the bypass unchanged.

Icarus cannot compile the reference model's package (it has queues of classes inside classes), so the view is compared in Verilator. The simulation writes the tables, the eight readings and the view as hex files, and ``tests/netlist/power_sim_view.sv`` feeds them to ``rbn_core_model`` and compares the view beat by beat. A run that stops before the first view writes no view, and the script then fails without comparing.

While the outputs are forced, each of the 128 clamp gates is read at every edge of ``core_clk`` and ``hclk``. Its A pin must read X, which shows that the force reached the gate through any buffers. Its X pin and the net on that pin must read 0. We read the net as well as the pin to see a second driver on the net.

The script finds the gates in the top's netlist by the instance names that the RTL gives them and writes the probes into ``clamp_probes.svh`` of the run folder. The groups and their widths are taken from the RTL (``u_stream_iso`` 84, ``u_register_iso`` 35, ``u_scan_iso`` 8 and ``u_ijtag_iso`` 1), so a gate missing from the netlist is reported and never skipped. The names depend on the form of the netlist:

- A netlist with a module ``rbn_clamps`` (the synthesized top) holds bit ``i`` of a group as ``g_bit[i].u_and`` in the module that ``rbn_clamps`` instantiates as ``u_<group>_iso``.
- Any other netlist (the final top) is taken as flat, and the gate is ``u_clamps/u_<group>_iso/g_bit[i].u_and`` in ``triglav_rbn``.

The script stops with ``FAIL clamp gate`` before the simulation when a gate is missing or found twice, when its X pin is open or tied to a constant, or when the net on X is neither a port of its module nor used anywhere else in it.

``tests/cases/clamp_bypass.awk`` changes the AND gate of ``m_tvalid`` (bit 1 of ``u_stream_iso``) in either form of netlist. ``make power-sim-bad`` takes the top's netlist and the core's from the folder of the clean run (``OUT``), writes each case into ``OUT_bad`` and passes only when every case makes the script fail with its own ``FAIL`` line and no other.

============ ================================================================== ========================
Case         Change to the ``m_tvalid`` gate                                    Must fail
============ ================================================================== ========================
``wire``     X pin left open, its net driven from the A net                     ``FAIL clamp gate``
``stray``    X pin moved to a net with no load, its old net driven from A       ``FAIL clamp gate``
``enable``   B pin (the enable) tied to 1                                       ``FAIL clamp outputs``
``input``    A pin tied to 0, so the core's ``m_axis_tvalid`` reaches no gate   ``FAIL clamp inputs``
============ ================================================================== ========================

Runs on the final databases of the first full pass (``runs/first_pass.rst``), with the top from the flow's ``6_final.odb`` or the synthesized ``1_2_yosys.v``, and the core from the sign-off export of its ``6_final.odb`` (``build/signoff/rbn_core/layout/final.v``). The runs are named by their folders under ``build/powersim``::

    make power-sim OUT=build/powersim/final \
      TOP_NETLIST=build/flow/triglav_rbn/results/ihp-sg13g2/triglav_rbn/base/6_final.odb \
      CORE_NETLIST=build/signoff/rbn_core/layout/final.v
    make power-sim OUT=build/powersim/synth CORE_NETLIST=build/signoff/rbn_core/layout/final.v
    make power-sim-bad OUT=build/powersim/final
    make power-sim-bad OUT=build/powersim/synth

======================================= ============================================================== ========
Run                                     Result                                                         Icarus
======================================= ============================================================== ========
``final``, flat top, final core         PASS at every step. 128 gates found flat, 25,033 control        267 s
                                        output samples and 4,019 clamp samples. The view equals the
                                        reference model in all 1,536 beats
``synth``, synthesized top, final core  PASS at every step. 128 gates found under ``u_clamps``, the     259 s
                                        same sample counts and the same view
``final_bad``, ``wire`` and ``stray``   FAIL clamp gate ``u_clamps/u_stream_iso/g_bit[1].u_and``:      not run
                                        "output unconnected" and "output net clamp_stray has no load"
``final_bad``, ``enable``               FAIL clamp outputs X on bit 1, pin and net alike, from the     17 s
                                        first sample (11.6 ns). All 2,005 clamp samples fail and the
                                        run stops after step 2, whose bypass beats still match
``final_bad``, ``input``                FAIL clamp inputs, bit 1 reads 0 from the first sample, and    16 s
                                        the run stops after step 2
``synth_bad``, all four cases           the same lines as ``final_bad``                                15 s
======================================= ============================================================== ========

The four cases took 36 s together on the final top and 30 s on the synthesized top. Only the clamp check sees the ``enable`` case, since the bypass and the control outputs stay correct while the gate is open.

The full run takes four to four and a half minutes, over the two minutes that we aimed at. Icarus spends about 14 ms on each ``core_clk`` cycle with 7,000 flops on the clock, even with the core in reset, and the first view alone needs about 9,500 cycles.

What it leaves out:

- The core's flops and SRAMs are not scrambled at power down. Only the first power up starts from unknown (X from time 0), and the later ones start from the state that the core had.
- Only the outputs of the switched domain are modelled. Its inputs, leakage and any level shifting are not.
- A power loss (``pwr_sw_ack`` falling while ``ON``), ``core_rst_n`` during the run, and any 1687 access. The 1687 inputs stay idle. These cases are run by the top-level testbench on RTL.
- One table set and one view, at ``SPAN`` 2 and with one lane.
- The gates are found by name. A flow step that renames a clamp gate or builds it from other cells makes the script fail until the rule above is changed.
- The clamp net is read as one net, not at each load. A load moved from the clamp net onto the core's own net is left to the ``clamps`` rule of the layout checks.
- Timing, as in the scan flush.

Layout checks
-------------

::

    make check-layout [LAYOUT_STAGE=3_place]
    make check-layout-bad [LAYOUT_STAGE=3_place]

The sign-off command gives each level's utilization on its own, in which ``rbn_core`` counts at the top as one macro, and it judges neither the edge of a pin nor the clamps of a switched domain. ``scripts/check_layout.tcl`` covers these three on the databases of both levels. It runs in a plain OpenROAD session (``openroad -exit -no_init``) and takes the databases from ``TOP_ODB`` and ``CORE_ODB``, which the Makefile points at ``6_final.odb`` of each level unless ``LAYOUT_STAGE`` names another stage. It prints one ``PASS`` or ``FAIL`` line for each check, with the terms of each figure above it, and exits with 1 when any check fails. A missing database or a check that stops on an error gives ``FAIL ... cannot run``.

=============== ======================== ==================================================================
Check           Databases                Rule
=============== ======================== ==================================================================
``utilization`` both                     Standard cells of both levels and the twelve SRAMs, over the top's core area, must round to the target of 52% (51.5 to 52.5%). Fill and decap cells (``sg13g2_fill_*``, ``sg13g2_decap_*``) are left out, antenna diodes and tie cells are counted. The top must hold exactly one macro, ``u_core``, of the size of the ``rbn_core`` die, and ``rbn_core`` exactly twelve ``RM_IHPSG13_1P_2048x64_c2_bm_bist``.
``pin_sides``   both                     At the top, ``s_axis_*`` on the north edge and ``m_axis_*`` on the south edge, both over the shell (west of ``u_core``) and in the west third, and every other signal pin on the west edge. Every signal pin of ``rbn_core`` on its west edge, where it meets the shell.
``clamps``      top                      Every output pin of ``u_core`` drives only clamp gates (``sg13g2_and2_*`` under ``u_clamps/u_*_iso``), through buffers (``sg13g2_buf_*``, ``sg13g2_dlygate4sd*``) at most, with antenna diodes allowed on the way. Each gate takes exactly one core output. The other input of every gate of a group traces back, through buffers, to one driver, whose logic cone reaches exactly the group's clamp flop and ``test_mode``.
=============== ======================== ==================================================================

The requirements state the utilization target without a tolerance, so we hold the figure to the whole percent in which the target is given. The freeze outline (``flow/outline.tcl``) sizes the top's core area, not the die, by that ratio. The clamp groups and their enables follow the specification's section on clamps:

============================================ =========================== =========================================
Gates                                        Enable                      Cone of the enable
============================================ =========================== =========================================
``u_stream_iso`` (84)                        ``core_clk`` clamp register ``u_stream/stream_enable*``, ``test_mode``
``u_register_iso`` (35), ``u_scan_iso`` (8)  sequencer, ``hclk``         ``u_seq/clamp_open*``, ``test_mode``
``u_ijtag_iso`` (1)                          SIB hold, ``tck``           ``u_sib/hold*``, ``test_mode``
============================================ =========================== =========================================

The specification clamps every core output, so the script's list of unclamped outputs is empty.

A bad input is a Tcl file in ``tests/cases/`` that ``LAYOUT_PATCH`` names. It changes the databases in the session only. ``make check-layout-bad`` runs the clean databases and then each case, and passes only when every case exits with 1, its own check's line is a ``FAIL`` that the clean run did not print, and the other checks' lines equal the clean run's.

=============================== ====================================================================== ================
Case                            Change                                                                 Must fail
=============================== ====================================================================== ================
``layout_core_area.tcl``        the top's core area cut to 90% of its width                            ``utilization``
``layout_stream_pin_east.tcl``  ``s_axis_tvalid`` moved to the middle of the north edge                ``pin_sides``
``layout_core_pin_north.tcl``   ``reg_ready`` of ``rbn_core`` moved to its north edge                  ``pin_sides``
``layout_unclamped_load.tcl``   an inverter added on the net of ``u_core/m_axis_tvalid``               ``clamps``
``layout_clamp_enable.tcl``     one stream clamp's enable taken from ``test_mode`` directly            ``clamps``
``layout_ijtag_enable.tcl``     the 1687 clamp's enable taken from the register clamps' enable          ``clamps``
=============================== ====================================================================== ================

Results on the placed databases of both levels (``3_place.odb``, built at commit ``932949c``), with ``LAYOUT_STAGE=3_place``. Each run takes about 1.5 s.

=================== ========================================================================================================
Check               Result
=================== ========================================================================================================
``utilization``     FAIL, 53.40%. Top cells 71,681.5 um2 (4,486), ``rbn_core`` cells 784,243.6 um2 (41,829), SRAMs 5,899,603.4 um2, over a core area of 12,651,978.1 um2 (7,136.64 x 1,772.82 um). No fill or decap yet.
``pin_sides``       PASS, 0 of 561 pins off their edge. Stream pins from x 21.50 to 257.86 um, the shell ends at 289.92 um and the west third at 2,380.48 um.
``clamps``          PASS, 128 core outputs to 128 clamp gates, no buffers or diodes yet. Enables: ``u_stream/_645_/Y``, ``_13_/X`` and ``u_sib/_11_/Y``, each from its clamp flop and ``test_mode``.
bad inputs          Every case fails its own check alone. ``utilization`` 59.33%, ``pin_sides`` names ``s_axis_tvalid`` and ``rbn_core reg_ready``, ``clamps`` names ``extra_load/A``, two drivers of the stream enable, and an ijtag enable from ``u_seq/clamp_open``.
=================== ========================================================================================================

Results on the final databases of both levels (``6_final.odb``, from the first full pass, ``runs/first_pass.rst``):

=================== ========================================================================================================
Check               Result
=================== ========================================================================================================
``utilization``     FAIL, 54.63%. Top cells 85,271.4 um2 (5,098), ``rbn_core`` cells 926,345.5 um2 (47,204), SRAMs 5,899,603.4 um2, over the same core area. Fill left out: 109,233 cells at the top and 1,371,757 in ``rbn_core``.
``pin_sides``       PASS, 0 of 561 pins off their edge.
``clamps``          PASS, 128 core outputs to 128 clamp gates through 5 buffers, with 129 antenna diodes on the way.
=================== ========================================================================================================

The utilization miss comes from the trial outline. Its die was derived from the planned 720,000 um2 of cells, and the routed levels hold 1,011,617 um2. The outline is fixed from this measured area at RTL freeze (README).

Results on the final databases of the build in the freeze outline (``runs/freeze_pass.rst``):

=================== ========================================================================================================
Check               Result
=================== ========================================================================================================
``utilization``     PASS, 52.13%. Top cells 94,190.9 um2 (5,656), ``rbn_core`` cells 925,997.2 um2 (47,224), SRAMs 5,899,603.4 um2, over a core area of 13,274,596.7 um2 (7,331.52 x 1,810.62 um).
``pin_sides``       PASS, 0 of 561 pins off their edge.
``clamps``          PASS, 128 core outputs to 128 clamp gates through 24 buffers, with 132 antenna diodes on the way.
=================== ========================================================================================================

What it leaves out:

- The function of an enable's cone. Its sources are checked, so an AND in place of the OR would pass.
- Buffers and clamp gates are found by the names of their masters. A clamp gate that the flow replaced by another function, or a buffer built from two inverters, fails the check and must be looked at.
- Inside ``rbn_core``, the path from an output pin back to its register, and the supply of each clamp gate's row. Every cell of the top is on VDD by construction.

Crossings across the levels
---------------------------

::

    make flat-crossings [FLAT_CORE_NETLIST=... FLAT_TOP_NETLIST=...]
    make flat-crossings-bad

Sign-off searches crossings one level at a time. The partition sees an output port where the shell's synchronizer sits, and the top sees one pin of a black box where the partition's logic is, so a synchronizer that takes a gate of the other level passes at both levels. ``reg_busy`` was one in release 1.0, where it left ``rbn_core`` from the OR of 21 ``core_clk`` registers, which can pulse low while ``in_flight`` steps from 2 to 1, and entered ``u_seq/u_busy_sync`` on ``hclk`` (review finding E1). ``scripts/flat_crossings.py`` reads the final netlists of both levels, links the core's under ``u_core`` and checks every synchronizer first stage whose source is in the other level.

A first stage is the ``meta`` flop of an instance of ``rbn_sync`` or ``rbn_reset_sync``. The instance names and their module come from ``rtl/*.sv``, and a name that no netlist holds fails the check, so a renamed synchronizer is never skipped. Cells are identified by the kit's typical Liberty, the standard cells and the SRAM macros. A cell with a flip-flop group is a register, with a latch group a latch, with a memory group a macro, and a one-input cell whose function is its input or the inverse of it is a buffer or an inverter. The delay cells are buffers by this rule. The functional data pin of a scan flop is the ``next_state`` of its ``test_cell``, so the scan input is never traced. A cell in no Liberty, a netlist line that can't be read or a missing file stops the check with exit 1.

From the first stage's D pin the check follows one driver at a time through buffers, inverters, the A pin of a clamp gate (``g_bit[i].u_and`` of an ``rbn_iso_and``) and the level boundary, which is a pin of ``u_core`` in the top's netlist and a port in the core's. Inverters pass because a synchronizer that resets to 1 stores its value inverted, since the kit's flops have a reset and no set. Each first stage gets one line with the path it traced:

========= =====================================================================================================
Line      Meaning
========= =====================================================================================================
``PASS``  The fan-in reaches the other level, and the trace ends at one register's Q.
``FAIL``  The fan-in reaches the other level, and the trace ends elsewhere: a logic gate, a clamp entered at B,
          a latch, a macro, a constant, a port of the block, an unconnected ``u_core`` pin or a net with no
          driver or several.
``APART`` One of the core's reset synchronizers ``u_core_reset`` and ``u_tck_reset``. Their D is tied high and
          their reset is ``core_rst_n & !core_held`` (``ijtag_rst_n & !core_held``) from the shell, which is
          how the sequencer holds the core in reset (review finding E4). The reason is printed.
``LOCAL`` The whole combinational fan-in stays in the first stage's own level, up to registers, macros and the
          block's own ports (``pwr_sw_ack``, the SIB bits, the shell's reset synchronizers).
========= =====================================================================================================

A reset synchronizer is judged by the fan-in of its reset pin, and fails when that reaches the other level and it is not one of the two above. The last line gives the counts and reads ``PASS flat crossings`` or ``FAIL flat crossings``. The script exits with 1 on any ``FAIL`` and when no first stage passes, since a check that finds no crossing has not looked.

``make flat-crossings-bad`` gives the check the core's final netlist with ``reg_busy``'s register replaced by a buffer from its D to its Q (``tests/cases/busy_port_unregistered.py``, which walks back from the port through its buffers to the register), as if the port came from the OR again. It passes only when the check fails on the two busy synchronizers, each traced to ``u_core/reg_busy``, and on nothing else. On the release 1.2 build the check gave ``FAIL flat crossings: 2 failed, 3 passed, 2 apart, 69 within one level`` on that case and passed the final netlists with 5 passed, 2 apart and 69 within one level (``runs/release_1_2.rst``).

Results on release 1.0's netlists, where ``tests/cases/busy_port_register.py`` wrote the registered form by hand. Each run takes 8 to 12 s, most of it reading the Liberty.

================================================== ==================================================================
Netlists                                           Result
================================================== ==================================================================
both synthesized (``1_2_yosys.v``)                 FAIL on ``u_seq/u_busy_sync`` and ``u_stream/u_busy_sync``, both
                                                   ending at ``_33_`` (``sg13g2_nand3_1``) behind ``reg_busy``. 3
                                                   passed, 2 apart, 69 within one level
both final (``6_final.v``)                         the same two failures, with ``reg_busy`` through three
                                                   ``sg13g2_buf_16``. ``reg_ready`` and ``reg_ack`` pass through
                                                   their clamps to their registers, ``reg_req`` passes to
                                                   ``u_bridge/reg_req``
both final, the core's with the busy register      PASS, 5 passed, 2 apart, 69 within one level
================================================== ==================================================================

What it leaves out:

- Timing, pulse width and the hold of the new short path into ``u_stream/u_busy_sync``, which sign-off and the flat timing sessions cover.
- The function of the logic that it does not pass. A gate with one register behind it (a NAND with both inputs on one net, say) fails and must be looked at.
- The clamp's enable, which the layout check's ``clamps`` item traces. A clamp whose pins the flow swapped fails here, as its data would enter at B.
- Crossings within one level, which sign-off checks.

Drop at the top
---------------

::

    make ir-levels [IR_POWER=...]
    make ir-levels-bad

The requirements share the drop limit between the levels, 1.2% for ``rbn_core`` and 0.4% for ``triglav_rbn`` at the workload's power, since their drops add. The partition's own run measures its drop from the chip's taps, which land straight on its TopMetal1 stripes, to every cell. At the top, sign-off takes the partition's power from that run and draws all of it at one node, joined by 1 mOhm to the middle of each of the partition's pin shapes (``write_pg_spice`` of the top shows it). The current of each VDD_SW tap then runs half the partition's height along the one stripe that the tap lands on, and the top's figure is mostly the partition's own stripes, at a current that the partition never draws there. That figure stands in ``signoff/pending`` as a ``tool:`` row.

``scripts/ir_levels.tcl`` gives the drop in the top's own metal. It runs in a plain OpenROAD session on the top's ``6_final.odb``, sets each instance's power from sign-off's power table of the top (``power/instances.tsv``) and the partition's to zero, and runs ``analyze_power_grid`` on VDD, VSS and VDD_SW. Each net is fed at 10 um squares on the taps of ``flow/triglav_rbn/power_sources.toml``, which become its only pins. A partition current of zero is the same as drawing it at its own taps, where the top's metal is only the landing over its stripe. The script reads the worst drop over every instance terminal, prints it beside the partition's drop from its own whole run, and passes when the top's drop is within ``ir_drop_pct`` of ``signoff/triglav_rbn.limits.toml`` on each net and the partition's run passed. A missing file, an unparsed line or a net without nodes fails.

Two settings matter. The flow's ``set_layer_rc`` leaves its own layer resistances in the database (1.37 ohm per square on Metal1 against the kit's 0.135), so the script sets every layer's resistance from the kit's technology LEF. The session loads no Liberty, since with the typical Liberty loaded ``analyze_power_grid`` drew current beyond the powers that were set: VDD read 0.41% with every instance at zero power and 0.67% with the table, against 0.27% without Liberty.

``make ir-levels-bad`` multiplies every instance's power by five (``tests/cases/power_times_five.awk``) and must fail VDD and VSS.

What it leaves out:

- Current that the join at the partition's west edge carries between the levels' VSS. The partition's run feeds VSS at its four north taps alone, and the shell's VSS tap is counted for the shell alone. The plan puts a tap of each rail over the shell so that little current crosses there.
- Current density, which sign-off does not judge either.

Stricter antenna deck
---------------------

::

    make antenna-strict [ANTENNA_GDS=... ANTENNA_TOPCELL=...]
    make antenna-strict-bad

The kit's antenna deck credits a protection diode to a gate's net at every metal step once any metal joins them, so a gate whose lower metal is charged before a higher metal reaches the diode passes. Sign-off's antenna check passes those too. ``scripts/antenna_strict.sh`` copies the kit's deck with three edits: the diode flag is 0 on every net, each metal and via step's ratio counts as 0 where that step's wires already join a diode of more than 0.16 um2 to the gate, and the deck's folder is named. It stops when an edit is not made exactly once, since the kit's deck would then have changed. KLayout runs the copy on the top's GDS, which holds the partition's layout as well (33 minutes on release 1.2's GDS, with KLayout's 15 threads in tiling mode).

``scripts/antenna_report.py`` reads the report. A gate over the limit of a cumulative metal rule without a diode (``Ant.b``, 200) stands up to 1.1 times that limit, the margin that the sign-off command's notes on this kit allow for this deck, and is listed with its ratio and the lowest metal over the limit. A higher ratio, a marker of any other rule, a report that lacks one of the deck's 31 rules, or a marker without its ratio fails. ``make antenna-strict-bad`` reads release 1.2's report (``tests/cases/antenna_release_1_2.lyrdb``), which must fail with two gates at 235.3, and the same report with every value of every marker raised by a quarter (``tests/cases/antenna_ratio_raised.awk``), which must fail with all four gates. A report of a clean layout has no marker to raise, so the case is a kept report.

Gates that the report lists inside the partition are mended in the flow. ``make antenna-pins`` traces each of them in the partition's GDS (``scripts/antenna_trace.py``) from its poly up through the metal stack, finds the cell pin whose shapes the trace reaches on the partition's final database (``flow/scripts/antenna_pins.tcl``), and adds that pin to ``flow/rbn_core/diode_pins.txt``. The flow's stage ``diodes``, after the last ECO round, puts an ``sg13g2_antennanp`` beside each listed pin and routes its net again. Entries stay in the list, since the diodes take their gates off later reports. A pin that is no longer in the database stops the stage.


Clock trees
-----------

::

    make flat-timing

Sign-off measures each level's clocks on its own registers, so insertion delay and skew across the hierarchy are ours to measure. ``scripts/clock_trees.tcl`` runs at the end of the flat timing sessions of ``func_on``, at slow and fast, on the same netlists and extraction, once the session's slack figures are written. It reads every arrival without the OCV derate, so the figures are the trees' own, and writes ``clock_trees.txt`` beside the session's log:

- the insertion delay of ``core_clk``, ``hclk`` and ``tck`` from the block's port to every register, latch and bank clock pin (minimum, mean and maximum, with the sinks that set the extremes), flat, per level, and for the partition also from the first cell on its clock pin, as its views count;
- the skew among the port registers of ``s_axis``, ``m_axis``, ``ahb`` and ``ijtag``, found as the end points of the timing paths from the interface's inputs and the start points of those to its outputs;
- for each bank, how late its interface registers are clocked after the bank's ``A_CLK``;
- the gap between the mean arrival of the shell's registers and the partition's, with and without the banks' branches.

The session fails when a bank's clock pins or registers are not found, when a clock pin has no arrival, or when an interface has no port register, since each would leave a figure out.

Hand-off views and files
------------------------

::

    make views-top
    make views-top-bad
    make handoff
    make handoff-bad

``make views-top`` writes the top's abstract and its ``func_on`` timing views at slow, typical and fast, each corner in an OpenROAD session of its own (``flow/scripts/write_views.tcl``, ``flow/scripts/view_supplies.tcl``). ``scripts/check_views.tcl`` then reads the abstract into OpenROAD after the kit's technology and cell LEFs, and each Liberty into sta with a one-instance netlist of the block, and compares every view's pins with the ports of the final netlist (names, directions and bus widths). The abstract's supply pins must be exactly the landings of ``flow/triglav_rbn/power_sources.toml``. ``make views-top-bad`` removes one pin from the abstract (``tests/cases/lef_pin_removed.awk``) and turns one input of the slow view into an output (``tests/cases/lib_direction_flipped.awk``), and each must fail the ports check alone.

``make handoff`` collects both levels' layout, abstract, views, netlists, per-corner SPEF of the flow's own extraction, one SDC per mode and the UPF into ``build/handoff``, with the drop and tap currents of every rail (``scripts/handoff.sh``, ``scripts/handoff_sdc.tcl``, ``scripts/handoff_ir.py``). Each mode's SDC is written on the final database, as sign-off reads the constraints, and must read back into a fresh sta session without a message and write itself again unchanged. The tap currents of each rail must add up to its power within 1%. The manifest lists every item with its size and checksum, and a missing, empty or failed item fails the target. ``make handoff-bad`` points the partition's abstract at a missing file and must fail on that item alone.
